Layout history
==============

This record follows the routed layouts of ``larimar_umh`` from the first
whole sign-off run to route_v14, and the flow paths and settings that were
used on the way and later taken out. Each run named here has its own record
in ``runs/``, and ``runs/runs.csv`` and ``runs/signoff.csv`` hold its
figures. Timing, power and IR figures rest on the macros' typical-only views
and are estimates.

Routed layouts
--------------

.. list-table:: Whole sign-off runs of the routed layouts
   :header-rows: 1

   * - Layout
     - RTL, flow
     - Sign-off
     - Setup at SS
     - Hold at FF
     - Slew pins over at SS
   * - route_first_pass (``runs/route_first_pass.rst``)
     - ``9b893dd``, ``5af6dec``
     - ``runs/signoff_first_pass.txt``
     - -612.7 ps
     - -53.1 ps
     -
   * - route_v6 (``runs/route_v6.rst``)
     - ``dfc28cc``
     - ``runs/signoff_v6.txt``
     - -30.7 ps (``shift`` -660 ps)
     - -45.1 ps
     - 457
   * - route_v8 (``runs/route_v8.rst``)
     - ``1d8f9ff``, ``5cce18f``
     - ``runs/signoff_v8.txt``, 22 checks pass
     - -39.3 ps, outputs -33.6 ps
     - -10.9 ps
     - 170
   * - eco_v9 (``runs/eco_v9.rst``)
     - ``1d8f9ff``, ``842daa1``
     - ``runs/signoff_v9.txt``, 24 checks pass
     - -39.1 ps, outputs -44.9 ps
     - -13.2 ps
     - 84
   * - route_v10 (``runs/route_v10.rst``)
     - ``4d288e4``
     - timing checks only
     - -116.6 ps, outputs -22.4 ps
     - -16.7 ps
     -
   * - route_v11 (``runs/route_v11.rst``)
     - ``4d288e4``, ``8903cdd``
     - ``runs/signoff_v11.txt``, 24 checks pass
     - -31.7 ps
     - -35.2 ps
     - 225
   * - route_v12 (``runs/route_v12.rst``)
     - ``4d288e4``, ``b48bdd7``
     - ``runs/signoff_v12.txt``, 25 checks pass
     - -45.7 ps
     - -7.0 ps
     - 6
   * - route_v13 (``runs/route_v13.rst``)
     - ``4d288e4``, ``48887bc``
     - ``runs/signoff_v13.txt``, 26 checks pass
     - -24.0 ps
     - -5.3 ps
     - 3
   * - eco_wire_v13 (``runs/eco_wire_v13.rst``)
     - ``4d288e4``, ``ff78e6f``
     - ``runs/signoff_v16.txt``, ``SIGNOFF PASS``
     - +0.065 ps
     - +1.3 ps
     - 0
   * - route_v14 (``runs/route_v14.rst``)
     - ``4d288e4``, ``b8547fc``
     - ``runs/signoff_v17.txt``, ``SIGNOFF PASS``
     - +1.5 ps
     - +3.0 ps
     - 0

The first whole sign-off run took a layout routed in two capped passes, so
that every check had a first figure. It measured 201.2 mW on the workload at
TT, of which 165.5 mW was in the macros. route_v6 left 137 markers with 13
shorts in sign-off's routing check. 51 of the router's own 166 markers, and
sign-off's M6 spacing markers, lay where ``match_message_data`` pins on M6
met the ends of the M6 strap pairs, and one pin was shorted to VDD. The power
grid stage has moved such pins off the grid's shapes since then, 37
``match_message_`` pins on M6 by a few tracks on the floorplan of that
time. On route_v6 the 943 ps bound on the resets also
left ``shift`` setup at -660 ps on 3,722 endpoints, and with the shift
period as the bound (``a01aefa``) it passed on route_v8 with +770.9 ps.

route_v8 (RTL ``1d8f9ff``, flow ``5cce18f``) passed 22 checks, with setup at
-39.3 ps, the host outputs at -33.6 ps from one read pointer copy that drove
158 loads through one buffer, hold at -10.9 ps at FF, 170 / 60 / 88 slew pins
over at SS / TT / FF and one routing marker. Its macros came only 12.7 ps
ahead of the mean register at FF against a placed target of 25 ps.

The timing ECO of ``842daa1`` (``make eco``, ``flow/eco.tcl``, eco_v9)
repaired on the routed wires, took out every wire and routed the layout
again. Its layout passed 24 checks with no routing marker, but the new route
moved the macros' hold by more than the 10 ps margin (-13.2 ps at FF on 22
endpoints), the outputs missed by 44.9 ps and 8 clock pins were over 60 ps
of slew at TT. Keeping the other nets' wires had failed in every form tried
on route_v8, so that ECO cost a whole detailed route (about 110 minutes on 14
threads, up to 36 GB).

route_v10 is the first layout of RTL ``4d288e4`` (twenty read pointer
copies). Only sign-off's timing checks were run. The outputs improved to
-22.4 ps, but setup fell to -116.6 ps on a select that placement left on one
``BUFx24`` with 181 loads. A buffer removal in setup repair had hung the 52
loads of ``load_slew4547``, and those of the buffers below it, on that one
driver, and its routed wire took 263.5 ps. The flow of ``8903cdd`` leaves buffer
removal off, clocks the macros 37 ps ahead of the mean register on placed
estimates, and repairs setup and hold on the global routes with a 10 ps hold
margin (``runs/groute_v11.rst``: setup -73.6 ps and hold -7.1 ps at FF on the
global routes). Margins of 15 ps and 5 ps were tried there. 15 ps took 2,229
cells and setup to -193.9 ps, and 5 ps left -20.9 ps of hold at SS.

route_v11 (flow ``8903cdd``) passed 24 checks with setup -31.7 ps and hold
-35.2 ps at FF on a context macro that its clock buffer, fed over 177 um,
reached 19 ps after the mean register. That stage took 121.5 ps at FF once
extracted against 74.8 ps on placed estimates. It had 225 / 15 / 2 slew pins
over at SS / TT / FF, 70 of them hold cells beside the prefix macros driving
loads 75 um away at up to 671.1 ps, two hold buffers over their capacitance
limit, and the spare flop ``spare_200_sdfh`` 104 um from its clock driver at
100.1 ps of clock-pin slew.

route_v12 (flow ``b48bdd7``) fed each macro clock buffer through repeaters
at most 40 um apart (``63d1a46``) and repaired slew on the global routes
before and after the hold repair. On the global routes of ``63d1a46``, hold
at FF had gone from +10.0 ps to -22.5 ps when the sizing came after the hold
repair. route_v12 passed 25 checks with setup -45.7 ps from the select
``u_merge.enter_word[0]``, whose 878 loads placement had strung through a
chain of seven ``BUFx16f`` buffers (0.63 ns to 0.94 ns), hold -7.0 ps at FF on
five scan inputs, 6 slew pins over at SS and 6 of 2,788 port registers over
47.15 ps from the mean. Its 22 macros arrived 314.7 ps to 329.2 ps at FF
against a target of 322.4 ps, through 45 repeaters.

route_v13 (flow ``48887bc``) gave every data net of 128 loads or more a
two-level buffer tree at placement (``c3909d2``, 34 nets) and added the
threshold-swap ECO. It was ``SIGNOFF OPEN`` with setup -24.0 ps on 33
endpoints (26 from ``event_ready``, 7 in the staging unit), hold -5.3 ps at FF
on one scan input, and 3 slew pins over at SS (worst 338.4 ps). A first
sign-off of it failed lvs, drc and routing, because its layout had been
finished from the database that the ECO's extraction session wrote, and the
extraction drops the wires' patches (``runs/signoff_v13_first.txt``).

eco_wire_v13 is route_v13 after the rewiring ECO described below, with the
edits of ``flow/eco_wire_edits.tcl``. Its earlier runs failed routing and drc
on 7 V6 cuts of one slew driver's net taken up to M7
(``runs/signoff_v14.txt``), and left one M2 short (``runs/signoff_v15.txt``).
The sixth run passed sign-off with 28 checks: setup +0.065 / +90.5 /
+138.7 ps at SS / TT / FF (worst ``host_write_ready`` to
``u_merge.read_pointer[17]`` through six buffers), hold +1.4 / +5.8 /
+1.3 ps, worst slew 319.3 ps, IR drop 1.309% and 200.6 mW. Design review
finding B2 was not met there, since 31 macro inputs, all write data of
staging lanes 4 and 5, got hold buffers in the tree's repair.

route_v14 took route_v13's placement through the tree of ``80e5f4a`` with
``MACRO_HOLD_MARGIN=5``, which plans each macro's clock early enough for its
own inputs' hold. No macro input then missed hold before the tree's repair
(72 macro clock repeaters, 4,365 hold buffers). After the threshold-swap ECO
and the rewiring ECO with ``flow/eco_wire_edits_v14.tcl``, it passed
sign-off with 28 checks.

route_v15 to route_v17 laid out the repaired read engine and the RTL changes
after it and failed sign-off: route_v15 on two clock pins' slew at TT and
one capacitance at FF, route_v16 on the rtl check, two slews and a marker at
the notch, and route_v17 on 0.2 ps of setup, one slew and the notch marker
(runs/route_v16.rst, runs/route_v17.rst). route_v18, the layout of ``1129fab``'s RTL with fence
lines inside the notch, first failed on IR drop and on one clock leaf net's
slew, and passed sign-off with 28 checks after the fix ECO
(runs/route_v18.rst). Its figures stand in the README.

.. list-table:: Clock, spare and utilization figures from ``make final-checks`` and sign-off
   :header-rows: 1

   * - Layout
     - Worst port register from the mean at SS
     - Macros ahead of the mean register at FF
     - Spare share, worst reach
     - Utilization of the L after routing
     - SLVT share
   * - route_v8
     - 41.6 ps
     - 12.7 ps
     - 2.52%, 20.1 um
     - 53.3%
     - 2.3%
   * - route_v11
     - 46.0 ps
     - 53.9 ps, one context macro 19 ps behind
     -
     -
     - 3.2%
   * - route_v12
     - 54.4 ps (6 over)
     - 40.3 ps
     - 2.51%, 20.1 um
     - 53.4%
     - 3.2%
   * - route_v13
     - 36.6 ps
     - 40.3 ps
     - 2.53%, 20.1 um
     - 53.3%
     - 3.0%
   * - eco_wire_v13
     - 36.7 ps
     - 40.3 ps
     - 2.53%, 20.1 um
     - 53.2%
     - 3.0%
   * - route_v14
     - 36.5 ps
     - 48.1 ps
     - 2.53%, 20.1 um
     - 53.3%
     - 3.0%

Flow paths since taken out
--------------------------

The rewiring ECO (``make eco-wire``, ``flow/eco_wire.tcl``) applied a list of
named edits to the threshold-swap layout ``8_vt.odb``, and ``make finish``
finished its ``8_wire.odb`` by default (``FINISH_FROM=8_wire``). An edit took
a buffer that only added delay out of a failing path, moved a load to an
earlier buffer of the same signal, or put a spare cell in a wire as delay or
drive. The list that ``ECO_WIRE_EDITS`` named belonged to one netlist
(``flow/eco_wire_edits.tcl`` for route_v13, ``flow/eco_wire_edits_v14.tcl``
for route_v14), and each edit stopped the stage if it found another driver.
Only the changed nets were routed again. Every guide of a changed net on M6
or M7 moved two layers down, and while the router ran, the clock tree's
double-spacing rule was lifted from every unchanged clock net. With the rule
in place, the router had marked about 1,850 spacing faults on clock wires
that the routing stage had left clean, and walked the whole die in each pass
(1,857 left after 57 minutes, against 0 in 20 minutes without). On route_v14
two clock leaf nets were among the 22 changed nets and kept the rule (0
markers after 4 passes, 24.6 minutes). ``FINISH_FROM=8_vt`` finished the
threshold-swap layout alone, ``7_route`` the routed layout and ``8_eco`` the
layout of ``make eco``. These scripts and settings were taken out in
``ca44b9a``, and ``b8547fc`` holds them as route_v14 used them.

The rewiring ECO's edits held only for the netlist that they were written
for, built at the thread counts of its record (place 7, cts 8, route 14,
ECOs 12 for route_v14). route_v14 was built from route_v13's placement copied
into a new build folder. A rebuild from an empty build folder at those
thread counts, stopped during the clock tree, gave the same synthesis
netlist, the same stage inputs and the same placement but for one cell's
orientation (``_65172_``, FS for S), which ``optimize_mirroring`` had
flipped. Placement no longer calls it. Every OpenROAD stage used to take its
thread count from ``FLOW_THREADS`` (6 by default). The counts are now fixed
for each stage, the rewiring ECO and the rerouting ECO are gone, and the
repair ECO finds its endpoints on its own extraction.

The clock tree's macro plan was off by default until route_v14 signed off
(``MACRO_HOLD_MARGIN`` empty), and eco_wire_v13 was built that way. The
margin is now fixed at 5 ps.

Outline and floorplan
---------------------

The floorplan stage first sized the die from the cell area of the scan
netlist, at an aspect ratio of 330 / 290, so that cells, spares, taps and
macros filled 50% of the L's core. On the RTL of ``337776d``
(``CONTEXTS`` = 8) that gave 8,583 um2 of cells, a die of 339.12 x 298.08 um
with the inside corner at (220.43, 178.74) um, and 49.9% at the start
(``runs/place_clean.rst``). After placement and repair the cells took
10,235 um2 and the L was 51.3% used (``runs/place_latest.rst``, which also
measured a spare share of 2.93% and a worst reach of 17.9 um).
``runs/outline.rst`` gives 345.81 x 304.70 um (an L of 90,615 um2) for 50%
from the cell area measured at ``deff5ea``. route_v14's die is
341.28 x 300.24 um, and its placement started at 51.57% of the L.

``ca44b9a`` fixed the outline at 346.68 x 304.56 um (105,585 um2).
``5851597`` set it at 342.90 x 304.56 um (104,434 um2) from trial
placements, which gave 49.75% at the start of placement. In those trials the
spare grid at 2.2% of the cell area with the added strip clusters reached
18.2 um at a share of 2.67%, and nets of 32 loads or more on two-level trees
took the worst setup at placement from -0.4 ps to +0.4 ps, where
``repair_design`` had put ``load_slew`` buffers in series on nets of about 40
loads (``load_slew54`` feeding ``load_slew53`` on route_v14). The rows in the
gap between the prefix rows were cut after repair put a long-wire buffer
there, 29.9 um from the nearest spare flop.

The placement check then held utilization after placement to 45% to 62%;
it now holds the start of placement to 49.5% to 50.5% and counts only free
spares.

Before macro origins were snapped to eight rows, nine macros had their pins
off the M4 tracks and detailed routing stopped on them
(``runs/route_full.rst``). The first power grid read 8.605% on VDD and
8.562% on VSS in sign-off's drop check, and 1.301% and 1.233% once rebuilt
with the local additions (``runs/pdn_gap.rst``, ``runs/pdn_staging.rst``).
That grid took 11.9% of the M5 tracks, 15.8% of M6 and 8.7% of M7 in the
core.

The power estimate of the plan used 10,000 flops and 40,000 cells before the
first synthesis. The whole-block synthesis at ``CONTEXTS`` = 8 had 14,636
flops and 58,408 logic cells (``runs/rtl_timing_back.rst``), which raised the
estimate from 111 mW to 124 mW.

Clock tree
----------

Splitting clock gates of more than 48 registers added 175 gates to the 168
of synthesis. Balancing early groups took the register skew from 202 ps to
119 ps at SS and from 151 ps to 88 ps at FF with 418 buffers, and to 91 ps
and 65 ps on the tracked floorplan with 508. On route_v8 76 of 2,774 port
registers were up to 57.3 ps late, so groups with port registers have since
been held within 20 ps of the target. Moving every port register more than
35 ps after the mean up its branch (``bring_port_registers_forward``) was
tried on the tree of ``a01aefa``. It moved 63 registers, made the stage 38
minutes longer, and took the worst port register from 38.3 ps to 41.6 ps on
estimated wires, so it is not called.

The first tree fed every macro three buffers above its nearest leaf and gave
4 ps of lead (``runs/cts_first.rst``), the tracked floorplan 24.6 ps
(``runs/place_tracks.rst``). With plain buffers the first tree's hold repair
took 15,227 buffers, and with the delay cells allowed to cost setup, the
worst setup path went from -87 ps to -209 ps. The rebuild of
``runs/cts_v7.rst`` was lost with its machine during detailed routing.

Placement
---------

From a clean checkout ``make place`` took 24.5 minutes with 8 threads on the
RTL of ``4d288e4``, of which placement took 16.8 and setup repair about 11.
Earlier runs with 6 threads and a single bounded repair took 22 to 29
minutes. The ``-max_iterations`` option of ``repair_timing`` did not bound
the moves (1,500 asked for, 3,500 made).

Function checks
---------------

The first mutant draw, at ``9b893dd``, caught 26 of 30 mutants and 14 of 20
in control. The directed cases added for the survivors brought that to 29 of
30 and 20 of 20 at ``ffd78a6``. On RTL ``bb9b09a`` a staging mutant that
inverts ``context_match`` in the head-line bypass survived, and the timeout
run's stale flit of ``5b7468f`` catches it.
