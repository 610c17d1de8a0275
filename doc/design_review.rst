Larimar-UMH design review
=========================

The plan was reviewed before design work started. The reviewers had only the
requirements and the plan, and they worked concrete cases through it step by
step: ordinary traffic, limits, errors and mode changes, and the area, pin,
timing and power budgets. A finding was kept only when it came with a failing
case. Every finding of the review led to a change in the plan and the
specification. Later changes to the architecture were reviewed in the same
way (R1 to R6).

Rows M1 to M6, T1 to T3 and P1 to P4 are faults that later work found in the
design itself. The M rows came from the protocol models and the testbench,
the T rows from the response path's latency and rate figures, and the P rows
from the clock tree and routing runs. M5 and M6 are faults of the read
engine's timeout, fixed in the RTL at commit ``1e7552e`` together with the
reuse of read numbers that R2 now covers. The testbench run
``test=read_races`` has one phase for each of the three faults, and every
phase fails on the RTL before that commit. Each row was fixed, or accepted
and specified, as it says. P1, P3 and P4 are fixed in the RTL and P2 in the
flow. On the routed layout of RTL ``1d8f9ff`` with the flow of ``5cce18f``
(``runs/route_v8.rst``, whole sign-off run) neither the host ready of P1 nor
the bank select of P3 appears among the 15 paths of sign-off's ``func``
report at SS, whose worst are the merge unit's context counters (-39.3 ps)
and the host data outputs from ``u_merge.read_pointer[0]`` (-33.6 ps). The
reset from ``rst_n`` through the test-mode bypass, which P4 did not
address, missed the 943 ps bound in ``shift`` by 660 ps on the layout of
``runs/route_v6.rst``; the ``shift`` SDC now bounds the resets by the shift
period (``a01aefa``), and ``shift`` setup passes with +770.9 ps.

Revision B1's specification was reviewed in the same way at commit
``90672f2``, from the requirements and the Revision B1 sections of the plan
and the interface alone (R3 to R6). The admission rule was worked at 3, 4, 5
and 8 free lines for each ``burst_lines`` value, for new and receiving
contexts, around a timeout, a stale flit and each reset. Every rule keeps a
read within L, so at most 64 lines are reserved and no response flit finds
its line taken, and those cases gave no row.

Rows C1 to C8 were found by reading the records, scripts and reports of
the route_v14 layout, which signed off but could not be rebuilt from the
repository. Nothing was run to find them; each row names the run that
checks its fix.

The last column names the testbench run (``test=NAME`` of
``scripts/run_bench.sh``), the Murphi models (``make model``) or the flow run
that covers the case, and its result on the RTL of commit ``9b893dd``, or of
the commit that the row names. A check that needs a later stage of the flow
is marked as not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Two receives with the same match value arrive back to back, and the
       oldest hit is entry 5 in row 0. The first result registers near cycle
       70. If the second receive were accepted at cycle 64, it would read row 0
       with entry 5 still valid and return it again, so one message would
       complete two receives.
     - High
     - A receive is accepted only after the previous result has registered and
       its winner's valid bit is clear. Searches never overlap.
     - ``test=search`` passes
   * - O2
     - A search hits a message on arrival, and the engine pauses the stream
       after its first flit. The result comes near cycle 70, and the merge
       reads banks 1 to 3 before flits 1 to 3 are written, so the previous
       occupant's bytes reach the user buffer.
     - High
     - The match descriptor is passed on only once the prefix slot holds every
       flit that it will get, so the merge reads the slot after the last flit
       is written.
     - ``test=arrival`` passes
   * - O3
     - With a buffer offset of 40 bytes and contexts interleaving, the last 40
       bytes of each response flit wait for the next flit of their context, up
       to a whole read round trip. The 8-cycle response bound fails with the
       host port ready, and flushing partial lines instead halves the host
       rate.
     - High
     - The remainder is read in two parts. The first read completes the line
       that the prefix left open, and every later read starts on a user-buffer
       line boundary, so each later flit fills exactly one host line.
     - ``test=align`` passes, longest response latency 7 cycles
   * - O4
     - Receives arrive back to back. The scan reads all four single-port key
       macros in every cycle, so no key read-modify-write can run, the key
       queue fills and ingress stops far below one flit per cycle.
     - High
     - Keys are written only between searches, and a new receive waits until
       every queued key is written. The queue holds header indices and
       rebuilds keys from the header context. Headers that arrive during a
       search are compared on arrival.
     - ``test=workload`` and ``test=short`` pass, 999 ingress flits per
       1,000 cycles
   * - O5
     - Receive R misses and its result leaves near cycle 70. Header H, which
       the engine classified before it appended R to its own list, reaches the
       block after the search window has closed. H stays stored while R waits,
       and a younger message later takes R.
     - Medium
     - The interface states the search's linearization point and what it
       requires of the engine. The message model includes the engine's side
       of the hand-off.
     - The message model (``make model``) passes, and ``test=search``
       passes
   * - L1
     - Ready is high in cycle k and ``rst_n`` falls within it. The logic
       clears at edge k+1, while the engine retires the transfer at that same
       edge. A reset that reaches synchronous-reset logic asynchronously can
       also make outputs metastable.
     - High
     - Both reset edges are synchronized. Ready registers enter reset one edge
       before the logic and leave it together with the logic, and a reset
       pulse lasts at least three cycles of its own clock (see R1 for the
       stages).
     - ``test=reset_clk`` and ``test=reset_ref`` pass
   * - L2
     - All 64 staging lines are reserved for eight bursts in flight and
       ``rst_n`` pulses. A context reopened after the reset takes the old
       reads' flits into the new receiver's buffer, and its own flits then
       overflow the unstallable stream. Freeing lines at a timeout repeats
       this, and keeping them for good leaks them.
     - High
     - The tag carries a generation. Unknown and stale flits are dropped and
       counted. A timed-out context keeps its lines for 16 ticks, longer than
       the network's maximum response lifetime, and no read is issued for
       16,384 cycles after a ``clk`` reset.
     - ``test=timeout`` and ``test=reset_clk`` pass
   * - L3
     - Rewiring the B1 admission change to a spare up to 25 um away adds about
       100 to 230 ps at SS on a path that A0 closed with whatever slack repair
       left. B1 can neither resize nor add a cell.
     - Medium
     - A0 registers the admission decision, so the B1 edit sits on a short
       path from the free-line count, with a spare cluster beside that
       register. Spares take about 2.5% of cell area, so the share stays
       within 2% to 3% after B1.
     - Slack on the edited paths in the B1 sign-off run, not run yet
   * - L4
     - A toggle flop that holds 1 is reset to 0 by ``ref_rst_n``. The ``clk``
       side sees a toggle, so every open context loses one tick.
     - Low
     - The tick crosses as a level one ``ref_clk`` cycle wide and is detected
       on its rising edge by a history flop that resets to 1.
     - ``test=reset_ref`` passes
   * - B1
     - At 330 x 290 um the north leg is 214.5 x 116 um. Two rows of four
       256x256 macros are about 172 um tall before halos, and no aspect ratio
       at 50% utilization gives a leg that tall.
     - Medium
     - The prefix array stands against the west and north edges and reaches
       below the inside corner. The header context macros form one column
       between the array and the notch, and the merge and every west-edge port
       sit in the southwest below the array.
     - The placement runs from ``runs/place_clean.rst`` on, with the picture,
       and ``make check-floorplan``, which passes on the placement of
       ``runs/place_latest.rst``. There the array spans y = 125.6 to
       297.8 um, and the inside corner lies at y = 180.1 um.
   * - B2
     - Each of roughly 4,000 macro inputs driven straight from a flop misses
       the 50 ps macro hold by about 9 ps at FF. That is about 4,000 hold
       buffers, and spares and the clock tree add about 2,000 more cells after
       ``CONTEXTS`` is set.
     - Low
     - The macros' clock arrival is planned so that their input hold is met
       without a buffer on each pin. ``CONTEXTS`` is set from the synthesized
       logic cell count, and the routed count is reported beside it.
     - Hold buffer count after the clock tree (``runs/place_tracks.rst``):
       the macros come 24.6 ps ahead of the mean register at FF, as
       planned, but the registers that drive them spread by 64.6 ps, so 347
       macro inputs still needed hold cells, and the tree took 8,632 hold
       cells in all (commit ``fe2232a``). Not met. On routed wires the
       macros of ``runs/route_v8.rst`` came 12.7 ps ahead at FF, under the
       plan's 15 to 25 ps, with hold misses on the prefix macros' write
       data. From ``ef5b893`` the tree aims 37 ps ahead on placed
       estimates; after that tree the macros come 51.4 ps ahead at FF,
       no macro input misses hold after its repair, and the tree took
       3,672 hold cells (``runs/groute_v11.rst``, estimated wires); but on
       the routed layout of ``runs/route_v11.rst`` one context macro, fed
       over 177 um of unbuffered clock wire, came 19 ps after the mean
       register and its inputs missed hold by 35.2 ps at FF. From
       ``63d1a46`` no clock wire towards a macro is longer than 40 um and
       each macro's arrival is measured and rebuilt: the macros arrive
       within 7.6 ps of the target at FF on placed estimates, 31 macro
       inputs (was 177) miss hold before the tree's repair, and none is
       under 10 ps of hold slack on the global routes before their repair
       (``runs/route_v12.rst``). The layout built again with the flow of
       ``48887bc`` has the same tree and the same 31 inputs; once routed
       no macro input misses hold at any corner in sign-off
       (``runs/route_v13.rst``). From ``80e5f4a`` (``MACRO_HOLD_MARGIN``,
       5 ps) each macro's target is also its arrival plus its inputs'
       worst hold slack less the margin, and a macro never comes after its
       target: on the same placement no macro input misses hold before the
       tree's repair (was 31), the worst is +5.9 ps, through 72 clock
       repeaters, and the tree took 4,365 hold cells, none on a macro
       input (``runs/route_v14.rst``). That layout, route_v14, passes the
       whole sign-off (``runs/signoff_v17.txt``). Met.
       ``CONTEXTS`` is 6, set from synthesis at each legal value (commit
       ``9b893dd``).
   * - R1
     - ``rst_n`` rises close to a ``clk`` edge, and the first synchronizer
       stage goes metastable. Ready registers that take their reset from that
       stage can then drive an unknown ready to the engine.
     - High
     - Each reset synchronizer has three stages. Ready registers take reset
       from the second stage and the logic from the third, so only the second
       stage samples the first.
     - ``test=reset_clk`` and ``test=reset_ref`` pass for ready and the first
       cycle after each reset. The stage rule is held by the crossings check
       of the full sign-off, whose reset entry in ``signoff/larimar_umh.toml``
       names two stages, so that the first stage may feed only the second.
       That check passed on the routed layout of flow ``5cce18f`` in the
       whole sign-off run recorded at ``3b85d1a`` (runs/signoff_v8.txt:
       reset/rst_n, 2 crossings).
   * - R2
     - A context has two reads open, and the network returns the second read's
       flits before the first read's. Both carry the same tag, so their bytes
       land in the wrong staging lines and reach the user buffer misplaced.
     - High
     - The tag carries a 2-bit read number beside the context and the
       generation, and a context has at most four reads open. Each flit goes
       to the lines reserved for its read. A read number is not used again
       until its read has had its last flit (commit ``1e7552e``). Before that
       commit the context only counted its open reads, so once any later read
       had ended, a fifth read took number 0 while read 0 still had flits to
       come.
     - ``test=reorder`` passes, and so does phase 1 of ``test=read_races``,
       which answers read 0 after 3,000 cycles and every other read after 4
       cycles. On the RTL before ``1e7552e`` that phase fails (read number 0 reused
       while open, and the receive never completes).
   * - M1
     - A matching header is accepted in the last cycle before a search result.
       It is compared one cycle later in the decode stage, after the result
       has missed, and the engine owes no check for it, so nobody compares it
       with the receive (a counterexample of the pipeline model).
     - High
     - First flits are held in the last two cycles before each result (cycles
       68 and 69), so every header accepted before the result cycle has been
       compared.
     - The pipeline model passes and reports the fault when it is seeded.
       ``test=search`` passes with a matching header in each of cycles 66 to
       71.
   * - M2
     - The quarter check looked one stamp late, so the stamp counter could
       enter a quarter that still held a live entry. The next search then
       ranked that old message youngest and returned a younger match. Found
       by the pipeline model and the long wrap run.
     - High
     - Ingress holds the header that would take the last stamp before a
       live quarter (commit ``6367f04``).
     - ``test=wrap`` of ``scripts/run_bench.sh --long`` passes. It is left
       out of sign-off because it takes about 2 minutes. The pipeline model
       passes and reports the old check as a seeded fault.
   * - M3
     - An arrival winner's entry is freed and given to a new header while the
       old index still waits in the key queue, so the same index is queued
       twice.
     - Low
     - None needed. The outcome is correct, because the skip register keeps
       the stale write from setting a valid bit and the second write sets it
       with the new key.
     - ``test=arrival`` passes, entry reuse case
   * - M4
     - The store is full and no receive will match. Configuration packets
       share the stream, so they wait behind the next header as well.
     - Low
     - Accepted and specified in doc/interface.rst. Software must post a
       receive to reach the registers.
     - ``test=arrival`` passes, full-store case
   * - M5
     - ``TIMEOUT`` is 1 tick, and the network takes a context's first read and
       then holds ``net_read_ready`` low for 3 us. The context's timer ran
       while its next read waited to be taken, so the context timed out with
       status 3 after 290 of 2,064 bytes had reached the host. The waiting
       read was still offered on ``net_read`` one cycle after the completion,
       and the network later took reads of a message that had no open
       delivery.
     - High
     - A read counts toward the timeout only from the edge at which the
       network takes it. The timer starts again at every read that the
       network takes, and it stands while a read of the context is committed,
       waits in the pending register or is offered on ``net_read``. No read is
       then offered after a timeout, and a read taken late always has the
       full response lifetime after it (commit ``1e7552e``).
     - Phase 2 of ``test=read_races`` passes. On the RTL before ``1e7552e``
       it fails with the status 3 completion and the read offered after it.
       Phase 4 holds the one read of a message in the request register,
       with no other read of its context pending, for 3 us, once in each of
       the six contexts. It passes, and it fails (status 3 after 256 of 298
       bytes) when the request register's term of ``waiting`` is stuck at 0
       for any one context, as in the mutant that survived sign-off's mutant
       check on ``5113bb1`` and on ``4fd7ac8``, whose phase 4 used one
       context only.
   * - M6
     - ``TIMEOUT`` is 1 tick, and the one flit of a read, an error flit, is
       taken at the edge at which the context's timeout falls due. The
       completion carried status 2 for the error, while ``TIMEOUTS`` counted a
       timeout that no completion reported.
     - Low
     - Staging reports the contexts that it writes in each cycle
       (``flit_writing``), and a flit that staging takes resets the timer at
       that edge. Such a flit counts as arriving before the timeout, so the
       completion has status 2 and ``TIMEOUTS`` does not change (commit
       ``1e7552e``).
     - Phase 3 of ``test=read_races`` passes. It has the error flit taken at
       each cycle from 8 before the first ``clk`` edge that samples the tick
       onwards. On the RTL before ``1e7552e`` it fails with the flit taken 3
       cycles after that edge, where the completion has status 2 while
       ``TIMEOUTS`` goes from 0 to 1.
   * - T1
     - Response lines waited on the host port behind prefix lines, and a flit
       reached the port up to 231 cycles after it was taken, against the
       bound of 8.
     - High
     - Staged lines take the host port ahead of prefix lines, and a context's
       reads are issued only after its prefix lines are written (commit
       ``7be6a52``).
     - ``test=workload`` and ``test=align`` pass, longest response latency
       7 cycles
   * - T2
     - Once prefix lines yielded to response lines, a prefix line could wait
       for a round trip at each hand-over, and the host rate fell to 846 lines
       per 1,000 cycles against the goal of 980.
     - High
     - Reads are paced by a line credit, and a waiting prefix line draws on
       it, so staged lines leave host cycles free for prefix lines (commit
       ``c552f86`` and later).
     - ``test=workload`` passes, 991 host lines per 1,000 cycles
   * - T3
     - A ``CONTROL`` write changes ``burst_lines`` while a read sized under
       the old value has not been taken, so that read could leave after the
       reply with more lines than the new value allows.
     - Medium
     - The reply is held until every read sized under the old value has been
       taken (commit ``85992aa``).
     - ``test=config`` passes
   * - P1
     - ``host_write_ready`` arrives 515 ps into the 943 ps cycle and enables
       the clock gates of the 630 host output registers through a NOR, an
       inverter and a buffer tree. The tree clocks those gates well before
       the mean register, so the path misses its setup by 116 ps at SS
       after the first trees and by 61.5 ps after the tree on the tracked
       floorplan, and repair cannot recover it.
     - High
     - The output register and its skid register are replaced by an output
       queue of two lines (commit ``41a4b69``). Lines are written into the
       queue, and its clock gates are enabled, from registered state alone.
       Since commit ``bb9b09a`` ``host_write_ready`` loads only
       ``host_write_valid`` and four equal read pointer copies, five flops
       in all. ``line_advance`` is formed from the pointers, and a line
       counts as accepted in the cycle after copy 0 changes. The port's
       data, byte enables and address leave a 2:1 multiplexer whose select
       is a read pointer copy, and each copy drives 140 to 160 of those
       multiplexers. Before that the ready also moved ``line_advance``
       and the accepted-line register, through five copies at ``41a4b69``
       and twenty at ``4d288e4``. Clocking the output
       gates 100 ps late was tried before and dropped, because the hold
       cells that it called for cost the output registers' own inputs 209 ps
       of setup.
     - Every run of ``scripts/run_bench.sh`` passes with the figures
       unchanged (991 host lines per 1,000 cycles, longest response latency
       7 cycles), ``test=backpressure`` included. After the tree of
       ``b723e90`` on this RTL, setup at SS is -1.9 ps (estimated wires) and
       the port path is not among the worst (``runs/cts_rtl_fixes.rst``).
       On routed wires (sign-off of ``runs/route_v8.rst``) the ready path
       meets, but the outputs from the read pointer copy of the first data
       quarter miss by 33.6 ps at SS on 54 bits: that copy drove 158 loads
       through one buffer. With twenty copies, no output is among the five
       worst paths on the global routes (``runs/groute_v10.rst``), and on
       routed wires the outputs miss by 22.4 ps on 38 bits
       (``runs/route_v10.rst``, sign-off's timing checks only). With the
       flow of ``8903cdd`` every output meets setup in the whole sign-off
       of the routed layout (``runs/route_v11.rst``). On eco_wire_v13 the
       twenty copies put the ready on 23 flops through six buffers, the
       worst setup path of its sign-off (``runs/signoff_v16.txt``). On the
       RTL of ``bb9b09a`` with the testbench of ``5b7468f`` every run passes
       with the figures unchanged, and its placement (``make place`` at
       ``7db81ac``) leaves the ready inputs +79.5 ps or more at SS and the
       host data outputs under 4 ps, on placement estimates. Not routed
       yet.
   * - P2
     - The scan chains are stitched by location before the clock tree, so
       neighbouring flops of a chain sit under different leaf buffers. At FF
       2,048 scan inputs missed hold before repair, by up to 74 ps, and cost
       a large share of the hold buffers.
     - Medium
     - The tree stage orders each chain again once the tree is built
       (``flow/scan_order.tcl``, commit ``b723e90``). A chain keeps its flops
       and its two ends, and runs through its inner flops group by group,
       where a group is the flops on one leaf clock net. It goes to the
       nearest group next and takes a group's flops nearest first.
     - On the tree of ``fe2232a`` (``6_1_tree.odb``), the scan inputs that
       missed hold at FF fell from 1,930 to 487, the changes of leaf net
       along the chains from 10,786 to 2,470 and the chains' wire from
       59,020 to 42,718 um. The shift simulation passed on all 17 chains of
       the reordered database with the new order, and failed on the old
       order. In the flow, on the RTL of ``4fe3f5e``, 2,260 scan inputs
       missed hold before the reorder and 562 after, and repair used 4,394
       hold cells against 8,632 before (``runs/cts_rtl_fixes.rst``).
   * - P3
     - Each bit of the one-hot prefix bank select ``read_bank`` in
       ``umh_ingress`` picks one of four 512-bit bank outputs into the prefix
       read data register, and their OR enables that register. On the global
       routes of the tree on the tracked floorplan each bit drove about 300
       loads through a buffer tree of long wires, 528 ps from the flop to the
       multiplexer, and the path missed setup by 277.3 ps at SS.
     - High
     - The select is kept in 16 equal copies, one for each 32-bit slice of
       the read data, each loaded from ``read_select`` like the original
       (commit ``0ba0bab``). A copy drives the selects of its slice in all
       four banks and the clock gate enable of that slice. A keep attribute
       on the copies stops synthesis from merging them, and all 64 flops
       are in the synthesized netlist, each with 33 loads.
     - Every run of ``scripts/run_bench.sh`` that reads prefixes passes
       (``test=workload``, ``test=align``, ``test=arrival`` and the rest).
       After the tree of ``b723e90`` on this RTL, setup at SS is -1.9 ps
       on estimated wires (``runs/cts_rtl_fixes.rst``). Not measured on
       global or routed wires yet.
   * - P4
     - The last stage of the ``clk`` reset synchronizer drove the synchronous
       reset of every unit through one net. Placement repair built a chain of
       fifteen buffers across the die, and on the global routes of the tree
       on the tracked floorplan the reset reached ``u_search.entry_valid``
       130.7 ps late at SS.
     - High
     - The last stage is kept in eight equal copies, one for each unit, each
       loaded from the second stage (commits ``4a7197e`` and ``4fe3f5e``). The first stage
       still feeds only the second, and the ready registers still take
       their reset from the second stage and copy 0 of the third.
     - Every run of ``scripts/run_bench.sh`` passes, ``test=reset_clk``
       included. After the tree of ``b723e90`` on this RTL, setup at SS is
       -1.9 ps on estimated wires (``runs/cts_rtl_fixes.rst``). Not measured
       on global or routed wires yet.
   * - E1
     - Revision B1 as first worded stops late matches only below 4 free
       staging lines. With ``burst_lines`` at its reset value of 8, a new
       context commits an 8-line read when 4 lines are free. Its fifth
       reservation finds no free line, the allocator hands out a line that
       another read holds, ``free_lines`` wraps, and the unstallable response
       stream writes one read's flit over another's.
     - High
     - The threshold of 4 applies only while ``burst_lines`` is 4 or less,
       taken in the same cycle as the read's size. Otherwise a new read needs
       8 free lines, as in A0.
     - Model tests ``test_b1_threshold_needs_short_bursts`` and
       ``test_b1_traffic_never_overflows_staging`` pass, and both fail with
       the ``burst_lines`` check taken out. The ``admission`` phase of
       ``scripts/run_bench_b1.sh`` passes on the patched RTL, with a first
       read held at 4 free lines while ``burst_lines`` is 5. B1 sign-off not
       run yet.
   * - E2
     - B1 exempts contexts already receiving from the stop. Unbounded, the
       exemption lets a receiving context commit a 4-line read with 2 lines
       free, and two of its reservations find no free line, as in E1.
     - High
     - A receiving context goes on below the threshold only with a read of up
       to 3 lines that fits in the free lines. A read that does not fit waits
       whole and is never shortened or split.
     - Model tests ``test_receiving_context_goes_on_below_four_lines``,
       ``test_waiting_read_is_not_split`` and
       ``test_every_context_open_at_the_b1_threshold`` pass, and
       ``test_unbounded_exemption_overflows_staging`` shows the unbounded rule
       overflowing. The ``receiving`` phase of ``scripts/run_bench_b1.sh``
       passes on the patched RTL, with reads of 3 and 4 lines held at 2 and
       3 free lines. B1 sign-off not run yet.
   * - E3
     - The plan named ``context_receiving`` as a net for the B1 edit, but the
       netlist of A0's final layout (route_v14) has none. Synthesis merged it
       into each context's timeout logic. Rebuilding it for the picked context
       takes 11 gates at ``CONTEXTS`` = 6, so the admission change is planned
       at 27 to 28 of its 30 gates.
     - Medium
     - The edit taps each context's ``reads_open == 0`` net and
       ``pick_select``, because eligibility already requires the context to be
       open. A0 keeps that net as ``u_read_engine.reads_open_zero`` (E6). The
       plan counts every part from the edit list.
     - ``make b1-connect`` on a placement of commit ``1129fab`` (connect
       only, not routed) finds the six ``reads_open_zero`` nets by name and
       connects 22 spare cells for the read admission (20 gates and 2 flops).
   * - E4
     - B1's exemption depends on the pick and its read size in the commit
       cycle, so it lengthens the commit path, which A0 keeps short by
       registering the rest of the admission (L3). On A0's final layout the
       worst path through ``u_read_engine.commit`` has 200.9 ps of setup
       slack at SS, while a connection to a spare cell was estimated at 100
       to 230 ps (L3).
     - High
     - The exemption stays in B1 (R3). On route_v14 its five spare gates sat
       behind A0's multiplexer on the picked read's size, which arrived at
       1,020 to 1,033 ps at SS against a required time of 1,025.9 ps at the
       commit input, so no choice of spares could close the path (estimate
       320 to 380 ps short, ``flow/b1_commit_paths.tcl``). A0 now registers
       the picked read's size beside the pick (``pick_flits``, commit
       ``5113bb1``): it is loaded from the same index and in the same cycle
       as ``pick``, so it equals the multiplexer's old output in every
       cycle, and the D inputs of ``reserve_flits`` that the exemption taps
       are driven from that register. The exemption's path now starts at a
       flop.
     - ``openroad -exit flow/b1_paths.tcl`` on route_v14 (layout of
       ``b8547fc``, sign-off's SS extraction of ``runs/signoff_v17.txt``):
       commit +200.9 ps, ``admit`` D +588.8 ps, ``value[31]`` +415.0 ps. On
       ``5113bb1``, all 12 A0 bench runs pass, with every read sized from
       ``pick_flits``, and ``make b1-signoff-quick`` passes design and bench.
       B1's commit path with the exemption has not been timed on a B1
       layout. On route_v18 (A0 of ``1129fab``'s RTL, sign-off's SS
       extraction of runs/signoff_v23.txt), ``flow/b1_commit_paths.tcl``
       gives the OR5 input +280.1 ps (required by about 875 ps) and the read
       size at the D inputs of ``reserve_flits`` at 735.0 to 754.0 ps,
       behind a hold cell of 119.6 ps, so the five spare gates are expected
       to miss by roughly 150 to 230 ps.
   * - E5
     - A driver cannot tell B1 from A0. In A0 ``STATUS`` bit 31 reads 0 and
       a write to it changes nothing, so a driver that reads 0 cannot know
       whether no message was kept header-only or the flag does not exist.
     - Medium
     - ``ID`` reads 0x554D4842 in B1. This takes 3 of the flag change's 9
       gates (an INV and an OA22 on ``value[0]`` and an AO22 on
       ``value[1]``), as connected by ``make b1-connect`` on a placement of
       commit ``1129fab``.
     - Model test ``test_b1_identifier`` passes, and so do the ``config``
       and ``flag`` runs of ``scripts/run_bench_b1.sh``, which read ``ID``
       and expect 0x554D4842 on the patched RTL.
   * - E6
     - B1's edit list found most of its taps by the gates that synthesis
       happened to build: the ``reads_open == 0`` net as an AND4 of four QN
       pins, the borrow into bit 2 of L as an AO21, the reset as an input of
       the AOI21 at ``admit``'s D, the address decodes as AND2, NAND2 and OR3
       gates, and bits of the reply value behind NAND2 gates. Any change to
       A0's RTL, or to synthesis, can map the same logic into other gates,
       and the edit list then finds nothing.
     - High
     - A0 keeps every combinational net that B1 taps as a net of its own,
       with the keep attribute: ``reads_open_zero`` and ``lines_after`` in
       the read engine, ``config_write``, ``address_identifier``,
       ``address_status`` and ``value`` in ``umh_config``, and each unit's
       ``reset`` at the top. The edit list taps these by name and otherwise
       only register pins. The one gate it still finds by kind is the
       commit's OR gate that reads the QN of ``admit`` (any OR). With L
       tapped, the admission change needs no XOR2 and 22 spare cells (was
       27), and the flag change 11 (was 10).
     - ``make b1-connect`` on the CTS database of ``5113bb1`` stopped at the
       first ``reads_open == 0`` tap: synthesis formed the net as a NAND2 of
       one QN and an AND3 of the other three. On a placement with only
       ``reads_open_zero`` kept it stopped at the AO21 borrow, and with L and
       the resets kept at the NAND2 behind ``value[31]`` (an INV there) and
       the commit gate (an OR4 there, an OR5 before). On a placement of
       ``1129fab`` every tap is found and 22 and 11 spare cells are
       connected, and sign-off's equiv check proves the connected netlist
       equal to B1's synthesis (``make b1-connect-equiv``, 83 s). The same
       check fails on ``tests/cases/b1_edits_wrong_id.tcl``, whose ID bit 1
       takes the inverted decode (205 registers differ).
   * - R3
     - ``burst_lines`` is 4, a receiving context's next read is 2 lines and
       L is 3. The requirements exempt a context that is already receiving
       from the stop below 4 free lines. If B1's sign-off finds the commit
       path short of setup, the plan takes the exemption out of the edit list
       and deletes the third rule from the interface, so this read waits
       until L reaches 4. B1 then misses a requirement without recording it,
       and ``ID`` reads 0x554D4842 with or without the exemption, so neither
       a driver nor the testbench can tell which rules hold.
     - Medium
     - The third rule stays in doc/interface.rst and the exemption stays in
       the edit list. The plan no longer drops it when setup misses. A miss
       of the commit path is an open item of B1, listed in signoff/pending
       and the README with its slack. The path's longest branch in
       ``eco/b1_edits.tcl`` has five spare gates (``under_1``, ``read_fits``,
       ``short_fit_n``, ``exempt_n`` and ``admit_or_exempt_n``). It starts at
       the picked read's size, which A0 registers in ``pick_flits`` since
       ``5113bb1`` (E4).
     - Estimate on route_v14, before ``pick_flits``: ``openroad -exit
       flow/b1_commit_paths.tcl`` at ``45f77c9`` with sign-off's SS
       extraction gives the OR5 input +364.5 ps with the QN of ``admit`` at
       661.4 ps, while the read size behind the multiplexer arrived at
       1020.2 to 1033.4 ps; the five gates take 290 to 350 ps in the SS
       Liberty tables at the spare distances of ``make b1-connect`` on the
       stand-in at ``8ccb329``. With the read size taken from a register,
       route_v18 gives the OR5 input required by about 875 ps and the read
       size at the spare chain's start at 735.0 to 754.0 ps (behind a hold
       cell), an expected miss of roughly 150 to 230 ps. B1's sign-off: not
       run on a routed B1 layout.
   * - R4
     - The read admission edit needed five XOR2 (two for bit 2 of L, one for
       ``L[0]`` and two for ``L[1]``), and a spare cluster holds one XOR2, so
       it takes the XOR2 of the five clusters nearest
       ``u_read_engine.admit``. On the planned grid of 15.7 um pitch, a cell
       at a cluster site has five clusters within 25 um (Manhattan), its own
       and four at 15.7 um, and the next lie 31.4 um away. A cell in the
       middle of four clusters has only those four. Once the five XOR2 are
       used, the logic at ``admit`` has no free XOR2 within 25 um, and the
       spare rule of the requirements no longer holds after B1. The flag edit
       does the same to the NOR2 beside ``umh_config`` (three for the next
       state and more for the decode and the clear). B1's own targets name
       the spare share but not the reach.
     - Medium
     - ``flow/b1_eco.tcl`` passes over a spare that is the last free one of
       its kind within 25 um of some logic cell, and its edit report lists
       the spares passed over for each gate. ``make b1-final-checks`` runs
       ``scripts/check_floorplan.py``, which counts only free spares, on
       B1's final DEF, and ``make b1-signoff`` runs it. The plan lists the
       share and reach of the free spares among B1's targets. Since A0
       keeps L as a net (E6), the edit list uses no XOR2.
     - ``make b1-connect`` on the stand-in of route_v14, then
       ``scripts/check_floorplan.py --def connected.def --flow flow``. With
       the spare choice of ``6d41124`` the spare reach fails at 29.9 um (a
       NAND2). At ``8ccb329`` five nearer spares are passed over, and the
       reach passes at 22.8 um with 2.48% of the cell area in free spares.
       Utilization fails there (53.27%) because the stand-in has no
       start-of-placement DEF. ``make b1-final-checks``: not run, because
       no B1 layout has been routed.
   * - R5
     - The plan counts the read admission edit at 27 to 28 gates and 3 spare
       flops. The flops are taken from the clusters just as the gates are, so
       the edit uses 30 to 31 spare cells and is over the limit of 30 at the
       upper count. The plan does not say whether flops count, so the
       project's script can pass or fail the same edit list.
     - Medium
     - The plan counts every spare cell that an edit takes, flops included,
       against the limit of 30. The receiving state of the pick is three
       OA22 on the pick QN and ``reads_open == 0`` nets and one AO22, and
       ``lines_fit`` needs two spare flops, not three. The edit list
       ``eco/b1_edits.tcl`` takes 22 cells for the read admission (20 gates
       and 2 flops) and 11 for the flag (9 gates and 2 flops).
     - ``make b1-connect`` on a placement of commit ``1129fab`` (connect
       only, not routed) connects 22 and 11 spare cells.
       ``scripts/b1_spares.py`` on that placement's DEF and
       ``connected.def`` passes, and so does ``scripts/check_floorplan.py``
       on ``connected.def`` (free spares 2.81% of the cell area, worst reach
       24.4 um). On the placement of ``1e7552e``, with the earlier edit
       list of 27 and 10 cells, ``scripts/b1_spares.py`` passed
       since commit
       ``ca31ab4``, which leaves clock, scan-enable and scan-in pins out of a
       spare's change. Before it, header bit 63's spare flop joined both
       changes through the ``clk`` net, which every flop of the placement
       shares. ``make b1-spares-case`` passes, its good layout now with a
       spare flop in each change on one clock and chain, and its
       over-budget case fails as it should. On a routed B1 layout: not
       run.
   * - R6
     - A one-flit header-only message is accepted at edge e and a clearing
       ``STATUS`` write at edge e + 1. The message's set comes from the
       registered ``count_header_only``, at edge e + 2. The plan does not
       give the edge at which ``umh_config`` acts on a packet. If it acts at
       the edge that ends the packet's decode cycle, the clear also falls on
       e + 2 and the set wins. The reply and every later read then return bit
       31 at 1, although the write was accepted after the message and should
       have cleared it. The claim that a set and a clear never meet holds
       only if both paths take the same number of edges.
     - Low
     - doc/interface.rst gives both edges, taken from the RTL. A message's
       set acts at e + 2 after its first flit is accepted at e, because
       ``count_header_only`` registers the event at e + 1 and the flag's
       spare flop loads at e + 2. A configuration access acts at e + 2 too,
       because ``config_valid`` registers ``config_first`` at e + 1 and the
       registers, the clear and the reply load at e + 2. The stream accepts
       one flit an edge, so a set and a clear act in stream order and never
       meet. The patched RTL orders them this way, and no fault is open.
     - ``make b1-rtl`` and ``scripts/run_bench_b1.sh flag reset_flag`` at
       ``45f77c9``: both pass, and ``flag`` checks every ``STATUS`` reply
       against stream order. Neither run puts a set and a clear on adjacent
       edges in either order. In ``flag`` the nearest pairs are a two-flit
       header-only message followed at once by a clearing write (two edges
       from the first flit), and a clearing write followed by a ``STATUS``
       read and then a message. Both orders on adjacent edges, with the
       reply and a later read, are still to be added to the B1 testbench.
   * - C1
     - ``make signoff`` did not rebuild the signed-off layout. Every stage
       took its thread count from ``FLOW_THREADS`` (6 by default), while
       route_v14 was built with 7 to 14 threads from route_v13's placement
       copied into another folder. Its rewiring ECO named cells and nets that
       repair had generated in that one run and stopped on any other
       netlist, and a rebuild from an empty folder with the same inputs
       already placed one cell (``_65172_``) mirrored.
     - High
     - Each stage's thread count is fixed in the Makefile and recorded with
       its inputs. ``optimize_mirroring``, which flipped ``_65172_``, is left
       out of placement. The rewiring ECO and its edit lists are gone; the
       repair ECO finds its endpoints by query on its own extraction, and no
       committed script names a generated instance or net.
     - ``scripts/compare_builds.py`` on two placements of ``e8d41a8`` from
       two empty build folders: ``1_synth.v``, ``2_scan.v``,
       ``5_1_start.def`` and ``place.def`` identical. The same script fails on
       route_v13's two placements (``_65172_``, S against FS). A third
       placement, in a clean clone run by CI at ``5a45836``, is identical
       too. Whole ``make signoff`` from an empty folder (route_v15,
       ``4df666c``): every stage ran, 24 sign-off checks pass and three fail
       (two clock pins at 60.2 ps of slew at TT, one pin 0.1 fF over its
       capacitance at FF, and a pending row left after its goal was met);
       ``make final-checks`` passes (runs/route_v15.rst).
   * - C2
     - ``event_ready`` reached 24 event data registers and the queue count
       through a row of slew buffers (26 of route_v13's 33 failing
       endpoints), ``host_write_ready`` moved twenty pointer copies, and the
       worst path of route_v14, ``u_staging.read_flits[19][0]`` to
       ``head_next[2][3]`` (+1.5 ps at SS), ran through about 25 levels of
       logic. Placement repair put slew buffers in series on nets of about
       40 loads (``load_slew54`` feeding ``load_slew53``).
     - High
     - Each ready input loads at most five flops (``bb9b09a``: a two-entry
       event output buffer, four host read pointer copies); each read keeps
       registered live and ending flags and each context a third line, so
       the staging chain's next state is selected last. Nets of 32 loads or
       more get the placement's two-level buffer tree.
     - Bench, coverage and mutants on ``bb9b09a``: every run passes, lines
       99.585%, branches 99.498%, mutants 29 of 30. Placement of
       ``e8d41a8``: WNS -3.2 ps at SS on one clock-gate enable, no
       ``head_next`` or ready path among the failing. Routed sign-off of route_v15:
       setup +6.6 / +98.6 / +141.0 ps at SS / TT / FF (route_v14: +1.5 ps at
       SS), no event or staging path among the worst; the worst path at SS
       is the rotator's ``stage1_data`` from ``u_merge.enter_word``.
   * - C3
     - The rewiring ECO lifted the clock nets' double-spacing rule while its
       router ran, so a changed net could pass a clock wire at single
       spacing, which sign-off's routing check does not see.
     - High
     - The rule stays on every clock net in every stage. Its double spacing
       applies on M4 to M7, where clock wires run; on M1 to M3, where they
       only reach pins, the layers' own spacing applies from the tree
       onwards. The repair ECO reports the clock nets with the rule.
     - Trial of the repair ECO on route_v14 with 447 delay cells and the
       rule kept (runs/route_v15.rst): 2,890 markers after the first pass,
       1 of them on M1, and 92 after the second, against about 1,850 clock
       pin-access markers with double spacing on M1 to M3
       (runs/eco_wire_v13.rst). On the new layout's tree, 756 of 3,319
       clock nets carry the rule: the nets that the tree builder made. The
       nets of the project's own balance, macro and clock gate buffers do
       not, and are routed at single spacing. Repair ECO of route_v15: 14
       delay cells, 28 nets routed again with the rule on all 756 nets, 61
       then 0 router markers, and sign-off's routing and drc checks pass.
   * - C4
     - The worst path's launch flop got its clock 592 ps after the ``clk``
       pin at SS through 19 stages, 135 ps of it in four repair buffers
       between the pin and the tree's root and about 90 ps in trunk delay
       buffers, and the tree's repair added 4,365 hold cells.
     - Medium
     - Not fixed. The four buffers come from the tree builder's own clock
       net repair (``-repair_clock_nets``) on the wire from the pin to the
       root, and keeping repair off the clock net before the tree left them
       in place (trial on route_v14's placement). They and the root lie on
       the common part of every clock path, where clock reconvergence
       pessimism removal takes the derate back. The delay buffers balance the
       gated subtrees. Cutting levels needs a trunk of the project's own and
       is left open.
     - Tree stage of ``4df666c`` on the new placement (estimated wires):
       insertion 559.4 ps at SS and 344.3 ps at FF, skew at the registers
       86.6 ps and 74.8 ps, 3,717 hold cells (route_v14: 4,365). The worst
       setup path at global route still takes its launch clock through the
       four repair buffers and two delay buffers.
   * - C5
     - Starting utilization was 51.5% and the own check accepted 45% to 62%,
       because ``flow/floorplan.tcl`` sized the die from each run's cell
       area, so the outline moved with the netlist.
     - Medium
     - The outline is fixed in ``flow/floorplan.tcl`` at 342.90 x 304.56 um
       (104,434 um2, the limits' goal is 104,400 to 106,700 um2) with the
       notch of 35% by 40% at the north-east corner, and the own check holds
       utilization at the start of placement (``5_1_start.def``) to 49.5% to
       50.5%.
     - Placement of ``e8d41a8``: 49.93% at the start of placement, 50.79%
       at its end; the check fails on route_v14's placement (51.57%).
   * - C6
     - Six spare cells were in use in route_v14 and the spare figures still
       counted them.
     - Medium
     - The own check counts only free spares, and A0's repair ECO uses
       ordinary cells, placed and legalized, so the pool stays whole for B1.
     - The check lists route_v14's six used spares and gives 2.52% free.
       route_v15 after its repair ECO: 2,394 spare cells, none in use,
       2.53% of the cell area, worst reach 18.0 um.
   * - C7
     - B1's provisions were not proven on the netlist.
     - High
     - B1 is specified in doc/interface.rst and doc/plan.rst and in the
       reference model (E1 to E5), reviewed afresh (R3 to R6), and written as
       patches in eco/ with an ECO stage that maps each change onto A0's
       final netlist by query.
     - B1's model tests, testbench runs on the patched RTL (14 of 14) and
       the ECO stage's edit list (22 spare cells for the admission change,
       11 for the flag, all taps found by name or register pin) on a
       placement of commit ``1129fab``, connected only. Routing the B1 layout and B1's sign-off:
       not run yet.
   * - C8
     - The flow kept alternatives that no longer built the design
       (``FINISH_FROM``, ``make eco``, the rewiring ECO's edit lists, an
       empty ``MACRO_HOLD_MARGIN``).
     - Low
     - Removed (``ca44b9a``). The flow has one path from RTL to GDS; the old
       variants stay in git history and runs/.
     - ``make signoff`` from an empty folder built route_v15 through the
       one path (runs/route_v15.rst).
