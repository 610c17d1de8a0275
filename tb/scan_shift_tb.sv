// Scan shift testbench

module scan_shift_tb;

  logic        clock = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // Shift with both resets released and every functional input low
  larimar_umh dut (
    .clk                   (clock),
    .rst_n                 (1'b1),
    .ref_clk               (clock),
    .ref_rst_n             (1'b1),
    .test_mode             (1'b1),
    .scan_enable           (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .match_message_valid   (1'b0),
    .match_message_ready   (),
    .match_message_data    ('0),
    .match_message_header  ('0),
    .match_message_first   (1'b0),
    .match_message_last    (1'b0),
    .match_message_bytes   ('0),
    .match_receive_valid   (1'b0),
    .match_receive_ready   (),
    .match_receive_request ('0),
    .match_result_valid    (),
    .match_result_hit      (),
    .match_result_index    (),
    .match_result_handle   (),
    .net_read_valid        (),
    .net_read_ready        (1'b0),
    .net_read_request      (),
    .net_response_valid    (1'b0),
    .net_response_data     ('0),
    .net_response_tag      ('0),
    .net_response_last     (1'b0),
    .net_response_error    (1'b0),
    .host_write_valid      (),
    .host_write_ready      (1'b0),
    .host_write_address    (),
    .host_write_data       (),
    .host_write_byte_enable(),
    .event_valid           (),
    .event_ready           (1'b0),
    .event_data            ()
  );

  `include "scan_shift_probes.svh"

  // Bit 17 asks for the flop outputs after that clock
  logic [17:0] stimulus [CYCLES];
  string       stimulus_file;
  string       scan_out_file;
  string       flops_file;
  int          scan_out_handle;
  int          flops_handle;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("scan_out=%s", scan_out_file)
        || !$value$plusargs("flops=%s", flops_file)) begin
      $fatal(1, "SCAN needs +stimulus=, +scan_out= and +flops=");
    end
    $readmemb(stimulus_file, stimulus);
    scan_out_handle = $fopen(scan_out_file, "w");
    flops_handle = $fopen(flops_file, "w");
    if (scan_out_handle == 0 || flops_handle == 0) begin
      $fatal(1, "SCAN cannot write %s or %s", scan_out_file, flops_file);
    end

    // Apply each bit before the rising edge and read late in the high phase
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle][16:0];
      #5 clock = 1'b1;
      #4;
      $fwrite(scan_out_handle, "%b\n", scan_out);
      if (stimulus[cycle][17]) begin
        for (int word = WORDS - 1; word >= 0; word--) begin
          $fwrite(flops_handle, "%b", flops[word*1024 +: 1024]);
        end
        $fwrite(flops_handle, "\n");
      end
      #1 clock = 1'b0;
      if ((cycle + 1) % 2000 == 0) begin
        $display("SCAN clock %0d of %0d", cycle + 1, CYCLES);
        $fflush();
      end
    end
    $fclose(scan_out_handle);
    $fclose(flops_handle);
    $finish;
  end

endmodule
