CONTROL.swap_iq, RTL change

Adds CONTROL bit 1 (swap_iq) to pcal_config and exchanges I and Q between the frame
control and the polyphase filter in pcal while it is set.

diff -ruN a/rtl/pcal.sv b/rtl/pcal.sv
--- a/rtl/pcal.sv	2026-12-28 15:20:04.867969274 +0000
+++ b/rtl/pcal.sv	2026-12-28 15:20:08.740598528 +0000
@@ -66,6 +66,8 @@
   logic [14:0]       filter_im;
   logic [M-1:0]      filter_position;
   logic [7:0]        filter_tag;
+  logic [7:0]        filter_in_i;
+  logic [7:0]        filter_in_q;
   logic              fft_valid;
   logic [15+M-1:0]   fft_re;
   logic [15+M-1:0]   fft_im;
@@ -102,6 +104,7 @@
 
   // Configuration
   logic              sync_edge;
+  logic              swap_iq;
   logic [23:0]       integration_frames;
   logic [7:0]        tone_count;
   logic              arm;
@@ -242,6 +245,12 @@
     .finished_latency      (finished_latency)
   );
 
+  // Exchange I and Q ahead of the filter.
+  // The mux stays combinational in front of the filter's input register, so that the
+  // exchange adds no pipeline stage and the sample latency is unchanged.
+  assign filter_in_i = swap_iq ? frame_q : frame_i;
+  assign filter_in_q = swap_iq ? frame_i : frame_q;
+
   // Polyphase filter and FFT
   pcal_pfb_fir #(
     .CHANNELS (CHANNELS)
@@ -249,8 +258,8 @@
     .clk          (core_clock),
     .rst_n        (core_reset_n),
     .in_valid     (frame_valid),
-    .in_i         (frame_i),
-    .in_q         (frame_q),
+    .in_i         (filter_in_i),
+    .in_q         (filter_in_q),
     .in_position  (frame_position),
     .in_tag       (frame_tag),
     .out_valid    (filter_valid),
@@ -397,6 +406,7 @@
     .tone_wdata         (tone_wdata),
     .tone_rdata         (tone_rdata),
     .sync_edge          (sync_edge),
+    .swap_iq            (swap_iq),
     .integration_frames (integration_frames),
     .tone_count         (tone_count),
     .arm                (arm),
diff -ruN a/rtl/pcal_config.sv b/rtl/pcal_config.sv
--- a/rtl/pcal_config.sv	2026-12-28 15:20:04.868291568 +0000
+++ b/rtl/pcal_config.sv	2026-12-28 15:20:08.741810067 +0000
@@ -29,6 +29,7 @@
   input  logic [31:0] tone_rdata,
 
   output logic        sync_edge,
+  output logic        swap_iq,
   output logic [23:0] integration_frames,
   output logic [7:0]  tone_count,
   output logic        arm,
@@ -203,7 +204,7 @@
   always_comb begin
     case (command_address)
       ADDRESS_CONTROL: begin
-        register_value = {31'd0, sync_edge};
+        register_value = {30'd0, swap_iq, sync_edge};
       end
       ADDRESS_FRAMES: begin
         register_value = {8'd0, integration_frames};
@@ -410,10 +411,12 @@
   always_ff @(posedge settings_clock or negedge rst_n) begin
     if (!rst_n) begin
       sync_edge <= 1'b0;
+      swap_iq <= 1'b0;
       integration_frames <= FRAMES_RESET;
     end else begin
       if (command_address == ADDRESS_CONTROL) begin
         sync_edge <= command_data[0];
+        swap_iq <= command_data[1];
       end
       if (command_address == ADDRESS_FRAMES) begin
         integration_frames <= command_data[23:0];
