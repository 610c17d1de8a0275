// Message ingress

module umh_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_reset,
  input  logic         scan_enable,

  // Unmatched messages
  input  logic         match_message_valid,
  output logic         match_message_ready,
  input  logic [511:0] match_message_data,
  input  logic [95:0]  match_message_header,
  input  logic         match_message_first,
  input  logic         match_message_last,

  // Search control
  input  logic         hold_headers,
  input  logic         closing,
  output logic         header_quiet,
  output logic [1:0]   stamp_quarter,

  // Arrivals and key queue
  output logic         arrival_valid,
  output logic [8:0]   arrival_index,
  output logic [47:0]  arrival_match,
  output logic         key_push_valid,
  output logic [8:0]   key_push_index,
  input  logic         key_pop,

  // Header entry release
  input  logic         entry_release_valid,
  input  logic [8:0]   entry_release_index,
  input  logic [1:0]   entry_release_quarter,

  // Header context read port
  input  logic         context_read_valid,
  output logic         context_read_ready,
  input  logic [7:0]   context_read_address,
  output logic [255:0] context_read_data,

  // Prefix completion query
  input  logic [8:0]   settle_index,
  output logic         settle_busy,

  // Prefix read port
  input  logic         prefix_read_valid,
  output logic         prefix_read_ready,
  input  logic [7:0]   prefix_read_slot,
  input  logic [1:0]   prefix_read_bank,
  output logic         prefix_data_valid,
  output logic [511:0] prefix_data,
  input  logic         slot_free_valid,
  input  logic [7:0]   slot_free_slot,

  // Configuration and status
  output logic         config_valid,
  input  logic         config_ready,
  output logic [95:0]  config_header,
  output logic         count_message,
  output logic         count_header_only,
  output logic [9:0]   live_entries,
  output logic [8:0]   free_slots
);

  localparam int QUEUE_DEPTH = 64;

  // Input register
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [95:0]  in_header;
  logic [511:0] in_data;
  logic         in_packet;
  logic         in_message_first;
  logic         accept;

  assign accept = match_message_valid & match_message_ready;

  // Decode a message header on its way in, because its first flit drives
  // several hundred loads in the decode stage
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_packet <= 1'b0;
      in_message_first <= 1'b0;
    end else begin
      in_valid <= accept;
      in_message_first <= accept & match_message_first & (match_message_header[1:0] == 2'd0);
      if (accept) begin
        in_packet <= ~match_message_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_first <= match_message_first;
      in_last <= match_message_last;
      in_header <= match_message_header;
      in_data <= match_message_data;
    end
  end

  // Allocators for header entries and prefix slots
  logic [8:0] entry_candidate;
  logic       slot_candidate_valid;
  logic [7:0] slot_candidate;
  logic       entry_take;
  logic       slot_take;
  logic       release_valid;
  logic [8:0] release_index;
  logic [1:0] release_quarter;
  logic       slot_release_valid;
  logic [7:0] slot_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      slot_release_valid <= 1'b0;
    end else begin
      release_valid <= entry_release_valid;
      slot_release_valid <= slot_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= entry_release_index;
    release_quarter <= entry_release_quarter;
    slot_release <= slot_free_slot;
  end

  // Each pool searches eight groups of its free map in one cycle and picks from
  // the registered group results in the next, into a two-place queue of indices
  // already cleared from the map. The head of the queue is the candidate.
  for (genvar pool = 0; pool < 2; pool++) begin : g_pool
    localparam int BITS = (pool == 0) ? 9 : 8;
    localparam int SIZE = 1 << BITS;
    localparam int GROUPS = 8;
    localparam int OFFSET_BITS = BITS - 3;
    localparam int GROUP_SIZE = SIZE / GROUPS;

    logic [SIZE-1:0]        free_map;
    logic [SIZE-1:0]        returned;
    logic [SIZE-1:0]        picked;
    logic                   consume;
    logic                   give_back;
    logic [BITS-1:0]        give_back_index;
    logic [GROUPS-1:0]      group_any;
    logic [OFFSET_BITS-1:0] group_first [GROUPS];
    logic [OFFSET_BITS-1:0] group_last [GROUPS];
    logic [GROUPS-1:0]      previous_group;
    logic [OFFSET_BITS-1:0] previous_offset;
    logic [GROUPS-1:0]      first_usable;
    logic [GROUPS-1:0]      usable;
    logic [GROUPS-1:0]      select;
    logic [OFFSET_BITS-1:0] offset [GROUPS];
    logic                   room;
    logic                   pick;
    logic [BITS-1:0]        pick_index;
    logic [1:0]             queue_valid;
    logic [BITS-1:0]        queue_index [2];
    logic [1:0]             kept_valid;
    logic [BITS-1:0]        kept_head;
    logic                   candidate_valid;
    logic [BITS-1:0]        candidate;

    if (pool == 0) begin : g_entry
      assign consume = entry_take;
      assign give_back = release_valid;
      assign give_back_index = release_index;
    end else begin : g_slot
      assign consume = slot_take;
      assign give_back = slot_release_valid;
      assign give_back_index = slot_release;
    end

    // Find the first and last free bit of each group
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      for (genvar level = 0; level <= OFFSET_BITS; level++) begin : g_level
        localparam int NODES = GROUP_SIZE >> level;
        logic [NODES-1:0]       any;
        logic [OFFSET_BITS-1:0] first [NODES];
        logic [OFFSET_BITS-1:0] last [NODES];

        for (genvar node = 0; node < NODES; node++) begin : g_node
          if (level == 0) begin : g_leaf
            assign any[node] = free_map[group * GROUP_SIZE + node];
            assign first[node] = OFFSET_BITS'(node);
            assign last[node] = OFFSET_BITS'(node);
          end else begin : g_inner
            assign any[node] = g_level[level-1].any[2*node] | g_level[level-1].any[2*node+1];
            assign first[node] = g_level[level-1].any[2*node] ? g_level[level-1].first[2*node]
                                                              : g_level[level-1].first[2*node+1];
            assign last[node] = g_level[level-1].any[2*node+1] ? g_level[level-1].last[2*node+1]
                                                               : g_level[level-1].last[2*node];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          group_any[group] <= 1'b0;
        end else begin
          group_any[group] <= g_level[OFFSET_BITS].any[0];
        end
      end

      always_ff @(posedge clk) begin
        group_first[group] <= g_level[OFFSET_BITS].first[0];
        group_last[group] <= g_level[OFFSET_BITS].last[0];
      end

      // Skip the bit picked in the previous cycle, which the group result still shows
      // First and last differ whenever the group holds two free bits, so one of
      // them is always usable and the queue refills every cycle.
      assign first_usable[group] = ~(previous_group[group] & (previous_offset == group_first[group]));
      assign usable[group] = group_any[group]
                           & (first_usable[group] | ~(previous_group[group] & (previous_offset == group_last[group])));
      assign offset[group] = first_usable[group] ? group_first[group] : group_last[group];

      for (genvar bit_index = 0; bit_index < GROUP_SIZE; bit_index++) begin : g_bit
        assign picked[group * GROUP_SIZE + bit_index] = select[group] & (offset[group] == OFFSET_BITS'(bit_index));
        assign returned[group * GROUP_SIZE + bit_index] =
          give_back & (give_back_index == BITS'(group * GROUP_SIZE + bit_index));
      end
    end

    // Pick from the lowest usable group while the queue has a free place
    assign room = ~queue_valid[1];
    assign pick = room & (|usable);

    always_comb begin
      pick_index = '0;
      for (int group = 0; group < GROUPS; group++) begin
        select[group] = room & usable[group];
        for (int lower = 0; lower < group; lower++) begin
          select[group] = select[group] & ~usable[lower];
        end
        pick_index = pick_index | ({3'(group), offset[group]} & {BITS{select[group]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        free_map <= {{(SIZE - 2){1'b1}}, 2'b00};
        previous_group <= '0;
      end else begin
        free_map <= (free_map & ~picked) | returned;
        previous_group <= select;
      end
    end

    always_ff @(posedge clk) begin
      previous_offset <= pick_index[OFFSET_BITS-1:0];
    end

    // Keep the picked indices in order, the head first
    assign kept_valid = consume ? {1'b0, queue_valid[1]} : queue_valid;
    assign kept_head = consume ? queue_index[1] : queue_index[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid <= 2'b11;
        queue_index[0] <= BITS'(0);
        queue_index[1] <= BITS'(1);
      end else begin
        queue_valid <= kept_valid | {pick & kept_valid[0], pick & ~kept_valid[0]};
        queue_index[0] <= (pick & ~kept_valid[0]) ? pick_index : kept_head;
        if (pick & kept_valid[0]) begin
          queue_index[1] <= pick_index;
        end
      end
    end

    assign candidate_valid = queue_valid[0];
    assign candidate = queue_index[0];
  end

  assign entry_candidate = g_pool[0].candidate;
  assign slot_candidate_valid = g_pool[1].candidate_valid;
  assign slot_candidate = g_pool[1].candidate;

  // Decode the flit in the input register
  logic       first_flit;
  logic       message_first;
  logic       config_first;
  logic       current_message;
  logic [8:0] current_index;
  logic       current_slot_valid;
  logic [7:0] current_slot;
  logic [2:0] current_flit;
  logic       current_pending;
  logic [2:0] flit_number;
  logic       flit_has_slot;
  logic [7:0] flit_slot;
  logic [8:0] flit_index;
  logic       flit_is_message;
  logic [3:0] bank_write;

  assign first_flit = in_valid & in_first;
  assign message_first = in_message_first;
  assign config_first = first_flit & (in_header[1:0] != 2'd0) & (in_header[1:0] != 2'd3);
  assign entry_take = message_first;
  assign slot_take = message_first & slot_candidate_valid;

  assign flit_number = in_first ? 3'd0 : current_flit;
  assign flit_has_slot = in_first ? slot_candidate_valid : current_slot_valid;
  assign flit_slot = in_first ? slot_candidate : current_slot;
  assign flit_index = in_first ? entry_candidate : current_index;
  assign flit_is_message = in_first ? message_first : current_message;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_write
    assign bank_write[bank] = in_valid & flit_is_message & flit_has_slot & (flit_number == 3'(bank));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_message <= 1'b0;
      current_index <= '0;
      current_slot_valid <= 1'b0;
      current_slot <= '0;
      current_flit <= '0;
      current_pending <= 1'b0;
    end else if (in_valid) begin
      if (in_first) begin
        current_message <= message_first;
        current_index <= entry_candidate;
        current_slot_valid <= slot_candidate_valid;
        current_slot <= slot_candidate;
      end
      if (flit_number != 3'd4) begin
        current_flit <= flit_number + 3'd1;
      end
      current_pending <= flit_is_message & ~in_last & (flit_number < 3'd3);
    end
  end

  // Assign arrival stamps
  logic [15:0] stamp;
  logic [15:0] stamp_next;
  logic [9:0]  quarter_live [4];

  assign stamp_next = stamp + {15'd0, message_first};
  assign stamp_quarter = stamp[15:14];

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp <= '0;
    end else begin
      stamp <= stamp_next;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic up;
    logic down;

    assign up = message_first & (stamp[15:14] == 2'(quarter));
    assign down = release_valid & (release_quarter == 2'(quarter));

    always_ff @(posedge clk) begin
      if (reset) begin
        quarter_live[quarter] <= '0;
      end else if (up != down) begin
        quarter_live[quarter] <= up ? quarter_live[quarter] + 10'd1 : quarter_live[quarter] - 10'd1;
      end
    end
  end

  // Hand arrivals to the search
  assign arrival_valid = message_first;
  assign arrival_index = entry_candidate;
  assign arrival_match = in_header[51:4];

  // Register the prefix and header context writes
  logic [511:0] prefix_write_data;
  logic [7:0]   bank_address [4];
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write_enable;
  logic         data_load;
  logic         data_clock;
  logic [127:0] context_write_data;
  logic [7:0]   context_address;
  logic [1:0]   context_enable;
  logic [1:0]   context_write_enable;
  logic         context_load;
  logic         context_clock;
  logic [127:0] context_word;
  logic         stage_active;
  logic [8:0]   stage_index;
  logic         push_valid;
  logic [8:0]   push_index;

  assign data_load = |bank_write;
  assign context_load = message_first;

  umh_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .scan_enable (scan_enable),
    .gated_clk   (data_clock)
  );

  umh_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .scan_enable (scan_enable),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge data_clock) begin
    prefix_write_data <= in_data;
  end

  assign context_word = {10'd0, slot_candidate, slot_candidate_valid, in_header[2], in_header[71:52],
                         in_header[95:72], stamp, in_header[51:4]};

  always_ff @(posedge context_clock) begin
    context_write_data <= context_word;
  end

  // Give the merge a bank unless ingress writes it in this cycle
  logic [3:0] read_grant;
  logic       context_grant;

  assign prefix_read_ready = ~bank_write[prefix_read_bank];
  assign context_read_ready = ~message_first;
  assign context_grant = context_read_valid & context_read_ready;

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_grant
    assign read_grant[bank] = prefix_read_valid & prefix_read_ready & (prefix_read_bank == 2'(bank));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write_enable <= '0;
      context_enable <= '0;
      context_write_enable <= '0;
      stage_active <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      bank_enable <= bank_write | read_grant;
      bank_write_enable <= bank_write;
      context_enable[0] <= (message_first & ~entry_candidate[0]) | context_grant;
      context_enable[1] <= (message_first & entry_candidate[0]) | context_grant;
      context_write_enable[0] <= message_first & ~entry_candidate[0];
      context_write_enable[1] <= message_first & entry_candidate[0];
      stage_active <= in_valid & flit_is_message;
      push_valid <= message_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank]) begin
        bank_address[bank] <= flit_slot;
      end else if (read_grant[bank]) begin
        bank_address[bank] <= prefix_read_slot;
      end
    end
    if (message_first) begin
      context_address <= entry_candidate[8:1];
    end else if (context_grant) begin
      context_address <= context_read_address;
    end
    stage_index <= flit_index;
    push_index <= entry_candidate;
  end

  assign key_push_valid = push_valid;
  assign key_push_index = push_index;

  // Prefix store, bank b holds flit b of every slot
  logic [511:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_prefix
    umh_ram_256x256 u_low (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .address      (bank_address[bank]),
      .write_data   (prefix_write_data[255:0]),
      .read_data    (bank_data[bank][255:0])
    );

    umh_ram_256x256 u_high (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .address      (bank_address[bank]),
      .write_data   (prefix_write_data[511:256]),
      .read_data    (bank_data[bank][511:256])
    );
  end

  // Header context, entry e in macro e[0] at word e[8:1]
  logic [127:0] context_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_context
    umh_ram_256x128 u_context (
      .clk          (clk),
      .chip_enable  (context_enable[half]),
      .write_enable (context_write_enable[half]),
      .address      (context_address),
      .write_data   (context_write_data),
      .read_data    (context_data[half])
    );
  end

  // Register the read data
  localparam int SLICES = 16;
  localparam int SLICE_BITS = 512 / SLICES;

  logic [3:0]             read_select;
  logic [SLICES-1:0][3:0] read_bank;
  logic                   context_reading;
  logic                   context_read_done;
  logic                   context_result_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
      prefix_data_valid <= 1'b0;
      context_reading <= 1'b0;
      context_read_done <= 1'b0;
    end else begin
      read_select <= read_grant;
      prefix_data_valid <= |read_bank[0];
      context_reading <= context_grant;
      context_read_done <= context_reading;
    end
  end

  // Copy the bank select for every slice of the read data
  // A single select would fan out to 2,048 gates across the prefix array.
  // Each copy drives 32 bits of every bank and the enable of its slice, and
  // keep stops synthesis from merging the equal copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= '0;
    end else begin
      read_bank <= {SLICES{read_select}};
    end
  end

  // Select the bank that was read, the others hold their last word
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read_slice
    logic [SLICE_BITS-1:0] slice_selected;

    always_comb begin
      slice_selected = '0;
      for (int bank = 0; bank < 4; bank++) begin
        slice_selected = slice_selected | (bank_data[bank][SLICE_BITS*slice +: SLICE_BITS] & {SLICE_BITS{read_bank[slice][bank]}});
      end
    end

    always_ff @(posedge clk) begin
      if (|read_bank[slice]) begin
        prefix_data[SLICE_BITS*slice +: SLICE_BITS] <= slice_selected;
      end
    end
  end

  umh_clock_gate u_context_result_gate (
    .clk         (clk),
    .enable      (context_read_done),
    .scan_enable (scan_enable),
    .gated_clk   (context_result_clock)
  );

  always_ff @(posedge context_result_clock) begin
    context_read_data <= {context_data[1], context_data[0]};
  end

  // Answer the prefix completion query
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_busy <= 1'b0;
    end else begin
      settle_busy <= (current_pending & (current_index == settle_index))
                   | (in_valid & flit_is_message & (flit_index == settle_index))
                   | (stage_active & (stage_index == settle_index));
    end
  end

  // Hand configuration packets over
  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= config_first;
    end
  end

  always_ff @(posedge clk) begin
    if (config_first) begin
      config_header <= in_header;
    end
  end

  // Count messages and free resources
  // A freed slot is counted when it can reach the head of the slot queue, so
  // the free slot count and the header-only decision agree.
  logic       header_only_event;
  logic [9:0] live_up;
  logic [9:0] live_down;
  logic [8:0] slot_count;
  logic [1:0] slot_return;

  assign header_only_event = message_first & ~slot_candidate_valid;

  // Form both steps ahead and select with the late take, so the two adders are
  // not merged into one behind it
  assign live_up = live_entries + 10'd1;
  assign live_down = live_entries - 10'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_message <= 1'b0;
      count_header_only <= 1'b0;
      live_entries <= '0;
      slot_count <= 9'd256;
      slot_return <= '0;
    end else begin
      slot_return <= {slot_return[0], slot_release_valid};
      count_message <= message_first;
      count_header_only <= header_only_event;
      live_entries <= (live_up & {10{message_first & ~release_valid}})
                    | (live_down & {10{release_valid & ~message_first}})
                    | (live_entries & {10{message_first == release_valid}});
      if (slot_take != slot_return[1]) begin
        slot_count <= slot_take ? slot_count - 9'd1 : slot_count + 9'd1;
      end
    end
  end

  assign free_slots = slot_count;

  // Track entry and key queue credits
  // A released entry is counted one cycle after its map bit returns, because a
  // header cannot claim it before it reaches the head of the entry queue.
  logic [9:0] entry_credit;
  logic [9:0] entry_credit_next;
  logic [6:0] queue_credit;
  logic [6:0] queue_credit_next;
  logic       credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= release_valid;
    end
  end

  assign entry_credit_next = entry_credit - {9'd0, message_first} + {9'd0, credit_return};
  assign queue_credit_next = queue_credit - {6'd0, message_first} + {6'd0, key_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_credit <= 10'd512;
      queue_credit <= 7'(QUEUE_DEPTH);
    end else begin
      entry_credit <= entry_credit_next;
      queue_credit <= queue_credit_next;
    end
  end

  // Decide whether the next first flit can be taken
  // One first flit may be taken at this edge before the counts see it, so the
  // limits ask for two free places unless the port could not take one.
  logic        may_take_first;
  logic        in_packet_next;
  logic [2:0]  entry_has;
  logic [2:0]  queue_has;
  logic [2:0]  entry_room_by_step;
  logic [2:0]  queue_room_by_step;
  logic        entry_room;
  logic        queue_room;
  logic        next_quarter_live;
  logic        quarter_enter_now;
  logic        quarter_enter_after;
  logic        quarter_room;
  logic        first_allowed;
  logic        ready_next;

  assign may_take_first = match_message_ready & ~in_packet;
  assign in_packet_next = accept ? ~match_message_last : in_packet;

  // Compare the registered counts first and let this cycle's steps select
  // The take and the key pop arrive late, so the sum is never formed on the
  // way to the ready register.
  assign entry_has = {entry_credit >= 10'd3, entry_credit >= 10'd2, entry_credit != 10'd0};
  assign queue_has = {queue_credit >= 7'd3, queue_credit >= 7'd2, queue_credit != 7'd0};

  assign entry_room_by_step[0] = entry_has[2] | (entry_has[1] & ~may_take_first);
  assign entry_room_by_step[1] = entry_has[1] | (entry_has[0] & ~may_take_first);
  assign entry_room_by_step[2] = entry_has[0] | ~may_take_first;
  assign queue_room_by_step[0] = queue_has[2] | (queue_has[1] & ~may_take_first);
  assign queue_room_by_step[1] = queue_has[1] | (queue_has[0] & ~may_take_first);
  assign queue_room_by_step[2] = queue_has[0] | ~may_take_first;

  assign entry_room = (message_first == credit_return) ? entry_room_by_step[1]
                    : message_first ? entry_room_by_step[0] : entry_room_by_step[2];
  assign queue_room = (message_first == key_pop) ? queue_room_by_step[1]
                    : message_first ? queue_room_by_step[0] : queue_room_by_step[2];

  // Hold the header that would take the last stamp before a live quarter
  // The header taken at this edge, if any, takes the next stamp, so the one
  // after it may take the stamp after that. Neither step carries into the
  // quarter bits while the low bits are near the end of a quarter.
  assign next_quarter_live = quarter_live[stamp[15:14] + 2'd1] != 10'd0;
  assign quarter_enter_now = next_quarter_live & (message_first ? (stamp[13:0] == 14'h3ffe)
                                                                : (stamp[13:0] == 14'h3fff));
  assign quarter_enter_after = next_quarter_live & (message_first ? (stamp[13:0] == 14'h3ffd)
                                                                  : (stamp[13:0] == 14'h3ffe));
  assign quarter_room = ~quarter_enter_now & ~(quarter_enter_after & may_take_first);

  assign first_allowed = entry_room & queue_room & quarter_room & config_ready & ~hold_headers & ~closing;
  assign ready_next = in_packet_next | first_allowed;

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      match_message_ready <= 1'b0;
    end else begin
      match_message_ready <= ready_next;
    end
  end

  // Report when no header can be in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      header_quiet <= 1'b0;
    end else begin
      header_quiet <= ~may_take_first & ~(ready_next & ~in_packet_next) & ~message_first;
    end
  end

endmodule
