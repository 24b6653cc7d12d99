module pimc_slice_pwrite (
  input  logic               clk,
  input  logic               reset,
  input  logic               checking,
  input  logic               enable,
  input  logic [1:0]         band,
  input  logic               slot_start,
  input  logic               last_write,
  input  logic               initial_p,
  input  logic signed [4:0]  p_shift,
  input  logic [3:0]         lambda_shift,
  input  logic [35:0]        m_even,
  input  logic [35:0]        m_odd,
  input  logic [1:0]         valid,
  input  logic [7:0]         entry0,
  input  logic [7:0]         entry1,
  input  logic signed [24:0] d_re0,
  input  logic signed [24:0] d_im0,
  input  logic signed [24:0] d_re1,
  input  logic signed [24:0] d_im1,
  output logic               write_even,
  output logic [6:0]         write_address_even,
  output logic [35:0]        write_data_even,
  output logic               write_odd,
  output logic [6:0]         write_address_odd,
  output logic [35:0]        write_data_odd,
  output logic [16:0]        magnitude
);

  localparam logic [1:0] ENTRY_CROSS = 2'd0;
  localparam logic [1:0] ENTRY_PAIR = 2'd2;

  // entry tags: kind[7:6], row[5:3], column[2:0]
  logic [1:0] valid_b;
  logic [1:0] valid_c;
  logic [1:0] valid_d;
  logic [1:0] valid_e;
  logic [7:0] entry_b [2];
  logic [7:0] entry_c [2];
  logic [7:0] entry_d [2];
  logic [7:0] entry_e [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_b <= '0;
      valid_c <= '0;
      valid_d <= '0;
      valid_e <= '0;
    end else begin
      valid_b <= valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    entry_b[0] <= entry0;
    entry_b[1] <= entry1;
    entry_c <= entry_b;
    entry_d <= entry_c;
    entry_e <= entry_d;
  end

  function automatic logic signed [18:0] scale_m(logic signed [17:0] value, logic signed [4:0] amount);
    if (amount < 0) begin
      return 19'(value >>> 1);
    end else begin
      return 19'(value) <<< amount;
    end
  endfunction

  function automatic logic signed [18:0] saturate_d(logic signed [24:0] value);
    if (value > 25'sd262143) begin
      return 19'sd262143;
    end else if (value < -25'sd262144) begin
      return -19'sd262144;
    end else begin
      return value[18:0];
    end
  endfunction

  // an imaginary part stops at -(2^17 - 1), so its mirror -q stays representable
  function automatic logic signed [17:0] saturate_q(logic signed [21:0] value, logic symmetric);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end else if (value < -22'sd131071 && symmetric) begin
      return -18'sd131071;
    end else if (value < -22'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [16:0] magnitude_of(logic signed [17:0] value);
    return value[17] ? ~value[16:0] : value[16:0];
  endfunction

  logic signed [18:0] mr_re [2];
  logic signed [18:0] mr_im [2];
  logic signed [19:0] n_re [2];
  logic signed [19:0] n_im [2];
  logic signed [41:0] partial_re [2];
  logic signed [41:0] partial_im [2];
  logic signed [19:0] n_re_d [2];
  logic signed [19:0] n_im_d [2];
  logic signed [17:0] q_re [2];
  logic signed [17:0] q_im [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [35:0] m_word;
    logic signed [24:0] d_re;
    logic signed [24:0] d_im;
    logic diagonal_a;
    logic diagonal_d;
    logic signed [45:0] total_re;
    logic signed [45:0] total_im;

    assign m_word = (l == 0 || !entry1[0]) ? m_even : m_odd;
    assign d_re = (l == 0) ? d_re0 : d_re1;
    assign d_im = (l == 0) ? d_im0 : d_im1;
    assign diagonal_a = (l == 0) ? (entry0[5:3] == entry0[2:0]) : (entry1[5:3] == entry1[2:0]);
    assign diagonal_d = entry_d[l][5:3] == entry_d[l][2:0];

    // Mr = shr(M, sh), read again for the entry
    always_ff @(posedge clk) begin
      if (initial_p) begin
        mr_re[l] <= diagonal_a ? 19'sd32768 : 19'sd0;
        mr_im[l] <= '0;
      end else begin
        mr_re[l] <= scale_m(signed'(m_word[17:0]), p_shift);
        mr_im[l] <= scale_m(signed'(m_word[35:18]), p_shift);
      end
    end

    // N = Mr - D
    always_ff @(posedge clk) begin
      n_re[l] <= 20'(mr_re[l]) - 20'(saturate_d(d_re));
      n_im[l] <= 20'(mr_im[l]) - 20'(saturate_d(d_im));
    end

    // division by lambda: N + rnd(N (2^n + 1), 2n), aligned to 2^24, with the load of the diagonal
    logic diagonal_c;

    assign diagonal_c = entry_c[l][5:3] == entry_c[l][2:0];

    always_ff @(posedge clk) begin
      partial_re[l] <= (42'(n_re[l]) <<< (5'd24 - 5'(lambda_shift)))
                     + (42'(n_re[l]) <<< (5'd24 - 5'(lambda_shift) - 5'(lambda_shift)))
                     + 42'(1 << 23) + (diagonal_c ? 42'(8 << 24) : 42'd0);
      partial_im[l] <= (42'(n_im[l]) <<< (5'd24 - 5'(lambda_shift)))
                     + (42'(n_im[l]) <<< (5'd24 - 5'(lambda_shift) - 5'(lambda_shift)))
                     + 42'(1 << 23);
      n_re_d[l] <= n_re[l];
      n_im_d[l] <= n_im[l];
    end

    assign total_re = (46'(n_re_d[l]) <<< 24) + 46'(partial_re[l]);
    assign total_im = (46'(n_im_d[l]) <<< 24) + 46'(partial_im[l]);

    always_ff @(posedge clk) begin
      q_re[l] <= saturate_q(22'(total_re >>> 24), 1'b0);
      q_im[l] <= diagonal_d ? 18'sd0 : saturate_q(22'(total_im >>> 24), 1'b1);
    end
  end

  // one write per macro and cycle, and a same-parity pair writes its mirror a cycle later
  logic        hold_even;
  logic        hold_odd;
  logic [6:0]  hold_address_even;
  logic [6:0]  hold_address_odd;
  logic [35:0] hold_data_even;
  logic [35:0] hold_data_odd;

  logic [6:0]  direct_address [2];
  logic [6:0]  mirror_address [2];
  logic [35:0] direct_data [2];
  logic [35:0] mirror_data [2];

  for (genvar l = 0; l < 2; l++) begin : g_word
    assign direct_address[l] = {band, entry_e[l][5:3], entry_e[l][2:1]};
    assign mirror_address[l] = {band, entry_e[l][2:0], entry_e[l][5:4]};
    assign direct_data[l] = {q_im[l], q_re[l]};
    assign mirror_data[l] = {-q_im[l], q_re[l]};
  end

  logic        next_write_even;
  logic        next_write_odd;
  logic [6:0]  next_address_even;
  logic [6:0]  next_address_odd;
  logic [35:0] next_data_even;
  logic [35:0] next_data_odd;
  logic        cross_entry;

  assign cross_entry = valid_e[1] && (entry_e[1][7:6] == ENTRY_CROSS);

  always_comb begin
    next_write_even = 1'b0;
    next_address_even = '0;
    next_data_even = '0;
    if (valid_e[0]) begin
      next_write_even = 1'b1;
      next_address_even = direct_address[0];
      next_data_even = direct_data[0];
    end else if (hold_even) begin
      next_write_even = 1'b1;
      next_address_even = hold_address_even;
      next_data_even = hold_data_even;
    end else if (cross_entry) begin
      next_write_even = 1'b1;
      if (!entry_e[1][0]) begin
        next_address_even = direct_address[1];
        next_data_even = direct_data[1];
      end else begin
        next_address_even = mirror_address[1];
        next_data_even = mirror_data[1];
      end
    end

    next_write_odd = 1'b0;
    next_address_odd = '0;
    next_data_odd = '0;
    if (valid_e[1] && !cross_entry) begin
      next_write_odd = 1'b1;
      next_address_odd = direct_address[1];
      next_data_odd = direct_data[1];
    end else if (hold_odd) begin
      next_write_odd = 1'b1;
      next_address_odd = hold_address_odd;
      next_data_odd = hold_data_odd;
    end else if (cross_entry) begin
      next_write_odd = 1'b1;
      if (entry_e[1][0]) begin
        next_address_odd = direct_address[1];
        next_data_odd = direct_data[1];
      end else begin
        next_address_odd = mirror_address[1];
        next_data_odd = mirror_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
      hold_even <= 1'b0;
      hold_odd <= 1'b0;
    end else begin
      write_even <= next_write_even && enable;
      write_odd <= next_write_odd && enable;
      hold_even <= valid_e[0] && (entry_e[0][7:6] == ENTRY_PAIR);
      hold_odd <= valid_e[1] && (entry_e[1][7:6] == ENTRY_PAIR);
    end
  end

  always_ff @(posedge clk) begin
    write_address_even <= next_address_even;
    write_data_even <= next_data_even;
    write_address_odd <= next_address_odd;
    write_data_odd <= next_data_odd;
    hold_address_even <= mirror_address[0];
    hold_data_even <= mirror_data[0];
    hold_address_odd <= mirror_address[1];
    hold_data_odd <= mirror_data[1];
  end

  // every word of the band is written once per update, and a mirror pair in one cycle is conjugate
  logic [63:0] written;
  logic [2:0]  even_row;
  logic [2:0]  odd_row;
  logic [2:0]  even_column;
  logic [2:0]  odd_column;

  assign even_row = write_address_even[4:2];
  assign even_column = {write_address_even[1:0], 1'b0};
  assign odd_row = write_address_odd[4:2];
  assign odd_column = {write_address_odd[1:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset || slot_start) begin
      written <= '0;
    end else begin
      if (write_even) begin
        written[{even_row, even_column}] <= 1'b1;
      end
      if (write_odd) begin
        written[{odd_row, odd_column}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      if (write_even) begin
        assert (!written[{even_row, even_column}]);
      end
      if (write_odd) begin
        assert (!written[{odd_row, odd_column}]);
      end
      if (write_even && write_odd && even_row == odd_column && odd_row == even_column) begin
        assert (write_data_odd == {-write_data_even[35:18], write_data_even[17:0]});
      end
      if (last_write) begin
        assert ((written | (write_even ? 64'd1 << {even_row, even_column} : 64'd0)
                         | (write_odd ? 64'd1 << {odd_row, odd_column} : 64'd0)) == '1);
      end
    end
  end

  // largest magnitude of the entries on and above the diagonal
  always_ff @(posedge clk) begin
    if (slot_start) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude
                 | (valid_e[0] ? (magnitude_of(q_re[0]) | magnitude_of(q_im[0])) : 17'd0)
                 | (valid_e[1] ? (magnitude_of(q_re[1]) | magnitude_of(q_im[1])) : 17'd0);
    end
  end

endmodule
