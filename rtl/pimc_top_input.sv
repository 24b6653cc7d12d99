module pimc_top_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_tvalid,
  input  logic [31:0] tx_tdata,
  input  logic        rx_tvalid,
  input  logic [31:0] rx_tdata,
  input  logic [31:0] nco_freq,
  input  logic [4:0]  basis_shift,
  output logic        strobe_valid,
  output logic [31:0] strobe_tx,
  output logic [15:0] strobe_square,
  output logic [31:0] strobe_rx,
  output logic [9:0]  strobe_phase,
  output logic [4:0]  strobe_shift,
  output logic        rx_overrun,
  output logic        tx_underrun,
  output logic        tx_overrun
);

  logic        rx_valid_q;
  logic [31:0] rx_data_q;
  logic        tx_valid_q;
  logic [31:0] tx_data_q;

  logic [2:0]  settle_count;
  logic [1:0]  holdoff;
  logic        accept;

  logic [31:0] entry [4];
  logic [1:0]  head;
  logic [2:0]  fill;
  logic        primed;
  logic        formed;
  logic [2:0]  clean;
  logic [3:0]  guard;
  logic [9:0]  above;
  logic [6:0]  below;
  logic [31:0] phase;

  logic [1:0]  pop_index;
  logic [1:0]  push_index;
  logic [31:0] basis;
  logic [1:0]  head_next;
  logic [2:0]  fill_next;
  logic        primed_next;
  logic        formed_next;
  logic [2:0]  clean_next;
  logic [3:0]  guard_next;
  logic [9:0]  above_next;
  logic [6:0]  below_next;
  logic [2:0]  high_count;
  logic        period_high;
  logic        new_high;
  logic        realign;
  logic        take;
  logic        underrun;
  logic        overrun;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      tx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_tvalid;
      tx_valid_q <= tx_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_tdata;
    tx_data_q <= tx_tdata;
  end

  // strobe acceptance
  // settle_count reaches 7 in the cycle after edge 8, so the first strobe that can be
  // accepted is the one sampled at cycle 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign accept = rx_valid_q && settle_count == 3'd7 && holdoff == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
    end else if (accept) begin
      holdoff <= 2'd2;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // transmit buffer, strobe served before the push (specification, "Transmit elastic
  // buffer"). above[i] and below[i] hold whether the strobe i + 1 before found more or
  // fewer than two entries; a strobe that takes nothing counts as one that found two and a
  // realigning strobe as one that found one entry fewer. A strobe that finds more than two
  // realigns (discards the oldest entry and takes the next) when more than two was found at
  // six or more of the seven strobes before, or at the two before but at none of the eighth
  // to tenth before while guard, the strobes since the last realignment or underrun, has
  // reached ten: the first is a departure that no period of the 31-per-8 cadence makes,
  // the second one that the period before did not make. A strobe that finds one entry takes
  // it when formed and no strobe of the seven before found fewer than two. primed is set
  // by the eighth take in a row without a realignment.
  always_comb begin
    high_count = 3'd0;
    for (int i = 0; i < 7; i++) begin
      high_count = high_count + {2'd0, above[i]};
    end
    period_high = high_count >= 3'd6;
    new_high = guard == 4'd10 && above[0] && above[1] && above[9:7] == 3'b000;
    realign = fill >= 3'd3 && (period_high || new_high);
    take = fill >= 3'd2 || (fill == 3'd1 && formed && below == 7'd0);
    pop_index = realign ? head + 2'd1 : head;
    basis = '0;
    head_next = head;
    fill_next = fill;
    primed_next = primed;
    formed_next = formed;
    clean_next = clean;
    guard_next = guard;
    above_next = above;
    below_next = below;
    underrun = 1'b0;
    overrun = 1'b0;

    if (rx_valid_q) begin
      guard_next = guard == 4'd10 ? guard : guard + 4'd1;
      if (fill == 3'd0) begin
        formed_next = 1'b0;
      end
      if (take) begin
        basis = entry[pop_index];
        head_next = pop_index + 2'd1;
        fill_next = realign ? fill - 3'd2 : fill - 3'd1;
        if (realign) begin
          guard_next = 4'd0;
          clean_next = 3'd0;
        end else begin
          primed_next = primed || clean == 3'd7;
          clean_next = clean == 3'd7 ? clean : clean + 3'd1;
        end
        if (fill >= 3'd2) begin
          formed_next = 1'b1;
        end
        above_next = {above[8:0], realign ? fill == 3'd4 : fill >= 3'd3};
        below_next = {below[5:0], fill == 3'd1};
      end else begin
        primed_next = 1'b0;
        clean_next = 3'd0;
        underrun = primed;
        if (primed) begin
          guard_next = 4'd0;
        end
        above_next = {above[8:0], 1'b0};
        below_next = {below[5:0], 1'b0};
      end
    end

    push_index = head_next + fill_next[1:0];
    if (tx_valid_q) begin
      if (fill_next == 3'd4) begin
        head_next = head_next + 2'd1;
        primed_next = 1'b0;
        clean_next = 3'd0;
        overrun = 1'b1;
      end else begin
        fill_next = fill_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      fill <= 3'd0;
      primed <= 1'b0;
      formed <= 1'b0;
      clean <= 3'd0;
      guard <= 4'd10;
      above <= '0;
      below <= '0;
    end else begin
      head <= head_next;
      fill <= fill_next;
      primed <= primed_next;
      formed <= formed_next;
      clean <= clean_next;
      guard <= guard_next;
      above <= above_next;
      below <= below_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid_q) begin
      entry[push_index] <= tx_data_q;
    end
  end

  // nco phase, stepped at every accepted strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (accept) begin
      phase <= phase + nco_freq;
    end
  end

  // accepted strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
      rx_overrun <= 1'b0;
      tx_underrun <= 1'b0;
      tx_overrun <= 1'b0;
    end else begin
      strobe_valid <= accept;
      rx_overrun <= rx_valid_q && !accept;
      tx_underrun <= underrun;
      tx_overrun <= overrun;
    end
  end

  // squarer operand, xi in the first cycle after acceptance and xq in the second
  always_ff @(posedge clk) begin
    if (accept) begin
      strobe_square <= basis[15:0];
    end else begin
      strobe_square <= strobe_tx[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      strobe_tx <= basis;
      strobe_rx <= rx_data_q;
      strobe_phase <= phase[31:22];
      strobe_shift <= basis_shift;
    end
  end

endmodule
