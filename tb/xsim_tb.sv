// Four-state reset testbench
`timescale 1ns/1ps

module xsim_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real REF_PERIOD = 10.0;
  localparam real REF_PHASE = 3.7;
  localparam int REF_RESET_CYCLES = 8;
  localparam int RESET_CYCLES = 100;
  localparam int SYNC_STAGES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int READY_CYCLES = 100;
  localparam int CONTROLS = 6;
  localparam int DATA_OUTPUTS = 8;

  // Reset registers have passed through the synchronizer by this cycle
  localparam int RESET_SETTLED = SYNC_STAGES + 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  // Idle inputs
  logic match_message_valid = 1'b0;
  logic [511:0] match_message_data = '0;
  logic [95:0] match_message_header = '0;
  logic match_message_first = 1'b0;
  logic match_message_last = 1'b0;
  logic [6:0] match_message_bytes = '0;
  logic match_receive_valid = 1'b0;
  logic [191:0] match_receive_request = '0;
  logic net_read_ready = 1'b0;
  logic net_response_valid = 1'b0;
  logic [511:0] net_response_data = '0;
  logic [7:0] net_response_tag = '0;
  logic net_response_last = 1'b0;
  logic net_response_error = 1'b0;
  logic host_write_ready = 1'b0;
  logic event_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [16:0] scan_in = '0;

  // Outputs
  wire match_message_ready;
  wire match_receive_ready;
  wire match_result_valid;
  wire match_result_hit;
  wire [8:0] match_result_index;
  wire [15:0] match_result_handle;
  wire net_read_valid;
  wire [159:0] net_read_request;
  wire host_write_valid;
  wire [57:0] host_write_address;
  wire [511:0] host_write_data;
  wire [63:0] host_write_byte_enable;
  wire event_valid;
  wire [63:0] event_data;
  wire [16:0] scan_out;

  larimar_umh dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ref_clk                (ref_clk),
    .ref_rst_n              (ref_rst_n),
    .test_mode              (test_mode),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .match_message_valid    (match_message_valid),
    .match_message_ready    (match_message_ready),
    .match_message_data     (match_message_data),
    .match_message_header   (match_message_header),
    .match_message_first    (match_message_first),
    .match_message_last     (match_message_last),
    .match_message_bytes    (match_message_bytes),
    .match_receive_valid    (match_receive_valid),
    .match_receive_ready    (match_receive_ready),
    .match_receive_request  (match_receive_request),
    .match_result_valid     (match_result_valid),
    .match_result_hit       (match_result_hit),
    .match_result_index     (match_result_index),
    .match_result_handle    (match_result_handle),
    .net_read_valid         (net_read_valid),
    .net_read_ready         (net_read_ready),
    .net_read_request       (net_read_request),
    .net_response_valid     (net_response_valid),
    .net_response_data      (net_response_data),
    .net_response_tag       (net_response_tag),
    .net_response_last      (net_response_last),
    .net_response_error     (net_response_error),
    .host_write_valid       (host_write_valid),
    .host_write_ready       (host_write_ready),
    .host_write_address     (host_write_address),
    .host_write_data        (host_write_data),
    .host_write_byte_enable (host_write_byte_enable),
    .event_valid            (event_valid),
    .event_ready            (event_ready),
    .event_data             (event_data)
  );

  // Run the clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REF_PHASE);
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  // Gather the control outputs
  // Bits 1:0 are the readies and the rest are valids.
  wire [CONTROLS-1:0] controls = {event_valid, host_write_valid, net_read_valid, match_result_valid,
                                  match_receive_ready, match_message_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "match_message_ready";
      1: return "match_receive_ready";
      2: return "match_result_valid";
      3: return "net_read_valid";
      4: return "host_write_valid";
      default: return "event_valid";
    endcase
  endfunction

  function automatic bit is_valid(input int index);
    return index >= 2;
  endfunction

  function automatic bit is_known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Count the unknown bits of a data output
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (!is_known(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_data;
    logic [511:0] values [DATA_OUTPUTS];
    string names [DATA_OUTPUTS];
    int widths [DATA_OUTPUTS];
    values[0] = 512'(match_result_hit);
    names[0] = "match_result_hit";
    widths[0] = 1;
    values[1] = 512'(match_result_index);
    names[1] = "match_result_index";
    widths[1] = 9;
    values[2] = 512'(match_result_handle);
    names[2] = "match_result_handle";
    widths[2] = 16;
    values[3] = 512'(net_read_request);
    names[3] = "net_read_request";
    widths[3] = 160;
    values[4] = 512'(host_write_address);
    names[4] = "host_write_address";
    widths[4] = 58;
    values[5] = host_write_data;
    names[5] = "host_write_data";
    widths[5] = 512;
    values[6] = 512'(host_write_byte_enable);
    names[6] = "host_write_byte_enable";
    widths[6] = 64;
    values[7] = 512'(event_data);
    names[7] = "event_data";
    widths[7] = 64;
    for (int i = 0; i < DATA_OUTPUTS; i++) begin
      $display("data     %-24s %3d of %3d bits unknown after idle", names[i], unknown_bits(values[i], widths[i]),
               widths[i]);
    end
    $display("data     %-24s %3d of %3d bits unknown after idle", "scan_out", unknown_bits(512'(scan_out), 17), 17);
  endtask

  // Per-cycle observations
  typedef enum int {PHASE_RESET, PHASE_RELEASE, PHASE_IDLE, PHASE_READY} phase_t;
  phase_t phase = PHASE_RESET;
  int cycle = 0;
  int release_cycle = 0;
  int ready_rise = -1;
  int failures = 0;
  int reset_checked = 0;
  int reset_bad [CONTROLS];
  int release_bad [CONTROLS];
  int last_unknown [CONTROLS];
  int ready_bad [CONTROLS];
  int ready_checked = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      reset_bad[i] = 0;
      release_bad[i] = 0;
      last_unknown[i] = -1;
      ready_bad[i] = 0;
    end
  end

  // Sample between rising edges
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (phase != PHASE_RESET && ready_rise < 0 && match_message_ready === 1'b1) begin
      ready_rise <= cycle - release_cycle;
    end
    case (phase)
      PHASE_RESET: begin
        if (cycle >= RESET_SETTLED) begin
          reset_checked <= reset_checked + 1;
          for (int i = 0; i < CONTROLS; i++) begin
            if (controls[i] !== 1'b0) begin
              if (reset_bad[i] == 0) begin
                $display("         %s is %b in reset at cycle %0d", control_name(i), controls[i], cycle);
              end
              reset_bad[i] <= reset_bad[i] + 1;
            end
          end
        end
      end
      PHASE_RELEASE: begin
        for (int i = 0; i < CONTROLS; i++) begin
          if (controls[i] !== 1'b0) begin
            if (release_bad[i] == 0) begin
              $display("         %s is %b at edge %0d after release", control_name(i), controls[i],
                       cycle - release_cycle);
            end
            release_bad[i] <= release_bad[i] + 1;
          end
        end
      end
      PHASE_IDLE: begin
        for (int i = 0; i < CONTROLS; i++) begin
          if (!is_known(controls[i])) begin
            last_unknown[i] <= cycle;
          end
        end
      end
      PHASE_READY: begin
        ready_checked <= ready_checked + 1;
        for (int i = 0; i < CONTROLS; i++) begin
          if (!is_known(controls[i]) || (is_valid(i) && controls[i] !== 1'b0)) begin
            if (ready_bad[i] == 0) begin
              $display("         %s is %b with the sinks ready at cycle %0d", control_name(i), controls[i], cycle);
            end
            ready_bad[i] <= ready_bad[i] + 1;
          end
        end
      end
    endcase
  end

  // Print one result and count it
  task automatic report(input string phase, input int index, input string detail, input bit good);
    $display("%-8s %-24s %-32s %s", phase, control_name(index), detail, good ? "PASS" : "FAIL");
    if (!good) begin
      failures++;
    end
  endtask

  // Apply the resets, release them and idle
  // Inputs and phases change a quarter period after a rising edge, so the
  // checks on the falling edge never race with them.
  initial begin
    if ($test$plusargs("dump")) begin
      $dumpfile("xsim_tb.vcd");
      $dumpvars(1, xsim_tb);
    end

    $display("tb: rst_n and ref_rst_n low from time 0, clocks running");
    fork
      begin
        repeat (REF_RESET_CYCLES) @(posedge ref_clk);
        #(REF_PERIOD / 4.0);
        ref_rst_n = 1'b1;
        $display("tb: ref_rst_n released at %.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
        phase = PHASE_RELEASE;
        release_cycle = cycle;
        $display("tb: rst_n released at %.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);
      end
    join

    // Hold the readies low through the synchronizer
    repeat (SYNC_STAGES + 1) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    phase = PHASE_IDLE;

    $display("tb: controls during reset, %0d cycles checked from cycle %0d", reset_checked, RESET_SETTLED);
    for (int i = 0; i < CONTROLS; i++) begin
      report("reset", i, $sformatf("low in %0d of %0d cycles", reset_checked - reset_bad[i], reset_checked),
             reset_bad[i] == 0 && reset_checked > 0);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      report("release", i, $sformatf("low through edge %0d", SYNC_STAGES), release_bad[i] == 0);
    end

    // Idle with the sinks stalled
    $display("tb: idle for %0d cycles with every input quiet and the sinks not ready", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    $display("tb: match_message_ready first high at edge %0d after the release", ready_rise);
    for (int i = 0; i < CONTROLS; i++) begin
      bit good;
      string note;
      good = is_known(controls[i]) && !(is_valid(i) && controls[i] !== 1'b0);
      if (!is_known(controls[i])) begin
        note = "unknown at the end";
      end else if (last_unknown[i] < 0) begin
        note = "known throughout";
      end else begin
        note = $sformatf("known from cycle %0d", last_unknown[i] + 1 - release_cycle);
      end
      report("idle", i, $sformatf("%b, %s", controls[i], note), good);
    end
    report_data();

    // Idle with the sinks ready
    $display("tb: %0d more cycles with net_read_ready, host_write_ready and event_ready high", READY_CYCLES);
    net_read_ready = 1'b1;
    host_write_ready = 1'b1;
    event_ready = 1'b1;
    phase = PHASE_READY;
    repeat (READY_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    for (int i = 0; i < CONTROLS; i++) begin
      report("ready", i, $sformatf("%b, wrong in %0d of %0d cycles", controls[i], ready_bad[i], ready_checked),
             ready_bad[i] == 0 && ready_checked > 0);
    end

    $display("tb: %0d failures", failures);
    $finish;
  end

endmodule
