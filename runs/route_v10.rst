Routed layout of the twenty read pointer copies
===============================================

The layout of ``runs/groute_v10.rst`` (RTL ``4d288e4``, built in a working
copy of ``9d86ae6`` whose stages to routing equal those of ``842daa1``) was
routed in detail and finished, and sign-off's timing checks alone were run
on it, since the session had no time left for the whole run::

    make detail-route FLOW_THREADS=14 ROUTE_END_ITER=20
    make finish FLOW_THREADS=14
    signoff run signoff/larimar_umh.toml --only parasitics,slack,electrical -j 12 --out build/signoff/v10p

Detailed route: 26,737 / 3,639 / 2,527 / 97 / 4 / 4 / 0 markers after
passes 0 to 6, 102.2 minutes with a clean-clone CI run beside it for the
first 21, peak 36.7 GB, 1,015,593 um of wire and 851,066 vias. Metal share
per 10 um tile: worst 32.1%.

Sign-off's timing checks (the lines below; pending-row texts cut off):

::

    OPEN  electrical   7 of 13 items passed, 200 s
            fail slew/func/SS: 181 pins over; worst load_slew4542/A 0.5891 ns (at most 0.32), _74458_/A 0.5891 ns (at most 0.32) [open: ...]
            fail slew/func/TT: 148 pins over; worst load_slew4542/A 0.6159 ns (at most 0.32), _74458_/A 0.6159 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 154 pins over; worst load_slew4542/A 0.6679 ns (at most 0.32), _74458_/A 0.6679 ns (at most 0.32) [open: ...]
            fail slew/shift/SS: 181 pins over; worst load_slew4542/A 0.5891 ns (at most 0.32), _74458_/A 0.5891 ns (at most 0.32) [open: ...]
            fail slew/shift/TT: 148 pins over; worst load_slew4542/A 0.6159 ns (at most 0.32), _74458_/A 0.6159 ns (at most 0.32) [open: ...]
            fail slew/shift/FF: 154 pins over; worst load_slew4542/A 0.6679 ns (at most 0.32), _74458_/A 0.6679 ns (at most 0.32) [open: ...]
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 203 s
    OPEN  slack        30 of 36 items passed, 204 s
            fail setup/func/SS: -0.11661 ns (at least 0), u_merge.enter_word[0]$_DFF_P_/QN to u_merge.stage1_data[26]$_DFF_P_/D; 243 of 32299 endpoints miss, by 10.36 ns in all [open: ...]
            fail output_setup/func/SS: -0.022371 ns (at least 0), u_merge.read_pointer[8]$_SDFF_PP0_/QN to host_write_data[263]; 38 of 805 endpoints miss, by 0.3678 ns in all [open: ...]
            fail hold/func/TT: -0.002254 ns (at least 0), match_slot[4]$_DFF_P_/QN to u_merge.slot_free_pending_slot[4]$_DFF_P_/D; 2 of 32294 endpoints miss, by 0.003147 ns in all [open: ...]
            fail hold/func/FF: -0.01672 ns (at least 0), u_ingress.g_prefix[0].u_low.write_data[91]$_DFF_P_/QN to u_ingress.g_prefix[2].u_low.u_macro/wd_in[91]; 123 of 32294 endpoints miss, by 0.6919 ns in all [open: ...]
            fail hold/shift/TT: -0.002254 ns (at least 0), match_slot[4]$_DFF_P_/QN to u_merge.slot_free_pending_slot[4]$_DFF_P_/D; 2 of 32294 endpoints miss, by 0.003147 ns in all [open: ...]
            fail hold/shift/FF: -0.01672 ns (at least 0), u_ingress.g_prefix[0].u_low.write_data[91]$_DFF_P_/QN to u_ingress.g_prefix[2].u_low.u_macro/wd_in[91]; 123 of 32294 endpoints miss, by 0.6919 ns in all [open: ...]
            note: paths that touch fakeram7_256x256, fakeram7_64x256, fakeram_256x128 and 1 more are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/larimar_build_rtl/signoff/v10p/timing/MODE/CORNER/setup.rpt and hold.rpt
    figures: period_ns=0.943 setup_slack_ns=-0.11661 hold_slack_ns=-0.01672
    SIGNOFF PARTIAL larimar_umh (not signed off): 1 passed; open: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Against the layout of ``runs/route_v8.rst`` (RTL ``1d8f9ff``):

- Outputs improve: -22.4 ps on 38 of 805 (TNS -0.37 ns), from
  ``u_merge.read_pointer[8]`` to ``host_write_data[263]``, against
  -33.6 ps on 54 (TNS -0.79 ns).
- Setup at SS is much worse: -116.6 ps on 243 endpoints (TNS -10.4 ns),
  against -39.3 ps on 47. The worst path runs from
  ``u_merge.enter_word[0]`` through ``load_slew4547``, one BUFx24 on 181
  loads (157.8 fF), and its wire to ``load_slew4540`` takes 263.5 ps. That
  is the same fault as the old read pointer net: placement's
  ``repair_design`` leaves a select of nearly 200 loads on one buffer,
  and the route stretches it. Which select is hit changes from build to
  build, so the flow, not the RTL, has to bound the fan-out of one buffer.
- Hold: -16.7 ps at FF on 123 endpoints (prefix macro write data again),
  -2.3 ps at TT on 2; slew misses 181 / 148 / 154 at SS / TT / FF, worst on
  ``load_slew4542`` (589.1 ps at SS).

This layout does not replace the one of ``runs/route_v8.rst``; ``make
signoff`` builds the current RTL, and its figures will be those of a new
whole run. The layout is drawn by ``scripts/draw_routed.py``:

.. image:: route_v10.png

.. image:: route_v10_density.png
