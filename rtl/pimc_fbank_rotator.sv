module pimc_fbank_rotator #(
  parameter int WIDTH = 26,
  parameter int TAG_WIDTH = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [3:0]              in_turn,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic                    early_valid,
  output logic [TAG_WIDTH-1:0]    early_tag,
  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  // twiddles of the transform: 15137 and 6270 for turns 1, 3 and 9, 11585 for turns 2 and 6, shifts for 0 and 4
  localparam int PW = WIDTH + 16;

  typedef logic signed [PW-1:0] product_t;

  typedef logic [PW-1:0] word_t;
  typedef logic [2*PW-1:0] pair_t;

  // input registers, with the product selects decoded from the turn; entry [o][k] serves output o
  // (0 real, 1 imag) and input part k (0 real, 1 imag), products 0 cos, 1 sin, 2 root, 3 shift
  logic                    input_valid;
  logic [TAG_WIDTH-1:0]    input_tag;
  logic signed [WIDTH-1:0] input_real;
  logic signed [WIDTH-1:0] input_imag;
  logic [3:0]              select [2][2][2];
  logic                    flip [2][2][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= in_tag;
    input_real <= in_real;
    input_imag <= in_imag;
  end

  // real = re * c - im * s and imag = re * s + im * c
  logic [3:0] hot [2][2];
  logic       negate [2][2];

  always_comb begin
    case (in_turn)
      4'd1: begin
        hot = '{'{4'b0001, 4'b0010}, '{4'b0010, 4'b0001}};
        negate = '{'{1'b0, 1'b1}, '{1'b0, 1'b0}};
      end
      4'd2: begin
        hot = '{'{4'b0100, 4'b0100}, '{4'b0100, 4'b0100}};
        negate = '{'{1'b0, 1'b1}, '{1'b0, 1'b0}};
      end
      4'd3: begin
        hot = '{'{4'b0010, 4'b0001}, '{4'b0001, 4'b0010}};
        negate = '{'{1'b0, 1'b1}, '{1'b0, 1'b0}};
      end
      4'd4: begin
        hot = '{'{4'b0000, 4'b1000}, '{4'b1000, 4'b0000}};
        negate = '{'{1'b0, 1'b1}, '{1'b0, 1'b0}};
      end
      4'd6: begin
        hot = '{'{4'b0100, 4'b0100}, '{4'b0100, 4'b0100}};
        negate = '{'{1'b1, 1'b1}, '{1'b0, 1'b1}};
      end
      4'd9: begin
        hot = '{'{4'b0001, 4'b0010}, '{4'b0010, 4'b0001}};
        negate = '{'{1'b1, 1'b0}, '{1'b1, 1'b1}};
      end
      default: begin
        hot = '{'{4'b1000, 4'b0000}, '{4'b0000, 4'b1000}};
        negate = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
      end
    endcase
  end

  // one copy per output, input part and carry-save vector to limit the select fanout
  for (genvar o = 0; o < 2; o++) begin : g_output
    for (genvar k = 0; k < 2; k++) begin : g_part
      for (genvar v = 0; v < 2; v++) begin : g_vector
        (* keep *)
        always_ff @(posedge clk) begin
          select[o][k][v] <= hot[o][k];
          flip[o][k][v] <= negate[o][k];
        end
      end
    end
  end

  // constant products in carry-save form; a negative digit is added as ~(x << n) + 1
  function automatic pair_t compress(input word_t a, input word_t b, input word_t c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic pair_t times_cos(input logic signed [WIDTH-1:0] x);
    word_t v;
    pair_t p, q, r;
    v = word_t'(PW'(x));
    p = compress(v << 14, ~(v << 10), ~(v << 8));
    q = compress(v << 5, v, word_t'(2));
    r = compress(p[PW-1:0], p[2*PW-1:PW], q[PW-1:0]);
    return compress(r[PW-1:0], r[2*PW-1:PW], q[2*PW-1:PW]);
  endfunction

  function automatic pair_t times_sin(input logic signed [WIDTH-1:0] x);
    word_t v;
    pair_t p, q;
    v = word_t'(PW'(x));
    p = compress(v << 12, v << 11, v << 7);
    q = compress(p[PW-1:0], p[2*PW-1:PW], ~(v << 1));
    return compress(q[PW-1:0], q[2*PW-1:PW], word_t'(1));
  endfunction

  function automatic pair_t times_root(input logic signed [WIDTH-1:0] x);
    word_t v;
    pair_t p, q, r, t;
    v = word_t'(PW'(x));
    p = compress(v << 13, v << 12, ~(v << 10));
    q = compress(v << 8, v << 6, v);
    r = compress(p[PW-1:0], p[2*PW-1:PW], q[PW-1:0]);
    t = compress(r[PW-1:0], r[2*PW-1:PW], q[2*PW-1:PW]);
    return compress(t[PW-1:0], t[2*PW-1:PW], word_t'(1));
  endfunction

  function automatic word_t pick(input word_t candidates [4], input logic [3:0] hot_select, input logic invert);
    word_t value;
    value = '0;
    for (int i = 0; i < 4; i++) begin
      value = value | (candidates[i] & {PW{hot_select[i]}});
    end
    return value ^ {PW{invert}};
  endfunction

  // products, selection and the sum of the two terms in carry-save form; a negated pair needs +2
  logic                 operand_valid;
  logic [TAG_WIDTH-1:0] operand_tag;
  word_t                operand_sum [2];
  word_t                operand_carry [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_t product [2][4];
    word_t vectors [2][2][4];
    word_t term [2][2][2];
    word_t rounding;
    pair_t first_level;
    pair_t second_level;
    pair_t third_level;

    product[0][0] = times_cos(input_real);
    product[0][1] = times_sin(input_real);
    product[0][2] = times_root(input_real);
    product[0][3] = {word_t'(0), word_t'(PW'(input_real)) << 14};
    product[1][0] = times_cos(input_imag);
    product[1][1] = times_sin(input_imag);
    product[1][2] = times_root(input_imag);
    product[1][3] = {word_t'(0), word_t'(PW'(input_imag)) << 14};
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 2; v++) begin
        for (int i = 0; i < 4; i++) begin
          vectors[k][v][i] = product[k][i][v * PW +: PW];
        end
      end
    end

    operand_tag <= input_tag;
    for (int o = 0; o < 2; o++) begin
      for (int k = 0; k < 2; k++) begin
        for (int v = 0; v < 2; v++) begin
          term[o][k][v] = pick(vectors[k][v], select[o][k][v], flip[o][k][v]);
        end
      end
      rounding = word_t'(8192) | word_t'({flip[o][0][0] & flip[o][1][0], flip[o][0][0] ^ flip[o][1][0], 1'b0});
      first_level = compress(term[o][0][0], term[o][0][1], term[o][1][0]);
      second_level = compress(first_level[PW-1:0], first_level[2*PW-1:PW], term[o][1][1]);
      third_level = compress(second_level[PW-1:0], second_level[2*PW-1:PW], rounding);
      operand_sum[o] <= third_level[PW-1:0];
      operand_carry[o] <= third_level[2*PW-1:PW];
    end
  end

  // carry-propagate sums
  logic                 sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  product_t             sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= operand_tag;
    for (int o = 0; o < 2; o++) begin
      sum[o] <= product_t'(operand_sum[o] + operand_carry[o]);
    end
  end

  assign early_valid = operand_valid;
  assign early_tag = operand_tag;
  assign out_valid = sum_valid;
  assign out_tag = sum_tag;
  assign out_real = WIDTH'(sum[0] >>> 14);
  assign out_imag = WIDTH'(sum[1] >>> 14);

endmodule
