// Complex multiply-accumulate lane

module cmac_lane (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               enable,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic               conjugate,
  input  logic               negate,
  input  logic [1:0]         base_select,
  input  logic signed [17:0] init_re,
  input  logic signed [17:0] init_im,
  input  logic               init_shift,
  input  logic signed [39:0] external_re,
  input  logic signed [39:0] external_im,
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im,
  output logic signed [39:0] accumulator_re,
  output logic signed [39:0] accumulator_im
);

  localparam logic [1:0] BASE_ACCUMULATOR = 2'd0;
  localparam logic [1:0] BASE_ZERO = 2'd1;
  localparam logic [1:0] BASE_INIT = 2'd2;
  localparam logic [1:0] BASE_EXTERNAL = 2'd3;

  logic gated_clk;

  logic signed [17:0] a_re_reg;
  logic signed [17:0] a_im_reg;
  logic signed [17:0] b_re_reg;
  logic signed [17:0] b_im_reg;
  logic signed [26:0] rr_high;
  logic signed [27:0] rr_low;
  logic signed [26:0] ii_high;
  logic signed [27:0] ii_low;
  logic signed [26:0] ri_high;
  logic signed [27:0] ri_low;
  logic signed [26:0] ir_high;
  logic signed [27:0] ir_low;
  logic signed [35:0] rr;
  logic signed [35:0] ii;
  logic signed [35:0] ri;
  logic signed [35:0] ir;
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] addend_re;
  logic signed [39:0] addend_im;

  logic [3:0]         conjugate_pipe;
  logic [3:0]         negate_pipe;
  logic [1:0]         base_pipe [4];
  logic [3:0]         shift_pipe;
  logic signed [17:0] init_re_pipe [4];
  logic signed [17:0] init_im_pipe [4];

  // gate the lane while the engine is idle
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // operand registers
  always_ff @(posedge gated_clk) begin
    a_re_reg <= a_re;
    a_im_reg <= a_im;
    b_re_reg <= b_re;
    b_im_reg <= b_im;
  end

  // control and init delay to the accumulate stage
  always_ff @(posedge gated_clk) begin
    conjugate_pipe <= {conjugate_pipe[2:0], conjugate};
    negate_pipe <= {negate_pipe[2:0], negate};
    shift_pipe <= {shift_pipe[2:0], init_shift};
    base_pipe[0] <= base_select;
    init_re_pipe[0] <= init_re;
    init_im_pipe[0] <= init_im;
    for (int stage = 1; stage < 4; stage++) begin
      base_pipe[stage] <= base_pipe[stage - 1];
      init_re_pipe[stage] <= init_re_pipe[stage - 1];
      init_im_pipe[stage] <= init_im_pipe[stage - 1];
    end
  end

  // Split each 18x18 product on the low nine bits of b, so that the multiplier spans two stages.
  always_ff @(posedge gated_clk) begin
    rr_high <= a_re_reg * signed'(b_re_reg[17:9]);
    rr_low <= a_re_reg * signed'({1'b0, b_re_reg[8:0]});
    ii_high <= a_im_reg * signed'(b_im_reg[17:9]);
    ii_low <= a_im_reg * signed'({1'b0, b_im_reg[8:0]});
    ri_high <= a_re_reg * signed'(b_im_reg[17:9]);
    ri_low <= a_re_reg * signed'({1'b0, b_im_reg[8:0]});
    ir_high <= a_im_reg * signed'(b_re_reg[17:9]);
    ir_low <= a_im_reg * signed'({1'b0, b_re_reg[8:0]});
  end

  // sum the partial products
  always_ff @(posedge gated_clk) begin
    rr <= (36'(rr_high) <<< 9) + 36'(rr_low);
    ii <= (36'(ii_high) <<< 9) + 36'(ii_low);
    ri <= (36'(ri_high) <<< 9) + 36'(ri_low);
    ir <= (36'(ir_high) <<< 9) + 36'(ir_low);
  end

  // combine into a complex product, a * b or a * conj(b)
  always_ff @(posedge gated_clk) begin
    if (conjugate_pipe[2]) begin
      product_re <= 37'(rr) + 37'(ii);
      product_im <= 37'(ir) - 37'(ri);
    end else begin
      product_re <= 37'(rr) - 37'(ii);
      product_im <= 37'(ri) + 37'(ir);
    end
  end

  // select the base of the sum
  always_comb begin
    case (base_pipe[3])
      BASE_ACCUMULATOR: begin
        base_re = accumulator_re;
        base_im = accumulator_im;
      end
      BASE_ZERO: begin
        base_re = '0;
        base_im = '0;
      end
      BASE_INIT: begin
        base_re = shift_pipe[3] ? (40'(init_re_pipe[3]) <<< 17) : (40'(init_re_pipe[3]) <<< 16);
        base_im = shift_pipe[3] ? (40'(init_im_pipe[3]) <<< 17) : (40'(init_im_pipe[3]) <<< 16);
      end
      BASE_EXTERNAL: begin
        base_re = external_re;
        base_im = external_im;
      end
    endcase
  end

  // Negate by inverting the product and adding one as the carry, to keep one adder.
  assign addend_re = negate_pipe[3] ? ~40'(product_re) : 40'(product_re);
  assign addend_im = negate_pipe[3] ? ~40'(product_im) : 40'(product_im);
  assign sum_re = base_re + addend_re + 40'(negate_pipe[3]);
  assign sum_im = base_im + addend_im + 40'(negate_pipe[3]);

  // accumulate
  always_ff @(posedge gated_clk) begin
    accumulator_re <= sum_re;
    accumulator_im <= sum_im;
  end

endmodule
