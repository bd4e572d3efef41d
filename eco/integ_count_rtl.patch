--- a/rtl/lirone_pri.sv
+++ b/rtl/lirone_pri.sv
@@ -98,6 +98,9 @@
   logic                chain_shift;
   logic [63:0]         chain [LANES+1];
   logic [16*LANES-1:0] sat_counts;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LANES-1:0]    sat_latches;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic                dump_valid_q;
 
   // Synchronize the resets
@@ -210,6 +213,7 @@
     .beats_last            (beats_last),
     .errors_last           (errors_last),
     .sat_counts            (sat_counts),
+    .counts_latched        (sat_latches[0]),
     .table_read_start_q    (table_read_start),
     .table_read_word       (table_read_word),
     .table_read_done       (table_read_done),
@@ -274,7 +278,8 @@
       .chain_shift (chain_shift),
       .chain_in    (chain[l+1]),
       .chain_out   (chain[l]),
-      .sat_count   (sat_counts[16*l +: 16])
+      .sat_count   (sat_counts[16*l +: 16]),
+      .sat_latch   (sat_latches[l])
     );
   end
 
--- a/rtl/pri_ahb_slave.sv
+++ b/rtl/pri_ahb_slave.sv
@@ -31,6 +31,7 @@
   input  logic [31:0]          beats_last,
   input  logic [15:0]          errors_last,
   input  logic [16*LANES-1:0]  sat_counts,
+  input  logic                 counts_latched,
 
   // Model table
   output logic                 table_read_start_q,
@@ -60,6 +61,7 @@
   localparam logic [8:0] INDEX_INTEG_SWEEPS = 9'h003;
   localparam logic [8:0] INDEX_BEATS = 9'h004;
   localparam logic [8:0] INDEX_SEQ_ERRORS = 9'h005;
+  localparam logic [8:0] INDEX_INTEG_COUNT = 9'h006;
   localparam logic [8:0] INDEX_SAT_COUNT = 9'h008;
 
   localparam logic [1:0] FIELD_PHI = 2'd0;
@@ -115,6 +117,8 @@
   logic [31:0] stage_phi_q;
   logic [31:0] stage_delta_q;
   logic [31:0] stage_phi_rate_q;
+  logic        count_clk;
+  logic [31:0] integ_count_q;
 
   // Capture the address phase
   // These registers have no reset, so that an access whose address phase
@@ -374,6 +378,24 @@
   assign table_commit_word1 = {command_wdata_q, stage_phi_rate_q};
   assign table_read_word = {command_address_q[8:4], command_address_q[3]};
 
+  // Count the integrations whose saturation counts have latched
+  // The lanes latch on the same edge, so a read never pairs a new count
+  // with the saturation counts of the integration before.
+  pri_clock_gate u_gate_count (
+    .clk       (clk),
+    .enable    (counts_latched || rst),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (rst) begin
+      integ_count_q <= '0;
+    end else begin
+      integ_count_q <= integ_count_q + 32'd1;
+    end
+  end
+
   // Select the register read value
   always_comb begin
     register_value = 32'd0;
@@ -385,6 +407,7 @@
       INDEX_INTEG_SWEEPS: register_value = {16'd0, integ_sweeps_q};
       INDEX_BEATS: register_value = beats_last;
       INDEX_SEQ_ERRORS: register_value = {16'd0, errors_last};
+      INDEX_INTEG_COUNT: register_value = integ_count_q;
       default: begin
         for (int lane = 0; lane < LANES; lane++) begin
           if (index == INDEX_SAT_COUNT + 9'(lane)) begin
--- a/rtl/pri_lane.sv
+++ b/rtl/pri_lane.sv
@@ -23,7 +23,8 @@
   input  logic        chain_shift,
   input  logic [63:0] chain_in,
   output logic [63:0] chain_out,
-  output logic [15:0] sat_count
+  output logic [15:0] sat_count,
+  output logic        sat_latch
 );
 
   localparam logic [1:0] OP_HOLD = 2'd0;
@@ -287,5 +288,6 @@
   end
 
   assign sat_count = sat_count_q;
+  assign sat_latch = end_q[7];
 
 endmodule
