// Reciprocal square root unit

module rsqrt_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] operand,
  output logic        done,
  output logic [17:0] mantissa,
  output logic [4:0]  exponent,
  output logic        zero
);

  logic [19:0] pair_nonzero;
  logic [4:0]  pair_count;
  logic [17:0] shifted;

  logic        normal_valid;
  logic        normal_zero;
  logic [4:0]  normal_exponent;
  logic [17:0] normal_value;

  logic [17:0] start_value;
  logic [10:0] slope_value;

  logic        lookup_valid;
  logic        lookup_zero;
  logic [4:0]  lookup_exponent;
  logic [17:0] lookup_start;
  logic [10:0] lookup_slope;
  logic [9:0]  lookup_fraction;

  logic [10:0] correction;
  logic [17:0] interpolated;

  // count leading zero bit pairs
  always_comb begin
    for (int pair = 0; pair < 20; pair++) begin
      pair_nonzero[pair] = operand[2*pair+1] | operand[2*pair];
    end
    pair_count = 5'd0;
    for (int pair = 0; pair < 20; pair++) begin
      if (pair_nonzero[pair]) begin
        pair_count = 5'(19 - pair);
      end
    end
  end

  // shift by an even count
  assign shifted = 18'((operand << {pair_count, 1'b0}) >> 22);

  // stage 1, normalize
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      normal_zero <= 1'b0;
    end else begin
      normal_valid <= start;
      normal_zero <= ~|pair_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    normal_exponent <= pair_count;
    normal_value <= shifted;
  end

  // look up segment
  always_comb begin
    start_value = 18'd0;
    slope_value = 11'd0;
    case (normal_value[17:10])
`include "rsqrt_table.svh"
      default: begin
        start_value = 18'd0;
        slope_value = 11'd0;
      end
    endcase
  end

  // stage 2, table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_zero <= 1'b0;
    end else begin
      lookup_valid <= normal_valid;
      lookup_zero <= normal_zero;
    end
  end

  always_ff @(posedge clk) begin
    lookup_exponent <= normal_exponent;
    lookup_start <= start_value;
    lookup_slope <= slope_value;
    lookup_fraction <= normal_value[9:0];
  end

  // interpolate with rounding
  assign correction = 11'((21'(lookup_slope) * 21'(lookup_fraction) + 21'd512) >> 10);
  assign interpolated = lookup_start - 18'(correction);

  // stage 3, result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      zero <= 1'b0;
    end else begin
      done <= lookup_valid;
      zero <= lookup_zero;
    end
  end

  // A zero operand has a pair count of 0 and an index that falls to the default entry, so it gives exponent 0 and mantissa 0 with no extra logic.
  always_ff @(posedge clk) begin
    mantissa <= interpolated;
    exponent <= lookup_exponent;
  end

endmodule
