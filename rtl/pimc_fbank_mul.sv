module pimc_fbank_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic [7:0]                        b_low,
  input  logic signed [B_WIDTH-9:0]         b_high,
  output logic signed [A_WIDTH+8:0]         partial_low,
  output logic signed [A_WIDTH+B_WIDTH-9:0] partial_high
);

  // first stage of a split multiplier; the caller adds partial_high << 8 to partial_low in its second stage
  always_ff @(posedge clk) begin
    partial_low <= a * signed'({1'b0, b_low});
    partial_high <= a * b_high;
  end

endmodule
