module pimc_slice_cmul #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 25,
  parameter int OUT_WIDTH = 51
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  input  logic                        conjugate,
  input  logic [OUT_WIDTH-1:0]        addend,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  // a * b or a * conj(b), with the addend in both parts
  logic [OUT_WIDTH-1:0] partial_sum [4];
  logic [OUT_WIDTH-1:0] partial_carry [4];
  logic [OUT_WIDTH-1:0] partial_sum_q [4];
  logic [OUT_WIDTH-1:0] partial_carry_q [4];
  logic [OUT_WIDTH-1:0] re_rows [4];
  logic [OUT_WIDTH-1:0] im_rows [4];
  logic [OUT_WIDTH-1:0] re_sum;
  logic [OUT_WIDTH-1:0] re_carry;
  logic [OUT_WIDTH-1:0] im_sum;
  logic [OUT_WIDTH-1:0] im_carry;
  logic [OUT_WIDTH-1:0] re_total;
  logic [OUT_WIDTH-1:0] im_total;

  // partial products: re*re, im*im, re*im, im*re
  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_re_re (
    .a      (a_re),
    .b      (b_re),
    .negate (1'b0),
    .addend (addend),
    .sum    (partial_sum[0]),
    .carry  (partial_carry[0])
  );

  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_im_im (
    .a      (a_im),
    .b      (b_im),
    .negate (~conjugate),
    .addend ('0),
    .sum    (partial_sum[1]),
    .carry  (partial_carry[1])
  );

  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_re_im (
    .a      (a_re),
    .b      (b_im),
    .negate (conjugate),
    .addend (addend),
    .sum    (partial_sum[2]),
    .carry  (partial_carry[2])
  );

  pimc_slice_mul #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_im_re (
    .a      (a_im),
    .b      (b_re),
    .negate (1'b0),
    .addend ('0),
    .sum    (partial_sum[3]),
    .carry  (partial_carry[3])
  );

  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
  end

  assign re_rows[0] = partial_sum_q[0];
  assign re_rows[1] = partial_carry_q[0];
  assign re_rows[2] = partial_sum_q[1];
  assign re_rows[3] = partial_carry_q[1];
  assign im_rows[0] = partial_sum_q[2];
  assign im_rows[1] = partial_carry_q[2];
  assign im_rows[2] = partial_sum_q[3];
  assign im_rows[3] = partial_carry_q[3];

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

  pimc_slice_add #(.WIDTH(OUT_WIDTH)) u_re_add (
    .a       (re_sum),
    .b       (re_carry),
    .carry_in(1'b0),
    .sum     (re_total)
  );

  pimc_slice_add #(.WIDTH(OUT_WIDTH)) u_im_add (
    .a       (im_sum),
    .b       (im_carry),
    .carry_in(1'b0),
    .sum     (im_total)
  );

  always_ff @(posedge clk) begin
    p_re <= re_total;
    p_im <= im_total;
  end

endmodule
