// Configuration registers

module umh_config (
  input  logic        clk,
  input  logic        reset,

  // Packets from ingress and replies to the event queue
  input  logic        config_valid,
  output logic        config_ready,
  input  logic [95:0] config_header,
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [63:0] reply_data,

  // Fields to the read engine
  output logic [3:0]  burst_lines,
  output logic        burst_write,
  input  logic        stale_read_waiting,
  output logic [15:0] timeout_ticks,

  // Counter increments and status
  input  logic        count_message,
  input  logic        count_header_only,
  input  logic        count_dropped,
  input  logic        count_timeout,
  input  logic        count_search,
  input  logic        count_hit,
  input  logic [9:0]  live_entries,
  input  logic [8:0]  free_slots
);

  localparam logic [31:0] IDENTIFIER = 32'h554D_4841;

  // Decode the packet
  logic        is_write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        known;
  logic [3:0]  burst_written;

  assign is_write = (config_header[1:0] == 2'd1);
  assign address = config_header[15:8];
  assign write_data = config_header[63:32];
  assign known = (address <= 8'h09);

  // Keep the write strobe and the ID and STATUS decodes as nets of their own
  // Revision B1's spares tap them; A0 reads only config_write.
  (* keep *) logic config_write;
  (* keep *) logic address_identifier;
  (* keep *) logic address_status;

  assign config_write = config_valid & is_write;
  assign address_identifier = (address == 8'h00);
  assign address_status = (address == 8'h03);
  assign burst_written = ((write_data[3:0] == 4'd0) | (write_data[3:0] > 4'd8)) ? 4'd8 : write_data[3:0];

  // Count events
  logic [5:0]  increment;
  logic [31:0] counter [6];

  assign increment = {count_hit, count_search, count_timeout, count_dropped, count_header_only, count_message};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (increment[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  assign burst_write = config_write & (address == 8'h01);

  // Update the writable registers
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_lines <= 4'd8;
      timeout_ticks <= 16'd100;
    end else if (config_write) begin
      if (address == 8'h01) begin
        burst_lines <= burst_written;
      end
      if (address == 8'h02) begin
        timeout_ticks <= write_data[15:0];
      end
    end
  end

  // Read the register after the access
  // value is kept as a net of its own for revision B1's spares.
  (* keep *) logic [31:0] value;

  always_comb begin
    case (address)
      8'h00: value = IDENTIFIER;
      8'h01: value = {28'd0, (is_write ? burst_written : burst_lines)};
      8'h02: value = {16'd0, (is_write ? write_data[15:0] : timeout_ticks)};
      8'h03: value = {7'd0, free_slots, 6'd0, live_entries};
      8'h04: value = counter[0];
      8'h05: value = counter[1];
      8'h06: value = counter[2];
      8'h07: value = counter[3];
      8'h08: value = counter[4];
      8'h09: value = counter[5];
      default: value = '0;
    endcase
  end

  // Queue replies
  // Four places cover every packet that ingress can take before it sees
  // config_ready fall, so ready asks for an empty queue.
  logic [41:0] reply_entry [4];
  logic [1:0]  reply_head;
  logic [1:0]  reply_tail;
  logic [2:0]  reply_count;
  logic [2:0]  reply_count_next;
  logic        reply_pop;

  assign reply_pop = reply_valid & reply_ready;
  assign reply_count_next = reply_count + {2'd0, config_valid} - {2'd0, reply_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_head <= '0;
      reply_tail <= '0;
      reply_count <= '0;
      config_ready <= 1'b0;
    end else begin
      reply_count <= reply_count_next;
      config_ready <= (reply_count_next == 3'd0);
      if (config_valid) begin
        reply_tail <= reply_tail + 2'd1;
      end
      if (reply_pop) begin
        reply_head <= reply_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      reply_entry[reply_tail] <= {value, address, ~known, is_write};
    end
  end

  // Hold a CONTROL write reply until no read sized under the old burst_lines waits
  logic head_control_write;

  assign head_control_write = reply_entry[reply_head][0] & (reply_entry[reply_head][9:2] == 8'h01);
  assign reply_valid = (reply_count != 3'd0) & ~(head_control_write & stale_read_waiting);
  assign reply_data = {reply_entry[reply_head][41:10], 16'd0, reply_entry[reply_head][9:2], 4'd0,
                       reply_entry[reply_head][1:0], 2'd1};

endmodule
