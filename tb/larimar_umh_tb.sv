// Larimar-UMH top-level testbench
`timescale 1ns/1ps

module larimar_umh_tb;

  localparam int CONTEXTS = 6;
  localparam int READ_LATENCY = 40;
  localparam int RESET_BLACKOUT = 16384;
  localparam int SEARCH_BOUND = 72;
  localparam int RESPONSE_BOUND = 8;
  localparam int PREFIX_BOUND = 200;
  localparam int REF_TICK_NS = 1000;
  localparam longint REF_PERIOD_PS = 10000;
  localparam longint REF_PHASE_PS = 3710;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real clk_high;
  real clk_low;
  int max_cycles = 100000;
  bit trace = 1'b0;
  bit message_fired = 1'b0;
  bit receive_fired = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  // Design ports
  logic match_message_valid = 1'b0;
  wire match_message_ready;
  logic [511:0] match_message_data = '0;
  logic [95:0] match_message_header = '0;
  logic match_message_first = 1'b0;
  logic match_message_last = 1'b0;
  logic [6:0] match_message_bytes = '0;
  logic match_receive_valid = 1'b0;
  wire match_receive_ready;
  logic [191:0] match_receive_request = '0;
  wire match_result_valid;
  wire match_result_hit;
  wire [8:0] match_result_index;
  wire [15:0] match_result_handle;
  wire net_read_valid;
  logic net_read_ready = 1'b0;
  wire [159:0] net_read_request;
  logic net_response_valid = 1'b0;
  logic [511:0] net_response_data = '0;
  logic [7:0] net_response_tag = '0;
  logic net_response_last = 1'b0;
  logic net_response_error = 1'b0;
  wire host_write_valid;
  logic host_write_ready = 1'b0;
  wire [57:0] host_write_address;
  wire [511:0] host_write_data;
  wire [63:0] host_write_byte_enable;
  wire event_valid;
  logic event_ready = 1'b0;
  wire [63:0] event_data;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  larimar_umh dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .match_message_valid(match_message_valid),
    .match_message_ready(match_message_ready),
    .match_message_data(match_message_data),
    .match_message_header(match_message_header),
    .match_message_first(match_message_first),
    .match_message_last(match_message_last),
    .match_message_bytes(match_message_bytes),
    .match_receive_valid(match_receive_valid),
    .match_receive_ready(match_receive_ready),
    .match_receive_request(match_receive_request),
    .match_result_valid(match_result_valid),
    .match_result_hit(match_result_hit),
    .match_result_index(match_result_index),
    .match_result_handle(match_result_handle),
    .net_read_valid(net_read_valid),
    .net_read_ready(net_read_ready),
    .net_read_request(net_read_request),
    .net_response_valid(net_response_valid),
    .net_response_data(net_response_data),
    .net_response_tag(net_response_tag),
    .net_response_last(net_response_last),
    .net_response_error(net_response_error),
    .host_write_valid(host_write_valid),
    .host_write_ready(host_write_ready),
    .host_write_address(host_write_address),
    .host_write_data(host_write_data),
    .host_write_byte_enable(host_write_byte_enable),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int edge_count = 0;
  int errors = 0;
  bit finished = 1'b0;

  typedef struct {
    logic [15:0] initiator;
    logic [31:0] match_bits;
    int length;
    logic [23:0] read_handle;
    logic rendezvous;
    int arrival;
    bit live;
    int slot;
  } message_t;

  typedef struct {
    int kind;
    int id;
    logic [95:0] header;
    int flits;
    int gap;
    int pause_flit;
    int pause_cycles;
  } packet_t;

  typedef struct {
    int rid;
    logic [47:0] value;
    logic [47:0] mask;
    longint address;
    int buffer_length;
    int post_edge;
  } receive_t;

  typedef struct {
    int message;
    longint address;
    int buffer_length;
    int length;
    int data_length;
    int prefix;
    int slot;
    int position;
    int read_next;
    int reads;
    int context_id;
    int generation;
    bit error;
    bit withheld;
    int index;
    int result_edge;
    bit done;
    int flit_start;
    int last_line_edge;
    int last_activity;
    int prefix_edge;
    bit timeout_race;
    int completed_edge;
    int status;
    bit late_read_seen;
  } delivery_t;

  typedef struct {
    int rid;
    int offset;
    int count;
    logic [7:0] tag;
    int taken;
    int due;
    int flits;
    int sent;
    bit error;
    bit hold;
    bit zombie;
    bit finished;
  } read_t;

  typedef struct {
    logic [7:0] tag;
    bit error;
    bit last;
    int not_before;
    bit count_drop;
  } injected_t;

  typedef struct {
    int kind;
    int address;
    logic [31:0] data;
    int accept_edge;
    bit exact;
  } config_t;

  typedef struct {
    int address;
    logic [31:0] value;
    int accept_edge;
    int reply_edge;
    bit exact;
  } counter_check_t;

  // Message store as the bench sees it
  message_t messages[int];
  int stored_order[$];
  int message_params_length[int];
  int next_message = 1;

  // Slot bookkeeping (2 means the bench cannot tell)
  int live_with_slot = 0;
  int live_unknown_slot = 0;
  int slots_pending_free = 0;

  // Stream to the design
  packet_t packet_queue[$];
  packet_t tx_packet;
  bit tx_active = 1'b0;
  int tx_flit = 0;
  int tx_wait = 0;
  bit tx_paused = 1'b0;
  bit tx_abort = 1'b0;
  bit in_packet = 1'b0;
  int message_gap_percent = 0;

  // Receives
  receive_t receive_queue[$];
  receive_t receives[int];
  int next_receive = 1;
  bit auto_receive = 1'b0;
  bit search_open = 1'b0;
  int search_rid = 0;
  int search_accept_edge = 0;
  int search_latency_max = 0;
  int receive_wait_max = 0;
  int receive_valid_since = -1;
  int searches_done = 0;
  int search_misses = 0;

  // Posted list of the engine, receives that missed
  receive_t posted[$];
  int engine_pairs = 0;
  int engine_pair_of[int];
  bit auto_skip = 1'b0;
  logic [47:0] auto_skip_field = '0;

  // Deliveries by receive
  delivery_t deliveries[int];
  int rid_of_message[int];
  int rid_of_handle[int];
  int result_hits = 0;
  int completions = 0;

  // Network
  read_t reads[int];
  int next_read = 0;
  int open_reads[$];
  injected_t injected[$];
  int network_mode = 0;
  bit network_quiet = 1'b0;
  int net_read_ready_percent = 100;
  int read_latency = READ_LATENCY;
  int late_message_read[int];
  int late_read_cycles = 0;
  int hold_message_reads[int];
  int error_message_read[int];
  int context_owner[int];
  int context_generation[int];
  int context_free_edge[int];
  int resp_read = -1;
  int resp_flit = 0;
  int drive_line = -1;
  int drive_read = -1;
  int drive_flit = 0;
  bit drive_drop = 1'b0;
  int flits_outstanding = 0;
  longint line_flit_edge[longint];
  int response_latency_max = 0;
  int response_latency_count = 0;
  int last_host_stall = -1;

  // Host and event ports
  int host_ready_percent = 100;
  int event_ready_percent = 100;
  int host_lines = 0;

  // Configuration model
  config_t config_expect[$];
  counter_check_t counter_checks[$];
  int burst_lines = 8;
  int burst_limit = 8;
  int timeout_ticks = 100;
  int message_events[$];
  int header_only_events[$];
  int search_events[$];
  int hit_events[$];
  int dropped_events[$];
  int timeout_events[$];
  int unknown_header_only = 0;
  int replies_seen = 0;
  int last_config_accept = -1;
  bit config_exact = 1'b0;
  bit check_receive_wait = 1'b0;
  int timeouts_seen = 0;
  int last_timeout_edge = -1;
  bit late_completions = 1'b0;
  int last_search_latency = 0;
  logic [31:0] register_value[int];
  int errors_shown = 0;

  // Reset tracking
  // rst_n is low from the start and edge 1 is the first to sample it, so the
  // start counts as a fall at edge 1, as a later fall counts from the edge
  // that first sees it. Counting from 0 judges the outputs an edge before
  // the logic reset has acted, which fails from a start of ones.
  bit clk_in_reset = 1'b1;
  int reset_fall_edge = 1;
  int reset_rise_edge = 0;
  int read_blackout_end = RESET_BLACKOUT;
  int ref_release_ns = 0;
  realtime ref_release_time = 0.0;
  longint edge_ps = 0;

  // Figures
  int window_start = -1;
  int window_end = -1;
  int window_flits = 0;
  int window_lines = 0;
  int ingress_flits = 0;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    errors_shown++;
    if (errors_shown <= 20)
      $display("error at cycle %0d: %s", edge_count, text);
  endfunction

  // Message byte i of a message, known to the bench and to the network
  function automatic logic [7:0] message_byte(logic [15:0] initiator, logic [23:0] handle, int offset);
    logic [31:0] h;
    h = {16'h0, initiator} * 32'h9E3779B1;
    h = h ^ ({8'h0, handle} * 32'h85EBCA77);
    h = h ^ (offset * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h27D4EB2F;
    h = h ^ (h >> 13);
    return h[7:0];
  endfunction

  function automatic logic [511:0] message_flit(logic [15:0] initiator, logic [23:0] handle, int offset, int limit);
    logic [511:0] flit;
    for (int i = 0; i < 64; i++) begin
      if (offset + i < limit)
        flit[8*i +: 8] = message_byte(initiator, handle, offset + i);
      else
        flit[8*i +: 8] = 8'hC3;
    end
    return flit;
  endfunction

  function automatic logic [47:0] match_field_of(int id);
    return {messages[id].match_bits, messages[id].initiator};
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int count_up_to(ref int events[$], input int limit);
    int n = 0;
    foreach (events[i])
      if (events[i] <= limit)
        n++;
    return n;
  endfunction

  // Expected host line at a delivery's current position
  task automatic next_line(input delivery_t d, output longint line, output logic [63:0] enables, output int length);
    longint start;
    longint stop;
    int segment_end;
    segment_end = (d.position < d.prefix) ? d.prefix : d.data_length;
    start = d.address + d.position;
    line = start >> 6;
    stop = ((line + 1) << 6);
    if (d.address + segment_end < stop)
      stop = d.address + segment_end;
    length = int'(stop - start);
    enables = '0;
    for (longint b = start; b < stop; b++)
      enables[b[5:0]] = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus builders
  // ---------------------------------------------------------------------------

  function automatic int add_message(int length, logic [15:0] initiator, logic [31:0] match_bits, int gap = 0,
                                     int pause_flit = -1, int pause_cycles = 0);
    packet_t p;
    int id = next_message++;
    p.kind = 0;
    p.id = id;
    p.header = '0;
    p.header[2] = (length > 256);
    p.header[3] = 1'($urandom);
    p.header[19:4] = initiator;
    p.header[51:20] = match_bits;
    p.header[71:52] = length[19:0];
    p.header[95:72] = id[23:0];
    p.flits = (length == 0) ? 1 : (length + 63) / 64;
    p.gap = gap;
    p.pause_flit = pause_flit;
    p.pause_cycles = pause_cycles;
    packet_queue.push_back(p);
    message_params_length[id] = length;
    return id;
  endfunction

  function automatic void add_config(int kind, int address, logic [31:0] data, int gap = 0);
    packet_t p;
    p.kind = kind;
    p.id = 0;
    p.header = '0;
    p.header[1:0] = kind[1:0];
    p.header[15:8] = address[7:0];
    p.header[63:32] = data;
    p.header[7:2] = 6'($urandom);
    p.header[31:16] = 16'($urandom);
    p.header[95:64] = $urandom;
    p.flits = 1;
    p.gap = gap;
    p.pause_flit = -1;
    p.pause_cycles = 0;
    packet_queue.push_back(p);
  endfunction

  function automatic int add_receive(logic [47:0] value, logic [47:0] mask, int offset, int buffer_length);
    receive_t r;
    r.rid = next_receive++;
    r.value = value;
    r.mask = mask;
    r.address = (longint'(r.rid) << 21) + offset;
    r.buffer_length = buffer_length;
    r.post_edge = edge_count;
    receive_queue.push_back(r);
    return r.rid;
  endfunction

  // Pair a header with the oldest posted receive that it matches, as the engine does before it hands a header over
  function automatic bit engine_takes(packet_t p);
    logic [47:0] field;
    if (p.kind != 0)
      return 1'b0;
    field = p.header[51:4];
    foreach (posted[i]) begin
      if (((field ^ posted[i].value) & ~posted[i].mask) == 48'h0) begin
        engine_pair_of[p.id] = posted[i].rid;
        engine_pairs++;
        posted.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset of the bench view
  // ---------------------------------------------------------------------------

  task automatic clear_state();
    messages.delete();
    stored_order.delete();
    live_with_slot = 0;
    live_unknown_slot = 0;
    slots_pending_free = 0;
    search_open = 1'b0;
    foreach (deliveries[r])
      deliveries[r].done = 1'b1;
    config_expect.delete();
    counter_checks.delete();
    burst_lines = 8;
    burst_limit = 8;
    timeout_ticks = 100;
    message_events.delete();
    header_only_events.delete();
    search_events.delete();
    hit_events.delete();
    dropped_events.delete();
    timeout_events.delete();
    unknown_header_only = 0;
    context_owner.delete();
    context_generation.delete();
    context_free_edge.delete();
    foreach (reads[i])
      reads[i].zombie = 1'b1;
    flits_outstanding = 0;
    if (in_packet)
      tx_abort = 1'b1;
    in_packet = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Monitor and scoreboard, called at each rising edge of clk before it rises
  // ---------------------------------------------------------------------------

  task automatic on_ingress();
    message_t m;
    config_t c;
    int id;
    int held;
    if (!(match_message_valid && match_message_ready))
      return;
    ingress_flits++;
    if (edge_count >= window_start && edge_count < window_end)
      window_flits++;
    if (match_message_first && !in_packet) begin
      if (stored_order.size() >= 512)
        fail("first flit taken while all 512 header entries are in use");
      if (match_message_header[1:0] == 2'd0) begin
        id = int'(match_message_header[95:72]);
        foreach (posted[i])
          if (((match_message_header[51:4] ^ posted[i].value) & ~posted[i].mask) == 48'h0)
            fail($sformatf("message %0d handed over beside posted receive %0d that it matches", id, posted[i].rid));
        m.initiator = match_message_header[19:4];
        m.match_bits = match_message_header[51:20];
        m.length = int'(match_message_header[71:52]);
        m.read_handle = match_message_header[95:72];
        m.rendezvous = match_message_header[2];
        m.arrival = edge_count;
        m.live = 1'b1;
        held = live_with_slot + live_unknown_slot + slots_pending_free;
        if (256 - held > 0)
          m.slot = 1;
        else if (256 - live_with_slot <= 0)
          m.slot = 0;
        else
          m.slot = 2;
        if (m.slot == 1)
          live_with_slot++;
        else if (m.slot == 2)
          live_unknown_slot++;
        else
          header_only_events.push_back(edge_count);
        messages[id] = m;
        stored_order.push_back(id);
        message_events.push_back(edge_count);
        if (auto_receive && !(auto_skip && match_field_of(id) == auto_skip_field))
          void'(add_receive({m.match_bits, m.initiator}, 48'h0, 0, m.length));
      end else if (match_message_header[1:0] != 2'd3) begin
        c.kind = int'(match_message_header[1:0]);
        c.address = int'(match_message_header[15:8]);
        c.data = match_message_header[63:32];
        c.accept_edge = edge_count;
        c.exact = config_exact;
        last_config_accept = edge_count;
        if (c.kind == 1 && c.address == 1) begin
          burst_limit = max2(burst_lines, (c.data[3:0] == 0 || c.data[3:0] > 8) ? 8 : int'(c.data[3:0]));
        end
        config_expect.push_back(c);
      end
    end
    if (match_message_first && in_packet)
      fail("first flit inside a packet (bench)");
    in_packet = !match_message_last;
  endtask

  task automatic on_receive();
    receive_t r;
    if (match_receive_valid && receive_valid_since < 0)
      receive_valid_since = edge_count;
    if (!(match_receive_valid && match_receive_ready))
      return;
    r = receive_queue[0];
    if (search_open)
      fail($sformatf("receive %0d accepted while the search of receive %0d is open", r.rid, search_rid));
    receive_wait_max = max2(receive_wait_max, edge_count - receive_valid_since);
    if (check_receive_wait && edge_count - receive_valid_since > 64 * 3 + 8)
      fail($sformatf("receive %0d waited %0d cycles", r.rid, edge_count - receive_valid_since));
    receive_valid_since = -1;
    receives[r.rid] = r;
    search_open = 1'b1;
    search_rid = r.rid;
    search_accept_edge = edge_count;
    search_events.push_back(edge_count);
  endtask

  task automatic on_result();
    receive_t r;
    delivery_t d;
    int winner = -1;
    int where = -1;
    int latency;
    if (!match_result_valid)
      return;
    if (!search_open) begin
      fail("result without an open search");
      return;
    end
    r = receives[search_rid];
    search_open = 1'b0;
    searches_done++;
    latency = edge_count - search_accept_edge;
    search_latency_max = max2(search_latency_max, latency);
    last_search_latency = latency;
    if (latency > SEARCH_BOUND)
      fail($sformatf("receive %0d result after %0d cycles", r.rid, latency));
    foreach (stored_order[i]) begin
      int id = stored_order[i];
      if (winner < 0 && messages[id].arrival < edge_count && ((match_field_of(id) ^ r.value) & ~r.mask) == 48'h0) begin
        winner = id;
        where = i;
      end
    end
    if (match_result_handle != r.rid[15:0])
      fail($sformatf("result handle %h, expected %h", match_result_handle, r.rid[15:0]));
    if (winner < 0) begin
      search_misses++;
      if (match_result_hit)
        fail($sformatf("receive %0d hit entry %0d, expected a miss", r.rid, match_result_index));
      if (match_result_index != 0)
        fail($sformatf("receive %0d miss with index %0d", r.rid, match_result_index));
      return;
    end
    if (!match_result_hit) begin
      fail($sformatf("receive %0d missed, expected message %0d (arrival cycle %0d)", r.rid, winner,
                     messages[winner].arrival));
      return;
    end
    hit_events.push_back(edge_count);
    result_hits++;
    stored_order.delete(where);
    messages[winner].live = 1'b0;
    if (messages[winner].slot == 1) begin
      live_with_slot--;
      slots_pending_free++;
    end else if (messages[winner].slot == 2) begin
      live_unknown_slot--;
      slots_pending_free++;
    end
    d.message = winner;
    d.address = r.address;
    d.buffer_length = r.buffer_length;
    d.length = messages[winner].length;
    d.data_length = min2(d.length, r.buffer_length);
    d.slot = messages[winner].slot;
    d.prefix = (d.slot == 0) ? 0 : min2(d.data_length, 256);
    d.position = 0;
    d.read_next = d.prefix;
    d.reads = 0;
    d.context_id = -1;
    d.generation = -1;
    d.error = 1'b0;
    d.withheld = 1'b0;
    d.index = int'(match_result_index);
    d.result_edge = edge_count;
    d.done = 1'b0;
    d.flit_start = 0;
    d.last_line_edge = 0;
    d.last_activity = -1;
    d.prefix_edge = -1;
    d.timeout_race = 1'b0;
    d.completed_edge = -1;
    d.status = -1;
    d.late_read_seen = 1'b0;
    deliveries[r.rid] = d;
    rid_of_message[winner] = r.rid;
    rid_of_handle[int'(r.rid[15:0])] = r.rid;
  endtask

  // Settle a delivery whose slot the bench could not predict
  task automatic resolve_slot(int rid, int slot);
    if (deliveries[rid].slot != 2)
      return;
    deliveries[rid].slot = slot;
    deliveries[rid].prefix = (slot == 0) ? 0 : min2(deliveries[rid].data_length, 256);
    deliveries[rid].read_next = deliveries[rid].prefix;
    if (slot == 0) begin
      slots_pending_free--;
      header_only_events.push_back(messages[deliveries[rid].message].arrival);
    end
  endtask

  task automatic on_read_request();
    read_t rd;
    int rid;
    int id;
    int context_id;
    int limit;
    logic [159:0] q;
    if (net_read_valid && edge_count <= read_blackout_end)
      fail($sformatf("read request %0d cycles after the reset ended", edge_count - reset_rise_edge));
    if (!(net_read_valid && net_read_ready))
      return;
    q = net_read_request;
    id = int'(q[39:16]);
    if (q[159:78] != '0)
      fail("reserved read request bits set");
    if (!rid_of_message.exists(id) || deliveries[rid_of_message[id]].done) begin
      fail($sformatf("read for message %0d that has no open delivery", id));
      return;
    end
    rid = rid_of_message[id];
    if (deliveries[rid].slot == 2)
      resolve_slot(rid, (q[59:40] == 0) ? 0 : 1);
    if (q[15:0] != messages[id].initiator)
      fail($sformatf("read for message %0d to initiator %h", id, q[15:0]));
    rd.rid = rid;
    rd.offset = int'(q[59:40]);
    rd.count = int'(q[69:60]);
    rd.tag = q[77:70];
    rd.taken = edge_count;
    rd.due = edge_count + read_latency;
    rd.flits = (rd.count + 63) / 64;
    rd.sent = 0;
    rd.error = 1'b0;
    rd.hold = 1'b0;
    rd.zombie = 1'b0;
    rd.finished = 1'b0;
    context_id = int'(rd.tag[3:0]);

    // Split of the remainder
    if (rd.offset != deliveries[rid].read_next)
      fail($sformatf("receive %0d read at offset %0d, expected %0d", rid, rd.offset, deliveries[rid].read_next));
    if (rd.count < 1 || rd.count > 512 || rd.offset + rd.count > deliveries[rid].data_length)
      fail($sformatf("receive %0d read of %0d bytes at %0d, D %0d", rid, rd.count, rd.offset, deliveries[rid].data_length));
    if (rd.offset == deliveries[rid].prefix && ((deliveries[rid].address + rd.offset) % 64) != 0) begin
      limit = min2(deliveries[rid].data_length - rd.offset, 64 - int'((deliveries[rid].address + rd.offset) % 64));
      if (rd.count != limit)
        fail($sformatf("receive %0d first read of %0d bytes, expected %0d", rid, rd.count, limit));
    end else begin
      if (((deliveries[rid].address + rd.offset) % 64) != 0)
        fail($sformatf("receive %0d read at offset %0d is not line aligned", rid, rd.offset));
      if (rd.count > 64 * burst_limit)
        fail($sformatf("receive %0d read of %0d bytes with burst_lines %0d", rid, rd.count, burst_limit));
    end
    deliveries[rid].read_next = rd.offset + rd.count;
    deliveries[rid].reads++;

    // Tag and context use
    if (context_id >= CONTEXTS)
      fail($sformatf("read tag %h names context %0d", rd.tag, context_id));
    if (deliveries[rid].context_id < 0) begin
      // A context can be reopened while the completion of its last receive still waits in the event queue
      if (context_owner.exists(context_id) && !late_completions)
        fail($sformatf("context %0d opened for receive %0d while receive %0d holds it", context_id, rid,
                       context_owner[context_id]));
      if (context_free_edge.exists(context_id) && edge_count < context_free_edge[context_id])
        fail($sformatf("context %0d reopened %0d cycles after its timeout", context_id,
                       edge_count - context_free_edge[context_id] + 16 * 1061));
      if (context_generation.exists(context_id) && int'(rd.tag[7:6]) != ((context_generation[context_id] + 1) % 4))
        fail($sformatf("context %0d reopened with generation %0d after %0d", context_id, rd.tag[7:6],
                       context_generation[context_id]));
      context_owner[context_id] = rid;
      context_generation[context_id] = int'(rd.tag[7:6]);
      deliveries[rid].context_id = context_id;
      deliveries[rid].generation = int'(rd.tag[7:6]);
    end else if (context_id != deliveries[rid].context_id || int'(rd.tag[7:6]) != deliveries[rid].generation) begin
      fail($sformatf("receive %0d read with tag %h, context %0d generation %0d", rid, rd.tag,
                     deliveries[rid].context_id, deliveries[rid].generation));
    end
    if (int'(rd.tag[5:4]) != (deliveries[rid].reads - 1) % 4)
      fail($sformatf("receive %0d read %0d carries read number %0d", rid, deliveries[rid].reads - 1, rd.tag[5:4]));
    begin
      int open_in_context = 0;
      foreach (open_reads[i]) begin
        read_t o = reads[open_reads[i]];
        if (!o.zombie && o.rid == rid) begin
          open_in_context++;
          if (o.tag[5:4] == rd.tag[5:4])
            fail($sformatf("receive %0d read number %0d reused while open", rid, rd.tag[5:4]));
        end
      end
      if (open_in_context >= 4)
        fail($sformatf("receive %0d has a fifth read open", rid));
      if (open_in_context == 0)
        deliveries[rid].last_activity = edge_count;
    end

    // Network decisions
    if (hold_message_reads.exists(id) && (hold_message_reads[id] < 0 || hold_message_reads[id] == deliveries[rid].reads - 1)) begin
      rd.hold = 1'b1;
      deliveries[rid].withheld = 1'b1;
    end
    if (late_message_read.exists(id) && late_message_read[id] == deliveries[rid].reads - 1)
      rd.due = edge_count + late_read_cycles;
    if (error_message_read.exists(id) && error_message_read[id] == deliveries[rid].reads - 1) begin
      rd.error = 1'b1;
      deliveries[rid].error = 1'b1;
    end
    flits_outstanding += rd.flits;
    if (flits_outstanding > 64)
      fail($sformatf("%0d response flits outstanding, more than the 64 staging lines", flits_outstanding));
    reads[next_read] = rd;
    open_reads.push_back(next_read);
    next_read++;
  endtask

  // A message must stay readable until it completes, so no read of it may be offered afterwards
  task automatic check_offered_read();
    int id;
    int rid;
    logic [159:0] q;
    if (!net_read_valid)
      return;
    q = net_read_request;
    id = int'(q[39:16]);
    if (!rid_of_message.exists(id) || !deliveries.exists(rid_of_message[id]))
      return;
    rid = rid_of_message[id];
    if (deliveries[rid].completed_edge < 0 || deliveries[rid].late_read_seen)
      return;
    deliveries[rid].late_read_seen = 1'b1;
    fail($sformatf("receive %0d: read of context %0d generation %0d at offset %0d offered %0d cycles after completion",
                   rid, q[73:70], q[77:76], q[59:40], edge_count - deliveries[rid].completed_edge));
  endtask

  task automatic on_response();
    if (!net_response_valid)
      return;
    if (drive_read >= 0) begin
      if (reads[drive_read].zombie || drive_drop) begin
        if (rst_n)
          dropped_events.push_back(edge_count);
      end else begin
        flits_outstanding--;
        if (deliveries.exists(reads[drive_read].rid))
          deliveries[reads[drive_read].rid].last_activity = edge_count;
        if (drive_line >= 0)
          line_flit_edge[longint'(drive_line)] = edge_count;
      end
    end else if (drive_drop && rst_n) begin
      dropped_events.push_back(edge_count);
    end
  endtask

  task automatic on_host_write();
    longint address;
    longint line;
    logic [63:0] enables;
    int length;
    int rid;
    delivery_t d;
    if (!host_write_ready)
      last_host_stall = edge_count;
    if (!(host_write_valid && host_write_ready))
      return;
    host_lines++;
    if (edge_count >= window_start && edge_count < window_end)
      window_lines++;
    address = longint'(host_write_address) << 6;
    rid = int'(address >> 21);
    if (host_write_byte_enable == '0)
      fail($sformatf("host line %h with no byte enabled", host_write_address));

    // Find a buffer that crosses into the next 2 MB region
    // Test exists() on its own first, because reading a missing key would add it.
    if (!deliveries.exists(rid)) begin
      foreach (deliveries[r])
        if (!deliveries[r].done && address + 64 > deliveries[r].address &&
            address < deliveries[r].address + deliveries[r].data_length)
          rid = r;
    end
    if (!deliveries.exists(rid) || deliveries[rid].done) begin
      fail($sformatf("host line %h outside every open user buffer", host_write_address));
      return;
    end
    if (deliveries[rid].slot == 2)
      resolve_slot(rid, 1);
    d = deliveries[rid];
    if (d.position >= d.data_length) begin
      fail($sformatf("receive %0d: line %h past the end of its %0d bytes", rid, host_write_address, d.data_length));
      return;
    end
    next_line(d, line, enables, length);
    if (longint'(host_write_address) != line || host_write_byte_enable != enables) begin
      fail($sformatf("receive %0d: line %h enables %h, expected line %h enables %h (byte %0d of %0d, prefix %0d)",
                     rid, host_write_address, host_write_byte_enable, line, enables, d.position, d.data_length,
                     d.prefix));
      return;
    end
    for (int i = 0; i < 64; i++) begin
      if (enables[i]) begin
        int offset = int'(((line << 6) + i) - d.address);
        logic [7:0] want = message_byte(messages[d.message].initiator, messages[d.message].read_handle, offset);
        if (host_write_data[8*i +: 8] != want) begin
          fail($sformatf("receive %0d: byte %0d of the message is %h, expected %h", rid, offset,
                         host_write_data[8*i +: 8], want));
          break;
        end
      end
    end

    // Response latency of flits whose path was not stalled
    if (d.position >= d.prefix) begin
      int start = d.flit_start;
      if (line_flit_edge.exists(line)) begin
        start = max2(start, int'(line_flit_edge[line]));
        line_flit_edge.delete(line);
      end else begin
        fail($sformatf("receive %0d: line %h left before its response flit", rid, line));
      end
      deliveries[rid].flit_start = start;
      start = max2(start, d.last_line_edge);
      // Judge the bound only where the host port never stalls, because a backlog left by a stall delays later flits
      if (last_host_stall < start && network_mode != 2 && host_ready_percent == 100) begin
        response_latency_max = max2(response_latency_max, edge_count - start);
        response_latency_count++;
        if (edge_count - start > RESPONSE_BOUND)
          fail($sformatf("receive %0d: line %h left %0d cycles after its response flit", rid, line, edge_count - start));
      end
    end
    deliveries[rid].position = d.position + length;
    deliveries[rid].last_line_edge = edge_count;
    if (d.position < d.prefix && d.position + length >= d.prefix)
      deliveries[rid].prefix_edge = edge_count;
  endtask

  task automatic on_completion(logic [63:0] e);
    int handle = int'(e[23:8]);
    int rid;
    int status;
    delivery_t d;
    if (!rid_of_handle.exists(handle) || deliveries[rid_of_handle[handle]].done) begin
      fail($sformatf("completion %h for no open delivery", e));
      return;
    end
    rid = rid_of_handle[handle];
    if (deliveries[rid].slot == 2)
      resolve_slot(rid, e[5] ? 0 : 1);
    d = deliveries[rid];
    completions++;
    if (d.error)
      status = 2;
    else if (d.withheld)
      status = 3;
    else
      status = (d.length > d.buffer_length) ? 1 : 0;
    if (d.timeout_race && e[3:2] == 2'd3)
      status = 3;
    deliveries[rid].completed_edge = edge_count;
    deliveries[rid].status = int'(e[3:2]);
    if (int'(e[3:2]) != status)
      fail($sformatf("receive %0d completion status %0d, expected %0d", rid, e[3:2], status));
    if (e[4] != messages[d.message].rendezvous)
      fail($sformatf("receive %0d completion rendezvous %0d", rid, e[4]));
    if (e[5] != (d.slot == 0))
      fail($sformatf("receive %0d completion header_only %0d, expected %0d", rid, e[5], d.slot == 0));
    if (int'(e[52:44]) != d.index)
      fail($sformatf("receive %0d completion index %0d, result gave %0d", rid, e[52:44], d.index));
    if (e[7:6] != 0 || e[63:53] != 0)
      fail($sformatf("completion %h has reserved bits set", e));
    if (status < 2 && d.position != d.data_length)
      fail($sformatf("receive %0d completed after %0d of %0d bytes reached the host", rid, d.position, d.data_length));
    if (int'(e[43:24]) != d.position)
      fail($sformatf("receive %0d completion bytes %0d, host saw %0d", rid, e[43:24], d.position));
    if (e[3:2] == 2'd3) begin
      int quiet = edge_count - d.last_activity;
      timeout_events.push_back(edge_count);
      timeouts_seen++;
      last_timeout_edge = edge_count;
      if (quiet < (timeout_ticks - 1) * 1060 || (quiet > (timeout_ticks + 2) * 1061 && !late_completions))
        fail($sformatf("receive %0d timed out %0d cycles after its last flit, TIMEOUT %0d ticks", rid, quiet,
                       timeout_ticks));
      foreach (open_reads[i])
        if (reads[open_reads[i]].rid == rid && !reads[open_reads[i]].zombie) begin
          reads[open_reads[i]].zombie = 1'b1;
          reads[open_reads[i]].hold = 1'b0;
          flits_outstanding -= reads[open_reads[i]].flits - reads[open_reads[i]].sent;
        end
    end
    deliveries[rid].done = 1'b1;
    if (d.slot != 0)
      slots_pending_free--;
    if (d.context_id >= 0) begin
      context_owner.delete(d.context_id);
      if (e[3:2] == 2'd3 && !late_completions)
        context_free_edge[d.context_id] = edge_count + 15 * 1061;
    end
  endtask

  function automatic logic [31:0] status_value();
    return {7'h0, 9'(256 - live_with_slot - slots_pending_free), 6'h0, 10'(stored_order.size())};
  endfunction

  task automatic on_reply(logic [63:0] e);
    config_t c;
    logic [31:0] want;
    bit known;
    bit counter;
    counter_check_t k;
    replies_seen++;
    if (config_expect.size() == 0) begin
      fail($sformatf("configuration reply %h without a packet", e));
      return;
    end
    c = config_expect.pop_front();
    register_value[c.address] = e[63:32];
    known = (c.address <= 9);
    counter = 1'b0;
    want = 32'h0;
    case (c.address)
      0: want = 32'h554D4841;
      1: begin
        if (c.kind == 1)
          burst_lines = (c.data[3:0] == 0 || c.data[3:0] > 8) ? 8 : int'(c.data[3:0]);
        burst_limit = burst_lines;
        want = 32'(burst_lines);
      end
      2: begin
        if (c.kind == 1)
          timeout_ticks = int'(c.data[15:0]);
        want = 32'(timeout_ticks);
      end
      3: want = status_value();
      default: counter = known;
    endcase
    if (e[2] != (c.kind == 1) || e[3] != !known || int'(e[15:8]) != c.address || e[31:16] != 0 || e[7:4] != 0)
      fail($sformatf("reply %h for %s of address %0d", e, (c.kind == 1) ? "write" : "read", c.address));
    if (counter) begin
      k.address = c.address;
      k.value = e[63:32];
      k.accept_edge = c.accept_edge;
      k.reply_edge = edge_count;
      k.exact = c.exact;
      counter_checks.push_back(k);
    end else if (c.address == 3 && !c.exact) begin
      if (e[63] != 0 || e[47:41] != 0 || e[47:32] > 512 || e[63:48] > 256)
        fail($sformatf("STATUS reads %h", e[63:32]));
    end else if (e[63:32] != want) begin
      fail($sformatf("register %0d reads %h, expected %h", c.address, e[63:32], want));
    end
  endtask

  // Counters are checked against the events a little before the packet and a little after its reply
  task automatic check_counters();
    while (counter_checks.size() > 0 && edge_count > counter_checks[0].reply_edge + 200) begin
      counter_check_t k = counter_checks.pop_front();
      int low;
      int high;
      int slack = k.exact ? 0 : 120;
      case (k.address)
        4: begin
          low = count_up_to(message_events, k.accept_edge - slack);
          high = count_up_to(message_events, k.reply_edge + slack);
        end
        5: begin
          low = count_up_to(header_only_events, k.accept_edge - slack);
          high = count_up_to(header_only_events, k.reply_edge + slack) + unknown_header_only + live_unknown_slot;
        end
        6: begin
          low = count_up_to(dropped_events, k.accept_edge - slack);
          high = count_up_to(dropped_events, k.reply_edge + slack);
        end
        7: begin
          low = count_up_to(timeout_events, k.accept_edge - 2200);
          high = count_up_to(timeout_events, k.reply_edge + 2200);
        end
        8: begin
          low = count_up_to(search_events, k.accept_edge - slack);
          high = count_up_to(search_events, k.reply_edge + slack);
        end
        default: begin
          low = count_up_to(hit_events, k.accept_edge - slack - 80);
          high = count_up_to(hit_events, k.reply_edge + slack);
        end
      endcase
      if (int'(k.value) < low || int'(k.value) > high)
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d", k.address, k.value, low, high));
    end
  endtask

  task automatic on_event();
    if (!(event_valid && event_ready))
      return;
    if (event_data[1:0] == 2'd0)
      on_completion(event_data);
    else if (event_data[1:0] == 2'd1)
      on_reply(event_data);
    else
      fail($sformatf("event %h of type %0d", event_data, event_data[1:0]));
  endtask

  task automatic on_edge();
    edge_count++;
    edge_ps = longint'($realtime * 1000.0 + 0.5);
    message_fired = match_message_valid && match_message_ready && rst_n;
    receive_fired = match_receive_valid && match_receive_ready && rst_n;
    if (edge_count > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end

    // Reset of the clk domain
    if (!rst_n) begin
      if (!clk_in_reset) begin
        clk_in_reset = 1'b1;
        reset_fall_edge = edge_count;
        clear_state();
      end
      if (edge_count - reset_fall_edge >= 4) begin
        if (match_message_ready || match_receive_ready)
          fail("a match port is ready while rst_n is low");
        if (match_result_valid || host_write_valid || event_valid || net_read_valid)
          fail("an output is valid while rst_n is low");
      end
      if (!host_write_ready)
        last_host_stall = edge_count;
      on_response();
      return;
    end
    if (clk_in_reset) begin
      clk_in_reset = 1'b0;
      reset_rise_edge = edge_count;
      read_blackout_end = edge_count + RESET_BLACKOUT;
    end

    if (trace) begin
      if (match_message_valid && match_message_ready)
        $display("%0d message flit first %0d last %0d header %h", edge_count, match_message_first,
                 match_message_last, match_message_header);
      if (match_receive_valid && match_receive_ready)
        $display("%0d receive %h", edge_count, match_receive_request);
      if (match_result_valid)
        $display("%0d result hit %0d index %0d handle %h", edge_count, match_result_hit, match_result_index,
                 match_result_handle);
      if (net_read_valid && net_read_ready)
        $display("%0d read %h", edge_count, net_read_request);
      if (net_response_valid)
        $display("%0d response tag %h last %0d error %0d", edge_count, net_response_tag, net_response_last,
                 net_response_error);
      if (host_write_valid && host_write_ready)
        $display("%0d host line %h enables %h", edge_count, host_write_address, host_write_byte_enable);
      if (event_valid && event_ready)
        $display("%0d event %h", edge_count, event_data);
    end
    if (in_packet && !match_message_ready)
      fail("match_message_ready low in the middle of a packet");
    on_ingress();
    on_receive();
    on_result();
    check_offered_read();
    on_read_request();
    on_response();
    on_host_write();
    on_event();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Drivers, called a little after each rising edge
  // ---------------------------------------------------------------------------

  task automatic drive_message();
    bit fired = message_fired;
    if (fired) begin
      tx_flit++;
      if (tx_flit == tx_packet.flits)
        tx_active = 1'b0;
    end
    if (tx_abort) begin
      tx_abort = 1'b0;
      if (tx_active && tx_flit > 0)
        tx_active = 1'b0;
    end

    // Check a header against the posted list again while it waits
    if (tx_active && tx_flit == 0 && engine_takes(tx_packet)) begin
      $display("cycle %0d: the engine pairs waiting message %0d with posted receive %0d", edge_count, tx_packet.id,
               engine_pair_of[tx_packet.id]);
      tx_active = 1'b0;
    end
    if (match_message_valid && !fired && tx_active)
      return;
    match_message_valid = 1'b0;
    if (!tx_active && packet_queue.size() > 0) begin
      tx_packet = packet_queue.pop_front();
      tx_active = 1'b1;
      tx_flit = 0;
      tx_wait = tx_packet.gap;
      tx_paused = 1'b0;
      if (engine_takes(tx_packet)) begin
        $display("cycle %0d: the engine pairs message %0d with posted receive %0d", edge_count, tx_packet.id,
                 engine_pair_of[tx_packet.id]);
        tx_active = 1'b0;
      end
    end
    if (!tx_active)
      return;
    if (tx_flit == tx_packet.pause_flit && !tx_paused) begin
      tx_paused = 1'b1;
      tx_wait = tx_packet.pause_cycles;
    end
    if (tx_wait > 0) begin
      tx_wait--;
      return;
    end
    if (message_gap_percent > 0 && $urandom_range(99, 0) < message_gap_percent)
      return;
    match_message_valid = 1'b1;
    match_message_first = (tx_flit == 0);
    match_message_last = (tx_flit == tx_packet.flits - 1);
    match_message_header = (tx_flit == 0) ? tx_packet.header : {$urandom, $urandom, $urandom};
    if (tx_packet.kind == 0) begin
      int length = int'(tx_packet.header[71:52]);
      match_message_data = message_flit(tx_packet.header[19:4], tx_packet.header[95:72], 64 * tx_flit, length);
      match_message_bytes = (length == 0) ? 7'd1 : 7'(length - 64 * (tx_packet.flits - 1));
    end else begin
      match_message_data = {16{$urandom}};
      match_message_bytes = 7'd64;
    end
    if (!match_message_last)
      match_message_bytes = 7'($urandom_range(64, 1));
  endtask

  task automatic drive_receive();
    receive_t r;
    bit fired = receive_fired;
    if (fired)
      void'(receive_queue.pop_front());
    if (receive_queue.size() == 0) begin
      match_receive_valid = 1'b0;
      return;
    end
    r = receive_queue[0];
    match_receive_valid = 1'b1;
    match_receive_request = '0;
    match_receive_request[47:0] = r.value;
    match_receive_request[95:48] = r.mask;
    match_receive_request[143:96] = r.address[47:0];
    match_receive_request[163:144] = r.buffer_length[19:0];
    match_receive_request[179:164] = r.rid[15:0];
    match_receive_request[191:180] = 12'($urandom);
  endtask

  // Pick the response flit for the next edge
  task automatic drive_network();
    int candidates[$];
    int pick;
    read_t rd;
    net_read_ready = ($urandom_range(99, 0) < net_read_ready_percent);
    net_response_valid = 1'b0;
    drive_read = -1;
    drive_line = -1;
    drive_drop = 1'b0;
    if (network_quiet)
      return;

    // Injected flits go first
    if (injected.size() > 0 && injected[0].not_before <= edge_count + 1) begin
      injected_t f = injected.pop_front();
      net_response_valid = 1'b1;
      net_response_tag = f.tag;
      net_response_error = f.error;
      net_response_last = f.last;
      net_response_data = {16{$urandom}};
      drive_drop = f.count_drop;
      return;
    end

    // Finish the read on the wire unless reads may interleave
    if (network_mode == 0 && resp_read >= 0 && !reads[resp_read].hold)
      pick = resp_read;
    else begin
      foreach (open_reads[i]) begin
        read_t o = reads[open_reads[i]];
        bit eligible = !o.hold && o.due <= edge_count + 1;
        if (eligible && network_mode != 2) begin
          for (int j = 0; j < i; j++)
            if (!reads[open_reads[j]].finished && reads[open_reads[j]].rid == o.rid && !reads[open_reads[j]].zombie == !o.zombie)
              eligible = 1'b0;
        end
        if (eligible && network_mode == 0 && candidates.size() > 0)
          eligible = 1'b0;
        if (eligible)
          candidates.push_back(open_reads[i]);
      end
      if (candidates.size() == 0)
        return;
      pick = candidates[$urandom_range(candidates.size() - 1, 0)];
    end
    rd = reads[pick];
    net_response_valid = 1'b1;
    net_response_tag = rd.tag;
    net_response_error = rd.error;
    net_response_last = (rd.sent == rd.flits - 1);
    drive_read = pick;
    if (rd.zombie || !deliveries.exists(rd.rid)) begin
      net_response_data = {16{$urandom}};
    end else if (rd.error) begin
      net_response_data = {64{8'hEE}};
    end else begin
      delivery_t d = deliveries[rd.rid];
      int offset = rd.offset + 64 * rd.sent;
      net_response_data = message_flit(messages[d.message].initiator, messages[d.message].read_handle, offset,
                                       rd.offset + rd.count);
      drive_line = int'((d.address + offset) >> 6);
    end
    reads[pick].sent++;
    resp_read = pick;
    if (reads[pick].sent == rd.flits) begin
      reads[pick].finished = 1'b1;
      resp_read = -1;
      foreach (open_reads[i])
        if (open_reads[i] == pick) begin
          open_reads.delete(i);
          break;
        end
    end
  endtask

  task automatic drive();
    // A receive joins the engine's posted list in the cycle of its miss result
    if (match_result_valid && !match_result_hit && search_open && rst_n)
      posted.push_back(receives[search_rid]);
    drive_message();
    drive_receive();
    drive_network();
    host_write_ready = ($urandom_range(99, 0) < host_ready_percent);
    event_ready = ($urandom_range(99, 0) < event_ready_percent);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    forever begin
      #(clk_low);
      on_edge();
      clk = 1'b1;
      #(0.1);
      if (!finished)
        drive();
      #(clk_high - 0.1);
      clk = 1'b0;
    end
  end

  // ref_clk runs at 100 MHz with its own phase
  initial begin
    #(REF_PHASE_PS / 1000.0);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD_PS / 2000.0);
      ref_clk = 1'b0;
      #(REF_PERIOD_PS / 2000.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int start = edge_count;
    while (edge_count - start < limit) begin
      bit busy = packet_queue.size() > 0 || tx_active || receive_queue.size() > 0 || search_open ||
                 config_expect.size() > 0;
      foreach (deliveries[r])
        if (!deliveries[r].done)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk);
    end
  endtask

  task automatic finish_run();
    foreach (deliveries[r])
      if (!deliveries[r].done)
        fail($sformatf("receive %0d never completed (%0d of %0d bytes, %0d reads)", r, deliveries[r].position,
                       deliveries[r].data_length, deliveries[r].reads));
    if (search_open)
      fail($sformatf("receive %0d never got a result", search_rid));
    if (config_expect.size() > 0)
      fail($sformatf("%0d configuration replies missing", config_expect.size()));
    if (receive_queue.size() > 0)
      fail($sformatf("%0d receives never accepted", receive_queue.size()));
    foreach (posted[i])
      foreach (stored_order[j])
        if (((match_field_of(stored_order[j]) ^ posted[i].value) & ~posted[i].mask) == 48'h0)
          fail($sformatf("message %0d stays stored beside posted receive %0d that it matches", stored_order[j],
                         posted[i].rid));
    if (packet_queue.size() > 0 || tx_active)
      fail($sformatf("%0d packets never sent, the store holds %0d messages, %0d with a slot, match_message_ready %0d",
                     packet_queue.size() + tx_active, stored_order.size(), live_with_slot, match_message_ready));
    finished = 1'b1;
    $display("%0d cycles, %0d searches (%0d misses), %0d completions, %0d host lines, %0d replies, %0d engine pairs",
             edge_count, searches_done, search_misses, completions, host_lines, replies_seen, engine_pairs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic reset_both(int cycles = 8);
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    wait_cycles(cycles);
    #(0.37);
    rst_n = 1'b1;
    #(10.0);
    ref_rst_n = 1'b1;
    ref_release_ns = int'($realtime);
    ref_release_time = $realtime;
    wait_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int traffic_start;
    max_cycles = 60000;
    host_ready_percent = 100;
    event_ready_percent = 98;
    auto_receive = 1'b1;
    reset_both();
    traffic_start = RESET_BLACKOUT - 400;
    window_start = traffic_start + 3000;
    window_end = window_start + 12000;
    wait_cycles(traffic_start - edge_count);
    $display("traffic starts at cycle %0d, window %0d to %0d", edge_count, window_start, window_end);
    while (edge_count < window_end + 200) begin
      if (packet_queue.size() < 2) begin
        int id = next_message;
        void'(add_message($urandom_range(8192, 4096), 16'($urandom), id));
      end
      @(posedge clk);
      if (edge_count % 4000 == 0)
        $display("cycle %0d: %0d flits in, %0d host lines, %0d completions", edge_count, ingress_flits, host_lines,
                 completions);
    end
    wait_idle(4000);
    check_quiet_counters();
    $display("FIGURE ingress_flits_per_kcycle %0d", (window_flits * 1000) / (window_end - window_start));
    $display("FIGURE host_lines_per_kcycle %0d", (window_lines * 1000) / (window_end - window_start));
    $display("FIGURE search_latency_cycles %0d", search_latency_max);
    $display("FIGURE response_latency_cycles %0d", response_latency_max);
  endtask

  // Let every withheld read go
  task automatic release_holds();
    hold_message_reads.delete();
    foreach (open_reads[i])
      reads[open_reads[i]].hold = 1'b0;
    foreach (deliveries[r])
      deliveries[r].withheld = 1'b0;
  endtask

  task automatic inject(logic [7:0] tag, bit count_drop, int delay = 0);
    injected_t f;
    f.tag = tag;
    f.error = 1'($urandom);
    f.last = 1'($urandom);
    f.not_before = edge_count + delay;
    f.count_drop = count_drop;
    injected.push_back(f);
  endtask

  task automatic wait_until(int target);
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic wait_stored(int id);
    while (!messages.exists(id))
      @(posedge clk);
  endtask

  task automatic wait_receive_done(int rid, int limit);
    int start = edge_count;
    while ((!deliveries.exists(rid) || !deliveries[rid].done) && edge_count - start < limit)
      @(posedge clk);
  endtask

  // Exact register reads while nothing moves
  task automatic read_exact(int address);
    config_exact = 1'b1;
    add_config(2, address, $urandom);
    config_exact = 1'b0;
  endtask

  task automatic check_quiet_counters();
    wait_idle(20000);
    wait_cycles(300);
    for (int a = 3; a <= 9; a++)
      read_exact(a);
    wait_idle(2000);
    wait_cycles(260);
  endtask

  // O1, ignore masks, misses and O5
  task automatic run_search();
    int id[8];
    int rid;
    int accept;
    logic [15:0] node = 16'h0C01;
    logic [15:0] late_node = 16'h0C02;
    bit hit;
    bit paired;
    reset_both();

    $display("miss on an empty store");
    void'(add_receive({32'h1111, node}, 48'h0, 0, 256));
    wait_idle(1000);

    $display("two receives back to back against two equal messages");
    id[0] = add_message(200, node, 32'h2222);
    id[1] = add_message(64, node, 32'h2222);
    wait_stored(id[1]);
    wait_cycles(10);
    void'(add_receive({32'h2222, node}, 48'h0, 0, 256));
    void'(add_receive({32'h2222, node}, 48'h0, 5, 256));
    wait_idle(1000);

    $display("two receives back to back against one message");
    id[2] = add_message(100, node, 32'h3333);
    wait_stored(id[2]);
    wait_cycles(10);
    void'(add_receive({32'h3333, node}, 48'h0, 63, 256));
    void'(add_receive({32'h3333, node}, 48'h0, 0, 256));
    wait_idle(1000);

    $display("oldest first and ignore masks");
    id[3] = add_message(10, 16'h0A00, 32'h4440);
    id[4] = add_message(20, 16'h0A01, 32'h4441);
    id[5] = add_message(30, 16'h0A00, 32'h4440);
    id[6] = add_message(40, 16'h0A03, 32'h4443);
    void'(add_message(50, 16'h0A04, 32'h4444));
    wait_stored(id[6] + 1);
    wait_cycles(10);
    void'(add_receive({32'h4441, 16'h0A01}, 48'h0, 0, 256));
    void'(add_receive({32'h4443, 16'h0A03}, {32'h0, 16'h0002} | {32'h0002, 16'h0}, 0, 256));
    void'(add_receive({32'h4440, 16'h0A00}, {32'h0, 16'h0003} | {32'h0003, 16'h0}, 7, 256));
    void'(add_receive({32'h4443, 16'h0A03}, {32'h0, 16'h0003} | {32'h0003, 16'h0}, 0, 256));
    void'(add_receive(48'hFFFF_FFFF_FFFF, 48'hFFFF_FFFF_FFFF, 0, 256));
    void'(add_receive({32'h4440, 16'h0A00}, 48'h0, 0, 256));
    void'(add_receive({32'h5555, node}, 48'h0000_FFFF_0000, 0, 256));
    wait_idle(3000);

    // A header taken before the result cycle must hit, a later one is the engine's to pair
    $display("a matching header handed over in cycles 66 to 71 after the receive");
    for (int cycle = 66; cycle <= 71; cycle++) begin
      logic [31:0] bits = 32'h6600 + cycle;
      rid = add_receive({bits, late_node}, 48'h0, 0, 256);
      while (!search_open || search_rid != rid)
        @(posedge clk);
      accept = search_accept_edge;
      wait_until(accept + cycle - 1);
      id[7] = add_message(128, late_node, bits);
      wait_idle(1000);
      hit = 1'b0;
      paired = 1'b0;
      // Look entries up only where they exist, because a read of a missing key adds it
      if (deliveries.exists(rid))
        hit = (deliveries[rid].message == id[7]);
      if (engine_pair_of.exists(id[7]))
        paired = (engine_pair_of[id[7]] == rid);
      if (hit)
        $display("  offered in cycle %0d, taken in cycle %0d, result in cycle %0d: hit", cycle,
                 messages[id[7]].arrival - accept, last_search_latency);
      else if (paired)
        $display("  offered in cycle %0d, result in cycle %0d: miss, the engine pairs it with the receive", cycle,
                 last_search_latency);
      else
        fail($sformatf("header offered in cycle %0d of receive %0d is neither its hit nor paired by the engine", cycle,
                       rid));
      if (cycle < last_search_latency - 2 && !hit)
        fail($sformatf("header offered in cycle %0d, before the closing cycles, missed its receive", cycle));
    end

    $display("a header one cycle after a miss joins the engine's posted list, not the store");
    rid = add_receive({32'h6700, late_node}, 48'h0, 0, 256);
    while (!search_open || search_rid != rid)
      @(posedge clk);
    while (search_open)
      @(posedge clk);
    id[7] = add_message(64, late_node, 32'h6700);
    id[6] = add_message(64, late_node, 32'h6700);
    wait_idle(1000);
    paired = 1'b0;
    if (engine_pair_of.exists(id[7]))
      paired = (engine_pair_of[id[7]] == rid);
    if (!paired)
      fail("header after the miss result was not paired with its receive by the engine");
    void'(add_receive({32'h6700, late_node}, 48'h0, 9, 256));
    wait_idle(1000);

    $display("entries reused out of age order inside each row");
    for (int i = 0; i < 64; i++)
      void'(add_message(64, 16'h0C03, 32'h6800 + i % 4));
    wait_idle(2000);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++)
        void'(add_receive({32'h6800 + $urandom_range(3, 0), 16'h0C03}, 48'h0, 0, 256));
      wait_idle(3000);
      for (int i = 0; i < 12; i++)
        void'(add_message(64, 16'h0C03, 32'h6800 + $urandom_range(3, 0)));
      wait_idle(2000);
    end
    begin
      int left[$] = stored_order;
      foreach (left[i])
        void'(add_receive(match_field_of(left[i]), 48'h0, 0, 256));
      wait_idle(8000);
    end

    $display("random receives against a mixed store");
    for (int i = 0; i < 24; i++)
      void'(add_message($urandom_range(256, 0), 16'h0B00 + 16'($urandom_range(3, 0)), 32'($urandom_range(7, 0))));
    wait_cycles(200);
    for (int i = 0; i < 30; i++)
      void'(add_receive({32'($urandom_range(7, 0)), 16'h0B00 + 16'($urandom_range(3, 0))},
                        (i % 3 == 0) ? 48'h0000_0000_0003 : 48'h0, $urandom_range(63, 0), $urandom_range(300, 0)));
    wait_idle(6000);
    check_quiet_counters();
  endtask

  // O2, arrivals during a search, header-only messages
  task automatic run_arrival();
    int id[6];
    int rid;
    logic [15:0] node = 16'h0D02;
    logic [15:0] reuse_node = 16'h0D03;
    max_cycles = 120000;
    reset_both();

    $display("warm the prefix slots with other bytes");
    for (int i = 0; i < 12; i++)
      void'(add_message(256, 16'h0E00 + 16'(i), 32'h100 + i));
    wait_cycles(100);
    for (int i = 0; i < 12; i++)
      void'(add_receive({32'h100 + i, 16'h0E00 + 16'(i)}, 48'h0, 0, 256));
    wait_idle(3000);

    $display("a receive hits a message while its stream pauses");
    id[0] = add_message(250, node, 32'h7000, 0, 1, 400);
    wait_stored(id[0]);
    rid = add_receive({32'h7000, node}, 48'h0, 40, 300);
    wait_idle(2000);
    id[1] = add_message(256, node, 32'h7001, 0, 3, 300);
    wait_stored(id[1]);
    rid = add_receive({32'h7001, node}, 48'h0, 0, 256);
    wait_idle(2000);

    $display("arrivals during a search");
    rid = add_receive({32'h7100, node}, 48'h0, 0, 256);
    while (!search_open || search_rid != rid)
      @(posedge clk);
    id[2] = add_message(64, node, 32'h7100, 10);
    id[3] = add_message(64, node, 32'h7100, 10);
    wait_idle(1000);
    void'(add_receive({32'h7100, node}, 48'h0, 0, 256));
    wait_idle(1000);
    id[4] = add_message(192, node, 32'h7200);
    wait_stored(id[4]);
    wait_cycles(20);
    rid = add_receive({32'h7200, node}, 48'h0, 0, 256);
    while (!search_open || search_rid != rid)
      @(posedge clk);
    id[5] = add_message(100, node, 32'h7200, 5);
    wait_idle(1000);
    void'(add_receive({32'h7200, node}, 48'h0, 0, 256));
    wait_idle(1000);

    $display("an arrival winner's entry is reused while its index waits in the key queue");
    rid = add_receive({32'h7400, node}, 48'h0, 0, 256);
    while (!search_open || search_rid != rid)
      @(posedge clk);
    for (int i = 0; i < 40; i++)
      void'(add_message(1 + i, reuse_node, 32'h7500 + i));
    id[0] = add_message(64, node, 32'h7400);
    for (int i = 40; i < 140; i++)
      void'(add_message(1 + i % 64, reuse_node, 32'h7500 + i));
    wait_idle(3000);
    if (!deliveries.exists(rid) || deliveries[rid].message != id[0]) begin
      fail("the header that arrived during the search did not win it");
    end else begin
      int reused = 0;
      int winner_index = deliveries[rid].index;
      int new_rids[$];
      void'(add_receive({32'h7400, node}, 48'h0, 0, 256));
      for (int i = 0; i < 140; i++)
        new_rids.push_back(add_receive({32'h7500 + i, reuse_node}, 48'h0, 0, 256));
      wait_idle(20000);
      foreach (new_rids[i]) begin
        delivery_t d;
        int taken;
        if (!deliveries.exists(new_rids[i]))
          continue;
        d = deliveries[new_rids[i]];
        taken = messages[d.message].arrival - deliveries[rid].result_edge;
        if (d.index == winner_index && taken > 0) begin
          reused++;
          $display("  entry %0d went to message %0d, taken %0d cycles after the result", winner_index, d.message,
                   taken);
        end
      end
      if (reused == 0)
        fail($sformatf("entry %0d of the arrival winner was never given to a new header", winner_index));
    end

    $display("fill the prefix slots, then store header-only messages");
    for (int i = 0; i < 256; i++)
      void'(add_message(64, 16'h0F00, 32'h8000 + i));
    for (int i = 0; i < 4; i++)
      void'(add_message(300 + 100 * i, 16'h0F01, 32'h9000 + i));
    wait_idle(3000);
    wait_cycles(200);
    read_exact(3);
    read_exact(5);
    wait_idle(1000);
    for (int i = 0; i < 4; i++)
      void'(add_receive({32'h9000 + i, 16'h0F01}, 48'h0, (i == 0) ? 0 : 17 * i, 2000));
    for (int i = 0; i < 3; i++)
      void'(add_receive({32'h8000 + i, 16'h0F00}, 48'h0, 40, 64));
    wait_until(RESET_BLACKOUT);
    wait_idle(6000);

    $display("a slot freed by a match goes to the next message");
    id[0] = add_message(500, node, 32'h7300);
    wait_stored(id[0]);
    wait_cycles(20);
    void'(add_receive({32'h7300, node}, 48'h0, 16, 500));
    wait_idle(3000);

    $display("fill all 512 header entries, then a configuration read waits for a free entry");
    begin
      int fill = 512 - stored_order.size();
      int replies = replies_seen;
      for (int i = 0; i < fill; i++)
        void'(add_message(i % 65, 16'h0F02, 32'hA000 + i));
      wait_idle(4000);
      if (stored_order.size() != 512)
        fail($sformatf("the store holds %0d messages, not 512", stored_order.size()));
      add_config(2, 3, 0);
      wait_cycles(300);
      if (config_expect.size() != 0 || replies_seen != replies)
        fail("a configuration packet was taken while all 512 header entries were in use");
      rid = add_receive({32'hA000 + 7, 16'h0F02}, 48'h0, 0, 256);
      wait_idle(2000);
      if (replies_seen != replies + 1 || !deliveries.exists(rid))
        fail("the configuration read was not answered once a receive freed an entry");
      else if (last_config_accept <= deliveries[rid].result_edge)
        fail("the configuration read was taken before the receive freed an entry");
      else
        $display("  configuration read taken %0d cycles after the result that freed an entry",
                 last_config_accept - deliveries[rid].result_edge);
      wait_idle(2000);
    end

    // Entries 504 to 511 sit in the last row, which reaches the running winner in the last cycle before the result
    $display("match every stored message, the last row included");
    begin
      int left[$] = stored_order;
      foreach (left[i])
        void'(add_receive(match_field_of(left[i]), 48'h0, 8, 256));
      wait_idle(60000);
      if (stored_order.size() != 0)
        fail($sformatf("%0d messages left in the store", stored_order.size()));
    end
    check_quiet_counters();
  endtask

  // O4 with one-flit messages
  task automatic run_short();
    int start;
    int searches;
    int flits;
    reset_both();
    check_receive_wait = 1'b1;
    auto_receive = 1'b1;
    start = edge_count;
    searches = searches_done;
    flits = ingress_flits;
    for (int i = 0; i < 200; i++)
      void'(add_message($urandom_range(64, 0), 16'($urandom), 32'(i)));
    wait_idle(40000);
    $display("one-flit messages with receives back to back: %0d searches per 1000 cycles, %0d flits per 1000 cycles, longest receive wait %0d cycles",
             ((searches_done - searches) * 1000) / (edge_count - start), ((ingress_flits - flits) * 1000) / (edge_count - start),
             receive_wait_max);

    $display("stored one-flit messages, then receives back to back");
    auto_receive = 1'b0;
    for (int i = 0; i < 100; i++)
      void'(add_message($urandom_range(64, 1), 16'h0123, 32'h10000 + i));
    wait_idle(2000);
    start = edge_count;
    searches = searches_done;
    for (int i = 0; i < 100; i++)
      void'(add_receive({32'h10000 + i, 16'h0123}, 48'h0, $urandom_range(63, 0), 64));
    wait_idle(20000);
    $display("search rate %0d per 1000 cycles", ((searches_done - searches) * 1000) / (edge_count - start));
    check_quiet_counters();
  endtask

  // Delivery cases from the model, then misaligned buffers with every context interleaving
  int case_offset[$];
  int case_length[$];
  int case_buffer[$];

  task automatic load_align_cases();
    int file;
    string text;
    int fields[10];
    int count;
    longint line;
    logic [63:0] enables;
    int lines_left = 0;
    delivery_t d;
    file = $fopen("tests/cases/align.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/align.txt");
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() == 0 || text.getc(0) == "#")
        continue;
      if (text.substr(0, 3) == "case") begin
        if (lines_left != 0)
          fail("case file: a case has fewer lines than it states");
        count = $sscanf(text, "case %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                        fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]);
        if (count != 10)
          fail($sformatf("case file: cannot read '%s'", text));
        case_offset.push_back(fields[0]);
        case_length.push_back(fields[1]);
        case_buffer.push_back(fields[2]);
        d.address = fields[0];
        d.data_length = min2(fields[1], fields[2]);
        d.prefix = min2(d.data_length, 256);
        d.position = 0;
        if (d.data_length != fields[5] || d.prefix != fields[6] || ((fields[1] > fields[2]) ? 1 : 0) != fields[7])
          fail($sformatf("case file and bench disagree on '%s'", text));
        lines_left = fields[8];
      end else if (text.substr(0, 3) == "line") begin
        longint want_line;
        logic [63:0] want_enables;
        int length;
        count = $sscanf(text, "line %d %h", want_line, want_enables);
        next_line(d, line, enables, length);
        if (count != 2 || lines_left == 0 || line != want_line || enables != want_enables)
          fail($sformatf("case file line '%s' but the bench expects line %0d enables %h", text, line, enables));
        d.position += length;
        lines_left--;
      end
    end
    $fclose(file);
    $display("%0d delivery cases read from tests/cases/align.txt", case_offset.size());
  endtask

  task automatic run_align();
    int ids[$];
    int offsets[4] = '{1, 16, 40, 63};
    max_cycles = 150000;
    reset_both();
    load_align_cases();
    foreach (case_offset[i])
      ids.push_back(add_message(case_length[i], 16'h0A11, 32'h20000 + i));
    wait_idle(4000);
    foreach (case_offset[i])
      void'(add_receive({32'h20000 + i, 16'h0A11}, 48'h0, case_offset[i], case_buffer[i]));
    wait_until(RESET_BLACKOUT);
    wait_idle(20000);

    $display("misaligned buffers with every context interleaving");
    network_mode = 1;
    auto_receive = 1'b0;
    for (int i = 0; i < 24; i++)
      void'(add_message($urandom_range(3000, 1200), 16'h0A12, 32'h21000 + i));
    wait_cycles(100);
    for (int i = 0; i < 24; i++)
      void'(add_receive({32'h21000 + i, 16'h0A12}, 48'h0, offsets[i % 4], 4096));
    wait_idle(20000);

    // Size reads whose byte count is 4 past a whole number of lines
    $display("reads of 4 bytes past a line");
    begin
      int short_length[4] = '{840, 772, 296, 260};
      int short_offset[4] = '{60, 0, 28, 60};
      for (int i = 0; i < 4; i++)
        void'(add_message(short_length[i], 16'h0A13, 32'h22000 + i));
      wait_cycles(50);
      for (int i = 0; i < 4; i++)
        void'(add_receive({32'h22000 + i, 16'h0A13}, 48'h0, short_offset[i], 4096));
      wait_idle(20000);
    end

    // Open every context before any of them writes a line, receives in message order
    // Later contexts take a buffer that crosses a 2 MB boundary, a remainder that reads past 512 KB, and reads
    // of 4 and 68 bytes.
    $display("every context open at once");
    begin
      int open_length[6] = '{4000, 4064, 4128, 4192, 524288 + 1000, 840};
      int open_offset[6] = '{1, 16, 40, (1 << 21) - 1000, 24, 60};
      int open_ids[6];
      int last_rid;
      for (int i = 0; i < 6; i++) begin
        open_ids[i] = add_message(open_length[i], 16'h0A14, 32'h23000 + i);
        hold_message_reads[open_ids[i]] = -1;
      end
      for (int i = 0; i < 6; i++) begin
        wait_stored(open_ids[i]);
        last_rid = add_receive({32'h23000 + i, 16'h0A14}, 48'h0, open_offset[i], 600000);
        // Leave the next 2 MB region to the buffer that crosses into it
        if (open_offset[i] > (1 << 20))
          next_receive++;
      end
      while (!deliveries.exists(last_rid))
        @(posedge clk);
      wait_cycles(600);
      foreach (deliveries[r])
        if (!deliveries[r].done)
          $display("receive %0d holds context %0d", r, deliveries[r].context_id);
      release_holds();
      wait_idle(40000);
    end
    $display("response latency %0d cycles at most over %0d lines", response_latency_max, response_latency_count);
    prefix_behind_stream();
    check_quiet_counters();
  endtask

  // Eager prefixes that end in a carry line, matched while two long reads fill the response stream
  // Every read committed while a prefix line waits pays for one empty cycle a round trip later, so each prefix
  // must keep pace with the searches instead of waiting for the long reads to end.
  task automatic prefix_behind_stream();
    int long_rids[2];
    int prefix_rids[$];
    int offsets[4] = '{1, 16, 40, 63};
    int stream_end;
    int behind = 0;
    int longest = 0;
    $display("prefixes behind a full response stream");
    network_mode = 0;

    // Store two long messages and sixteen that fit their slots
    for (int i = 0; i < 2; i++)
      void'(add_message(60000, 16'h0A15, 32'h24000 + i));
    for (int i = 0; i < 16; i++)
      void'(add_message(256, 16'h0A15, 32'h24100 + i));
    wait_idle(4000);

    // Start the long reads, then receive the short messages back to back into misaligned buffers
    for (int i = 0; i < 2; i++)
      long_rids[i] = add_receive({32'h24000 + i, 16'h0A15}, 48'h0, 0, 60000);
    wait_cycles(300);
    for (int i = 0; i < 16; i++)
      prefix_rids.push_back(add_receive({32'h24100 + i, 16'h0A15}, 48'h0, offsets[i % 4], 256));
    wait_idle(20000);

    // Time each prefix from its result and count the results that came while both long messages streamed
    // Test exists() first, because reading a missing key would add it.
    if (!deliveries.exists(long_rids[0]) || !deliveries.exists(long_rids[1])) begin
      fail("the long messages were not matched");
      return;
    end
    stream_end = min2(deliveries[long_rids[0]].last_line_edge, deliveries[long_rids[1]].last_line_edge);
    foreach (prefix_rids[i]) begin
      delivery_t d;
      int wait_time;
      if (!deliveries.exists(prefix_rids[i]) || deliveries[prefix_rids[i]].prefix_edge < 0) begin
        fail($sformatf("receive %0d: prefix never written", prefix_rids[i]));
        continue;
      end
      d = deliveries[prefix_rids[i]];
      wait_time = d.prefix_edge - d.result_edge;
      if (d.result_edge < stream_end)
        behind++;
      longest = max2(longest, wait_time);
      if (wait_time > PREFIX_BOUND)
        fail($sformatf("receive %0d: prefix written %0d cycles after its result, behind a full response stream",
                       prefix_rids[i], wait_time));
    end
    $display("  %0d of 16 results came while the long reads streamed, each prefix written within %0d cycles of it",
             behind, longest);
    if (behind < 12)
      fail($sformatf("only %0d of 16 results came while the long reads streamed", behind));
  endtask

  // Reads of one context out of order, and read errors
  task automatic run_reorder();
    int id;
    reset_both();
    network_mode = 2;
    add_config(1, 1, 2);
    id = add_message(1000, 16'h0B0B, 32'h30000);
    for (int i = 1; i < 12; i++) begin
      id = add_message($urandom_range(2500, 300), 16'h0B0B, 32'h30000 + i);
      if (i % 4 == 3)
        error_message_read[id] = $urandom_range(2, 0);
    end
    wait_idle(3000);
    void'(add_receive({32'h30000, 16'h0B0B}, 48'h0, 16, 1000));
    for (int i = 1; i < 12; i++)
      void'(add_receive({32'h30000 + i, 16'h0B0B}, 48'h0, $urandom_range(63, 0), 4096));
    wait_until(RESET_BLACKOUT);
    wait_idle(20000);

    $display("full bursts out of order");
    add_config(1, 1, 8);
    for (int i = 12; i < 20; i++) begin
      id = add_message($urandom_range(4000, 1500), 16'h0B0C, 32'h30000 + i);
      if (i == 15)
        error_message_read[id] = 0;
    end
    wait_cycles(50);
    for (int i = 12; i < 20; i++)
      void'(add_receive({32'h30000 + i, 16'h0B0C}, 48'h0, 16 * (i % 4), 8192));
    wait_idle(20000);
    check_quiet_counters();
  endtask

  // L2: a timeout with flits in flight, unknown and stale tags
  task automatic run_timeout();
    int id;
    int rid;
    int victim;
    int old_generation;
    int old_read;
    int ids[8];
    max_cycles = 140000;
    reset_both();
    add_config(1, 2, 3);
    id = add_message(2000, 16'h0C0C, 32'h40000);
    hold_message_reads[id] = 1;
    wait_cycles(100);
    rid = add_receive({32'h40000, 16'h0C0C}, 48'h0, 0, 2000);
    wait_until(RESET_BLACKOUT);
    while (deliveries[rid].context_id < 0 || deliveries[rid].reads < 2)
      @(posedge clk);
    victim = deliveries[rid].context_id;
    old_generation = deliveries[rid].generation;
    foreach (reads[i])
      if (reads[i].rid == rid && reads[i].hold)
        old_read = int'(reads[i].tag[5:4]);
    wait_receive_done(rid, 8000);
    $display("context %0d timed out at cycle %0d, its withheld read now arrives", victim, edge_count);

    $display("unknown and closed tags");
    for (int c = 8; c < 16; c += 3)
      inject({2'($urandom), 2'($urandom), 4'(c)}, 1'b1, 60);
    inject({2'd0, 2'd0, 4'((victim + 1) % 8)}, 1'b1, 70);
    inject({2'd1, 2'd2, 4'((victim + 2) % 8)}, 1'b1, 80);
    wait_cycles(300);
    read_exact(6);
    read_exact(7);
    wait_idle(1000);

    $display("reopen every context and send a stale flit");
    wait_until(last_timeout_edge + 16 * 1061 + 200);
    for (int i = 0; i < 8; i++) begin
      ids[i] = add_message(1500, 16'h0C0D, 32'h41000 + i);
      hold_message_reads[ids[i]] = -1;
    end
    wait_cycles(50);
    for (int i = 0; i < 8; i++)
      void'(add_receive({32'h41000 + i, 16'h0C0D}, 48'h0, 0, 1500));
    begin
      int start = edge_count;
      bit reopened = 1'b0;
      while (!reopened && edge_count - start < 3000) begin
        @(posedge clk);
        foreach (deliveries[r])
          if (!deliveries[r].done && deliveries[r].context_id == victim)
            reopened = 1'b1;
      end
      if (!reopened)
        fail($sformatf("context %0d was not reopened", victim));
    end

    // Send a stale flit naming the reopened context's first read while that read waits on the head line
    begin
      int start = edge_count;
      int waiting_rid = -1;
      foreach (deliveries[r])
        if (!deliveries[r].done && deliveries[r].context_id == victim)
          waiting_rid = r;
      while (deliveries[waiting_rid].reads < 1 && edge_count - start < 3000)
        @(posedge clk);
      wait_cycles(100);
      $display("stale flit for read 0 of context %0d while receive %0d waits for its first flit", victim, waiting_rid);
      inject({2'(old_generation), 2'd0, 4'(victim)}, 1'b1, 0);
      wait_cycles(20);
    end
    inject({2'(old_generation), 2'(old_read), 4'(victim)}, 1'b1, 0);
    wait_cycles(20);
    release_holds();
    wait_idle(10000);

    // Time out one context twice with no other timeout between
    $display("one context times out twice in a row");
    time_out_one(32'h42000, -1, victim);
    wait_until(last_timeout_edge + 16 * 1061 + 200);
    begin
      int again;
      time_out_one(32'h42100, victim, again);
      if (again != victim)
        $display("note: no receive took context %0d again, context %0d timed out instead", victim, again);
    end

    // Close a timed-out context only after its lines are released, with every other context open
    $display("a timed-out context closed after its release");
    wait_until(last_timeout_edge + 16 * 1061 + 200);
    close_after_release();
    check_quiet_counters();
  endtask

  // Hold the event port so that the timeout's completion, and with it the close, waits past the release
  task automatic close_after_release();
    int late_id;
    int late_rid;
    int waiter_rid;
    int rids[5];
    int freed_edge;
    late_completions = 1'b1;
    event_ready_percent = 0;

    // Fill the event queue and the completion register with completions of messages that need no read
    for (int i = 0; i < 7; i++)
      void'(add_message(100, 16'h0C0F, 32'h43000 + i));
    wait_cycles(20);
    for (int i = 0; i < 7; i++)
      void'(add_receive({32'h43000 + i, 16'h0C0F}, 48'h0, 0, 100));

    // Time out one context
    late_id = add_message(800, 16'h0C0F, 32'h43010);
    hold_message_reads[late_id] = -1;
    wait_stored(late_id);
    late_rid = add_receive({32'h43010, 16'h0C0F}, 48'h0, 0, 800);
    while (!deliveries.exists(late_rid))
      @(posedge clk);
    while (deliveries[late_rid].context_id < 0)
      @(posedge clk);
    $display("context %0d waits for a withheld read", deliveries[late_rid].context_id);
    wait_cycles((timeout_ticks + 2) * 1061);

    // Turn timeouts off and open the other contexts with their reads withheld
    add_config(1, 2, 0);
    for (int i = 0; i < 5; i++) begin
      int id = add_message(800, 16'h0C0F, 32'h43020 + i);
      hold_message_reads[id] = -1;
      wait_stored(id);
      rids[i] = add_receive({32'h43020 + i, 16'h0C0F}, 48'h0, 0, 800);
    end
    wait_stored(add_message(800, 16'h0C0F, 32'h43030));
    waiter_rid = add_receive({32'h43030, 16'h0C0F}, 48'h0, 0, 800);
    while (!deliveries.exists(waiter_rid))
      @(posedge clk);
    wait_cycles(200);
    if (deliveries[waiter_rid].context_id >= 0)
      $display("note: receive %0d found a free context at once", waiter_rid);

    // Free the event port 250 ns after a tick, well after the timed-out context has released its lines
    wait_until(deliveries[late_rid].last_activity + (3 + 2 + 17) * 1061);
    while ((int'($realtime) - ref_release_ns) % REF_TICK_NS != 290)
      #(1.0);
    event_ready_percent = 100;
    freed_edge = edge_count;
    while (deliveries[waiter_rid].context_id < 0 && edge_count - freed_edge < 3000)
      @(posedge clk);
    if (deliveries[waiter_rid].context_id < 0 || edge_count - freed_edge > 200)
      fail($sformatf("receive %0d got context %0d %0d cycles after the event port freed the timed-out context %0d",
                     waiter_rid, deliveries[waiter_rid].context_id, edge_count - freed_edge,
                     deliveries[late_rid].context_id));
    else
      $display("receive %0d opened context %0d %0d cycles after the event port was freed", waiter_rid,
               deliveries[waiter_rid].context_id, edge_count - freed_edge);
    wait_receive_done(late_rid, 2000);

    // Let everything finish with timeouts back on
    late_completions = 1'b0;
    add_config(1, 2, 3);
    release_holds();
    wait_idle(10000);
  endtask

  // Open three contexts with every read withheld and let all but one go
  // The one kept is the context named by wanted if a receive got it, else the third receive's.
  task automatic time_out_one(logic [31:0] match_bits, int wanted, output int victim);
    int ids[3];
    int rids[3];
    int kept = 2;
    int start;
    bit opened = 1'b0;
    for (int i = 0; i < 3; i++) begin
      ids[i] = add_message(800, 16'h0C0E, match_bits + i);
      hold_message_reads[ids[i]] = -1;
    end
    wait_cycles(50);
    for (int i = 0; i < 3; i++)
      rids[i] = add_receive({match_bits + i, 16'h0C0E}, 48'h0, 0, 800);

    // Wait for all three contexts
    start = edge_count;
    while (!opened && edge_count - start < 3000) begin
      @(posedge clk);
      opened = 1'b1;
      foreach (rids[i]) begin
        if (!deliveries.exists(rids[i]))
          opened = 1'b0;
        else if (deliveries[rids[i]].context_id < 0)
          opened = 1'b0;
      end
    end
    if (!opened) begin
      fail("three receives did not all get a context");
      victim = -1;
      return;
    end
    foreach (rids[i])
      if (deliveries[rids[i]].context_id == wanted)
        kept = i;
    victim = deliveries[rids[kept]].context_id;

    // Let the reads of the other two go
    foreach (rids[i]) begin
      if (i == kept)
        continue;
      hold_message_reads.delete(ids[i]);
      foreach (open_reads[j])
        if (reads[open_reads[j]].rid == rids[i])
          reads[open_reads[j]].hold = 1'b0;
      deliveries[rids[i]].withheld = 1'b0;
    end
    wait_receive_done(rids[kept], 8000);
    if (!deliveries[rids[kept]].done)
      fail($sformatf("context %0d did not time out", victim));
    else
      $display("context %0d timed out at cycle %0d", victim, edge_count);
    wait_idle(4000);
  endtask

  // L1 and L2: rst_n in mid-traffic with every staging line reserved
  task automatic run_reset_clk();
    int ids[8];
    int fall;
    max_cycles = 60000;
    reset_both();

    // Leave the reply queue pointers away from zero when the reset comes
    add_config(2, 0, 0);
    for (int i = 0; i < 8; i++) begin
      ids[i] = add_message(3000, 16'h0D0D, 32'h50000 + i);
      hold_message_reads[ids[i]] = -1;
    end
    wait_cycles(50);
    for (int i = 0; i < 8; i++)
      void'(add_receive({32'h50000 + i, 16'h0D0D}, 48'h0, 8 * i, 3000));
    wait_until(RESET_BLACKOUT + 600);
    $display("%0d response flits outstanding before the reset", flits_outstanding);

    // Keep both match ports busy across the reset
    for (int i = 0; i < 6; i++)
      void'(add_message(200, 16'h0D0E, 32'h51000 + i));
    wait_cycles(3);
    void'(add_receive({32'h51000, 16'h0D0E}, 48'h0, 0, 256));
    void'(add_message(120, 16'h0D0F, 32'h52000));
    void'(add_receive({32'h52000, 16'h0D0F}, 48'h0, 0, 256));
    void'(add_receive({32'h51005, 16'h0D0E}, 48'h0, 0, 256));
    #(0.3);
    rst_n = 1'b0;
    fall = edge_count;
    $display("rst_n falls after cycle %0d", fall);
    wait_cycles(4);
    release_holds();
    wait_cycles(14);
    network_quiet = 1'b1;
    wait_cycles(3);
    #(0.41);
    rst_n = 1'b1;
    $display("rst_n rises after cycle %0d", edge_count);
    wait_cycles(10);
    network_quiet = 1'b0;
    wait_idle(3000);
    wait_cycles(300);
    read_exact(6);
    read_exact(4);
    wait_idle(1000);

    $display("traffic after the read blackout");
    for (int i = 0; i < 4; i++)
      void'(add_message(900, 16'h0D10, 32'h53000 + i));
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      void'(add_receive({32'h53000 + i, 16'h0D10}, 48'h0, 40, 900));
    wait_until(read_blackout_end + 100);
    wait_idle(6000);
    check_quiet_counters();
  endtask

  // L4: ref_rst_n in mid-traffic one tick before a timeout
  task automatic run_reset_ref();
    int functional_ns;
    int scan_ns;
    reset_both();
    add_config(1, 2, 3);
    timeout_across_ref_reset(32'h60000, 1'b0, ref_release_ns, functional_ns);
    auto_receive = 1'b0;
    wait_idle(20000);

    // Repeat in test_mode, where the prescaler leaves reset with ref_rst_n itself
    $display("the same timeout with test_mode high");
    timeout_across_ref_reset(32'h62000, 1'b1, ref_release_ns + 40, scan_ns);
    if (functional_ns - scan_ns < 15 || functional_ns - scan_ns > 45)
      fail($sformatf("timeout %0d ns after ref_rst_n rose in test_mode, %0d ns without it", scan_ns, functional_ns));
    wait_idle(20000);
    check_quiet_counters();
  endtask

  // Withhold a read, reset the ref_clk domain just after its second tick and time the timeout from the release
  task automatic timeout_across_ref_reset(logic [31:0] match_bits, bit scan, int tick_base_ns, output int delay_ns);
    int id;
    int rid;
    int issue_ns;
    int tick_ns;
    int release_ns;
    id = add_message(1200, 16'h0E0E, match_bits);
    hold_message_reads[id] = -1;
    wait_cycles(30);
    rid = add_receive({match_bits, 16'h0E0E}, 48'h0, 0, 1200);
    wait_until(RESET_BLACKOUT);
    auto_receive = !scan;
    while (!deliveries.exists(rid))
      @(posedge clk);
    while (deliveries[rid].reads == 0)
      @(posedge clk);
    issue_ns = int'($realtime);

    // Find the second tick after the read and reset just after it
    tick_ns = tick_base_ns + REF_TICK_NS * ((issue_ns - tick_base_ns) / REF_TICK_NS + 2);
    $display("read issued at %0d ns, ticks at %0d ns plus multiples of 1 us", issue_ns, tick_base_ns);
    if (!scan)
      for (int i = 0; i < 40; i++)
        void'(add_message($urandom_range(600, 0), 16'($urandom), match_bits + 32'h1000 + i, $urandom_range(30, 0)));
    while (int'($realtime) < tick_ns + 300)
      @(posedge clk);

    // Release 2 ns after a ref_clk edge, so both runs see the same phase
    @(posedge ref_clk);
    #(2.0);
    test_mode = scan;
    ref_rst_n = 1'b0;
    #(50.0);
    ref_rst_n = 1'b1;
    release_ns = int'($realtime);
    ref_release_ns = release_ns;
    $display("ref_rst_n low from %0d ns to %0d ns, test_mode %0d", release_ns - 50, release_ns, scan);
    wait_receive_done(rid, 4000);
    test_mode = 1'b0;
    delay_ns = int'($realtime) - release_ns;
    if (!deliveries[rid].done)
      fail("no timeout after the ref_clk reset");
    else if (delay_ns < 900 || delay_ns > 2100)
      fail($sformatf("timeout %0d ns after ref_rst_n rose", delay_ns));
    else
      $display("timeout %0d ns after ref_rst_n rose", delay_ns);
  endtask

  // Registers, reply order, a backed-up event queue and burst_lines with reads open
  task automatic run_config();
    int id;
    int rid;
    reset_both();
    $display("reset values");
    for (int a = 0; a <= 9; a++)
      read_exact(a);
    wait_idle(1000);

    $display("writes, read-only writes and unknown addresses");
    add_config(1, 1, 3);
    add_config(2, 1, 0);
    add_config(1, 1, 0);
    add_config(1, 1, 9);
    add_config(1, 1, 32'hFFFF_FFF5);
    add_config(1, 2, 32'h0001_2345);
    add_config(2, 2, 0);
    add_config(1, 0, 32'h1234_5678);
    add_config(1, 3, 32'hFFFF_FFFF);
    add_config(1, 4, 32'h0000_0100);
    add_config(1, 9, 32'h0000_0100);
    add_config(2, 10, 0);
    add_config(1, 10, 32'hFFFF_FFFF);
    add_config(2, 8'h7F, 0);
    add_config(2, 8'hFF, 0);
    add_config(3, 1, 32'h0000_0001);
    add_config(2, 1, 0);
    add_config(1, 2, 100);
    wait_idle(1000);
    for (int a = 4; a <= 9; a++)
      read_exact(a);
    wait_idle(1000);

    $display("configuration packets while the event queue is backed up");
    event_ready_percent = 0;
    for (int i = 0; i < 48; i++)
      add_config(2, i % 12, 0);
    wait_cycles(400);
    event_ready_percent = 100;
    wait_idle(2000);
    event_ready_percent = 30;
    for (int i = 0; i < 20; i++) begin
      add_config(1, 1, $urandom_range(9, 0));
      void'(add_message($urandom_range(300, 0), 16'h0F0F, 32'h70000 + i));
      void'(add_receive({32'h70000 + i, 16'h0F0F}, 48'h0, $urandom_range(63, 0), 512));
    end
    add_config(1, 1, 8);
    wait_idle(4000);
    event_ready_percent = 100;

    $display("completions while the event port is held");
    event_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      void'(add_message($urandom_range(200, 0), 16'h0F11, 32'h7200 + i));
      void'(add_receive({32'h7200 + i, 16'h0F11}, 48'h0, $urandom_range(63, 0), 256));
    end
    wait_cycles(1500);
    event_ready_percent = 100;
    wait_idle(3000);

    $display("burst_lines written while reads are open");
    id = add_message(6000, 16'h0F10, 32'h71000);
    hold_message_reads[id] = 2;
    wait_cycles(30);
    rid = add_receive({32'h71000, 16'h0F10}, 48'h0, 0, 6000);
    wait_until(RESET_BLACKOUT);
    while (deliveries[rid].reads < 3)
      @(posedge clk);
    add_config(1, 1, 2);
    wait_cycles(100);
    release_holds();
    wait_idle(6000);
    add_config(1, 1, 8);
    check_quiet_counters();
  endtask

  // Host, event and network ready toggling with random traffic
  task automatic run_backpressure();
    int sent[$];
    int start;
    max_cycles = 90000;
    reset_both();
    host_ready_percent = 60;
    event_ready_percent = 50;
    net_read_ready_percent = 70;
    message_gap_percent = 20;
    network_mode = 1;
    add_config(1, 1, $urandom_range(8, 1));
    wait_until(RESET_BLACKOUT - 3000);
    start = edge_count;
    while (edge_count - start < 12000) begin
      if (packet_queue.size() < 2 && sent.size() < 24) begin
        int length = ($urandom_range(3, 0) == 0) ? $urandom_range(3000, 257) : $urandom_range(256, 0);
        int id = add_message(length, 16'h0100 + 16'($urandom_range(3, 0)), 32'($urandom_range(1 << 20, 0)));
        sent.push_back(id);
      end
      if (receive_queue.size() == 0 && sent.size() > 0 && messages.exists(sent[0]) && $urandom_range(1, 0) == 0) begin
        int id = sent.pop_front();
        int length = message_params_length[id];
        void'(add_receive(match_field_of(id), ($urandom_range(7, 0) == 0) ? 48'h0000_0000_0003 : 48'h0,
                          $urandom_range(63, 0), ($urandom_range(4, 0) == 0) ? $urandom_range(length, 0) : length + 10));
      end
      if ($urandom_range(800, 0) == 0)
        void'(add_receive({32'($urandom), 16'h0200}, 48'h0, 0, 64));
      if ($urandom_range(2000, 0) == 0)
        add_config(2, $urandom_range(9, 0), 0);
      @(posedge clk);
    end
    while (packet_queue.size() > 0 || tx_active)
      @(posedge clk);
    wait_cycles(4);
    foreach (sent[i])
      void'(add_receive(match_field_of(sent[i]), 48'h0, $urandom_range(63, 0), 4096));
    wait_idle(30000);

    $display("long messages on every context into a slow host port");
    host_ready_percent = 30;
    sent.delete();
    for (int i = 0; i < 16; i++)
      sent.push_back(add_message($urandom_range(4000, 2500), 16'h0300, 32'h0008_0000 + i));
    while (packet_queue.size() > 0 || tx_active)
      @(posedge clk);
    wait_cycles(4);
    foreach (sent[i])
      void'(add_receive(match_field_of(sent[i]), 48'h0, $urandom_range(63, 0), 4096));
    wait_idle(40000);
    host_ready_percent = 100;
    event_ready_percent = 100;
    check_quiet_counters();
  endtask

  // Clock edge that first samples the level of tick k after ref_rst_n rose
  // The prescaler leaves reset at the third ref_clk edge after the release and raises the level on its hundredth
  // count, at ref_clk edge 103 + 100k counting the first edge after the release as 1. Returns -1 when a clk edge
  // falls at the same instant, where the order of the two is left to the simulator.
  function automatic int tick_edge(int k);
    longint release_ps = longint'(ref_release_time * 1000.0 + 0.5);
    longint first_ps = REF_PHASE_PS + REF_PERIOD_PS * ((release_ps - REF_PHASE_PS) / REF_PERIOD_PS + 1);
    longint level_ps = first_ps + REF_PERIOD_PS * (102 + 100 * longint'(k));
    longint period_ps = longint'(period_ns * 1000.0 + 0.5);
    if (level_ps < edge_ps || (level_ps - edge_ps) % period_ps == 0)
      return -1;
    return edge_count + int'((level_ps - edge_ps) / period_ps) + 1;
  endfunction

  // First tick whose edge comes after a given edge
  function automatic int next_tick(int after);
    int k = 0;
    while (tick_edge(k) <= after)
      k++;
    return k;
  endfunction

  task automatic wait_replies(int limit);
    int start = edge_count;
    while ((packet_queue.size() > 0 || tx_active || config_expect.size() > 0) && edge_count - start < limit)
      @(posedge clk);
    if (config_expect.size() > 0)
      fail($sformatf("%0d configuration replies missing after %0d cycles", config_expect.size(), limit));
  endtask

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  int phase_number = 0;
  int phase_start_errors = 0;

  task automatic begin_phase(string title);
    phase_number++;
    $display("phase %0d %s", phase_number, title);

    // Hold both resets for more than three ref_clk cycles, then forget every read of the last phase
    reset_both(48);
    open_reads.delete();
    injected.delete();
    resp_read = -1;
    network_mode = 0;
    read_latency = READ_LATENCY;
    late_read_cycles = 0;
    net_read_ready_percent = 100;
    host_ready_percent = 100;
    event_ready_percent = 100;
    errors_shown = 0;
    phase_start_errors = errors;
  endtask

  task automatic end_phase(string title);
    if (packet_queue.size() > 0 || tx_active || receive_queue.size() > 0)
      fail($sformatf("%0d packets and %0d receives left at the end of the phase", packet_queue.size() + tx_active,
                     receive_queue.size()));
    packet_queue.delete();
    receive_queue.delete();
    if (errors == phase_start_errors)
      $display("phase %0d %s: PASS", phase_number, title);
    else
      $display("phase %0d %s: FAIL, %0d errors", phase_number, title, errors - phase_start_errors);
  endtask

  // Read 0 answered 3,000 cycles late while later reads of the context come back after 4 cycles
  task automatic races_out_of_order();
    string title = "reads of one context out of order";
    int id;
    int rid;
    int taken[$];
    begin_phase(title);
    add_config(1, 1, 2);
    network_mode = 2;
    read_latency = 4;
    late_read_cycles = 3000;
    id = add_message(1792, 16'h0C21, 32'hB0000);
    late_message_read[id] = 0;
    wait_stored(id);
    wait_until(read_blackout_end - 200);
    rid = add_receive({32'hB0000, 16'h0C21}, 48'h0, 0, 1792);
    wait_receive_done(rid, 20000);

    // Report when each read was taken, from read 0
    foreach (reads[i])
      if (reads[i].rid == rid)
        taken.push_back(reads[i].taken);
    if (taken.size() > 0) begin
      string line = "";
      foreach (taken[i])
        line = {line, $sformatf(" %0d", taken[i] - taken[0])};
      $display("  reads taken at cycles%s after read 0", line);
    end
    if (taken.size() < 5 || taken[3] >= taken[0] + 3000)
      fail($sformatf("receive %0d: reads 1 to 3 were not all taken while read 0 was held", rid));
    if (!deliveries.exists(rid) || !deliveries[rid].done)
      fail($sformatf("receive %0d did not complete within 20,000 cycles", rid));
    else if (deliveries[rid].reads != 12)
      fail($sformatf("receive %0d completed after %0d reads, expected 12", rid, deliveries[rid].reads));
    wait_idle(2000);
    end_phase(title);
  endtask

  // net_read_ready low for 3 us from the cycle after read 0 is taken, with TIMEOUT at 1
  // A read counts for the timeout only once the network has taken it, and the context does not time out while
  // one of its reads waits to be taken. The receive is posted just after a tick and ready rises just after
  // another, so that every read that the network takes has its flits before the next tick.
  task automatic races_held_read();
    string title = "net_read_ready held low past a timeout";
    int id;
    int rid;
    int length;
    int start;
    int taken;
    int next;
    int offered = 0;
    realtime held_from;
    begin_phase(title);
    add_config(1, 2, 1);
    add_config(1, 1, 2);
    length = $urandom_range(3000, 1500);
    id = add_message(length, 16'h0C22, 32'hB1000);
    wait_stored(id);
    wait_until(tick_edge(next_tick(read_blackout_end)) + 20);

    // Buffer byte 256 lies 30 bytes into a line, so read 0 is 34 bytes
    rid = add_receive({32'hB1000, 16'h0C22}, 48'h0, 30, length);
    start = edge_count;
    while ((!deliveries.exists(rid) || deliveries[rid].reads == 0) && edge_count - start < 1000)
      @(posedge clk);
    if (!deliveries.exists(rid) || deliveries[rid].reads == 0) begin
      fail($sformatf("receive %0d issued no read within 1,000 cycles", rid));
      end_phase(title);
      return;
    end
    net_read_ready_percent = 0;
    taken = edge_count;
    held_from = $realtime;
    next = tick_edge(next_tick(taken));
    $display("  read 0 of %0d bytes taken at cycle %0d, next tick at cycle %0d, net_read_ready low for 3 us", length,
             taken, next);
    if (next - taken < 40)
      fail($sformatf("read 0 taken %0d cycles before a tick, too close to hold the case", next - taken));

    // Hold ready low for 3 us, then raise it 20 cycles after the next tick
    while ($realtime < held_from + 3000.0) begin
      @(posedge clk);
      if (net_read_valid)
        offered++;
    end
    next = tick_edge(next_tick(edge_count));
    while (edge_count < next + 20) begin
      @(posedge clk);
      if (net_read_valid)
        offered++;
    end
    net_read_ready_percent = 100;
    $display("  net_read_ready high again at cycle %0d, a read was offered in %0d cycles while it was low",
             edge_count + 1, offered);
    if (offered == 0)
      fail("no read was offered while net_read_ready was low");
    wait_receive_done(rid, 8000);
    if (!deliveries[rid].done)
      fail($sformatf("receive %0d did not complete within 8,000 cycles of net_read_ready rising", rid));
    else
      $display("  completion with status %0d and %0d bytes at cycle %0d", deliveries[rid].status,
               deliveries[rid].position, deliveries[rid].completed_edge);

    // Watch for reads of the message after its completion
    wait_cycles(4000);
    end_phase(title);
  endtask

  // A failing one-flit read whose flit comes at each cycle around the tick that times its context out
  // TIMEOUTS must follow the completions with status 3, whichever of the flit and the timeout wins.
  task automatic races_error_at_timeout();
    string title = "failing flit at the timeout";
    int ids[$];
    int late_in_row = 0;
    int late_total = 0;
    int first_status = -1;
    int timeouts_before = 0;
    int offset = -8;
    int trial = 0;
    begin_phase(title);
    add_config(1, 2, 1);
    add_config(1, 1, 8);
    late_read_cycles = 1000000;
    for (int i = 0; i < 24; i++) begin
      int id = add_message(298, 16'h0C23, 32'hB2000 + i);
      late_message_read[id] = 0;
      error_message_read[id] = 0;
      ids.push_back(id);
    end
    wait_stored(ids[$]);
    wait_idle(2000);
    $display("  each flit is taken from net_response a number of cycles after the first clk edge that samples the tick");

    while (late_in_row < 3 && offset <= 12 && trial < ids.size()) begin
      int k;
      int rid;
      int start;
      int due;
      int status;
      int timeouts;

      // Post the receive just after a tick, so that its read is taken well before the next
      k = next_tick(max2(edge_count, read_blackout_end));
      wait_until(tick_edge(k) + 20);
      due = tick_edge(k + 1);
      if (due < 0) begin
        wait_cycles(100);
        continue;
      end
      rid = add_receive({32'hB2000 + trial, 16'h0C23}, 48'h0, 0, 298);
      trial++;
      start = edge_count;
      while ((!deliveries.exists(rid) || deliveries[rid].reads == 0) && edge_count - start < 1000)
        @(posedge clk);
      if (!deliveries.exists(rid) || deliveries[rid].reads == 0) begin
        fail($sformatf("receive %0d issued no read within 1,000 cycles", rid));
        break;
      end
      deliveries[rid].timeout_race = 1'b1;
      if (due - edge_count < 40)
        fail($sformatf("receive %0d: read taken %0d cycles before the tick", rid, due - edge_count));
      foreach (open_reads[i])
        if (reads[open_reads[i]].rid == rid)
          reads[open_reads[i]].due = due + offset;
      wait_receive_done(rid, 4000);
      if (!deliveries[rid].done) begin
        fail($sformatf("receive %0d did not complete within 4,000 cycles", rid));
        break;
      end
      status = deliveries[rid].status;

      // Read TIMEOUTS after each completion
      read_exact(7);
      wait_replies(1000);
      timeouts = int'(register_value[7]);
      $display("  flit at tick %s: status %0d and %0d bytes, TIMEOUTS %0d", signed_text(offset), status,
               deliveries[rid].position, timeouts);
      if (timeouts - timeouts_before != ((status == 3) ? 1 : 0))
        fail($sformatf("flit at tick %s: completion status %0d, TIMEOUTS went from %0d to %0d", signed_text(offset),
                       status, timeouts_before, timeouts));
      timeouts_before = timeouts;
      if (first_status < 0)
        first_status = status;
      if (status == 3) begin
        late_total++;
        late_in_row++;
      end else begin
        late_in_row = 0;
      end
      offset++;
    end

    // The sweep must start before the due cycle and pass beyond it
    if (first_status == 3)
      fail("the first flit of the sweep came after the timeout");
    if (late_in_row < 3)
      fail($sformatf("the sweep ended at tick %s without three timeouts in a row", signed_text(offset - 1)));

    // Compare once more when nothing is moving
    wait_cycles(2500);
    read_exact(7);
    wait_idle(1000);
    wait_cycles(300);
    if (int'(register_value[7]) != late_total)
      fail($sformatf("TIMEOUTS reads %0d, %0d completions had status 3", register_value[7], late_total));
    else
      $display("  TIMEOUTS reads %0d, equal to the completions with status 3", register_value[7]);
    end_phase(title);
  endtask

  // Six remainders of one read each, one in every context, offered while net_read_ready is low, with TIMEOUT at 1
  // The network takes one read every 3 us, so that each context's read waits alone in the request register,
  // with no other read of its context committed or pending, for several ticks. No context may time out: every
  // completion has status 0 and every byte.
  function automatic int reads_taken_by(int rids[$]);
    int count = 0;
    foreach (rids[i])
      if (deliveries.exists(rids[i]))
        count += deliveries[rids[i]].reads;
    return count;
  endfunction

  task automatic races_held_last_read();
    string title = "last reads held in the request register";
    int ids[$];
    int rids[$];
    int start;
    int taken_before;
    int episodes = 0;
    realtime held_from;
    begin_phase(title);
    add_config(1, 2, 1);
    add_config(1, 1, 8);
    for (int i = 0; i < 6; i++)
      ids.push_back(add_message(298, 16'h0C24, 32'hB3000 + i));
    wait_stored(ids[$]);
    wait_idle(2000);
    wait_until(tick_edge(next_tick(max2(edge_count, read_blackout_end))) + 20);

    net_read_ready_percent = 0;
    foreach (ids[i])
      rids.push_back(add_receive({32'hB3000 + i, 16'h0C24}, 48'h0, 0, 298));
    start = edge_count;
    while (reads_taken_by(rids) < 6 && edge_count - start < 40000) begin
      held_from = $realtime;
      while ($realtime < held_from + 3000.0)
        @(posedge clk);
      if (!net_read_valid) begin
        fail($sformatf("no read offered after %0d of 6 reads were taken", reads_taken_by(rids)));
        break;
      end
      taken_before = reads_taken_by(rids);
      net_read_ready_percent = 100;
      while (reads_taken_by(rids) == taken_before)
        @(posedge clk);
      net_read_ready_percent = 0;
      episodes++;
    end
    net_read_ready_percent = 100;
    $display("  %0d reads taken in %0d episodes of net_read_ready, each after 3 us low", reads_taken_by(rids),
             episodes);
    foreach (rids[i]) begin
      wait_receive_done(rids[i], 8000);
      if (!deliveries.exists(rids[i]) || !deliveries[rids[i]].done)
        fail($sformatf("receive %0d did not complete within 8,000 cycles", rids[i]));
      else if (deliveries[rids[i]].status != 0 || deliveries[rids[i]].position != 298)
        fail($sformatf("receive %0d completed with status %0d and %0d bytes, expected status 0 and 298 bytes",
                       rids[i], deliveries[rids[i]].status, deliveries[rids[i]].position));
    end
    wait_cycles(1000);
    end_phase(title);
  endtask

  task automatic run_read_races();
    max_cycles = 200000;
    races_out_of_order();
    races_held_read();
    races_error_at_timeout();
    races_held_last_read();
  endtask

  // Send one-flit messages with receives posted as they arrive, dropping finished deliveries to keep the bench fast
  task automatic stream_short_messages(int count, logic [31:0] first_bits);
    for (int i = 0; i < count; i++) begin
      while (packet_queue.size() >= 2)
        @(posedge clk);
      void'(add_message($urandom_range(8, 0), 16'h0F0E, first_bits + i));
      if (i % 4096 == 4095) begin
        int finished_rids[$];
        foreach (deliveries[r])
          if (deliveries[r].done)
            finished_rids.push_back(r);
        foreach (finished_rids[k]) begin
          rid_of_message.delete(deliveries[finished_rids[k]].message);
          messages.delete(deliveries[finished_rids[k]].message);
          receives.delete(finished_rids[k]);
          deliveries.delete(finished_rids[k]);
        end
        $display("cycle %0d: %0d messages stored since the reset", edge_count, message_events.size());
      end
    end
    while (packet_queue.size() > 0 || tx_active)
      @(posedge clk);
  endtask

  // An entry at the last stamp of a quarter outlives 49,151 younger messages
  task automatic run_wrap();
    logic [47:0] kept = {32'h00AB_CDEF, 16'h0F0F};
    int oldest;
    int younger[$];
    int held;
    int passed;
    max_cycles = 7000000;
    reset_both();
    auto_receive = 1'b1;
    auto_skip = 1'b1;
    auto_skip_field = kept;

    $display("16,383 messages take stamps 0 to 0x3ffe");
    stream_short_messages(16383, 32'h0010_0000);
    oldest = add_message(64, kept[15:0], kept[47:16]);
    wait_stored(oldest);
    if (message_events.size() != 16384)
      fail($sformatf("the kept message is message %0d since the reset, not 16,384", message_events.size()));

    // Younger matches sit at the start of quarters 1, 2 and 3 and at the last stamp before the wrap
    $display("49,151 younger messages pass while the message at stamp 0x3fff lives");
    younger.push_back(add_message(64, kept[15:0], kept[47:16]));
    stream_short_messages(16383, 32'h0020_0000);
    younger.push_back(add_message(64, kept[15:0], kept[47:16]));
    stream_short_messages(16383, 32'h0030_0000);
    younger.push_back(add_message(64, kept[15:0], kept[47:16]));
    stream_short_messages(16381, 32'h0040_0000);
    younger.push_back(add_message(64, kept[15:0], kept[47:16]));
    held = add_message(64, kept[15:0], kept[47:16]);
    wait_idle(2000);
    wait_cycles(400);
    passed = message_events.size() - 16384;
    $display("%0d younger messages stored, the next one %s", passed, messages.exists(held) ? "taken" : "held");
    if (messages.exists(held))
      fail("a header took the last stamp before the quarter that holds the oldest live entry");
    if (passed < 49150)
      fail($sformatf("the stream held after %0d younger messages", passed));

    $display("the oldest message wins over every younger match");
    for (int i = 0; i < 6; i++)
      void'(add_receive(kept, 48'h0, 0, 256));
    // Leave time for the automatic receives to drain about 500 stored messages first
    wait_idle(100000);
    if (!rid_of_message.exists(oldest))
      fail("the message at stamp 0x3fff was not matched");
    check_quiet_counters();
  endtask

  initial begin
    #(1.0);
    max_cycles = 60000;
    case (test_name)
      "workload": run_workload();
      "search": run_search();
      "arrival": run_arrival();
      "short": run_short();
      "align": run_align();
      "reorder": run_reorder();
      "timeout": run_timeout();
      "reset_clk": run_reset_clk();
      "reset_ref": run_reset_ref();
      "config": run_config();
      "backpressure": run_backpressure();
      "read_races": run_read_races();
      "wrap": run_wrap();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
