diff -ruN a/rtl/hrc_regs.sv b/rtl/hrc_regs.sv
--- a/rtl/hrc_regs.sv
+++ b/rtl/hrc_regs.sv
@@ -62,7 +62,8 @@
   input  logic [9:0]  origin,
   input  logic [15:0] origin_steps,
   input  logic [31:0] obs_words,
-  input  logic [15:0] drop_count
+  input  logic [15:0] drop_count,
+  input  logic        clip
 );
 
   localparam int COMPONENTS = 12 * TAPS;
@@ -87,6 +88,7 @@
   localparam logic [9:0] ADDRESS_VALID_LO     = 10'h00D;
   localparam logic [9:0] ADDRESS_VALID_HI     = 10'h00E;
   localparam logic [9:0] ADDRESS_STORE_SET    = 10'h00F;
+  localparam logic [9:0] ADDRESS_CLIPS        = 10'h010;
   localparam logic [9:0] ADDRESS_LIVE         = 10'h040;
   localparam logic [9:0] ADDRESS_STORED       = 10'h080;
 
@@ -96,6 +98,7 @@
   localparam logic [1:0] KIND_LIVE    = 2'd0;
   localparam logic [1:0] KIND_STORE   = 2'd1;
   localparam logic [1:0] KIND_COMMAND = 2'd2;
+  localparam logic [1:0] KIND_CLIPS   = 2'd3;
 
   // Registers
   logic [5:0] band;
@@ -111,7 +114,7 @@
   endfunction
 
   function automatic logic is_listed(input logic [9:0] address);
-    return address[9:4] == 6'd0 || is_live(address) || is_stored(address);
+    return address[9:4] == 6'd0 || address == ADDRESS_CLIPS || is_live(address) || is_stored(address);
   endfunction
 
   function automatic logic [9:0] clamp_delay(input logic [9:0] value);
@@ -189,6 +192,7 @@
     .origin_steps        (origin_steps),
     .obs_words           (obs_words),
     .drop_count          (drop_count),
+    .clip                (clip),
     .status_busy         (status_busy),
     .status_origin_set   (status_origin_set),
     .status_origin       (status_origin),
@@ -497,6 +501,9 @@
           read_index   <= store_set_register;
           read_word    <= read_address[3:0];
           read_waiting <= 1'b1;
+        end else if (read_address == ADDRESS_CLIPS) begin
+          read_kind    <= KIND_CLIPS;
+          read_waiting <= 1'b1;
         end else begin
           rvalid <= 1'b1;
           rresp  <= RESPONSE_OKAY;
diff -ruN a/rtl/hrc_regs_core.sv b/rtl/hrc_regs_core.sv
--- a/rtl/hrc_regs_core.sv
+++ b/rtl/hrc_regs_core.sv
@@ -47,6 +47,7 @@
   input  logic [15:0] origin_steps,
   input  logic [31:0] obs_words,
   input  logic [15:0] drop_count,
+  input  logic        clip,
 
   output logic        status_busy,
   output logic        status_origin_set,
@@ -60,6 +61,7 @@
   localparam logic [1:0] KIND_LIVE    = 2'd0;
   localparam logic [1:0] KIND_STORE   = 2'd1;
   localparam logic [1:0] KIND_COMMAND = 2'd2;
+  localparam logic [1:0] KIND_CLIPS   = 2'd3;
 
   // A configuration reset clears the handshake but leaves a running
   // operation to finish, because the tap store cannot be stopped midway.
@@ -72,15 +74,19 @@
   logic       start;
   logic       unit_done;
 
+  logic        clips_take;
+  logic [15:0] clip_count;
+
   assign handshake_reset = reset | cfg_reset;
   assign start           = (request_toggle != request_seen) & ~active & ~handshake_reset;
+  assign clips_take      = start & (request_kind == KIND_CLIPS);
 
   always_comb begin
     case (kind)
       KIND_LIVE:    unit_done = live_done;
       KIND_STORE:   unit_done = store_done;
       KIND_COMMAND: unit_done = command_done;
-      default:      unit_done = 1'b0;
+      KIND_CLIPS:   unit_done = 1'b1;
     endcase
   end
 
@@ -94,12 +100,16 @@
       if (start) begin
         request_seen <= request_toggle;
       end
+      if (clips_take) begin
+        response_data <= {16'd0, clip_count};
+      end
       if (active && unit_done && reply) begin
         done_toggle <= ~done_toggle;
         case (kind)
-          KIND_LIVE:  response_data <= {{8{live_read_data[23]}}, live_read_data};
-          KIND_STORE: response_data <= store_read_data;
-          default:    response_data <= '0;
+          KIND_LIVE:    response_data <= {{8{live_read_data[23]}}, live_read_data};
+          KIND_STORE:   response_data <= store_read_data;
+          KIND_COMMAND: response_data <= '0;
+          KIND_CLIPS:   ;
         endcase
       end
     end
@@ -167,6 +177,18 @@
     end
   end
 
+  // Count saturated outputs for CLIPS. A read takes the count and clears it
+  // at one edge, and a flag raised in that cycle starts the next count.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clip_count <= '0;
+    end else if (clips_take) begin
+      clip_count <= {15'd0, clip};
+    end else if (clip && clip_count != 16'hffff) begin
+      clip_count <= clip_count + 16'd1;
+    end
+  end
+
   // Sample the status every cycle. It has no reset of its own, so that
   // OBS_DROPS, which only an observation reset clears, reads right just
   // after a core reset.
diff -ruN a/rtl/hrc_residue.sv b/rtl/hrc_residue.sv
--- a/rtl/hrc_residue.sv
+++ b/rtl/hrc_residue.sv
@@ -15,7 +15,8 @@
   input  logic [11:0] input_q,
   output logic        dac_valid,
   output logic [11:0] dac_i,
-  output logic [11:0] dac_q
+  output logic [11:0] dac_q,
+  output logic        clip
 );
 
   localparam int DELAY = 8;
@@ -40,6 +41,12 @@
     return difference[11:0];
   endfunction
 
+  function automatic logic saturates(logic [11:0] sample, logic signed [15:0] residue);
+    logic signed [16:0] difference;
+    difference = 17'($signed(sample)) - 17'(residue);
+    return difference > 17'sd2047 || difference < -17'sd2048;
+  endfunction
+
   // Delay the input to edge 9
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -80,4 +87,13 @@
     end
   end
 
+  // Flag a valid output that was saturated
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= corr_en & delayed_valid[DELAY-1] & (saturates(delayed_i[DELAY-1], residue_i) | saturates(delayed_q[DELAY-1], residue_q));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/ilvaite_hrc.sv b/rtl/ilvaite_hrc.sv
--- a/rtl/ilvaite_hrc.sv
+++ b/rtl/ilvaite_hrc.sv
@@ -139,6 +139,7 @@
   logic [15:0] origin_steps;
   logic [31:0] obs_words;
   logic [15:0] drop_count;
+  logic        clip;
 
   assign nco_enable = corr_en | adapt_en;
 
@@ -196,7 +197,8 @@
     .origin              (origin),
     .origin_steps        (origin_steps),
     .obs_words           (obs_words),
-    .drop_count          (drop_count)
+    .drop_count          (drop_count),
+    .clip                (clip)
   );
 
   // Basis generator
@@ -300,7 +302,8 @@
     .input_q     (input_q),
     .dac_valid   (dac_valid),
     .dac_i       (dac_i),
-    .dac_q       (dac_q)
+    .dac_q       (dac_q),
+    .clip        (clip)
   );
 
   // Observation FIFO
