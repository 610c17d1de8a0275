Macro clocks planned for their own inputs' hold, routed (route_v14)
===================================================================

The placement of ``runs/route_v13.rst`` (RTL ``4d288e4``, flow
``c3909d2`` up to placement) was taken through the clock tree of
``80e5f4a`` with ``MACRO_HOLD_MARGIN=5`` and the unchanged routing stage,
in a build folder of its own::

    MACRO_HOLD_MARGIN=5 make cts BUILD=/var/cache/larimar_build_b2 FLOW_THREADS=8
    ROUTE_END_ITER=20 MACRO_HOLD_MARGIN=5 make route BUILD=/var/cache/larimar_build_b2 FLOW_THREADS=14

Synthesis, scan, floorplan, grid and placement were not run again: their
checkpoints were copied from route_v13's build folder, whose recorded
inputs they match. A first start of the tree stage stopped after 19
minutes because the copy had left out the placement's scan chain report
(``reports/scan_chains.txt``); it was started again with it.

What changed
------------

Design review finding B2 asks that the macros' clock arrival be planned so
that their input hold needs no buffer on each pin. On route_v13's tree, 31
macro inputs still missed hold before the tree's repair, all of them write
data of the staging lanes 4 and 5 (worst ``u_staging.g_lane[5]``
``wdata_in[21]``, -6.5 ps at FF on placed estimates). Those two macros had
come 6.1 ps and 5.5 ps after the common target (322.4 ps), inside the half
step that the chain plan allowed, and their drivers are clocked early.

With ``MACRO_HOLD_MARGIN`` set, the tree stage (``flow/cts.tcl``) gives
each macro its own target: the earliest of the common target and the
macro's measured arrival plus its inputs' worst hold slack less the
margin, kept from pass to pass. Chains are rounded down a 17 ps step so
that a macro never comes after its target, and a macro is built again
while it is more than 1 ps late or more than a step early, in up to five
passes.

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure (placed estimates)
     - route_v13's tree
     - This tree (5 ps)
   * - Macro inputs missing hold at FF before the tree's repair
     - 31
     - 0
   * - Worst macro input hold slack after the chain passes
     - -6.5 ps (staging lane 5)
     - +5.9 ps (staging lane 5)
   * - Macro clock repeaters, chains built again
     - 45, 8
     - 72, 33
   * - clk at macros, mean at FF / SS
     - 321.8 / 516.1 ps
     - 316.6 / 511.1 ps
   * - clk insertion mean and skew at registers, SS
     - 587.9 ps, 79.2 ps
     - 591.3 ps, 83.2 ps
   * - clk insertion mean and skew at registers, FF
     - 361.5 ps, 67.1 ps
     - 363.3 ps, 71.1 ps
   * - Hold buffers of the tree's repair
     - 4,268
     - 4,365
   * - Macro inputs missing hold after the tree's repair
     - 0
     - 0
   * - Setup at SS after the tree's repair
     - -40.9 ps (TNS -887 ps)
     - -39.8 ps (TNS -959 ps)
   * - Cells after the tree
     - 73,705
     - 73,830
   * - Stage time
     - 20.7 min
     - 23.7 min

After five passes five macros were still 1.3 ps to 4.8 ps after the
common target (staging lanes 1, 5, 6 and 7, search key 1): a chain's
least repeater count is set by its length, so rebuilding gave the same
chain. Their inputs' worst hold slack was +5.9 ps to +25.7 ps, and the
passes end there. The three longest prefix chains now have seven to nine
repeaters, fed from tree nets up to 249 um away.

None of the tree's 4,365 hold buffers is on a macro input; where the
others went was not read. 545 scan inputs missed hold after the chains
were ordered again under the tree (547 on route_v13's tree).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_v13
     - This run
   * - Overflow
     - 0
     - 0
   * - Setup at SS / hold at FF before repair
     - -82.3 / -36.8 ps
     - -88.2 / -8.8 ps; no macro input under 10 ps of hold at FF
   * - Repair: setup cells, upsized drivers, slew buffers, hold buffers
     - 8, 40, 306, 178
     - 7, 45, 302, 181
   * - After repair: setup at SS, hold at FF / SS
     - -73.4 ps (TNS -3.01 ns), +3.9 / +10.1 ps
     - -77.5 ps (TNS -3.58 ns), -13.3 / -6.1 ps; no macro input under
       0 ps of hold at FF

Hold read +10.0 ps at FF after the second hold repair. After the setup
sizing round that follows (41 cells to faster flavours), legalization and
the incremental global route, it read -13.3 ps at FF, on inputs from
``net_response_data`` to the staging lanes' ``write_data`` registers,
whose hold buffers on that path are SLVT ``BUFx4``
(``reports/groute_hold_repaired_paths.txt``); which step took the 23 ps
was not read. Detailed routing was started on this, since the routed
layout's hold is repaired by the threshold-swap ECO.

Detailed route
--------------

17,695 / 2,862 / 2,208 / 85 / 11 / 8 / 8 / 0 markers after passes 0 to 7;
detailed routing 99.5 minutes (route stage 112.8 minutes), peak 42.1 GB,
1,019,289 um of wire and 855,760 vias (route_v13: 94.2 and 109.0 minutes,
1,016,899 um, 856,139 vias).

Threshold-swap ECO
------------------

``MACRO_HOLD_MARGIN=5 make eco-vt BUILD=/var/cache/larimar_build_b2
FLOW_THREADS=12``, on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - -28.0 ps (54 endpoints, TNS -552 ps)
     - -24.2 ps (34 endpoints, TNS -305 ps)
   * - Hold at FF / SS
     - -11.6 ps (14 endpoints, TNS -94 ps) / -1.5 ps
     - -5.7 ps (2 endpoints) / +3.6 ps
   * - Slew pins over 320 ps at SS
     - 9
     - 0
   * - Port registers over 47.15 ps from the mean at SS
     - 0 (worst 45.0 ps)
     - 0 (worst 36.5 ps); 3 port clock buffers swapped
   * - Swaps kept
     -
     - 69 for setup, 95 for hold, 4 for slew, 3 port clock buffers; 147
       cells changed, SLVT 2.99%; 4.0 minutes

The setup misses left were route_v13's: ``event_ready`` to the
``event_data`` registers and the queue count (worst -24.2 ps), the staging
select to ``head_next[*][3]`` (-9.6 ps), and one new one,
``u_merge.job_address[4]`` to ``job_address_next[41]`` (-3.0 ps), fifteen
SLVT OR gates from a register behind a clock gate that is clocked 98 ps
after the capture register. Hold: the scan inputs of
``u_ingress.context_word[92]`` (from ``spare_180_sdfh``, -5.7 ps) and of
``spare_215_sdfh`` (-4.5 ps). These were read in a timing session on
``8_vt.odb`` with the stage's extraction (``reports/eco_before.spef``).

Rewiring ECO
------------

The edits are in ``flow/eco_wire_edits_v14.tcl``: route_v13's event and
staging edits under this layout's repair names (the placement and most
repair names are route_v13's), the spare delay pairs of clusters 180 and
216 in the two scan wires, and the capture register of
``job_address_next[41]`` moved from ``clkbuf_leaf_8_clk_regs`` to
``clkbuf_leaf_13_clk_regs``, 18.7 um away and 13.5 ps later at SS. Two
``OR5x1`` upsized to ``OR5x2`` gained only 1.5 ps and 1.2 ps in a
``replace_cell`` trial on the same wires, so that was not used::

    ECO_WIRE_EDITS=flow/eco_wire_edits_v14.tcl MACRO_HOLD_MARGIN=5 make eco-wire BUILD=/var/cache/larimar_build_b2 FLOW_THREADS=12

First run (18 nets changed): the router ended at 0 markers after passes 0
to 2 (44 / 0 / 0) in 24.3 minutes. On the stage's extraction setup at SS
was +1.5 ps with no endpoint failing (``event_data[36]`` +13.6 ps, queue
count +17.3 ps, ``head_next[2][3]`` +1.5 ps, ``job_address_next[41]``
+13.5 ps), no slew pin over, the two spare scan wires +21.3 ps and
+21.8 ps, but the moved register's scan input missed hold by 17.3 ps at
FF (-3.0 ps at SS), where a trial on the old wires had read +2.1 ps: its
driver, ``job_address_next[32]``, stays on ``clkbuf_leaf_8_clk_regs``,
and the two leaves now part at ``clkbuf_1_0_1_clk_regs`` instead of
sharing the tree down to ``clkdelay_469``, so the path lost most of its
clock reconvergence pessimism removal (27.9 ps left). The trial had not
accounted for that.

Second run: cluster 91's ``BUFx2`` and ``AO22x1``, 7 um away, go in that
scan wire as well (22 nets changed).

Second run: 22 nets changed, 57 / 0 / 0 / 0 markers after passes 0 to 3,
detailed routing 24.6 minutes (stage 24.9). On the stage's extraction:
setup at SS +1.5 ps with no endpoint failing, hold +4.0 ps at FF and
+3.6 ps at SS, no slew pin over; the moved register +13.6 ps of setup at D
and +23.8 ps of hold at its scan input; the spare scan wires +21.8 ps and
+21.2 ps.

Finish and sign-off
-------------------

``make finish`` (``FINISH_FROM=8_wire``) took 0.3 minutes, and ``build``
pointed at ``/var/cache/larimar_build_b2`` for the sign-off run::

    signoff run signoff/larimar_umh.toml --record -j 12 --out build/signoff/v17

``SIGNOFF PASS larimar_umh: 28 passed`` in 34 minutes
(``runs/signoff_v17.txt``, figures recorded in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - route_v13 after its ECOs (``runs/signoff_v16.txt``)
     - route_v14 after its ECOs
   * - Setup in ``func`` at SS / TT / FF
     - +0.065 / +90.5 / +138.7 ps
     - +1.5 / +91.3 / +130.5 ps (worst ``u_staging.read_flits[19][0]``
       to ``head_next[2][3]``)
   * - Hold in ``func`` at SS / TT / FF
     - +1.4 / +5.8 / +1.3 ps
     - +3.6 / +5.4 / +3.0 ps (FF: the input ``match_message_header[6]``
       to ``arrival_match[2]``)
   * - Setup in ``shift`` at SS
     - +731.6 ps
     - +731.4 ps
   * - Worst slew at SS
     - 319.3 ps, none over 320 ps
     - 315.8 ps (``u_ingress.context_write_data[116]``), none over
   * - Clocks: worst port register from the mean at SS, clock-pin slew
       at TT
     - 36.7 ps, 54.9 ps
     - 36.5 ps (0 of 2,788 over 47.15 ps), 54.9 ps
   * - Routing, drc, lvs
     - pass
     - pass
   * - IR drop, power at TT
     - 1.309%, 200.6 mW
     - 1.308%, 200.8 mW
   * - Wire
     - 1.0169e6 um (runs/signoff.csv)
     - 1,019,325 um

Timing, power and IR rest on the macros' typical-only views and are
estimates. Path excerpts are in ``runs/route_v14_paths.txt``.

``make final-checks`` passes on this layout (run with
``ECO_WIRE_EDITS=flow/eco_wire_edits_v14.tcl MACRO_HOLD_MARGIN=5
FLOW_THREADS=3``, beside the sign-off run): utilization 53.3% of the L,
SLVT 3.0% of 75,691 cells, spares 2.53% of cell area with a worst reach of
20.1 um, 17 of 17 scan chains shift, the four-state reset simulation
passes on the RTL and ``final.v``; ``clk`` insertion 515.0 to 631.6 ps at
SS (mean 551.4, skew 116.6 ps) and 317.6 to 416.0 ps at FF (mean 344.5,
skew 98.5 ps), macros 81.1 ps ahead of the mean register at SS and
48.1 ps at FF. The metal share per 10 um tile is at most 32.5%
(``scripts/draw_routed.py``).

.. image:: route_v14.png

.. image:: route_v14_density.png

What this leaves
----------------

- Design review finding B2 is met on this layout: no macro input needs a
  hold cell before the tree's repair, and none misses hold at any corner
  in sign-off.
- Margins stay thin: +1.5 ps of setup at SS and +3.0 ps of hold at FF.
- The macros now come 48.1 ps ahead of the mean register at FF on the
  routed wires (40.3 ps on route_v13), further from the plan's 15 to
  25 ps; setup into the macros is not among the failing or worst paths.
- The moved register ``job_address_next[41]`` is clocked from a leaf of
  another branch; the lesson of its first run is that a register moved
  across branches loses common-path pessimism removal on its scan wire.
- The incremental global route's overflow in the rewiring ECO was not
  measured, as on route_v13. While the router ran, the clock rule was
  lifted from the 743 unchanged clock nets; the two changed clock leaf
  nets kept it. How close changed nets came to clock wires was not
  measured.
- The layout was built from route_v13's placement copied into a new build
  folder; a rebuild from an empty folder was not run.
