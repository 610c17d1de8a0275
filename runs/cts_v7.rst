Rebuild of flow a01aefa to global route; detailed route cut off
===============================================================

The RTL of ``1d8f9ff`` was built again from a clean build folder with the
flow of ``a01aefa`` and ``44e92ea`` and taken to detailed routing, which did
not end: the machine was shut down while it ran, and its build folder was
lost. The changes against
``runs/route_v6.rst`` each answer a finding of that run:

- ``flow/pdn.tcl`` moves every signal port that lies within 0.15 um of a
  supply shape on its layer to the nearest free track. It moved 37
  ``match_message_`` pins on M6 at the notch edge, and the grid checks
  pass. (A first version also moved the supply ports themselves and left
  two M8 straps unconnected; the stage's ``check_power_grid`` caught it and
  stopped the run, and supply ports are now left alone.)
- ``flow/cts.tcl`` keeps groups with port registers within 20 ps of the
  balance target and moves port registers more than 35 ps after the mean up
  their branch (``bring_port_registers_forward``).
- ``constraints/larimar_umh_shift.sdc`` bounds ``rst_n`` and ``ref_rst_n`` by
  the shift period.
- ``flow/route.tcl`` repairs hold on the global routes, with the new
  buffers routed incrementally.

Rebuild to the global route
---------------------------

``make global-route FLOW_THREADS=14``, then ``FLOW_THREADS=12`` for the
global route again once the hold repair was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/route_v6.rst``
     - This run
   * - Cells placed
     - 66,067
     - 66,054
   * - Balance buffers (clock gates, leaf buffers)
     - 
     - 661 (216, 445); no group held back for its port registers
   * - Port registers over 47.15 ps at SS, estimated wires
     - 
     - none before or after the move (worst 38.3 ps before, 41.6 ps
       after); 63 moved up the tree
   * - clk insertion mean and skew at SS, estimated wires
     - 546.0 ps, 110.9 ps
     - 556.6 ps, 100.8 ps
   * - Setup at SS before and after the tree's repair
     - -95.0 and -18.4 ps
     - -89.4 and -0.8 ps
   * - Hold at FF before and after the tree's repair
     - -82.0 and +2.5 ps
     - -73.2 and +1.9 ps
   * - Hold buffers at the tree
     - 4,748
     - 4,906
   * - Tree stage time
     - 26.4 min
     - 64.0 min
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS, hold at FF on the global routes
     - -73.7 ps, -59.6 ps (TNS -783 ps)
     - -75.1 ps, -40.5 ps (TNS -14.6 ns on 985 endpoints)
   * - After hold repair on the global routes
     - not run
     - 322 buffers; hold -5.3 ps at FF (TNS -5 ps), setup -75.1 ps

The port-register move made the tree stage 38 minutes longer: each move
re-times the tree before the next arrival is read. On the estimated wires
it cost as much as it gained: the registers it moved load the nets above
them, and the worst port register went from 38.3 ps to 41.6 ps.

The hold misses on the global routes were the prefix and context macros'
write data (worst ``u_ingress.g_prefix[0].u_low.write_data[156]`` to
``u_ingress.g_prefix[1].u_low.u_macro``, -40.5 ps at FF). The tree stage
had repaired them to +1.9 ps on placed estimates; the macros' clock nets
come out longer on their global routes.

Detailed route
--------------

``make detail-route FLOW_THREADS=12 ROUTE_END_ITER=3`` ran for over two
hours at about 35 GB (the router of ``runs/route_v6.rst`` took 103.5 minutes
in all); its log had shown a pass ending with 3,957 router violations when
the machine was shut down. No routed database, GDS or sign-off figure came
of it.

What it decided
---------------

- The port-register move is not worth its time: ``7efc200`` takes it out of
  the tree stage, which reports the spread only.
- Hold repair on the global routes stays: it took the macro write data from
  -40.5 ps to -5.3 ps at FF for 322 buffers, with no overflow and no setup
  loss.
