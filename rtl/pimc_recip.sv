module pimc_recip (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [51:0] g,
  input  logic signed [11:0] offset,
  input  logic [3:0]         lambda_shift,
  input  logic               check,
  output logic               positive,
  output logic signed [11:0] gamma_exponent,
  output logic [16:0]        reciprocal
);

  import pimc_tables_pkg::RECIP_SEED;

  // offset is Er - 2 su + 19, so xg = pg - 15 + offset
  localparam logic signed [11:0] LAMBDA_EXPONENT = -12'sd16;

  logic [15:0] lambda_mantissa;

  assign lambda_mantissa = 16'hffff - ((16'd1 << (5'd16 - 5'(lambda_shift))) - 16'd1);

  // constants of the update, settled long before g
  logic signed [11:0] threshold;
  logic signed [11:0] case_b_shift;
  logic signed [11:0] offset_minus;
  logic signed [11:0] offset_plus;

  always_ff @(posedge clk) begin
    threshold <= -12'sd1 - offset;
    case_b_shift <= -12'sd16 - offset;
    offset_minus <= offset - 12'sd15;
    offset_plus <= offset + 12'sd1;
  end

  // stage 1: leading one, then xg >= -16 is pg >= -1 - offset
  logic [5:0] leading;

  pimc_slice_leading #(
    .WIDTH         (51),
    .POSITION_WIDTH(6)
  ) u_leading (
    .value   (g[50:0]),
    .position(leading)
  );

  logic               case_a;
  logic signed [11:0] right_shift;
  logic signed [11:0] lambda_shift_amount;
  logic signed [11:0] max_exponent;

  assign case_a = signed'(12'(leading)) >= threshold;
  assign right_shift = case_a ? 12'(leading) - 12'sd15 : case_b_shift;
  assign max_exponent = case_a ? 12'(leading) + offset_minus : LAMBDA_EXPONENT;
  assign lambda_shift_amount = case_a ? 12'(leading) + offset_plus : 12'sd0;

  logic signed [51:0] g_q;
  logic signed [11:0] right_shift_q;
  logic signed [11:0] lambda_shift_q;
  logic signed [11:0] max_exponent_q;
  logic [15:0]        lambda_mantissa_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      positive <= 1'b0;
    end else begin
      positive <= !g[51] && (g != '0);
    end
  end

  always_ff @(posedge clk) begin
    g_q <= g;
    right_shift_q <= right_shift;
    lambda_shift_q <= lambda_shift_amount;
    max_exponent_q <= max_exponent;
    lambda_mantissa_q <= lambda_mantissa;
  end

  // stage 2: align both terms of the sum
  logic [16:0] g_term;
  logic [16:0] lambda_term;

  always_comb begin
    if (right_shift_q < 0) begin
      g_term = 17'(g_q <<< (-right_shift_q[4:0]));
    end else if (right_shift_q > 12'sd51) begin
      g_term = '0;
    end else begin
      g_term = 17'(g_q >>> right_shift_q[5:0]);
    end
    if (lambda_shift_q > 12'sd16) begin
      lambda_term = '0;
    end else begin
      lambda_term = 17'(lambda_mantissa_q >> lambda_shift_q[4:0]);
    end
  end

  logic [16:0]        g_term_q;
  logic [16:0]        lambda_term_q;
  logic signed [11:0] exponent_q;

  always_ff @(posedge clk) begin
    g_term_q <= g_term;
    lambda_term_q <= lambda_term;
    exponent_q <= max_exponent_q;
  end

  // stage 3: sum, normalize, seed
  logic [16:0] total;
  logic [15:0] mantissa;
  logic [15:0] seed;

  assign total = g_term_q + lambda_term_q;
  assign mantissa = total[16] ? total[16:1] : total[15:0];
  assign seed = total[16] ? 16'(RECIP_SEED[total[15:11]]) : 16'(RECIP_SEED[total[14:10]]);

  logic [15:0] gamma_mantissa;
  logic [15:0] seed_q;
  logic [15:0] lambda_mantissa_d;

  always_ff @(posedge clk) begin
    lambda_mantissa_d <= lambda_mantissa_q;
  end

  // the clamp of gamma to lambda never acts: xm is at least -16, and at -16 the sum is at least lm
  always_ff @(posedge clk) begin
    if (check) begin
      assert (gamma_exponent > LAMBDA_EXPONENT || (gamma_exponent == LAMBDA_EXPONENT && gamma_mantissa >= lambda_mantissa_d));
    end
  end

  always_ff @(posedge clk) begin
    gamma_mantissa <= mantissa;
    gamma_exponent <= exponent_q + 12'(total[16]);
    seed_q <= seed;
  end

  // q = (gamma_m * r0) >> 15
  logic [33:0] q_sum;
  logic [33:0] q_carry;
  logic [33:0] q_sum_q;
  logic [33:0] q_carry_q;
  logic [15:0] seed_delay;
  logic [33:0] q_total;
  logic [16:0] q;
  logic [15:0] seed_q2;

  pimc_slice_mul #(
    .A_WIDTH  (17),
    .B_WIDTH  (17),
    .OUT_WIDTH(34)
  ) u_q (
    .a      ({1'b0, gamma_mantissa}),
    .b      ({1'b0, seed_q}),
    .negate (1'b0),
    .addend ('0),
    .sum    (q_sum),
    .carry  (q_carry)
  );

  always_ff @(posedge clk) begin
    q_sum_q <= q_sum;
    q_carry_q <= q_carry;
    seed_delay <= seed_q;
  end

  pimc_slice_add #(.WIDTH(34)) u_q_add (
    .a       (q_sum_q),
    .b       (q_carry_q),
    .carry_in(1'b0),
    .sum     (q_total)
  );

  always_ff @(posedge clk) begin
    q <= q_total[31:15];
    seed_q2 <= seed_delay;
  end

  // r1 = (r0 * (2^17 - q)) >> 16, with 2^17 - q = ~q + 1
  logic [35:0] r_sum;
  logic [35:0] r_carry;
  logic [35:0] r_sum_q;
  logic [35:0] r_carry_q;
  logic [35:0] r_total;

  pimc_slice_mul #(
    .A_WIDTH  (17),
    .B_WIDTH  (18),
    .OUT_WIDTH(36)
  ) u_r (
    .a      ({1'b0, seed_q2}),
    .b      ({1'b0, ~q}),
    .negate (1'b0),
    .addend (36'(seed_q2)),
    .sum    (r_sum),
    .carry  (r_carry)
  );

  always_ff @(posedge clk) begin
    r_sum_q <= r_sum;
    r_carry_q <= r_carry;
  end

  pimc_slice_add #(.WIDTH(36)) u_r_add (
    .a       (r_sum_q),
    .b       (r_carry_q),
    .carry_in(1'b0),
    .sum     (r_total)
  );

  always_ff @(posedge clk) begin
    reciprocal <= r_total[32:16];
  end

endmodule
