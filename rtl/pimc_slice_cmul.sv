module pimc_slice_cmul #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 25,
  parameter int OUT_WIDTH = 51
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [A_WIDTH:0]     a_sum,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH:0]     b_difference,
  input  logic signed [B_WIDTH:0]     b_sum,
  input  logic [OUT_WIDTH-1:0]        addend,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  // three products: re = b_re a_sum - a_im b_sum, im = b_re a_sum - a_re b_difference,
  // where a_sum = a_re + a_im, b_difference = b_re - b_im and b_sum = b_re + b_im
  logic [OUT_WIDTH-1:0] partial_sum [3];
  logic [OUT_WIDTH-1:0] partial_carry [3];
  logic [OUT_WIDTH-1:0] re_rows [4];
  logic [OUT_WIDTH-1:0] im_rows [4];
  logic [OUT_WIDTH-1:0] re_sum;
  logic [OUT_WIDTH-1:0] re_carry;
  logic [OUT_WIDTH-1:0] im_sum;
  logic [OUT_WIDTH-1:0] im_carry;
  logic [OUT_WIDTH-1:0] re_sum_q;
  logic [OUT_WIDTH-1:0] re_carry_q;
  logic [OUT_WIDTH-1:0] im_sum_q;
  logic [OUT_WIDTH-1:0] im_carry_q;
  logic [OUT_WIDTH-1:0] re_total;
  logic [OUT_WIDTH-1:0] im_total;

  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH + 1),
    .B_WIDTH  (B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_shared (
    .a      (a_sum),
    .b      (b_re),
    .negate (1'b0),
    .addend (addend),
    .sum    (partial_sum[0]),
    .carry  (partial_carry[0])
  );

  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH + 1),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_real (
    .a      (a_im),
    .b      (b_sum),
    .negate (1'b1),
    .addend ('0),
    .sum    (partial_sum[1]),
    .carry  (partial_carry[1])
  );

  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH + 1),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_imaginary (
    .a      (a_re),
    .b      (b_difference),
    .negate (1'b1),
    .addend ('0),
    .sum    (partial_sum[2]),
    .carry  (partial_carry[2])
  );

  assign re_rows[0] = partial_sum[0];
  assign re_rows[1] = partial_carry[0];
  assign re_rows[2] = partial_sum[1];
  assign re_rows[3] = partial_carry[1];
  assign im_rows[0] = partial_sum[0];
  assign im_rows[1] = partial_carry[0];
  assign im_rows[2] = partial_sum[2];
  assign im_rows[3] = partial_carry[2];

  pimc_slice_csa #(
    .ROWS (4),
    .WIDTH(OUT_WIDTH)
  ) u_re_tree (
    .rows (re_rows),
    .sum  (re_sum),
    .carry(re_carry)
  );

  pimc_slice_csa #(
    .ROWS (4),
    .WIDTH(OUT_WIDTH)
  ) u_im_tree (
    .rows (im_rows),
    .sum  (im_sum),
    .carry(im_carry)
  );

  // the second stage is the carry-propagate add alone
  always_ff @(posedge clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  pimc_slice_add #(.WIDTH(OUT_WIDTH)) u_re_add (
    .a       (re_sum_q),
    .b       (re_carry_q),
    .carry_in(1'b0),
    .sum     (re_total)
  );

  pimc_slice_add #(.WIDTH(OUT_WIDTH)) u_im_add (
    .a       (im_sum_q),
    .b       (im_carry_q),
    .carry_in(1'b0),
    .sum     (im_total)
  );

  always_ff @(posedge clk) begin
    p_re <= re_total;
    p_im <= im_total;
  end

endmodule
