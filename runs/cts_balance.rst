Clock tree with split gates and balancing
=========================================

These runs built the clock tree on the placed database of commit
``deff5ea`` (setup +2.3 ps at SS with ideal clocks, 64,646 cells), each
with ``flow/cts.tcl`` as it stood at the commit named.

Tree of the stock builder
-------------------------

The first tree of this placement, with the stage of ``df8d4f9``, was stopped
after the tree (``build/cts_try``). The register latencies at SS spread
from 447 ps to 649 ps, but the middle 80% lay between 505 ps and 543 ps.
The worst setup paths all ended at clock gate enables:

::

    u_merge.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1088.47 1446.53 -358.07 (VIOLATED)
    _89665_/ENA (ICGx1_ASAP7_75t_R)      1282.33 1435.84 -153.51 (VIOLATED)

The gate ``_89665_`` was clocked 185 ps before the register that launched
its enable, because the builder clocks a gate as early as its own subtree
is deep. Synthesis gives one gate to each enable, and the largest gates
held 504, 512, 609, 630 and 2,323 registers (168 gates for 9,491 of the
14,220 flops).

Split gates
-----------

Splitting every gate to at most 48 registers (``build/cts_split``) added
175 gates. On its own it did not help: the skew stayed at 202 ps at SS, and
the worst path fell to -641.6 ps, because the enable of the output gate
now reached 16 gates from an ``INVx1``. Adding ``-balance_levels`` to the
tree builder changed no figure at all.

Balancing by delay buffers
--------------------------

``46c5a22`` added ``flow/clock_balance.tcl``. It delays every clock gate,
and then every leaf buffer, whose registers are early against the 80th
percentile of the register latencies at SS, by whole ``BUFx12`` steps of
27 ps. The full stage then ran through repair:

::

    CTS clock gates: target 527.8 ps, 143 of 343 groups delayed by 159 buffers
    CTS leaf buffers: target 531.4 ps, 259 of 1665 groups delayed by 259 buffers
    clk skew at registers slow (ps)          118.8
    clk skew at registers fast (ps)          88.0
    hold buffers                             15227

.. list-table:: ``clk`` at the registers, before repair
   :header-rows: 1

   * - Figure
     - Stock tree
     - Split gates
     - Split and balanced (``46c5a22``)
   * - Mean insertion, SS / FF
     - 532.2 / 327.6 ps
     - 523.1 / 322.9 ps
     - 530.5 / 327.1 ps
   * - Skew, SS / FF
     - 198.9 / 144.6 ps
     - 202.2 / 150.7 ps
     - 118.8 / 88.0 ps
   * - Macros, mean, SS / FF
     - 510.2 / 327.4 ps
     - 490.6 / 317.0 ps
     - 525.0 / 329.9 ps
   * - Macro inputs missing hold at FF
     - 1,523
     - 1,291
     - 1,210
   * - WNS / TNS setup, SS
     - -358.1 / -12,277 ps
     - -641.6 / -26,958 ps
     - -624.7 / -24,395 ps
   * - WNS / TNS hold, FF
     - -106.1 / -126,429 ps
     - -148.6 / -104,127 ps
     - -74.1 / -76,756 ps

After repair the balanced run of ``46c5a22`` ended at -115.9 ps setup
(TNS -3,320 ps) and -41.6 ps hold at FF (TNS -244 ps), with 82,828 cells
in 36 minutes. Hold repair with plain buffers added 15,227 of them. Before
repair the failing hold endpoints at FF were 2,048 scan inputs (worst
-74.1 ps), 1,320 register data inputs (-59.6 ps) and 1,210 macro inputs
(-51.5 ps). The macros were hung at 5 ps before the mean register at SS,
not the planned 40 ps, because the stage assumed 30 ps for the macro
buffer, which takes 50 ps to 85 ps with its 25 fF pins.

The worst setup path after repair came from the port:

::

    515.0 1086.3 v input external delay
    ...
    30.7 7.6 1381.1 v u_merge.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    ...
    10.8 0.2 1350.3 ^ u_merge.u_output_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -115.9 slack (VIOLATED)

Delay cells and macro hookup
----------------------------

``4378e6c`` frees the RVT delay cells (``HB1xp67`` to ``HB4xp67``) for
hold repair alone and hangs each macro by its measured buffer delay, which
is 50 ps to 85 ps at SS. ``c54e646`` also clocked the four output gates
four buffers late, on a query that showed 668 ps of setup on the output
registers' inputs. That query had matched two registers only. The run
(``build/v2``) took 9,588 hold buffers, but the delay cells landed on the
output registers' own inputs, whose select comes from ``skid_valid``
through a 640-load buffer tree, and setup fell from -86.7 ps after setup
repair to -209.3 ps after hold repair:

::

    1 2.2 66.1 114.7 740.1 ^ hold6878/Y (HB4xp67_ASAP7_75t_R)
    ...
    1 0.6 31.6 106.6 1516.9 v hold9031/Y (HB4xp67_ASAP7_75t_R)
    1 1.6 48.3 119.7 1671.3 v hold9032/Y (HB4xp67_ASAP7_75t_R)
    -209.3 slack (VIOLATED)

``6dcff0f`` drops the output gate delay, keeps hold repair from costing
setup, and aims the macros 25 ps ahead of the mean register at FF instead
of 40 ps at SS. That run (``build/v2`` again) is the one routed:

.. list-table:: After repair
   :header-rows: 1

   * - Figure
     - ``46c5a22``
     - ``c54e646``
     - ``6dcff0f``
   * - ``clk`` skew, SS / FF
     - 118.8 / 88.0 ps
     - 144.2 / 88.0 ps
     - 118.8 / 88.0 ps
   * - Macros ahead of the mean register, SS / FF
     - 5.5 / -2.8 ps
     - 24.0 / 6.7 ps
     - 25.9 / 10.7 ps
   * - Macro inputs missing hold before repair
     - 1,210
     - 977
     - 503
   * - Hold buffers
     - 15,227
     - 9,588
     - 7,848
   * - WNS / TNS setup, SS
     - -115.9 / -3,320 ps
     - -209.3 / -7,320 ps
     - -116.2 / -2,942 ps
   * - WNS / TNS hold, FF
     - -41.6 / -244 ps
     - +5.9 / 0 ps
     - +5.8 / 0 ps
   * - Cells
     - 82,828
     - 77,244
     - 75,437
   * - Stage time
     - 36 min
     - 34 min
     - 41 min

The macros still come only 10.7 ps ahead at FF, not 25 ps, because the
source is picked on the arrival before the buffer's wire to it moves, and
503 macro inputs needed hold cells. The worst setup path is the
``host_write_ready`` path of design review row P1 (-116.2 ps).

Not run: a tree with gates split further (16 registers, so that a gate
drives its registers without a subtree), and clock-aware reordering of the
scan chains, which would cut the 2,048 scan-input hold misses. Figures rest
on estimated wires and on the macros' typical view.
