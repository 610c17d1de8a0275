Clock buffers moved and slow drivers upsized before detailed routing
=====================================================================

The RTL of ``1d8f9ff`` was built again from a clean build folder (the one of
``runs/cts_v7.rst`` was lost with its machine) with the flow of ``5cce18f``,
routed in detail, finished without the timing ECO (whose detailed routing
crashed, below) and taken through the whole sign-off. Against ``runs/cts_v7.rst``:

- ``7efc200``: the tree stage no longer moves port registers up the tree.
- ``5cce18f``: the routing stage moves the leaf clock buffers that lie over
  30 um from their registers to their centre before global routing, and
  upsizes the drivers of loads over the slew limit after the hold repair on
  the global routes. Both were ECO steps on the routed layout (``dd582cd``,
  ``44e92ea``); done here, the detailed router routes them.

Rebuild to the global route
---------------------------

``make place FLOW_THREADS=14`` took 14 minutes from synthesis (56,390 logic
cells, 66,054 placed, 51.6% on the L, SLVT 1.6%, 264 spare clusters), and
``make cts FLOW_THREADS=14`` 28.8 minutes against 64.0 with the port-register
move. The tree's figures equal those of ``runs/cts_v7.rst`` before the move:
661 balance buffers, no port register over 47.15 ps (worst 38.3 ps), clk
insertion 556.6 / 342.5 ps and skew 100.8 / 75.1 ps at SS / FF on estimated
wires, setup -0.8 ps and hold +1.9 ps after repair, 4,900 hold buffers,
74,165 cells.

``make global-route FLOW_THREADS=14`` ran three times. In the first two the
clock-buffer move and the upsizing ran inside an incremental global routing
session beside the hold repair (``438d3c9`` and a working copy of it), and
``repair_timing`` stopped both with EST-0104 (inconsistent parasitics
state) after the move. The third (``5cce18f``) moves the buffers before the
global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/cts_v7.rst``
     - This run
   * - Leaf clock buffers moved to their registers
     - 
     - 27
   * - Global route overflow, time
     - 0, 7.7 min
     - 0, 5.3 min
   * - Setup at SS on the global routes
     - -75.1 ps (TNS -6.7 ns)
     - -62.7 ps (TNS -5.1 ns)
   * - Hold at FF on the global routes
     - -40.5 ps (TNS -14.6 ns)
     - -12.6 ps (TNS -0.75 ns)
   * - Hold buffers on the global routes
     - 322
     - 170
   * - Drivers upsized for slew (two rounds)
     - 
     - 39 and 2; one left: ``load_slew4599``, already a BUFx24, which
       drives 158 loads (160 fF) of ``u_merge.read_pointer[0]``
   * - After hold repair and upsizing
     - setup -75.1 ps, hold -5.3 ps at FF (TNS -5 ps), +12.0 ps at SS
     - setup -61.8 ps (TNS -4.3 ns), hold +3.3 ps at FF and +12.1 ps at SS

The worst setup path on the global routes is that net: from
``u_merge.read_pointer[0]`` through ``load_slew4599`` (158 loads) and its
clone ``clone4750``, which lies far from it (238.5 ps to its output), to
``host_write_data[103]`` under the output budget of 515 ps
(``groute_setup_paths.txt``). The placement's repair left the 158 loads on
one buffer; the ECO repairs setup by sizing alone and cannot split it.

Detailed route
--------------

::

    make detail-route FLOW_THREADS=14 ROUTE_END_ITER=20

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
   * - 0
     - 26,964
     - 23.7 min
   * - 1
     - 3,916
     - 30.2 min
   * - 2
     - 2,792
     - 21.0 min
   * - 3
     - 119
     - 15.6 min
   * - 4
     - 3
     - 6.6 min
   * - 5
     - 0
     - 0.2 min

The router ended with no marker after six passes (``runs/route_v6.rst`` was
capped at four and left 166). The stage took 100.1 minutes with a peak of
36.8 GB, for 1,010,789 um of wire and 849,909 vias. No marker lay on M6 at the notch edge, where the
moved ports now sit.

Timing ECO
----------

``make eco FLOW_THREADS=14 ROUTE_END_ITER=20`` read the routed layout and
extracted it with the kit's rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS before the ECO
     - -52.4 ps (TNS -2.57 ns)
   * - Hold at FF and SS before the ECO
     - -10.9 ps (TNS -251 ps), +4.5 ps
   * - Port registers over 47.15 ps from the mean at SS
     - none of 2,774; worst ``u_merge.entry_data[707]`` 41.6 ps
   * - Hold buffers, resized cells
     - 124 added (195 endpoints; RSZ-0064 left some within the margin),
       353 resized (330 of them threshold swaps), 11 pin swaps
   * - Drivers upsized for slew, leaf clock buffers moved
     - 20, 11
   * - Nets rerouted
     - 999

Its global route passed. Its detailed router then crashed: with the guides
of every wired net cleared (``1d16664``), guide processing reported
10,695 "pin not visited" errors on the rerouted nets, among them the leaf
clock nets of the moved buffers, and the router stopped with
"checkConnectivity break" on 7,274 nets and a segmentation fault 35 minutes
into the stage, at 43 GB. No ``8_eco.odb`` was written. A second trial ran the edits inside an incremental global
routing session opened after the read, with the guides kept and the
changed nets' wires destroyed (``runs/eco_incremental_trial.diff``, against
``flow/eco.tcl`` of ``5cce18f``). Its repair and incremental global route
ran without error and gave the same edits (124 buffers added, 350 cells
resized, 999 nets), and guide processing reported no error; but the
detailed router's first pass worked over the whole die, with 959,626
markers at 20% and 1,224,363 at 30% after 6 minutes at 40 GB, so it was
stopped. Neither form routes the ECO yet, and ``flow/eco.tcl`` stays as it
was.

``make finish FINISH_FROM=7_route`` then filled, wrote the final views and
streamed ``final.gds`` in 0.4 minutes. The layout and its metal share per
10 um tile (worst 31.1%) are drawn by ``scripts/draw_routed.py``:

.. image:: route_v8.png

.. image:: route_v8_density.png

Sign-off
--------

``signoff run signoff/larimar_umh.toml --record -j 12 --out
build/signoff/v8`` ran in 31 minutes and recorded its figures in
``runs/signoff.csv``; its verdict and item lines are in
``runs/signoff_v8.txt``::

    SIGNOFF FAIL larimar_umh (not signed off): 22 passed; failed: drc, lvs,
    clocks; open: routing, slack, electrical

drc, lvs and clocks failed only because their pending rows no longer had
anything under them; the rows are removed. Against the run of
``runs/route_v6.rst``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``runs/route_v6.rst``
     - This run
   * - slack: setup at SS, ``func``
     - -30.7 ps (113 endpoints)
     - -39.3 ps (47 endpoints, TNS -0.40 ns), from
       ``u_merge.transport_context[2]`` through a fan-out of 14 to 23 to
       ``u_merge.context_in_flight[4][2]``; outputs -33.6 ps (54 of 805,
       TNS -0.79 ns) from ``u_merge.read_pointer[0]`` to
       ``host_write_data[41]``
   * - slack: setup at TT and FF, ``func``
     - 
     - +83.6 ps and +122.9 ps; outputs +24.9 ps and +51.3 ps
   * - slack: hold, ``func``
     - -16.6 / -35.9 / -45.1 ps at SS / TT / FF
     - +4.5 / -1.4 / -10.9 ps (1 endpoint at TT, a scan input fed by a
       spare flop; 61 at FF, TNS -0.25 ns, prefix macro write data)
   * - slack: ``shift``
     - setup -660 ps from ``rst_n`` (3,722 endpoints)
     - setup +770.9 ps at SS; hold as in ``func``
   * - routing
     - 137 markers, 13 shorts
     - one marker (Corner_Spacing on M4, ``net6053`` and
       ``scan_enable_leaf_42`` at (211.653, 240.756) um), no short, no open
   * - lvs
     - 10 shorts
     - passes: no short, no open of 79,072 nets, every port labelled
   * - drc
     - 20 judged markers in 3 rules
     - passes: none judged on 217 of 1,085 windows (114,375 in the 19 rules
       that stock blocks break too)
   * - clocks
     - 76 port registers over 47.15 ps (worst 57.3 ps); clock-pin slew
       114.5 ps at TT
     - passes: worst port register 41.6 ps at SS, 0 of 2,773 over;
       clock-pin slew 52.6 ps at TT
   * - electrical: slew
     - 457 / 11 / 5 pins at SS / TT / FF
     - 170 / 60 / 88 (worst 391.6 ps at SS, 432.0 ps at FF)
   * - ir
     - 1.306% VDD, 1.265% VSS
     - 1.307% VDD, 1.266% VSS (estimates: typical macro views)
   * - power at TT on the workload
     - 198.95 mW
     - 198.94 mW, 165.6 mW of it in the macros (estimate)
   * - gatesim, equiv, rtl, mutants, coverage
     - pass
     - pass

Slack, power and IR figures rest on the macros' typical-only views and are
estimates.

``make final-checks FINISH_FROM=7_route`` passed: utilization 53.3% of the
L, SLVT 2.3% of 75,720 cells, spares 2.52% of the cell area with the worst
reach 20.1 um, 17 of 17 scan chains shift on ``final.v``, and no control
output unknown after reset on the RTL or the final netlist. Its clock
figures on OpenRCX wires: clk mean insertion 506.7 / 314.3 ps and skew
141.7 / 111.5 ps at SS / FF (sign-off's skew at SS is the same 141.7 ps),
and the macros clocked 35.8 / 12.7 ps ahead of the mean register. 12.7 ps
at FF is under the plan's 15 to 25 ps, which fits the hold misses on the
prefix macros' write data.

What is open
------------

- The ECO's detailed routing, which holds its hold and setup repair; the
  metal-only recipe with guides kept is next.
- ``u_merge.read_pointer[0]`` drives a quarter of ``host_write_data``
  (158 loads) through one buffer: its outputs miss setup at SS, and that
  buffer's net holds 58 of the 170 slew misses at SS, more than any other
  (the next four hold 15 to 18 each). More copies of the pointer, each
  with its group of outputs, are an RTL change that this report gives the
  reason for.
- The single router marker on M4 needs a reroute of its two nets.
