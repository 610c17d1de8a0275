Clock tree after the timing fixes of the RTL
============================================

The global routes of the tree of ``fe2232a`` missed setup by 277.3 ps at
SS, on three structures of the RTL: the host port's ready reaching the
output clock gates (design review P1), the prefix bank select fanned out to
2,048 gates (P3), and one reset net for every unit (P4). The RTL was changed
for each (``41a4b69``, ``0ba0bab``, ``4a7197e`` and ``4fe3f5e``), and the
tree stage now orders the scan chains again under the tree (``b723e90``,
P2, ``runs/scan_reorder.rst``).

The RTL of ``4fe3f5e`` was synthesized and placed in ``build/v3`` on three
threads with the flow of that commit, and the tree was built with the tree
stage of ``b723e90``, also on three threads, beside a detailed routing run
that held the other twelve.

::

    make place BUILD=build/v3 FLOW_THREADS=3
    make cts BUILD=build/v3 FLOW_THREADS=3

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL ``9b893dd``, tree ``fe2232a``
     - RTL ``4fe3f5e``, tree ``b723e90``
   * - Logic cells at synthesis
     - 55,093
     - 55,183 (14,038 flops)
   * - Setup at SS after placement, ideal clocks (ps)
     - +1.6
     - -5.5 (TNS -6.6)
   * - Cells placed
     - 64,687
     - 64,846
   * - Skew at the registers, SS / FF (ps)
     - 91.0 / 64.6
     - 77.0 / 67.9
   * - Insertion, SS / FF (ps)
     - 542.7 / 333.8
     - 545.7 / 336.7
   * - Scan inputs missing hold at FF before repair
     - about 2,000 (not counted by the stage)
     - 2,260 before the reorder, 562 after
   * - Macro inputs missing hold before repair
     - 347
     - 282
   * - Setup at SS before repair (ps)
     - -533.1 (TNS -19,600)
     - -156.6 (TNS -8,622)
   * - Hold at FF before repair (ps)
     - -85.3 (TNS -108,190)
     - -70.3 (TNS -68,082)
   * - Hold cells
     - 8,632
     - 4,394
   * - Setup at SS after repair (ps)
     - -61.5 (TNS -6,359)
     - -1.9 (TNS -2)
   * - Hold at FF after repair (ps)
     - +7.4
     - -11.8 (TNS -14)
   * - Cells after the tree
     - 76,348
     - 72,419

All timing figures use estimated wires and the macros' typical views, so
they are estimates. The host port path of P1 no longer appears among the
worst paths. Before repair the worst setup path ended on a clock gate
enable (``_89751_/ENA``, -156.6 ps).

Four hold paths still fail at FF after repair, the worst by 11.8 ps, from
``u_search.row_key[0][134]`` to ``u_search.hit_q[2]``. The launch flop sits
behind the row clock gate and is clocked 93 ps before the capture flop at
FF, and hold repair, which may not break setup, left the path. This is a
skew problem of the tree, not of the RTL.

Global route
------------

The tree was then routed globally with the routing stage of ``5af6dec``
on six threads (``make route BUILD=build/v3 FLOW_THREADS=6``), beside the
whole sign-off run of the first routed layout, and stopped once the global
route checkpoint was written. Detailed routing of this tree was not run.

.. list-table::
   :header-rows: 1

   * - Figure on the global routes
     - Tree ``fe2232a``
     - Tree ``b723e90``, RTL ``4fe3f5e``
   * - Cells after the tie split
     - 77,492
     - 73,563
   * - Overflow
     - 0
     - 0
   * - Setup at SS (ps)
     - -277.3 (TNS -54,297)
     - -73.8 (TNS -5,448)
   * - Hold at FF (ps)
     - -30.3 (TNS -572)
     - -29.8 (TNS -63)

The prefix bank select, the reset chain and the host port no longer appear
among the worst paths. The worst path now starts at
``u_merge.transport_valid``, which reaches about 250 loads through a chain
of five BUFx16f before the line pipeline's data inputs:

::

    2    5.2   26.9   50.3  638.2 ^ u_merge.transport_valid$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
   11   21.7   94.8   58.7  696.9 ^ rebuffer4884/Y (BUFx3_ASAP7_75t_L)
   34   37.2   51.3   59.3  756.2 ^ load_slew4571/Y (BUFx16f_ASAP7_75t_R)
   60   45.6   61.4   90.3  846.5 ^ load_slew4570/Y (BUFx16f_ASAP7_75t_R)
   ...
              112.1    9.7 1509.6 v u_merge.stage1_data[458]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           -73.8   slack (VIOLATED)

The next worst end on a clock gate enable fed from ``arrival_valid``
(-72.6 ps) and on ``u_staging.in_read_select`` from the port
``net_response_tag`` (-58.0 ps).
