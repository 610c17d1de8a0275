Outline at 50% starting utilization
===================================

The outline below is the one that 50% starting utilization gives from the
cell area measured on the placed design of the frozen RTL. It is meant as
the goal for ``die_area_um2``.

The placed design of commit ``deff5ea`` (RTL unchanged since ``9b893dd``)
was measured with ``scripts/check_floorplan.py`` on ``place.def``:

::

    PASS  utilization  51.5% of the L core (85740 um2, cells 10922 um2, macros 33250 um2), allowed 45% to 62%

The used area counts every standard cell, spare, tap and port buffer
(10,922 um2) and the 22 macros (33,250 um2), 44,172 um2 together. At 50%
the L core needs 88,344 um2, 3.0% more than today's 85,740 um2. Scaling
the L evenly by 1.0151 in both directions, with the 2.16 um core margin
kept, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Today (51.5%)
     - At 50%
   * - Die bounding box, W x H
     - 340.74 x 300.24 um
     - 345.81 x 304.70 um
   * - Bounding box area
     - 102,304 um2
     - 105,368 um2
   * - Notch at the north-east corner
     - 119.23 x 120.15 um
     - 121.00 x 121.93 um
   * - Die area of the L
     - 87,978 um2
     - 90,615 um2
   * - Core area of the L
     - 85,740 um2
     - 88,344 um2

The scaling is an estimate. The macros keep their size, so a real
floorplan at 50% would move the macro columns apart by the added width
rather than scale them, and the notch follows the match-engine pins. The
figures round to the 0.054 um site and 0.27 um row grid when the floorplan
is redrawn. Cell area after the clock tree, hold repair and routing is
larger than at placement, and the final figure is in ``runs/signoff.csv``.
