// Reset synchronizer

module umh_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic              ready_reset,
  output logic [COPIES-1:0] logic_reset
);

  logic              stage1;
  logic              stage2;
  logic [COPIES-1:0] stage3;

  // Sample the raw reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Keep one last stage for each unit
  // A single last stage fanned out to every unit through a long chain of
  // buffers. Each copy has a block of its own, because synthesis merges the
  // bits of one register even when the block is kept.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage3
    (* keep *)
    always_ff @(posedge clk) begin
      stage3[copy] <= stage2;
    end
  end

  // Hold ready registers in reset until the logic has left it
  always_comb begin
    if (test_mode) begin
      ready_reset = ~reset_n;
      logic_reset = {COPIES{~reset_n}};
    end else begin
      ready_reset = ~(stage2 & stage3[0]);
      logic_reset = ~stage3;
    end
  end

endmodule
