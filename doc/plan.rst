Larimar-UMH plan
================

Larimar-UMH is one flat block, ``larimar_umh``, in ASAP7 at 1.06 GHz
(0.943 ns) at the SS corner (0.63 V, 100 C). It holds about 50,000 cells and 22
SRAM macros, and is built so that a metal-only revision B1 can follow A0. The
ports, registers and rules that you can observe are in doc/interface.rst. This
document gives the units, the pipeline, the memories, the clocking, the
floorplan and the flow that builds them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``umh_ingress``
     - Decodes headers, allocates header entries and prefix slots, writes the
       prefix store and the header context, queues header indices for the key
       writer, hands configuration packets to ``umh_config``, and serves prefix
       reads for the merge.
   * - Search
     - ``umh_search``
     - Owns the key store, the 512 valid bits, the key queue and the key writer.
       Scans eight keys a cycle, compares arrivals on the fly, selects the
       oldest hit and builds the match descriptor.
   * - Read engine
     - ``umh_read_engine``
     - Opens a context for each match that needs a read, splits the remainder,
       reserves staging lines, issues tagged reads and times contexts out.
   * - Staging
     - ``umh_staging``
     - Takes response flits, checks tags, writes each flit into the line that
       its read reserved, and hands lines to the merge in order.
   * - Merge
     - ``umh_merge``
     - Reads the prefix slot and the staged lines, aligns them to the user
       buffer with a 64-byte rotator and writes host lines.
   * - Events
     - ``umh_event``
     - Queues completions and configuration replies onto the event port.
   * - Configuration
     - ``umh_config``
     - Registers and counters.
   * - Timer
     - ``umh_timer``
     - The ``ref_clk`` prescaler and the tick synchronizer.

The wrappers ``umh_ram_256x256``, ``umh_ram_64x256``, ``umh_ram_256x128``,
``umh_regfile_64x64``, ``umh_clock_gate``, ``umh_sync`` and ``umh_reset_sync``
are the only modules that instantiate kit cells or macros.

Unit boundaries
~~~~~~~~~~~~~~~

All unit signals are in the ``clk`` domain. A valid/ready pair transfers at an
edge where both are high.

.. list-table:: Search to merge and read engine (match descriptor)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``match_valid``, ``match_ready``
     - 1, 1
     - Handshake. The search raises valid only once the matched message's
       prefix slot holds all the flits it will get (four, or up to the last
       flit), so the merge may read the slot at once
   * - ``match_index``
     - 9
     - Header entry
   * - ``match_slot_valid``, ``match_slot``
     - 1, 8
     - The message holds prefix slot ``match_slot``
   * - ``match_rendezvous``
     - 1
     - Rendezvous flag from the header
   * - ``match_initiator``, ``match_read_handle``
     - 16, 24
     - Where the remainder is read from
   * - ``match_length``
     - 20
     - Message length
   * - ``match_buffer_address``, ``match_buffer_length``, ``match_handle``
     - 48, 20, 16
     - From the receive request

The header entry is freed when the descriptor is handed over. The prefix slot
is freed by ``slot_free_valid`` and ``slot_free_slot`` from the merge once it
has read the last bank it needs.

.. list-table:: Prefix read port (merge to ingress)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``prefix_read_valid``, ``prefix_read_ready``
     - 1, 1
     - Request and grant. Ready is low when ingress writes the same bank
       in that cycle
   * - ``prefix_read_slot``, ``prefix_read_bank``
     - 8, 2
     - Slot and flit number
   * - ``prefix_data_valid``, ``prefix_data``
     - 1, 512
     - Registered read data, loaded at the second edge after the grant

.. list-table:: Configuration and status
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``config_valid``, ``config_ready``, ``config_header``
     - 1, 1, 96
     - Configuration packet from ingress to ``umh_config``
   * - ``reply_valid``, ``reply_ready``, ``reply_data``
     - 1, 1, 64
     - Reply from ``umh_config`` to ``umh_event``
   * - ``burst_lines``, ``timeout_ticks``
     - 4, 16
     - Register fields to the read engine
   * - ``tick``
     - 1
     - One-cycle pulse in the ``clk`` domain for each ``ref_clk`` tick
   * - ``count_message``, ``count_header_only``, ``count_search``,
       ``count_hit``, ``count_dropped``, ``count_timeout``
     - 1 each
     - Counter increments
   * - ``live_entries``, ``free_slots``
     - 10, 9
     - Status fields

The read engine, staging and merge share their own signals (open reads, line
reservations, filled lines, completion requests) inside the back end.

Ingress and search share the signals below. The header context read port
serves both the key writer and the descriptor, and an ingress write to the
header context always wins it.

.. list-table:: Ingress and search
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``arrival_valid``, ``arrival_index``, ``arrival_match``
     - 1, 9, 48
     - A message header in the ingress decode stage, its header entry and its
       match field
   * - ``key_push_valid``, ``key_push_index``, ``key_pop``
     - 1, 9, 1
     - Key queue push from ingress, and pop by the key writer
   * - ``hold_headers``, ``closing``
     - 1, 1
     - Hold first flits off (a receive waits with no search running, or the
       result is two cycles away)
   * - ``header_quiet``, ``stamp_quarter``
     - 1, 2
     - No header can be in flight, and the quarter of the stamp counter
   * - ``context_read_valid``, ``context_read_ready``, ``context_read_address``
     - 1, 1, 8
     - Read of one header context word (entries 2a and 2a + 1). Ready is low
       while ingress writes a header context
   * - ``context_read_data``
     - 256
     - Both words, entry 2a in bits 127:0, loaded at the second edge after the
       grant
   * - ``settle_index``, ``settle_busy``
     - 9, 1
     - Query of a header entry, answered one cycle later. Busy while the
       message still has prefix or header context writes to come
   * - ``entry_release_valid``, ``entry_release_index``,
       ``entry_release_quarter``
     - 1, 9, 2
     - The header entry is freed, with the quarter of its stamp

.. list-table:: Header context word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - Match field (header bits 51:4)
   * - 63:48
     - Arrival stamp
   * - 87:64
     - ``read_handle``
   * - 107:88
     - ``length``
   * - 108
     - ``rendezvous``
   * - 109, 117:110
     - Slot valid and slot

Search pipeline
---------------

A receive is accepted at the edge that ends cycle 0. The key macros read row r
at the end of cycle r + 1, so the 64 rows are read in cycles 1 to 64. The table
gives the stages of row r.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - r + 1
     - Row address in the key address register
   * - r + 2
     - Macro read data
   * - r + 3
     - Registered row, eight masked compares, ranks and the 28 pairwise
       rank compares
   * - r + 4
     - Registered hit vector, one-hot oldest hit of the row
   * - r + 5
     - Registered row winner merged into the running winner

Row 63 reaches the running winner at the end of cycle 68. The result register
is loaded at the end of cycle 69 from the running winner, or else from the
first arriving hit, so ``match_result_valid`` is high in cycle 70, two cycles
inside the bound. The winner's valid bit is cleared at the same edge.

Row r holds entries 8r to 8r + 7. Key macro m holds entries 8r + 2m and
8r + 2m + 1 in bits 127:0 and 255:128 of its word. A key holds the 48-bit match
field in bits 47:0 and the 16-bit arrival stamp in bits 63:48. The upper 64 bits
of each half are written as zero.

A header is compared on arrival in the cycle after its first flit is accepted,
when it sits in the ingress decode stage. Ingress therefore takes no first flit
in cycles 68 and 69 of a search (``closing``), so every header accepted before
the result cycle has been compared when the result is loaded. A header that
wins on arrival still passes through the key queue, and the key writer writes
its key but leaves its valid bit clear, so no later search can see it.

The descriptor waits for ``settle_busy`` to fall for the winner, then reads its
header context and offers ``match_valid``. The header entry is released when
the merge takes the descriptor.

Arrival stamps
~~~~~~~~~~~~~~

The stamp counter advances by one for every stored message. The age of an entry
is ``(counter - stamp) mod 2^16`` and the oldest hit has the greatest age. The
stamp space is split into four quarters, and ingress keeps a count of the live
entries whose stamp lies in each quarter. The counter does not enter a quarter
that still holds live entries. A new header waits at its first flit instead,
exactly as it waits when all 512 entries are in use. So every live stamp lies
within one lap of the counter, and ages compare correctly across the wrap. No
header takes the last stamp before a quarter that holds live entries, so an
entry holds the stream once 65,534 younger messages less its place in its
quarter (its stamp modulo 16,384) have been stored, that is 49,151 for an
entry at the last stamp of its quarter.

The search does not subtract. The quarter of the counter is captured at
acceptance (Qc), and a stamp's rank is its quarter number rotated by Qc + 1
followed by its low 14 bits. Live stamps lie in Qc and the three quarters
before it, so the smallest rank is the greatest age.

Keys are written only between searches, because the scan reads every key macro
in every cycle. The key macros have no write mask, so the key writer rewrites
the whole word. Entries 2a and 2a + 1 share both a key word and a header context
address, so the writer reads both header contexts in one access and writes both
keys. A neighbour that is free or not yet written gets a key that no valid bit
exposes. New header indices wait in a 64-deep queue, and the writer takes one a
cycle while ingress writes no header context. A key's valid bit is set when its
key is written, never earlier, so a scan that is running cannot see a
half-written row.

Ingress decides ``match_message_ready`` from registered counts. A first flit
may be taken at the same edge as the decision is made, so each limit (free
header entries, key queue places, the quarter rule) asks for room for two
headers unless the port could not take a first flit at that edge. The counts are
compared with their thresholds straight from their registers, and the take and
the key queue pop of the current cycle only select among the results, so no
adder lies on the way to the ready register. A released entry counts one cycle
after it returns to the free map, which is the first cycle in which a header
accepted on that count finds it at the head of the entry queue.

Allocators
~~~~~~~~~~

Header entries and prefix slots each have an allocator built the same way. A
free map (512 bits for entries, 256 for slots) is split into eight groups of 64
or 32 bits. In every cycle each group finds its first and its last free bit
with a tree, and the results are registered. In the next cycle the allocator
picks from the lowest group that has a usable result and clears the picked bit
from the map. The picked index goes into a queue of two places, and the head of
the queue is the candidate that the decode stage hands to the next message. The
queue is full at reset with indices 0 and 1, which the map starts without.

A registered group result still shows the bit that was picked in the previous
cycle, so that bit is never used again. When a group holds two free bits, its
first and last differ, and one of them is always usable. The queue therefore
gains an index in every cycle while the map holds one, and the search never
forms a chain across the map. An index released in cycle r is back in the map
after the second edge and can be at the head of an empty queue after the
fourth, from cycle r + 4.

The slot count that ``STATUS`` reports adds a freed slot when it can reach the
head of the slot queue, from cycle r + 4 for a slot freed in cycle r, so the
count and the header-only decision agree. A message is stored header-only
exactly when the count is zero in its decode cycle.

Response path
-------------

A response flit passes the input register, the staging write, the staging read,
a transport register half way to the southwest corner, two rotator stages and
the host output queue. That is seven edges, so a flit reaches the host port
within 8 cycles when ``host_write_ready`` stays high and no line that became
ready before it still waits for the port.

Lines leave one a cycle. When the network returns reads out of order, lines of
several messages can become ready together, and a flit that arrives behind
them waits until they have left, which can take far more than 8 cycles. A
staged line takes the rotator ahead of every prefix line, and a context's reads
are issued only after the merge has passed every prefix line of its message
into the rotator, so a staged line never waits for a prefix line, its own
message's or another's. Prefix lines use the cycles
that staged lines leave free, and the read engine makes such cycles on purpose.
While two or more contexts keep the response stream full, a waiting prefix line
would otherwise get no cycle, its context could issue no read, and the host port
would idle for a round trip at each hand-over. Instead, every read committed
while a prefix line is held off costs one more host cycle, so a cycle of the
response stream stays empty about one round trip later and the prefix line
takes it.

The merge sizes a descriptor in two registered steps before it raises
``match_ready``, so it takes a descriptor no earlier than the third cycle of
``match_valid``. The first step compares the lengths and forms ``D``, ``P`` and
the remainder, and the second places them in the user buffer (first read line,
line count, last byte and the prefix banks). The search holds the descriptor
registers until the merge takes them. A context's line address is kept as a
15-bit low part and a 27-bit high part that steps from its own register when
the low part wraps. Every context steps its own low part and line count, and
the transport register holds its context one-hot, so the context select only
enables the step. The finished context whose completion is posted next is
also selected one-hot. The word rotation of
the first rotator stage is registered a cycle ahead from the next transport
and job state, and the second stage takes its byte rotation from a one-hot
select registered with the first.

Lines leave the second rotator stage into an output queue of two lines. A
line is written at the write pointer whenever the pipeline moves a valid
line, so the queue's writes and clock gates depend on registered state
alone. The port is driven through a 2:1 multiplexer from the line at the read
pointer, and the host port's ready only moves that pointer and loads
``host_write_valid``, five flops in all. The read pointer is kept in four
equal copies, each selecting a run of neighbouring pins in the west edge's
order: copy 0 the address, the byte enables, data bits 31:0 and the line's
own fields, and copies 1 to 3 the next 160 data bits each.
``line_advance`` is formed from the pointers (the queue is full when it is
valid and both pointers are equal), and a line counts as accepted in the
cycle after copy 0 changes.

Each copy drives 140 to 160 multiplexers through the buffer trees that
placement builds, so the outputs leave later than from the twenty copies of
RTL ``4d288e4``, which drove at most 42 multiplexers each. Those twenty
copies put the ready on 23 flops through a chain of six buffers, the worst
setup path of eco_wire_v13. Five copies, one for each quarter of the data,
had failed the other way: the copy of the first quarter drove 158 loads
through one buffer on the routed layout of RTL ``1d8f9ff``, and its outputs
missed setup by 33.6 ps at SS (``runs/route_v8.rst``), before placement
built trees for such nets. The host outputs are therefore the paths to
watch in every layout of this queue. The rest of the line pipeline moves
on ``line_advance``, which is high while the queue holds at
most one line. The queue adds no cycle while the port is ready, so the path
stays at seven edges, and it takes a line in every cycle while
``host_write_ready`` stays high and leaves no bubble on the port after a
stall. Lines taken by the port are counted into each context's bytes and
lines in flight a cycle later, from a register, so a completion can be posted
one cycle later than the acceptance allows.

Read engine
~~~~~~~~~~~

The read engine sizes one read at a time. It picks an eligible context round
robin and registers the pick, every context's next read size in bytes and
the picked context's size in flits (``pick_flits``, taken from the same index
and cycle as the pick) a cycle ahead. Reads are never committed on
consecutive edges, so a registered size always counts the previous commit. The commit checks the picked context's
eligibility again, so a context that timed out after the pick is skipped. It
commits the read to that context and then reserves one staging line per
flit, one line a cycle, before the request register takes the read. A read is
committed only when the registered admission decision says that at least 8
lines stay free after every reservation already committed, and never on two
consecutive edges, so the decision is never stale by more than the read it has
already counted. A context is eligible only once the merge reports its prefix
lines written (``prefix_written``). It keeps ``reads_open`` as one bit for each
read number, set at the commit and cleared by the read's last flit, and it is
eligible only while the bit of its next read number is clear, so a read number
is not used again until its previous read has had its last flit. The free-line
count (``free_lines``) is a register of its own for the B1 edit.
Each context's receiving state (``context_receiving``) is formed in the
netlist only inside its timeout logic, so the B1 edit builds it again from
each context's ``reads_open == 0`` net (see `Revision B1`_).
The pick is also kept one-hot, and each context's ``offset`` and ``remaining``
and the pending read are loaded through clock gates, so the commit enable
drives one gate per bank instead of the select of every bit.

Reads are also paced to one host line a cycle. A credit count gains one each
cycle up to 9, and a read is committed only while it holds at least 8. The
committed read pays one credit per flit at the next edge, and one more when the
merge reports a prefix line held off by a staged line (``prefix_waiting``). The
cap is one above the longest read because the payment comes an edge late, so a
stream of 8-line reads is not slowed until a prefix line asks. Each read pays for
at most one prefix line, which spaces the empty cycles about 9 apart. That is
longer than the 5 cycles that the merge takes to fetch the next prefix bank, so
the next bank is normally ready for the next empty cycle. The merge counts the
cycles paid for (``prefix_paid``) and asks only while they are fewer than the
prefix lines left in its running and queued jobs, so it does not buy cycles
that it cannot fill.

A read that is committed or waits in the request register is marked stale when
``burst_lines`` is written (``burst_write``), including one committed at that
same edge or at the next, whose size was registered before the write. ``stale_read_waiting`` is high while a stale read has not been taken,
and ``umh_config`` holds the reply to a ``CONTROL`` write at the head of its
queue until it falls.

A context's timer counts ticks while the context has a read that the network
has taken and whose last flit has not arrived. It is held at zero while a read
of the context waits in the pending or request register, and it restarts at
each commit and at each flit that staging takes for the context, including one
taken at the edge at which the timeout falls due. When it reaches ``TIMEOUT``
the context reports the timeout once, closes to new flits, and counts 16 ticks
before it releases every line that it still holds. It is offered again
only after both the release and the merge's close.

Staging
~~~~~~~

Each context keeps its reserved lines as a chain in reservation order, which is
the order of its user-buffer lines. Each open read points at the line for its
next flit, so a read's flits land in order whatever the other reads do, and the
read ends after its ``ceil(count / 64)``-th flit. ``net_response_last`` is not
used. A flit that lands on its context's head line is read on the next edge
(the head-line bypass), which is what keeps the path at seven edges. Other
filled head lines are read round robin, one line a cycle.

The input register also holds the tag decoded into one-hot read and context
selects. Each read keeps registered live and ending flags beside its flit
count, and every read's next line is compared with its context's head from
registers, so the tag check and the bypass decision are formed side by side
from registers. Each context keeps its head, the next line and the third line
in registers. A pop moves the third line up to the next line and leaves the
third line one link behind, and the line after it is looked up in the
following cycle from registers, through one lookup shared by all contexts,
since only the context popped last can be behind. The chain's next state is
formed for a drain by the pick and for a bypass, and the bypass chooses
between them last. On route_v14 the old form, with the lookup behind the
bypass, was sign-off's worst setup path at SS (+1.5 ps, about 25 cells from
``read_flits`` to ``head_next``). The round robin starts above the last
drained context, kept as a registered mask.

Drained lines wait for the staging read in a three-entry queue, and a line
stays reserved until it leaves the queue. The merge stalls the transport
register and both rotator stages together while its output queue is full
(``line_advance`` low, formed from three registers), through one clock gate
on the data registers. The macro output cannot hold a line, so the head of the
queue is read again in every stalled cycle. The queue asks for a new line only while it
has room for one more after the line already granted, so a stall never loses a
line and a ready port takes a line every cycle.

Prefix banks are read one at a time. The ingress read data register keeps a
bank until the next read, so the bank waits there until the transport register
is empty and then enters the rotator. The next bank is requested in the cycle it
enters. The one-hot bank select that loads the read data register is kept in
16 equal copies, one for each 32-bit slice, so each copy drives the selects of
32 bits in the four banks and the clock gate of its own slice. A timed-out context completes only once the read queue and the
transport register are empty, so no line read before the timeout is lost.

A read that returns an error flit marks its context. Every later staged line of
that context is read and discarded, so the completion's ``bytes`` field counts
exactly the bytes that reached the host. A timeout takes precedence over an
error, and an error over truncation, in the completion status.

.. list-table:: Back-end signals
   :header-rows: 1

   * - Signals
     - From, to
     - Meaning
   * - ``open_valid``, ``open_ready``, ``open_context``, ``open_*``
     - merge, read engine
     - Opens the free context ``open_context`` for a remainder of ``open_bytes`` at message offset ``open_offset``
   * - ``close_valid``, ``close_context``
     - merge, read engine
     - The message's completion is posted and the context can be reused
   * - ``context_open``, ``context_generation``, ``context_error``, ``timeout_valid``
     - read engine, staging and merge
     - Context state for the tag check, discarded lines and timeouts
   * - ``reserve_*``, ``free_lines``, ``release_valid``, ``release_context``
     - read engine, staging
     - One line reserved a cycle, the free-line count, and the release after a timeout
   * - ``flit_valid``, ``flit_context``, ``flit_last``, ``flit_error``
     - staging, read engine
     - A flit was written. Restarts the context's timeout and closes its read
   * - ``line_advance``, ``drain_enable``, ``read_queue_busy``
     - merge, staging and read engine
     - The line pipeline moves (formed from registers, high while the merge's output queue has room), contexts whose prefix lines are written (``prefix_written`` at the read engine), and a line waits for the staging read
   * - ``prefix_waiting``, ``prefix_paid``
     - merge, read engine
     - A prefix line is held off by a staged line and has no paid cycle yet, and a committed read has paid one
   * - ``burst_write``, ``stale_read_waiting``
     - configuration, read engine
     - ``burst_lines`` is written, and a read sized before the write has not been taken
   * - ``line_valid``, ``line_context``, ``line_data``
     - staging, merge
     - The staged line, straight from the macro outputs to the transport register
   * - ``completion_valid``, ``completion_ready``, ``completion_data``
     - merge, event queue
     - A completion event, posted after the message's last line is accepted

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 0.943 ns
     - 10 ns
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - 10 ns

The ``ref_clk`` domain holds only the prescaler, which divides by 100 and sends
a level one ``ref_clk`` cycle wide. The ``clk`` side passes it through a
two-flop synchronizer and detects its rising edge with a history flop that
resets to 1.

Each reset is synchronized by three flops (``umh_reset_sync``). Ready registers
reset from the second stage and the logic from the third. The third stage of
the ``clk`` reset is kept in one copy for each unit, so that no single net
carries the reset across the die. In ``test_mode`` the
logic reset follows ``rst_n`` directly, so the tester controls it during
capture.

Both resets are asynchronous inputs, bounded in ``func`` by one core period
(943 ps, ``set_max_delay -ignore_clock_latency`` in the ports SDC) with hold
unchecked. The ``shift`` SDC reads the same ports SDC and then bounds them by
one shift period (10 ns), since in shift the tester drives them on the shift
clock and, through the bypass, ``rst_n`` reaches every reset pin directly.

Sizes and budgets
-----------------

The sizes and margins below are derived from the requirements, this plan and
the ASAP7 platform files. A measured figure names the run that made it.

Area and outline
~~~~~~~~~~~~~~~~

Macro sizes are taken from the platform LEF files.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2,793.0
     - 8
     - 22,344.0
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 4
     - 6,224.4
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 2
     - 2,809.0
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 8
     - 1,872.6
   * - All macros
     -
     -
     - 22
     - 33,250.0

The outline is fixed in ``flow/floorplan.tcl``. The bounding box is
342.90 x 304.56 um (104,434 um2), inside the die-area goal of the sign-off
limits (104,400 to 106,700 um2). The notch takes 35% of the width and 40% of
the height from the north-east corner, snapped to the site and row grid, so
the inside corner lies at (222.912, 182.790) um and the L covers 89,823 um2.
The core is inset 2.16 um from the die, and the rows stop 2.16 um short of
the notch, so the core of the L is 338.58 x 300.24 um less
117.83 x 119.61 um, or 87,562 um2.

Utilization counts cells, spares, taps, port buffers and macros over the
core of the L at the start of placement (``5_1_start.def``). At 50% they take
43,781 um2, of which the macros take 33,250 um2, which leaves 10,531 um2 for
the rest. The band of 49.5% to 50.5% moves that by 438 um2, about 4% of the
cell area, either way. The placement of RTL ``bb9b09a`` (``make place`` at
commit ``7db81ac``) starts at 49.93%.

.. list-table::
   :header-rows: 1

   * - Part of the box
     - Size (um)
     - Area (um2)
   * - North leg, west of the notch
     - 222.91 x 121.77
     - 27,144
   * - South band, full width
     - 342.90 x 182.79
     - 62,679
   * - Notch (removed)
     - 119.99 x 121.77
     - 14,611

The eight prefix macros in two rows of four measure 133 x 168 um. A 20 um
channel for each pair of columns, the two pairs 1.08 um apart back to back,
and a 4.56 um gap between the rows make the array 174.08 x 172.56 um. It is
51 um taller than the north leg, so it is placed against the west and north
edges (x from 2.16 to 176.24 um, y from 129.60 to 302.16 um) and reaches
53 um below the inside corner. That leaves a strip 46.7 um wide between the
array and the notch's east-facing edge for the header context column
(16.72 um, 10 um east of the array) and ingress, and a region of
174 x 127 um below the array for the merge, the rotator, events and
configuration.

Pins
~~~~

Every bit of every port in doc/interface.rst is one pin. Pins on the vertical
edges alternate between M4 and M6, and pins on the horizontal edges between
M5 and M7. M4 and M5 have a 48 nm pitch in the technology LEF, and M6 and M7
have 64 nm. The spans are those of ``flow/floorplan.tcl`` on the fixed
outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports
     - Pins
     - um per pin
     - Tracks per pin on each layer
   * - West, from 18 um to 2 um below the prefix array
     - 109.6
     - ``host_write_``, ``event_``
     - 636 + 66 = 702
     - 0.156
     - 6.5 (M4), 4.9 (M6)
   * - West, 4 to 16 um
     - 12.0
     - clocks, resets, test
     - 4 + 36 = 40
     - 0.300
     - 12.5 (M4), 9.4 (M6)
   * - Notch, east-facing edge
     - 117.8
     - ``match_message_``
     - 619
     - 0.190
     - 7.9 (M4), 6.0 (M6)
   * - Notch, north-facing edge
     - 116.0
     - ``match_receive_``, ``match_result_``
     - 194 + 27 = 221
     - 0.525
     - 21.8 (M5), 16.5 (M7)
   * - South, from 0.3 W to the east end
     - 238.0
     - ``net_read_``, ``net_response_``
     - 162 + 523 = 685
     - 0.347
     - 14.5 (M5), 10.9 (M7)

The block has 2,267 pins. The fakeram obstructions cover M1 to M4, so west
pins beside the prefix array could not leave on M4, and the host and event
pins share the edge below it. That edge and the notch's east-facing edge are
the tight ones, and with the pins alternating between two layers they still
keep about five tracks per pin on each. The header context column stands
20 um clear of the east-facing edge so that the message pins reach ingress
on M4.

Cycle counts
~~~~~~~~~~~~

Cycles are counted as in `Search pipeline`_ and in the testbench's figures. A
receive is accepted at edge 0, which ends cycle 0, and cycle n ends at edge n.
The scan sends row r to the key macros in cycle r + 1.

.. list-table:: Search
   :header-rows: 1

   * - Step
     - Row 0
     - Row 63
   * - Row address at the key macros
     - 1
     - 64
   * - Macro read
     - 2
     - 65
   * - Registered read data
     - 3
     - 66
   * - Eight masked compares, registered hit vector
     - 4
     - 67
   * - Oldest select, first stage
     - 5
     - 68
   * - Oldest select, second stage
     - 6
     - 69
   * - Result register, ``match_result_valid`` high
     - 7
     - 70

The result is due by cycle 72, so two cycles are spare. The winner's valid bit
clears at edge 69, with the result register. A receive that waits then takes
three registered steps before ``match_receive_ready`` can rise. The search
raises ``hold_headers`` at edge 70, ingress drops ``match_message_ready`` at
edge 71 and raises ``header_quiet`` at edge 72, and ``match_receive_ready`` is
set at edge 73, so the next receive is accepted at edge 74 at the earliest.
Keys queued during the search are written from cycle 70, one a cycle through
three stages, and ``match_receive_ready`` waits for the last write, so every
key after the first adds a cycle.

.. list-table:: Search spacing
   :header-rows: 1

   * - Keys queued at the result
     - Next receive accepted at edge
     - Searches a second
   * - 0 or 1
     - 74
     - 14.3 million
   * - 2
     - 75
     - 14.1 million
   * - 4
     - 77
     - 13.8 million
   * - 8
     - 81
     - 13.1 million

.. list-table:: Response flit
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Input register (flit taken from ``net_response``)
   * - 1
     - Staging write
   * - 2
     - Staging read (macro output)
   * - 3
     - Transport register
   * - 4
     - Rotator, first stage
   * - 5
     - Rotator, second stage
   * - 6
     - Host output queue, ``host_write_valid`` high

``host_write_valid`` is high in cycle 7, so a ready port takes the line at
edge 7, one cycle inside the bound of 8.

Timing
~~~~~~

A register-to-register path has 943 - 30 = 913 ps at SS. The flop figures are
read from the SS Liberty files at a 40 ps input and clock slew and a 2.88 fF
load. Every register is a scan flop, so the budgets use ``SDFHx1``.

.. list-table::
   :header-rows: 1

   * - Item
     - RVT
     - LVT
   * - ``SDFHx1`` clock to QN
     - 106 ps
     - 78 ps
   * - ``SDFHx1`` setup (D)
     - 33 ps
     - 25 ps
   * - ``DFFHQNx1`` clock to QN
     - 103 ps
     - 76 ps
   * - ``DFFHQNx1`` setup (D)
     - 17 ps
     - 11 ps

The macros have only a typical view, with 218 ps from clock to output and
50 ps of setup and hold. With the 10% derate these become 240 ps and 55 ps.
Gates at 1.5 fF (RVT, SS) take about 35 ps (``NAND2xp5``), 48 ps
(``NOR2xp33``), 50 ps (``XNOR2xp5``) and 53 ps (``AO22x1``).

Wire delay is an estimate from the platform's average signal wire RC
(32.3 ohm/um and 0.173 fF/um). The staging leg of the rotator is about 300 um,
or 9.7 kohm and 52 fF. Unbuffered it costs about 258 ps, and with the best repeaters (three ``BUFx12f``) about 243 ps. Half of
it (150 um) costs 66 ps behind the macro, whose model has no drive
resistance, and 124 ps behind one ``BUFx12f``. The budgets use the buffered
figure. Routed on M6 and M7 the whole leg would cost about 150 ps.

.. list-table:: Register-to-register budgets (estimates, RVT)
   :header-rows: 1

   * - Path
     - Delay
     - With OCV
     - Slack
   * - Search compare: receive register 106, fanout to the compares 80,
       ``XNOR2`` 50, mask 48, 48-bit zero detect in three levels 170,
       setup 33
     - 487 ps
     - 520 ps
     - 393 ps
   * - Key read: macro 240, wire 10, setup 33
     - 283 ps
     - 305 ps
     - 608 ps
   * - Staging read to transport register: macro 240, 150 um 124, setup 33
     - 397 ps
     - 425 ps
     - 488 ps
   * - Transport register to rotator: 106, 150 um 124, three mux levels 159,
       wire inside the rotator 30, setup 33
     - 452 ps
     - 483 ps
     - 430 ps
   * - Rotator select: shift register 106, three ``BUFx12f`` levels to 512
       muxes 165, three mux levels 159, wire 30, setup 33
     - 493 ps
     - 526 ps
     - 387 ps
   * - Staging leg without the transport register: macro 240, 300 um 243,
       three mux levels 159, wire 30, setup 33
     - 705 ps
     - 749 ps
     - 164 ps

The OCV column adds 5% of the data path and 10 ps for the clock paths that
launch and capture on different branches (5% of an assumed 200 ps insertion
delay). Every path in the plan keeps more than 380 ps at RVT. Without the
transport register the staging leg would keep only 164 ps on the least
certain estimate of all, because a 512-bit bus will not all get straight
tracks.

The macros' input hold is short at FF. An ``SDFHx1`` (RVT, FF) switches
51 ps after its clock, or 48 ps with the 5% early derate, against a derated
hold of 55 ps and 8 ps of uncertainty. That misses by 15 ps, so the macro
clock pins must be reached at least 15 ps before their drivers. Planning for
25 ps costs the macro input path 25 ps of its 700 ps of slack.

Port budgets are measured from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left in the block
     - Less 30 ps uncertainty
   * - Matching engine (``match_``)
     - 375 ps
     - 568 ps
     - 538 ps
   * - Network (``net_``)
     - 470 ps
     - 473 ps
     - 443 ps
   * - Host and events (``host_write_``, ``event_``)
     - 515 ps
     - 428 ps
     - 398 ps

An output register driving its pin through one buffer and 20 um of wire
takes about 210 ps, and an input pin reaching its register takes about
120 ps, so every port budget holds with more than 180 ps to spare. A ready
input is the exception. If ``host_write_ready`` drove the enables of the
output register, both rotator stages and the transport register (about 2,100
flops) directly, the path would need four buffer levels (224 ps), the enable
mux (53 ps), wire and setup, about 355 ps against 398 ps. Each ready input
must therefore land on at most five flops, none of them a data register,
counter or clock gate. ``host_write_ready`` loads the four read pointer
copies of the host output queue and ``host_write_valid``. ``event_ready``
loads ``event_valid`` and the four read pointer copies of the event buffer.
``net_read_ready`` loads only ``net_read_valid``.

The host write data, byte enables and address leave a 2:1 multiplexer of the
two queue lines rather than a register, and ``host_write_valid`` leaves its
own register. The event unit puts a two-entry output buffer behind its
four-entry completion queue and reply register, filled from registered state
whenever the buffer has room, so ``event_data`` leaves a 2:1 multiplexer of
the buffer's two entries in the same way, each 16 bits selected by their own
pointer copy. An event still reaches the port on the edge after it is chosen,
and the port takes one event a cycle while ``event_ready`` stays high.
Synthesis maps each multiplexer to a NOR2 and an AO21, so each host read
pointer copy drives about 300 inputs. The first estimate, for copies of 256
inputs each through a BUFx12f and 16 BUFx4f, gave 206 ps at SS from the
copy's clock edge through the multiplexer and a BUFx2 to the pin with LVT
cells and no wire, leaving 192 ps of the 398 ps budget for wire. On the
routed layout of ``1d8f9ff`` the wire took more than that.

IR drop
~~~~~~~

The limit is 2% of the supply on each rail at the typical corner. The TT
Liberty files give 0.7 V, so each of VDD and VSS may drop 14 mV.

.. list-table::
   :header-rows: 1

   * - Load
     - Basis
     - Power
   * - Prefix slots
     - 8 x 6 mW
     - 48 mW
   * - Header context
     - 2 x 4 mW
     - 8 mW
   * - Match keys
     - 4 x 3 mW
     - 12 mW
   * - Response staging
     - 8 x 1 mW
     - 8 mW
   * - Register clock pins (estimate)
     - 14,061 flops, 1 fJ a cycle from the ``SDFHx1`` TT tables, 1.06 GHz
     - 15 mW
   * - Clock tree (estimate)
     - taken equal to the register clock pins
     - 15 mW
   * - Wide buses (estimate)
     - 512 bits over 600 um of bus routes, a quarter rising each cycle
     - 7 mW
   * - Other logic (estimate)
     - 56,387 logic cells, 10% toggling, 1.5 fJ a toggle
     - 9 mW
   * - Total
     -
     - 122 mW

The flop and cell counts are sign-off's for route_v14 (``runs/signoff_v17.txt``).
The macros total 76 mW and the logic about 46 mW, so the block draws about
175 mA on each rail, 60% of it through the macros' M4 supply pins.

Sign-off's power check measured 200.8 mW on the sustained workload at TT on
route_v14, of which 165.6 mW is in the macros, and its static drop check read
1.308% on the worst rail (``runs/signoff_v17.txt``). Both are estimates on
the macros' typical views. The check adds each macro's figure from the
specification to its Liberty power, so a staging register file counts about
7 mW in place of the 1 mW above, and the staging band carries several times
the average current density.

The drop analysis feeds VDD and VSS at the block's supply pins, which lie on
the M8 and M9 mesh over the whole block. In the chip the block sits under the
bump array and takes its current from straight above, and pins spread over
the mesh model those bumps. Feeding at the block's edge would charge a lateral
drop across 343 um that the chip does not have. The 14 mV is the block's own
share. The drop from the bumps to the M9 pins belongs to the chip, because the
drops of the two levels add.

Spare cells
~~~~~~~~~~~

A spare cluster holds one cell of each kind below, in the RVT flavour, and a
``TIELOx1`` that ties every input. Cell sizes are taken from the RVT LEF.

.. list-table::
   :header-rows: 1

   * - Cell
     - Size (um)
     - Area (um2)
   * - ``NAND2x1``
     - 0.324 x 0.27
     - 0.087
   * - ``NOR2x1``
     - 0.324 x 0.27
     - 0.087
   * - ``INVx1``
     - 0.162 x 0.27
     - 0.044
   * - ``AO22x1``
     - 0.486 x 0.27
     - 0.131
   * - ``OA22x2`` (smallest OA22)
     - 0.540 x 0.27
     - 0.146
   * - ``XOR2x2``
     - 0.594 x 0.27
     - 0.160
   * - ``BUFx2``
     - 0.270 x 0.27
     - 0.073
   * - ``SDFHx1``
     - 1.350 x 0.27
     - 0.365
   * - ``TIELOx1``
     - 0.162 x 0.27
     - 0.044
   * - Cluster
     - 4.212 x 0.27
     - 1.137

The grid is planned at 2.2% of the cell area at global placement, so that
the port buffers, repair and the clusters added later bring the share to
about 2.5% and B1 leaves it inside 2% to 3%. For a cell area A and a row
area R, the grid has 0.022 A / 1.137 clusters at a pitch of
sqrt(1.137 R / 0.022 A). With A near 10,000 um2 and R near the core of the
L less the macros and their halos, about 47,000 um2, that is about 190
clusters at 16 um.

On a grid of pitch p the farthest point from a node is p away in Manhattan
distance and p / sqrt(2) away in Euclidean distance, so the 25 um rule allows
a pitch of 25 um (Manhattan) or 35 um (Euclidean). The spare-distance check
measures Manhattan distance between cell centres, because it is the larger of
the two. At 16 um the area share, not the distance, sets the number of
clusters. Grid points that fall on a macro, a halo or the notch find no row
and are dropped, which leaves narrow strips beside them uncovered, so a
second pass samples every row each 4 um and adds a cluster wherever no
cluster lies within 18 um. Every row site then lies within about 22 um of
every kind, inside the 25 um rule. The placement of RTL ``bb9b09a``
(``make place`` and ``make check-floorplan`` at commit ``7db81ac``) has a
worst reach of 18.0 um and a share of 2.85%.

The two B1 changes use 25 and 9 spare gates with two spare flops each (see
`Revision B1`_), under 0.1% of the cell area. The floorplan check counts only
free spares, a spare being free while its inputs are tied and its output
drives nothing, so the share it reports after B1 stays within 2% to 3%.

Floorplan
---------

The block is a rectangle die with the notch cut out of its rows, its
placement and every routing and cut layer, so the list-matching engine can
sit in the notch. ``flow/floorplan.tcl`` sets the outline of `Area and
outline`_. The width is a multiple of ten sites and the height of four rows.

Macros are found by their master and placed in name order. Only R0 and MY
are used, because the fakeram pins sit on the left edge on M4.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Prefix slots, 8 x ``fakeram7_256x256``
     - Two rows of four against the west and north edges. Columns 0 and 1
       face one 20 um channel and columns 2 and 3 another, back to back
       1.08 um apart. Bank b takes column b.
     - MY, R0, MY, R0
   * - Header context, 2 x ``fakeram_256x128``
     - One column 10 um east of the prefix array, level with its rows
     - MY (pins toward ingress and the message pins)
   * - Match keys, 4 x ``fakeram7_64x256``
     - Two columns at the east edge facing a 20 um channel, the upper row
       8.1 um below the notch
     - MY, R0
   * - Response staging, 8 x ``fakeregfile_64x64``
     - One row 12.96 um above the south edge at the south-east, in four
       facing pairs with a 10 um channel each
     - MY, R0

Every macro origin is snapped down to a multiple of eight rows (2.16 um)
above the core edge in y. Eight rows are the least common multiple of the
0.27 um row and the 48 nm M4 track pitch, and every macro pin is an M4 pin
60 nm above a multiple of 48 nm, so the pins then lie on the M4 tracks. The
router cannot reach pins that lie between tracks (DRT-0418, then DRT-0255),
so the floorplan stage and ``make check-floorplan`` both fail on any macro
pin off the tracks.

Rows are cut 2 um around every macro, which is also the halo of the macro
power grids. The 4.56 um gap between the two prefix rows holds no rows at
all, because no spare cluster fits there, and a buffer that repair put there
would be out of reach of every spare flop. Soft blockages cover the gap
between the key rows and the strip between the prefix array and the header
column, so the global placer leaves them to the buffers that repair adds
later.

Pins are placed by ``place_pin`` one interface at a time, spread evenly
along their edge and alternating between a lower and a higher layer. The
notch pins lie on its inner edges, inside the die box.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``match_message_``
     - Notch, east-facing edge
     - M4, M6
   * - ``match_receive_``, ``match_result_``
     - Notch, north-facing edge
     - M5, M7
   * - ``net_``
     - South, from 0.3 W to the east end
     - M5, M7
   * - ``host_write_``, ``event_``
     - West, from 18 um to 2 um below the prefix array
     - M4, M6
   * - Clocks, resets, ``test_mode``, ``scan_``
     - West, 4 to 16 um
     - M4, M6

Power grid
----------

``flow/pdn.tcl`` builds one grid for VDD and VSS. M1 and M2 rails follow the
rows. M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um
pitch) cover the logic, and each macro gets M5 straps at 2.7 um across its M4
supply pins. M7 straps (0.544 um, 21.6 um pitch) join M6 to the M8 mesh
(1.6 um, 10.8 um pitch) and the M9 mesh (1.6 um, 21.6 um pitch), which carry
the block's supply pins. M6 and M8 both run east to west, so the M7 straps are
needed to connect them. The cut pitches of 0.078 um (M6 to M7) and 0.114 um
(M8 to M9) keep pdngen's via arrays inside the deck's spacing.

Three local additions are placed from the macro boxes:

* One M6 pair is centred in the gap between the two prefix rows, where the
  macro halos leave no room for a regular pair. Without it pdngen fills the
  channel with 0.032 um M6 straps that no V5 fits (PDN-0110).
* The staging register files have their own macro grid with M5 at 1.35 um,
  an M7 pair centred over each one that has no regular pair within 2 um, and
  one more M5 pair in each channel between two facing staging macros.
  Sign-off counts about 7 mW for each of them, six to ten times the current
  density of the other macros (``runs/pdn_staging.rst``).
* M8 runs at half the pitch of M9, so that no M7 strap climbs more than
  5.4 um to reach it.

The core straps stop where the notch's obstruction starts, which is where
the notch pins lie. A pin on M6 that meets the end of an M6 pair is shorted
to it or too close for the router to reach, so after ``pdngen`` the stage
moves every signal port on a strap's layer that lies within 0.15 um of a
supply shape along its edge, one track at a time, to the nearest track that
keeps 0.15 um from the grid and one track pitch from the other ports on its
layer, and fails if any port is still within 0.15 um.

Every layer's obstruction over the notch is wider than 0.025 um, so a wire
must keep the wide-metal spacing (0.072 um on M4) from it. The router broke
that rule at one line end beside the notch in route_v16 and route_v17 (a
via's M4 landing 0.061 um from the notch, at the end of an M5 wire that ran
100 um along the east-facing edge), and no repair stage mended it. The
stage therefore draws a fence line of the layer's minimum width 0.1 um
inside each inner edge of the notch, on each signal layer that has no port
on that edge: M2, M3, M5 and M7 along the east-facing edge and M2, M3, M4
and M6 along the north-facing one. A narrow shape needs only the minimum
spacing, and no wire can pass into the gap behind the fence, so no signal
shape comes within 0.1 um plus the minimum spacing of the notch, while the
ports are reached on their own layers as before. A fence is cut 0.1 um
around the grid's shapes and ports on its layer, and the stage fails when a
fence crosses a placed cell or macro or when a layer gets no fence. At
``83275ed`` the stage draws eight lines, 121.9 um along the east-facing edge
and 120.1 um along the north-facing one, with no cut.

The core straps cover 4.4% of M5, 10.7% of M6 and 5.0% of M7 by width. The
stage fails when a supply pin has no net, when the gap is too narrow for its
pair or when ``check_power_grid`` finds an unconnected shape. `IR drop`_
gives the budget and the measured drop.

Scan and spares
---------------

``flow/scan.tcl`` swaps every ``DFFHQN`` for the ``SDFH`` of the same drive
and flavour and ties SE to ``scan_enable``. Synthesis infers clock gates for
register banks that share an enable (``ICGx1_ASAP7_75t_R``, eight flops or
more), and the scan stage joins their test enable to ``scan_enable`` as well,
so shift clocks every flop. Until the chains are stitched each SI reads its
own QN.

After global placement, ``flow/place.tcl`` stitches 16 chains of the ``clk``
flops and one of the ``ref_clk`` flops. Every scan pin lies at the south end
of the west edge, and a chain must start and end near its own pins, because
the path from the last flop to ``scan_out`` is timed in ``func`` with the
470 ps port budget. Each chain therefore takes as its first flop the free flop
nearest its ``scan_in`` pin, and as its last the free flop nearest its
``scan_out`` pin that is not a synchronizer's first stage. The remaining flops
of the domain are cut into equal wedges as seen from the scan pins. A chain
runs out along one half of its wedge and back along the other, in 8 um rings
that alternate direction, so the shift wires to its two ends stay short as
well. Chains invert, because ``SDFH`` has only QN.

Every port that switches gets a ``BUFx4`` placed at its pin before
legalization, on the inner side, so the port net keeps its name and stays
short. The clock ports are left to the clock tree, and inputs that drive
nothing get no buffer. After setup repair, any port that was left without its
buffer gets one again. The sign-off electrical check also asks for a buffer
at every port.

Spare clusters (`Spare cells`_) are added after global placement, before the
chains are stitched, on a square grid over the rows, empty rows included,
because repair later puts buffers there. A grid point that falls on a macro,
a halo or the notch moves up to half a pitch onto a row, or is dropped, and
the second pass then covers the strips that the grid missed. The spare flop
is clocked by ``clk`` and joins the chains. Spare gates are ``dont_touch``,
and spare flops are left free for the clock tree.

Clock tree and routing
----------------------

``flow/cts.tcl`` builds the trees of ``clk`` and ``ref_clk`` on the placed
design, with ``BUFx12`` in LVT for the root and every level. Clock wires are
estimated with the RC of M5 (19 ohm/um) instead of the platform's average of
51 ohm/um, because the tree is routed on M4 to M7.

Before the tree is built, every clock gate with more than 48 registers is
split into gates of at most 48, each placed at the centre of a cluster of
nearby registers found by cutting the group in halves along its longer
side. Synthesis gives one gate to each enable, up to 2,323 registers, and
the tree builder clocks such a gate as early as its own subtree is deep,
which its enable path loses.

The builder balances the gated subtrees against the ungated tree only
coarsely, so whole groups of registers arrive 50 ps to 100 ps early. After
the tree, every clock gate whose registers are early at SS gets ``BUFx12``
delay buffers at its clock pin, and then every leaf buffer whose registers
are still early gets them at its input, one buffer for each 27 ps below the
80th percentile of the register latencies. The port budgets count from the
mean register latency, and sign-off holds every register on a port path
within 5% of the period (47.15 ps) of it. A group that holds port registers
is therefore delayed by no more buffers than keep its latest port register
within 20 ps of the target. The stage reports the spread of the port
registers and moves none of them.

Macro clocks
~~~~~~~~~~~~

The 30 macro clock pins are taken off ``clk`` before the tree is built and
are given their own drivers afterwards. A macro clock pin loads 25 fF, as
much as 50 flops, so the macros cannot share a leaf net without slowing it.
Each macro gets one ``BUFx12`` beside its pin edge (the regfiles drive
``rclk`` and ``wclk`` from the same buffer), fed from an ungated tree net.
The common target is 37 ps before the mean register at FF on placed
estimates, which is the 25 ps of `Timing`_ and 12 ps for the clock wires'
growth from placed estimates to routed wires.

No clock wire towards a macro is longer than 40 um. A source farther away
feeds the buffer through ``BUFx12`` repeaters spaced along the path, across
first and then along the macro's pin edge, and each repeater counts as a
17 ps step towards the target. The stage measures the delay of each macro
buffer's own stage once, then picks for each macro the tree net whose
arrival, plus that stage and the steps that its distance and the target call
for, lands nearest the target for the least wire, and builds the chain.

Each macro's target is the earlier of the common target and its measured
arrival plus its inputs' worst hold slack at FF less a margin of 5 ps
(``MACRO_HOLD_MARGIN`` in ``flow/backend.mk``), kept from pass to pass, so
that no macro input needs a hold cell (design review finding B2). Chains are
rounded down a step, so that a macro never comes after its target. After the
chains are built the stage measures every macro's arrival, keeps the error of
each source that it has tried as that source's offset, and builds a macro
again while it is more than 1 ps after its target or more than a step before
it, in up to five passes. The least repeater count of a chain is set by its
length, so a far macro can stay a few ps after the common target while its
inputs still hold.

Repair and reports
~~~~~~~~~~~~~~~~~~

The chains are then ordered again under the tree (``flow/scan_order.tcl``).
Each chain keeps its two ends and runs through its flops group by group,
where a group is the flops on one leaf clock net, so that neighbours share
their clock arrival and their shift path needs no hold cell.

Once the tree is built the session sets ``clock_tree_built`` and reads the
functional SDC again, so that the port budgets count from the mean clock
arrival at the registers. Timing then uses two corners in one session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Macros
     - Checked
   * - ``slow``
     - SS Liberty, LVT, RVT and SLVT
     - Typical view, derated 10%
     - Setup
   * - ``fast``
     - FF Liberty, LVT, RVT and SLVT
     - Typical view, derated 10%
     - Hold

Setup is repaired at the slow corner in up to four rounds, each on the worst
tenth of the failing endpoints, until a round gains less than 5 ps and 5% of
the total. Hold is repaired at both corners with a margin of 10 ps, which
allows for the difference between the estimated wires and sign-off's
extracted ones, and with the RVT delay cells (``HB1xp67`` to ``HB4xp67``)
freed for that step alone. The stage writes ``6_1_tree.odb`` after the tree
and ``6_cts.odb`` after repair and legalization, and
``reports/cts_summary.txt`` gives the insertion delay and skew of each clock
at each corner, the mean arrival at the macros, the macro inputs that miss
hold, the hold buffer count and the slack before and after repair.

The tree's non-default rule doubles the spacing of clock wires. The stage
keeps that rule on M4 to M7, where the clock wires run, and sets M1 to M3 to
the layers' own spacing, because on those layers a clock net only reaches
its pins, and a double rule there makes a later detailed route mark the pin
access of clock nets that the routing stage had left clean. Every clock net
keeps the rule in every stage after the tree.

Routing
~~~~~~~

``flow/route.tcl`` first gives every tied input a tie cell of its own, since
synthesis ties 1,148 macro data inputs to one ``TIELO`` and one ``TIEHI``
cell and the router cannot complete a 635-pin tie net. The ``func`` case
analysis is lifted from ``scan_enable`` and ``test_mode`` for one
``repair_design``, so that their trunks are buffered as well. Every leaf
clock buffer whose farthest register lies more than 30 um away is moved to
its registers, and every register on a branch net of the tree more than
30 um from its driver is moved to the nearest leaf buffer on that net. This
is done before global routing, because buffers moved inside an incremental
global routing session stop the hold repair that follows (EST-0104).

The stage routes signals on M2 to M7 and clocks on M4 to M7. M1 carries only
cell pins and rails. Global routing keeps half of M2's tracks, which carry
the pin access of every cell, and a quarter of those of M3 to M7 for the
detailed router, and stops the stage on any overflow, with the congestion in
``reports/congestion.rpt``.

Repair on the global routes follows inside one incremental routing session:
up to three rounds of setup repair with the stopping rule of placement, two
rounds of upsizing the drivers of loads over the slew limit, then twice a
slew and load repair (``repair_design`` with 15% margins) followed by hold
repair at both corners with a 10 ps margin, and a last round of sizing for
setup. The slew repair comes before the hold repair because sizing speeds up
hold paths, and once more after it because a hold cell sits at the driver
and can drive a long wire. The new and resized cells are legalized as far as
100 um by 50 um away, as at placement, and their nets routed again. The
ASAP7 technology LEF has no antenna rules, so ``repair_antennas`` finds
nothing here.

The rows are filled with decap and filler cells of all three flavours before
detailed routing, because cells added after routing can break spacing to the
wires over them. The detailed router (``flow/detail_route.tcl``) runs up to
40 passes, or as many as ``ROUTE_END_ITER`` allows, and its violations are
counted from ``reports/route_drc.rpt``. The stage writes ``7_1_groute.odb``
after global routing and ``7_route.odb`` at the end. ``make global-route``
stops after the global route checkpoint, to judge a change before detailed
routing.

ECOs and finishing
~~~~~~~~~~~~~~~~~~

Two ECO stages follow on the routed layout, and neither moves a cell that
was placed before it.

``flow/eco_vt.tcl`` (``make eco-vt``) is the threshold-swap ECO. It reads
``7_route.odb``, extracts the routed wires with the platform's rules and
swaps cells between the L, R and SL flavours, which share footprint and
pins, so that no wire changes. Setup paths under +8 ps at SS get their cells
one step faster, from the endpoint back, where every path through the cell
keeps 5 ps of hold at FF. Hold paths under +5 ps at FF get theirs one step
slower where every path through the cell keeps 10 ps of setup at SS. Port
registers more than 40 ps from the mean register latency at SS get the
buffers above them, up to the first clock gate, swapped towards the mean
while the block's worst setup and hold hold, and the drivers of loads over
the slew limit at SS go one step faster. A swap that does not pay is undone.
Every swap is listed in ``reports/eco_vt_swaps.txt`` and the figures in
``reports/eco_vt_summary.txt``. The swaps that stand go to
``reports/eco_vt_masters.txt``, and ``flow/eco_vt_apply.tcl`` applies them
to ``7_route.odb`` in a session of its own and writes ``8_vt.odb``, because
the extraction rewrites the wires of its session's database and drops their
patches, and a GDS streamed from that database lacks shapes.

The repair ECO (``make eco-repair``) mends the design rules at every corner
and puts an ordinary delay cell in front of every endpoint that still misses
hold. ``flow/eco_extract.tcl`` extracts ``8_vt.odb`` in a session of its
own, for the same reason, and keeps only its SPEF. ``flow/eco_repair.tcl``
loads the typical views as a third corner beside SS and FF, because
sign-off judges the clock slew at the registers at TT, and reads that SPEF
into all three corners of the untouched ``8_vt.odb``. A clock pin over
57 ps at TT (the 60 ps limit less 3 ps for sign-off's own extraction) gets
its driver taken to SLVT, and then upsized if it is still over.
``repair_design`` then runs with 5% margins on slew and capacitance at all
three corners. The nets of the routing stage's markers are routed again
from their pins. When no cell is added or resized, no endpoint is under
5 ps of hold at FF or SS and no marker is left, the stage writes the layout
unchanged as ``8_repair.odb``. Otherwise each endpoint gets the smallest RVT delay cell (``HB1xp67`` to
``HB4xp67``) that brings it to 5 ps, kept only where the endpoint keeps
15 ps of setup at SS, and every endpoint left is reported. The new cells are
ordinary cells, so the spares stay free for B1. They are legalized with
every other cell locked, and the stage fails if a locked cell moves. The
rows are filled again, the changed nets alone lose their wires and are
routed again with an incremental global route under the routing stage's
settings, and the detailed router runs at most 10 passes. Where it stops on
DRT-1231 (a pin without access point), that pin's net is taken out as well
and the router runs again, four times at most. The pin is read from the
router's own output, because the error carries only its code. ``reports/eco_repair_summary.txt``
gives the cells added, the endpoints left, the nets changed, the clock nets
that keep the tree's rule, the overflow lines of the incremental global
route and the router's violations.

The repair ECO's clock pin search lists no pin in this OpenSTA:
``report_check_types -max_slew`` does not report a limit set by
``set_max_transition -clock_path``, and the stage counted no clock pin over
57 ps on route_v16, route_v17 and route_v18, while sign-off read 83.4 ps on
ten pins of route_v18 (runs/route_v18.rst). The fix ECO (``make eco-fix``)
therefore judges the register clock pins by their slew property in a
session of its own, ``flow/eco_fix_clock.tcl``, which loads the typical
views alone, because the property is the worst over the loaded corners.
``flow/eco_fix_extract.tcl`` extracts ``8_repair.odb`` for it, as the repair
ECO does. ``flow/eco_fix.tcl`` then mends two faults on the routed layout:

* A leaf clock net with a register clock pin over 57 ps at TT has its loads
  split in two clusters (seeded by the two loads farthest apart, five
  rounds). Clusters more than 20 um apart get a copy of the driver on the
  same input net for the smaller one, each driver placed at its cluster's
  centre; closer clusters only get the driver moved to the centre of all
  its loads.
* A cell that switches (spares, taps, fillers and decap left out) whose
  centre lies more than 8 um from every via between one of its rails and
  the straps moves to the nearest row, up to 12 rows up or down, where both
  rails have such a via within 8 um. The M5 straps stop short of the rails
  at the top and bottom of the key store's macro grid, so those two rails
  are fed from one end over about 40 um.

The moved and new cells are legalized with every other cell locked, the
rows are filled again, and their nets are routed again as in the repair
ECO, with the same DRT-1231 retries. Before the detailed route the stage
prints the slew of the pins that were over and the worst setup and hold on
an estimate from the global routes, which replaces every net's extraction
and so shows only the direction of the change. ``reports/eco_fix_summary.txt``
gives the figures. The grid's gap at the key store is left in
``flow/pdn.tcl`` for now; mending it there changes every stage from the
power grid on.

``flow/finish.tcl`` reads ``8_fix.odb``, checks that no site was left
empty, connects the supplies, writes ``final.odb``, ``final.def`` and
``final.v`` (without fill, decap and tap cells), and streams ``final.gds``
with KLayout from the platform's cell GDS files and layer map. The KLayout
technology file is written into the build folder with its LEF paths
relative to the DEF there, because a DEF streamed from another folder loses
its vias with only a warning. The fakeram and fakeregfile macros have no
layout, so their cells are empty in the GDS and are black boxes to the
decks.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``cts``
     - ``flow/cts.tcl``
     - ``6_1_tree.odb``, ``6_cts.odb``, ``reports/cts_summary.txt``,
       ``reports/cts_skew.txt``, ``reports/cts_setup_paths.txt``,
       ``reports/cts_hold_paths.txt``
   * - ``route``
     - ``flow/route.tcl``, ``flow/detail_route.tcl``
     - ``7_1_groute.odb``, ``7_route.odb``, ``route.guide``,
       ``reports/route_summary.txt``, ``reports/route_drc.rpt``
   * - ``eco-vt``
     - ``flow/eco_vt.tcl``, ``flow/eco_vt_apply.tcl``
     - ``8_vt.odb``, ``reports/eco_vt_summary.txt``,
       ``reports/eco_vt_swaps.txt``, ``reports/eco_vt_masters.txt``
   * - ``eco-repair``
     - ``flow/eco_extract.tcl``, ``flow/eco_repair.tcl``
     - ``8_repair.odb``, ``reports/eco_repair.spef``,
       ``reports/eco_repair_summary.txt``, ``reports/eco_repair_drc.rpt``
   * - ``eco-fix``
     - ``flow/eco_fix_extract.tcl``, ``flow/eco_fix_clock.tcl``,
       ``flow/eco_fix.tcl``
     - ``8_fix.odb``, ``reports/eco_fix.spef``,
       ``reports/eco_fix_clock_pins.txt``, ``reports/eco_fix_summary.txt``,
       ``reports/eco_fix_drc.rpt``
   * - ``finish``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``,
       ``reports/finish_summary.txt``

The rules are in ``flow/backend.mk``. They read ``place.odb`` from the same
build folder as the stages before them and take the FF Liberty files from the
platform, unzipped into ``lib/`` like the SS ones. ``make handoff``
(``flow/handoff.mk``) writes the hand-off views of the finished layout, which
doc/integration.rst describes, and ``flow/b1.mk`` builds revision B1 from it
(`Revision B1`_).

Flow
----

The flow is run by make from the project root. Each stage reads the
checkpoint of the stage before it and writes its own under
``build/larimar_umh/``. `Clock tree and routing`_ covers the stages after
placement.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``1_synth.v``, ``reports/synth_stat.txt``
   * - ``scan``
     - ``flow/scan.tcl``
     - ``2_scan.odb``, ``2_scan.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``3_floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``4_pdn.odb``
   * - ``place``
     - ``flow/place.tcl``
     - ``5_1_global.odb``, ``5_1_start.def``, ``5_2_repaired.odb``,
       ``place.odb``, ``place.def``, ``reports/place_summary.txt``,
       ``reports/place_paths.txt``, ``reports/place_units.txt``,
       ``reports/wide_nets.txt``, ``reports/scan_chains.txt``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - Pass or fail of each floorplan and scan rule

Repeatable stages
~~~~~~~~~~~~~~~~~

A stage gives the same result from the same inputs only at the same thread
count, so every stage has its count fixed in ``flow/flow.mk`` or
``flow/backend.mk``. Beside each checkpoint, an ``.inputs`` file records the
hashes of the stage's scripts and sources, ``CONTEXTS``, the thread count
and, for the tree, the macro hold margin. It is rewritten only when one of
them changes, so a checkout laid anew over a kept build folder reruns
nothing that is still valid.

.. list-table::
   :header-rows: 1

   * - Stages
     - Threads
   * - ``synth``, ``scan``, ``floorplan``, ``pdn``
     - 4
   * - ``place``, ``cts``, ``finish``
     - 8
   * - ``route``
     - 14
   * - ``eco-vt``, ``eco-repair``, ``eco-fix``
     - 12

``scripts/compare_builds.py`` compares ``1_synth.v``, ``2_scan.v``,
``5_1_start.def`` and ``place.def`` of two build folders, leaving out the
lines that carry a date or a version, and fails on the first difference.
Placement leaves out ``optimize_mirroring``, which flipped one cell
differently in two runs of the same inputs.

The RTL changes in the working tree while other work goes on, so a run that
is recorded is made from a snapshot of one commit. ``make place-snapshot
COMMIT=abc1234`` checks the commit out into its own worktree under
``build/wt_abc1234`` and runs ``make place`` there, with its own ``build/``.
Runs in ``runs/`` name the commit that they used.

Synthesis
~~~~~~~~~

Synthesis reads the RTL listed in ``design.json`` (the macro models in
``rtl/macros`` are left out, because the macros are black boxes from their
Liberty), maps flops to ``DFFHQNx1`` and ``DFFHQNx2`` only, and maps logic
with ABC at a 943 ps delay target from the SS Liberty files of LVT, RVT and
SLVT, with no adder map. Flops are renamed after their outputs before
mapping, so equivalence can pair them with the RTL's registers. Synthesis
takes ``CONTEXTS`` from the RTL unless make is given one (``make synth
CONTEXTS=8``).

Every OpenROAD stage reads the SS Liberty files of the three flavours and
the macros' views. Each stage stops with an error when a ``get_*`` in the
SDC matches nothing, when ``check_setup`` reports an unclocked register or
an unconstrained endpoint, when a macro is turned, overlaps another, lies
off the site grid, has a pin off the M4 tracks, lies outside the core or in
the notch, and when a supply pin is unconnected.

Placement
~~~~~~~~~

Placement is by wire length, followed by the spares, the ``scan_enable``
buffers, the chains, the port buffers, the wide-net trees, legalization,
``repair_design`` and setup repair at SS. Timing-driven global placement is
not used, because its first internal repair stalled for over 15 minutes in
the Steiner trees of the widest nets. ``scan_enable`` reaches every flop, so
it gets one ``BUFx4`` for each 20 um square of its loads.

Every other data net with 32 loads or more (clock, tie and ``scan_enable``
nets apart) gets a two-level tree before ``repair_design``. Its loads are
grouped by 20 um squares, each square split into strips of at most 32 loads
behind one ``BUFx4`` at their centre, and where more than 12 such buffers
result they are grouped again by 60 um squares, at most 16 a group, behind
a ``BUFx8``. Left to ``repair_design``, such a net is strung into a chain of
buffers in series, which sets the worst setup path. ``reports/wide_nets.txt``
lists each net with its buffers. The placement as it stands then is written
to ``5_1_start.def`` for the utilization rule.

Setup repair runs in rounds. Each round works on the worst tenth of the
failing endpoints, and repair stops when a round gains less than 5 ps of
worst slack and less than 5% of total negative slack, or after eight rounds.
One sizing pass over every failing endpoint follows. The ``-max_iterations``
option of ``repair_timing`` is not used, because it does not bound the
moves. Buffer removal is left off in every setup repair, because a removal
can hang the loads of several buffers on one driver spread over a whole
unit. Each round prints its slack and gain as ``PLACE repair round``.
``reports/place_units.txt`` counts the failing endpoints of each unit and
gives the worst path of each.

``make check-floorplan`` holds the placed design to the utilization on the
L at the start of placement (49.5% to 50.5% of ``5_1_start.def``), the notch
keep-out, pin sides and layers, macro orientation and pins on the M4 tracks,
the chains, the routing layers in the flow, the spare share (2% to 3%) and
reach (25 um, Manhattan) of free spares only, and the SLVT share (28%). A
spare is free while its inputs are tied and its output drives nothing but,
for a spare flop, its chain.
``make check-floorplan-case`` shows the check rejecting a placed L whose
only fault is a turned macro, one with a macro's pins off the tracks, and a
chain broken by a spare gate. Add ``--picture FILE`` to the check to draw
the placed L, as in ``runs/place.png``.

Verification
------------

The testbench ``tb/larimar_umh_tb.sv`` drives every port of ``larimar_umh`` as
the matching engine, the network and the host would, and checks the outputs
against its own scoreboard, written from doc/interface.rst. It keeps the store
in arrival order and predicts each search result from the linearization point,
keeps an image of every user buffer and checks each host line's address, byte
enables and bytes, and checks the read split, tags, completions, replies and
counters. Its initiators generate message bytes from the initiator, the read
handle and the offset, so the bench knows every byte of every message. The
reference model ``model/umh_model.py`` computes the same deliveries, and
``scripts/gen_cases.py`` writes them to ``tests/cases/align.txt``, which the
``align`` run reads and compares with the bench's own expectations.

The bench's network returns the first flit of a read 40 cycles after the
request is taken and one flit per cycle after that. A staging line reserved
when a read of 8 lines is issued is free again about 40 + 8 + 7 = 55 cycles
later, so at one flit per cycle 55 lines are in flight and the 64 lines cover
the round trip with 9 to spare.

The bench also plays the engine's side of the linearization point. A receive
that misses joins the bench's posted list in its result cycle. Before a header
is handed over, and in every cycle in which its first flit waits, the bench
checks it against that list and, on a match, withdraws it and pairs it with the
receive itself. The bench fails a run if a first flit that matches a posted
receive is accepted, or if a stored message is left beside a posted receive
that it matches when the run ends. It also fails a run if a first flit is
accepted while all 512 header entries are in use.

Run every test with ``scripts/run_bench.sh`` (or name some runs after it). It
builds the bench with Verilator into ``build/tb/`` (or into ``$BENCH_BUILD``),
runs each entry with ``+period_ns=0.943`` and prints each run's verdict and
time. Add ``+trace`` to a run to print every transfer. Run the model's own
tests with ``python3 -m pytest model``. They include the engine's hand-over
after a miss and the stamp quarter rule.

The first twelve runs below are the sign-off runs listed in ``design.json``.
They take seeds 1 to 11 in table order and seed 18 for ``test=read_races``,
and ``test=wrap`` (seed 12) is the long run. The last column names the rows
of doc/design_review.rst that each run covers.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding
   * - ``test=workload``
     - Messages of 4 to 8 KB at one flit per cycle, each matched by a receive
       posted as its header arrives, host port always ready. Prints the four
       figures.
     - O3, O4, T1, T2
   * - ``test=search``
     - Two equal receives back to back against two and against one message,
       oldest first, ignore masks and misses. Four match values churned
       through 64 entries, so that younger messages sit below older ones in
       the same row. A matching header offered in
       each of cycles 66 to 71 after a receive is accepted must either be taken
       before the result cycle and hit, or be paired by the engine after the
       miss. A header offered one cycle after a miss result goes to the
       engine, not to the store.
     - O1, O5, M1
   * - ``test=arrival``
     - A receive that hits a message while its stream pauses, and arrivals
       during a search against stored hits. A header that wins on arrival
       behind 40 others in the key queue, followed by 100 more headers, so that
       its entry is given to a new header while its index still waits. The old
       key must then miss and every new key hit. Then 256 messages that fill
       the prefix slots, four header-only messages read whole, and a store
       filled to 512 entries, in which a configuration read waits until a
       receive frees an entry. Every stored message is then matched, the last
       row included.
     - O2, M3, M4
   * - ``test=short``
     - One-flit messages with receives back to back. Prints the search rate and
       checks that no receive waits longer than 64 x 3 + 8 cycles.
     - O4
   * - ``test=align``
     - The 55 delivery cases of the model (offsets 0, 1, 16, 40 and 63, lengths
       0 to 320, truncation), then 24 long messages into misaligned buffers with
       every context interleaving on the network and the 8-cycle bound checked.
       Reads of 4 and 68 bytes. Then six messages that open every context
       while their reads are withheld, received in message order so that
       context 3 writes a buffer that crosses a 2 MB boundary, context 4 reads
       a remainder past offset 524,288 and context 5 makes reads of 4 and
       68 bytes. Last, 16 messages of 256 bytes, received back to back into
       buffers at offsets 1, 16, 40 and 63 while two 60,000-byte messages
       fill the response stream. Each prefix must reach the host within
       200 cycles of its result, and at least 12 results must come before
       the long messages end.
     - O3, T1
   * - ``test=reorder``
     - Reads of one context returned in any order (a 1,000-byte message into a
       buffer at line offset 16, ``burst_lines`` 2 and 8) and read errors.
     - R2
   * - ``test=timeout``
     - A timeout with a read withheld and later flits staged, the withheld flits
       in the closed period, unknown and closed tags, a stale flit after the
       context is reopened, ``DROPPED`` and ``TIMEOUTS``. Then context 2 times
       out twice with no other timeout between, each time as the third of
       three contexts opened together. Last, context 0 times out behind seven
       completions that fill the event path while the event port is held,
       so that it closes only after its 16 ticks. ``TIMEOUT`` is then 0 and
       the other five contexts are open. A receive waiting for a context must
       get one within 200 cycles after the event port is released.
     - L2
   * - ``test=reset_clk``
     - ``rst_n`` in mid-traffic with every staging line reserved, both match
       ports held valid across the reset, response flits during and after it,
       and the 16,384-cycle read blackout. A configuration read before the
       reset leaves the reply queue off its first place.
     - L1, L2, R1
   * - ``test=reset_ref``
     - ``ref_rst_n`` just after the tick before a timeout while other traffic
       runs. The timeout must come one tick after the reset ends, not at once.
       The same is repeated with ``test_mode`` high and the release at the
       same ``ref_clk`` phase. The timeout must then come 15 to 45 ns sooner,
       because the prescaler leaves reset with ``ref_rst_n`` instead of three
       ``ref_clk`` edges later.
     - L1, L4, R1
   * - ``test=config``
     - Every register, reset values, writes to read-only and unknown addresses,
       a reserved packet kind, replies in packet order, packets while the event
       queue is backed up, completions while the event port is held, and
       ``burst_lines`` written while reads are open.
     - T3
   * - ``test=backpressure``
     - Random traffic with the host, event and read ports ready about half of
       the time and gaps on the message stream, then 16 long messages on every
       context into a host port ready 30% of the time.
     -
   * - ``test=read_races``
     - Three phases, each from its own reset and with its own verdict. Phase 1
       receives a 1,792-byte message into a line-aligned buffer with
       ``burst_lines`` 2 and answers read 0 after 3,000 cycles and every
       other read after 4 cycles, so no read number may be used again while
       its read is open. Phase 2 sets ``TIMEOUT`` to 1, matches a message of
       1,500 to 3,000 bytes into a buffer whose byte 256 lies 30 bytes into a
       line, and holds ``net_read_ready`` low for 3 us from the cycle after
       read 0 is taken. The receive must complete with status 0. Phase 3 sets
       ``TIMEOUT`` to 1 and has the one error flit of a 298-byte message
       taken at each cycle from 8 before the first ``clk`` edge that samples
       a tick onwards, until three completions in a row have status 3.
       ``TIMEOUTS`` must count exactly the completions with status 3.
     - R2, M5, M6
   * - ``test=wrap``
     - Long run, outside sign-off. 16,383 messages, then a message at stamp
       0x3fff, then 49,151 younger messages, with younger matches of it at
       the start of quarters 1, 2 and 3 and at stamp 0xfffe. The next header
       must wait, and the message at 0x3fff must win over every younger match.
     - M2

The bench takes the read number of the first read after a context is opened
as 0, and expects each later read of that opening to count up by one modulo 4.
A context can be opened again while the completion of its previous receive
still waits in the event queue, so the bench leaves out its check that a
context has one owner in the case of the ``timeout`` run that holds
completions on purpose.
It accepts a read shorter than ``burst_lines`` lines, because the split
allows it, and a timeout between ``TIMEOUT`` - 1 and ``TIMEOUT`` + 2 ticks after
the context's last flit, because ticks and the context's timer are not aligned.
The bench fails a run when a read of a message is offered on ``net_read``
after the message's completion. In phase 3 of ``read_races`` a completion
may carry status 3 in place of the expected status, because that phase
races the flit against the timeout.
The 8-cycle response bound is judged only in runs whose host port is always
ready, because lines left waiting by a stall delay later flits. Counter reads
taken while traffic moves are checked against the events within
120 cycles of the packet and its reply, and exactly once the design is quiet.
Scan and four-state simulation are not covered by this bench. Two own
checks run on a gate-level netlist instead, the placed one in CI and
``final.v`` in ``make final-checks``:

- ``make scan-sim`` (``scripts/scan_shift.py``) builds the netlist in
  Verilator with simplified copies of the kit's cell models (the logic word
  for word, the flop and latch tables as plain processes), shifts position
  codes, a random load, walking bits and a flush through all 17 chains in
  shift mode, and reads every flop against the chain order that
  ``flow/place.tcl`` writes to ``reports/scan_chains.txt``. ``make
  scan-sim-case`` cuts one chain and swaps two flops of another, and each
  must fail on its own chain.
- ``make xsim`` (``scripts/xsim.py``) runs the RTL and the netlist in Icarus
  from all-unknown flops, holds both resets for 100 cycles, idles 300 cycles
  with the sinks not ready and 100 with them ready, and fails on any of the
  six control outputs that is unknown or wrong during and after reset.
  Icarus rejects the whole-array assignments of ``rank_q`` and ``older_q``
  in ``umh_search.sv``, so the check simulates a run-time copy with those
  two lines written element by element, and says so. ``make xsim-case``
  removes the reset of ``event_valid`` and must fail on it.

The ``wrap`` run needs 65,536 searches, about 5.5 million cycles and about
2 minutes (122 s at commit ``9b893dd``), so it is left out of the sign-off
runs, whose total must stay under 40 seconds. Run it with ``scripts/run_bench.sh --long``. Sign-off therefore
never reaches the third and fourth stamp quarters, and the mutants of the
quarter rotation survive it.

The directed cases above were added for the survivors that an input can
reach. On the RTL of ``bb9b09a`` with the testbench of ``5b7468f``, ``signoff
run signoff/larimar_umh.toml --only lock,design,bench,coverage,mutants``
catches 29 of the 30 mutants drawn over all modules and all 20 in control
logic. The mutants in the table below have survived the sign-off runs, the
first in the sign-off run of route_v14 (``runs/signoff_v17.txt``) and the
second in the first draw, at ``9b893dd``.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no sign-off run catches it
   * - ``umh_search.sv``, ``reference_quarter``
     - Bit 1 stuck at 0
     - Only stamps in quarters 2 and 3 tell it apart, and the stamp counter
       reaches them only after 32,768 stored messages. The ``wrap`` run
       catches it (it fails with 10 errors).
   * - ``umh_search.sv``, ``compare_valid``
     - Reset value 1 instead of 0
     - The flag can only pass on hits of the row register, whose valid bits
       are cleared from the second edge of any reset. Every reset lasts at
       least three cycles, so no hit is ever seen.

The last case of ``test=align`` was added for ``flush_item`` stuck at 0 in
``prefix_entered`` of ``umh_merge.sv``. A carry line that enters on a paid
cycle then leaves the paid count one high, and while prefix jobs follow one
another the error adds up, so the merge stops asking for empty cycles. A
prefix then waits for the long messages to end. On the RTL every prefix of
the case is written within 125 cycles of its result, which is one round
trip to the first paid cycle, about 9 cycles for each later line, and the
job ahead of it. With the mutant one waits 1,179 cycles.

Ingress must hold a first flit when the counter stands at the last stamp of
a quarter before a live one, or one stamp earlier when a first flit can be
taken at the same edge. The model's ``StampCounter`` states the rule. Before
commit ``6367f04`` the quarter check in ``umh_ingress`` tested the counter
one stamp late. The ``wrap`` run then failed, because ingress accepted the
header that took stamp 0xffff, the counter entered quarter 0 while it still
held the entry at 0x3fff, and the next search returned the match at 0x4000.
The run passes on the current RTL.

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the matching protocol at the
smallest size at which requests collide. ``make model`` runs
``model/murphi/run.sh``, which builds each model with rumur, compiles the
verifier with ``cc -O2 -mcx16`` and runs it on two threads, outside CI. The
script then builds each model once for every seeded fault (the ``FAULT``
constant) and fails unless the checker reports that fault, so you can see
every check fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``umh_messages.m``
     - 2 messages, 2 receives, 2 entries, 1 prefix slot, 2 contexts, 2 staging lines
     - 3,205,467
     - 35 to 86 s
   * - ``umh_search_pipeline.m``
     - 4 entries in 2 rows of one key word, key queue of 2, stamps modulo 4
     - 2,395,937
     - 87 to 97 s

Message model
~~~~~~~~~~~~~

Each rule is one message or step. The model holds the matching engine with
its own posted list, ingress with entries, slots and a key queue, the search
with its compare on arrival and its result, the match path, read contexts
with tagged reads (context, read number, generation), staging lines, a network
that returns reads in any order and flits of one read in order, timeouts with
quarantine, and a reset of each domain. A message is a sequence of units, and
every flit carries its message and unit, so a host line can be checked against
the message it should hold.

It checks that an entry, slot, staging line and context has one owner, that a
receive takes one message and a message completes one receive, that each flit
lands in a line reserved for its own read, that host lines of a receive are
written in order with its message's units, the MPI order in both directions (no
receive takes a younger matching message while an older one is pending, and no
message goes to a younger receive while an older matching one is pending), that
no posted receive is left beside a stored message that it matches, and that the
system can always return to quiet. A state with no enabled rule is an error.

The following was decided for the model:

* Units stand for lines. Byte alignment, the rotator, truncation and read
  errors are left out, and the testbench covers them.
* A message's arrival number serves as its stamp. Wrap is checked in the
  pipeline model.
* A match with no remainder also takes a context, which only narrows the
  interleavings.
* A context has two read numbers instead of four, and a burst is one line,
  so a remainder of two lines makes two reads that can return out of order.
* The network's response lifetime is modelled as the drain of a context's
  reads. The quarantine ends, and reads start after a ``clk`` reset, only
  once no earlier read is in flight.
* A ``clk`` reset loses every message and receive that the block holds. The
  engine drops a packet that the reset cut short and presents a receive that
  had no result again. A ``ref_clk`` reset only stops timeouts, because
  timeouts can fire at any step anyway.
* A full store with no receive to come is quiet. The engine's stream, which
  also carries configuration packets, then stays held.

With the quarantine and the reset hold in place, the generation check never
drops a flit in the model, so it is a second guard.

Pipeline model
~~~~~~~~~~~~~~

Each rule is one ``clk`` edge, and the inputs of the cycle (a one-flit message
of either class, a new receive, the merge taking the descriptor) are chosen
freely. The model follows ``umh_search`` and the search side of ``umh_ingress``
register by register. It holds the key words, the valid flops, the key address
register, the macro output, the registered row with its sampled valid bits, the
registered hits and ranks, the row winner and the running winner, the first
arrival hit, the skip register, the key queue and the two writer stages, the
header context macros with their read pipeline, the descriptor states, and on
the ingress side the input register, the entry allocator and its credits, the
key queue credits, the stamp counter with its per-quarter counts, and the ready,
hold, closing and quiet registers. Two entries share a key word and a header
context address, so one context read gives the writer both keys. The result is
loaded five phases after the last row address (phase 69 for 64 rows) and first
flits are held off in the two phases before it.

It checks that each result is exactly the oldest match among the entries live
at acceptance and the headers accepted before the result cycle, that no entry
is returned twice, that every valid flop belongs to a live, unmatched entry
whose key is in the key store (so an arrival winner never becomes visible),
that the scan compares only keys that match their entry, that the descriptor
reads its own entry's header context, that ages follow arrival order across
the stamp wrap, and that a waiting receive is always accepted, within
``RESULT_PHASE + QUEUE + 8`` counted cycles (17). Cycles in which the previous
match waits for the merge are not counted. At full size the same terms give
69 + 64 + 8 = 141 cycles, inside the stated 200.

The following was decided for the model:

* A row is one key word of two entries instead of four words of two, so the
  pairwise rank compares of a row reduce to one.
* Messages are one flit, and configuration packets are left out. The prefix
  completion query is busy only while the winner is in the decode stage or its
  header context write is pending, because longer prefix writes only delay
  the descriptor, whose cycles the wait bound does not count.
* Stamps are cut to modulo 4 with quarters of one stamp. A first form of the
  model with modulo 8, quarters of two stamps and a free prefix wait passed 25
  million states without finishing in ten minutes.
* Keys of entries that no valid flop exposes, and idle pipeline registers, are
  left undefined, so reading one is reported as an error.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Rule it broke
     - Decision
   * - A header is accepted in the cycle before the result, while the receive
       has no stored hit. Its compare comes one cycle later, after the result
       has missed, and the engine owes no check for it.
     - Linearization point
     - Ingress takes no first flit in the last two cycles before the result
       (68 and 69), because a header is compared in the decode stage, one
       cycle after its first flit.
   * - The stamp counter sits on the last stamp of a quarter and a header takes
       it. The counter moves into the next quarter, which still holds an old
       entry, and that entry looks youngest.
     - Ages follow arrival order
     - The header that would move the counter waits while the next quarter
       holds live entries. A receive captures the counter's quarter, so the
       counter itself must never sit in a live quarter, not only the stamps
       that headers take. The RTL checked one stamp late until commit
       ``6367f04`` and now follows this rule.
   * - An arrival winner's index waits in the key queue. The merge takes the
       match, the entry is freed and given to a new header, which pushes the
       same index again.
     - A valid key belongs to its entry
     - Allowed. Every key write rebuilds both keys of its word from the header
       context, and the skip register keeps the valid bit clear for the first
       pop of the arrival winner's index only, so the second pop writes the new
       key and sets the bit. With 4 entries the model cannot reach the case,
       because every other entry then waits ahead in the queue and no header
       can delay the writer. ``test=arrival`` covers it.
   * - The store is full and no receive will match. The next header, and every
       configuration packet behind it, waits for good.
     - Return to quiet
     - Accepted as specified. Software must post a receive to read registers.

Seeded faults, each reported by the checker in under 4 s:

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Reported as
   * - pipeline 1
     - First flits taken in the cycle before the result (held off in phase 68
       only)
     - a header compared by nobody
   * - pipeline 2
     - The winner's valid bit clears only when the merge takes it, and the
       next receive does not wait for the descriptor
     - a valid flop of a matched entry
   * - pipeline 3
     - The key writer sets the valid bit of an arrival winner
     - a valid flop of a matched entry
   * - pipeline 4
     - The counter enters a quarter that still holds a live entry (only a
       header that would take the quarter's first stamp waits)
     - ages out of arrival order
   * - pipeline 5
     - First flits held off in the cycle before the result only, as the
       earlier single hold cycle did
     - a header compared by nobody
   * - messages 1
     - The engine hands over a held header without checking it again
     - a posted receive beside a stored match
   * - messages 2
     - The tag has no read number
     - a flit in the line of another read
   * - messages 3
     - Reads start at once after a ``clk`` reset
     - a flit in the line of another read
   * - messages 4
     - The key writer sets the valid bit of an arrival winner
     - a valid key of a taken message

Pipeline fault 4 is the quarter check that the RTL had before commit
``6367f04``, which let the counter enter a live quarter. The RTL was fixed in
that commit, and the long ``wrap`` run now passes. The fault stays in the
seeded list, so every model run still shows that the check catches it.

Revision B1
-----------

B1 is A0's final layout with two logic changes made in spare cells, metal and
vias. doc/interface.rst gives the rules that you can observe. No cell is added,
moved or removed, the clock tree is untouched, and each change uses at most 30
spare cells. Every spare cell that an edit takes counts toward that limit,
spare flops included, because the flops come from the same clusters as the
gates and are lost to later changes just the same.

Read admission
~~~~~~~~~~~~~~

A0 registers ``admit`` from the compare ``free_lines - pending_left >= 8``
(the count L of doc/interface.rst). B1 changes the D input of that flop to
``L >= 8 | (L[2] & burst_lines <= 4)``, which equals ``L >= 8 | (L >= 4 &
burst_lines <= 4)`` because L is never negative. A0 keeps L as a net of its
own (``u_read_engine.lines_after``, with the keep attribute), and the edit
taps its bits 0 to 2 by name. The reset of ``admit`` sits in A0's gate on its
D input, so the new term takes the read engine's reset, which A0 also keeps
as a net (``reset[4]``), through an INV and a NOR2. Since the flop and its
inputs stay where they are, this part adds no long path.

The exemption for receiving contexts needs two spare flops, loaded every cycle
with ``lines_fit``, which is ``L[1:0]`` held at 3 from 4 lines up
(``L[1:0] | {2{L >= 8 | L[2]}}``). In the commit cycle it forms

``(|(pick_select & ~reads_open_zero)) & n[3:2] == 0 & n[1:0] <= lines_fit``

where ``reads_open_zero`` is each context's ``reads_open == 0`` net and n is
the picked read's size (the D input of ``reserve_flits``, driven from A0's
``pick_flits`` register). Below 4 lines
``lines_fit`` is L itself, and from 4 lines up every read of up to 3 lines
fits, so the compare gives n <= L. The term is ORed with ``admit`` where the
commit gate reads it: the input of the commit's OR gate that took the QN of
``admit`` moves to an AO22 that forms ``~admit & ~exempt``. Eligibility
already requires the picked context to be open and not timed out, so the OR
over ``pick_select`` gives exactly ``context_receiving`` of the pick. The RTL
computes ``context_receiving`` as a signal of its own, but the netlist keeps
no net for it, because synthesis merges it into each context's timeout logic.
A0 therefore keeps each context's ``reads_open == 0`` as a net of its own
(``u_read_engine.reads_open_zero``, with the keep attribute), and the edit taps
it by name. The RTL keeps four ``reads_open`` flops for each context, one for
each read number, and synthesis is free to form the net from them in any
gates.

.. list-table:: Spare gates, read admission (``CONTEXTS`` = 6)
   :header-rows: 1

   * - Part
     - Gates
   * - ``burst_lines <= 4``
     - 2
   * - Bit 2 of L with the reset, and the new ``admit`` input
     - 3
   * - ``lines_fit`` for the spare flops
     - 3
   * - n <= 3 and ``n[1:0] <= lines_fit``
     - 6
   * - Receiving state of the pick
     - 4
   * - OR into the commit
     - 2
   * - Total
     - 20, and 2 spare flops, 22 spare cells

The exemption is the one part of B1 on the commit path, because it depends on
the pick of the commit cycle. Its longest path in ``eco/b1_edits.tcl`` has
five spare gates. It starts at the picked read's size (the D inputs of
``reserve_flits``, driven from A0's ``pick_flits`` register) and runs through
``under_1`` (NAND2), ``read_fits`` (AO22), ``short_fit_n`` (NAND2),
``exempt_n`` (AO22) and ``admit_or_exempt_n`` (AO22) to the commit's OR
input that took the QN of ``admit``. The path from the ``pick_select`` flops
has four (``idle_01``, ``idle_0123``, ``exempt_n`` and ``admit_or_exempt_n``).

A0 registers the picked read's size for this path. On route_v14, the layout
of ``b8547fc``, before that register, ``openroad -exit
flow/b1_commit_paths.tcl`` (commit ``45f77c9``) with the SS extraction of its
sign-off run (runs/signoff_v17.txt) found the OR5 input required by
1025.9 ps at SS (the QN of ``admit`` arrives at 661.4 ps, +364.5 ps), while
the read size behind A0's multiplexer on the pick arrived at 1020.2 to
1033.4 ps. The five gates take 290 to 350 ps in the SS Liberty tables at the
spare distances of ``make b1-connect`` on the stand-in of route_v14
(runs/b1_eco_standin.rst), so no choice of spares could close that path. The
size now comes from ``pick_flits``, a register loaded beside the pick, and
the path starts at its clock-to-output. On route_v18, the signed-off layout
of ``1129fab``'s RTL, ``flow/b1_commit_paths.tcl`` with the SS extraction
of its sign-off (runs/signoff_v23.txt) gives the OR5 input that the
exemption takes over +280.1 ps at SS (the QN of ``admit`` reaches it at
595.0 ps, so the input is required by about 875 ps), and the D inputs of
``reserve_flits``, where the spare chain starts, see the read size at 735.0
to 754.0 ps, because the routing stage put a hold cell (``hold6860``,
HB4xp67, 119.6 ps) behind ``pick_flits[1]``. That leaves 120 to 140 ps for
five spare gates that take 290 to 350 ps in the SS tables, so on this A0
the B1 commit path is expected to miss setup at SS by roughly 150 to
230 ps; B1's own sign-off judges it.

The exemption is a requirement, so it stays in the edit list and
doc/interface.rst keeps its third rule whatever B1's sign-off finds. If the
commit path misses setup, the miss is an open item of B1, listed in
signoff/pending and the README with its slack until a change closes it.

Header-only flag
~~~~~~~~~~~~~~~~

The flag is a spare flop in a cluster beside ``umh_config``. It holds the flag
inverted (``header_only_none``), so its D input is ``reset |
~(count_header_only | (header_only_seen & ~clear))``, a NAND2 and an AO22 from
the flop's QN, with ``reset`` the logic reset of ``umh_config`` (``reset[3]``)
and ``clear = config_write & address == 3 & config_header[63]``. A0 keeps
``config_write`` (``config_valid & is_write``) and the decodes of address 0
and address 3 (``address_identifier``, ``address_status``) as nets of their
own, which the edit taps by name; the clear takes a NAND2 and an AO22.
``count_header_only`` is the registered event that also counts
``HEADER_ONLY``, so the flag and the counter change at the same edge.

A0's netlist has no flop for ``config_header[63]``, because nothing in A0
reads that bit. A second spare flop therefore loads header bit 63 from the
ingress input register in every cycle, and the RTL patch loads
``config_header[63]`` in every cycle to match. The clear reads it only in the
cycle after ``config_first``, when it holds the bit of the configuration
packet.

A0 keeps the reply value (``u_config.value``) as a net of its own. Bit 31,
the net that loads ``reply_entry[*][41]``, is ORed with the AND of ``address
== 3`` and the flag's next state in an AO22, after an INV that gives the next
state's true polarity, so a reply carries the flag after the access. ``ID``
changes from 0x554D4841 to 0x554D4842 on ``value[1:0]`` when the address is
0: bit 0 is ANDed with the inverted decode (an INV and an OA22) and bit 1 ORed
with the decode (an AO22). Each of the three spares reads its bit and takes
over every load of that bit's net.

.. list-table:: Spare gates, header-only flag
   :header-rows: 1

   * - Part
     - Gates
   * - Clear
     - 2
   * - Flag next state
     - 2
   * - Reply bit 31
     - 2
   * - ``ID`` bits 1:0
     - 3
   * - Total
     - 9, and 2 spare flops, 11 spare cells

These counts are those of the edit list ``eco/b1_edits.tcl``. It taps A0
only at register pins and at the nets that A0 keeps for it, so a new
synthesis of A0 does not move its taps; the one gate that it finds by kind is
the commit's OR gate on the QN of ``admit``. ``make b1-connect`` on a
placement of commit ``1129fab`` finds every tap and connects 22 and 11 spare
cells. ``make b1-connect-equiv`` then runs sign-off's equiv check on the
connected netlist against B1's synthesis, and it passes. ``scripts/b1_spares.py``
on that placement's DEF and ``connected.def`` counts the same cells and
passes. That layout was connected only, not routed.

Build and sign-off
~~~~~~~~~~~~~~~~~~

A0's RTL, scripts and database stay as they are, so ``make`` still rebuilds
A0. The B1 changes to the RTL and to the testbench are the patches
``eco/b1_rtl.patch`` and ``eco/b1_tb.patch``. ``make b1-rtl`` copies ``rtl/``
and ``tb/`` to ``build/b1/``, applies the patches there and writes
``build/b1/design.json``, the design description of the copy. ``make
b1-patch-check`` checks that both patches apply to the checkout. ``make
b1-synth`` synthesizes the copy with ``flow/synth.tcl`` into
``build/b1/synth/`` and lists the units whose cell count differs from A0's
``make synth-units`` report. The patched RTL writes each new term as the spare
cells form it, so the equivalence check can match it gate for gate.

The ECO (``make b1-eco``, ``flow/b1_eco.tcl``) runs on
``build/larimar_umh/final.odb``. The edit list finds each A0 net that it taps
by query: a register's pin by the register's RTL name, a named net, or the
output of the one cell of a kind that takes given nets. A query that finds no
net or more than one stops the stage. Each edit then gives a spare kind and
the nets on its pins. The script takes the free spare of that kind nearest to
the cells that the gate connects to, so spares that A0's own ECOs used are
never taken. It passes over a spare that is the last free one of its kind
within 25 um of some logic cell, so every spare kind stays within reach of
every logic cell after B1, as the spare rule of A0 asks. The edit report
(``reports/b1_eco_edits.txt``) lists, for each gate, the spare taken, its
distance from the gate's target and the nearer spares passed over. It moves
only pins and names each new net
``b1_<change>_<gate>``. It takes out the wires of every net that gains or
loses a pin and routes those nets again on M2 to M7, with an incremental
global route and a detailed route that retries on DRT-1231 as
``flow/eco_repair.tcl`` does. The clock nets keep their non-default rules. The
stage stops if a cell is added, moved or resized or a clock net loses its
rule, and writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/b1/larimar_umh/``. Its detailed route takes about 35 GB and 15 to 25
minutes on 4 threads. ``make b1-connect`` stops after the connections and
writes ``connected.v``, so you can judge the edits before routing.

``make b1-final-checks`` runs A0's own floorplan check
(``scripts/check_floorplan.py``) on B1's final DEF, with utilization taken
from A0's start of placement because B1 places no cell. Its spare rules count
only free spares, so on B1 they give the share and the reach of each kind
that remain for later changes. The target then runs ``make b1-spares``, and
``make b1-signoff`` runs it after sign-off.

``make b1-spares`` (``scripts/b1_spares.py``) compares A0's and B1's final
DEF. It lists the spare cells of each change, a spare belonging to the change
whose new nets it touches. Clock, scan-enable and scan-in pins are left out of
that test, because spare flops of both changes share a clock net and a chain.
It fails when a change uses more than 30 spare
cells or other kinds than its edits list, when a cell is added, removed, moved
or resized, when a pin is rewired to any net but a change's own, and when a
net whose pins did not change has other wires. ``make b1-spares-case`` shows
it passing a good layout, in which each change takes a spare flop on one
clock net and scan chain, and failing on a moved, an added, an over-budget
and a rerouted layout.

B1 is signed off with ``signoff/larimar_umh_b1.toml``, which includes the same
limits file as A0 and takes A0's modes and constraints. Its ``[frozen]`` table
starts from A0's final database and keeps ports, placement, base layers,
clock tree, pins, pin order and outline, and the supply mesh layers M8, V8
and M9, so any added, moved or removed cell, any change to a clock sink, and
any difference in the layers through contact fails. Its goals hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at
0. Equivalence is proved between B1's netlist and the synthesized patched
RTL. Every testbench run of ``scripts/run_bench_b1.sh`` takes
``+revision=b1``. B1's five own cases run as two entries,
``test=admission,receiving,contexts`` and ``test=flag,reset_flag``, and each
case starts from its own reset and has its own verdict. A design description
holds at most 12 runs, and sign-off's bench check runs only those, so B1's
description holds these two entries and ten of A0's twelve runs, reorder and
read_races among them. Only search and short, which issue no read and store
no message header-only, stand in the configuration's extra bench, which
coverage and mutants run. ``make b1-rtl`` stops if the configuration names a
run that the script lacks. Paths use the variables ``b1`` and ``a0``, so ``make
b1-signoff-quick`` and ``make b1-signoff`` run with ``-D b1=DIR/b1 -D
a0=DIR/larimar_umh`` for the build folder that you give. B1's own targets
are the spare cells of each change, flops included (at most 30), measured by
``make b1-spares``, and the share (2% to 3% of the cell area) and reach
(25 um) of the free spares of each kind, measured by ``make
b1-final-checks``.
