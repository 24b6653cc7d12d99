module pimc_fbank_polyphase
  import pimc_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  strobe,
  input  logic [31:0]           basis_sample,
  input  logic [31:0]           rx_sample,
  input  logic                  zword_write,
  input  logic [5:0]            zword_address,
  input  logic [63:0]           zword_data,
  input  logic [7:0]            slot_valid,
  output logic                  pair_valid,
  output logic [2:0]            pair_index,
  output logic [1:0][1:0][19:0] basis_pair,
  output logic [1:0][1:0][19:0] rx_pair,
  output logic                  syn_valid,
  output logic [31:0]           syn_data
);

  // strobe count and history write, two samples per word
  logic [6:0]  strobe_count;
  logic        trigger;
  logic [10:1] phase;
  logic [5:0]  word_pointer;
  logic [5:0]  written_words;
  logic [31:0] even_basis;
  logic [31:0] even_rx;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] basis_write_data;
  logic [63:0] rx_write_data;

  assign trigger = strobe && strobe_count[0];

  // window of ten steps after every odd strobe
  // windows overlap by four steps, so the steps are one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= '0;
      phase <= '0;
      word_pointer <= '0;
      written_words <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= trigger;
      phase <= {phase[9:1], trigger};
      if (strobe) begin
        strobe_count <= strobe_count + 7'd1;
      end
      if (phase[1]) begin
        word_pointer <= word_pointer + 6'd1;
        if (written_words != 6'd32) begin
          written_words <= written_words + 6'd1;
        end
      end
    end
  end

  logic even_clk;
  logic trigger_clk;

  pimc_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (strobe && !strobe_count[0]),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  pimc_clock_gate u_trigger_gate (
    .clk        (clk),
    .enable     (trigger),
    .test_enable(scan_en),
    .gated_clk  (trigger_clk)
  );

  always_ff @(posedge even_clk) begin
    even_basis <= basis_sample;
    even_rx <= rx_sample;
  end

  // read plan of the next trigger, recomputed every cycle from state that only moves at strobes
  logic [5:0] plan_tap1;
  logic [2:0] plan_pair;
  logic [3:0] plan_used;
  logic [2:0] plan_syn_block;
  logic [2:0] plan_syn_word;
  logic [3:0] plan_syn_used;

  always_ff @(posedge clk) begin
    plan_tap1 <= word_pointer - 6'd8;
    plan_pair <= 3'd7 - word_pointer[2:0];
    for (int l = 0; l < 4; l++) begin
      plan_used[l] <= ({1'b0, 2'(l), 3'd0} <= written_words);
      plan_syn_used[l] <= slot_valid[plan_syn_block - 3'(l)];
    end
    if (strobe_count[3:0] == 4'd15) begin
      plan_syn_block <= strobe_count[6:4] - 3'd4;
      plan_syn_word <= 3'd0;
    end else begin
      plan_syn_block <= strobe_count[6:4] - 3'd5;
      plan_syn_word <= strobe_count[3:1] + 3'd1;
    end
  end

  // taken at the trigger
  logic [5:0] read_base;
  logic [3:0] history_used;
  logic [2:0] pair_early;
  logic [2:0] syn_block;
  logic [2:0] syn_word_early;
  logic [3:0] syn_taps_used;
  logic [2:0] pair_late;
  logic [2:0] pair_final;
  logic [2:0] syn_word_late;
  logic       syn_first_late;

  always_ff @(posedge trigger_clk) begin
    write_address <= word_pointer;
    basis_write_data <= {basis_sample, even_basis};
    rx_write_data <= {rx_sample, even_rx};
    read_base <= word_pointer;
    history_used <= plan_used;
    pair_early <= plan_pair;
    syn_block <= plan_syn_block;
    syn_word_early <= plan_syn_word;
    syn_taps_used <= plan_syn_used;
  end

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      pair_late <= pair_early;
      syn_word_late <= syn_word_early;
      syn_first_late <= (syn_word_early == 3'd0);
    end
    if (phase[9]) begin
      pair_final <= pair_late;
    end
  end

  // macro reads: synthesis taps 0..3 at issue 1..4, basis taps 1,0,2,3 at 1,3,5,6, receive taps 1,0,2,3 at 2,4,5,6
  logic       basis_read;
  logic       rx_read;
  logic       syn_read;
  logic [1:0] basis_tap;
  logic [1:0] rx_tap;
  logic [1:0] syn_tap;
  logic [1:0] basis_used;
  logic [1:0] rx_used;
  logic [1:0] syn_used;

  always_comb begin
    basis_read = trigger || phase[2] || phase[4] || phase[5];
    rx_read = phase[1] || phase[3] || phase[4] || phase[5];
    syn_read = trigger || phase[1] || phase[2] || phase[3];
    basis_tap = phase[2] ? 2'd0 : phase[4] ? 2'd2 : phase[5] ? 2'd3 : 2'd1;
    rx_tap = phase[3] ? 2'd0 : phase[4] ? 2'd2 : phase[5] ? 2'd3 : 2'd1;
    syn_tap = phase[1] ? 2'd1 : phase[2] ? 2'd2 : phase[3] ? 2'd3 : 2'd0;
  end

  logic       basis_read_q;
  logic       rx_read_q;
  logic       syn_read_q;
  logic [5:0] basis_read_address;
  logic [5:0] rx_read_address;
  logic [5:0] syn_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_read_q <= 1'b0;
      rx_read_q <= 1'b0;
      syn_read_q <= 1'b0;
      basis_used <= '0;
      rx_used <= '0;
      syn_used <= '0;
    end else begin
      basis_read_q <= basis_read;
      rx_read_q <= rx_read;
      syn_read_q <= syn_read;
      basis_used[0] <= trigger ? plan_used[1] : history_used[basis_tap];
      rx_used[0] <= history_used[rx_tap];
      syn_used[0] <= trigger ? plan_syn_used[0] : syn_taps_used[syn_tap];
      basis_used[1] <= basis_used[0];
      rx_used[1] <= rx_used[0];
      syn_used[1] <= syn_used[0];
    end
  end

  always_ff @(posedge clk) begin
    basis_read_address <= trigger ? plan_tap1 : {read_base[5:3] - {1'b0, basis_tap}, read_base[2:0]};
    rx_read_address <= {read_base[5:3] - {1'b0, rx_tap}, read_base[2:0]};
    syn_read_address <= trigger ? {plan_syn_block, plan_syn_word} : {syn_block - {1'b0, syn_tap}, syn_word_early};
  end

  logic [63:0] basis_read_data;
  logic [63:0] rx_read_data;
  logic [63:0] syn_read_data;

  pimc_sram_rf64x64 u_basis_history (
    .clk    (clk),
    .rd_en  (basis_read_q),
    .rd_addr(basis_read_address),
    .rd_data(basis_read_data),
    .wr_en  (write_enable),
    .wr_addr(write_address),
    .wr_data(basis_write_data)
  );

  pimc_sram_rf64x64 u_rx_history (
    .clk    (clk),
    .rd_en  (rx_read_q),
    .rd_addr(rx_read_address),
    .rd_data(rx_read_data),
    .wr_en  (write_enable),
    .wr_addr(write_address),
    .wr_data(rx_write_data)
  );

  pimc_sram_rf64x64 u_syn_history (
    .clk    (clk),
    .rd_en  (syn_read_q),
    .rd_addr(syn_read_address),
    .rd_data(syn_read_data),
    .wr_en  (zword_write),
    .wr_addr(zword_address),
    .wr_data(zword_data)
  );

  logic [63:0] basis_word;
  logic [63:0] rx_word;
  logic [63:0] syn_word;

  always_ff @(posedge clk) begin
    basis_word <= basis_read_data;
    rx_word <= rx_read_data;
    syn_word <= syn_read_data;
  end

  // coefficient addresses, decoded a step ahead and kept per lane and multiplier half, so that the
  // coefficient registers behind the table stay separate and each drives one multiplier
  logic [4:0] x_index;
  logic [4:0] y_index;
  logic       x_synthesis;

  always_comb begin
    if (phase[2]) begin
      x_index = {2'd0, syn_word_early};
    end else if (phase[3]) begin
      x_index = {2'd1, syn_word_early};
    end else if (phase[4]) begin
      x_index = {2'd2, syn_word_early};
    end else if (phase[5]) begin
      x_index = {2'd3, syn_word_late};
    end else if (phase[6]) begin
      x_index = {2'd2, pair_late};
    end else begin
      x_index = {2'd3, pair_late};
    end
    if (phase[2] || phase[3]) begin
      y_index = {2'd1, pair_early};
    end else if (phase[4]) begin
      y_index = {2'd0, pair_early};
    end else if (phase[5]) begin
      y_index = {2'd0, pair_late};
    end else if (phase[6]) begin
      y_index = {2'd2, pair_late};
    end else begin
      y_index = {2'd3, pair_late};
    end
    x_synthesis = |phase[5:2];
  end

  logic [7:0] x_coef_low [4];
  logic [7:0] x_coef_high [4];
  logic [7:0] y_coef_low [4];
  logic [7:0] y_coef_high [4];

  for (genvar i = 0; i < 4; i++) begin : g_coef
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [5:0] x_address;
      logic [5:0] y_address;

      (* keep *)
      always_ff @(posedge clk) begin
        x_address <= (i < 2) ? {x_index[4:3], x_index[2:0] - {2'd0, x_synthesis}, 1'b1} : {x_index, 1'b0};
        y_address <= {y_index, (i < 2) ? 1'b1 : 1'b0};
      end

      always_ff @(posedge clk) begin
        if (h == 0) begin
          x_coef_low[i] <= PROTO[x_address][7:0];
          y_coef_low[i] <= PROTO[y_address][7:0];
        end else begin
          x_coef_high[i] <= PROTO[x_address][15:8];
          y_coef_high[i] <= PROTO[y_address][15:8];
        end
      end
    end
  end

  // group x takes the synthesis words, then basis taps 2 and 3, group y the other analysis words;
  // the operand selects are kept per lane to limit their fanout
  logic [3:0]  x_take_basis;
  logic [3:0]  x_take_syn;
  logic [3:0]  y_take_rx;
  logic [3:0]  y_take_basis;
  logic [63:0] x_operand_word;
  logic [63:0] y_operand_word;

  for (genvar i = 0; i < 4; i++) begin : g_operand
    (* keep *)
    always_ff @(posedge clk) begin
      x_take_basis[i] <= (phase[6] || phase[7]) && basis_used[1];
      x_take_syn[i] <= !(phase[6] || phase[7]) && syn_used[1];
      y_take_rx[i] <= (phase[3] || phase[5] || phase[6] || phase[7]) && rx_used[1];
      y_take_basis[i] <= !(phase[3] || phase[5] || phase[6] || phase[7]) && basis_used[1];
    end

    always_ff @(posedge clk) begin
      x_operand_word[16 * i +: 16] <= (basis_word[16 * i +: 16] & {16{x_take_basis[i]}})
                                      | (syn_word[16 * i +: 16] & {16{x_take_syn[i]}});
      y_operand_word[16 * i +: 16] <= (rx_word[16 * i +: 16] & {16{y_take_rx[i]}})
                                      | (basis_word[16 * i +: 16] & {16{y_take_basis[i]}});
    end
  end

  logic signed [24:0] x_low [4];
  logic signed [23:0] x_high [4];
  logic signed [24:0] y_low [4];
  logic signed [23:0] y_high [4];

  for (genvar i = 0; i < 4; i++) begin : g_lane
    pimc_fbank_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_x (
      .clk         (clk),
      .a           (x_operand_word[16 * i +: 16]),
      .b_low       (x_coef_low[i]),
      .b_high      (x_coef_high[i]),
      .partial_low (x_low[i]),
      .partial_high(x_high[i])
    );

    pimc_fbank_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_y (
      .clk         (clk),
      .a           (y_operand_word[16 * i +: 16]),
      .b_low       (y_coef_low[i]),
      .b_high      (y_coef_high[i]),
      .partial_low (y_low[i]),
      .partial_high(y_high[i])
    );
  end

  // accumulation over the four taps in carry-save form, resolved when the sums are rounded
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [63:0] accumulate(input logic [31:0] sum, input logic [31:0] carry,
                                             input logic [31:0] low, input logic [31:0] high);
    logic [63:0] partial;
    partial = compress(sum, carry, low);
    return compress(partial[31:0], partial[63:32], high);
  endfunction

  logic syn_add;
  logic basis_add;
  logic rx_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_add <= 1'b0;
      basis_add <= 1'b0;
      rx_add <= 1'b0;
    end else begin
      syn_add <= |phase[7:4];
      basis_add <= phase[4] || phase[6] || phase[8] || phase[9];
      rx_add <= phase[5] || phase[7] || phase[8] || phase[9];
    end
  end

  logic syn_clk;
  logic basis_clk;
  logic rx_clk;

  pimc_clock_gate u_syn_gate (
    .clk        (clk),
    .enable     (syn_add),
    .test_enable(scan_en),
    .gated_clk  (syn_clk)
  );

  pimc_clock_gate u_basis_gate (
    .clk        (clk),
    .enable     (basis_add),
    .test_enable(scan_en),
    .gated_clk  (basis_clk)
  );

  pimc_clock_gate u_rx_gate (
    .clk        (clk),
    .enable     (rx_add),
    .test_enable(scan_en),
    .gated_clk  (rx_clk)
  );

  logic [31:0] syn_sum [4];
  logic [31:0] syn_carry [4];
  logic [31:0] basis_sum [4];
  logic [31:0] basis_carry [4];
  logic [31:0] rx_sum [4];
  logic [31:0] rx_carry [4];

  for (genvar i = 0; i < 4; i++) begin : g_sum
    logic [1:0]  syn_clear;
    logic [1:0]  basis_clear;
    logic [1:0]  basis_from_x;
    logic [1:0]  rx_clear;
    logic [31:0] basis_low;
    logic [31:0] basis_high;
    logic [31:0] syn_keep;
    logic [31:0] basis_keep;
    logic [31:0] rx_keep;

    for (genvar h = 0; h < 2; h++) begin : g_half
      (* keep *)
      always_ff @(posedge clk) begin
        syn_clear[h] <= phase[4];
        basis_clear[h] <= phase[4];
        basis_from_x[h] <= phase[8] || phase[9];
        rx_clear[h] <= phase[5];
      end

      assign syn_keep[16 * h +: 16] = {16{!syn_clear[h]}};
      assign basis_keep[16 * h +: 16] = {16{!basis_clear[h]}};
      assign rx_keep[16 * h +: 16] = {16{!rx_clear[h]}};
      assign basis_low[16 * h +: 16] = basis_from_x[h] ? 16'(32'(x_low[i]) >> (16 * h)) : 16'(32'(y_low[i]) >> (16 * h));
      assign basis_high[16 * h +: 16] = basis_from_x[h] ? 16'((32'(x_high[i]) << 8) >> (16 * h))
                                                        : 16'((32'(y_high[i]) << 8) >> (16 * h));
    end

    always_ff @(posedge syn_clk) begin
      {syn_carry[i], syn_sum[i]} <= accumulate(syn_sum[i] & syn_keep, syn_carry[i] & syn_keep,
                                               32'(x_low[i]), 32'(x_high[i]) <<< 8);
    end

    always_ff @(posedge basis_clk) begin
      {basis_carry[i], basis_sum[i]} <= accumulate(basis_sum[i] & basis_keep, basis_carry[i] & basis_keep,
                                                   basis_low, basis_high);
    end

    always_ff @(posedge rx_clk) begin
      {rx_carry[i], rx_sum[i]} <= accumulate(rx_sum[i] & rx_keep, rx_carry[i] & rx_keep,
                                             32'(y_low[i]), 32'(y_high[i]) <<< 8);
    end
  end

  // rounded polyphase pair: index 0 is v'[2j+1] from the older sample, index 1 is v'[2j]
  logic analysis_done;
  logic synthesis_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      analysis_done <= 1'b0;
      synthesis_done <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      analysis_done <= phase[10];
      synthesis_done <= phase[8];
      pair_valid <= analysis_done;
    end
  end

  logic pair_clk;

  pimc_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (analysis_done),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_index <= pair_final;
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 2; c++) begin
        basis_pair[h][c] <= 20'((basis_sum[2 * h + c] + basis_carry[2 * h + c] + 32'd1024) >> 11);
        rx_pair[h][c] <= 20'((rx_sum[2 * h + c] + rx_carry[2 * h + c] + 32'd1024) >> 11);
      end
    end
  end

  function automatic logic [15:0] output_round(input logic [31:0] sum, input logic [31:0] carry);
    logic signed [31:0] rounded;
    rounded = signed'(sum + carry + 32'd8192) >>> 14;
    if (rounded > 32'sd32767) begin
      output_round = 16'h7fff;
    end else if (rounded < -32'sd32768) begin
      output_round = 16'h8000;
    end else begin
      output_round = rounded[15:0];
    end
  endfunction

  // lane results, and output 15 kept for a whole block
  logic [31:0] lane_low;
  logic [31:0] lane_high;
  logic [31:0] held_last;
  logic        lane_first;
  logic        lane_loaded;
  logic        lane_settled;

  logic lane_clk;

  pimc_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (synthesis_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_low <= '0;
      lane_high <= '0;
    end else begin
      lane_low <= {output_round(syn_sum[1], syn_carry[1]), output_round(syn_sum[0], syn_carry[0])};
      lane_high <= {output_round(syn_sum[3], syn_carry[3]), output_round(syn_sum[2], syn_carry[2])};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= '0;
      lane_first <= 1'b0;
      lane_loaded <= 1'b0;
      lane_settled <= 1'b0;
    end else begin
      lane_loaded <= synthesis_done;
      lane_settled <= lane_loaded;
      if (synthesis_done) begin
        lane_first <= syn_first_late;
      end
      if (lane_settled && lane_first) begin
        held_last <= lane_low;
      end
    end
  end

  // release: odd strobes take the low lane, even strobes the high lane, strobe 15 the held output
  localparam int RELEASE_DEPTH = 10;

  logic [RELEASE_DEPTH-1:0]      release_valid;
  logic [RELEASE_DEPTH-1:0][1:0] release_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_select <= '0;
      syn_valid <= 1'b0;
      syn_data <= '0;
    end else begin
      release_valid <= {release_valid[RELEASE_DEPTH-2:0], strobe};
      release_select[0] <= (strobe_count[3:0] == 4'd15) ? 2'd2 : {1'b0, !strobe_count[0]};
      for (int i = 1; i < RELEASE_DEPTH; i++) begin
        release_select[i] <= release_select[i - 1];
      end
      syn_valid <= release_valid[RELEASE_DEPTH-1];
      if (release_valid[RELEASE_DEPTH-1]) begin
        case (release_select[RELEASE_DEPTH-1])
          2'd0: syn_data <= lane_low;
          2'd1: syn_data <= lane_high;
          default: syn_data <= held_last;
        endcase
      end
    end
  end

endmodule
