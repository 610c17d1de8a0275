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
