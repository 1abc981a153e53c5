diff -ru a/rtl/soria_mdr.sv b/rtl/soria_mdr.sv
--- a/rtl/soria_mdr.sv
+++ b/rtl/soria_mdr.sv
@@ -125,6 +125,7 @@
   logic                 event_overrun;
   logic                 event_pass;
   logic                 event_done;
+  logic                 run_clipped;
 
   logic                 data_set;
   logic [3:0]           data_ce;
@@ -187,6 +188,7 @@
     .event_overrun       (event_overrun),
     .event_pass          (event_pass),
     .event_done          (event_done),
+    .run_clipped         (run_clipped),
     .irq                 (irq_clk),
     .data_set            (data_set),
     .data_ce             (data_ce),
@@ -241,6 +243,8 @@
   logic       corr_enable;
   logic       xform_enable;
   logic       tone_enable;
+  logic       xform_clip;
+  logic       tone_clip;
 
   soria_sequencer u_sequencer (
     .clk            (clk),
@@ -278,7 +282,10 @@
     .event_record   (event_record),
     .event_overrun  (event_overrun),
     .event_pass     (event_pass),
-    .event_done     (event_done)
+    .event_done     (event_done),
+    .xform_clip     (xform_clip),
+    .tone_clip      (tone_clip),
+    .run_clipped    (run_clipped)
   );
 
   // averager
@@ -380,7 +387,8 @@
     .tw_ce          (tw_ce),
     .tw_addr        (tw_addr),
     .tw_rdata       (tw_rdata),
-    .tw_bus_request (tw_bus_request)
+    .tw_bus_request (tw_bus_request),
+    .clip           (xform_clip)
   );
 
   // tone unit and result stream
@@ -404,7 +412,8 @@
     .tt_rdata      (tt_rdata),
     .res_valid     (res_valid),
     .res_data      (res_data),
-    .res_ready     (res_ready)
+    .res_ready     (res_ready),
+    .clip          (tone_clip)
   );
 
   // processing requests; idle units drive zero, and the data window is open only while processing is idle
diff -ru a/rtl/soria_registers.sv b/rtl/soria_registers.sv
--- a/rtl/soria_registers.sv
+++ b/rtl/soria_registers.sv
@@ -46,6 +46,7 @@
   input  logic                 event_overrun,
   input  logic                 event_pass,
   input  logic                 event_done,
+  input  logic                 run_clipped,
   output logic                 irq,
 
   output logic                 data_set,
@@ -235,38 +236,44 @@
   end
 
   // collect the interrupt events
-  logic [3:0] irq_status;
-  logic [3:0] irq_enable;
-  logic [3:0] irq_clear;
+  // CLIP is set with the DONE of a run that saturated.
+  logic [4:0] irq_status;
+  logic [4:0] irq_enable;
+  logic [4:0] irq_clear;
+  logic [4:0] irq_event;
 
-  assign irq_clear = (register_write & (offset == 6'd3)) ? request_wdata[3:0] : 4'd0;
+  assign irq_clear = (register_write & (offset == 6'd3)) ? request_wdata[4:0] : 5'd0;
+  assign irq_event = {event_done & run_clipped, event_done, event_overrun, event_pass, event_record};
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status <= 4'd0;
-      irq_enable <= 4'd0;
+      irq_status <= 5'd0;
+      irq_enable <= 5'd0;
       irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {event_done, event_overrun, event_pass, event_record};
+      irq_status <= (irq_status & ~irq_clear) | irq_event;
       if (register_write & (offset == 6'd4)) begin
-        irq_enable <= request_wdata[3:0];
+        irq_enable <= request_wdata[4:0];
       end
       irq <= |(irq_status & irq_enable);
     end
   end
 
   // copy the correlator sums for reading
-  // A pass that ends while the copy is frozen leaves it stale until the release. If the next
-  // pass is already running at the release, the copy waits for that pass to end, because the
-  // correlator's sums are partial during a pass.
+  // Every pass that ends is kept with its count and start lag. The copy takes the pass as it
+  // ends, or the kept one at the release when the last pass ended while the copy was frozen.
+  // The correlator never waits for the release, because a later pass only replaces the kept
+  // one.
   logic                freeze;
   logic                release_copy;
   logic                frozen;
   logic                stale;
-  logic                passing;
   logic                copy;
   logic [15:0]         pass_count;
   logic [15:0]         pass_next;
+  logic [15:0]         kept_pass;
+  logic [9:0]          kept_lag;
+  logic [32*LAGS-1:0]  kept_sums;
   logic [15:0]         copy_pass;
   logic [9:0]          copy_lag;
   logic [32*LAGS-1:0]  copy_sums;
@@ -274,13 +281,12 @@
   assign freeze = register_read & (offset == 6'd14);
   assign release_copy = register_read & (offset == LAST_SUM);
   assign pass_next = pass_count + {15'd0, corr_done};
-  assign copy = (corr_done | stale) & ((~frozen & ~freeze) | release_copy) & (corr_done | ~passing);
+  assign copy = (corr_done | stale) & ((~frozen & ~freeze) | release_copy);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       frozen <= 1'b0;
       stale <= 1'b0;
-      passing <= 1'b0;
       pass_count <= 16'd0;
     end else begin
       if (freeze) begin
@@ -289,24 +295,28 @@
         frozen <= 1'b0;
       end
       stale <= (stale | corr_done) & ~copy;
-      if (corr_start) begin
-        passing <= 1'b1;
-      end else if (corr_done) begin
-        passing <= 1'b0;
-      end
       pass_count <= pass_next;
     end
   end
 
+  // keep the pass that ends; it is read only once stale is set, so it needs no reset
+  always_ff @(posedge clk) begin
+    if (corr_done) begin
+      kept_pass <= pass_next;
+      kept_lag <= corr_pass_lag;
+      kept_sums <= corr_sums;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       copy_pass <= 16'd0;
       copy_lag <= 10'd0;
       copy_sums <= '0;
     end else if (copy) begin
-      copy_pass <= pass_next;
-      copy_lag <= corr_pass_lag;
-      copy_sums <= corr_sums;
+      copy_pass <= corr_done ? pass_next : kept_pass;
+      copy_lag <= corr_done ? corr_pass_lag : kept_lag;
+      copy_sums <= corr_done ? corr_sums : kept_sums;
     end
   end
 
@@ -318,8 +328,8 @@
       6'd0: register_value = IDENTITY;
       6'd1: register_value = {28'd0, control_set, 2'd0, run};
       6'd2: register_value = {25'd0, frozen, preset_pending, clear_pending, proc_set, avg_set, proc_busy, averaging};
-      6'd3: register_value = {28'd0, irq_status};
-      6'd4: register_value = {28'd0, irq_enable};
+      6'd3: register_value = {27'd0, irq_status};
+      6'd4: register_value = {27'd0, irq_enable};
       6'd5: register_value = record_count;
       6'd6: register_value = overrun_count;
       6'd7: register_value = {16'd0, shadow_periods};
diff -ru a/rtl/soria_sequencer.sv b/rtl/soria_sequencer.sv
--- a/rtl/soria_sequencer.sv
+++ b/rtl/soria_sequencer.sv
@@ -36,7 +36,10 @@
   output logic        event_record,
   output logic        event_overrun,
   output logic        event_pass,
-  output logic        event_done
+  output logic        event_done,
+  input  logic        xform_clip,
+  input  logic        tone_clip,
+  output logic        run_clipped
 );
 
   // averaging follows run one cycle late, after the record settings have loaded
@@ -243,6 +246,17 @@
     end
   end
 
+  // Collect the saturations of one run
+  // The register runs on the free clock and clears at launch, so the run's DONE takes exactly
+  // its own saturations, even when the next run starts before firmware serves that DONE.
+  always_ff @(posedge clk) begin
+    if (rst | launch) begin
+      run_clipped <= 1'b0;
+    end else if (xform_clip | tone_clip) begin
+      run_clipped <= 1'b1;
+    end
+  end
+
   // interrupt events
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/soria_tone.sv b/rtl/soria_tone.sv
--- a/rtl/soria_tone.sv
+++ b/rtl/soria_tone.sv
@@ -15,7 +15,8 @@
   input  logic [63:0]  tt_rdata,
   output logic         res_valid,
   output logic [63:0]  res_data,
-  input  logic         res_ready
+  input  logic         res_ready,
+  output logic         clip
 );
 
   // Reverse the ten bits of a bin
@@ -49,6 +50,11 @@
     return {value[35], {31{~value[35]}}};
   endfunction
 
+  // Flag a value that saturate changes
+  function automatic logic saturates(input logic [35:0] value);
+    return ~((&value[35:31]) | ~(|value[35:31]));
+  endfunction
+
   // Sequence
   // Each tone moves through five slots of four steps. A step is a cycle in
   // which the result buffer has room, and every register below that is not a
@@ -267,14 +273,18 @@
   logic [47:0] partial;
   logic [35:0] gain_sum;
   logic [31:0] test_part;
+  logic [35:0] difference;
   logic [31:0] residual;
   logic [31:0] residual_re;
   logic [31:0] residual_im;
+  logic        residual_re_clipped;
+  logic        residual_im_clipped;
 
   assign subtract = phase[1];
   assign pair_sum = {partial[47], partial} + ({product[47], product} ^ {49{subtract}}) + {48'd0, subtract};
   assign test_part = phase[1] ? result_test[63:32] : result_test[31:0];
-  assign residual = saturate({{4{test_part[31]}}, test_part} + ~{gain_sum[35], gain_sum[35:1]} + {35'd0, ~gain_sum[0]});
+  assign difference = {{4{test_part[31]}}, test_part} + ~{gain_sum[35], gain_sum[35:1]} + {35'd0, ~gain_sum[0]};
+  assign residual = saturate(difference);
 
   always_ff @(posedge clk) begin
     if (advance) begin
@@ -286,9 +296,11 @@
       end
       if (phase == 2'd0) begin
         residual_re <= residual;
+        residual_re_clipped <= saturates(difference);
       end
       if (phase == 2'd2) begin
         residual_im <= residual;
+        residual_im_clipped <= saturates(difference);
       end
     end
   end
@@ -319,6 +331,9 @@
   assign push = advance & slot_valid[4];
   assign pop = res_valid & res_ready;
 
+  // flag a saturated residual as its beat enters the buffer
+  assign clip = push & (phase == 2'd3) & (residual_re_clipped | residual_im_clipped);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       res_valid <= 1'b0;
diff -ru a/rtl/soria_transform.sv b/rtl/soria_transform.sv
--- a/rtl/soria_transform.sv
+++ b/rtl/soria_transform.sv
@@ -13,7 +13,8 @@
   output logic         tw_ce,
   output logic [7:0]   tw_addr,
   input  logic [31:0]  tw_rdata,
-  input  logic         tw_bus_request
+  input  logic         tw_bus_request,
+  output logic         clip
 );
 
   // Each stage issues 128 groups of four slots, one read per cycle. Slot j reads bank
@@ -260,7 +261,9 @@
   // multiply by the twiddle
   logic signed [31:0] product_re;
   logic signed [31:0] product_im;
+  logic               product_clipped;
   logic [63:0]        lower_line [3];
+  logic [2:1]         lower_clipped;
 
   soria_twiddle_multiplier u_multiplier (
     .clk           (clk),
@@ -270,7 +273,8 @@
     .cosine        (twiddle_line[3][15:0]),
     .sine          (twiddle_line[3][31:16]),
     .product_re    (product_re),
-    .product_im    (product_im)
+    .product_im    (product_im),
+    .clipped       (product_clipped)
   );
 
   assign lower_line[0] = {product_im, product_re};
@@ -278,6 +282,7 @@
   always_ff @(posedge clk) begin
     lower_line[1] <= lower_line[0];
     lower_line[2] <= lower_line[1];
+    lower_clipped <= {lower_clipped[1], product_clipped};
   end
 
   // assemble the write-back
@@ -294,6 +299,8 @@
   logic [1:0]  select_high;
   logic [63:0] lane_low;
   logic [63:0] lane_high;
+  logic        low_clipped;
+  logic        high_clipped;
 
   assign write = line_valid[10];
   assign write_slot = write_count[1:0];
@@ -332,6 +339,18 @@
       2'd2: lane_high = lower_line[1];
       default: lane_high = lower_line[0];
     endcase
+
+    case (select_low)
+      2'd2: low_clipped = lower_clipped[2];
+      2'd3: low_clipped = lower_clipped[1];
+      default: low_clipped = 1'b0;
+    endcase
+
+    case (select_high)
+      2'd2: high_clipped = lower_clipped[1];
+      2'd3: high_clipped = product_clipped;
+      default: high_clipped = 1'b0;
+    endcase
   end
 
   // register the requests
@@ -368,6 +387,7 @@
     end
     tw_addr <= issue ? exponent[7:0] : 8'd0;
     write_word <= write ? {lane_high[63:32], lane_low[63:32], lane_high[31:0], lane_low[31:0]} : 128'd0;
+    clip <= write & (low_clipped | high_clipped);
   end
 
   assign mem_ce = {bank_ce, bank_ce};
diff -ru a/rtl/soria_twiddle_multiplier.sv b/rtl/soria_twiddle_multiplier.sv
--- a/rtl/soria_twiddle_multiplier.sv
+++ b/rtl/soria_twiddle_multiplier.sv
@@ -8,7 +8,8 @@
   input  logic signed [15:0] cosine,
   input  logic signed [15:0] sine,
   output logic signed [31:0] product_re,
-  output logic signed [31:0] product_im
+  output logic signed [31:0] product_im,
+  output logic               clipped
 );
 
   // The output, four cycles after the inputs, is sat32(rhe(d (cosine - j sine) / 2^16)),
@@ -125,9 +126,24 @@
     end
   endfunction
 
+  // flag a rounded value outside 32 bits, which the saturation changes
+  function automatic logic saturates(
+    input logic signed [33:0] low,
+    input logic signed [34:0] high
+  );
+    logic               quotient_odd;
+    logic               round_up;
+    logic signed [34:0] total;
+    quotient_odd = low[16] ^ high[0];
+    round_up = low[15] & ((|low[14:0]) | quotient_odd);
+    total = 35'($signed(low[33:16])) + high + 35'(round_up);
+    saturates = (total[34:31] != 4'b0000) && (total[34:31] != 4'b1111);
+  endfunction
+
   always_ff @(posedge clk) begin
     product_re <= round_saturate(real_low, real_high);
     product_im <= round_saturate(imag_low, imag_high);
+    clipped <= saturates(real_low, real_high) | saturates(imag_low, imag_high);
   end
 
 endmodule
