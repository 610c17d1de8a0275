Routed layout of the flow without buffer removal, with the whole sign-off
========================================================================

The layout of ``runs/groute_v11.rst`` (RTL ``4d288e4``, flow ``8903cdd``)
was routed in detail, finished, and put through the whole sign-off, with a
clean-clone CI run beside the router for its first 17 minutes::

    make detail-route FLOW_THREADS=14 ROUTE_END_ITER=20
    make finish FLOW_THREADS=14
    signoff run signoff/larimar_umh.toml --record -j 12 --out build/signoff/full

That is what ``make signoff`` runs on this commit, with ``-j 12`` added.
The verdict and item lines are in ``runs/signoff_v11.txt``, and the
recorded figures in ``runs/signoff.csv``.

Detailed route: 26,608 / 3,854 / 2,558 / 95 / 3 / 3 / 0 markers after
passes 0 to 6, 78.3 minutes, peak 38.9 GB, 1,017,745 um of wire and
853,785 vias. Metal share per 10 um tile: worst 32.3%.

Sign-off: ``SIGNOFF FAIL``, 24 checks pass.

.. list-table::
   :header-rows: 1

   * - Check
     - ``runs/route_v8.rst`` (RTL ``1d8f9ff``)
     - This layout
   * - routing
     - 1 Corner_Spacing marker on M4
     - passes, no marker; it fails only because its pending row has
       nothing left to hold, and the row is removed
   * - slack: func setup at SS
     - -39.3 ps (47 endpoints, TNS -0.40 ns)
     - -31.7 ps (68 endpoints, TNS -0.95 ns), from
       ``u_merge.enter_word[0]`` to ``u_merge.stage1_data[155]``
   * - slack: outputs at SS
     - -33.6 ps (54 of 805)
     - pass
   * - slack: hold at FF / TT
     - -10.9 ps (61) / -1.4 ps (1)
     - -35.2 ps (77, TNS -0.94 ns) / -17.2 ps (20), from
       ``u_ingress.g_context[0].u_context.chip_enable`` to the context
       macro's ``ce_in``
   * - electrical: slew pins over 320 ps at SS / TT / FF
     - 170 / 60 / 88
     - 225 / 15 / 2, worst ``_58731_/A2`` 671.1 ps at SS; at FF the two
       are clock gate enables of ``u_ingress.u_context_gate``
   * - electrical: capacitance
     - pass
     - 2 hold buffers over 23.04 fF: ``hold9975`` 28.2 fF, ``hold9943``
       26.6 fF
   * - clocks
     - pass (clock-pin slew 52.6 ps at TT)
     - fails on one pin: ``spare_200_sdfh/CLK`` 100.1 ps at TT against
       60 ps; port registers pass (worst 46.0 ps from the mean at SS against
       47.15 ps), skew 150.8 ps at SS
   * - ir, power
     - 1.307% VDD, 198.9 mW
     - 1.309% VDD, 1.267% VSS; 200.4 mW at TT on the workload, 165.6 mW of
       it in the macros
   * - lvs, drc, gatesim, equiv, crossings, corners, macros, grid and the
       rest
     - pass
     - pass

Slack, power and IR figures rest on the macros' typical-only views and are
estimates.

``make final-checks`` on the finished layout passed: utilization 53.3% of
the L, SLVT 3.2% of 75,489 cells, spares 2.52% of the cell area with the
worst reach 20.1 um, 17 of 17 scan chains shift on ``final.v``, and no
control output unknown after reset. Its clock figures on OpenRCX wires:
clk mean insertion 552.8 / 343.3 ps and skew 150.8 / 114.0 ps at SS / FF,
and the macros clocked 99.2 / 53.9 ps ahead of the mean register on
average; the context macro below is the exception.

Against the layout of ``runs/route_v10.rst`` (same RTL, flow before
``ef5b893``), setup at SS improves from -116.6 ps to -31.7 ps: the
select ``u_merge.enter_word[0]`` still leads the worst path, but no longer
through one buffer on 182 loads. The outputs now pass. Hold moved the other
way: the context macros' chip enable misses at FF and TT, where the prefix
macros' write data missed before. Sign-off's worst hold path at FF shows
why: ``clkbuf_macro_21``, the context macro's own clock buffer, takes
121.5 ps on its 25.3 fF load once extracted, against 74.8 ps measured on
placed estimates in the tree stage, so that macro is clocked at 361.9 ps,
19 ps after the mean register (343.3 ps), and 36 ps after
``chip_enable``, which drives its ``ce_in`` with no hold buffer. The
macro clock buffers' delay has to be measured on routed or global-route
wires, or the buffers placed closer to the pins; only this one path was
read.

The whole run leaves slack, electrical and clocks open, each in
``signoff/pending`` with its figure. The layout is drawn by
``scripts/draw_routed.py``:

.. image:: route_v11.png

.. image:: route_v11_density.png
