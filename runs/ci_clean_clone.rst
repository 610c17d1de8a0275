CI from a clean clone
=====================

``.ci/run`` ran in a fresh clone of commit ``b4e4dac`` with the sign-off's
locked files beside it, an unset ``HOME`` and ``CI=true``, as CI runs it. It
passed in 37 minutes:

::

    ci: PASS model tests
    ci: PASS flow through placement
    ci: PASS floorplan and scan check
    ci: PASS early sign-off
    ci: PASS signoff function checks
    ci: 5 passed, 0 failed

The flow through placement took about 25 minutes with 8 threads and gave the
same figures as the run ``place_ports`` on commit ``b18b771``, which has the
same RTL and flow scripts: setup +2.6 ps and TNS 0 at SS in ``func``, 64,663
cells, 51.5% utilization on the L, 1.4% SLVT, 2.79% spares with a worst
reach of 18.4 um. The repair rounds printed the same slack in both runs:

::

    PLACE repair round 0: WNS -577.4 ps, TNS -195400 ps
    PLACE repair round 1: WNS -16.5 ps, TNS -953 ps, gained 560.9 ps and 99.5%
    PLACE repair round 2: WNS 2.3 ps, TNS 0 ps, gained 18.8 ps and 100.0%
    PLACE WNS func SS (ps): 2.6

Sign-off's function checks ran beside the flow with 6 cores and took about
15 minutes, most of it the mutants (656 s): 29 of 30 and 18 of 20 caught,
coverage 99.6% of lines and 99.5% of branches. The early run took about
4 minutes.

The machine was shared with other runs at the time, so the times are upper
figures.

Run at 8132409
--------------

A third clean clone of commit ``8132409`` ran ``.ci/run`` with an empty
environment apart from the tool paths and ``HOME`` unset, at a lower
priority beside a clock tree and a routing run. It passed in about
33 minutes:

::

    ci: PASS four-state reset simulation
    xsim-case: PASS, the check failed on the unreset event_valid as it must
    ci: PASS early sign-off
    ci: PASS scan shift simulation
    scan-sim-case: swapped netlist fails on chain 7 by load, as it must
    ci: PASS signoff function checks
    ci: 7 passed, 0 failed

The scan shift simulation passed all 17 chains of the placed netlist, and
the function checks repeated 99.6% of lines, 99.5% of branches and 29 of
30 mutants (18 of 20 in control). The floorplan fix of ``485b087`` and the
two floorplan cases came after this run.

Run at 79918b9
--------------

A fourth clean clone, of commit ``79918b9`` with the tracked floorplan and
both floorplan cases, passed in 32 minutes beside a clock tree run, with
``ci: 7 passed, 0 failed``. Its placement repeated the local run of
``485b087`` exactly (``PLACE WNS func SS (ps): 1.6``), and the floorplan
check passed the new rule and failed each case on its own rule:

::

    PASS  macro pin tracks       0 macros with pins off the M4 tracks

Run at 57801c4
--------------

A clean clone of commit ``57801c4``, with the rotator fix, the transport
valid copies, the new grid and the align run's full-stream case, passed in
about 30 minutes beside a clock tree run and an ECO trial, with an unset
``HOME``:

::

    ci: PASS flow through placement
    ci: PASS floorplan and scan check
    ci: PASS four-state reset simulation
    ci: PASS early sign-off
    ci: PASS scan shift simulation
    ci: PASS signoff function checks
    ci: 7 passed, 0 failed

Its placement gave the same figures as the local run of the same flow in
``build/v6``: setup +1.0 ps at SS with ideal clocks, 66,067 cells, 51.6% of
the L, SLVT 1.3%, spares 2.86%. The
function checks caught 29 of 30 mutants and 20 of 20 in control logic. The
commits after ``57801c4`` touch only the ECO script, records and the README.

Clone of ``1d16664``
--------------------

A clean clone of ``1d16664`` with the test command run as CI runs it
(``env -u HOME CI=true bash .ci/run``), held to four cores and 12 GB beside
the detailed routing of ``runs/route_v6.rst``, passed all 7 checks in
1,487 s. The commits after it change the ECO's procedures, records, the
README and the pending list; on the last of them sign-off's lock, design
and early checks were run again and passed as in CI.

Clone of ``bc53af1``
--------------------

A clean clone of ``bc53af1`` with the test command run as CI runs it
(``env -i`` with PATH, PYTHON_EXE and FLOW_HOME kept and an empty HOME,
``bash .ci/run``), after the sign-off of ``runs/route_v12.rst`` and with
nothing else running, passed all 7 checks in 19.6 minutes. A first clone
of ``b48bdd7`` started beside the detailed route of ``runs/route_v12.rst``
was stopped after 19 minutes with 4 GB of memory left free, so that the
router would not run out; it has no result. The commit after ``bc53af1``
adds only this record.

Clone of ``a8c994e``
--------------------

A clean clone of ``a8c994e`` with the test command run as CI runs it
(``env -i`` with PATH, PYTHON_EXE and FLOW_HOME kept and an empty HOME,
``bash .ci/run``), after the sign-off of ``runs/route_v13.rst`` and with
nothing else running, passed all 7 checks in 15.5 minutes, the placement
with the wide-net trees of ``c3909d2`` among them. The commit after
``a8c994e`` adds only this record.

Clone of 59ac234
----------------

A clean clone of ``59ac234`` run the same way (``nice .ci/run``), beside
sign-off's routing, lvs, slack and electrical checks of
``runs/eco_wire_v13.rst``'s fourth layout, passed all 7 checks in 18.4
minutes, the floorplan check's new gate-in-chain cases among them. The
commits after it add only run records.

Clone of 6b34913
----------------

A clean clone of ``6b34913`` run the same way (``nice .ci/run``), after the
sign-off of the rewiring ECO's sixth layout (``runs/signoff_v16.txt``,
``SIGNOFF PASS``) and with nothing else running, passed all 7 checks in
17.6 minutes, with ``signoff/pending`` empty. The commit after it adds
only this record.

Run at 2f90fa0
--------------

A clone of ``2f90fa0`` (route_v14 as the default layout, with
``MACRO_HOLD_MARGIN=5`` and ``ECO_WIRE_EDITS=flow/eco_wire_edits_v14.tcl``
as the make defaults) ran ``.ci/run`` with an empty ``HOME``: 7 passed,
0 failed, in 18.6 minutes. The next commit, ``fd7c816``, changes only
``doc/plan.rst``.

Clean clone of ``69e475a``
--------------------------

``.ci/run`` ran in a fresh clone of ``69e475a`` (route_v15's records) with
an empty ``HOME`` and the machine otherwise idle. It passed 7 of 7 checks
in 15.6 minutes. Its placement, at the fixed thread count of the placement
stage, matches route_v15's file for file (``scripts/compare_builds.py`` on
the clone of ``5a45836``, same placement inputs): setup -3.2 ps at SS on
placed estimates, 68,512 cells, 50.8% utilization after placement. The
clone of ``f98cebc``, run beside route_v15's sign-off, passed 7 of 7 in
27.9 minutes.

``.ci/run`` in a fresh clone of ``47ed82d`` (route_v18 and B1 records) with
an empty ``HOME`` passed 7 of 7 checks in 17.5 minutes; the clone of
``256eacb``, run beside the fix ECO's detailed route, passed 7 of 7 in 23.7
minutes.
