B1 on route_v18 (b1_route_v18)
==============================

The metal-only revision B1, built on A0's signed-off layout route_v18
(runs/route_v18.rst) in the same worktree at ``b01b34e``, with::

    make b1-rtl b1-synth
    make b1-connect
    make b1-connect-equiv
    make b1-eco
    make gds-xor GDS_XOR_B=build/b1/larimar_umh/final.gds
    make b1-signoff

Connections
-----------

``make b1-connect`` found every tap of ``eco/b1_edits.tcl`` by name or at a
register pin (``lines_after``, ``pick_flits``, ``reads_open_zero``,
``reset[4]``, the QN of ``admit``, ``pick_select`` and ``burst_lines``
among them) and connected 22 spare cells for the read admission and 11 for
the header-only flag; 14 pins were rewired and one spare was passed over for
the reach (``reports/b1_connect_summary.txt``). ``make b1-connect-equiv``,
sign-off's equiv check of ``connected.v`` against B1's synthesis, passes
(6 of 6 items, 65 s).

ECO route
---------

``make b1-eco`` at 12 threads: 88 nets changed and 54 wires taken out, the
incremental global route took 0.2 min, and the detailed route ran without a
DRT-1231 stop and left 226, 10, 6 and then 0 markers (59.0 min, peak
38.8 GB; 59.8 min for the stage). No cell was added, moved or changed
(267,829 cells with fill, as A0), and the 755 clock nets keep their rule
(``reports/b1_eco_summary.txt``).

GDS XOR
-------

``make gds-xor`` compares A0's and B1's GDS through the contact layer:
``XOR PASS 15 layer datatypes of 14 layers through V0 are identical``
(126 s).

Sign-off
--------

``make b1-signoff`` (runs/signoff_b1_v1.txt) gives ``SIGNOFF FAIL``: 28
checks pass, and slack and record fail.

- slack: setup -332.9 ps at SS in ``func`` on 180 of 32,571 endpoints
  (-33.39 ns in all). The worst path runs from ``pick_flits[1]`` through
  the routing stage's hold cell ``hold6860`` (119.7 ps) and ``_54102_``
  into the admission's spare chain (``spare_109_nor2``, ``spare_108_ao22``,
  ``spare_109_nand2``, ``spare_110_ao22``, ``spare_90_ao22``: 409 ps),
  the commit OR5 ``_57147_`` and on through ``_57148_`` (17 loads) to the
  enable of the clock gate ``_95351_``. Setup is +66.9 ps at TT and
  +203.0 ps at FF; hold is +5.6 / +8.2 / +2.3 ps at SS / TT / FF. The
  plan expected a miss of roughly 150 to 230 ps at the OR5 input; the
  endpoints behind it are clock gate enables, required earlier than a
  flop's D.
- record: ``make b1-signoff`` ran sign-off without ``--record``, so
  runs/signoff.csv has no row for ``larimar_umh_b1``. ``flow/b1.mk`` passes
  ``--record`` now; that has not been run.
- Everything else passes: frozen (no change to ports, placement, base
  layers, clock tree, pins, pin order, outline, M8, V8 or M9), goals (no
  cell added, removed, moved or resized), routing, DRC, LVS, rtl (6 of 6,
  1,909 s), equiv, gatesim (24 runs), mutants (29 of 30, 20 of 20), IR
  (VDD 1.342%, VSS 1.408%), clocks (41.0 ps at TT) and power (199.3 mW).
  Timing, power and IR are estimates, because the SRAM views are typical
  only.

Both misses stand in signoff/pending. ``make b1-final-checks`` after it:
the floorplan rules pass (spares 2.49% free with a worst reach of 24.4 um),
and ``scripts/b1_spares.py`` fails on one rule: the untouched net
``net3416`` has other wires in B1 than in A0 (``rerouted: 1``), because the
ECO's detailed route moved it; no cell was added, moved, resized or
rewired outside the changes' nets.

Not done
--------

- B1 is not signed off: the commit path misses setup by 332.9 ps at SS, and
  B1's sign-off has to run once with ``--record``.
- The rerouted untouched net ``net3416`` fails the own spare check.
