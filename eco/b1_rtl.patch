--- a/rtl/umh_config.sv
+++ b/rtl/umh_config.sv
@@ -29,7 +29,7 @@
   input  logic [8:0]  free_slots
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h554D_4841;
+  localparam logic [31:0] IDENTIFIER = 32'h554D_4842;
 
   // Decode the packet
   logic        is_write;
@@ -87,6 +87,19 @@
     end
   end
 
+  // Keep the header-only flag, write-one-to-clear with set winning
+  // The spare flop holds the flag inverted, so it holds 1 after reset.
+  logic status_clear;
+  logic header_only_next;
+  logic header_only_none;
+
+  assign status_clear = config_write & address_status & write_data[31];
+  assign header_only_next = ~reset & (count_header_only | (~header_only_none & ~status_clear));
+
+  always_ff @(posedge clk) begin
+    header_only_none <= ~header_only_next;
+  end
+
   // Read the register after the access
   // value is kept as a net of its own for revision B1's spares.
   (* keep *) logic [31:0] value;
@@ -96,7 +109,7 @@
       8'h00: value = IDENTIFIER;
       8'h01: value = {28'd0, (is_write ? burst_written : burst_lines)};
       8'h02: value = {16'd0, (is_write ? write_data[15:0] : timeout_ticks)};
-      8'h03: value = {7'd0, free_slots, 6'd0, live_entries};
+      8'h03: value = {header_only_next, 6'd0, free_slots, 6'd0, live_entries};
       8'h04: value = counter[0];
       8'h05: value = counter[1];
       8'h06: value = counter[2];
--- a/rtl/umh_ingress.sv
+++ b/rtl/umh_ingress.sv
@@ -595,10 +595,15 @@
     end
   end
 
+  // Load header bit 63 in every cycle
+  // The STATUS clear reads it only in the cycle after config_first, and the
+  // spare flop that holds it has no enable.
   always_ff @(posedge clk) begin
     if (config_first) begin
-      config_header <= in_header;
+      config_header[62:0] <= in_header[62:0];
+      config_header[95:64] <= in_header[95:64];
     end
+    config_header[63] <= in_header[63];
   end
 
   // Count messages and free resources
--- a/rtl/umh_read_engine.sv
+++ b/rtl/umh_read_engine.sv
@@ -71,6 +71,7 @@
   localparam int CW = $clog2(CONTEXTS);
   localparam int QUARANTINE_TICKS = 16;
   localparam int ADMIT_LINES = 8;
+  localparam int SHORT_BURST_LINES = 4;
   localparam int PACE_LINES = 8;
   localparam int PACE_CAP = PACE_LINES + 1;
 
@@ -228,20 +229,43 @@
 
   // Admit reads only while enough lines stay free
   // lines_after is kept as a net of its own for revision B1's admission.
+  // The terms are written as the spare cells form them. Bit 2 of
+  // lines_after stands for lines_after >= 4, because lines_after is never
+  // negative.
   (* keep *) logic [7:0] lines_after;
   logic       admit;
   logic       gap;
+  logic       lines_eight;
+  logic       lines_four;
+  logic       burst_short;
 
   assign lines_after = {1'b0, free_lines} - {4'd0, pending_left};
+  assign lines_eight = ~lines_after[7] & (lines_after >= 8'(ADMIT_LINES));
+  assign lines_four = ~reset & (lines_eight | lines_after[2]);
+  assign burst_short = burst_lines <= 4'(SHORT_BURST_LINES);
 
   always_ff @(posedge clk) begin
     if (reset) begin
       admit <= 1'b0;
     end else begin
-      admit <= ~lines_after[7] & (lines_after >= 8'(ADMIT_LINES));
+      admit <= lines_eight | (lines_after[2] & burst_short);
     end
   end
 
+  // Keep lines_after up to 3 for the receiving exemption
+  logic [1:0] lines_fit;
+
+  always_ff @(posedge clk) begin
+    lines_fit <= lines_after[1:0] | {2{lines_four}};
+  end
+
+  // Let a receiving context go on with a read of up to 3 lines that fits
+  logic                pick_receiving;
+  logic                exempt;
+
+  assign pick_receiving = |(pick_select & ~reads_open_zero);
+  assign exempt = pick_receiving & (pick_flits[3:2] == 2'd0) & (pick_flits[1:0] <= lines_fit);
+
   // Pace reads to one host line a cycle
   // The bucket gains a credit each cycle and a committed read pays for its
   // lines one cycle later, plus one line while a prefix line waits for the
@@ -278,7 +302,7 @@
 
   // Commit a read and hand it to the request register
   assign transfer = pending_valid & pending_short & ~net_read_valid;
-  assign commit = (~pending_valid | transfer) & admit & paced & hold_done & ~gap & pick_valid;
+  assign commit = (~pending_valid | transfer) & (admit | exempt) & paced & hold_done & ~gap & pick_valid;
 
   always_ff @(posedge clk) begin
     if (reset) begin
