Twenty read pointer copies, judged at global route
==================================================

The host output queue of ``u_merge`` keeps its read pointer in twenty equal
copies instead of five (``rtl/umh_merge.sv``, ``4d288e4``): one for
each 32 bits of ``host_write_data``, one for each half of
``host_write_byte_enable``, one for the address and one for the line's own
fields. The reason is the sign-off of ``runs/route_v8.rst``: outputs missed
setup by 33.6 ps at SS on 54 ``host_write_data`` bits from
``u_merge.read_pointer[0]``, whose 158 loads hung on one BUFx24, and that
buffer's net held 58 of the 170 slew misses at SS. Splitting the net in the
layout made it worse (``runs/eco_v9.rst``: -44.9 ps).

The RTL was built from synthesis to global route in a build folder of its
own, in a working copy of ``9d86ae6`` with the RTL change applied; from
synthesis to the routing stage that flow equals the one of ``842daa1``,
which changed only the ECO, its make rules and the stage switch of
``flow/detail_route.tcl``::

    make place FLOW_THREADS=3
    make cts FLOW_THREADS=14
    make global-route FLOW_THREADS=14

Before the flow, ``make bench`` passed all 11 runs with the figures unchanged
(999 ingress flits and 991 host lines per 1,000 cycles, search latency 70
cycles, response latency 7), and sign-off's function checks
(``--only lock,design,bench,coverage,mutants``) passed: lines 99.57% and
branches 99.49%, 29 of 30 mutants and 20 of 20 in control logic caught, the
same survivor as before (``reference_quarter[1]`` stuck at 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL ``1d8f9ff`` (``runs/route_v8.rst``)
     - Twenty copies
   * - Cells placed, utilization on the L, SLVT
     - 66,054, 51.6%, 1.6%
     - 65,946, 51.6%, 1.3%
   * - Setup at SS after placement (estimated wires, ideal clocks)
     - +0.3 ps
     - -1.5 ps (``u_staging.head_next[2][0]``)
   * - Worst ``host_write_data`` output after placement
     - +14.6 ps (``read_pointer[2]`` through three BUFx16f to 48 loads)
     - +10.9 ps (``read_pointer[15]``, an SDFHx3 of RVT, through one
       BUFx16f to 20 loads)
   * - Tree: clk insertion and skew at SS / FF
     - 556.6 / 342.5 ps, 100.8 / 75.1 ps
     - 590.4 / 362.8 ps, 90.3 / 73.5 ps
   * - Tree: hold buffers, setup after repair
     - 4,900, -0.8 ps
     - 4,787, -11.5 ps (``event_ready`` to ``event_data``, an input path)
   * - Global route
     - overflow 0; setup -62.7 ps, hold at FF -12.6 ps
     - overflow 0; setup -58.6 ps, hold at FF -33.4 ps (TNS -70 ps)
   * - After hold repair and upsizing on the global routes
     - setup -61.8 ps (TNS -4.26 ns), hold +3.3 / +12.1 ps at FF / SS,
       170 hold buffers
     - setup -59.0 ps (TNS -4.53 ns), hold +2.1 / +8.5 ps, 30 hold
       buffers; 51 and 2 drivers upsized, 2 left
   * - Worst setup paths on the global routes
     - ``read_pointer[0]`` to ``host_write_data[103]`` through
       ``load_slew4599`` (158 loads)
     - a clock gate enable from ``arrival_valid`` (-58.6 ps), then
       ``u_merge.transport_context[1]`` to ``context_in_flight`` (-53.8 to
       -50.0 ps) and ``context_lines[1][0]`` to ``completion_data[26]``
       (-49.5 ps); no output is among the five worst

At placement, with ideal clocks, the output paths are no better: the new
copies met their slack there, so repair left an RVT flop on 20 loads. On
the global routes, the outputs left the worst paths, which are now the
merge unit's context counters and a clock gate enable. Its detailed route and sign-off's timing checks
are in ``runs/route_v10.rst``.
