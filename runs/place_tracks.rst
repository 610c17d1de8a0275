Placement with macros on the M4 tracks
======================================

Commit ``485b087`` snaps every macro origin down to a multiple of eight
rows (2.16 um) in y, so that all macro pins lie on M4 tracks
(``runs/route_full.rst``). It was placed in ``build/larimar_umh`` with
``make route FLOW_THREADS=12``, which ran the floorplan, the grid and
placement again. The floorplan stage's own pin check passed for all 22
macros:

::

    FLOORPLAN 22 macros legal

The power grid stage now warns 74 times that no via fits between an M5
and an M6 stripe, all at y = 211.5 um in the gap between the two prefix
rows, which the lower row's move changed. Both supply grids still pass
the connection check:

::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (207.7920, 211.5200) - (207.9120, 211.5520) on VDD
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement met setup at SS with ideal clocks after two repair rounds:

::

    PLACE repair round 0: WNS -727.8 ps, TNS -192672 ps
    PLACE repair round 1: WNS -18.9 ps, TNS -606 ps, gained 708.9 ps and 99.7%
    PLACE repair round 2: WNS 1.1 ps, TNS 0 ps, gained 20.0 ps and 100.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``deff5ea``
     - ``485b087``
   * - WNS / TNS setup at SS, ideal clocks
     - +2.3 / 0 ps
     - +1.6 / 0 ps
   * - Cells
     - 64,646
     - 64,687
   * - Utilization on the L
     - 51.5%
     - 51.5%
   * - SLVT share
     - 1.4%
     - 1.6%
   * - Spare share, worst reach
     - 2.80%, 18.4 um
     - 2.90%, 18.4 um
   * - Macros with pins off the M4 tracks
     - 9
     - 0

``make check-floorplan`` passed every rule on the new ``place.def``,
the new ``macro pin tracks`` rule among them.

The clock tree stage of ``6dcff0f`` then stopped on this placement at the
macro hookup, after 25 minutes:

::

    CTS u_ingress.g_prefix\[3\].u_low.u_macro on clkbuf_macro_12 from delaybuf_7_clk at 231.5 ps, buffer delay 68.0 ps, 0 delay buffers
    Error: cts.tcl, 265 Empty command name ""

The buffer of that macro took 68 ps at FF, and no tree net in the window
below the target arrived early enough for it. From ``fe2232a`` the window
is 200 ps wide, and where no net in it is early enough, the earliest one
serves. The tree and routing were started again and had not ended when
this record was written.
