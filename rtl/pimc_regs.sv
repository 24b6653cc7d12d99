module pimc_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic        apb_write,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  output logic        ctrl_enable,
  output logic [4:0]  basis_shift,
  output logic [31:0] nco_freq,
  output logic [7:0]  align_delay,

  input  logic        rx_overrun,
  input  logic        tx_underrun,
  input  logic        tx_overrun,
  input  logic        rep_missing,
  input  logic [3:0]  p_reload,
  input  logic [3:0]  busy,

  output logic        cfg_adapt,
  output logic        cfg_restart,
  output logic        cfg_clear,
  output logic [3:0]  cfg_lambda_shift,
  output logic [7:0]  cfg_p_init,
  output logic [31:0] cfg_upd_floor,

  output logic [3:0]  win_req,
  output logic        win_write,
  output logic [5:0]  win_addr,
  output logic [45:0] win_wdata,
  input  logic [3:0]  win_ack,
  input  logic [45:0] win_rdata [4]
);

  localparam logic [31:0] ID_VALUE = 32'h504d4331;

  typedef enum logic [3:0] {
    REG_CTRL,
    REG_STATUS,
    REG_BASIS_SHIFT,
    REG_NCO_FREQ,
    REG_ALIGN_DELAY,
    REG_LAMBDA_SHIFT,
    REG_P_INIT,
    REG_UPD_FLOOR,
    REG_ID,
    REG_WIN_I,
    REG_WIN_Q,
    REG_COUNTER,
    REG_NONE
  } reg_t;

  logic        req_sync;
  logic        req_seen;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        seen_idle;
  logic        in_window;
  logic        abandoned;
  logic [1:0]  window_slice;
  logic        window_read;
  logic        window_counter;
  logic        window_wide;

  logic        ctrl_adapt;
  logic        restart_pulse;
  logic        clear_pulse;
  logic [4:0]  sticky;
  logic [3:0]  lambda_shift;
  logic [7:0]  p_init;
  logic [31:0] upd_floor;
  logic [22:0] stage_i;
  logic [22:0] stage_q;

  reg_t        decoded;
  reg_t        target;
  logic        target_window;
  logic        target_locked;
  logic        target_bad;
  logic [1:0]  target_slice;
  logic        decide;
  logic        refuse;
  logic        open_window;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        window_done;
  logic [45:0] window_rdata;
  logic [3:0]  lambda_written;
  logic [4:0]  events;
  logic [31:0] read_value;

  pimc_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk     (clk),
    .async_in(req),
    .sync_out(req_sync)
  );

  // The request fields are held by the APB side from before the request rises, so a
  // free-running copy is stable by the time req_sync is seen, and its decode one cycle
  // later. The copy keeps the decode out of the crossing paths.
  always_ff @(posedge clk) begin
    req_addr <= apb_addr;
    req_wdata <= apb_wdata;
    req_write <= apb_write;
    target <= decoded;
    target_bad <= decoded == REG_NONE || (req_write && (decoded == REG_ID || decoded == REG_COUNTER));
    target_locked <= req_write && decoded == REG_WIN_Q;
    target_window <= decoded == REG_COUNTER || (decoded == REG_WIN_I && !req_write) || (decoded == REG_WIN_Q && req_write);
    target_slice <= decoded == REG_COUNTER ? req_addr[5:4] : req_addr[9:8];
  end

  // address decode
  always_comb begin
    decoded = REG_NONE;
    if (req_addr[1:0] == 2'd0) begin
      if (req_addr[11:10] == 2'b01) begin
        decoded = req_addr[2] ? REG_WIN_Q : REG_WIN_I;
      end else if (req_addr[11:6] == 6'd1) begin
        if (req_addr[3:2] != 2'd3) begin
          decoded = REG_COUNTER;
        end
      end else if (req_addr[11:6] == 6'd0) begin
        case (req_addr[5:2])
          4'd0: decoded = REG_CTRL;
          4'd1: decoded = REG_STATUS;
          4'd2: decoded = REG_BASIS_SHIFT;
          4'd3: decoded = REG_NCO_FREQ;
          4'd4: decoded = REG_ALIGN_DELAY;
          4'd5: decoded = REG_LAMBDA_SHIFT;
          4'd6: decoded = REG_P_INIT;
          4'd7: decoded = REG_UPD_FLOOR;
          4'd8: decoded = REG_ID;
          default: decoded = REG_NONE;
        endcase
      end
    end
  end

  // A request is refused when it was already open as the core left reset, when its
  // address is unmapped, when it writes a read-only register, or when it writes a
  // weight while ADAPT is set.
  assign decide = req_seen && req_sync && !ack && !in_window;

  assign refuse = !seen_idle || target_bad || (target_locked && ctrl_adapt);
  assign open_window = !refuse && target_window;

  // read data of the registers answered at once
  always_comb begin
    case (target)
      REG_CTRL: read_value = {30'd0, ctrl_adapt, ctrl_enable};
      REG_STATUS: read_value = {23'd0, busy != 4'd0, 3'd0, sticky};
      REG_BASIS_SHIFT: read_value = {27'd0, basis_shift};
      REG_NCO_FREQ: read_value = nco_freq;
      REG_ALIGN_DELAY: read_value = {24'd0, align_delay};
      REG_LAMBDA_SHIFT: read_value = {28'd0, lambda_shift};
      REG_P_INIT: read_value = {24'd0, p_init};
      REG_UPD_FLOOR: read_value = upd_floor;
      REG_ID: read_value = ID_VALUE;
      REG_WIN_Q: read_value = {{9{stage_q[22]}}, stage_q};
      default: read_value = '0;
    endcase
  end

  // window completion
  assign window_done = in_window && win_ack[window_slice];
  assign window_rdata = win_rdata[window_slice];

  // The answer's data and error flag do not depend on rst_n, which its region stage
  // clears asynchronously: only answer, and with it the single flop ack, is qualified by
  // it. ack_error and ack_rdata follow the pending answer while no answer is held and keep
  // it while ack is high, so whatever the phase of a reset's assertion, an ack that rises
  // comes with the data and error flag of the same decision.
  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_rdata = '0;
    if (decide) begin
      if (refuse) begin
        answer = 1'b1;
        answer_error = 1'b1;
      end else if (!open_window) begin
        answer = 1'b1;
        if (!req_write) begin
          answer_rdata = read_value;
        end
      end
    end
    if (window_done) begin
      answer = req_sync && !abandoned;
      if (window_counter && window_wide) begin
        answer_rdata = window_rdata[31:0];
      end else if (window_counter) begin
        answer_rdata = {16'd0, window_rdata[15:0]};
      end else if (window_read) begin
        answer_rdata = {{9{window_rdata[22]}}, window_rdata[22:0]};
      end
    end
  end

  // The acknowledge and the answer have no core reset. The acknowledge falls only with
  // the request, so an answer given before a core reset stays stable until the APB side
  // has taken it, and no new answer is given while the core is in reset.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
    end else if (answer && rst_n) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack) begin
      ack_error <= answer_error;
      ack_rdata <= answer_rdata;
    end
  end

  // window sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      seen_idle <= 1'b0;
      in_window <= 1'b0;
      abandoned <= 1'b0;
      win_req <= '0;
    end else begin
      req_seen <= req_sync;
      if (!req_sync) begin
        seen_idle <= 1'b1;
      end
      if (decide && open_window) begin
        in_window <= 1'b1;
        abandoned <= 1'b0;
        win_req <= 4'd1 << target_slice;
      end else if (window_done) begin
        in_window <= 1'b0;
        win_req <= '0;
      end else if (in_window && !req_sync) begin
        abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && open_window) begin
      window_slice <= target_slice;
      if (target == REG_COUNTER) begin
        win_addr <= {4'b1000, req_addr[3:2]};
      end else begin
        win_addr <= {1'b0, req_addr[7:3]};
      end
      window_read <= !req_write;
      window_counter <= target == REG_COUNTER;
      window_wide <= req_addr[3:2] == 2'd0;
      win_write <= req_write;
      win_wdata <= {req_wdata[22:0], stage_i};
    end
  end

  // window staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_i <= '0;
      stage_q <= '0;
    end else begin
      if (decide && !refuse && target == REG_WIN_I && req_write) begin
        stage_i <= req_wdata[22:0];
      end
      if (window_done && window_read && !window_counter) begin
        stage_q <= window_rdata[45:23];
      end
    end
  end

  // register writes
  always_comb begin
    if (req_wdata[3:0] < 4'd4) begin
      lambda_written = 4'd4;
    end else if (req_wdata[3:0] > 4'd12) begin
      lambda_written = 4'd12;
    end else begin
      lambda_written = req_wdata[3:0];
    end
  end

  assign events = {p_reload != 4'd0, rep_missing, tx_overrun, tx_underrun, rx_overrun};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_adapt <= 1'b0;
      restart_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      sticky <= '0;
      basis_shift <= 5'd16;
      nco_freq <= '0;
      align_delay <= 8'd128;
      lambda_shift <= 4'd7;
      p_init <= 8'hd8;
      upd_floor <= '0;
    end else begin
      restart_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      sticky <= sticky | events;
      if (decide && !refuse && req_write) begin
        case (target)
          REG_CTRL: begin
            ctrl_enable <= req_wdata[0];
            ctrl_adapt <= req_wdata[1];
            restart_pulse <= req_wdata[2];
            clear_pulse <= req_wdata[3];
          end
          REG_STATUS: sticky <= (sticky & ~req_wdata[4:0]) | events;
          REG_BASIS_SHIFT: basis_shift <= req_wdata[4:0];
          REG_NCO_FREQ: nco_freq <= req_wdata;
          REG_ALIGN_DELAY: align_delay <= req_wdata[7:0];
          REG_LAMBDA_SHIFT: lambda_shift <= lambda_written;
          REG_P_INIT: p_init <= req_wdata[7:0];
          REG_UPD_FLOOR: upd_floor <= req_wdata;
          default: begin
          end
        endcase
      end
    end
  end

  // slice configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_adapt <= 1'b0;
      cfg_restart <= 1'b0;
      cfg_clear <= 1'b0;
      cfg_lambda_shift <= 4'd7;
      cfg_p_init <= 8'hd8;
      cfg_upd_floor <= '0;
    end else begin
      cfg_adapt <= ctrl_adapt;
      cfg_restart <= restart_pulse;
      cfg_clear <= clear_pulse;
      cfg_lambda_shift <= lambda_shift;
      cfg_p_init <= p_init;
      cfg_upd_floor <= upd_floor;
    end
  end

endmodule
