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
serves.

Clock tree on the tracked floorplan
-----------------------------------

With ``fe2232a`` the tree stage ran to its end in 37.4 minutes on twelve
threads:

::

    CTS leaf buffers: target 532.5 ps, 359 of 1668 groups delayed by 359 buffers
    clk skew at registers fast (ps)          64.6
    clk at macros mean fast (ps)             309.2
    macro inputs missing hold before repair  347
    CTS setup round 2: WNS -62.1 ps, TNS -1051 ps
    hold buffers                             8632

.. list-table:: After repair
   :header-rows: 1

   * - Figure
     - ``6dcff0f`` on ``deff5ea``
     - ``fe2232a`` on ``485b087``
   * - ``clk`` skew, SS / FF
     - 118.8 / 88.0 ps
     - 91.0 / 64.6 ps
   * - ``clk`` insertion, SS / FF
     - 530.9 / 327.3 ps
     - 542.7 / 333.8 ps
   * - Macros ahead of the mean register, SS / FF
     - 25.9 / 10.7 ps
     - 54.5 / 24.6 ps
   * - Macro inputs missing hold before repair
     - 503
     - 347
   * - Balance buffers
     - 418
     - 508
   * - Hold cells
     - 7,848
     - 8,632
   * - WNS / TNS setup, SS
     - -116.2 / -2,942 ps
     - -61.5 / -6,359 ps
   * - WNS hold, SS / FF
     - +10.8 / +5.8 ps
     - +13.5 / +7.4 ps
   * - Cells
     - 75,437
     - 76,348

The macros now come 24.6 ps ahead of the mean register at FF, as planned,
but 347 macro inputs still needed hold cells before repair, because the
registers that drive them spread by 64.6 ps. The worst setup path is
still the ``host_write_ready`` path of design review row P1, at -61.5 ps.
Routing of this tree split the tie nets (77,492 cells) and routed
globally in 6.6 minutes with no overflow. On the global routes setup was
-277.3 ps (TNS -54,297 ps) and hold at FF -30.3 ps (TNS -572 ps). The
detailed router then read the layout without a single DRT-0418 warning,
where both earlier attempts had hit the message limit of 1,000, and began
its pin access. The session ended there, so there is still no routed
database.
