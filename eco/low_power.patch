diff -ruN a/rtl/cmac_lane.sv b/rtl/cmac_lane.sv
--- a/rtl/cmac_lane.sv
+++ b/rtl/cmac_lane.sv
@@ -27,7 +27,12 @@
   localparam logic [1:0] BASE_INIT = 2'd2;
   localparam logic [1:0] BASE_EXTERNAL = 2'd3;
 
-  logic gated_clk;
+  logic operand_clk;
+  logic control_clk;
+  logic partial_clk;
+  logic sum_clk;
+  logic product_clk;
+  logic accumulator_clk;
 
   logic signed [17:0] a_re_reg;
   logic signed [17:0] a_im_reg;
@@ -59,16 +64,19 @@
   logic signed [17:0] init_re_pipe [4];
   logic signed [17:0] init_im_pipe [4];
 
-  // gate the lane while the engine is idle
-  clock_gate u_gate (
+  // Gate each stage of the lane while the engine is idle
+  // Each stage has a gate of its own, because one gate for the whole lane clocked it 1.6 ns behind the gate's input
+  // and made the clock tree of the whole block that much later.
+
+  // operand registers
+  clock_gate u_operand_gate (
     .clk         (clk),
     .enable      (enable),
     .test_enable (test_enable),
-    .gated_clk   (gated_clk)
+    .gated_clk   (operand_clk)
   );
 
-  // operand registers
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge operand_clk) begin
     a_re_reg <= a_re;
     a_im_reg <= a_im;
     b_re_reg <= b_re;
@@ -76,7 +84,14 @@
   end
 
   // control and init delay to the accumulate stage
-  always_ff @(posedge gated_clk) begin
+  clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
     conjugate_pipe <= {conjugate_pipe[2:0], conjugate};
     negate_pipe <= {negate_pipe[2:0], negate};
     shift_pipe <= {shift_pipe[2:0], init_shift};
@@ -91,7 +106,14 @@
   end
 
   // Split each 18x18 product on the low nine bits of b, so that the multiplier spans two stages.
-  always_ff @(posedge gated_clk) begin
+  clock_gate u_partial_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
     rr_high <= a_re_reg * signed'(b_re_reg[17:9]);
     rr_low <= a_re_reg * signed'({1'b0, b_re_reg[8:0]});
     ii_high <= a_im_reg * signed'(b_im_reg[17:9]);
@@ -103,7 +125,14 @@
   end
 
   // sum the partial products
-  always_ff @(posedge gated_clk) begin
+  clock_gate u_sum_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     rr <= (36'(rr_high) <<< 9) + 36'(rr_low);
     ii <= (36'(ii_high) <<< 9) + 36'(ii_low);
     ri <= (36'(ri_high) <<< 9) + 36'(ri_low);
@@ -111,7 +140,14 @@
   end
 
   // combine into a complex product, a * b or a * conj(b)
-  always_ff @(posedge gated_clk) begin
+  clock_gate u_product_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (product_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
     if (conjugate_pipe[2]) begin
       product_re <= 37'(rr) + 37'(ii);
       product_im <= 37'(ir) - 37'(ri);
@@ -150,7 +186,14 @@
   assign sum_im = base_im + addend_im + 40'(negate_pipe[3]);
 
   // accumulate
-  always_ff @(posedge gated_clk) begin
+  clock_gate u_accumulator_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (accumulator_clk)
+  );
+
+  always_ff @(posedge accumulator_clk) begin
     accumulator_re <= sum_re;
     accumulator_im <= sum_im;
   end
diff -ruN a/rtl/evd.sv b/rtl/evd.sv
--- a/rtl/evd.sv
+++ b/rtl/evd.sv
@@ -257,6 +257,7 @@
 
   matrix_queue u_matrix_queue (
     .clk                    (clk),
+    .test_enable            (scan_en),
     .rst_n                  (main_rst_n),
     .read_enable            (queue_read_enable),
     .read_address           (queue_read_address),
@@ -486,6 +487,8 @@
   // Combine the phase units' requests by OR, because a unit that does not hold the engine drives them to 0.
   vector_store u_vector_store (
     .clk                 (clk),
+    .rst_n               (main_rst_n),
+    .test_enable         (scan_en),
     .read_enable         (householder_vector_read_enable | phase_read_enable | rotation_read_enable),
     .read_address        (householder_vector_read_address | phase_read_address | rotation_read_address),
     .write_enable        (householder_vector_write_enable | phase_write_enable | rotation_write_enable),
diff -ruN a/rtl/householder_engine.sv b/rtl/householder_engine.sv
--- a/rtl/householder_engine.sv
+++ b/rtl/householder_engine.sv
@@ -130,7 +130,6 @@
   logic signed [35:0]    y_write_re [15];
   logic signed [35:0]    y_write_im [15];
   logic [14:0]           y_clk;
-  logic                  u_clk;
 
   // per-lane operand stage
   logic signed [15:0]    element_re [LANES];
@@ -771,18 +770,26 @@
     assign y_im[entry] = entry_im;
   end
 
-  clock_gate u_vector_gate (
-    .clk         (clk),
-    .enable      (vector_copy),
-    .test_enable (test_enable),
-    .gated_clk   (u_clk)
-  );
+  // Copy the next vector into u with a gate an entry, as the y file has, so that no gate drives a deep tree
+  for (genvar entry = 0; entry < 15; entry++) begin : g_u
+    logic               entry_clk;
+    logic signed [17:0] entry_re;
+    logic signed [17:0] entry_im;
 
-  always_ff @(posedge u_clk) begin
-    for (int entry = 0; entry < 15; entry++) begin
-      u_re[entry] <= next_vector_re[entry*18 +: 18];
-      u_im[entry] <= next_vector_im[entry*18 +: 18];
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (vector_copy),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_re <= next_vector_re[entry*18 +: 18];
+      entry_im <= next_vector_im[entry*18 +: 18];
     end
+
+    assign u_re[entry] = entry_re;
+    assign u_im[entry] = entry_im;
   end
 
   // write back the rank-two update and Q
diff -ruN a/rtl/matrix_queue.sv b/rtl/matrix_queue.sv
--- a/rtl/matrix_queue.sv
+++ b/rtl/matrix_queue.sv
@@ -2,6 +2,7 @@
 
 module matrix_queue (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         rst_n,
   input  logic [3:0]   read_enable,
   input  logic [31:0]  read_address,
@@ -65,6 +66,8 @@
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     sram_256x32 u_bank (
       .clk           (clk),
+      .rst_n         (rst_n),
+      .test_enable   (test_enable),
       .read_enable   (read_enable[bank]),
       .read_address  (read_address[bank*8 +: 8]),
       .read_data     (read_data[bank*32 +: 32]),
diff -ruN a/rtl/mdl_estimator.sv b/rtl/mdl_estimator.sv
--- a/rtl/mdl_estimator.sv
+++ b/rtl/mdl_estimator.sv
@@ -49,7 +49,13 @@
   logic               running;
   logic [3:0]         order;
   logic [3:0]         step;
-  logic               datapath_clk;
+  logic               log_input_clk;
+  logic               log_segment_clk;
+  logic               log_slope_clk;
+  logic               log_step_clk;
+  logic               log_output_clk;
+  logic               multiply_clk;
+  logic               total_clk;
 
   logic signed [17:0] eigenvalue;
   logic [15:0]        floor_value;
@@ -119,12 +125,6 @@
     end
   end
 
-  clock_gate u_datapath_gate (
-    .clk         (clk),
-    .enable      (running || start),
-    .test_enable (test_enable),
-    .gated_clk   (datapath_clk)
-  );
 
   // raise the eigenvalue to the floor
   assign eigenvalue = sorted_eigenvalues[order*18 +: 18];
@@ -133,7 +133,14 @@
   assign value = (eigenvalue > $signed({2'b00, floor_value})) ? eigenvalue[16:0] : {1'b0, floor_value};
   assign count = 5'd16 - {1'b0, order};
 
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_log_input_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (log_input_clk)
+  );
+
+  always_ff @(posedge log_input_clk) begin
     case (step)
       LOG_VALUE: log_input <= {4'd0, value};
       LOG_TOTAL: log_input <= total;
@@ -153,14 +160,28 @@
 
   assign normalized = log_input << (5'd20 - position);
 
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_log_segment_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (log_segment_clk)
+  );
+
+  always_ff @(posedge log_segment_clk) begin
     a_position <= position;
     a_index <= normalized[19:15];
     a_fraction <= normalized[14:4];
   end
 
   // look up the segment
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_log_slope_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (log_slope_clk)
+  );
+
+  always_ff @(posedge log_slope_clk) begin
     b_position <= a_position;
     b_start <= SEGMENT_START[a_index];
     b_slope <= SEGMENT_SLOPE[a_index];
@@ -170,13 +191,27 @@
   // interpolate inside the segment
   assign segment_product = b_slope * b_fraction + 23'd1024;
 
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_log_step_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (log_step_clk)
+  );
+
+  always_ff @(posedge log_step_clk) begin
     c_position <= b_position;
     c_start <= b_start;
     c_step <= segment_product[22:11];
   end
 
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_log_output_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (log_output_clk)
+  );
+
+  always_ff @(posedge log_output_clk) begin
     log_output <= {c_position, 16'd0} + {5'd0, c_start} + {9'd0, c_step};
   end
 
@@ -199,7 +234,14 @@
   end
 
   // multiply in two stages
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_multiply_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (multiply_clk)
+  );
+
+  always_ff @(posedge multiply_clk) begin
     multiplier_a <= factor_a;
     multiplier_b <= factor_b;
     product_low <= multiplier_a * multiplier_b[12:0];
@@ -208,7 +250,14 @@
   end
 
   // accumulate the description length
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_total_gate (
+    .clk         (clk),
+    .enable      (running || start),
+    .test_enable (test_enable),
+    .gated_clk   (total_clk)
+  );
+
+  always_ff @(posedge total_clk) begin
     if (start) begin
       total <= 21'd0;
       log_total <= 25'd0;
diff -ruN a/rtl/phase_normalizer.sv b/rtl/phase_normalizer.sv
--- a/rtl/phase_normalizer.sv
+++ b/rtl/phase_normalizer.sv
@@ -74,7 +74,12 @@
   logic       read_slot;
   logic [3:0] row;
   logic       pipeline_busy;
-  logic       datapath_clk;
+  logic       read_request_clk;
+  logic       answer_clk;
+  logic       operand_clk;
+  logic       partial_clk;
+  logic       sum_clk;
+  logic       column_clk;
 
   // tridiagonal store
   logic [15:0][15:0]  diagonal;
@@ -190,7 +195,14 @@
     end
   end
 
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_read_request_gate (
+    .clk         (clk),
+    .enable      (pipeline_busy),
+    .test_enable (test_enable),
+    .gated_clk   (read_request_clk)
+  );
+
+  always_ff @(posedge read_request_clk) begin
     read_bank[0] <= vector_bank(row, period);
     read_word[0] <= vector_address(vector_slot, row, period);
     read_last[0] <= (row == 4'd15) && (period == 4'd15);
@@ -293,7 +305,14 @@
   end
 
   // keep the answer of the reciprocal square root for the second phase product
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_answer_gate (
+    .clk         (clk),
+    .enable      (pipeline_busy),
+    .test_enable (test_enable),
+    .gated_clk   (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
     if (issue == OP_PHASE && !issue_tag.second) begin
       answer_mantissa <= rsqrt_mantissa;
       answer_exponent <= rsqrt_exponent;
@@ -303,12 +322,6 @@
 
   assign pipeline_busy = start || running || (read_valid != 3'd0) || vector_second || (tag[0].operation != OP_NONE) || (tag[1].operation != OP_NONE) || (tag[2].operation != OP_NONE);
 
-  clock_gate u_datapath_gate (
-    .clk         (clk),
-    .enable      (pipeline_busy),
-    .test_enable (test_enable),
-    .gated_clk   (datapath_clk)
-  );
 
   // advance the operation tags
   always_ff @(posedge clk or negedge rst_n) begin
@@ -324,7 +337,14 @@
   end
 
   // Hold the element read from the store for the second product of its pair, because the store's output is not held.
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_operand_gate (
+    .clk         (clk),
+    .enable      (pipeline_busy),
+    .test_enable (test_enable),
+    .gated_clk   (operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
     if (!(issue == OP_VECTOR && issue_tag.second)) begin
       operand_x_re <= x_re;
       operand_x_im <= x_im;
@@ -336,7 +356,14 @@
   end
 
   // form the partial products
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_partial_gate (
+    .clk         (clk),
+    .enable      (pipeline_busy),
+    .test_enable (test_enable),
+    .gated_clk   (partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
     low_re <= operand_x_re * $signed({1'b0, operand_y_re[8:0]});
     low_im <= operand_x_im * $signed({1'b0, operand_y_im[8:0]});
     high_re <= operand_x_re * $signed(operand_y_re[18:9]);
@@ -354,7 +381,14 @@
   assign product_re = (38'(high_re) <<< 9) + 38'(low_re);
   assign product_im = (38'(high_im) <<< 9) + 38'(low_im);
 
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_sum_gate (
+    .clk         (clk),
+    .enable      (pipeline_busy),
+    .test_enable (test_enable),
+    .gated_clk   (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     sum <= subtract_pipe[1] ? product_re - product_im + rounding : product_re + product_im + rounding;
   end
 
@@ -378,7 +412,14 @@
 
   // keep the phase of e and the accumulated column phase
   // The zero flag was taken with the first phase product, so both products read it from the held answer.
-  always_ff @(posedge datapath_clk) begin
+  clock_gate u_column_gate (
+    .clk         (clk),
+    .enable      (pipeline_busy),
+    .test_enable (test_enable),
+    .gated_clk   (column_clk)
+  );
+
+  always_ff @(posedge column_clk) begin
     if (start) begin
       column_re <= ONE;
       column_im <= 18'sd0;
diff -ruN a/rtl/qr_core.sv b/rtl/qr_core.sv
--- a/rtl/qr_core.sv
+++ b/rtl/qr_core.sv
@@ -141,6 +141,8 @@
   // shared multipliers
   logic               product_enable;
   logic               product_clk;
+  logic               left_product_clk;
+  logic               right_product_clk;
   logic signed [25:0] wide_multiplicand;
   logic signed [18:0] wide_multiplier;
   logic signed [35:0] wide_low;
@@ -670,12 +672,32 @@
                           | ({19{right_use_z_rsqrt}} & 19'(rsqrt_mantissa))
                           | ({19{right_use_bulge}} & 19'(next_e));
 
-  // partial products, split at bit 9 of the multiplier
+  // partial products, split at bit 9 of the multiplier, each multiplier behind a gate of its own
+  clock_gate u_left_product_gate (
+    .clk         (clk),
+    .enable      (product_enable),
+    .test_enable (test_enable),
+    .gated_clk   (left_product_clk)
+  );
+
+  clock_gate u_right_product_gate (
+    .clk         (clk),
+    .enable      (product_enable),
+    .test_enable (test_enable),
+    .gated_clk   (right_product_clk)
+  );
+
   always_ff @(posedge product_clk) begin
     wide_low <= 36'(wide_multiplicand * $signed({1'b0, wide_multiplier[8:0]}));
     wide_high <= 36'(wide_multiplicand * $signed(wide_multiplier[18:9]));
+  end
+
+  always_ff @(posedge left_product_clk) begin
     left_low <= 30'(left_multiplicand * $signed({1'b0, left_multiplier[8:0]}));
     left_high <= 30'(left_multiplicand * $signed(left_multiplier[18:9]));
+  end
+
+  always_ff @(posedge right_product_clk) begin
     right_low <= 28'(z * $signed({1'b0, right_multiplier[8:0]}));
     right_high <= 28'(z * $signed(right_multiplier[18:9]));
   end
diff -ruN a/rtl/result_sender.sv b/rtl/result_sender.sv
--- a/rtl/result_sender.sv
+++ b/rtl/result_sender.sv
@@ -95,8 +95,11 @@
   assign result_ready = !entry_valid[load_pointer];
   assign take = result_valid && result_ready;
 
+  // Load each entry through three gates, the fields and each half of the eigenvalues, so that no gate drives a deep tree
   for (genvar entry = 0; entry < 2; entry++) begin : g_entry
     logic entry_clk;
+    logic low_clk;
+    logic high_clk;
 
     clock_gate u_gate (
       .clk         (clk),
@@ -105,14 +108,35 @@
       .gated_clk   (entry_clk)
     );
 
+    clock_gate u_low_gate (
+      .clk         (clk),
+      .enable      (take && (load_pointer == entry)),
+      .test_enable (test_enable),
+      .gated_clk   (low_clk)
+    );
+
+    clock_gate u_high_gate (
+      .clk         (clk),
+      .enable      (take && (load_pointer == entry)),
+      .test_enable (test_enable),
+      .gated_clk   (high_clk)
+    );
+
     always_ff @(posedge entry_clk) begin
       entry_slot[entry] <= result_slot;
       entry_order[entry] <= result_order;
       entry_exponent[entry] <= result_exponent;
       entry_cap[entry] <= result_cap;
-      entry_eigenvalues[entry] <= result_eigenvalues;
       entry_permutation[entry] <= result_permutation;
     end
+
+    always_ff @(posedge low_clk) begin
+      entry_eigenvalues[entry][8*18-1:0] <= result_eigenvalues[8*18-1:0];
+    end
+
+    always_ff @(posedge high_clk) begin
+      entry_eigenvalues[entry][16*18-1:8*18] <= result_eigenvalues[16*18-1:8*18];
+    end
   end
 
   // produce the beats of the fetched result in order
diff -ruN a/rtl/rotation_pipeline.sv b/rtl/rotation_pipeline.sv
--- a/rtl/rotation_pipeline.sv
+++ b/rtl/rotation_pipeline.sv
@@ -47,6 +47,8 @@
   logic [127:0] captured;
   logic         capture_gate_enable;
   logic         captured_clk;
+  logic         line_enable;
+  logic         result_enable;
 
   // products of stage 1, by bank and part
   logic signed [26:0] low_sum [4][2];
@@ -109,27 +111,49 @@
     end
   end
 
+  // Clock the delay line only while a rotation is in it, since an idle line holds zeros that it would load again
+  // Each stage has a gate of its own, as have the products and the write request of each bank, so that no gate
+  // drives a tree deeper than the rest of the clock's.
+  assign line_enable = reading || stage_valid[0] || stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_valid[4] || stage_valid[5];
+
   // delay line, stage 0 drives the read port
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int stage = 0; stage < STAGES; stage++) begin
-        stage_valid[stage] <= 1'b0;
-        stage_swap[stage] <= 1'b0;
-        stage_address[stage] <= '0;
-        first_pair[stage] <= 1'b0;
-      end
-    end else begin
-      stage_valid[0] <= reading;
-      stage_swap[0] <= reading & next_swap;
-      stage_address[0] <= reading ? next_address : 32'd0;
-      first_pair[0] <= reading && pair == 3'd0;
-      for (int stage = 1; stage < STAGES; stage++) begin
-        stage_valid[stage] <= stage_valid[stage-1];
-        stage_swap[stage] <= stage_swap[stage-1];
-        stage_address[stage] <= stage_address[stage-1];
-        first_pair[stage] <= first_pair[stage-1];
+  for (genvar stage = 0; stage < STAGES; stage++) begin : g_line
+    logic        line_clk;
+    logic        entry_valid;
+    logic        entry_swap;
+    logic [31:0] entry_address;
+    logic        entry_first;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (line_enable),
+      .test_enable (test_enable),
+      .gated_clk   (line_clk)
+    );
+
+    always_ff @(posedge line_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        entry_valid <= 1'b0;
+        entry_swap <= 1'b0;
+        entry_address <= '0;
+        entry_first <= 1'b0;
+      end else if (stage == 0) begin
+        entry_valid <= reading;
+        entry_swap <= reading & next_swap;
+        entry_address <= reading ? next_address : 32'd0;
+        entry_first <= reading && pair == 3'd0;
+      end else begin
+        entry_valid <= stage_valid[stage-1];
+        entry_swap <= stage_swap[stage-1];
+        entry_address <= stage_address[stage-1];
+        entry_first <= first_pair[stage-1];
       end
     end
+
+    assign stage_valid[stage] = entry_valid;
+    assign stage_swap[stage] = entry_swap;
+    assign stage_address[stage] = entry_address;
+    assign first_pair[stage] = entry_first;
   end
 
   assign read_enable = {4{stage_valid[0]}};
@@ -150,57 +174,85 @@
     captured <= read_data;
   end
 
-  // stage 1, products split at bit 8
-  always_ff @(posedge clk) begin
-    for (int bank = 0; bank < 4; bank++) begin
-      for (int part = 0; part < 2; part++) begin
-        logic signed [15:0] own;
-        logic signed [15:0] other;
-        logic signed [17:0] own_factor;
-        logic signed [17:0] other_factor;
-        own = captured[bank*32 + 16*(1-part) +: 16];
-        other = captured[((bank + 2) % 4)*32 + 16*(1-part) +: 16];
-
-        // Bank b pairs with bank b + 2 mod 4. The left column of the pair gets c v + s w, the right one c v - s w.
-        own_factor = active_cosine;
-        if ((bank >= 2) ^ stage_swap[4]) begin
-          other_factor = -active_sine;
-        end else begin
-          other_factor = active_sine;
-        end
-        low_sum[bank][part] <= 27'(own_factor * $signed({1'b0, own[7:0]})) + 27'(other_factor * $signed({1'b0, other[7:0]}));
-        high_sum[bank][part] <= 27'(own_factor * $signed(own[15:8])) + 27'(other_factor * $signed(other[15:8]));
-      end
+  // stage 1, products split at bit 8, clocked only for a row pair in stage 4, because stage 2 writes zeros for any other
+  for (genvar bank = 0; bank < 4; bank++) begin : g_product
+    for (genvar part = 0; part < 2; part++) begin : g_part
+      logic               product_clk;
+      logic signed [15:0] own;
+      logic signed [15:0] other;
+      logic signed [17:0] own_factor;
+      logic signed [17:0] other_factor;
+      logic signed [26:0] low;
+      logic signed [26:0] high;
+
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (stage_valid[4]),
+        .test_enable (test_enable),
+        .gated_clk   (product_clk)
+      );
+
+      // Bank b pairs with bank b + 2 mod 4. The left column of the pair gets c v + s w, the right one c v - s w.
+      assign own = captured[bank*32 + 16*(1-part) +: 16];
+      assign other = captured[((bank + 2) % 4)*32 + 16*(1-part) +: 16];
+      assign own_factor = active_cosine;
+      assign other_factor = ((bank >= 2) ^ stage_swap[4]) ? -active_sine : active_sine;
+
+      always_ff @(posedge product_clk) begin
+        low <= 27'(own_factor * $signed({1'b0, own[7:0]})) + 27'(other_factor * $signed({1'b0, other[7:0]}));
+        high <= 27'(own_factor * $signed(own[15:8])) + 27'(other_factor * $signed(other[15:8]));
+      end
+
+      assign low_sum[bank][part] = low;
+      assign high_sum[bank][part] = high;
     end
   end
 
-  // stage 2, sum, round and saturate
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      write_enable <= 4'd0;
-      write_address <= '0;
-      write_data <= '0;
-    end else begin
-      write_enable <= {4{stage_valid[5]}};
-      write_address <= stage_valid[5] ? stage_address[5] : 32'd0;
-      for (int bank = 0; bank < 4; bank++) begin
+  // stage 2, sum, round and saturate, clocked for a row pair and once after it, to clear the request
+  assign result_enable = stage_valid[5] || write_enable[0];
+
+  for (genvar bank = 0; bank < 4; bank++) begin : g_result
+    logic        result_clk;
+    logic        bank_enable;
+    logic [7:0]  bank_address;
+    logic [31:0] bank_data;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (result_enable),
+      .test_enable (test_enable),
+      .gated_clk   (result_clk)
+    );
+
+    always_ff @(posedge result_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        bank_enable <= 1'b0;
+        bank_address <= '0;
+        bank_data <= '0;
+      end else begin
+        bank_enable <= stage_valid[5];
+        bank_address <= stage_valid[5] ? stage_address[5][bank*8 +: 8] : 8'd0;
         for (int part = 0; part < 2; part++) begin
           logic signed [35:0] total;
           logic signed [19:0] rounded;
           total = (36'(high_sum[bank][part]) <<< 8) + 36'(low_sum[bank][part]) + 36'sd32768;
           rounded = 20'(total >>> 16);
           if (!stage_valid[5]) begin
-            write_data[bank*32 + 16*(1-part) +: 16] <= 16'd0;
+            bank_data[16*(1-part) +: 16] <= 16'd0;
           end else if (rounded > 20'sd32767) begin
-            write_data[bank*32 + 16*(1-part) +: 16] <= 16'h7fff;
+            bank_data[16*(1-part) +: 16] <= 16'h7fff;
           end else if (rounded < -20'sd32768) begin
-            write_data[bank*32 + 16*(1-part) +: 16] <= 16'h8000;
+            bank_data[16*(1-part) +: 16] <= 16'h8000;
           end else begin
-            write_data[bank*32 + 16*(1-part) +: 16] <= 16'(rounded);
+            bank_data[16*(1-part) +: 16] <= 16'(rounded);
           end
         end
       end
     end
+
+    assign write_enable[bank] = bank_enable;
+    assign write_address[bank*8 +: 8] = bank_address;
+    assign write_data[bank*32 +: 32] = bank_data;
   end
 
   // rotations arrive at least 8 cycles apart
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -2,6 +2,8 @@
 
 module sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [7:0]  read_address,
   output logic [31:0] read_data,
@@ -16,38 +18,105 @@
   logic [7:0]  write_address_reg;
   logic [31:0] write_data_reg;
   logic        read_pending;
+  logic        write_closing;
+  logic        in_reset;
+  logic        read_clock_enable;
+  logic        write_clock_enable;
+  logic        read_clock;
+  logic        write_clock;
+  logic        read_request_clock;
+  logic        write_request_clock;
+  logic        capture_clock;
   logic [31:0] macro_read_data;
   logic [31:0] macro_port0_data;
 
   // Register every request next to the macro, so that its pins see sharp edges from flops placed beside them.
   always_ff @(posedge clk) begin
     read_enable_reg <= read_enable;
-    read_address_reg <= read_address;
     write_enable_reg <= write_enable;
+    read_pending <= read_enable_reg;
+    write_closing <= write_enable_reg;
+  end
+
+  // Load addresses and write data only with a request, because the macro reads them only at a selected edge
+  clock_gate u_read_request_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_request_clock)
+  );
+
+  always_ff @(posedge read_request_clock) begin
+    read_address_reg <= read_address;
+  end
+
+  clock_gate u_write_request_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_request_clock)
+  );
+
+  always_ff @(posedge write_request_clock) begin
     write_address_reg <= write_address;
     write_data_reg <= write_data;
-    read_pending <= read_enable_reg;
   end
 
+  // Gate each port's clock to its selected edges and one closing edge after them
+  // A port latches its select at the rising edge and keeps its word line, and port 0 its write drivers, on while the
+  // clock is low, so it closes only at a rising edge that finds it deselected. Without the closing edge a stopped
+  // gate leaves the port open on its last word until the next access. Both gates also pass every edge during reset,
+  // so that a port whose select powered up low is closed before the first access. The reset reaches the gates
+  // through a flop set by it, so that it clears flops alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_reset <= 1'b1;
+    end else begin
+      in_reset <= 1'b0;
+    end
+  end
+
+  assign read_clock_enable = read_enable_reg | read_pending | in_reset;
+  assign write_clock_enable = write_enable_reg | write_closing | in_reset;
+
+  clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clock)
+  );
+
+  clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clock)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (write_clock),
     .csb0   (!write_enable_reg),
     .web0   (1'b0),
     .wmask0 (4'hf),
     .addr0  (write_address_reg),
     .din0   (write_data_reg),
     .dout0  (macro_port0_data),
-    .clk1   (clk),
+    .clk1   (read_clock),
     .csb1   (!read_enable_reg),
     .addr1  (read_address_reg),
     .dout1  (macro_read_data)
   );
 
   // Capture read data in flops at the macro's pins, with no logic ahead of them, because it arrives after the falling edge.
-  always_ff @(posedge clk) begin
-    if (read_pending) begin
-      read_data <= macro_read_data;
-    end
+  clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (test_enable),
+    .gated_clk   (capture_clock)
+  );
+
+  always_ff @(posedge capture_clock) begin
+    read_data <= macro_read_data;
   end
 
   // check one word is never read and written together
@@ -56,4 +125,23 @@
   endproperty
   assert property (no_read_write_collision);
 
+  // check each gate passes the edge after a selected one
+  property read_port_closed;
+    @(posedge clk) (read_enable_reg === 1'b1) |=> ((read_clock_enable | test_enable) === 1'b1);
+  endproperty
+  assert property (read_port_closed);
+
+  property write_port_closed;
+    @(posedge clk) (write_enable_reg === 1'b1) |=> ((write_clock_enable | test_enable) === 1'b1);
+  endproperty
+  assert property (write_port_closed);
+
+  // check both gates pass every edge that follows an edge of reset
+  // The flop that opens them is set by the level of the reset in silicon, but only by an edge in simulation, which a
+  // reset held from time zero does not give, so the first edge of a reset is left out.
+  property ports_clocked_in_reset;
+    @(posedge clk) (rst_n === 1'b0) |=> ((read_clock_enable | test_enable) === 1'b1) && ((write_clock_enable | test_enable) === 1'b1);
+  endproperty
+  assert property (ports_clocked_in_reset);
+
 endmodule
diff -ruN a/rtl/vector_store.sv b/rtl/vector_store.sv
--- a/rtl/vector_store.sv
+++ b/rtl/vector_store.sv
@@ -2,6 +2,8 @@
 
 module vector_store (
   input  logic         clk,
+  input  logic         rst_n,
+  input  logic         test_enable,
   input  logic [3:0]   read_enable,
   input  logic [31:0]  read_address,
   input  logic [3:0]   write_enable,
@@ -24,6 +26,8 @@
 
     sram_256x32 u_bank (
       .clk           (clk),
+      .rst_n         (rst_n),
+      .test_enable   (test_enable),
       .read_enable   (bank_read_enable),
       .read_address  (bank_read_address),
       .read_data     (read_data[bank*32 +: 32]),
