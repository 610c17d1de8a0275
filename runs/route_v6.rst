Routed layout of the current RTL and its whole sign-off run
===========================================================

The RTL of ``1d8f9ff`` with the grid of ``fff8f32`` was built again from a
clean build folder on a new machine and routed in detail for the first
time, then finished without the ECO and put through the whole sign-off.

Rebuild to the global route
---------------------------

``make global-route FLOW_THREADS=14`` (working copy of ``f71a19f`` with the
port-register procedures of ``aa7860f``, which the tree stage reads but does
not call) took 46 minutes from synthesis, the tree stage 26.4 minutes and
the global route 4.1. Every figure equals the run of ``runs/cts_v6.rst``,
which used five and twelve threads: 66,067 cells placed, setup -18.4 ps
and hold +2.5 ps after the tree, 4,748 hold buffers, 73,939 cells, no
overflow, -73.7 ps and -59.6 ps on the global routes, 75,316 cells.

Detailed routing
----------------

::

    make detail-route FLOW_THREADS=12 ROUTE_END_ITER=3

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
   * - 0
     - 26,777
     - 28.3 min
   * - 1
     - 3,637
     - 35.3 min
   * - 2
     - 2,755
     - 21.7 min
   * - 3
     - 166
     - 15.7 min

The stage took 103.5 minutes with a peak of 36.2 GB, for 1,011,310 um of
wire and 847,392 vias. Of the 166 markers (reports/route_drc.rpt), 65
lie on M2, 35 on M3, 13 on M4, 2 on V3 and 51 on M6. All 51 on M6 sit at
x = 221.2 um from y = 186 um to 290 um, where ``match_message_data`` pins
on the notch's west edge end beside a VDD shape (end-of-line, spacing and
one short). They are a floorplan and grid matter, not congestion, and the
next floorplan needs to keep the grid's M6 ends off those pin tracks. The
layout and its metal share per 10 um tile (worst 31.9%) are drawn by
``scripts/draw_routed.py``:

.. image:: route_v6.png

.. image:: route_v6_density.png

``make finish FINISH_FROM=7_route`` then filled, wrote the final views and
streamed ``final.gds`` in 0.3 minutes.

ECO trials
----------

``make eco`` on the routed database measured, on its own extraction before
repair: setup -30.7 ps at SS (TNS -1,121 ps), hold -45.1 ps at FF (TNS
-208 ps) and -16.6 ps at SS, 2,775 port registers with 76 over 47.15 ps
(worst ``u_ingress.in_data[221]`` +57.3 ps). Repair added 49 cells and
resized 250, no driver was over its capacitance limit, 724 nets were
unrouted and 77,431 wired nets had their guides cleared. Pin access took
3.3 minutes and track assignment 10 s at 6.9 GB. The detailed router's
first pass then grew past its memory group's limit twice, beside the
sign-off run: past 28 GB on eight threads (limit 30 GB) and past 22 GB on
four (limit 22 GB). The ECO did not route, and this layout carries no ECO.
Its routing needs the machine to itself, as a routing stage does.

The load upsizing (``flow/eco_procs.tcl``) was tried on the global route
checkpoint by ``runs/eco_upsize_trial.tcl``: no driver over its limit there,
and 10,625 drivers upsized against a 12 fF limit set on every pin.

Whole sign-off run
------------------

::

    signoff run signoff/larimar_umh.toml --record -j 6 --out build/signoff/v6route

It ran 40.5 minutes (beside the ECO trials) and wrote 17 figures to
``runs/signoff.csv``. ``runs/signoff_v6.txt`` keeps its verdict lines and
failing items.

::

    SIGNOFF FAIL larimar_umh (not signed off): 20 passed; failed: gatesim, ir;
    open: routing, drc, lvs, slack, clocks, electrical

gatesim and ir failed only because their pending rows had nothing under
them; those rows are removed. Against the first routed layout
(``runs/route_first_pass.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - First layout (RTL ``9b893dd``)
     - This layout (RTL ``1d8f9ff``)
   * - gatesim
     - 0 of 22 runs
     - every run passes on both netlists
   * - ir
     - 8.605% VDD, 8.562% VSS
     - 1.306% VDD, 1.265% VSS, worst at the staging macros
   * - func setup, SS
     - -331.7 ps, 878 endpoints
     - -30.7 ps, 113 endpoints (TNS -1.10 ns), ``event_ready`` to
       ``event_data[44]``; output ``host_write_data[471]`` -17.0 ps
   * - func hold, FF / TT / SS
     - -53.1 / -35.0 / -19.1 ps
     - -45.1 / -35.9 / -16.6 ps, 16 endpoints at FF, all from
       ``u_ingress.current_flit[2]`` to the prefix write enables
   * - shift setup, SS
     - -612.7 ps
     - -660 ps, 3,722 endpoints, from ``rst_n``
   * - routing
     - 3,942 markers, 336 shorts
     - 137 markers, 13 shorts; no open, nothing above M7
   * - lvs
     - 189 shorts
     - 10 shorts; opens, ports and wells pass
   * - drc (rules stock blocks do not break)
     - 148 markers in 10 rules
     - 20 markers in 3 rules: M6.S.1 and M6.S.2 at x = 221.2 um, M4.S.2
       at (223.4, 124.7) um
   * - electrical
     - 14,424 pins over the slew limit at SS
     - 457 at SS (worst 551.6 ps), 11 at TT, 5 at FF; capacitance passes
   * - clocks
     - 128 of 2,157 port registers over, worst 83.5 ps
     - 76 of 2,774 over, worst 57.3 ps; clock-pin slew 114.5 ps at TT on
       16 pins
   * - power
     - 201.2 mW
     - 198.95 mW at TT on the workload
   * - cells at synthesis (sign-off's count)
     - 55,230
     - 56,527

The shift setup miss is a constraint matter found in this run and not yet
changed: in shift mode the test-mode reset bypass carries ``rst_n``
through combinational logic to 3,722 registers (worst
``u_search.hit_q[6]``, 1.58 ns after the clock at SS), and the ports SDC
bounds every path from ``rst_n`` by one core period (943 ps), which the
shift SDC keeps although its clock has a 10 ns period. The P4 fix removed
the buffer chain of the synchronizer's output but not this bypass path.
The worst routed func path stays the ``event_ready`` input budget seen on
the global routes; routed wires took it from -73.7 ps to -30.7 ps.

The macros' timing views are typical only, so every timing, power and IR
figure here is an estimate.
