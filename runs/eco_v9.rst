Timing ECO routed from no wire, and its sign-off
================================================

The timing ECO (``flow/eco.tcl``) ran on the routed layout of
``runs/route_v8.rst`` (RTL ``1d8f9ff``, flow ``5cce18f``) and, for the first
time, its detailed routing completed. The layout was finished and put through
the whole sign-off. It does not replace the layout of ``runs/route_v8.rst``:
it fixes the routing marker, the hold at TT and most slew misses, but it
breaks the clock-pin slew at TT and misses output setup and hold at FF by
more. ``make finish`` and ``make signoff`` still finish the routed layout
without the ECO (``FINISH_FROM=7_route``).

What changed in the ECO
-----------------------

- The repair reads sign-off's SPEF files of the routed layout
  (``SPEF_DIR=build/signoff/v8/parasitics``). On them the flow's timing
  before repair equals its own extraction's: setup -52.4 ps at SS and hold
  -10.9 ps at FF.
- ``repair_design`` runs first, for the loads over the slew limit whose
  driver is already the largest of its kind; hold is repaired with a 10 ps
  margin (was 5) and setup on every failing endpoint (``-repair_tns 100``,
  was 10), by sizing alone as before.
- The router gets the whole layout again: every signal and clock wire and
  every guide is taken out, the design is routed globally with the routing
  stage's settings and then in detail in a session of its own
  (``flow/detail_route.tcl`` with ``DETAIL_STAGE=eco``), and
  ``flow/eco_report.tcl`` reports slack on the routed wires.

Two forms that kept wires or guides had failed (``runs/route_v8.rst``). A
third, run here first, took out every wire but kept the guides of an
incremental global route. It was stopped after 30 minutes at 34 GB, its log
still in track assignment. The router writes that log in blocks, and the
routing stage's first pass reaches 34 GB in about 20 minutes, so it may have
been routing normally; how far it had got is not known. The comments of
``flow/eco.tcl`` were edited while the run below ran; its code is the one
of ``842daa1``.

Run
---

::

    make -o build/larimar_umh/7_route.odb eco FLOW_THREADS=14 \
        SPEF_DIR=$PWD/build/signoff/v8/parasitics ROUTE_END_ITER=20
    make -o build/larimar_umh/7_route.odb -o build/larimar_umh/8_1_eco_groute.odb \
        -o build/larimar_umh/8_eco.odb finish FINISH_FROM=8_eco FLOW_THREADS=14

``-o`` keeps make from rebuilding the routed layout, whose recorded inputs
changed with ``flow/detail_route.tcl`` (the stage switch alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Repair and global route
     - 5.4 min
   * - Cells added by ``repair_design``
     - 40 buffers on 24 nets, 3 resized
   * - Hold repair
     - 469 endpoints under the 10 ps margin; worst hold at FF -10.9 ps
       before, +0.6 ps after (``match_receive_request[160]`` to
       ``match_buffer_length[16]``, an input path); RSZ-0064 left the rest
       within the margin
   * - Setup repair
     - 104 endpoints, -39.3 ps to -1.3 ps on sign-off's SPEF, 24 cells
       resized (6 up, 18 threshold swaps)
   * - Drivers upsized, leaf clock buffers moved
     - 0, 11
   * - Cells added, resized; nets changed
     - 351, 22; 771
   * - Global route
     - overflow 0, 1,170,586 um (routing stage: 1,164,923 um)
   * - Detailed route
     - passes 27,078 / 3,766 / 2,696 / 116 / 6 / 0 markers (23.9, 31.3,
       24.1, 16.4, 6.2 and 0.2 min), 104.4 min, peak 35.7 GB; 1,012,820 um
       of wire and 856,787 vias
   * - Own extraction after the ECO
     - setup -67.2 ps at SS (TNS -3.27 ns), hold -13.2 ps at FF (TNS
       -111 ps) and -1.1 ps at SS; port registers: none over 47.15 ps,
       worst ``u_ingress.in_first`` 42.0 ps

The worst setup path on the ECO's wires is the host output from
``u_merge.read_pointer[0]`` (``eco_setup_after.txt``): ``repair_design``
split the 158-load net of ``load_slew4599`` by a second BUFx24
(``wire11395``, 120 loads), and the wire from it to ``load_slew4595`` costs
123 ps, so the output misses by more than before.

Sign-off
--------

``signoff run signoff/larimar_umh.toml --record -j 12 --out
build/signoff/v9`` ran in 30 minutes and recorded its figures in
``runs/signoff.csv``; its verdict and item lines are in
``runs/signoff_v9.txt``::

    SIGNOFF FAIL larimar_umh (not signed off): 24 passed; failed: routing,
    clocks; open: slack, electrical

routing fails only because its pending row, written for the layout of
``runs/route_v8.rst``, has nothing under it here. Against that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - ``runs/route_v8.rst``, no ECO
     - This run
   * - slack: setup at SS, ``func``
     - -39.3 ps, 47 endpoints, TNS -0.40 ns (merge context counters)
     - -39.1 ps, 31 endpoints, TNS -0.30 ns, from
       ``u_ingress.bank_address[0][0]`` to the address of
       ``u_ingress.g_prefix[0].u_high.u_macro``
   * - slack: outputs at SS
     - -33.6 ps, 54 of 805, TNS -0.79 ns
     - -44.9 ps, 58 of 805, TNS -1.52 ns, from ``u_merge.read_pointer[0]``
   * - slack: hold at TT
     - -1.4 ps, 1 endpoint
     - +5.7 ps
   * - slack: hold at FF
     - -10.9 ps, 61 endpoints, TNS -0.25 ns
     - -13.2 ps, 22 endpoints, TNS -0.09 ns, prefix macro write data
       (``u_ingress.g_prefix[0].u_low.write_data[130]`` to
       ``g_prefix[1].u_low.u_macro``)
   * - slack: ``shift``
     - setup +770.9 ps; hold as in ``func``
     - setup +772.3 ps; hold as in ``func``
   * - electrical
     - slew 170 / 60 / 88 pins over at SS / TT / FF, worst 391.6 ps at SS;
       capacitance passes
     - slew 84 / 9 / 2 pins over, worst 568.8 ps at SS on ``_55172_/A``;
       capacitance 1 pin over at every corner, the hold buffer
       ``hold11418`` (HB4xp67, 23.7 fF at SS against 23.04 fF, 559 ps of
       slew), which drives the inverter ``_55171_``
   * - clocks
     - passes; clock-pin slew 52.6 ps at TT
     - fails: clock-pin slew 66.2 ps at TT on
       ``match_buffer_address[38]``, 8 of 14,310 pins over 60 ps
   * - routing
     - one Corner_Spacing marker on M4
     - passes: no marker, no short, no open of 79,423 nets
   * - drc, lvs
     - pass
     - pass (no judged marker; no short, no open)
   * - ir, power
     - 1.307% VDD, 1.266% VSS; 198.9 mW
     - 1.308% VDD, 1.267% VSS; 199.0 mW (estimates)

The hold repair put a weak delay cell (HB4xp67) on a long net:
``hold11418`` is the one pin over the capacitance limit. The worst slew
misses at SS are on the ``u_ingress.bank_address`` registers (SDFHx1, up to
507.6 ps at their outputs) and the inverters they drive (``_55172_`` on
``bank_address[1][6]``, 568.8 ps); the worst setup path at SS starts at
one of those registers, but sign-off's report excerpt does not list it, so
whether it runs through a slow net was not read. The hold at the prefix
macros' write data moved by more than the 10 ps margin between the repair
on the old wires and the new route: the macros' clock nets were routed
again too.

The layout and its metal share per 10 um tile (worst 31.9%, against 31.1%
for ``runs/route_v8.rst``) are drawn by ``scripts/draw_routed.py``:

.. image:: eco_v9.png

.. image:: eco_v9_density.png

What this decides
-----------------

- The ECO is a working stage now, at the cost of a whole detailed route.
  Repairs made on the old wires do not carry over to a new route to within
  10 ps at the macros, so it cannot close the last picoseconds of hold.
- Splitting the ``read_pointer`` net in the layout makes the outputs worse;
  the RTL copies of the pointer are the fix (next RTL change).
- The hold repair needs stronger delay cells where a net's load is large,
  or it must leave such nets alone.
- Sign-off reads the ECO's layout with the routing row of this layout's
  pending file unused and a clock-pin slew miss at TT; the layout of
  ``runs/route_v8.rst`` stays the one that ``make signoff`` builds, and
  ``signoff/pending`` keeps its rows.
