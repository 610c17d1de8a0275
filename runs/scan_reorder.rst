Scan chain order under the clock tree
=====================================

The chains are stitched by location at placement, before the tree exists.
On the tree of ``fe2232a`` 1,930 scan inputs missed hold at FF before
repair, because consecutive flops of a chain often hang on different leaf
buffers. ``flow/scan_order.tcl`` (commit ``b723e90``) orders each chain
again once the tree is built. A chain keeps its flops and both ends, goes
to the nearest leaf group next, and takes a group's flops nearest first.
The tree stage writes the new order to ``reports/scan_chains_tree.txt``,
which the scan shift simulation reads for a netlist after the tree.

The trial ran ``runs/scan_reorder_trial.tcl`` on ``6_1_tree.odb`` of
``fe2232a`` (the tree before repair), with the chain order of the
placement of ``485b087`` copied to ``build/scan_reorder/reports``, on
three threads:

::

    TREE_ODB=build/larimar_umh/6_1_tree.odb TRIAL_DIR=build/scan_reorder \
        openroad -exit -threads 3 runs/scan_reorder_trial.tcl

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Scan inputs missing hold at FF
     - 1,930
     - 487
   * - Hold TNS at FF (ps)
     - -107,630
     - -88,632
   * - Changes of leaf net along the chains
     - 10,786
     - 2,470
   * - Chain wire, Manhattan between flops (um)
     - 59,020
     - 42,718

The reorder took 6 s. Thirteen buffers that drove only old scan inputs
were removed, and ``repair_design`` then buffered 32 long hops (75
buffers). The worst hold slack at FF stayed at -84.9 ps, which is not on a
scan path.

``make scan-sim`` on the reordered database passed all 17 chains with the
new order, and failed every chain with the old one, as it must:

::

    SCAN [ 143.3 s] 17 of 17 chains pass
     0    888 FAIL   load: net_read_request[38]$_SDFFE_PP0P_ at position 7 holds the pattern of chain 0 position 444
    SCAN [ 168.4 s] 0 of 17 chains pass

The hold cell count after repair, and the effect on a routed layout, are
not measured yet. The first tree with the reorder in the flow is the one
in ``build/v3`` on the RTL of ``4fe3f5e``.
