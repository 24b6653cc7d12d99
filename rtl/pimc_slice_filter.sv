module pimc_slice_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        sub_valid,
  input  logic [1:0]  sub_band,
  input  logic [45:0] sub_basis,
  input  logic [45:0] sub_rx,

  output logic        weight_request,
  output logic [4:0]  weight_address,
  input  logic [45:0] weight_data,

  output logic        rep_valid,
  output logic [1:0]  rep_band,
  output logic [45:0] rep_data,

  output logic        pass_ahead,
  output logic [1:0]  pass_ahead_band,
  output logic        pass_start,
  output logic [1:0]  pass_band,
  output logic        pass_parity,

  output logic        capture_u_write,
  output logic [2:0]  capture_u_index,
  output logic        capture_u_parity,
  output logic [45:0] capture_u,
  output logic        capture_shift_write,
  output logic        capture_shift_parity,
  output logic [4:0]  capture_shift,
  output logic        capture_energy_write,
  output logic        capture_energy_parity,
  output logic [32:0] capture_energy,
  output logic        capture_error_write,
  output logic        capture_error_parity,
  output logic [45:0] capture_error
);

  localparam int PASS_OFFSET = 6;
  localparam int PASS_SPACING = 10;
  localparam int TIMER_END = PASS_OFFSET + 3 * PASS_SPACING + 8;

  // receive samples wait here for their pass
  logic [45:0] rx_word [4];

  for (genvar k = 0; k < 4; k++) begin : g_rx
    logic load;
    logic gated_clk;
    assign load = sub_valid && (sub_band == 2'(k));
    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );
    logic [45:0] word;
    always_ff @(posedge gated_clk) begin
      word <= sub_rx;
    end
    assign rx_word[k] = word;
  end

  // regressor history
  logic [2:0]  history_pointer [4];
  logic [3:0]  history_count [4];
  logic        history_write;
  logic [4:0]  history_write_address;
  logic [45:0] history_write_data;
  logic        history_read;
  logic [4:0]  history_read_address;
  logic [45:0] history_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        history_pointer[k] <= '0;
        history_count[k] <= '0;
      end
      history_write <= 1'b0;
    end else begin
      history_write <= sub_valid;
      if (sub_valid) begin
        history_pointer[sub_band] <= history_pointer[sub_band] + 3'd1;
        if (history_count[sub_band] != 4'd8) begin
          history_count[sub_band] <= history_count[sub_band] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    history_write_address <= {sub_band, history_pointer[sub_band] + 3'd1};
    history_write_data <= sub_basis;
  end

  pimc_sram_rf32x46 u_history (
    .clk    (clk),
    .rd_en  (history_read),
    .rd_addr(history_read_address),
    .rd_data(history_read_data),
    .wr_en  (history_write),
    .wr_addr(history_write_address),
    .wr_data(history_write_data)
  );

  // pass timer, zero in the cycle that band 0 arrives
  logic       timer_running;
  logic [5:0] timer_count;
  logic       timer_zero;
  logic [5:0] timer;

  assign timer_zero = sub_valid && (sub_band == 2'd0);
  assign timer = timer_zero ? 6'd0 : timer_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer_running <= 1'b0;
      timer_count <= '0;
    end else if (timer_zero) begin
      timer_running <= 1'b1;
      timer_count <= 6'd1;
    end else if (timer_running) begin
      timer_count <= timer_count + 6'd1;
      if (timer_count == 6'(TIMER_END)) begin
        timer_running <= 1'b0;
      end
    end
  end

  // tap requests, one cycle ahead of the read
  logic       request;
  logic [1:0] request_band;
  logic [2:0] request_index;
  logic [5:0] request_offset;

  always_comb begin
    request = 1'b0;
    request_band = '0;
    request_index = '0;
    request_offset = '0;
    pass_ahead = 1'b0;
    pass_ahead_band = '0;
    if (timer_zero || timer_running) begin
      for (int q = 0; q < 4; q++) begin
        request_offset = timer - 6'(PASS_OFFSET - 1 + PASS_SPACING * q);
        if (timer >= 6'(PASS_OFFSET - 1 + PASS_SPACING * q) && request_offset < 6'd8) begin
          request = 1'b1;
          request_band = 2'(q);
          request_index = request_offset[2:0];
        end
        if (timer == 6'(PASS_SPACING * q)) begin
          pass_ahead = 1'b1;
          pass_ahead_band = 2'(q);
        end
      end
    end
  end

  assign weight_request = request;
  assign weight_address = {request_band, request_index};

  // tap pipeline: read, macro, data, partial products, products, sum
  logic       tag_valid [6];
  logic [1:0] tag_band [6];
  logic [2:0] tag_index [6];
  logic       tag_parity [6];
  logic       tag_u_valid [3];
  logic       parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 6; s++) begin
        tag_valid[s] <= 1'b0;
      end
      history_read <= 1'b0;
      parity <= 1'b0;
    end else begin
      tag_valid[0] <= request;
      for (int s = 1; s < 6; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
      history_read <= request;
      if (tag_valid[0] && tag_index[0] == 3'd7) begin
        parity <= ~parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    history_read_address <= {request_band, history_pointer[request_band] - request_index};
    tag_band[0] <= request_band;
    tag_index[0] <= request_index;
    tag_parity[0] <= parity;
    tag_u_valid[0] <= 4'(request_index) < history_count[request_band];
    for (int s = 1; s < 6; s++) begin
      tag_band[s] <= tag_band[s-1];
      tag_index[s] <= tag_index[s-1];
      tag_parity[s] <= tag_parity[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      tag_u_valid[s] <= tag_u_valid[s-1];
    end
  end

  assign pass_start = tag_valid[0] && (tag_index[0] == 3'd0);
  assign pass_band = tag_band[0];
  assign pass_parity = tag_parity[0];

  logic [45:0] history_q;
  logic [45:0] u;

  always_ff @(posedge clk) begin
    history_q <= history_read_data;
  end

  assign u = tag_u_valid[2] ? history_q : '0;

  // conj(w) u with three products: operand sums first
  logic signed [22:0] u_re;
  logic signed [22:0] u_im;
  logic signed [23:0] u_sum;
  logic signed [22:0] w_re;
  logic signed [23:0] w_sum;
  logic signed [23:0] w_difference;

  always_ff @(posedge clk) begin
    u_re <= u[22:0];
    u_im <= u[45:23];
    u_sum <= 24'(signed'(u[22:0])) + 24'(signed'(u[45:23]));
    w_re <= weight_data[22:0];
    w_sum <= 24'(signed'(weight_data[22:0])) + 24'(signed'(weight_data[45:23]));
    w_difference <= 24'(signed'(weight_data[22:0])) - 24'(signed'(weight_data[45:23]));
  end

  // re = w_re u_sum - u_im w_difference, im = w_re u_sum - u_re w_sum
  logic [49:0] partial_sum [3];
  logic [49:0] partial_carry [3];
  logic [49:0] product_rows [2][4];
  logic [49:0] product_sum [2];
  logic [49:0] product_carry [2];
  logic [49:0] product_sum_q [2];
  logic [49:0] product_carry_q [2];

  pimc_slice_mul #(.A_WIDTH(24), .B_WIDTH(23), .OUT_WIDTH(50)) u_shared (
    .a(u_sum), .b(w_re), .negate(1'b0), .addend('0), .sum(partial_sum[0]), .carry(partial_carry[0]));

  pimc_slice_mul #(.A_WIDTH(23), .B_WIDTH(24), .OUT_WIDTH(50)) u_real (
    .a(u_im), .b(w_difference), .negate(1'b1), .addend('0), .sum(partial_sum[1]), .carry(partial_carry[1]));

  pimc_slice_mul #(.A_WIDTH(23), .B_WIDTH(24), .OUT_WIDTH(50)) u_imaginary (
    .a(u_re), .b(w_sum), .negate(1'b1), .addend('0), .sum(partial_sum[2]), .carry(partial_carry[2]));

  assign product_rows[0] = '{partial_sum[0], partial_carry[0], partial_sum[1], partial_carry[1]};
  assign product_rows[1] = '{partial_sum[0], partial_carry[0], partial_sum[2], partial_carry[2]};

  for (genvar p = 0; p < 2; p++) begin : g_product
    pimc_slice_csa #(.ROWS(4), .WIDTH(50)) u_tree (.rows(product_rows[p]), .sum(product_sum[p]), .carry(product_carry[p]));
  end

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // regressor energy from the upper 15 bits of each part
  logic [29:0] square_sum [2];
  logic [29:0] square_carry [2];
  logic [29:0] square_rows [4];
  logic [29:0] square_pair_sum;
  logic [29:0] square_pair_carry;
  logic [29:0] square_sum_q;
  logic [29:0] square_carry_q;
  logic [29:0] square_total;
  logic [29:0] square;

  for (genvar p = 0; p < 2; p++) begin : g_square
    pimc_slice_mul #(
      .A_WIDTH  (15),
      .B_WIDTH  (15),
      .OUT_WIDTH(30)
    ) u_square (
      .a     (u[23*p+22:23*p+8]),
      .b     (u[23*p+22:23*p+8]),
      .negate(1'b0),
      .addend('0),
      .sum   (square_sum[p]),
      .carry (square_carry[p])
    );
  end

  assign square_rows[0] = square_sum[0];
  assign square_rows[1] = square_carry[0];
  assign square_rows[2] = square_sum[1];
  assign square_rows[3] = square_carry[1];

  pimc_slice_csa #(.ROWS(4), .WIDTH(30)) u_square_tree (
    .rows (square_rows),
    .sum  (square_pair_sum),
    .carry(square_pair_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_pair_sum;
    square_carry_q <= square_pair_carry;
    square <= square_total;
  end

  pimc_slice_add #(.WIDTH(30)) u_square_add (
    .a       (square_sum_q),
    .b       (square_carry_q),
    .carry_in(1'b0),
    .sum     (square_total)
  );

  logic [21:0] magnitude_or;
  logic [21:0] magnitude_re;
  logic [21:0] magnitude_im;

  assign magnitude_re = u[22] ? ~u[21:0] : u[21:0];
  assign magnitude_im = u[45] ? ~u[44:23] : u[44:23];

  always_ff @(posedge clk) begin
    if (tag_index[2] == 3'd0) begin
      magnitude_or <= magnitude_re | magnitude_im;
    end else begin
      magnitude_or <= magnitude_or | magnitude_re | magnitude_im;
    end
  end

  logic [4:0] leading;

  pimc_slice_leading #(
    .WIDTH         (22),
    .POSITION_WIDTH(5)
  ) u_leading (
    .value   (magnitude_or),
    .position(leading)
  );

  // sums over the taps, taken straight from the carry-save products; S starts at half an LSB of y
  logic signed [49:0] sum_re;
  logic signed [49:0] sum_im;
  logic [32:0] energy;
  logic [49:0] sum_re_next;
  logic [49:0] sum_im_next;
  logic [32:0] energy_next;
  logic [49:0] re_rows [3];
  logic [49:0] im_rows [3];
  logic [49:0] re_sum;
  logic [49:0] re_carry;
  logic [49:0] im_sum;
  logic [49:0] im_carry;
  logic first_tap;

  assign first_tap = tag_index[4] == 3'd0;

  assign re_rows[0] = first_tap ? 50'(1 << 19) : sum_re;
  assign re_rows[1] = product_sum_q[0];
  assign re_rows[2] = product_carry_q[0];
  assign im_rows[0] = first_tap ? 50'(1 << 19) : sum_im;
  assign im_rows[1] = product_sum_q[1];
  assign im_rows[2] = product_carry_q[1];

  pimc_slice_csa #(.ROWS(3), .WIDTH(50)) u_re_tree (.rows(re_rows), .sum(re_sum), .carry(re_carry));
  pimc_slice_csa #(.ROWS(3), .WIDTH(50)) u_im_tree (.rows(im_rows), .sum(im_sum), .carry(im_carry));

  pimc_slice_add #(.WIDTH(50)) u_sum_re (
    .a       (re_sum),
    .b       (re_carry),
    .carry_in(1'b0),
    .sum     (sum_re_next)
  );

  pimc_slice_add #(.WIDTH(50)) u_sum_im (
    .a       (im_sum),
    .b       (im_carry),
    .carry_in(1'b0),
    .sum     (sum_im_next)
  );

  pimc_slice_add #(.WIDTH(33)) u_energy (
    .a       (first_tap ? 33'd0 : energy),
    .b       (33'(square)),
    .carry_in(1'b0),
    .sum     (energy_next)
  );

  always_ff @(posedge clk) begin
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
    energy <= energy_next;
  end

  // y and e
  function automatic logic [22:0] saturate_y(logic signed [49:0] value);
    logic signed [29:0] scaled;
    scaled = 30'(value >>> 20);
    if (scaled > 30'sd4194303) begin
      return 23'h3fffff;
    end else if (scaled < -30'sd4194304) begin
      return 23'h400000;
    end else begin
      return scaled[22:0];
    end
  endfunction

  function automatic logic [22:0] saturate_e(logic signed [22:0] d, logic signed [22:0] y);
    logic signed [23:0] difference;
    difference = 24'(d) - 24'(y);
    if (difference[23] != difference[22]) begin
      return difference[23] ? 23'h400000 : 23'h3fffff;
    end else begin
      return difference[22:0];
    end
  endfunction

  logic last_tap;

  assign last_tap = tag_valid[5] && (tag_index[5] == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      rep_valid <= 1'b0;
      rep_band <= '0;
    end else begin
      rep_valid <= last_tap;
      rep_band <= tag_band[5];
    end
  end

  logic rep_parity;
  logic [45:0] rx_selected;

  always_ff @(posedge clk) begin
    rep_parity <= tag_parity[5];
    rep_data <= {saturate_y(sum_im), saturate_y(sum_re)};
    rx_selected <= rx_word[tag_band[5]];
  end

  // capture strobes
  assign capture_u_write = tag_valid[2];
  assign capture_u_index = tag_index[2];
  assign capture_u_parity = tag_parity[2];
  assign capture_u = u;

  logic shift_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= tag_valid[2] && (tag_index[2] == 3'd7);
    end
  end

  assign capture_shift_write = shift_valid;
  assign capture_shift_parity = tag_parity[3];
  assign capture_shift = 5'd21 - leading;

  assign capture_energy_write = last_tap;
  assign capture_energy_parity = tag_parity[5];
  assign capture_energy = energy;

  assign capture_error_write = rep_valid;
  assign capture_error_parity = rep_parity;
  assign capture_error = {saturate_e(rx_selected[45:23], rep_data[45:23]), saturate_e(rx_selected[22:0], rep_data[22:0])};

endmodule
