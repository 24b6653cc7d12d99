module pimc_slice_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 32
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      negate,
  input  logic [OUT_WIDTH-1:0]      addend,
  output logic [OUT_WIDTH-1:0]      sum,
  output logic [OUT_WIDTH-1:0]      carry
);

  // radix-4 booth digits over b, reduced to one carry-save pair
  localparam int B_EVEN = B_WIDTH + (B_WIDTH % 2);
  localparam int DIGITS = B_EVEN / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 3;

  // each digit row has its sign bit inverted, so the sign extensions fold into one constant
  function automatic logic [OUT_WIDTH-1:0] sign_constant();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (A_WIDTH + 2 * k < OUT_WIDTH) begin
        total = total - (OUT_WIDTH'(1) << (A_WIDTH + 2 * k));
      end
    end
    return total;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CONSTANT = sign_constant();

  logic [OUT_WIDTH-1:0] rows [ROWS];

  logic [B_EVEN:0] digit_bits;
  logic [OUT_WIDTH-1:0] correction;

  assign digit_bits = {{(B_EVEN - B_WIDTH + 1){b[B_WIDTH-1]}}, b[B_WIDTH-2:0], 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic one;
    logic two;
    logic minus;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;
    logic [OUT_WIDTH-1:0] wide;

    assign one = digit_bits[2*k+1] ^ digit_bits[2*k];
    assign two = (digit_bits[2*k+2] & ~digit_bits[2*k+1] & ~digit_bits[2*k])
               | (~digit_bits[2*k+2] & digit_bits[2*k+1] & digit_bits[2*k]);
    assign minus = digit_bits[2*k+2] ^ negate;
    assign magnitude = one ? {a[A_WIDTH-1], a} : (two ? {a, 1'b0} : '0);
    assign row = magnitude ^ {ROW_WIDTH{minus}};
    assign wide = OUT_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]});
    assign rows[k] = wide << (2 * k);
    assign correction[2*k] = minus;
    if (2 * k + 1 < OUT_WIDTH) begin : g_gap
      assign correction[2*k+1] = 1'b0;
    end
  end

  if (2 * DIGITS < OUT_WIDTH) begin : g_top
    assign correction[OUT_WIDTH-1:2*DIGITS] = '0;
  end

  assign rows[DIGITS] = correction;
  assign rows[DIGITS+1] = CONSTANT;
  assign rows[DIGITS+2] = addend;

  pimc_slice_csa #(
    .ROWS (ROWS),
    .WIDTH(OUT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
