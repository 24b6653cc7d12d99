module pimc_slice_update (
  input  logic               clk,
  input  logic               reset,
  input  logic               checking,
  input  logic               scan_en,

  input  logic               restart,
  input  logic               adapt,
  input  logic [3:0]         lambda_shift,
  input  logic signed [7:0]  p_init_exponent,
  input  logic [31:0]        floor,

  input  logic [45:0]        work_u [8],
  input  logic [45:0]        work_error,
  input  logic [32:0]        work_energy,
  input  logic [4:0]         work_shift,
  input  logic               work_fresh,

  output logic [6:0]         slot_timer,
  output logic [1:0]         slot_band,

  input  logic               pass_ahead,
  input  logic [1:0]         pass_ahead_band,

  output logic               weight_read_request,
  output logic [4:0]         weight_read_address,
  input  logic               weight_read_grant,
  input  logic [45:0]        weight_data,
  output logic               weight_write,
  output logic [4:0]         weight_write_address,
  output logic [45:0]        weight_write_data,
  output logic               weight_first_write,
  output logic [1:0]         weight_first_band,
  output logic               window_block,

  output logic               busy,
  output logic               p_reload,
  output logic               complete,
  output logic [1:0]         complete_band
);

  localparam int SLOT_CYCLES = 96;
  localparam int LAST_WRITE = 91;
  localparam int W_OFF = 55;
  localparam logic [6:0] T_START = 7'(W_OFF - 7);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_PI = 3'd1;
  localparam logic [2:0] OP_G = 3'd2;
  localparam logic [2:0] OP_K = 3'd3;
  localparam logic [2:0] OP_T = 3'd4;
  localparam logic [2:0] OP_D = 3'd5;

  localparam logic [1:0] ENTRY_CROSS = 2'd0;
  localparam logic [1:0] ENTRY_DIAGONAL = 2'd1;
  localparam logic [1:0] ENTRY_PAIR = 2'd2;

  // slot timer
  logic [6:0] timer;
  logic [1:0] band;

  assign slot_timer = timer;
  assign slot_band = band;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer <= 7'(SLOT_CYCLES - 3);
      band <= 2'd3;
    end else if (timer == 7'(SLOT_CYCLES - 1)) begin
      timer <= '0;
      band <= band + 2'd1;
    end else begin
      timer <= timer + 7'd1;
    end
  end

  // band state
  logic signed [9:0] exponent [4];
  logic [16:0]       magnitude [4];
  logic              p_initial [4];

  // update state
  logic              active;
  logic signed [4:0] p_shift;
  logic              p_halve;
  logic signed [11:0] exponent_r;
  logic [4:0]        u_shift;
  logic [3:0]        lambda;
  logic              initial_p;
  logic signed [11:0] offset;
  logic [16:0]       magnitude_acc;

  logic start_update;
  logic [4:0] leading;
  logic [1:0] next_band;
  logic signed [4:0] next_shift;
  logic signed [11:0] next_exponent;
  logic signed [4:0] shift_now;
  logic signed [11:0] exponent_now;

  assign start_update = (timer == 7'd0) && adapt && work_fresh && (work_energy >= 33'(floor)) && !restart;

  // the next band's scale is worked out ahead of its slot; only P_INIT and p_init are left for the start
  assign next_band = band + 2'd1;

  pimc_slice_leading #(
    .WIDTH         (17),
    .POSITION_WIDTH(5)
  ) u_leading (
    .value   (magnitude[next_band]),
    .position(leading)
  );

  logic signed [4:0] scale_shift;

  assign scale_shift = (magnitude[next_band] == '0) ? 5'sd0 : 5'sd15 - signed'(5'(leading));

  always_ff @(posedge clk) begin
    if (timer == 7'(SLOT_CYCLES - 2)) begin
      next_shift <= scale_shift;
      next_exponent <= 12'(exponent[next_band]) - 12'(scale_shift);
    end
  end

  always_comb begin
    if (p_initial[band]) begin
      shift_now = '0;
      exponent_now = 12'(p_init_exponent);
    end else begin
      shift_now = next_shift;
      exponent_now = (next_exponent > 12'(p_init_exponent)) ? 12'(p_init_exponent) : next_exponent;
    end
  end

  // the stored exponent is 10 bits wide
  always_ff @(posedge clk) begin
    if (checking && start_update) begin
      assert (exponent_now >= -12'sd512 && exponent_now <= 12'sd511);
    end
  end

  always_ff @(posedge clk) begin
    if (timer == 7'd0) begin
      p_shift <= shift_now;
      p_halve <= shift_now == -5'sd1;
      exponent_r <= exponent_now;
      u_shift <= work_shift;
      lambda <= lambda_shift;
      initial_p <= p_initial[band];
    end
    if (timer == 7'd1) begin
      offset <= exponent_r - 12'(u_shift) - 12'(u_shift) + 12'sd19;
    end
  end

  // recip outputs
  logic               g_positive;
  logic signed [11:0] gamma_exponent;
  logic [16:0]        reciprocal;
  logic signed [11:0] weight_shift;
  logic signed [11:0] p_shift_amount;
  logic [6:0]         weight_right;
  logic               weight_saturate;
  logic [6:0]         p_right;
  logic               p_saturate;

  always_ff @(posedge clk) begin
    if (timer == 7'd42) begin
      weight_shift <= exponent_r - 12'(u_shift) - gamma_exponent + 12'sd24;
      p_shift_amount <= exponent_r - 12'(u_shift) - 12'(u_shift) - gamma_exponent + 12'sd23;
    end
    if (timer == 7'd43) begin
      weight_saturate <= weight_shift >= 12'sd25;
      weight_right <= (weight_shift < -12'sd52) ? 7'd76 : 7'(12'sd24 - weight_shift);
      p_saturate <= p_shift_amount >= 12'sd25;
      p_right <= (p_shift_amount < -12'sd52) ? 7'd76 : 7'(12'sd24 - p_shift_amount);
    end
  end

  logic pass_collides;

  assign pass_collides = pass_ahead && (pass_ahead_band == band);

  logic last_write;

  assign last_write = active && (timer == 7'(LAST_WRITE - 1)) && !restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      p_reload <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        p_initial[b] <= 1'b1;
        exponent[b] <= '0;
        magnitude[b] <= '0;
      end
    end else begin
      p_reload <= 1'b0;
      if (restart) begin
        active <= 1'b0;
        for (int b = 0; b < 4; b++) begin
          p_initial[b] <= 1'b1;
        end
      end else if (start_update) begin
        active <= 1'b1;
      end else if (active && timer == 7'd40 && !g_positive) begin
        active <= 1'b0;
        p_initial[band] <= 1'b1;
        p_reload <= 1'b1;
      end else if (last_write) begin
        active <= 1'b0;
        p_initial[band] <= 1'b0;
        exponent[band] <= 10'(exponent_r);
        magnitude[band] <= magnitude_acc;
      end
    end
  end

  assign busy = active;
  assign window_block = active && (timer >= 7'd52) && (timer <= 7'd62);
  assign complete = last_write;
  assign complete_band = band;

  // regressor scaling
  function automatic logic [45:0] scale_u(logic [45:0] value, logic [4:0] amount);
    logic [22:0] re;
    logic [22:0] im;
    re = value[22:0] << amount;
    im = value[45:23] << amount;
    return {im, re};
  endfunction

  // P macros: even and odd columns
  logic        p_read_even;
  logic        p_read_odd;
  logic [6:0]  p_read_address_even;
  logic [6:0]  p_read_address_odd;
  logic [63:0] p_data_even;
  logic [63:0] p_data_odd;
  logic [35:0] m_even;
  logic [35:0] m_odd;
  logic        p_write_even;
  logic        p_write_odd;
  logic [6:0]  p_write_address_even;
  logic [6:0]  p_write_address_odd;
  logic [35:0] p_write_data_even;
  logic [35:0] p_write_data_odd;

  pimc_sram_rf128x64 u_p_even (
    .clk    (clk),
    .rd_en  (p_read_even),
    .rd_addr(p_read_address_even),
    .rd_data(p_data_even),
    .wr_en  (p_write_even),
    .wr_addr(p_write_address_even),
    .wr_data({28'd0, p_write_data_even})
  );

  pimc_sram_rf128x64 u_p_odd (
    .clk    (clk),
    .rd_en  (p_read_odd),
    .rd_addr(p_read_address_odd),
    .rd_data(p_data_odd),
    .wr_en  (p_write_odd),
    .wr_addr(p_write_address_odd),
    .wr_data({28'd0, p_write_data_odd})
  );

  always_ff @(posedge clk) begin
    m_even <= p_data_even[35:0];
    m_odd <= p_data_odd[35:0];
  end

  // lane operations
  logic [2:0]  op [2];
  logic [2:0]  op_index [2];
  logic [2:0]  op_row [2];
  logic [2:0]  op_column [2];
  logic [1:0]  op_entry [2];
  logic [49:0] a_operand [2];
  logic [25:0] a_sum [2];
  logic [24:0] b_operand [2];
  logic [25:0] b_difference [2];
  logic [25:0] b_sum [2];

  logic [2:0]  op_next [2];
  logic [2:0]  index_next [2];
  logic [2:0]  row_next [2];
  logic [2:0]  column_next [2];
  logic [1:0]  entry_next [2];
  logic [49:0] a_next [2];
  logic [49:0] b_next [2];
  logic        conjugate_next [2];
  logic [45:0] u_ahead [2];
  logic [35:0] m_word [2];
  logic        load_a [2];
  logic        load_b [2];

  logic signed [24:0] pi_re [8];
  logic signed [24:0] pi_im [8];
  logic signed [24:0] k_re [8];
  logic signed [24:0] k_im [8];
  logic [45:0]        weight [8];
  logic signed [24:0] pi_next_re;
  logic signed [24:0] pi_next_im;
  logic signed [50:0] product_re [2];
  logic signed [50:0] product_im [2];

  // write-back order: entries (row, column) by operand cycle
  function automatic logic [8:0] write_back_entry(logic [6:0] cycle, int lane);
    logic [8:0] entry;
    int m;
    entry = '0;
    if (lane == 1 && cycle >= 7'd51 && cycle <= 7'd57) begin
      case (cycle)
        7'd51: entry = {1'b1, ENTRY_CROSS, 3'd0, 3'd1};
        7'd52: entry = {1'b1, ENTRY_CROSS, 3'd0, 3'd3};
        7'd53: entry = {1'b1, ENTRY_CROSS, 3'd1, 3'd2};
        7'd54: entry = {1'b1, ENTRY_CROSS, 3'd2, 3'd3};
        7'd55: entry = {1'b1, ENTRY_CROSS, 3'd0, 3'd5};
        7'd56: entry = {1'b1, ENTRY_CROSS, 3'd1, 3'd4};
        default: entry = {1'b1, ENTRY_CROSS, 3'd0, 3'd7};
      endcase
    end else if (cycle >= 7'd58 && cycle <= 7'd68 && cycle[0] == 1'b0) begin
      m = (int'(cycle) - 58) / 2;
      case (m)
        0: entry = (lane == 0) ? {1'b1, ENTRY_PAIR, 3'd0, 3'd2} : {1'b1, ENTRY_PAIR, 3'd1, 3'd3};
        1: entry = (lane == 0) ? {1'b1, ENTRY_PAIR, 3'd0, 3'd4} : {1'b1, ENTRY_PAIR, 3'd1, 3'd5};
        2: entry = (lane == 0) ? {1'b1, ENTRY_PAIR, 3'd0, 3'd6} : {1'b1, ENTRY_PAIR, 3'd1, 3'd7};
        3: entry = (lane == 0) ? {1'b1, ENTRY_PAIR, 3'd2, 3'd4} : {1'b1, ENTRY_PAIR, 3'd3, 3'd5};
        4: entry = (lane == 0) ? {1'b1, ENTRY_PAIR, 3'd2, 3'd6} : {1'b1, ENTRY_PAIR, 3'd3, 3'd7};
        default: entry = (lane == 0) ? {1'b1, ENTRY_PAIR, 3'd4, 3'd6} : {1'b1, ENTRY_PAIR, 3'd5, 3'd7};
      endcase
    end else if (cycle >= 7'd70 && cycle <= 7'd73) begin
      m = int'(cycle) - 70;
      entry = {1'b1, ENTRY_DIAGONAL, 3'(2 * m + lane), 3'(2 * m + lane)};
    end else if (lane == 1 && cycle >= 7'd74 && cycle <= 7'd82) begin
      case (cycle)
        7'd74: entry = {1'b1, ENTRY_CROSS, 3'd1, 3'd6};
        7'd75: entry = {1'b1, ENTRY_CROSS, 3'd2, 3'd5};
        7'd76: entry = {1'b1, ENTRY_CROSS, 3'd2, 3'd7};
        7'd77: entry = {1'b1, ENTRY_CROSS, 3'd3, 3'd4};
        7'd78: entry = {1'b1, ENTRY_CROSS, 3'd3, 3'd6};
        7'd79: entry = {1'b1, ENTRY_CROSS, 3'd4, 3'd5};
        7'd80: entry = {1'b1, ENTRY_CROSS, 3'd4, 3'd7};
        7'd81: entry = {1'b1, ENTRY_CROSS, 3'd5, 3'd6};
        default: entry = {1'b1, ENTRY_CROSS, 3'd6, 3'd7};
      endcase
    end
    return entry;
  endfunction

  // the slot's regressor shift is needed before its latch at the start of the slot
  logic [4:0] shift_current;

  assign shift_current = (timer == 7'd0) ? work_shift : u_shift;

  logic [6:0] timer_next;
  logic       t_issue;
  logic [2:0] t_index;

  // write-back entries, decoded a cycle ahead
  logic [8:0] entry_ahead [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      entry_ahead[l] <= reset ? '0 : write_back_entry(timer + 7'd2, l);
    end
  end

  // the scaled regressor of the next pi or g operation, a cycle ahead; the snapshot
  // presents the next slot's working buffer in the last cycle of a slot
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (timer == 7'(SLOT_CYCLES - 1) || timer <= 7'd34) begin
        u_ahead[l] <= scale_u(work_u[{timer_next[1:0], 1'(l)}], (timer == 7'(SLOT_CYCLES - 1)) ? work_shift : shift_current);
      end
    end
  end

  // M of a pi operation, scaled by the slot's P shift
  logic initial_now;
  logic halve_now;

  assign initial_now = (timer == 7'd0) ? p_initial[band] : initial_p;
  assign halve_now = (timer == 7'd0) ? (shift_now == -5'sd1) : p_halve;
  assign m_word[0] = m_even;
  assign m_word[1] = m_odd;

  assign timer_next = (timer == 7'(SLOT_CYCLES - 1)) ? 7'd0 : timer + 7'd1;

  // t operations: eight in a row from T_START, or from the cycle after on a pass collision
  logic [3:0] t_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_count <= 4'd8;
    end else if (timer == T_START - 7'd1) begin
      t_count <= '0;
    end else if (timer == T_START) begin
      t_count <= {3'd0, !pass_collides};
    end else begin
      t_count <= t_count + 4'd1;
    end
  end

  assign t_index = t_count[2:0];

  always_comb begin
    t_issue = 1'b0;
    if (timer == T_START) begin
      t_issue = !pass_collides;
    end else if (timer > T_START && timer <= T_START + 7'd8) begin
      t_issue = !t_count[3];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [8:0] entry;
      logic [2:0] m;
      logic [45:0] scaled;
      logic [6:0] step;
      scaled = '0;
      step = '0;
      op_next[l] = OP_NONE;
      index_next[l] = '0;
      row_next[l] = '0;
      column_next[l] = '0;
      entry_next[l] = '0;
      a_next[l] = '0;
      b_next[l] = '0;
      conjugate_next[l] = 1'b0;
      load_a[l] = 1'b0;
      load_b[l] = 1'b0;
      entry = entry_ahead[l];
      m = '0;
      if (timer <= 7'd31) begin
        // pi = Mr un: B now, A straight from the P macro
        op_next[l] = OP_PI;
        row_next[l] = 3'(timer >> 2);
        column_next[l] = {timer[1:0], 1'(l)};
        scaled = u_ahead[l];
        b_next[l] = {{2{scaled[45]}}, scaled[45:23], {2{scaled[22]}}, scaled[22:0]};
        load_b[l] = 1'b1;
        if (initial_now) begin
          a_next[l] = (row_next[l] == column_next[l]) ? 50'sd32768 : '0;
        end else if (halve_now) begin
          a_next[l] = {25'(signed'(m_word[l][35:18]) >>> 1), 25'(signed'(m_word[l][17:0]) >>> 1)};
        end else begin
          a_next[l] = {25'(signed'(m_word[l][35:18])), 25'(signed'(m_word[l][17:0]))};
        end
        load_a[l] = 1'b1;
      end else if (timer >= 7'd32 && timer <= 7'd35) begin
        // g = Re sum conj(un) pi
        m = 3'(timer - 7'd32);
        op_next[l] = OP_G;
        index_next[l] = {m[1:0], 1'(l)};
        conjugate_next[l] = 1'b1;
        if (m == 3'd3 && l == 1) begin
          a_next[l] = {pi_next_im, pi_next_re};
        end else begin
          a_next[l] = {pi_im[{m[1:0], 1'(l)}], pi_re[{m[1:0], 1'(l)}]};
        end
        scaled = u_ahead[l];
        b_next[l] = {{2{scaled[45]}}, scaled[45:23], {2{scaled[22]}}, scaled[22:0]};
        load_a[l] = 1'b1;
        load_b[l] = 1'b1;
      end else if (timer == 7'd36 && l == 0) begin
        b_next[l] = {{2{work_error[45]}}, work_error[45:23], {2{work_error[22]}}, work_error[22:0]};
        conjugate_next[l] = 1'b1;
        load_b[l] = 1'b1;
      end else if (timer >= 7'd45 && timer <= 7'd49 && (l == 1 || timer <= 7'd47)) begin
        // k = pi r1
        op_next[l] = OP_K;
        step = timer - 7'd45;
        if (timer <= 7'd47) begin
          index_next[l] = {step[1:0], 1'(l)};
        end else begin
          index_next[l] = 3'(step + 7'd3);
        end
        a_next[l] = {pi_im[index_next[l]], pi_re[index_next[l]]};
        load_a[l] = 1'b1;
      end else if (l == 0 && timer >= T_START && timer <= T_START + 7'd8) begin
        // t = k conj(e); the pass collision only gates the load, to keep it off the operand path
        op_next[l] = t_issue ? OP_T : OP_NONE;
        index_next[l] = t_index;
        conjugate_next[l] = 1'b1;
        if (timer == T_START) begin
          a_next[l] = {product_im[0][40:16], product_re[0][40:16]};
        end else begin
          a_next[l] = {k_im[t_index], k_re[t_index]};
        end
        load_a[l] = t_issue;
      end else if (entry[8]) begin
        // D = k_i conj(pi_j)
        op_next[l] = OP_D;
        entry_next[l] = entry[7:6];
        row_next[l] = entry[5:3];
        column_next[l] = entry[2:0];
        conjugate_next[l] = 1'b1;
        a_next[l] = {k_im[entry[5:3]], k_re[entry[5:3]]};
        b_next[l] = {pi_im[entry[2:0]], pi_re[entry[2:0]]};
        load_a[l] = 1'b1;
        load_b[l] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 2; l++) begin
        op[l] <= OP_NONE;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        op[l] <= op_next[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      op_index[l] <= index_next[l];
      op_row[l] <= row_next[l];
      op_column[l] <= column_next[l];
      op_entry[l] <= entry_next[l];
      if (load_a[l]) begin
        a_operand[l] <= a_next[l];
        a_sum[l] <= 26'(signed'(a_next[l][24:0])) + 26'(signed'(a_next[l][49:25]));
      end
      if (load_b[l]) begin
        b_operand[l] <= b_next[l][24:0];
        if (conjugate_next[l]) begin
          b_difference[l] <= 26'(signed'(b_next[l][24:0])) + 26'(signed'(b_next[l][49:25]));
          b_sum[l] <= 26'(signed'(b_next[l][24:0])) - 26'(signed'(b_next[l][49:25]));
        end else begin
          b_difference[l] <= 26'(signed'(b_next[l][24:0])) - 26'(signed'(b_next[l][49:25]));
          b_sum[l] <= 26'(signed'(b_next[l][24:0])) + 26'(signed'(b_next[l][49:25]));
        end
      end
    end
  end

  // lanes; column parity l goes to lane l during pi
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic signed [24:0] b_re;
    logic signed [25:0] b_difference_in;
    logic signed [25:0] b_sum_in;
    logic [50:0] addend;

    always_comb begin
      if (op[l] == OP_K) begin
        b_re = 25'({1'b0, reciprocal});
        b_difference_in = 26'({1'b0, reciprocal});
        b_sum_in = 26'({1'b0, reciprocal});
        addend = 51'(1 << 15);
      end else begin
        b_re = b_operand[l];
        b_difference_in = b_difference[l];
        b_sum_in = b_sum[l];
        addend = '0;
      end
    end

    pimc_slice_cmul #(
      .A_WIDTH  (25),
      .B_WIDTH  (25),
      .OUT_WIDTH(51)
    ) u_lane (
      .clk         (clk),
      .a_re        (a_operand[l][24:0]),
      .a_im        (a_operand[l][49:25]),
      .a_sum       (a_sum[l]),
      .b_re        (b_re),
      .b_difference(b_difference_in),
      .b_sum       (b_sum_in),
      .addend      (addend),
      .p_re        (product_re[l]),
      .p_im        (product_im[l])
    );
  end

  // operation tags follow the products
  logic [2:0] op_s1 [2];
  logic [2:0] op_s2 [2];
  logic [2:0] op_h1 [2];
  logic [2:0] op_h2 [2];
  logic [2:0] index_s1 [2];
  logic [2:0] index_s2 [2];
  logic [2:0] index_h1 [2];
  logic [2:0] index_h2 [2];
  logic [7:0] entry_s1 [2];
  logic [7:0] entry_s2 [2];
  logic [7:0] entry_h1 [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 2; l++) begin
        op_s1[l] <= OP_NONE;
        op_s2[l] <= OP_NONE;
        op_h1[l] <= OP_NONE;
        op_h2[l] <= OP_NONE;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        op_s1[l] <= op[l];
        op_s2[l] <= op_s1[l];
        op_h1[l] <= op_s2[l];
        op_h2[l] <= op_h1[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      index_s1[l] <= op_index[l];
      index_s2[l] <= index_s1[l];
      index_h1[l] <= index_s2[l];
      index_h2[l] <= index_h1[l];
      entry_s1[l] <= {op_entry[l], op_row[l], op_column[l]};
      entry_s2[l] <= entry_s1[l];
      entry_h1[l] <= entry_s2[l];
    end
  end

  // pi accumulation over both lanes, then the P scale
  logic signed [51:0] acc_re;
  logic signed [51:0] acc_im;
  logic signed [51:0] acc_start;
  logic [4:0]         pi_shift;
  logic               acc_first;
  logic [51:0]        acc_re_next;
  logic [51:0]        acc_im_next;
  logic [51:0]        acc_re_sum;
  logic [51:0]        acc_re_carry;
  logic [51:0]        acc_im_sum;
  logic [51:0]        acc_im_carry;
  logic [51:0]        re_rows [3];
  logic [51:0]        im_rows [3];

  logic [51:0]        acc_seed;

  assign pi_shift = (p_shift > 5'sd0) ? 5'd19 - 5'(p_shift) : 5'd19;
  assign acc_start = 52'sd1 <<< (pi_shift - 5'd1);

  // a new sum starts with the rounding constant of pi, or with zero for g
  always_ff @(posedge clk) begin
    acc_first <= (op_s1[0] == OP_G) ? (index_s1[0][2:1] == 2'd0) : (entry_s1[0][2:1] == 2'd0);
    acc_seed <= (op_s1[0] == OP_PI) ? acc_start : '0;
  end

  assign re_rows[0] = acc_first ? acc_seed : acc_re;
  assign re_rows[1] = 52'(product_re[0]);
  assign re_rows[2] = 52'(product_re[1]);
  assign im_rows[0] = acc_first ? acc_seed : acc_im;
  assign im_rows[1] = 52'(product_im[0]);
  assign im_rows[2] = 52'(product_im[1]);

  pimc_slice_csa #(.ROWS(3), .WIDTH(52)) u_acc_re_tree (.rows(re_rows), .sum(acc_re_sum), .carry(acc_re_carry));
  pimc_slice_csa #(.ROWS(3), .WIDTH(52)) u_acc_im_tree (.rows(im_rows), .sum(acc_im_sum), .carry(acc_im_carry));
  pimc_slice_add #(.WIDTH(52)) u_acc_re_add (.a(acc_re_sum), .b(acc_re_carry), .carry_in(1'b0), .sum(acc_re_next));
  pimc_slice_add #(.WIDTH(52)) u_acc_im_add (.a(acc_im_sum), .b(acc_im_carry), .carry_in(1'b0), .sum(acc_im_next));

  logic acc_done;

  always_ff @(posedge clk) begin
    if (op_s2[0] == OP_PI || op_s2[0] == OP_G) begin
      acc_re <= acc_re_next;
      acc_im <= acc_im_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (op_s2[0] == OP_PI) && (entry_s2[0][2:1] == 2'd3);
    end
  end

  logic [2:0] acc_row;

  always_ff @(posedge clk) begin
    acc_row <= entry_s2[0][5:3];
  end

  assign pi_next_re = 25'(acc_re >>> pi_shift);
  assign pi_next_im = 25'(acc_im >>> pi_shift);

  for (genvar i = 0; i < 8; i++) begin : g_pi
    logic load;
    logic gated_clk;
    assign load = acc_done && (acc_row == 3'(i));
    pimc_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(gated_clk));
    logic signed [24:0] word_re;
    logic signed [24:0] word_im;
    always_ff @(posedge gated_clk) begin
      word_re <= pi_next_re;
      word_im <= pi_next_im;
    end
    assign pi_re[i] = word_re;
    assign pi_im[i] = word_im;
  end

  // g, sign and the reciprocal
  pimc_recip u_recip (
    .clk           (clk),
    .reset         (reset),
    .g             (acc_re),
    .offset        (offset),
    .lambda_shift  (lambda),
    .check         (checking && active && timer == 7'd42),
    .positive      (g_positive),
    .gamma_exponent(gamma_exponent),
    .reciprocal    (reciprocal)
  );

  // k = rnd(pi r1, 16)
  for (genvar i = 0; i < 8; i++) begin : g_k
    logic load;
    logic select;
    logic gated_clk;
    assign select = (op_s2[1] == OP_K) && (index_s2[1] == 3'(i));
    assign load = ((op_s2[0] == OP_K) && (index_s2[0] == 3'(i))) || select;
    pimc_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(gated_clk));
    logic signed [24:0] word_re;
    logic signed [24:0] word_im;
    always_ff @(posedge gated_clk) begin
      word_re <= select ? product_re[1][40:16] : product_re[0][40:16];
      word_im <= select ? product_im[1][40:16] : product_im[0][40:16];
    end
    assign k_re[i] = word_re;
    assign k_im[i] = word_im;
  end

  // shr of t (lane 0 only) and of every D, saturated to 25 bits
  logic signed [24:0] shifted_re [2];
  logic signed [24:0] shifted_im [2];

  for (genvar l = 0; l < 2; l++) begin : g_shift
    logic [6:0] right;
    logic       saturate;
    assign right = (l == 0 && op_s2[l] == OP_T) ? weight_right : p_right;
    assign saturate = (l == 0 && op_s2[l] == OP_T) ? weight_saturate : p_saturate;
    pimc_slice_shift #(.IN_WIDTH(51), .OUT_WIDTH(25), .RIGHT_WIDTH(7)) u_re (
      .clk(clk), .value(product_re[l]), .right(right), .saturate(saturate), .result(shifted_re[l]));
    pimc_slice_shift #(.IN_WIDTH(51), .OUT_WIDTH(25), .RIGHT_WIDTH(7)) u_im (
      .clk(clk), .value(product_im[l]), .right(right), .saturate(saturate), .result(shifted_im[l]));
  end

  // weights as read
  logic [2:0] read_count;
  logic       reads_done;
  logic       read_tag [3];
  logic [2:0] read_index [3];

  assign weight_read_request = active && (timer >= 7'd1) && !reads_done;
  assign weight_read_address = {band, read_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      reads_done <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        read_tag[s] <= 1'b0;
      end
    end else begin
      read_tag[0] <= weight_read_request && weight_read_grant;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
      if (timer == 7'd0) begin
        read_count <= '0;
        reads_done <= 1'b0;
      end else if (weight_read_request && weight_read_grant) begin
        read_count <= read_count + 3'd1;
        if (read_count == 3'd7) begin
          reads_done <= 1'b1;
        end
      end
    end
  end

  // the weights must be in before the first w' is formed
  always_ff @(posedge clk) begin
    if (checking && active && timer == 7'd49) begin
      assert (reads_done);
    end
  end

  always_ff @(posedge clk) begin
    read_index[0] <= read_count;
    read_index[1] <= read_index[0];
    read_index[2] <= read_index[1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_weight
    logic load;
    logic gated_clk;
    assign load = read_tag[2] && (read_index[2] == 3'(i));
    pimc_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(gated_clk));
    logic [45:0] word;
    always_ff @(posedge gated_clk) begin
      word <= weight_data;
    end
    assign weight[i] = word;
  end

  // w' = sat23(w + sat25(shr(t, sw)))
  function automatic logic [22:0] add_saturate(logic [22:0] w, logic signed [24:0] delta);
    logic signed [25:0] total;
    total = 26'(signed'(w)) + 26'(delta);
    if (total > 26'sd4194303) begin
      return 23'h3fffff;
    end else if (total < -26'sd4194304) begin
      return 23'h400000;
    end else begin
      return total[22:0];
    end
  endfunction

  logic [45:0] weight_selected;

  assign weight_selected = weight[index_h2[0]];
  assign weight_write = active && !restart && (op_h2[0] == OP_T);
  assign weight_write_address = {band, index_h2[0]};
  assign weight_write_data = {add_saturate(weight_selected[45:23], shifted_im[0]), add_saturate(weight_selected[22:0], shifted_re[0])};

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_first_write <= 1'b0;
    end else begin
      weight_first_write <= weight_write && (index_h2[0] == 3'd0);
    end
  end

  assign weight_first_band = band;

  // write-back of P
  logic        read_even;
  logic        read_odd;
  logic [6:0]  address_even;
  logic [6:0]  address_odd;

  always_comb begin
    read_even = 1'b0;
    read_odd = 1'b0;
    address_even = '0;
    address_odd = '0;
    if (timer >= 7'(SLOT_CYCLES - 3) || timer <= 7'd28) begin
      // M for the pi operations, read three cycles ahead of their issue
      read_even = 1'b1;
      read_odd = 1'b1;
      address_even = (timer >= 7'(SLOT_CYCLES - 3)) ? {band + 2'd1, 5'(timer + 7'd3 - 7'(SLOT_CYCLES))} : {band, 5'(timer + 7'd3)};
      address_odd = address_even;
    end else begin
      if (op[0] == OP_D) begin
        read_even = 1'b1;
        address_even = {band, op_row[0], op_column[0][2:1]};
      end
      if (op[1] == OP_D) begin
        if (op_column[1][0]) begin
          read_odd = 1'b1;
          address_odd = {band, op_row[1], op_column[1][2:1]};
        end else begin
          read_even = 1'b1;
          address_even = {band, op_row[1], op_column[1][2:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p_read_even <= 1'b0;
      p_read_odd <= 1'b0;
    end else begin
      p_read_even <= read_even;
      p_read_odd <= read_odd;
    end
  end

  always_ff @(posedge clk) begin
    p_read_address_even <= address_even;
    p_read_address_odd <= address_odd;
  end

  // P of a band is not read while its write-back is pending
  logic       pending;
  logic [1:0] pending_band;

  always_ff @(posedge clk) begin
    if (reset || restart || last_write || (active && timer == 7'd40 && !g_positive)) begin
      pending <= 1'b0;
    end else if (active && timer == 7'd51) begin
      pending <= 1'b1;
      pending_band <= band;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && pending && (timer >= 7'(SLOT_CYCLES - 3) || timer <= 7'd28)) begin
      assert (address_even[6:5] != pending_band);
    end
  end

  pimc_slice_pwrite u_pwrite (
    .clk              (clk),
    .reset            (reset),
    .checking         (checking),
    .enable           (active && !restart),
    .band             (band),
    .slot_start       (timer == 7'd0),
    .last_write       (last_write),
    .initial_p        (initial_p),
    .p_shift          (p_shift),
    .lambda_shift     (lambda),
    .m_even           (m_even),
    .m_odd            (m_odd),
    .valid            ({op_h1[1] == OP_D, op_h1[0] == OP_D}),
    .entry0           (entry_h1[0]),
    .entry1           (entry_h1[1]),
    .d_re0            (shifted_re[0]),
    .d_im0            (shifted_im[0]),
    .d_re1            (shifted_re[1]),
    .d_im1            (shifted_im[1]),
    .write_even       (p_write_even),
    .write_address_even(p_write_address_even),
    .write_data_even  (p_write_data_even),
    .write_odd        (p_write_odd),
    .write_address_odd(p_write_address_odd),
    .write_data_odd   (p_write_data_odd),
    .magnitude        (magnitude_acc)
  );

endmodule
