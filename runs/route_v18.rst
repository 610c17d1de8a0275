A0 of 83275ed (route_v18)
=========================

route_v18 is the layout of main's RTL, which has not changed since
``1129fab`` (A0 keeps the nets that B1 taps, design review E6), with the
fence lines inside the notch's inner edges (``83275ed``) and the margins of
``a77abde`` (threshold-swap ECO to +8 ps at SS, repair ECO's design rule
margins 5%). It was built by ``make signoff`` in a worktree of ``83275ed``.
The build folder held the synthesis, scan and floorplan of ``1129fab``'s
RTL, whose inputs' content is the same, so the flow began at the power
grid stage.

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_v17 (RTL ``5113bb1``)
     - route_v18 (RTL ``1129fab``, flow ``83275ed``)
   * - Logic cells at synthesis, flops
     - 58,262, 14,190
     - 58,155, 14,190 (58,292 standard cells)
   * - Setup at SS after placement
     - -0.9 ps
     - +1.3 ps
   * - Utilization on the L after placement
     - 50.8%
     - 50.8% (68,442 cells, spares 2.85% of the cell area)
   * - Hold cells of the tree, setup and hold after it
     - 4,102; -4.8 ps at SS, +8.1 ps at FF; skew 78.0 ps at SS
     - 3,807; +0.2 ps at SS, +8.0 ps at FF; skew 79.6 ps at SS, 69.4 ps at
       FF (18.5 min)
   * - Setup at SS at global route, after its repairs
     - -47.9 ps, then -4.7 ps
     - -31.7 ps, then +0.8 ps (174 hold cells, hold +3.6 ps at FF)
   * - Global route overflow
     - 0
     - 0
   * - Router markers after each pass
     - 25,317, 3,414, 2,455, 91, 6, 6, then 1 for the remaining passes
     - 26,423, 3,552, 2,670, 84, 3, 3, 0
   * - Detailed route time, peak memory
     - 103.6 min, 39.9 GB
     - 83.3 min, 40.6 GB (stage 96.2 min)

The routing stage left no marker. The notch's fence lines (eight lines of
the layer's minimum width, 0.1 um inside its inner edges) kept every wire
away from the notch's obstruction; route_v16 and route_v17 each kept one
marker there.

Threshold swaps
---------------

``eco-vt`` on the stage's own extraction: setup at SS -12.4 ps on 6
endpoints before and +5.3 ps after (the target is +8 ps since ``a77abde``),
hold at FF -6.3 ps on 16 endpoints before and -5.6 ps on 4 after, 73 cells
with a new flavour (26 for setup, 40 for hold, 5 for slew, 2 port clock
buffers), SLVT 2.81% of the cells, 2.0 minutes.

Repair ECO
----------

On the stage's own extraction no pin was over a slew or capacitance limit
at SS, TT or FF, and the stage counted no clock pin over 57 ps at TT. The
design rule repair with its 5% margins added 12 cells. 23 endpoints under
the hold target got a delay cell, and none was left. 66 nets changed and
31 wires were taken out. The router stopped once on DRT-1231 at
``u_ingress.g_prefix[0].u_high.write_data[225]/SE``, and the retry took
that net out. Its passes left 556, 229, 221 and then 216 markers through
the tenth pass (69.0 min of detailed routing, 70.8 min for the stage,
77,186 cells): 142 shorts, 39 end-of-line keep-outs, 16 cut spacings, 12
metal spacings, 4 end-of-line spacings and 3 cut shorts. The router's own
check (``drt::check_drc``) on the written database, over the box of the
first shorts it reported (x 115 to 132 um, y 123 to 126 um), found none,
and sign-off's routing check found none anywhere (below).

First sign-off
--------------

``make signoff`` (runs/signoff_v22.txt) gives ``SIGNOFF FAIL``: 26 checks
pass, and ir and clocks fail.

- ir: VDD drop 2.0186% (14.1 mV) at ``clkdelay_717`` (330.21, 174.15 um),
  against 2%. The VDD rail at y = 174.15 um, along the top of the key
  store's macro grid, has no via to the straps east of x = 300 um: the
  grid's M5 straps there stop at y = 174.132 um, too short for a via onto
  the rail, so the rail is fed from its west end only. The two clock delay
  cells ``clkdelay_723`` and ``clkdelay_717``, at x = 325.8 and 330.2 um,
  are the only switching cells on that stretch, and all the cells east of
  them read the same drop. The rail at y = 122.31 um, along the bottom of
  that grid, has the same gap.
- clocks: slew 83.4 ps at TT on ``match_buffer_address[36]/CLK``, against
  60 ps; 10 of 14,456 register clock pins are over, all on
  ``clknet_2_0_0_u_search.receive_clock``. That leaf net has 12 loads in
  two clusters 85 um apart (ten registers near (115, 121) um and two near
  (139, 182) um). The routing stage moved its buffer to the centre of all
  twelve, between the clusters, and its wire to the southern cluster runs
  24 and 35 um on M3. The driver's output slew is 21.5 ps; the wire takes
  it to 83 ps. The repair ECO's own clock pin check did not report it:
  ``set_max_transition -clock_path`` with ``report_check_types -max_slew``
  listed no pin in this OpenSTA, also in a session with the typical views
  alone and sign-off's TT extraction, while the pin's slew property reads
  83.4 ps. It counted no clock pin on route_v16, route_v17 and route_v18
  either.
- Everything else passes: setup +5.2 ps at SS (sign-off figure
  ``setup_slack_ns`` 0.005214), hold +2.2 ps worst, electrical (no slew or
  capacitance pin over any limit), routing, DRC, LVS, equiv, gatesim (24
  runs), rtl (6 of 6, 1,707 s), mutants (survivor 27,
  ``u_search.reference_quarter[1]`` stuck at 0), coverage and power
  (199.3 mW). Timing, power and IR are estimates, because the SRAM views
  are typical only.

``make final-checks`` passes on this layout: the floorplan rules (49.92% of
the L core at the start of placement, spares 2.53% free with a worst reach
of 18.2 um, SLVT 2.8% of 77,186 cells), 17 of 17 scan chains shift, and the
four-state reset simulation passes on the RTL and ``final.v``. ``clk``
insertion at SS is 483.4 to 560.7 ps (mean 516.5, skew 77.2 ps), and the
macros are clocked 75.3 ps ahead of the mean register.

Fix ECO
-------

``flow/eco_fix.tcl`` (``make eco-fix``, after the repair ECO and before
finishing) mends both faults on the routed layout. A session with the
typical views alone lists the register clock pins over 57 ps at TT on the
stage's own extraction: the same 10 pins, worst 83.4 ps. Their net is
split in two clusters 85.1 um apart; ``clkbuf_2_0_0_u_search.receive_clock``
keeps the ten southern loads from their centre (115.0, 121.4) um, and a
copy of it, ``clkfix_0``, on the same input net, drives the two northern
ones from (139.5, 182.0) um. Of the 23 cells more than 8 um from every via
on one of their rails (spares left out), 21 move to the nearest row whose
two rails have a via within 8 um, among them the three clock delay cells
``clkdelay_717``, ``clkdelay_723`` and ``clkdelay_718``. After
legalization, 11 long-wire buffers on the stretch x = 260 to 281 um still
lie more than 8 um from a via; sign-off's first run read 0.25 mV of drop
there. 23 cells and 47 nets changed.

The detailed route of the fix ECO ran on the 47 nets without a DRT-1231
stop and ended with no marker (52.9 min, 53.7 min for the stage, 77,187
cells). Before it, on the global routes' estimate, which replaces every
net's extraction, the ten pins read 22.1 ps at the worst corner, setup
+84.4 ps at SS and hold -30.5 ps at FF; only sign-off on the extracted
layout judges them (``reports/eco_fix_summary.txt``).

Sign-off
--------

``make signoff`` in the worktree, checked out at ``b01b34e``, whose flow
files have the same content as those the stages ran with, so that only
finishing and sign-off ran again (runs/signoff_v23.txt, figures in
runs/signoff.csv), gives ``SIGNOFF PASS``: 28 checks pass, and frozen,
antenna, rebuilt, levels, faults and record do not apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (signoff_v22)
     - After the fix ECO (signoff_v23)
   * - Setup in ``func`` at SS, TT, FF
     - +5.2 ps at SS
     - +5.2, +145.7, +203.2 ps
   * - Hold in ``func`` at SS, TT, FF
     - +2.2 ps worst
     - +5.6, +8.2, +2.7 ps
   * - ``shift`` setup at SS
     - passes
     - +819.6 ps
   * - Register clock slew at TT, at most 60 ps
     - 83.4 ps, 10 pins over
     - 41.0 ps (``context_read_data[30]``), none over
   * - Port registers from the mean at SS, within 47.15 ps
     - passes
     - 35.3 ps (``u_ingress.in_data[55]``)
   * - Static IR drop at TT, at most 2%
     - VDD 2.0186%
     - VDD 1.342%, VSS 1.408%, both at the staging macro of lane 7
   * - Worst slew and capacitance against Liberty
     - none over
     - 307.3 ps of 320 at SS, 21.7 fF of 23.04
   * - Power at TT on the workload run
     - 199.3 mW
     - 199.3 mW
   * - Routing, DRC, LVS
     - clean
     - clean (0 router violations, 0 shorts, 0 opens)
   * - rtl, equiv, gatesim
     - pass
     - pass (6 of 6 in 1,696 s; 24 gate runs)
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor ``u_search.reference_quarter[1]``
       stuck at 0)
   * - Coverage of lines and branches
     - 99.588%, 99.5%
     - 99.588%, 99.5%

The worst setup path at SS runs from ``u_merge.context_lines[2][0]`` to
``completion_data[14]``, and the worst hold at FF from the input
``match_receive_request[101]`` to ``match_buffer_address[5]``. Timing,
power and IR are estimates, because the SRAM views are typical only.

``make final-checks`` after it passes: the floorplan rules (49.92% of the L
core at the start of placement, spares 2.53% free with a worst reach of
18.2 um, SLVT 2.8% of 77,187 cells), 17 of 17 scan chains shift, and the
four-state reset simulation passes on the RTL and ``final.v``. ``clk``
insertion at SS is 483.4 to 560.7 ps (mean 516.4, skew 77.2 ps), and the
macros are clocked 75.4 ps ahead of the mean register.

.. image:: route_v18.png

.. image:: route_v18_density.png

Not done
--------

- The grid's gap at the key store's macro grid stays in ``flow/pdn.tcl``;
  the fix ECO moves the switching cells off it, and 11 long-wire buffers
  remain more than 8 um from a via there.
- The repair ECO's clock pin search still lists nothing; the fix ECO's
  search stands in for it.
- The repair ECO's router reported 216 markers that the router's own check
  on the written database and sign-off's routing check did not find.
