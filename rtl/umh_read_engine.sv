// Read engine

module umh_read_engine #(
  parameter int CONTEXTS = 6
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_enable,

  // Configuration and timer
  input  logic [3:0]              burst_lines,
  input  logic                    burst_write,
  output logic                    stale_read_waiting,
  input  logic [15:0]             timeout_ticks,
  input  logic                    tick,
  output logic                    count_timeout,

  // RDMA read requests
  output logic                    net_read_valid,
  input  logic                    net_read_ready,
  output logic [159:0]            net_read_request,

  // Context open and close from the merge
  input  logic                    open_valid,
  output logic                    open_ready,
  output logic [3:0]              open_context,
  input  logic [15:0]             open_initiator,
  input  logic [23:0]             open_read_handle,
  input  logic [19:0]             open_offset,
  input  logic [19:0]             open_bytes,
  input  logic [5:0]              open_line_offset,
  input  logic                    close_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              close_context,
  /* verilator lint_on UNUSEDSIGNAL */

  // Context state
  output logic [CONTEXTS-1:0]     context_open,
  output logic [2*CONTEXTS-1:0]   context_generation,
  output logic [CONTEXTS-1:0]     context_error,
  output logic [CONTEXTS-1:0]     context_receiving,
  output logic                    timeout_valid,
  output logic [3:0]              timeout_context,

  // Prefix progress in the merge
  input  logic [CONTEXTS-1:0]     prefix_written,
  input  logic                    prefix_waiting,
  output logic                    prefix_paid,

  // Staging line reservation and release
  input  logic [6:0]              free_lines,
  output logic                    reserve_valid,
  output logic [3:0]              reserve_context,
  output logic [1:0]              reserve_read,
  output logic                    reserve_first,
  output logic [3:0]              reserve_flits,
  output logic                    release_valid,
  output logic [3:0]              release_context,

  // Flits taken by staging
  input  logic                    flit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              flit_context,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]              flit_read,
  input  logic                    flit_last,
  input  logic                    flit_error,
  input  logic [CONTEXTS-1:0]     flit_writing
);

  localparam int CW = $clog2(CONTEXTS);
  localparam int QUARANTINE_TICKS = 16;
  localparam int ADMIT_LINES = 8;
  localparam int PACE_LINES = 8;
  localparam int PACE_CAP = PACE_LINES + 1;

  // Context state
  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] timed_out;
  logic [CONTEXTS-1:0] released;
  logic [CONTEXTS-1:0] closed;
  logic [CONTEXTS-1:0] error;
  logic [CONTEXTS-1:0] first_pending;
  logic [CONTEXTS-1:0] timeout_report;
  logic [CONTEXTS-1:0] release_report;
  logic [1:0]          generation [CONTEXTS];
  logic [19:0]         offset [CONTEXTS];
  logic [19:0]         remaining [CONTEXTS];
  logic [5:0]          line_offset [CONTEXTS];
  logic [15:0]         initiator [CONTEXTS];
  logic [23:0]         read_handle [CONTEXTS];
  logic [3:0]          reads_open [CONTEXTS];
  logic [1:0]          read_number [CONTEXTS];
  logic [15:0]         timer [CONTEXTS];
  logic [4:0]          quarantine [CONTEXTS];

  // Keep each context's "no read open" as a net of its own
  // Revision B1's receiving exemption taps these nets with spare gates.
  (* keep *) logic [CONTEXTS-1:0] reads_open_zero;

  // Export the context state
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      reads_open_zero[c] = reads_open[c] == 4'd0;
      context_open[c] = busy[c] & ~timed_out[c];
      context_generation[2*c +: 2] = generation[c];
      context_receiving[c] = busy[c] & ~timed_out[c] & ~reads_open_zero[c];
    end
  end

  assign context_error = error;

  // Size the next read of each context a cycle ahead
  // Reads are never committed on consecutive edges, so a size registered
  // after a commit already counts it. A size taken under an older
  // burst_lines is marked stale like a read committed at the write.
  logic [9:0]          burst_bytes;
  logic [9:0]          size_count [CONTEXTS];
  logic [3:0]          size_flits [CONTEXTS];
  logic [9:0]          next_count [CONTEXTS];
  logic [CONTEXTS-1:0] eligible;
  logic                size_stale;

  assign burst_bytes = (burst_lines == 4'd0 || burst_lines > 4'd8) ? 10'd512 : {burst_lines[3:0], 6'd0};

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [9:0] limit;
      limit = first_pending[c] ? (10'd64 - 10'(line_offset[c])) : burst_bytes;
      size_count[c] = ((remaining[c][19:10] == 10'd0) && (remaining[c][9:0] < limit)) ? remaining[c][9:0] : limit;
      size_flits[c] = 4'((11'(size_count[c]) + 11'd63) >> 6);
    end
  end

  always_ff @(posedge clk) begin
    size_stale <= burst_write;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_count[c] <= size_count[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible[c] = busy[c] & ~timed_out[c] & prefix_written[c] & (remaining[c] != 20'd0) & ~reads_open[c][read_number[c]];
    end
  end

  // Pick the next context round robin, a cycle ahead of the commit
  // The pick is checked again against the context's eligibility when the
  // read is committed, so a context that timed out in between is skipped.
  logic [CW-1:0] last_picked;
  logic          pick_found;
  logic [CW-1:0] pick_next;
  logic [CW-1:0] pick;
  logic          pick_valid;

  always_comb begin
    pick_found = 1'b0;
    pick_next = '0;
    for (int step = CONTEXTS; step >= 1; step--) begin
      logic [CW-1:0] index;
      index = CW'((int'(last_picked) + step) % CONTEXTS);
      if (eligible[index]) begin
        pick_found = 1'b1;
        pick_next = index;
      end
    end
  end

  // Keep a one-hot copy of the pick for the commit and its enables
  logic [CONTEXTS-1:0] pick_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
      pick_select <= '0;
    end else begin
      pick <= pick_next;
      pick_select <= pick_found ? CONTEXTS'(1) << pick_next : '0;
    end
  end

  // Size the picked context's next read in flits beside the pick
  // The size is taken from the same index as pick and from the same cycle as
  // next_count, so it is the picked context's size in the commit cycle, with
  // no multiplexer behind the pick's register.
  logic [3:0] pick_flits;

  always_ff @(posedge clk) begin
    pick_flits <= reset ? size_flits[0] : size_flits[pick_next];
  end

  assign pick_valid = |(pick_select & eligible);

  // Hold reads off after reset
  logic [14:0] hold_count;
  logic        hold_done;

  assign hold_done = hold_count[14];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 15'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 15'd1;
    end
  end

  // Pending read, reserving its lines
  logic        pending_valid;
  logic [3:0]  pending_left;
  logic [3:0]  pending_flits;
  logic [CW-1:0] pending_context;
  logic [1:0]  pending_read;
  logic [1:0]  pending_generation;
  logic [19:0] pending_offset;
  logic [9:0]  pending_count;
  logic        pending_stale;
  logic        pending_short;
  logic        request_stale;
  logic [CONTEXTS-1:0] waiting;

  assign reserve_valid = pending_valid & (pending_left != 4'd0);
  assign reserve_context = 4'(pending_context);
  assign reserve_read = pending_read;
  assign reserve_first = pending_left == pending_flits;
  assign reserve_flits = pending_flits;

  // Admit reads only while enough lines stay free
  // lines_after is kept as a net of its own for revision B1's admission.
  (* keep *) logic [7:0] lines_after;
  logic       admit;
  logic       gap;

  assign lines_after = {1'b0, free_lines} - {4'd0, pending_left};

  always_ff @(posedge clk) begin
    if (reset) begin
      admit <= 1'b0;
    end else begin
      admit <= ~lines_after[7] & (lines_after >= 8'(ADMIT_LINES));
    end
  end

  // Pace reads to one host line a cycle
  // The bucket gains a credit each cycle and a committed read pays for its
  // lines one cycle later, plus one line while a prefix line waits for the
  // host port. The gap that this leaves in the response stream lets the
  // prefix line in, because staged lines always go first. The cap is one
  // above the longest read so that the late payment costs no cycle.
  logic       transfer;
  logic       commit;
  logic [3:0] credit;
  logic [4:0] credit_gain;
  logic [4:0] credit_next;
  logic       paced;
  logic       paying;
  logic       paying_prefix;

  assign credit_gain = 5'(credit) + 5'd1 - (paying ? 5'(pending_flits) + 5'(paying_prefix) : 5'd0);
  assign credit_next = (credit_gain > 5'(PACE_CAP)) ? 5'(PACE_CAP) : credit_gain;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 4'(PACE_CAP);
      paced <= 1'b0;
      paying <= 1'b0;
      paying_prefix <= 1'b0;
    end else begin
      credit <= 4'(credit_next);
      paced <= credit_next >= 5'(PACE_LINES);
      paying <= commit;
      paying_prefix <= commit & prefix_waiting;
    end
  end

  assign prefix_paid = paying_prefix;

  // Commit a read and hand it to the request register
  assign transfer = pending_valid & pending_short & ~net_read_valid;
  assign commit = (~pending_valid | transfer) & admit & paced & hold_done & ~gap & pick_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_left <= 4'd0;
      pending_short <= 1'b1;
      gap <= 1'b0;
      last_picked <= '0;
    end else begin
      gap <= commit;
      if (commit) begin
        pending_valid <= 1'b1;
        pending_left <= pick_flits;
        pending_short <= pick_flits <= 4'd1;
        last_picked <= pick;
      end else begin
        if (transfer) begin
          pending_valid <= 1'b0;
        end
        if (reserve_valid) begin
          pending_left <= pending_left - 4'd1;
          pending_short <= pending_left <= 4'd2;
        end
      end
    end
    if (commit) begin
      pending_stale <= burst_write | size_stale;
    end else if (burst_write) begin
      pending_stale <= 1'b1;
    end
  end

  // Load the pending read on a gated clock
  // The commit enable would otherwise select the input of every bit.
  logic pending_clock;

  umh_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit),
    .scan_enable (scan_enable),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_flits <= pick_flits;
    pending_context <= pick;
    pending_read <= read_number[pick];
    pending_generation <= generation[pick];
    pending_offset <= offset[pick];
    pending_count <= next_count[pick];
  end

  // Mark the contexts with a read that the network has not taken
  // The pending register and the offered request carry the context's number.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      waiting[c] = (pending_valid & (pending_context == CW'(c)))
                 | (net_read_valid & (net_read_request[73:70] == 4'(c)));
    end
  end

  // Drive the read request

  always_ff @(posedge clk) begin
    if (transfer) begin
      request_stale <= pending_stale | burst_write;
    end else if (burst_write) begin
      request_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      net_read_valid <= 1'b0;
      net_read_request <= '0;
    end else begin
      if (transfer) begin
        net_read_valid <= 1'b1;
        net_read_request <= {82'd0,
                             pending_generation, pending_read, 4'(pending_context),
                             pending_count,
                             pending_offset,
                             read_handle[pending_context],
                             initiator[pending_context]};
      end else if (net_read_ready) begin
        net_read_valid <= 1'b0;
      end
    end
  end

  // Flag a read sized under an older burst_lines that the network has not taken
  assign stale_read_waiting = (pending_valid & pending_stale) | (net_read_valid & request_stale) | size_stale;

  // Offer the lowest free context to the merge
  logic [CONTEXTS-1:0] busy_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_ready <= 1'b0;
      open_context <= 4'd0;
    end else begin
      open_ready <= |(~busy_next);
      open_context <= 4'd0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (!busy_next[c]) begin
          open_context <= 4'(c);
        end
      end
    end
  end

  // Advance offset and remaining by the committed count
  // The low ten bits are added in full and the high ten only select a
  // stepped copy, so no carry runs the whole width.
  logic [19:0] offset_after [CONTEXTS];
  logic [19:0] remaining_after [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [10:0] offset_low;
      logic [10:0] remaining_low;
      offset_low = 11'(offset[c][9:0]) + 11'(next_count[c]);
      remaining_low = 11'(remaining[c][9:0]) - 11'(next_count[c]);
      offset_after[c] = {offset_low[10] ? offset[c][19:10] + 10'd1 : offset[c][19:10], offset_low[9:0]};
      remaining_after[c] = {remaining_low[10] ? remaining[c][19:10] - 10'd1 : remaining[c][19:10], remaining_low[9:0]};
    end
  end

  // Update the contexts
  logic [CW-1:0] open_slot;
  logic [CW-1:0] close_slot;
  logic [CW-1:0] flit_slot;

  assign open_slot = CW'(open_context);
  assign close_slot = CW'(close_context);
  assign flit_slot = CW'(flit_context);

  // Step offset and remaining on a gated clock for each context
  // The gate takes the open, the commit and the reset, so the commit enable
  // drives one gate a context instead of every bit.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_count
    logic        opened;
    logic        count_clock;
    logic [19:0] offset_value;
    logic [19:0] remaining_value;

    assign opened = open_valid & open_ready & (open_slot == CW'(c));

    umh_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (reset | opened | (commit & pick_select[c])),
      .scan_enable (scan_enable),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        remaining_value <= 20'd0;
      end else if (opened) begin
        remaining_value <= open_bytes;
      end else begin
        remaining_value <= remaining_after[c];
      end
      if (opened) begin
        offset_value <= open_offset;
      end else begin
        offset_value <= offset_after[c];
      end
    end

    assign offset[c] = offset_value;
    assign remaining[c] = remaining_value;
  end

  always_comb begin
    busy_next = busy;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (open_valid && open_ready && open_slot == CW'(c)) begin
        busy_next[c] = 1'b1;
      end
      if (close_valid && close_slot == CW'(c) && !timed_out[c]) begin
        busy_next[c] = 1'b0;
      end
      if (timed_out[c] && released[c] && closed[c]) begin
        busy_next[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      timed_out <= '0;
      released <= '0;
      closed <= '0;
      error <= '0;
      first_pending <= '0;
      timeout_report <= '0;
      release_report <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        generation[c] <= 2'd0;
        reads_open[c] <= 4'd0;
        read_number[c] <= 2'd0;
        timer[c] <= 16'd0;
        quarantine[c] <= 5'd0;
      end
    end else begin
      busy <= busy_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        logic opened;
        logic committed;
        logic flit_here;
        logic receiving;
        opened = open_valid && open_ready && open_slot == CW'(c);
        committed = commit && pick_select[c];
        flit_here = flit_valid && flit_slot == CW'(c);
        receiving = context_receiving[c];

        // Open with the next generation
        if (opened) begin
          generation[c] <= generation[c] + 2'd1;
          line_offset[c] <= open_line_offset;
          first_pending[c] <= open_line_offset != 6'd0;
          initiator[c] <= open_initiator;
          read_handle[c] <= open_read_handle;
          read_number[c] <= 2'd0;
          reads_open[c] <= 4'd0;
          error[c] <= 1'b0;
          timed_out[c] <= 1'b0;
          released[c] <= 1'b0;
          closed[c] <= 1'b0;
          timer[c] <= 16'd0;
          quarantine[c] <= 5'd0;
        end else begin
          // Hold each read number from its commit to its last flit
          if (committed) begin
            first_pending[c] <= 1'b0;
            read_number[c] <= read_number[c] + 2'd1;
          end
          reads_open[c] <= (reads_open[c] | (committed ? 4'd1 << read_number[c] : 4'd0))
                         & ~(flit_here && flit_last ? 4'd1 << flit_read : 4'd0);
          if (flit_here && flit_error) begin
            error[c] <= 1'b1;
          end

          // Time out a context that waits too long for a flit
          // The timer starts again at every read that the network takes and
          // stands while a read of the context waits to be taken, so no read
          // is offered after a timeout. A flit that staging takes at the edge
          // on which the timeout falls due counts as arriving before it.
          if (!receiving || flit_here || flit_writing[c] || committed || waiting[c]) begin
            timer[c] <= 16'd0;
          end else if (tick && timeout_ticks != 16'd0) begin
            if (timer[c] + 16'd1 >= timeout_ticks) begin
              timed_out[c] <= 1'b1;
              timeout_report[c] <= 1'b1;
            end else begin
              timer[c] <= timer[c] + 16'd1;
            end
          end

          // Keep the lines of a timed-out context for the response lifetime
          if (timed_out[c] && !released[c] && !release_report[c] && tick) begin
            if (quarantine[c] == 5'(QUARANTINE_TICKS - 1)) begin
              release_report[c] <= 1'b1;
            end else begin
              quarantine[c] <= quarantine[c] + 5'd1;
            end
          end
          if (close_valid && close_slot == CW'(c) && timed_out[c]) begin
            closed[c] <= 1'b1;
          end
          if (timed_out[c] && released[c] && closed[c]) begin
            timed_out[c] <= 1'b0;
          end
        end

        // Report one timeout and one release at a time
        if (timeout_valid && timeout_context == 4'(c)) begin
          timeout_report[c] <= 1'b0;
        end
        if (release_valid && release_context == 4'(c)) begin
          release_report[c] <= 1'b0;
          released[c] <= 1'b1;
        end
      end
    end
  end

  assign count_timeout = timeout_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_valid <= 1'b0;
      timeout_context <= 4'd0;
      release_valid <= 1'b0;
      release_context <= 4'd0;
    end else begin
      timeout_valid <= 1'b0;
      release_valid <= 1'b0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (timeout_report[c] && !(timeout_valid && timeout_context == 4'(c))) begin
          timeout_valid <= 1'b1;
          timeout_context <= 4'(c);
        end
        if (release_report[c] && !(release_valid && release_context == 4'(c))) begin
          release_valid <= 1'b1;
          release_context <= 4'(c);
        end
      end
    end
  end

endmodule
