// Model order estimator

module mdl_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic [16*18-1:0] sorted_eigenvalues,
  input  logic [15:0]      snapshots,
  input  logic [15:0]      floor,
  output logic             done,
  output logic [3:0]       model_order
);

  // log2(1 + i/32) and its slope, 16 fraction bits
  localparam logic [15:0] SEGMENT_START [32] = '{
    16'd0, 16'd2909, 16'd5732, 16'd8473, 16'd11136, 16'd13727, 16'd16248, 16'd18704,
    16'd21098, 16'd23433, 16'd25711, 16'd27936, 16'd30109, 16'd32234, 16'd34312, 16'd36346,
    16'd38336, 16'd40286, 16'd42196, 16'd44068, 16'd45904, 16'd47705, 16'd49472, 16'd51207,
    16'd52911, 16'd54584, 16'd56229, 16'd57845, 16'd59434, 16'd60997, 16'd62534, 16'd64047
  };

  localparam logic [11:0] SEGMENT_SLOPE [32] = '{
    12'd2909, 12'd2823, 12'd2741, 12'd2663, 12'd2591, 12'd2521, 12'd2456, 12'd2394,
    12'd2335, 12'd2278, 12'd2225, 12'd2173, 12'd2125, 12'd2078, 12'd2034, 12'd1990,
    12'd1950, 12'd1910, 12'd1872, 12'd1836, 12'd1801, 12'd1767, 12'd1735, 12'd1704,
    12'd1673, 12'd1645, 12'd1616, 12'd1589, 12'd1563, 12'd1537, 12'd1513, 12'd1489
  };

  // n log2 n with n = 16 - k, 16 fraction bits
  localparam logic [22:0] N_LOG_N [16] = '{
    23'd4194304, 23'd3840630, 23'd3493263, 23'd3152656, 23'd2819329, 23'd2493890,
    23'd2177059, 23'd1869698, 23'd1572864, 23'd1287880, 23'd1016449, 23'd760849,
    23'd524288, 23'd311616, 23'd131072, 23'd0
  };

  // steps of one order k
  localparam logic [3:0] LOG_VALUE = 4'd0;
  localparam logic [3:0] LOG_TOTAL = 4'd1;
  localparam logic [3:0] ADD_LOG_VALUE = 4'd5;
  localparam logic [3:0] SCALE_LOG_TOTAL = 4'd6;
  localparam logic [3:0] KEEP_LOG_SNAPSHOTS = 4'd7;
  localparam logic [3:0] FORM_SPREAD = 4'd9;
  localparam logic [3:0] SCALE_SPREAD = 4'd10;
  localparam logic [3:0] KEEP_SPREAD = 4'd13;
  localparam logic [3:0] ADD_PENALTY = 4'd14;
  localparam logic [3:0] COMPARE = 4'd15;

  logic               running;
  logic [3:0]         order;
  logic [3:0]         step;
  logic               datapath_clk;

  logic signed [17:0] eigenvalue;
  logic [15:0]        floor_value;
  logic [15:0]        snapshot_count;
  logic [16:0]        value;
  logic [4:0]         count;

  // log2 pipeline
  logic [20:0]        log_input;
  logic [4:0]         position;
  logic [20:0]        normalized;
  logic [4:0]         a_position;
  logic [4:0]         a_index;
  logic [10:0]        a_fraction;
  logic [4:0]         b_position;
  logic [15:0]        b_start;
  logic [11:0]        b_slope;
  logic [10:0]        b_fraction;
  logic [4:0]         c_position;
  logic [15:0]        c_start;
  logic [11:0]        c_step;
  logic [22:0]        segment_product;
  logic [20:0]        log_output;

  // multiplier
  logic [16:0]        factor_a;
  logic signed [25:0] factor_b;
  logic [16:0]        multiplier_a;
  logic signed [25:0] multiplier_b;
  logic [29:0]        product_low;
  logic signed [30:0] product_high;
  logic signed [43:0] product;

  // accumulators
  logic [20:0]        total;
  logic [24:0]        log_total;
  logic [20:0]        log_snapshots;
  logic signed [25:0] spread;
  logic signed [43:0] spread_term;
  logic signed [43:0] length;
  logic signed [43:0] best_length;
  logic [3:0]         best_order;

  // walk k from 15 down to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      order <= 4'd15;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        order <= 4'd15;
        step <= 4'd0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == COMPARE) begin
          order <= order - 4'd1;
          if (order == 4'd0) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running || start),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // raise the eigenvalue to the floor
  assign eigenvalue = sorted_eigenvalues[order*18 +: 18];
  assign floor_value = (floor == 16'd0) ? 16'd1 : floor;
  assign snapshot_count = (snapshots == 16'd0) ? 16'd1 : snapshots;
  assign value = (eigenvalue > $signed({2'b00, floor_value})) ? eigenvalue[16:0] : {1'b0, floor_value};
  assign count = 5'd16 - {1'b0, order};

  always_ff @(posedge datapath_clk) begin
    case (step)
      LOG_VALUE: log_input <= {4'd0, value};
      LOG_TOTAL: log_input <= total;
      default: log_input <= {5'd0, snapshot_count};
    endcase
  end

  // find the leading one
  always_comb begin
    position = 5'd0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (log_input[bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  assign normalized = log_input << (5'd20 - position);

  always_ff @(posedge datapath_clk) begin
    a_position <= position;
    a_index <= normalized[19:15];
    a_fraction <= normalized[14:4];
  end

  // look up the segment
  always_ff @(posedge datapath_clk) begin
    b_position <= a_position;
    b_start <= SEGMENT_START[a_index];
    b_slope <= SEGMENT_SLOPE[a_index];
    b_fraction <= a_fraction;
  end

  // interpolate inside the segment
  assign segment_product = b_slope * b_fraction + 23'd1024;

  always_ff @(posedge datapath_clk) begin
    c_position <= b_position;
    c_start <= b_start;
    c_step <= segment_product[22:11];
  end

  always_ff @(posedge datapath_clk) begin
    log_output <= {c_position, 16'd0} + {5'd0, c_start} + {9'd0, c_step};
  end

  // select the factors
  always_comb begin
    case (step)
      SCALE_LOG_TOTAL: begin
        factor_a = {12'd0, count};
        factor_b = {5'd0, log_output};
      end
      SCALE_SPREAD: begin
        factor_a = {snapshot_count, 1'b0};
        factor_b = spread;
      end
      default: begin
        factor_a = 17'(order) * (17'd32 - 17'(order));
        factor_b = {5'd0, log_snapshots};
      end
    endcase
  end

  // multiply in two stages
  always_ff @(posedge datapath_clk) begin
    multiplier_a <= factor_a;
    multiplier_b <= factor_b;
    product_low <= multiplier_a * multiplier_b[12:0];
    product_high <= $signed({1'b0, multiplier_a}) * $signed(multiplier_b[25:13]);
    product <= (44'(product_high) <<< 13) + 44'(product_low);
  end

  // accumulate the description length
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      total <= 21'd0;
      log_total <= 25'd0;
    end else begin
      if (step == LOG_VALUE) begin
        total <= total + {4'd0, value};
      end
      if (step == ADD_LOG_VALUE) begin
        log_total <= log_total + {4'd0, log_output};
      end
    end
    if (step == KEEP_LOG_SNAPSHOTS) begin
      log_snapshots <= log_output;
    end
    if (step == FORM_SPREAD) begin
      spread <= $signed(product[25:0]) - $signed({1'b0, log_total}) - $signed({3'd0, N_LOG_N[order]});
    end
    if (step == KEEP_SPREAD) begin
      spread_term <= product;
    end
    if (step == ADD_PENALTY) begin
      length <= spread_term + product;
    end
    if ((step == COMPARE) && ((order == 4'd15) || (length <= best_length))) begin
      best_length <= length;
      best_order <= order;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_order <= 4'd0;
    end else if (running && (step == COMPARE) && (order == 4'd0)) begin
      model_order <= (length <= best_length) ? 4'd0 : best_order;
    end
  end

endmodule
