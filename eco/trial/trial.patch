--- a/rtl/flp_core.sv
+++ b/rtl/flp_core.sv
@@ -88,6 +88,7 @@
     logic [15:0] velocity_ratio;
     logic [15:0] range_scale;
     logic [23:0] delay_scale;
+    logic        law_msb_invert;
     logic        frame_busy;
     logic        frame_done;
     logic        trig_refused;
@@ -127,6 +128,7 @@
         .velocity_ratio    (velocity_ratio),
         .range_scale       (range_scale),
         .delay_scale       (delay_scale),
+        .law_msb_invert    (law_msb_invert),
         .busy              (frame_busy),
         .frame_done        (frame_done),
         .trig_refused      (trig_refused),
@@ -312,6 +314,7 @@
         .law_clk_div   (clk_law),
         .law_rst_n     (rst_law_n),
         .div_phase     (div_phase),
+        .law_msb_invert(law_msb_invert),
         .law_data_out  (law_word),
         .law_valid_out (law_valid)
     );
--- a/rtl/law_readout.sv
+++ b/rtl/law_readout.sv
@@ -17,6 +17,7 @@
     input  logic        law_clk_div,
     input  logic        law_rst_n,
     input  logic        div_phase,
+    input  logic        law_msb_invert,
     output logic [15:0] law_data_out,
     output logic        law_valid_out
 );
@@ -219,6 +220,8 @@
     // phase the cleared hand-off register is in time. Gating on div_phase low
     // keeps values launched at a law_div_clk rising edge out of the gate, so
     // a zero-delay simulation samples what the silicon samples.
+    // With law_msb_invert set, bit 15 of each word leaves inverted, which
+    // gives the delay in offset binary around 0x8000.
     assign cut_now = abort && !div_phase;
 
     always_ff @(posedge law_clk_div or negedge law_rst_n) begin
@@ -227,7 +230,7 @@
             law_data_out  <= 16'd0;
         end else begin
             law_valid_out <= handoff_valid && !cut_now;
-            law_data_out  <= cut_now ? 16'd0 : handoff_data;
+            law_data_out  <= cut_now ? 16'd0 : handoff_data ^ {law_msb_invert, 15'd0};
         end
     end
 
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@
     output logic [15:0] velocity_ratio,
     output logic [15:0] range_scale,
     output logic [23:0] delay_scale,
+    output logic        law_msb_invert,
 
     // status
     input  logic        busy,
@@ -72,7 +73,7 @@
     // The chip code's upper 24 bits are fixed; the lower 8 bits are the
     // revision code, which a metal-only change can move (revision_code.sv).
     localparam logic [23:0] CHIP_CODE           = 24'hBE16_00;
-    localparam logic [7:0]  REVISION            = 8'h01;
+    localparam logic [7:0]  REVISION            = 8'h02;
     localparam logic [7:0]  LAW_COUNT           = 8'd128;
     localparam logic [3:0]  LANE_COUNT          = 4'(LANES);
 
@@ -118,6 +119,16 @@
         end
     end
 
+    // Law word format, written at CONFIG bit 16. CONFIG is otherwise read
+    // only, so software that never writes it keeps plain law words.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            law_msb_invert <= 1'b0;
+        end else if (register_write && req_addr[7:0] == ADDR_CONFIG) begin
+            law_msb_invert <= req_wdata[16];
+        end
+    end
+
     // Command pulses
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -173,8 +184,8 @@
     logic [31:0] register_rdata;
     logic [7:0]  revision;
 
-    // Revision code from metal-programmable tie cells: 0x01, so that the
-    // identification register reads 0xBE16_0001
+    // Revision code from metal-programmable tie cells: 0x02, so that the
+    // identification register reads 0xBE16_0002
     revision_code #(.VALUE(REVISION)) u_revision (
         .revision(revision)
     );
@@ -191,7 +202,7 @@
             ADDR_DELAY_SCALE:    register_rdata[23:0] = delay_scale;
             ADDR_FRAME_COUNT:    register_rdata[15:0] = frame_count;
             ADDR_BIST_RESULT:    register_rdata[10:0] = bist_result;
-            ADDR_CONFIG:         register_rdata = {16'b0, LAW_COUNT, 4'b0, LANE_COUNT};
+            ADDR_CONFIG:         register_rdata = {15'b0, law_msb_invert, LAW_COUNT, 4'b0, LANE_COUNT};
             ADDR_SCRATCH:        register_rdata = scratch;
             default:             register_rdata = '0;
         endcase
