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

The new tree has not been routed yet. Its global route is the next step
that measures P1, P3 and P4 on wires.
