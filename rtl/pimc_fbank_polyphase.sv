module pimc_fbank_polyphase
  import pimc_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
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
  logic [5:0]  word_pointer;
  logic [5:0]  written_words;
  logic [31:0] even_basis;
  logic [31:0] even_rx;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] basis_write_data;
  logic [63:0] rx_write_data;

  assign trigger = strobe && strobe_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= '0;
      word_pointer <= '0;
      written_words <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= trigger;
      if (strobe) begin
        strobe_count <= strobe_count + 7'd1;
      end
      if (trigger) begin
        word_pointer <= word_pointer + 6'd1;
        if (written_words != 6'd32) begin
          written_words <= written_words + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strobe && !strobe_count[0]) begin
      even_basis <= basis_sample;
      even_rx <= rx_sample;
    end
    if (trigger) begin
      write_address <= word_pointer;
      basis_write_data <= {basis_sample, even_basis};
      rx_write_data <= {rx_sample, even_rx};
    end
  end

  // window of ten steps after every odd strobe
  // windows overlap by four steps, so the steps are one-hot
  logic [10:1] phase;
  logic [5:0] read_base;
  logic [3:0] history_used;
  logic [2:0] pair_early;
  logic [2:0] pair_late;
  logic [2:0] pair_final;
  logic [2:0] syn_block;
  logic [2:0] syn_word_early;
  logic [2:0] syn_word_late;
  logic       syn_first_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[9:1], trigger};
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      read_base <= word_pointer;
      pair_early <= 3'd7 - word_pointer[2:0];
      for (int l = 0; l < 4; l++) begin
        history_used[l] <= ({1'b0, 2'(l), 3'd0} <= written_words);
      end
      if (strobe_count[3:0] == 4'd15) begin
        syn_block <= strobe_count[6:4] - 3'd4;
        syn_word_early <= 3'd0;
      end else begin
        syn_block <= strobe_count[6:4] - 3'd5;
        syn_word_early <= strobe_count[3:1] + 3'd1;
      end
    end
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
  logic [2:0] basis_used;
  logic [2:0] rx_used;
  logic [2:0] syn_used;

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
  logic [2:0] syn_slot;

  assign syn_slot = (trigger ? (strobe_count[3:0] == 4'd15 ? strobe_count[6:4] - 3'd4 : strobe_count[6:4] - 3'd5)
                             : syn_block) - {1'b0, syn_tap};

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
      basis_used[0] <= trigger ? (written_words >= 6'd8) : history_used[basis_tap];
      rx_used[0] <= history_used[rx_tap];
      syn_used[0] <= slot_valid[syn_slot];
      basis_used[2:1] <= basis_used[1:0];
      rx_used[2:1] <= rx_used[1:0];
      syn_used[2:1] <= syn_used[1:0];
    end
  end

  always_ff @(posedge clk) begin
    basis_read_address <= (trigger ? word_pointer : read_base) - {1'b0, basis_tap, 3'd0};
    rx_read_address <= read_base - {1'b0, rx_tap, 3'd0};
    syn_read_address <= {syn_slot,
                         trigger ? (strobe_count[3:0] == 4'd15 ? 3'd0 : strobe_count[3:1] + 3'd1) : syn_word_early};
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

  // coefficients, loaded with the operands
  logic [4:0]         x_index;
  logic [4:0]         y_index;
  logic signed [15:0] x_coef_low;
  logic signed [15:0] x_coef_high;
  logic signed [15:0] y_coef_low;
  logic signed [15:0] y_coef_high;

  always_comb begin
    if (phase[3]) begin
      x_index = {2'd0, syn_word_early};
    end else if (phase[4]) begin
      x_index = {2'd1, syn_word_early};
    end else if (phase[5]) begin
      x_index = {2'd2, syn_word_early};
    end else if (phase[6]) begin
      x_index = {2'd3, syn_word_late};
    end else if (phase[7]) begin
      x_index = {2'd2, pair_late};
    end else begin
      x_index = {2'd3, pair_late};
    end
    if (phase[3] || phase[4]) begin
      y_index = {2'd1, pair_early};
    end else if (phase[5]) begin
      y_index = {2'd0, pair_early};
    end else if (phase[6]) begin
      y_index = {2'd0, pair_late};
    end else if (phase[7]) begin
      y_index = {2'd2, pair_late};
    end else begin
      y_index = {2'd3, pair_late};
    end
  end

  logic x_synthesis;

  assign x_synthesis = |phase[6:3];

  always_ff @(posedge clk) begin
    x_coef_low <= PROTO[{x_index[4:3], x_index[2:0] - {2'd0, x_synthesis}, 1'b1}];
    x_coef_high <= PROTO[{x_index[4:3], x_index[2:0], 1'b0}];
    y_coef_low <= PROTO[{y_index[4:3], y_index[2:0], 1'b1}];
    y_coef_high <= PROTO[{y_index[4:3], y_index[2:0], 1'b0}];
  end

  // group x takes the synthesis words, then basis taps 2 and 3, group y the other analysis words
  logic [3:0]  x_from_basis;
  logic [3:0]  y_from_rx;
  logic [63:0] x_operand_word;
  logic [63:0] y_operand_word;

  always_ff @(posedge clk) begin
    x_from_basis <= {4{phase[6] || phase[7]}};
    y_from_rx <= {4{phase[3] || phase[5] || phase[6] || phase[7]}};
    for (int i = 0; i < 4; i++) begin
      x_operand_word[16 * i +: 16] <= x_from_basis[i] ? (basis_word[16 * i +: 16] & {16{basis_used[2]}})
                                                      : (syn_word[16 * i +: 16] & {16{syn_used[2]}});
      y_operand_word[16 * i +: 16] <= y_from_rx[i] ? (rx_word[16 * i +: 16] & {16{rx_used[2]}})
                                                   : (basis_word[16 * i +: 16] & {16{basis_used[2]}});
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
      .b           (i < 2 ? x_coef_low : x_coef_high),
      .partial_low (x_low[i]),
      .partial_high(x_high[i])
    );

    pimc_fbank_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_y (
      .clk         (clk),
      .a           (y_operand_word[16 * i +: 16]),
      .b           (i < 2 ? y_coef_low : y_coef_high),
      .partial_low (y_low[i]),
      .partial_high(y_high[i])
    );
  end

  // accumulation over the four taps, controls decoded a step ahead and kept per lane
  logic [3:0] syn_add;
  logic [3:0] syn_clear;
  logic [3:0] basis_add;
  logic [3:0] basis_clear;
  logic [3:0] basis_from_x;
  logic [3:0] rx_add;
  logic [3:0] rx_clear;

  logic signed [31:0] syn_sum [4];
  logic signed [31:0] basis_sum [4];
  logic signed [31:0] rx_sum [4];
  logic signed [31:0] x_product [4];
  logic signed [31:0] y_product [4];
  logic signed [31:0] basis_product [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_product[i] = 32'(x_low[i]) + (32'(x_high[i]) <<< 8);
      y_product[i] = 32'(y_low[i]) + (32'(y_high[i]) <<< 8);
      basis_product[i] = basis_from_x[i] ? x_product[i] : y_product[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_add <= '0;
      basis_add <= '0;
      rx_add <= '0;
    end else begin
      syn_add <= {4{|phase[7:4]}};
      basis_add <= {4{phase[4] || phase[6] || phase[8] || phase[9]}};
      rx_add <= {4{phase[5] || phase[7] || phase[8] || phase[9]}};
    end
  end

  always_ff @(posedge clk) begin
    syn_clear <= {4{phase[4]}};
    basis_clear <= {4{phase[4]}};
    basis_from_x <= {4{phase[8] || phase[9]}};
    rx_clear <= {4{phase[5]}};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (syn_add[i]) begin
        syn_sum[i] <= (syn_clear[i] ? 32'sd0 : syn_sum[i]) + x_product[i];
      end
      if (basis_add[i]) begin
        basis_sum[i] <= (basis_clear[i] ? 32'sd0 : basis_sum[i]) + basis_product[i];
      end
      if (rx_add[i]) begin
        rx_sum[i] <= (rx_clear[i] ? 32'sd0 : rx_sum[i]) + y_product[i];
      end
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

  always_ff @(posedge clk) begin
    if (analysis_done) begin
      pair_index <= pair_final;
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 2; c++) begin
          basis_pair[h][c] <= 20'((basis_sum[2 * h + c] + 32'sd1024) >>> 11);
          rx_pair[h][c] <= 20'((rx_sum[2 * h + c] + 32'sd1024) >>> 11);
        end
      end
    end
  end

  function automatic logic [15:0] output_round(input logic [31:0] value);
    logic signed [31:0] rounded;
    rounded = (signed'(value) + 32'sd8192) >>> 14;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_low <= '0;
      lane_high <= '0;
      held_last <= '0;
      lane_first <= 1'b0;
      lane_loaded <= 1'b0;
      lane_settled <= 1'b0;
    end else begin
      lane_loaded <= synthesis_done;
      lane_settled <= lane_loaded;
      if (synthesis_done) begin
        lane_low <= {output_round(syn_sum[1]), output_round(syn_sum[0])};
        lane_high <= {output_round(syn_sum[3]), output_round(syn_sum[2])};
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
