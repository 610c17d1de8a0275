Routing of the first full pass
==============================

The tree of commit ``6dcff0f`` (``runs/cts_balance.rst``, 75,437 cells) was
routed with ``flow/route.tcl`` in ``build/v2``. Two earlier attempts decided
the shape of the stage.

Repair on the global routes
---------------------------

The first attempt routed the balanced tree of ``46c5a22`` (82,828 cells)
and repaired timing on the global routes. Global routing needed eleven
extra iterations to clear its overflow and took 6.9 minutes on eight
threads. Setup read 163 ps worse than on the placement estimate, mostly on
long wires from the prefix banks:

::

    WNS setup slow at global route (ps)      -278.5
    TNS setup slow at global route (ps)      -24160
    WNS hold fast at global route (ps)       -149.1
    1 19.2 195.3 326.3 1641.7 v _62226_/Y (AO21x1_ASAP7_75t_L)

A repair inside incremental routing stopped at once:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (187, 83) usage=65535 limit=3300

With the repair moved outside incremental routing (``17c90b6``), two setup
rounds took the worst path from -278.5 ps to -97.1 ps in about 25 minutes,
and hold repair then worked on 2,740 endpoints for over 15 minutes without
reporting progress. That run was stopped, and from ``9080578`` detailed
routing follows global routing directly. Timing after routing is left to
the ECO stage (``flow/eco.tcl``), which is not run yet.

Tie nets
--------

The second attempt routed the tree of ``6dcff0f``. Global routing took
9.2 minutes on six threads with no overflow left:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1452844        403668           27.78%             0 /  0 /  0
    M3             1892180        482647           25.51%             0 /  0 /  0
    M4             1455833        344657           23.67%             0 /  0 /  0
    M5             1722375        191211           11.10%             0 /  0 /  0
    M6             1430344        304037           21.26%             0 /  0 /  0
    M7             1528009         35690            2.34%             0 /  0 /  0
    Total          9481585       1761910           18.58%             0 /  0 /  0

On the global routes setup was -232.6 ps (TNS -25,049 ps) and hold at FF
-47.9 ps (TNS -3,604 ps). Pin access took 9.5 minutes. Twenty minutes
into the first pass of the detailed router, the stage stopped:

::

    [ERROR DRT-0255] Maze Route cannot find path of net _48654_ in worker of routeBox ( 199500 199500 ) ( 203490 203490 ).
    Error: route.tcl, 62 DRT-0255

``_48654_`` is the output of one ``TIELOx1`` that synthesis left for 635
macro data inputs across the die, and a ``TIEHIx1`` drives 513 more. From
``2c85b4d`` the stage gives each tied pin its own tie cell before global
routing (``repair_tie_fanout``). The fix belongs in the placement stage,
where it will move when placement is next run.

Macro pins off the track grid
-----------------------------

The third attempt split the tie nets (1,144 tie cells, 76,581 cells in
all) and ran on twelve threads. Global routing took 6.8 minutes with no
overflow; setup on the global routes was -249.1 ps (TNS -25,837 ps) and
hold at FF -87.4 ps (TNS -20,393 ps). Pin access took about six minutes,
and the first pass of the router stopped again, on 33 nets:

::

    [ERROR DRT-0255] Maze Route cannot find path of net u_ingress.g_prefix\[0\].u_low.read_data\[15\] in worker of routeBox ( 31920 127680 ) ( 35910 131670 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_20 in worker of routeBox ( 199500 207480 ) ( 203490 211470 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net13546 in worker of routeBox ( 199500 199500 ) ( 203490 203490 ).

Every failing box lay on the pin edge of a mirrored macro of the lower
prefix row (``g_prefix[0]`` and ``[2]`` low, ``g_context[1]``). Both
attempts had also warned 1,000 times, before the message limit, that
macro pins lay off the routing grid:

::

    [WARNING DRT-0418] Term ... has no pins on routing grid

    267 u_ingress.g_context\[1\].u_context.u_macro
    523 u_ingress.g_prefix\[0\].u_low.u_macro
    210 u_ingress.g_prefix\[1\].u_low.u_macro

All macro pins are on M4, 0.288 um apart, with centres 60 nm above a
multiple of 48 nm from the macro's origin. The M4 tracks lie at 12 nm plus
multiples of 48 nm, so a macro's pins are on the tracks only when its
origin is a multiple of 48 nm. The floorplan snapped macros to the 270 nm
rows alone. The upper prefix row at 213.84 um happened to be on the
tracks, and the lower row at 125.55 um and the key macros at 71.82 um and
122.85 um were not: nine macros in all, as an own check of the floorplan
of ``deff5ea`` shows:

::

    FAIL u_ingress.g_context\[1\].u_context.u_macro has 266 pins off the M4 tracks
    FAIL u_ingress.g_prefix\[0\].u_low.u_macro has 522 pins off the M4 tracks
    ...
    FAIL u_search.g_key\[3\].u_key.u_macro has 520 pins off the M4 tracks
    checked, 9 macros off the tracks

From ``485b087`` the floorplan snaps macros in y to eight rows (2.16 um,
the least common multiple of the row height and the M4 pitch) and stops
on any macro pin off the M4 tracks, and ``scripts/check_floorplan.py`` has
the same rule with a case that must fail on it (``make
check-floorplan-case``). On the new floorplan the check passes for all 22
macros. The placement, tree and routing of that floorplan were started
in ``build/larimar_umh`` and had not ended when this record was written.

Not run: detailed routing to its end, antenna repair on a routed
database, fill check, GDS, the finishing stage and the full sign-off.
