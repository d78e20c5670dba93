diff -ruN a/rtl/evd.sv b/rtl/evd.sv
--- a/rtl/evd.sv
+++ b/rtl/evd.sv
@@ -34,7 +34,21 @@
                                            evd_pkg::ACCEPT_RESET};
 
   // resets
-  logic         main_rst_n;
+  logic         main_synchronized_n;
+  logic         config_sync_rst_n;
+  logic         status_sync_rst_n;
+  logic         cov_receiver_rst_n;
+  logic         matrix_queue_rst_n;
+  logic         job_sequencer_rst_n;
+  logic         rsqrt_unit_rst_n;
+  logic         householder_engine_rst_n;
+  logic         phase_normalizer_rst_n;
+  logic         qr_core_rst_n;
+  logic         rotation_pipeline_rst_n;
+  logic         eigen_sorter_rst_n;
+  logic         mdl_estimator_rst_n;
+  logic         vector_store_rst_n;
+  logic         result_sender_rst_n;
   logic         ring_domain_rst_n;
 
   // configuration and status
@@ -164,17 +178,132 @@
 
   // reset synchronizers
   reset_synchronizer u_reset (
-    .clk         (clk),
-    .reset_in_n  (rst_n),
-    .test_mode   (test_mode),
-    .reset_out_n (main_rst_n)
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (),
+    .synchronized_n (main_synchronized_n)
   );
 
   reset_synchronizer u_ring_reset (
-    .clk         (ring_clk),
-    .reset_in_n  (ring_rst_n),
-    .test_mode   (test_mode),
-    .reset_out_n (ring_domain_rst_n)
+    .clk            (ring_clk),
+    .reset_in_n     (ring_rst_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (ring_domain_rst_n),
+    .synchronized_n ()
+  );
+
+  // Release the main reset in each region from a third stage of its own, one cycle after the synchronizer.
+  reset_release u_config_sync_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (config_sync_rst_n)
+  );
+
+  reset_release u_status_sync_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (status_sync_rst_n)
+  );
+
+  reset_release u_cov_receiver_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (cov_receiver_rst_n)
+  );
+
+  reset_release u_matrix_queue_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (matrix_queue_rst_n)
+  );
+
+  reset_release u_job_sequencer_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (job_sequencer_rst_n)
+  );
+
+  reset_release u_rsqrt_unit_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (rsqrt_unit_rst_n)
+  );
+
+  reset_release u_householder_engine_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (householder_engine_rst_n)
+  );
+
+  reset_release u_phase_normalizer_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (phase_normalizer_rst_n)
+  );
+
+  reset_release u_qr_core_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (qr_core_rst_n)
+  );
+
+  reset_release u_rotation_pipeline_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (rotation_pipeline_rst_n)
+  );
+
+  reset_release u_eigen_sorter_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (eigen_sorter_rst_n)
+  );
+
+  reset_release u_mdl_estimator_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (mdl_estimator_rst_n)
+  );
+
+  reset_release u_vector_store_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (vector_store_rst_n)
+  );
+
+  reset_release u_result_sender_reset (
+    .clk            (clk),
+    .reset_in_n     (rst_n),
+    .synchronized_n (main_synchronized_n),
+    .test_mode      (test_mode),
+    .reset_out_n    (result_sender_rst_n)
   );
 
   // feed-through
@@ -205,7 +334,7 @@
     .ring_clk           (ring_clk),
     .ring_rst_n         (ring_domain_rst_n),
     .clk                (clk),
-    .rst_n              (main_rst_n),
+    .rst_n              (config_sync_rst_n),
     .test_enable        (scan_en),
     .send               (config_send),
     .ring_configuration (ring_configuration),
@@ -218,7 +347,7 @@
     .REFRESH (20)
   ) u_status_sync (
     .clk          (clk),
-    .rst_n        (main_rst_n),
+    .rst_n        (status_sync_rst_n),
     .ring_clk     (ring_clk),
     .ring_rst_n   (ring_domain_rst_n),
     .test_enable  (scan_en),
@@ -230,7 +359,7 @@
   // covariance input and matrix queue
   cov_receiver u_cov_receiver (
     .clk                    (clk),
-    .rst_n                  (main_rst_n),
+    .rst_n                  (cov_receiver_rst_n),
     .cov_valid              (cov_valid),
     .cov_data               (cov_data),
     .cov_exponent           (cov_exponent),
@@ -258,7 +387,7 @@
   matrix_queue u_matrix_queue (
     .clk                    (clk),
     .test_enable            (scan_en),
-    .rst_n                  (main_rst_n),
+    .rst_n                  (matrix_queue_rst_n),
     .read_enable            (queue_read_enable),
     .read_address           (queue_read_address),
     .read_data              (queue_read_data),
@@ -290,7 +419,7 @@
   // job sequencer
   job_sequencer u_job_sequencer (
     .clk                     (clk),
-    .rst_n                   (main_rst_n),
+    .rst_n                   (job_sequencer_rst_n),
     .test_enable             (scan_en),
     .configured              (configured),
     .config_snapshots        (configuration[16:1]),
@@ -338,7 +467,7 @@
   // shared reciprocal square root
   rsqrt_unit u_rsqrt_unit (
     .clk      (clk),
-    .rst_n    (main_rst_n),
+    .rst_n    (rsqrt_unit_rst_n),
     .start    (householder_rsqrt_start | phase_rsqrt_start | qr_rsqrt_start),
     .operand  (householder_rsqrt_operand | phase_rsqrt_operand | qr_rsqrt_operand),
     .done     (rsqrt_done),
@@ -352,7 +481,7 @@
     .LANES (LANES)
   ) u_householder_engine (
     .clk                  (clk),
-    .rst_n                (main_rst_n),
+    .rst_n                (householder_engine_rst_n),
     .test_enable          (scan_en),
     .start                (householder_start),
     .done                 (householder_done),
@@ -386,7 +515,7 @@
 
   phase_normalizer u_phase_normalizer (
     .clk            (clk),
-    .rst_n          (main_rst_n),
+    .rst_n          (phase_normalizer_rst_n),
     .test_enable    (scan_en),
     .tri_valid      (tri_valid),
     .tri_index      (tri_index),
@@ -416,7 +545,7 @@
 
   qr_core u_qr_core (
     .clk                     (clk),
-    .rst_n                   (main_rst_n),
+    .rst_n                   (qr_core_rst_n),
     .test_enable             (scan_en),
     .start                   (qr_start),
     .done                    (qr_done),
@@ -445,7 +574,7 @@
 
   rotation_pipeline u_rotation_pipeline (
     .clk             (clk),
-    .rst_n           (main_rst_n),
+    .rst_n           (rotation_pipeline_rst_n),
     .test_enable     (scan_en),
     .rotation_valid  (rotation_valid),
     .rotation_column (rotation_column),
@@ -463,7 +592,7 @@
 
   eigen_sorter u_eigen_sorter (
     .clk                (clk),
-    .rst_n              (main_rst_n),
+    .rst_n              (eigen_sorter_rst_n),
     .test_enable        (scan_en),
     .start              (sorter_start),
     .eigenvalues        (eigenvalues),
@@ -474,7 +603,7 @@
 
   mdl_estimator u_mdl_estimator (
     .clk                (clk),
-    .rst_n              (main_rst_n),
+    .rst_n              (mdl_estimator_rst_n),
     .test_enable        (scan_en),
     .start              (mdl_start),
     .sorted_eigenvalues (sorted_eigenvalues),
@@ -487,7 +616,7 @@
   // Combine the phase units' requests by OR, because a unit that does not hold the engine drives them to 0.
   vector_store u_vector_store (
     .clk                 (clk),
-    .rst_n               (main_rst_n),
+    .rst_n               (vector_store_rst_n),
     .test_enable         (scan_en),
     .read_enable         (householder_vector_read_enable | phase_read_enable | rotation_read_enable),
     .read_address        (householder_vector_read_address | phase_read_address | rotation_read_address),
@@ -503,7 +632,7 @@
   // result port
   result_sender u_result_sender (
     .clk                 (clk),
-    .rst_n               (main_rst_n),
+    .rst_n               (result_sender_rst_n),
     .test_enable         (scan_en),
     .configured          (configured),
     .res_valid           (res_valid),
@@ -529,7 +658,7 @@
 
   // check the engine is held by one phase unit at a time
   property one_engine_owner;
-    @(posedge clk) disable iff (!main_rst_n)
+    @(posedge clk) disable iff (!job_sequencer_rst_n)
       $onehot0({|householder_vector_read_enable | (|householder_vector_write_enable) | householder_rsqrt_start,
                 |phase_read_enable | (|phase_write_enable) | phase_rsqrt_start,
                 |rotation_read_enable | (|rotation_write_enable) | qr_rsqrt_start});
diff -ruN a/rtl/reset_synchronizer.sv b/rtl/reset_synchronizer.sv
--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -4,7 +4,8 @@
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  output logic synchronized_n
 );
 
   logic [1:0] stage;
@@ -16,5 +17,28 @@
 
   // bypass for scan test
   assign reset_out_n = test_mode ? reset_in_n : stage[1];
+  assign synchronized_n = stage[1];
+
+endmodule
+
+// Reset release of one region
+
+module reset_release (
+  input  logic clk,
+  input  logic reset_in_n,
+  input  logic synchronized_n,
+  input  logic test_mode,
+  output logic reset_out_n
+);
+
+  logic release_n;
+
+  // Sample the synchronizer's second stage in the region, so that its flops see a one-cycle path.
+  always_ff @(posedge clk) begin
+    release_n <= synchronized_n;
+  end
+
+  // bypass for scan test
+  assign reset_out_n = test_mode ? reset_in_n : release_n;
 
 endmodule
diff -ruN a/tb/unit/top_smoke_tb.sv b/tb/unit/top_smoke_tb.sv
--- a/tb/unit/top_smoke_tb.sv
+++ b/tb/unit/top_smoke_tb.sv
@@ -129,7 +129,7 @@
 
   // Check every bus of the engine port and the shared reciprocal square root, because the top combines the phase units by OR.
   always @(posedge clk) begin
-    if (dut.main_rst_n === 1'b1) begin
+    if (dut.job_sequencer_rst_n === 1'b1) begin
       for (int owner = 0; owner < 3; owner++) begin
         for (int other = 0; other < 3; other++) begin
           if (other != owner) begin
