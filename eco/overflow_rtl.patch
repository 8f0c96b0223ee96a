--- a/rtl/trs_acc_pair.sv
+++ b/rtl/trs_acc_pair.sv
@@ -19,7 +19,8 @@
   input  logic [8:0]  clr_wr_addr,
   output logic [31:0] drain_p,
   output logic [31:0] drain_d,
-  output logic        frame_done
+  output logic        frame_done,
+  output logic        overflow
 );
 
   // POST SELECT
@@ -106,6 +107,40 @@
   assign sum_p = base_p + acc_p;
   assign sum_d = base_d + acc_pd;
 
+  // OVERFLOW DETECT
+  // The add's bit 31 terms are registered as they are, with no gate in
+  // front, and the detect is formed one edge later with bit 31 of each sum
+  // from near_p and near_d. No new logic then loads the adders or the
+  // select's buffer tree, whose bit 31 arrives late at the slow corner.
+  // acc_p never has bit 31 set, so P carries out when the base has bit 31
+  // set and the sum has it clear. Pd overflows when both addends have one
+  // sign and the sum has the other.
+  logic added;                             // add_valid one edge later
+  logic base_p_sign;                       // bit 31 of the addends at the add
+  logic base_d_sign;
+  logic acc_d_sign;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      added <= 1'b0;
+      base_p_sign <= 1'b0;
+      base_d_sign <= 1'b0;
+      acc_d_sign <= 1'b0;
+    end else begin
+      added <= add_valid;
+      base_p_sign <= base_p[31];
+      base_d_sign <= base_d[31];
+      acc_d_sign <= acc_pd[31];
+    end
+  end
+
+  logic carry_p;
+  logic overflow_d;
+
+  assign carry_p = base_p_sign & ~near_p[31];
+  assign overflow_d = (base_d_sign ~^ acc_d_sign) & (near_d[31] ^ base_d_sign);
+  assign overflow = added & (carry_p | overflow_d);
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       near_p <= 32'd0;
--- a/rtl/trs_axil_regs.sv
+++ b/rtl/trs_axil_regs.sv
@@ -32,9 +32,11 @@
   output logic [15:0] cfg_post_spacing,
   output logic        clr_row_error,
   output logic        clr_drain_late,
+  output logic        clr_overflow,
 
   input  logic        st_row_error,
   input  logic        st_drain_late,
+  input  logic        st_overflow,
   input  logic        st_init_done,
   input  logic        st_frame_active,
   input  logic [31:0] st_frame_count,
@@ -207,6 +209,11 @@
     end
   end
 
+  // The overflow clear comes straight from the write decode, because the late
+  // change has only clk flops to use. It lasts one axil_clk cycle, and the
+  // flag takes only its first core edge.
+  assign clr_overflow = write_status & w_strb[0] & w_data[1];
+
   // READ DATA
   logic [31:0] read_value;
 
@@ -217,7 +224,7 @@
       ADDR_TILE_X0:      read_value = {12'd0, cfg_tile_x0};
       ADDR_TILE_Y0:      read_value = {12'd0, cfg_tile_y0};
       ADDR_POST_SPACING: read_value = {16'd0, cfg_post_spacing};
-      ADDR_STATUS:       read_value = {22'd0, st_frame_active, st_init_done, 5'd0, st_drain_late, 1'b0, st_row_error};
+      ADDR_STATUS:       read_value = {22'd0, st_frame_active, st_init_done, 5'd0, st_drain_late, st_overflow, st_row_error};
       ADDR_FRAME_COUNT:  read_value = st_frame_count;
       ADDR_MAP_STATUS:   read_value = {st_row_count, 7'd0, st_row_open, 2'd0, st_fill_slot};
       default:           read_value = 32'd0;
--- a/rtl/westerly_trs.sv
+++ b/rtl/westerly_trs.sv
@@ -70,8 +70,10 @@
   logic [15:0] cfg_post_spacing;
   logic        clr_row_error;
   logic        clr_drain_late;
+  logic        clr_overflow;
   logic        row_error;
   logic        drain_late;
+  logic        overflow;
   logic        init_done;
   logic        frame_active;
   logic [31:0] frame_count;
@@ -105,8 +107,10 @@
     .cfg_post_spacing (cfg_post_spacing),
     .clr_row_error    (clr_row_error),
     .clr_drain_late   (clr_drain_late),
+    .clr_overflow     (clr_overflow),
     .st_row_error     (row_error),
     .st_drain_late    (drain_late),
+    .st_overflow      (overflow),
     .st_init_done     (init_done),
     .st_frame_active  (frame_active),
     .st_frame_count   (frame_count),
@@ -240,6 +244,9 @@
   logic [LANES-1:0][1:0]       frame_done;
   logic [LANES-1:0][1:0][31:0] drain_p;
   logic [LANES-1:0][1:0][31:0] drain_d;
+  logic [LANES-1:0][1:0]       acc_overflow;
+  logic [LANES-1:0]            lane_overflow;
+  logic [LANES-1:0]            relay_overflow;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic        acc_valid;
@@ -288,11 +295,38 @@
         .clr_wr_addr   (clr_wr_addr[k]),
         .drain_p       (drain_p[l][k]),
         .drain_d       (drain_d[l][k]),
-        .frame_done    (frame_done[l][k])
+        .frame_done    (frame_done[l][k]),
+        .overflow      (acc_overflow[l][k])
       );
     end
+
+    // Both sets' detects are ORed into one flop beside the lane, and a relay
+    // flop halfway to the flag splits the run across the die, which the 1x
+    // spare gates cannot drive in one cycle from lane 0.
+    trs_overflow_stage u_overflow_stage (
+      .clk        (clk),
+      .core_rst_n (core_rst_n),
+      .detect_in  (acc_overflow[l]),
+      .detect_out (lane_overflow[l])
+    );
+
+    trs_overflow_stage #(.WIDTH(1)) u_overflow_relay (
+      .clk        (clk),
+      .core_rst_n (core_rst_n),
+      .detect_in  (lane_overflow[l]),
+      .detect_out (relay_overflow[l])
+    );
   end
 
+  // OVERFLOW FLAG
+  trs_event_flag u_overflow (
+    .clk          (clk),
+    .core_rst_n   (core_rst_n),
+    .event_in     (|relay_overflow),
+    .clear_strobe (clr_overflow),
+    .flag         (overflow)
+  );
+
   // READOUT
   trs_readout #(.LANES(LANES)) u_readout (
     .clk           (clk),
--- /dev/null
+++ b/rtl/trs_overflow_stage.sv
@@ -0,0 +1,19 @@
+// Registered OR of overflow detects on their way to the flag.
+module trs_overflow_stage #(
+  parameter int WIDTH = 2
+) (
+  input  logic             clk,
+  input  logic             core_rst_n,
+  input  logic [WIDTH-1:0] detect_in,
+  output logic             detect_out
+);
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      detect_out <= 1'b0;
+    end else begin
+      detect_out <= |detect_in;
+    end
+  end
+
+endmodule
