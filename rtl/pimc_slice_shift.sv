module pimc_slice_shift #(
  parameter int IN_WIDTH = 51,
  parameter int OUT_WIDTH = 19,
  parameter int SHIFT_WIDTH = 12
) (
  input  logic                          clk,
  input  logic signed [IN_WIDTH-1:0]    value,
  input  logic signed [SHIFT_WIDTH-1:0] shift,
  output logic signed [OUT_WIDTH-1:0]   result
);

  function automatic int bits_for(int count);
    int bits;
    bits = 1;
    while ((1 << bits) <= count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // sat(shr(value, shift)) in two stages: shift with one guard bit, then round and saturate
  localparam int WIDE = IN_WIDTH + OUT_WIDTH + 1;
  localparam int LEFT_BITS = bits_for(OUT_WIDTH);
  localparam int RIGHT_LIMIT = IN_WIDTH + 1;

  logic signed [WIDE-1:0] doubled;
  logic signed [WIDE-1:0] shifted;
  logic                   overflow;
  logic signed [WIDE-1:0] shifted_q;
  logic                   overflow_q;
  logic                   negative_q;

  assign doubled = WIDE'(value) <<< 1;

  always_comb begin
    overflow = 1'b0;
    if (shift >= 0) begin
      if (shift >= SHIFT_WIDTH'(OUT_WIDTH)) begin
        shifted = '0;
        overflow = value != '0;
      end else begin
        shifted = doubled <<< shift[LEFT_BITS-1:0];
      end
    end else if (-shift > SHIFT_WIDTH'(RIGHT_LIMIT)) begin
      shifted = '0;
    end else begin
      shifted = doubled >>> (-shift);
    end
  end

  always_ff @(posedge clk) begin
    shifted_q <= shifted;
    overflow_q <= overflow;
    negative_q <= value[IN_WIDTH-1];
  end

  localparam logic signed [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  // the saturation test runs on the shifted value, so only the low bits need the rounding add
  logic signed [OUT_WIDTH-1:0] rounded;
  logic                      above;
  logic                      below;

  assign rounded = shifted_q[OUT_WIDTH:1] + OUT_WIDTH'(shifted_q[0]);
  assign above = shifted_q > WIDE'((1 << OUT_WIDTH) - 2);
  assign below = shifted_q < -WIDE'((1 << OUT_WIDTH) + 1);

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
