module pimc_top_basis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_valid,
  input  logic [31:0] strobe_tx,
  input  logic [15:0] strobe_square,
  input  logic [31:0] strobe_rx,
  input  logic [9:0]  strobe_phase,
  input  logic [4:0]  strobe_shift,
  output logic        smp_valid,
  output logic [31:0] smp_basis,
  output logic [31:0] smp_rx
);

  // Strobes are at least three cycles apart, so every unit below is shared by the
  // parts of one sample in consecutive cycles, and each hold register keeps its
  // value for exactly the three cycles that its readers need. step[k] is high in
  // the k-th cycle after the strobe was accepted.
  logic [14:2] step;

  logic signed [19:0] square_digit [4];
  logic        [31:0] square_rows [5];
  logic        [31:0] square_save;
  logic        [31:0] square_carry;
  logic signed [31:0] square_sum;
  logic        [31:0] square_first;
  logic        [31:0] power;

  logic [15:0] tx_hold;
  logic [4:0]  shift_hold1;
  logic [4:0]  shift_hold2;
  logic [47:0] keep_mask;
  logic [9:0]  phase_hold;
  logic [31:0] rx_hold1;
  logic [31:0] rx_hold2;
  logic [31:0] rx_hold3;
  logic [31:0] rx_hold4;

  logic signed [15:0] scale_operand;
  logic signed [47:0] scale_product;
  logic signed [23:0] shifted;
  logic [47:0]        sign_diff;
  logic signed [23:0] scaled;

  logic [7:0]         table_addr;
  logic signed [15:0] table_data;
  logic signed [15:0] table_first;
  logic signed [15:0] table_second;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  logic signed [24:0] rotate_a;
  logic signed [24:0] rotate_first;
  logic signed [15:0] rotate_b;
  logic signed [40:0] rotate_product;
  logic signed [40:0] k2_hold;
  logic signed [40:0] k3_hold;
  logic signed [26:0] round_i;
  logic signed [26:0] round_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[13:2], strobe_valid};
    end
  end

  // hold registers
  always_ff @(posedge clk) begin
    if (step[3]) begin
      tx_hold <= strobe_tx[31:16];
      shift_hold1 <= strobe_shift;
      phase_hold <= strobe_phase;
      rx_hold1 <= strobe_rx;
    end
    if (step[6]) begin
      shift_hold2 <= shift_hold1;
      keep_mask <= {48{1'b1}} << (6'd23 + 6'(shift_hold1));
      rx_hold2 <= rx_hold1;
    end
    if (step[9]) begin
      rx_hold3 <= rx_hold2;
    end
    if (step[12]) begin
      rx_hold4 <= rx_hold3;
    end
  end

  // |x|^2: xi in cycle 1, xq in cycle 2
  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      square_digit[d] <= $signed(strobe_square) * $signed({1'b0, strobe_square[4*d +: 4]});
    end
    square_digit[3] <= $signed(strobe_square) * $signed(strobe_square[15:12]);
  end

  // The digit rows and the first part are reduced to two rows before the one addition,
  // because synthesis gives every + a carry chain of its own.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      square_rows[d] = 32'(square_digit[d]) <<< (4 * d);
    end
    square_rows[4] = step[3] ? square_first : '0;
  end

  pimc_slice_csa #(
    .ROWS (5),
    .WIDTH(32)
  ) u_square_tree (
    .rows (square_rows),
    .sum  (square_save),
    .carry(square_carry)
  );

  assign square_sum = square_save + square_carry;

  always_ff @(posedge clk) begin
    if (step[2]) begin
      square_first <= square_sum;
    end
    if (step[3]) begin
      power <= square_sum;
    end
  end

  // x |x|^2: xi in cycle 4, xq in cycle 5, products out in cycles 7 and 8
  always_ff @(posedge clk) begin
    if (step[3]) begin
      scale_operand <= strobe_tx[15:0];
    end else begin
      scale_operand <= tx_hold;
    end
  end

  pimc_top_mult #(
    .A_WIDTH (16),
    .B_WIDTH (32),
    .B_SIGNED(1'b0)
  ) u_scale_mult (
    .clk    (clk),
    .a      (scale_operand),
    .b      (power),
    .product(scale_product)
  );

  // Shift and saturate to 24 bits. The overflow test looks at the product bits from
  // 23 + shift upwards through a mask prepared one stage earlier, so it runs beside
  // the shifter instead of after it.
  assign shifted = 24'(scale_product >>> shift_hold2);
  assign sign_diff = (scale_product ^ {48{scale_product[47]}}) & keep_mask;

  always_comb begin
    if (sign_diff == '0) begin
      scaled = shifted[23:0];
    end else if (scale_product[47]) begin
      scaled = 24'sh800000;
    end else begin
      scaled = 24'sh7fffff;
    end
  end

  // nco quarter-wave table: k in cycle 4, 255-k in cycle 5
  assign table_addr = step[5] ? ~phase_hold[7:0] : phase_hold[7:0];
  assign table_data = pimc_tables_pkg::NCO_SINE[table_addr];

  always_ff @(posedge clk) begin
    if (step[4]) begin
      table_first <= table_data;
    end
    if (step[5]) begin
      table_second <= table_data;
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      case (phase_hold[9:8])
        2'd0: begin
          sine <= table_first;
          cosine <= table_second;
        end
        2'd1: begin
          sine <= table_second;
          cosine <= -table_first;
        end
        2'd2: begin
          sine <= -table_first;
          cosine <= -table_second;
        end
        default: begin
          sine <= -table_second;
          cosine <= table_first;
        end
      endcase
    end
  end

  // Rotation with three products on one multiplier: k2 = si (s - c), k3 = sq (c + s)
  // and k1 = (si + sq) c, then ri = k1 - k3 and rq = k1 + k2, all exact. The operands
  // enter in cycles 8, 9 and 10 and the products leave in cycles 11, 12 and 13.
  always_ff @(posedge clk) begin
    if (step[7]) begin
      rotate_a <= 25'(scaled);
      rotate_b <= sine - cosine;
    end
    if (step[8]) begin
      rotate_a <= 25'(scaled);
      rotate_first <= rotate_a;
      rotate_b <= cosine + sine;
    end
    if (step[9]) begin
      rotate_a <= rotate_first + rotate_a;
      rotate_b <= cosine;
    end
  end

  pimc_top_mult #(
    .A_WIDTH (25),
    .B_WIDTH (16),
    .B_SIGNED(1'b1)
  ) u_rotate_mult (
    .clk    (clk),
    .a      (rotate_a),
    .b      (rotate_b),
    .product(rotate_product)
  );

  always_ff @(posedge clk) begin
    if (step[11]) begin
      k2_hold <= rotate_product;
    end
    if (step[12]) begin
      k3_hold <= rotate_product;
    end
  end

  // round and saturate to 16 bits
  always_ff @(posedge clk) begin
    if (step[13]) begin
      round_i <= 27'((rotate_product - k3_hold + 41'sd8192) >>> 14);
      round_q <= 27'((rotate_product + k2_hold + 41'sd8192) >>> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_basis <= '0;
      smp_rx <= '0;
    end else begin
      smp_valid <= step[14];
      if (step[14]) begin
        smp_rx <= rx_hold4;
        if (round_i[26:15] == {12{round_i[26]}}) begin
          smp_basis[15:0] <= round_i[15:0];
        end else begin
          smp_basis[15:0] <= {round_i[26], {15{!round_i[26]}}};
        end
        if (round_q[26:15] == {12{round_q[26]}}) begin
          smp_basis[31:16] <= round_q[15:0];
        end else begin
          smp_basis[31:16] <= {round_q[26], {15{!round_q[26]}}};
        end
      end
    end
  end

endmodule
