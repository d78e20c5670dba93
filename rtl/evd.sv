// Erzurum-EVD top

module evd #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         cov_valid,
  input  logic [63:0]  cov_data,
  input  logic [4:0]   cov_exponent,
  input  logic         cov_first,
  input  logic         cov_last,
  output logic         cov_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_first,
  output logic         res_last,
  input  logic         res_ready,
  input  logic [127:0] feed_in,
  output logic [127:0] feed_out,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam logic [32:0] CONFIG_RESET = {evd_pkg::EIG_FLOOR_RESET, evd_pkg::SNAPSHOTS_RESET, evd_pkg::ACCEPT_RESET};

  // resets
  logic         main_rst_n;
  logic         ring_domain_rst_n;

  // configuration and status
  logic [32:0]  ring_configuration;
  logic         config_send;
  logic [32:0]  configuration;
  logic         configured;
  logic [81:0]  status;
  logic [81:0]  ring_status;
  logic         status_updated;

  // receiver and queue
  logic         frame_error;
  logic         free_available;
  logic [1:0]   free_slot;
  logic         slot_open;
  logic         slot_drop;
  logic [1:0]   slot_drop_index;
  logic         slot_complete;
  logic [1:0]   slot_complete_index;
  logic [4:0]   slot_complete_exponent;
  logic [2:0]   slot_complete_shift;
  logic [3:0]   write_busy;
  logic [3:0]   receive_write_enable;
  logic [31:0]  receive_write_address;
  logic [127:0] receive_write_data;
  logic         job_available;
  logic [1:0]   job_slot;
  logic [4:0]   job_exponent;
  logic [2:0]   job_shift;
  logic         job_take;
  logic         job_release;
  logic [2:0]   queued_count;
  logic [3:0]   queue_read_enable;
  logic [31:0]  queue_read_address;
  logic [127:0] queue_read_data;
  logic [3:0]   queue_write_enable;
  logic [31:0]  queue_write_address;
  logic [127:0] queue_write_data;

  // phase control
  logic         householder_start;
  logic         householder_done;
  logic [1:0]   queue_slot;
  logic [2:0]   shift;
  logic [1:0]   vector_slot;
  logic         phase_start;
  logic         phase_done;
  logic         qr_start;
  logic         qr_done;
  logic         sorter_start;
  logic         sorter_done;
  logic         mdl_start;
  logic         mdl_done;
  logic [15:0]  snapshots;
  logic [15:0]  eig_floor;

  // tridiagonal hand-over and QR results
  logic         tri_valid;
  logic [3:0]   tri_index;
  logic [15:0]  tri_d;
  logic [15:0]  tri_e_re;
  logic [15:0]  tri_e_im;
  logic         load_enable;
  logic [3:0]   load_index;
  logic [17:0]  load_d;
  logic [17:0]  load_e;
  logic [287:0] eigenvalues;
  logic         cap_reached;
  logic [10:0]  rotation_count;
  logic [7:0]   worst_rotation_interval;
  logic [7:0]   worst_sweep_gap;
  logic         rotation_valid;
  logic [3:0]   rotation_column;
  logic [17:0]  rotation_cosine;
  logic [17:0]  rotation_sine;
  logic         rotation_idle;
  logic [63:0]  permutation;
  logic [287:0] sorted_eigenvalues;
  logic [3:0]   model_order;

  // result hand-over
  logic         result_valid;
  logic         result_ready;
  logic [1:0]   result_slot;
  logic [5:0]   result_exponent;
  logic         result_cap;
  logic         slot_release;
  logic [1:0]   release_slot;
  logic [3:0]   sender_read_enable;
  logic [31:0]  sender_read_address;
  logic [3:0]   sender_read_grant;

  // reciprocal square root requests
  logic         householder_rsqrt_start;
  logic [39:0]  householder_rsqrt_operand;
  logic         phase_rsqrt_start;
  logic [39:0]  phase_rsqrt_operand;
  logic         qr_rsqrt_start;
  logic [39:0]  qr_rsqrt_operand;
  logic         rsqrt_done;
  logic [17:0]  rsqrt_mantissa;
  logic [4:0]   rsqrt_exponent;
  logic         rsqrt_zero;

  // vector store engine port requests
  logic [3:0]   householder_vector_read_enable;
  logic [31:0]  householder_vector_read_address;
  logic [3:0]   householder_vector_write_enable;
  logic [31:0]  householder_vector_write_address;
  logic [127:0] householder_vector_write_data;
  logic [3:0]   phase_read_enable;
  logic [31:0]  phase_read_address;
  logic [3:0]   phase_write_enable;
  logic [31:0]  phase_write_address;
  logic [127:0] phase_write_data;
  logic [3:0]   rotation_read_enable;
  logic [31:0]  rotation_read_address;
  logic [3:0]   rotation_write_enable;
  logic [31:0]  rotation_write_address;
  logic [127:0] rotation_write_data;
  logic [127:0] vector_read_data;

  // Tie the scan outputs off here, because the chains are stitched after placement.
  assign scan_out = 9'd0;

  // reset synchronizers
  reset_synchronizer u_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (main_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_domain_rst_n)
  );

  // feed-through
  feed_through u_feed_through (
    .clk      (clk),
    .feed_in  (feed_in),
    .feed_out (feed_out)
  );

  // register ring and crossings
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .configuration  (ring_configuration),
    .config_send    (config_send),
    .status         (ring_status),
    .status_updated (status_updated)
  );

  config_sync #(
    .WIDTH       (33),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_sync (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_domain_rst_n),
    .clk                (clk),
    .rst_n              (main_rst_n),
    .test_enable        (scan_en),
    .send               (config_send),
    .ring_configuration (ring_configuration),
    .configuration      (configuration),
    .configured         (configured)
  );

  status_sync #(
    .WIDTH   (82),
    .REFRESH (20)
  ) u_status_sync (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_domain_rst_n),
    .test_enable  (scan_en),
    .status       (status),
    .ring_status  (ring_status),
    .ring_updated (status_updated)
  );

  // covariance input and matrix queue
  cov_receiver u_cov_receiver (
    .clk                    (clk),
    .rst_n                  (main_rst_n),
    .cov_valid              (cov_valid),
    .cov_data               (cov_data),
    .cov_exponent           (cov_exponent),
    .cov_first              (cov_first),
    .cov_last               (cov_last),
    .cov_ready              (cov_ready),
    .configured             (configured),
    .accept                 (configuration[0]),
    .frame_error            (frame_error),
    .free_available         (free_available),
    .free_slot              (free_slot),
    .slot_open              (slot_open),
    .slot_drop              (slot_drop),
    .slot_drop_index        (slot_drop_index),
    .slot_complete          (slot_complete),
    .slot_complete_index    (slot_complete_index),
    .slot_complete_exponent (slot_complete_exponent),
    .slot_complete_shift    (slot_complete_shift),
    .write_busy             (write_busy),
    .receive_write_enable   (receive_write_enable),
    .receive_write_address  (receive_write_address),
    .receive_write_data     (receive_write_data)
  );

  matrix_queue u_matrix_queue (
    .clk                    (clk),
    .rst_n                  (main_rst_n),
    .read_enable            (queue_read_enable),
    .read_address           (queue_read_address),
    .read_data              (queue_read_data),
    .write_enable           (queue_write_enable),
    .write_address          (queue_write_address),
    .write_data             (queue_write_data),
    .write_busy             (write_busy),
    .receive_write_enable   (receive_write_enable),
    .receive_write_address  (receive_write_address),
    .receive_write_data     (receive_write_data),
    .free_available         (free_available),
    .free_slot              (free_slot),
    .slot_open              (slot_open),
    .slot_drop              (slot_drop),
    .slot_drop_index        (slot_drop_index),
    .slot_complete          (slot_complete),
    .slot_complete_index    (slot_complete_index),
    .slot_complete_exponent (slot_complete_exponent),
    .slot_complete_shift    (slot_complete_shift),
    .job_available          (job_available),
    .job_slot               (job_slot),
    .job_exponent           (job_exponent),
    .job_shift              (job_shift),
    .job_take               (job_take),
    .job_release            (job_release),
    .queued_count           (queued_count)
  );

  // job sequencer
  job_sequencer u_job_sequencer (
    .clk                     (clk),
    .rst_n                   (main_rst_n),
    .test_enable             (scan_en),
    .configured              (configured),
    .config_snapshots        (configuration[16:1]),
    .config_floor            (configuration[32:17]),
    .job_available           (job_available),
    .job_slot                (job_slot),
    .job_exponent            (job_exponent),
    .job_shift               (job_shift),
    .job_take                (job_take),
    .job_release             (job_release),
    .queued_count            (queued_count),
    .frame_error             (frame_error),
    .householder_start       (householder_start),
    .householder_done        (householder_done),
    .queue_slot              (queue_slot),
    .shift                   (shift),
    .vector_slot             (vector_slot),
    .phase_start             (phase_start),
    .phase_done              (phase_done),
    .qr_start                (qr_start),
    .qr_done                 (qr_done),
    .cap_reached             (cap_reached),
    .rotation_count          (rotation_count),
    .worst_rotation_interval (worst_rotation_interval),
    .worst_sweep_gap         (worst_sweep_gap),
    .rotation_idle           (rotation_idle),
    .sorter_start            (sorter_start),
    .sorter_done             (sorter_done),
    .mdl_start               (mdl_start),
    .mdl_done                (mdl_done),
    .snapshots               (snapshots),
    .eig_floor               (eig_floor),
    .result_valid            (result_valid),
    .result_ready            (result_ready),
    .result_slot             (result_slot),
    .result_exponent         (result_exponent),
    .result_cap              (result_cap),
    .slot_release            (slot_release),
    .release_slot            (release_slot),
    .status                  (status)
  );

  // shared reciprocal square root
  rsqrt_unit u_rsqrt_unit (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .start    (householder_rsqrt_start | phase_rsqrt_start | qr_rsqrt_start),
    .operand  (householder_rsqrt_operand | phase_rsqrt_operand | qr_rsqrt_operand),
    .done     (rsqrt_done),
    .mantissa (rsqrt_mantissa),
    .exponent (rsqrt_exponent),
    .zero     (rsqrt_zero)
  );

  // phase units
  householder_engine #(
    .LANES (LANES)
  ) u_householder_engine (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .test_enable          (scan_en),
    .start                (householder_start),
    .done                 (householder_done),
    .queue_slot           (queue_slot),
    .shift                (shift),
    .vector_slot          (vector_slot),
    .read_enable          (queue_read_enable),
    .read_address         (queue_read_address),
    .read_data            (queue_read_data),
    .write_enable         (queue_write_enable),
    .write_address        (queue_write_address),
    .write_data           (queue_write_data),
    .vector_read_enable   (householder_vector_read_enable),
    .vector_read_address  (householder_vector_read_address),
    .vector_read_data     (vector_read_data),
    .vector_write_enable  (householder_vector_write_enable),
    .vector_write_address (householder_vector_write_address),
    .vector_write_data    (householder_vector_write_data),
    .rsqrt_start          (householder_rsqrt_start),
    .rsqrt_operand        (householder_rsqrt_operand),
    .rsqrt_done           (rsqrt_done),
    .rsqrt_mantissa       (rsqrt_mantissa),
    .rsqrt_exponent       (rsqrt_exponent),
    .rsqrt_zero           (rsqrt_zero),
    .tri_valid            (tri_valid),
    .tri_index            (tri_index),
    .tri_d                (tri_d),
    .tri_e_re             (tri_e_re),
    .tri_e_im             (tri_e_im)
  );

  phase_normalizer u_phase_normalizer (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_enable    (scan_en),
    .tri_valid      (tri_valid),
    .tri_index      (tri_index),
    .tri_d          (tri_d),
    .tri_e_re       (tri_e_re),
    .tri_e_im       (tri_e_im),
    .start          (phase_start),
    .vector_slot    (vector_slot),
    .done           (phase_done),
    .load_enable    (load_enable),
    .load_index     (load_index),
    .load_d         (load_d),
    .load_e         (load_e),
    .rsqrt_start    (phase_rsqrt_start),
    .rsqrt_operand  (phase_rsqrt_operand),
    .rsqrt_done     (rsqrt_done),
    .rsqrt_mantissa (rsqrt_mantissa),
    .rsqrt_exponent (rsqrt_exponent),
    .rsqrt_zero     (rsqrt_zero),
    .read_enable    (phase_read_enable),
    .read_address   (phase_read_address),
    .read_data      (vector_read_data),
    .write_enable   (phase_write_enable),
    .write_address  (phase_write_address),
    .write_data     (phase_write_data)
  );

  qr_core u_qr_core (
    .clk                     (clk),
    .rst_n                   (main_rst_n),
    .test_enable             (scan_en),
    .start                   (qr_start),
    .done                    (qr_done),
    .load_enable             (load_enable),
    .load_index              (load_index),
    .load_d                  (load_d),
    .load_e                  (load_e),
    .eigenvalues             (eigenvalues),
    .cap_reached             (cap_reached),
    .rotation_count          (rotation_count),
    .worst_rotation_interval (worst_rotation_interval),
    .worst_sweep_gap         (worst_sweep_gap),
    .rotation_valid          (rotation_valid),
    .rotation_column         (rotation_column),
    .rotation_cosine         (rotation_cosine),
    .rotation_sine           (rotation_sine),
    .pipeline_idle           (rotation_idle),
    .rsqrt_start             (qr_rsqrt_start),
    .rsqrt_operand           (qr_rsqrt_operand),
    .rsqrt_done              (rsqrt_done),
    .rsqrt_mantissa          (rsqrt_mantissa),
    .rsqrt_exponent          (rsqrt_exponent),
    .rsqrt_zero              (rsqrt_zero)
  );

  rotation_pipeline u_rotation_pipeline (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .test_enable     (scan_en),
    .rotation_valid  (rotation_valid),
    .rotation_column (rotation_column),
    .rotation_cosine (rotation_cosine),
    .rotation_sine   (rotation_sine),
    .vector_slot     (vector_slot),
    .idle            (rotation_idle),
    .read_enable     (rotation_read_enable),
    .read_address    (rotation_read_address),
    .read_data       (vector_read_data),
    .write_enable    (rotation_write_enable),
    .write_address   (rotation_write_address),
    .write_data      (rotation_write_data)
  );

  eigen_sorter u_eigen_sorter (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .test_enable        (scan_en),
    .start              (sorter_start),
    .eigenvalues        (eigenvalues),
    .done               (sorter_done),
    .permutation        (permutation),
    .sorted_eigenvalues (sorted_eigenvalues)
  );

  mdl_estimator u_mdl_estimator (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .test_enable        (scan_en),
    .start              (mdl_start),
    .sorted_eigenvalues (sorted_eigenvalues),
    .snapshots          (snapshots),
    .floor              (eig_floor),
    .done               (mdl_done),
    .model_order        (model_order)
  );

  // Combine the phase units' requests by OR, because a unit that does not hold the engine drives them to 0.
  vector_store u_vector_store (
    .clk                 (clk),
    .read_enable         (householder_vector_read_enable | phase_read_enable | rotation_read_enable),
    .read_address        (householder_vector_read_address | phase_read_address | rotation_read_address),
    .write_enable        (householder_vector_write_enable | phase_write_enable | rotation_write_enable),
    .write_address       (householder_vector_write_address | phase_write_address | rotation_write_address),
    .write_data          (householder_vector_write_data | phase_write_data | rotation_write_data),
    .sender_read_enable  (sender_read_enable),
    .sender_read_address (sender_read_address),
    .sender_read_grant   (sender_read_grant),
    .read_data           (vector_read_data)
  );

  // result port
  result_sender u_result_sender (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .test_enable         (scan_en),
    .configured          (configured),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_first           (res_first),
    .res_last            (res_last),
    .res_ready           (res_ready),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_slot         (result_slot),
    .result_order        (model_order),
    .result_exponent     (result_exponent),
    .result_cap          (result_cap),
    .result_eigenvalues  (sorted_eigenvalues),
    .result_permutation  (permutation),
    .slot_release        (slot_release),
    .release_slot        (release_slot),
    .sender_read_enable  (sender_read_enable),
    .sender_read_address (sender_read_address),
    .sender_read_grant   (sender_read_grant),
    .read_data           (vector_read_data)
  );

  // check the engine is held by one phase unit at a time
  property one_engine_owner;
    @(posedge clk) disable iff (!main_rst_n)
      $onehot0({|householder_vector_read_enable | (|householder_vector_write_enable) | householder_rsqrt_start,
                |phase_read_enable | (|phase_write_enable) | phase_rsqrt_start,
                |rotation_read_enable | (|rotation_write_enable) | qr_rsqrt_start});
  endproperty
  assert property (one_engine_owner);

endmodule
