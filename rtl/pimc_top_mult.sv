module pimc_top_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 32,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic        [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // b is taken in 4-bit digits and the digit products are summed in groups of four,
  // so B_WIDTH must be a multiple of 16
  localparam int DIGITS = B_WIDTH / 4;
  localparam int GROUPS = B_WIDTH / 16;
  localparam int DIGIT_WIDTH = A_WIDTH + 5;
  localparam int GROUP_WIDTH = A_WIDTH + 17;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [DIGIT_WIDTH-1:0]   digit_product [DIGITS];
  logic signed [GROUP_WIDTH-1:0]   group_sum [GROUPS];
  logic signed [GROUP_WIDTH-1:0]   group_next [GROUPS];
  logic signed [PRODUCT_WIDTH-1:0] product_next;

  // stage 1: digit products
  always_ff @(posedge clk) begin
    for (int d = 0; d < DIGITS; d++) begin
      if (B_SIGNED && d == DIGITS - 1) begin
        digit_product[d] <= a * $signed(b[4*d +: 4]);
      end else begin
        digit_product[d] <= a * $signed({1'b0, b[4*d +: 4]});
      end
    end
  end

  // stage 2: groups of four digits
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = GROUP_WIDTH'(digit_product[4*g]);
      for (int i = 1; i < 4; i++) begin
        group_next[g] = group_next[g] + (GROUP_WIDTH'(digit_product[4*g+i]) <<< (4 * i));
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_next;
  end

  // stage 3: full product
  always_comb begin
    product_next = PRODUCT_WIDTH'(group_sum[0]);
    for (int g = 1; g < GROUPS; g++) begin
      product_next = product_next + (PRODUCT_WIDTH'(group_sum[g]) <<< (16 * g));
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

endmodule
