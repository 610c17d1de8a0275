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
a line end of ``match_message_header_9_port`` 61 nm long, ending on the
notch's west edge at x = 222.912 um (``route_drc.rpt``)::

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
each retry took that pin's net out.
