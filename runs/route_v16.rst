A0 with the repaired read engine (route_v16)
============================================

The RTL repair of ``1e7552e`` changes the read engine and staging, so the
whole layout was built again. This record holds two runs of it:

- The first run built the stages up to routing at ``1e7552e`` and the ECOs at
  ``74e1923``, one command at a time, so that the repair ECO could be mended
  between its starts. It stopped in the repair ECO's detailed route.
- The second run is ``make signoff`` in a worktree of ``e7acce1`` on a new
  machine, from an empty build folder, with the whole sign-off recorded in
  runs/signoff.csv (runs/signoff_v19.txt). Between ``1e7552e`` and ``e7acce1``
  only ``flow/eco_repair.tcl``, ``flow/backend.mk``, ``flow/b1.mk``, the
  testbench, the documents and the B1 files changed.

Every figure that both runs printed, from synthesis through the repair ECO's
first detailed route pass, is the same in both. That includes the cell
counts, the slack after each stage, the tree's hold cells and skew, each
routing pass's marker count, the threshold swaps, and the DRT-1231 stop at
the same pin. The databases of the two runs were not compared, because the
first run's build folder was lost with its machine.

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_v15 (RTL ``bb9b09a``)
     - route_v16, both runs (RTL ``1e7552e``)
   * - Logic cells at synthesis, flops
     - 58,208, 14,200
     - 58,245, 14,222
   * - Setup at SS after placement
     - -3.2 ps
     - +0.7 ps
   * - Utilization on the L after placement
     - 50.79%
     - 50.8%
   * - Hold cells of the tree, setup and hold after it
     - 3,717, skew 86.6 ps at SS
     - 3,233; +0.6 ps at SS, +8.5 ps at FF; skew 105.5 ps at SS, 62.5 ps at FF
   * - Global route overflow
     - 0
     - 0
   * - Router markers after each pass
     - 25,908, 3,538, 2,581, 69, 4, 4, 0
     - 26,416, 3,668, 2,581, 78, 14, 11, 11, then 1 for the remaining passes
   * - Detailed route time, peak memory
     - 102.2 min, 39.7 GB
     - 93.2 min, 39.9 GB (first run)

The one marker left by the routing stage is an M2 line end of ``_09111_``
13 nm from the notch's obstruction at x = 222.912 um (``route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: obstruction: ... net:_09111_
        bbox = (222.8990, 188.3700) - (222.9120, 188.3880) on Layer M2

The router's passes work on a marker where it lies and failed there 27 times
in a row. The repair ECO now routes the nets of the routing stage's markers
again from their pins, with its own nets.

Threshold swaps
---------------

``eco-vt`` on the stage's own extraction: setup at SS +7.1 ps before and
after, hold at FF -14.8 ps on 38 endpoints before and on 1 after (113 cells
swapped, 4 more for slew), SLVT 3.08% of the cells.

Repair ECO
----------

The stage now judges design rules at all three corners. It loads the
typical views beside SS and FF, searches the clock pins for slew over 57 ps
at TT (the specification's 60 ps less 3 ps for sign-off's own extraction),
and runs ``repair_design`` with 3% margins on its extraction. On this
layout no pin was over a slew or capacitance limit at any corner and no
clock pin was over 57 ps at TT; the margins gave 7 new buffers. Nine
endpoints under 5 ps of hold got a delay cell.

In the first run the stage took four starts:

1. The router stopped on DRT-1231 (``u_search.queue_entry[25][5]/D`` has no
   access point) about ten minutes into its first pass. The retry should
   route that pin's net again, but it read the pin from the log file, which
   the router had not yet flushed, and the error itself carries only its
   code, so it found no pin and the stage failed.
2. A padding of one site beside each new cell was tried (``80b4b87``). The
   router stopped at the same pin. No new cell lies near that flop, and its
   net ``fanout329_leaf_1`` is not one of the changed nets.
3. ``337e43c`` took the pins from the router's own output
   (``utl::teeStringBegin``), dropped the padding, and also routed again
   the other signal nets of every cell on a changed net and of the cells
   beside it (101 cells, 180 more nets, 209 in all). The router stopped
   once more at that pin, the retry took its net out, and the second
   attempt went on, but its first pass left 1,116 markers and the second
   still had 463 at 80%, each pass about 30 minutes. The start was stopped.
4. ``74e1923`` routes again only the changed nets, the routing stage's
   marker net and, on DRT-1231, the stopped pin's net. Its second attempt
   left 225 markers after its first pass and 52 after its second, and the
   run was stopped in its third pass.

The second run (``e7acce1``) finished the stage in one start
(``reports/eco_repair_summary.txt``): 7 cells from the design rule repair,
9 delay cells, 29 nets changed, the same DRT-1231 stop and retry, and
detailed route passes of 225, 52, 50 and then 46 markers, 71.5 minutes of
detailed routing and 73.7 minutes for the stage. The router's own report
(``eco_repair_drc.rpt``) lists 25 shorts, 12 end-of-line keep-outs, 4 cut
spacings, 2 end-of-line spacings and 3 metal spacings. They lie around the
new long-wire buffers ``wire8968`` and ``wire8972``, around the delay cells
of two key macro write-data pins, and at the notch. Sign-off's own routing
check of the finished layout found only the notch marker, and its LVS
passed.

Sign-off of the second run
--------------------------

``make signoff`` at ``e7acce1`` (runs/signoff_v19.txt, figures in
runs/signoff.csv) gives ``SIGNOFF FAIL``: 23 checks pass, and rtl,
routing, clocks and electrical fail.

- Timing passes at every corner and in both modes:
  - setup in ``func``: +7.1 ps at SS, +91.9 ps at TT, +130.7 ps at FF;
  - hold: +11.0 ps at SS, +8.5 ps at TT, +4.5 ps at FF;
  - setup in ``shift``: +832.1 ps at SS.

  The worst setup path ends at ``u_staging.line_next[23][3]``
  (runs/route_v16_paths.txt). Timing, power and IR are estimates, because
  the SRAM views are typical only.
- Clocks: no register clock pin is over 60 ps of slew at TT any more. The
  check fails only because the pending row for that miss must now go.
- Electrical: no pin is over its capacitance limit at any corner, and again
  the failure is the pending row that must go. Two pins are over the slew
  limit at SS, ``eco_hold_78982/Y`` at 438.9 ps and ``eco_hold_88983/Y`` at
  417.8 ps, against 320 ps. These are the delay cells of
  ``u_search.g_key[0].u_key.u_macro/wd_in[187]`` and ``wd_in[188]``. The
  ECO placed them at the macro's origin, which lies 33 um and 28 um from
  the pins, so each drives a long wire.
- Routing: one marker, the routing stage's M2 line end of ``_09111_`` at
  the notch. Routing ``_09111_`` again from its pins put the line end back
  in the same place.
- rtl: 3 of 890 outputs and 1,836 of 14,341 registers are reported
  different from the RTL.
  - The outputs are ``event_data[1]``, ``[6]`` and ``[7]``, which are
    constant in both.
  - Of the registers, 1,509 have no partner and 327 have a next state that
    differs. They lie in ``u_merge.eager_data``, ``u_ingress.g_pool``,
    ``u_search.row_key``, ``arrival_index`` and ``completion_data``.
  - The check's ``points.txt`` lists names such as
    ``u_search.queue_tail[0]`` and ``u_merge.context_timed_out[0]`` both
    as "only in the RTL" and as "only in the final netlist", and lists 112
    netlist registers by the names of placement's fan-out nets
    (``fanout29_leaf_0``).
  - In the same run, equiv proves the final netlist equal to the
    synthesised one, register by register, and gatesim passes the bench
    on both netlists.
  - The cause was not found. Neither the RTL change of ``1e7552e`` nor the
    repair ECO touches these units. route_v15, of the RTL before the
    repair, passed this check with the same sign-off version.
- Passing: routing rules other than the one marker, DRC, LVS, equiv,
  gatesim, structure, crossings, IR (1.428%), power (199.3 mW), goals and
  the rest.

Utilization at the start of placement is 49.95%. The floorplan check
printed spares 2.54% free with a worst reach of 18.1 um and SLVT 3.1% of
77,086 cells. The rest of ``make final-checks``, scan shift, the
four-state simulation and the clock figures, was stopped in favour of the
ECO change below and did not run on this layout.

.. image:: route_v16.png

.. image:: route_v16_density.png

Repair ECO change after this sign-off
-------------------------------------

``5434af5`` changes two things in ``flow/eco_repair.tcl``:

- A delay cell now goes to its endpoint's pin (``getAvgXY``), not to the
  endpoint cell's origin. For a flop the two are close. For a macro pin
  they can be tens of um apart.
- While the ECO's router runs, every marker that the routing stage left
  against an obstruction gets a guard obstruction on the marker's layer:
  the marker's box grown by 0.1 um. The guards are taken out before the
  layout is written, and the stage prints the obstruction count after
  that.

``make signoff`` in the same build folder, in a worktree of ``5434af5``,
then ran the repair ECO, finish and the sign-off again, because the ECO
script is one of that stage's recorded inputs. The stages before it were
not run again.

Rerun of the repair ECO at ``5434af5``
--------------------------------------

- The stage made the same edits: 7 design rule cells, 9 delay cells and
  29 nets changed. The delay cells of ``wd_in[187]`` and ``wd_in[188]`` now
  stand beside their pins. The router stopped once more on DRT-1231 at the
  same pin, and the retry routed its net. The second attempt's passes left
  188, 33 and then 31 markers. Detailed routing took 59.2 minutes and the
  stage 61.1 minutes. One guard was set and taken out, and 20 obstructions
  were left.
- The router's report lists 22 shorts, 6 end-of-line keep-outs, 2 cut
  spacings and 1 metal spacing. The shorts around the key macro's pins are
  gone.
- Sign-off (runs/signoff_v20.txt, figures in runs/signoff.csv) gives
  ``SIGNOFF FAIL`` again, with 23 checks passing.
  - Electrical: no slew or capacitance pin is over its limit at any corner
    (worst slew 310.1 ps at SS).
  - Timing is as before: setup +7.1 / +91.9 / +130.7 ps and hold
    +11.0 / +8.5 / +4.5 ps at SS / TT / FF.
  - rtl fails with the same 3 outputs and 1,836 registers.
  - Routing fails on one marker: the line end of ``_09111_`` now lies one
    M2 track lower (y = 188.145 um), again 13 nm from the notch. The guard,
    the marker's box grown by 0.1 um, blocked only the tracks that it
    covered.
  - clocks and electrical fail only on route_v15's two pending rows, which
    that worktree still held. ``62aba40`` removes them.
- ``make final-checks`` (run by ``make signoff`` after the sign-off)
  passes: the floorplan rules, 17 of 17 scan chains shift, and the
  four-state reset simulation on the RTL and ``final.v``. ``clk``
  insertion is 459.7 to 596.2 ps at SS (mean 508.5, skew 136.5 ps) and
  297.2 to 367.5 ps at FF (mean 319.0, skew 70.3 ps). The macros are
  clocked 80.6 ps ahead of the mean register at SS and 45.7 ps at FF.
- ``9a6fa9d`` makes the guard reach 0.1 um from the obstruction's edge and
  1 um along it on either side. It was tried only on the guard's placement
  in ``8_vt.odb``, and the ECO has not been run with it.

Not done
--------

- The rtl check's failure is not explained or fixed, so A0 is not signed
  off. It is the same on both layouts, which equiv proves equal to the
  same synthesised netlist. A partial synthesis (``synth -flatten -noabc``)
  of the RTL of ``1e7552e`` and of ``bb9b09a`` was read for flops whose
  outputs have no RTL name. It found the same three memory read
  registers (``u_config.reply_entry``, ``u_merge.eager_data``,
  ``u_event.queue_data``) in both, so these registers do not explain why
  route_v15 passed and route_v16 fails.
- The notch marker with the longer guard of ``9a6fa9d``.
- B1's ECO was not run on route_v16, and no B1 sign-off was run.
- The repair ECO's detailed route covers the whole die in every pass, at
  about 25 minutes a pass at 12 threads.
