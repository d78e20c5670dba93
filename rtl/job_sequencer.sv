// Job sequencer

module job_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        configured,
  input  logic [15:0] config_snapshots,
  input  logic [15:0] config_floor,
  input  logic        job_available,
  input  logic [1:0]  job_slot,
  input  logic [4:0]  job_exponent,
  input  logic [2:0]  job_shift,
  output logic        job_take,
  output logic        job_release,
  input  logic [2:0]  queued_count,
  input  logic        frame_error,
  output logic        householder_start,
  input  logic        householder_done,
  output logic [1:0]  queue_slot,
  output logic [2:0]  shift,
  output logic [1:0]  vector_slot,
  output logic        phase_start,
  input  logic        phase_done,
  output logic        qr_start,
  input  logic        qr_done,
  input  logic        cap_reached,
  input  logic [10:0] rotation_count,
  input  logic [7:0]  worst_rotation_interval,
  input  logic [7:0]  worst_sweep_gap,
  input  logic        rotation_idle,
  output logic        sorter_start,
  input  logic        sorter_done,
  output logic        mdl_start,
  input  logic        mdl_done,
  output logic [15:0] snapshots,
  output logic [15:0] eig_floor,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [1:0]  result_slot,
  output logic [5:0]  result_exponent,
  output logic        result_cap,
  input  logic        slot_release,
  input  logic [1:0]  release_slot,
  output logic [81:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    HOUSEHOLDER,
    PHASE,
    QR,
    ROTATIONS,
    SORT,
    MDL
  } state_t;

  state_t      state;
  logic [3:0]  slot_building;
  logic [3:0]  slot_finished;
  logic [3:0]  slot_free;
  logic [1:0]  free_slot;
  logic [1:0]  finished_count;
  logic        take;
  logic        sort_go;
  logic [5:0]  exponent;
  logic        config_clk;

  logic [15:0] results;
  logic [15:0] frame_errors;
  logic [15:0] cap_hits;
  logic [7:0]  rotation_interval;
  logic [7:0]  sweep_gap;
  logic [10:0] rotations;

  // slot bookkeeping
  assign slot_free = ~(slot_building | slot_finished);
  assign finished_count = 2'(slot_finished[0]) + 2'(slot_finished[1]) + 2'(slot_finished[2]) + 2'(slot_finished[3]);

  always_comb begin
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  // Start a matrix only while at most one result waits, so that at most two are ever finished and one slot stays free.
  assign take = (state == IDLE) && job_available && (|slot_free) && (finished_count <= 2'd1);
  assign job_take = take;

  // Sort only after the previous result is handed over, because the sorter's outputs feed the result sender directly.
  assign sort_go = (state == ROTATIONS) && rotation_idle && !result_valid;

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      householder_start <= 1'b0;
      job_release <= 1'b0;
      phase_start <= 1'b0;
      qr_start <= 1'b0;
      sorter_start <= 1'b0;
      mdl_start <= 1'b0;
    end else begin
      householder_start <= take;
      job_release <= (state == HOUSEHOLDER) && householder_done;
      phase_start <= (state == HOUSEHOLDER) && householder_done;
      qr_start <= (state == PHASE) && phase_done;
      sorter_start <= sort_go;
      mdl_start <= (state == SORT) && sorter_done;
      case (state)
        IDLE:        if (take) state <= HOUSEHOLDER;
        HOUSEHOLDER: if (householder_done) state <= PHASE;
        PHASE:       if (phase_done) state <= QR;
        QR:          if (qr_done) state <= ROTATIONS;
        ROTATIONS:   if (sort_go) state <= SORT;
        SORT:        if (sorter_done) state <= MDL;
        MDL:         if (mdl_done) state <= IDLE;
        default:     state <= IDLE;
      endcase
    end
  end

  // job fields held from the start of a matrix
  always_ff @(posedge clk) begin
    if (take) begin
      queue_slot <= job_slot;
      shift <= job_shift;
      vector_slot <= free_slot;
      exponent <= {job_exponent[4], job_exponent} + {3'd0, job_shift};
    end
  end

  // Apply a configuration copy only at a matrix start.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    snapshots <= config_snapshots;
    eig_floor <= config_floor;
  end

  // vector slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_building <= 4'd0;
      slot_finished <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (take && (free_slot == 2'(slot))) begin
          slot_building[slot] <= 1'b1;
        end else if ((state == MDL) && mdl_done && (vector_slot == 2'(slot))) begin
          slot_building[slot] <= 1'b0;
        end
        if ((state == MDL) && mdl_done && (vector_slot == 2'(slot))) begin
          slot_finished[slot] <= 1'b1;
        end else if (slot_release && (release_slot == 2'(slot))) begin
          slot_finished[slot] <= 1'b0;
        end
      end
    end
  end

  // result hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if ((state == MDL) && mdl_done) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == MDL) && mdl_done) begin
      result_slot <= vector_slot;
      result_exponent <= exponent;
      result_cap <= cap_reached;
    end
  end

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results <= 16'd0;
      frame_errors <= 16'd0;
      cap_hits <= 16'd0;
      rotation_interval <= 8'd0;
      sweep_gap <= 8'd0;
      rotations <= 11'd0;
    end else begin
      if (slot_release) begin
        results <= results + 16'd1;
      end
      if (frame_error && (frame_errors != 16'hffff)) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if ((state == MDL) && mdl_done) begin
        if (cap_reached && (cap_hits != 16'hffff)) begin
          cap_hits <= cap_hits + 16'd1;
        end
        if (worst_rotation_interval > rotation_interval) begin
          rotation_interval <= worst_rotation_interval;
        end
        if (worst_sweep_gap > sweep_gap) begin
          sweep_gap <= worst_sweep_gap;
        end
        rotations <= rotation_count;
      end
    end
  end

  // status word for the ring
  assign status = {rotations, sweep_gap, rotation_interval, configured, finished_count, state != IDLE, queued_count,
                   cap_hits, frame_errors, results};

  // check one phase unit at a time
  property one_done_at_a_time;
    @(posedge clk) disable iff (!rst_n) $onehot0({householder_done, phase_done, qr_done, sorter_done, mdl_done});
  endproperty
  assert property (one_done_at_a_time);

endmodule
