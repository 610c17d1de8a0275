Flow without buffer removal, earlier macro clocks and setup repair at global route
==================================================================================

The RTL of ``4d288e4`` (twenty read pointer copies) was placed, given its
tree and routed globally again, in the build folder of
``runs/groute_v10.rst`` (synthesis, scan, floorplan and grid reused: their
recorded input hashes are unchanged), after three changes that
``runs/route_v10.rst`` called for:

- ``ef5b893``, placement and tree: ``repair_timing`` runs with
  ``-skip_buffer_removal``. On the placement of ``runs/groute_v10.rst``,
  ``repair_design`` had left no signal net over 67 loads, but the setup
  rounds removed 7 buffers, and one removal hung 182 loads on
  ``load_slew4547`` (52 before), whose routed wire took 263.5 ps in
  sign-off. A probe of that build's checkpoints read 52 loads in
  ``5_2_repaired.odb`` and 182 in ``place.odb``.
- ``ef5b893``, tree: the macros' clock target is 37 ps ahead of the mean
  register at FF on placed estimates, up from 25 ps, since the routed
  macros of ``runs/route_v8.rst`` came only 12.7 ps ahead (the plan asks
  for 15 to 25 ps) and the prefix macros' write data missed hold at FF.
- ``8903cdd``, global route: up to three rounds of setup repair before the
  hold repair, a hold margin of 10 ps (5 before), a last round of sizing
  after hold repair and upsizing, and legalization that may move a cell as
  far as at placement (100 um by 50 um).

::

    make place FLOW_THREADS=14
    make cts FLOW_THREADS=14
    make global-route FLOW_THREADS=7
    ROUTE_HOLD_MARGIN=5 make -o .../6_cts.odb global-route BUILD=... FLOW_THREADS=7   (trial)

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/groute_v10.rst``
     - ``ef5b893``
   * - Cells placed, utilization on the L, SLVT
     - 65,946, 51.6%, 1.3%
     - 65,956, 51.6%, 1.3%
   * - Setup at SS after placement (estimated wires, ideal clocks)
     - -1.5 ps
     - -1.5 ps (``u_staging.head_next[2][0]``)
   * - Largest signal net after placement (clock nets and the scan enable
       leaves apart)
     - 182 loads (``load_slew4547``)
     - 92 loads; the largest repair buffer net has 67
   * - Tree: clk insertion and skew at SS / FF
     - 590.4 / 362.8 ps, 90.3 / 73.5 ps
     - 600.7 / 368.9 ps, 99.6 / 78.9 ps
   * - Macros' clock, mean at SS / FF
     - not recorded
     - 503.6 / 317.5 ps, 51.4 ps ahead of the mean register at FF
   * - Hold buffers, macro inputs missing hold after repair
     - 4,787, 0
     - 3,672, 0
   * - Setup at SS after the tree's repair
     - -11.5 ps (``event_ready`` to ``event_data``)
     - -55.6 ps, the same input path

The tree's setup repair ran three rounds (-68.8, -65.8, -65.8 ps before
hold repair). ``event_data[36]`` is clocked from the ``clk_regs`` branch
about 73 ps before the register that the port budget counts from.

Global route
------------

Overflow 0 in every trial (3.7 to 4.7 minutes). On the global routes,
before repair, setup at SS read -138.1 ps (TNS -8.69 ns), worst on the
clock gate enable from ``arrival_valid`` to ``_92143_/ENA`` through an
``OR4x1`` on 19 loads (182.8 ps slew) and a ``NAND2x1`` on 27.6 fF
(325.2 ps slew; -58.6 ps on the routes of ``runs/groute_v10.rst``), and
hold at FF -30.0 ps (TNS -0.82 ns).

.. list-table:: Trials of the repair on the same tree
   :header-rows: 1

   * - Repair
     - Result
   * - One setup round, hold margin 15 ps, default legalization (27 um)
     - stopped: 22 of 1,096 hold buffers found no site (DPL-0036); with a
       10 ps margin, 7
   * - One setup round, hold margin 15 ps, legalization as at placement
     - 2,229 cells added; setup -193.9 ps, hold +10.8 / +14.4 ps at FF / SS
   * - The same, hold margin 10 ps
     - 1,118 cells; setup -93.5 ps, hold -7.1 / -1.1 ps
   * - ``8903cdd``: three setup rounds, hold margin 10 ps, a sizing round
     - 1,120 cells; setup -73.6 ps (TNS -2.60 ns), hold -7.1 / -1.1 ps
   * - The same, hold margin 5 ps (``ROUTE_HOLD_MARGIN=5``)
     - 718 cells; setup -73.6 ps (TNS -2.61 ns), hold -2.0 / -20.9 ps

The setup rounds take TNS from -8.69 ns to -2.61 ns but not the worst
path, which stays at -73.6 ps. The 15 ps margin costs setup far more than
the routed hold it would buy, and 5 ps leaves -20.9 ps of hold at SS, so
the layout of ``8903cdd`` goes on to detailed routing. Its worst hold at
FF, -7.1 ps, is one input port path (``match_message_header[18]`` to
``arrival_match[14]``); the next is +1.6 ps. 47 drivers were upsized for
slew and 2 left (no larger drive for ``_55520_``, an ``OA21x2``, and for
``wire4429``, a ``BUFx24``). The largest move in legalization was 35.3 um.

The figures of this record are on the global routes' estimates, before
extraction; they are not sign-off figures.
