module pimc_slice_shift #(
  parameter int IN_WIDTH = 51,
  parameter int OUT_WIDTH = 25,
  parameter int RIGHT_WIDTH = 7
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic [RIGHT_WIDTH-1:0]      right,
  input  logic                        saturate,
  output logic signed [OUT_WIDTH-1:0] result
);

  // sat(shr(value, s)) for a left shift s below OUT_WIDTH is a right shift of value 2^OUT_WIDTH
  // by OUT_WIDTH - 1 - s; the caller decodes s once per update, and s >= OUT_WIDTH saturates
  localparam int WIDE = IN_WIDTH + OUT_WIDTH;

  logic signed [WIDE-1:0] shifted;
  logic                   high_positive;
  logic                   high_zero;
  logic                   high_minus_two;
  logic                   high_below;

  // one guard bit below the result; the high part only matters through four flags
  assign shifted = signed'({value, {OUT_WIDTH{1'b0}}}) >>> right;
  assign high_positive = !shifted[WIDE-1] && (|shifted[WIDE-2:OUT_WIDTH]);
  assign high_zero = !(|shifted[WIDE-1:OUT_WIDTH]);
  assign high_minus_two = (&shifted[WIDE-1:OUT_WIDTH+1]) && !shifted[OUT_WIDTH];
  assign high_below = shifted[WIDE-1] && !(&shifted[WIDE-2:OUT_WIDTH+1]);

  logic [OUT_WIDTH:0] low_q;
  logic               high_positive_q;
  logic               high_zero_q;
  logic               high_minus_two_q;
  logic               high_below_q;
  logic               overflow_q;
  logic               negative_q;

  always_ff @(posedge clk) begin
    low_q <= shifted[OUT_WIDTH:0];
    high_positive_q <= high_positive;
    high_zero_q <= high_zero;
    high_minus_two_q <= high_minus_two;
    high_below_q <= high_below;
    overflow_q <= saturate && (value != '0);
    negative_q <= value[IN_WIDTH-1];
  end

  localparam logic signed [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  // round half up; the result saturates when the shifted value reaches 2^OUT_WIDTH - 1
  // or falls below -2^OUT_WIDTH - 1
  logic [OUT_WIDTH-1:0] rounded;
  logic                 low_ones;
  logic                 above;
  logic                 below;

  assign rounded = low_q[OUT_WIDTH:1] + OUT_WIDTH'(low_q[0]);
  assign low_ones = &low_q[OUT_WIDTH-1:0];
  assign above = high_positive_q || (high_zero_q && low_ones);
  assign below = high_below_q || (high_minus_two_q && !low_ones);

  always_ff @(posedge clk) begin
    if (overflow_q) begin
      result <= negative_q ? MINIMUM : MAXIMUM;
    end else if (above) begin
      result <= MAXIMUM;
    end else if (below) begin
      result <= MINIMUM;
    end else begin
      result <= rounded;
    end
  end

endmodule
