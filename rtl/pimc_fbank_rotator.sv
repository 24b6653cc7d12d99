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
  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  // twiddles of the transform: 15137 and 6270 for turns 1, 3 and 9, 11585 for turns 2 and 6, shifts for 0 and 4
  localparam int PW = WIDTH + 16;

  typedef logic signed [PW-1:0] product_t;

  logic                    input_valid;
  logic [3:0]              input_turn;
  logic [TAG_WIDTH-1:0]    input_tag;
  logic signed [WIDTH-1:0] input_real;
  logic signed [WIDTH-1:0] input_imag;
  logic                    operand_valid;
  logic [3:0]              operand_turn;
  logic [TAG_WIDTH-1:0]    operand_tag;
  product_t             real_c;
  product_t             real_s;
  product_t             real_r;
  product_t             imag_c;
  product_t             imag_s;
  product_t             imag_r;
  logic signed [WIDTH-1:0] real_plain;
  logic signed [WIDTH-1:0] imag_plain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      operand_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_turn <= in_turn;
    input_tag <= in_tag;
    input_real <= in_real;
    input_imag <= in_imag;
  end

  // constant products
  always_ff @(posedge clk) begin
    operand_turn <= input_turn;
    operand_tag <= input_tag;
    real_c <= PW'(input_real) * 15137;
    real_s <= PW'(input_real) * 6270;
    real_r <= PW'(input_real) * 11585;
    imag_c <= PW'(input_imag) * 15137;
    imag_s <= PW'(input_imag) * 6270;
    imag_r <= PW'(input_imag) * 11585;
    real_plain <= input_real;
    imag_plain <= input_imag;
  end

  // sums with the rounding constant
  logic                 sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  product_t             sum_real;
  product_t             sum_imag;
  product_t             pick_real;
  product_t             pick_imag;

  product_t real_shift;
  product_t imag_shift;

  assign real_shift = PW'(real_plain) <<< 14;
  assign imag_shift = PW'(imag_plain) <<< 14;

  always_comb begin
    case (operand_turn)
      4'd1: begin
        pick_real = real_c - imag_s;
        pick_imag = real_s + imag_c;
      end
      4'd2: begin
        pick_real = real_r - imag_r;
        pick_imag = real_r + imag_r;
      end
      4'd3: begin
        pick_real = real_s - imag_c;
        pick_imag = real_c + imag_s;
      end
      4'd4: begin
        pick_real = -imag_shift;
        pick_imag = real_shift;
      end
      4'd6: begin
        pick_real = -real_r - imag_r;
        pick_imag = real_r - imag_r;
      end
      4'd9: begin
        pick_real = imag_s - real_c;
        pick_imag = -real_s - imag_c;
      end
      default: begin
        pick_real = real_shift;
        pick_imag = imag_shift;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= operand_tag;
    sum_real <= pick_real + product_t'(8192);
    sum_imag <= pick_imag + product_t'(8192);
  end

  assign out_valid = sum_valid;
  assign out_tag = sum_tag;
  assign out_real = WIDTH'(sum_real >>> 14);
  assign out_imag = WIDTH'(sum_imag >>> 14);

endmodule
