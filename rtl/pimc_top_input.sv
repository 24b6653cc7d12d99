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
  logic [1:0]  prime_index;
  logic        primed;
  logic [1:0]  high_run;
  logic        low_prev;
  logic [31:0] phase;

  logic [1:0]  pop_index;
  logic [1:0]  push_index;
  logic [31:0] basis;
  logic [1:0]  head_next;
  logic [2:0]  fill_next;
  logic        primed_next;
  logic [1:0]  high_run_next;
  logic        low_prev_next;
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

  // transmit buffer, strobe served before the push: high_run counts the strobes in a row
  // (up to two) that found more than two entries and low_prev marks a strobe that found
  // fewer (set by reset). A third such strobe in a row discards down to two before it takes
  // the oldest; a strobe that finds one entry takes it unless the strobe before also found
  // fewer than two or the buffer is not primed, so a departure of the fill from two that
  // the cadence alone makes (31 cycles for 8 samples) moves no sample. A take from two
  // entries or more primes the buffer when the strobe before found two or more.
  always_comb begin
    realign = fill >= 3'd3 && high_run == 2'd2;
    take = fill >= 3'd2 || (fill == 3'd1 && primed && !low_prev);
    pop_index = realign ? prime_index : head;
    basis = '0;
    head_next = head;
    fill_next = fill;
    primed_next = primed;
    high_run_next = high_run;
    low_prev_next = low_prev;
    underrun = 1'b0;
    overrun = 1'b0;

    if (rx_valid_q) begin
      high_run_next = fill >= 3'd3 ? (high_run == 2'd2 ? 2'd2 : high_run + 2'd1) : 2'd0;
      low_prev_next = fill <= 3'd1;
      if (take) begin
        basis = entry[pop_index];
        head_next = pop_index + 2'd1;
        fill_next = realign ? 3'd1 : fill - 3'd1;
        primed_next = primed || (fill >= 3'd2 && !low_prev);
      end else begin
        primed_next = 1'b0;
        underrun = primed;
      end
    end

    push_index = head_next + fill_next[1:0];
    if (tx_valid_q) begin
      if (fill_next == 3'd4) begin
        head_next = head_next + 2'd1;
        primed_next = 1'b0;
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
      prime_index <= 2'd2;
      primed <= 1'b0;
      high_run <= 2'd0;
      low_prev <= 1'b1;
    end else begin
      head <= head_next;
      fill <= fill_next;
      prime_index <= head_next + fill_next[1:0] - 2'd2;
      primed <= primed_next;
      high_run <= high_run_next;
      low_prev <= low_prev_next;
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
