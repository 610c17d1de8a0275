A0 of 5113bb1 (route_v17)
=========================

route_v17 is the layout of the RTL of ``5113bb1``: the read engine of
``1e7552e``, the waiting mask formed from the context numbers (``7d68679``,
which the rtl check needed, runs/rtl_check_trials.rst) and the picked read's
size registered beside the pick (``5113bb1``, design review E4). It was built
by ``make signoff`` in a worktree of ``5113bb1`` from an empty build folder.
The RTL of ``1129fab`` (A0 keeps the nets that B1 taps, design review E6)
came later and is not in this layout.

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_v16 (RTL ``1e7552e``)
     - route_v17 (RTL ``5113bb1``)
   * - Logic cells at synthesis, flops
     - 58,245, 14,222
     - 58,262, 14,190
   * - Setup at SS after placement
     - +0.7 ps
     - -0.9 ps
   * - Utilization on the L after placement
     - 50.8%
     - 50.8% (68,612 cells, spares 2.85% of the cell area)
   * - Hold cells of the tree, setup and hold after it
     - 3,233; +0.6 ps at SS, +8.5 ps at FF; skew 105.5 ps at SS, 62.5 ps
       at FF
     - 4,102; -4.8 ps at SS, +8.1 ps at FF; skew 78.0 ps at SS, 69.4 ps at
       FF (17.6 min)
   * - Setup at SS at global route, after its repairs
     - -9.5 ps
     - -47.9 ps, then -4.7 ps (131 hold cells, hold +9.9 ps at FF)
   * - Global route overflow
     - 0
     - 0
   * - Router markers after each pass
     - 26,416, 3,668, 2,581, 78, 14, 11, 11, then 1
     - 25,317, 3,414, 2,455, 91, 6, 6, then 1 for the remaining passes
   * - Detailed route time, peak memory
     - 93.2 min, 39.9 GB
     - 103.6 min, 39.9 GB (stage 118.7 min)

The one marker left by the routing stage is again at the notch, now on M4:
a metal spacing marker between a wire of ``match_message_header_9_port``
and the notch's obstruction, whose west edge lies at x = 222.912 um
(``route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: obstruction: ... net:match_message_header_9_port
        bbox = (222.8510, 285.8880) - (222.9120, 285.9120) on Layer M4

The port ``match_message_header[9]`` has its M6 pin on that edge at
y = 285.52 um.

Threshold swaps
---------------

``eco-vt`` on the stage's own extraction: setup at SS -21.0 ps on 7
endpoints before and +3.5 ps after, hold at FF -14.7 ps on 4 endpoints
before and -7.8 ps on 2 after, 42 cells with a new flavour (21 for setup,
15 for hold, 6 for slew), SLVT 3.07% of the cells, 3.0 minutes.

Repair ECO
----------

On the stage's own extraction no pin was over a slew limit and no clock pin
over 57 ps at TT; the design rule repair with its margins added 8 cells.
Nine endpoints under the hold target got a delay cell, two of them
(``match_buffer_length[7]`` and ``[8]``) from -6.7 and -7.5 ps. 34 nets
changed, 17 wires were taken out, and one guard was set on M4 at the notch
marker (0.1 um deep along the obstruction's edge, 1 um on either side).
The router stopped on DRT-1231 at ``u_merge.stage1_data[340]/SI`` in its
first attempt and at ``u_merge.entry_data[209]/SE`` in its second, and
each retry took that pin's net out. The third attempt's passes left 118,
then 104 markers, and 104 after its tenth pass
(``reports/eco_repair_summary.txt``: 92.7 min of detailed routing, 95.5 min
for the stage, 77,436 cells). The router's report lists 74 shorts, 15
end-of-line keep-outs, 8 metal spacings, 4 end-of-line spacings, 2 cut
shorts and 1 cut spacing; the shorts lie in rows about 4 um apart on M4,
for example between ``match_receive_request_97_port`` and ``net3605`` at
y = 121.344 um. Sign-off's own routing check found none of them (below).

Sign-off
--------

``make signoff`` (runs/signoff_v21.txt, figures in runs/signoff.csv) gives
``SIGNOFF FAIL``: 25 checks pass, and routing, slack and electrical fail.

- Timing: setup in ``func`` -0.2 ps at SS on one of 32,567 endpoints,
  +92.9 ps at TT and +130.9 ps at FF; hold +10.5 / +8.6 / +5.0 ps at
  SS / TT / FF; ``shift`` setup +841.2 ps at SS. The one miss runs from
  the input port ``net_response_data[146]`` through two hold cells
  (``hold5821``, ``hold5822``, HB4xp67, the second 172.8 ps with a 133 ps
  output slew) to ``u_staging.g_lane[2].u_regfile.write_data[18]``
  (runs/route_v17_paths.txt). The flow's own extraction gave +3.5 ps at SS.
- Electrical: one pin over the slew limit at SS, ``_77688_/B`` at 322.5 ps
  against 320 ps. The repair ECO's own extraction, with its 3% margin, had
  no pin over.
- Routing: one marker, the routing stage's M4 spacing marker of
  ``match_message_header_9_port`` at the notch, now at y = 282.588 um,
  2.3 um below the guard that the repair ECO set at y = 284.888 to
  286.912 um. The guard moved the wire along the notch's edge and did not
  remove the marker.
- rtl passes (6 of 6, 1,879 s), with equiv, gatesim (24 runs), LVS, DRC,
  structure, crossings, coverage (99.588% lines, 99.5% branches) and
  mutants (29 of 30, and 19 of 20 in control: the survivor is
  ``net_read_valid`` stuck at 0 in ``waiting``, which phase 4 of
  ``read_races`` catches since ``9bbe16e``). IR drop 1.407%, power
  198.1 mW. The lock check compared the locked limits and passed.
- Timing, power and IR are estimates, because the SRAM views are typical
  only.

``make final-checks`` passes: the floorplan rules (49.92% of the L core at
the start of placement; spares 2.54% free, worst reach 18.0 um; SLVT 3.1%
of 77,436 cells), 17 of 17 scan chains shift, and the four-state reset
simulation passes on the RTL and ``final.v``. ``clk`` insertion at SS is
467.5 to 545.3 ps (mean 491.5, skew 77.9 ps), and the macros are clocked
69.2 ps ahead of the mean register.

.. image:: route_v17.png

.. image:: route_v17_density.png

Not done
--------

- The three misses were not repaired, so route_v17 is not signed off.
  Setup misses by 0.2 ps on a port path through two hold cells, one slew
  is 2.5 ps over, and the notch marker came back (M4 spacing beside a port pin). Each would need another
  run of the repair ECO, finish and sign-off (about 2.5 hours here).
- The RTL on main (``1129fab``, nets kept for B1) is not in this layout, so
  A0 is laid out once more before B1's ECO.
