Trees for the wide data nets and the threshold-swap ECO, routed and signed off
=============================================================================

The build folder of ``runs/route_v12.rst`` was lost with its machine, so
RTL ``4d288e4`` was built again from synthesis on a new machine, with the
placement of ``c3909d2``, the clock tree and routing stage of
``b48bdd7`` (unchanged), and the threshold-swap ECO of ``48887bc``::

    make place FLOW_THREADS=7
    make cts FLOW_THREADS=8
    ROUTE_END_ITER=20 make route FLOW_THREADS=14
    make finish FLOW_THREADS=8          # runs make eco-vt first
    signoff run signoff/larimar_umh.toml --record -j 12 --out build/signoff/v13b
    make final-checks FLOW_THREADS=3

``build`` pointed at ``/var/cache/larimar_build_v13``. The placement of
the flow before this change (``055ec05``) was run beside it from the same
floorplan, for comparison, in a worktree of its own.

What changed
------------

- Placement (``c3909d2``): every data net of 128 loads or more, clock,
  tie and ``scan_enable`` nets apart, gets a two-level tree before
  ``repair_design``: loads grouped by 20 um squares and split into strips
  of at most 32 behind a ``BUFx4``, and where more than 12 such buffers
  result, these grouped by 60 um squares, at most 16 a group, behind a
  ``BUFx8``. 34 nets took 476 leaf and 43 trunk buffers
  (``reports/wide_nets.txt``). On ``runs/route_v12.rst`` the 878 loads of
  ``u_merge.enter_word[0]`` were strung into a chain of seven ``BUFx16f``
  and set the worst setup path. A first form without the 32-load cap gave
  that net only 6 leaf buffers (about 146 loads each) and was stopped
  before its repair ended.
- Threshold-swap ECO (``b3a9b81``, ``48887bc``): on the routed layout,
  cells swap between the L, R and SL flavours, which share footprint and
  pins, so no wire changes (``flow/eco_vt.tcl``, ``flow/eco_vt_apply.tcl``,
  described in ``doc/plan.rst``).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow ``055ec05``
     - This run (``c3909d2``)
   * - Setup at SS, ideal clocks, after repair
     - -1.5 ps (1 endpoint)
     - +1.4 ps
   * - Cell area, cells
     - 10,489 um2, 65,956
     - 10,434 um2, 66,042
   * - Worst path from ``u_merge.enter_word[0]`` at SS (placed estimates)
     - +72.4 ps, through the chain of seven ``BUFx16f`` (SLVT flop and
       buffers, 321.6 ps to the chain's end)
     - +27.3 ps, through its own tree and those of two other wide nets;
       the tree's ``BUFx4`` and ``BUFx8`` are RVT and take 90 to 110 ps
       each, since repair found no failing path through them

So on placed estimates this select's path is slower than with the chain;
the chain's delay grew from 0.32 ns placed to 0.63 to 0.94 ns routed on
``runs/route_v12.rst``. Routed, no path from the select is among the
failing ones (below).

Tree and global route
---------------------

The clock tree's figures equal those of ``runs/route_v12.rst`` (clk
insertion 587.9 / 361.5 ps and skew 79.2 / 67.1 ps at SS / FF on placed
estimates, 31 macro inputs missing hold before the tree's repair, 0 after,
4,268 hold buffers, setup -40.9 ps on the ``event_ready`` input path,
73,705 cells): the registers keep their global placement, and the tree
stage's inputs did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/route_v12.rst``
     - This run
   * - Global route: setup / hold at FF before repair
     - -108.7 / -71.4 ps
     - -82.3 / -36.8 ps; no macro input under 10 ps of hold at FF
   * - Repair: setup cells, upsized drivers, slew buffers, hold buffers
     - 15, 65, 303, 437
     - 8, 40, 306, 178
   * - After repair: setup at SS, hold at FF / SS
     - -63.9 ps (TNS -2.31 ns), +2.8 / +10.5 ps
     - -73.4 ps (TNS -3.01 ns), +3.9 / +10.1 ps; no macro input under
       0 ps of hold at FF

The worst setup path on the global routes runs from
``u_merge.transport_context[1]`` (37 loads, then two ``load_slew``
buffers) and is launched 68 ps after its capture register is clocked.

Detailed route and finish
-------------------------

25,262 / 3,707 / 2,522 / 55 / 6 / 6 / 1 / 0 markers after passes 0 to 7;
detailed routing 94.2 minutes (route stage 109.0 minutes), peak 41.4 GB,
1,016,899 um of wire and 856,139 vias. Metal share per 10 um tile: worst
32.3% (``scripts/draw_routed.py``).

.. image:: route_v13.png

.. image:: route_v13_density.png

Threshold-swap ECO
------------------

On the stage's own extraction of the routed layout (OpenRCX with the
platform's rules; on ``runs/eco_first.rst`` this equalled sign-off's
figures to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - -24.6 ps (36 endpoints, TNS -390 ps)
     - -21.6 ps (29 endpoints, TNS -227 ps)
   * - Hold at FF / SS
     - -5.3 ps (23 endpoints, TNS -35 ps) / +1.4 ps
     - -5.3 ps (1 endpoint) / +1.4 ps
   * - Slew pins over 320 ps at SS
     - 15
     - 3
   * - Port registers over 47.15 ps from the mean at SS
     - 0 (worst ``host_write_valid``, 36.6 ps)
     - 0; no clock buffer swapped
   * - Swaps kept
     -
     - 47 for setup, 65 for hold, 7 for slew; 119 cells changed, SLVT
       2.99%; 3.4 minutes

The setup misses left run from the ``event_ready`` input to the
``event_data`` registers; every cell on them but the capture flops was SL
already, and the flops went to SL. The hold miss left is the scan input of
``u_ingress.context_word[92]``, fed straight from the RVT spare flop
``spare_180_sdfh``, which is clocked 39.4 ps before it at FF (the register
sits behind a clock gate); an RVT capture flop did not help and was
undone.

The block's worst slack (``sta::worst_slack``) read -1,380 ps after the
swaps where the path search read -21.6 ps, so the stage's figures come
from path searches. Swapping with the resizer's ``replace_cell`` gave such
figures from the first swap on; the stage swaps masters in the database.

First sign-off, on the database of the ECO's session
----------------------------------------------------

The stage first wrote ``8_vt.odb`` from its own session. The whole
sign-off of that layout (``build/signoff/v13``, not recorded; its lines are
in ``runs/signoff_v13_first.txt``) read ``SIGNOFF FAIL``: lvs and drc
found 14 M2 shapes of the database missing from the GDS, drc 514 / 2,925 /
4 corner-spacing and spacing faults on M2 / M3 / M4, and routing 708 /
4,705 / 1,672 / 219 corner-spacing markers on M2 to M5. Sign-off's note
gives the cause: the extraction drops the wires' patches. The routed layout
finished from ``7_route.odb`` alone passed lvs (``signoff run --only
lvs``). From ``48887bc`` the ECO's session writes only the list of swaps,
and ``flow/eco_vt_apply.tcl`` applies it to ``7_route.odb``. Timing,
electrical and clock figures of that first run equal those below.

Sign-off
--------

``SIGNOFF OPEN larimar_umh (not signed off): 26 passed; open: slack,
electrical``, in 28.9 minutes (``build/signoff/v13b``, recorded in
``runs/signoff.csv``; verdict and item lines in ``runs/signoff_v13.txt``).
The open items were judged against pending rows that give this layout's
figures, taken from the first run above; the clocks row was removed before
this run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``runs/route_v12.rst`` (``b48bdd7``)
     - This layout (``48887bc``)
   * - slack: func setup at SS
     - -45.7 ps (63 endpoints, TNS -0.76 ns), ``u_merge.enter_word[0]``
       to ``u_merge.stage1_data[27]``
     - -24.0 ps (33 endpoints, TNS -0.28 ns), ``event_ready`` to
       ``event_data[36]``; no path from ``u_merge.enter_word[0]`` misses
   * - slack: outputs, shift setup
     - pass
     - pass
   * - slack: hold at FF / TT / SS
     - -7.0 ps (5 endpoints) / pass / pass
     - -5.3 ps (1 endpoint, ``spare_180_sdfh`` to the scan input of
       ``u_ingress.context_word[92]``, func and shift) / pass / pass
   * - electrical: slew over 320 ps at SS / TT / FF
     - 6 / 0 / 0, worst 361.5 ps
     - 3 / 0 / 0, worst ``_73054_/B`` 338.4 ps; capacitance passes
   * - clocks
     - 6 of 2,788 port registers over 47.15 ps at SS and TT (worst
       54.4 ps)
     - pass: worst port register 36.6 ps from the mean at SS (47.15 ps
       allowed), skew 126.9 ps and mean arrival 542.3 ps at SS, clock-pin
       slew 54.9 ps
   * - ir, power
     - 1.309% VDD, 1.267% VSS; 200.6 mW
     - 1.309% on the worst rail (9.16 mV); 200.6 mW at TT on the workload,
       165.6 mW of it in the macros
   * - routing, lvs, drc, gatesim, equiv, crossings, mutants, coverage and
       the rest
     - pass
     - pass; hold at TT +2.1 ps and at SS +1.4 ps, setup at TT +76.7 ps

Slack, power and IR figures rest on the macros' typical-only views and are
estimates.

``make final-checks`` on the finished layout passed: utilization 53.3% of
the L, SLVT 3.0% of 75,577 cells, spares 2.53% of the cell area with the
worst reach 20.1 um, 17 of 17 scan chains shift on ``final.v``, and no
control output unknown after reset. Its clock figures on OpenRCX wires:
clk mean insertion 542.3 / 337.3 ps and skew 126.9 / 108.0 ps at SS / FF,
and the macros clocked 71.7 / 40.3 ps ahead of the mean register on
average.

What this decides
-----------------

- The trees for the wide data nets took the select
  ``u_merge.enter_word[0]`` off the failing paths once routed, and setup at
  SS went from -45.7 ps on 63 endpoints to -24.0 ps on 33, all on the
  ``event_ready`` input. That input's cells are all SL, so the rest needs
  a change to the path itself (its buffering from the port, or the RTL),
  and a rebuild from placement.
- The threshold-swap ECO changes no wire and takes minutes; it cleared 22
  of 23 hold endpoints and 12 of 15 slew pins on this layout.
- With no port register over the band, the clocks check passes, and its
  pending row is removed.
- Review finding B2 stays unmet: the tree still needs hold cells on 31
  macro inputs before its repair.
- Not run: no wire-changing ECO, and no rebuild from placement for the
  ``event_ready`` path.
