module pimc_slice #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        sub_valid,
  input  logic [1:0]  sub_band,
  input  logic [45:0] sub_basis,
  input  logic [45:0] sub_rx,

  output logic        rep_valid,
  output logic [1:0]  rep_band,
  output logic [45:0] rep_data,

  input  logic        cfg_adapt,
  input  logic        cfg_restart,
  input  logic        cfg_clear,
  input  logic [3:0]  cfg_lambda_shift,
  input  logic [7:0]  cfg_p_init,
  input  logic [31:0] cfg_upd_floor,

  output logic        sts_busy,
  output logic        sts_p_reload,

  input  logic        win_req,
  input  logic        win_write,
  input  logic [5:0]  win_addr,
  input  logic [45:0] win_wdata,
  output logic        win_ack,
  output logic [45:0] win_rdata
);

  // only the two-lane update engine is built
  if (MAC_LANES != 2) begin : g_unsupported_mac_lanes
    pimc_slice_mac_lanes_must_be_2 u_stop ();
  end

  assign scan_out = '0;

  // port registers
  logic        reset_n_q;
  logic        reset;
  logic        sub_valid_q;
  logic [1:0]  sub_band_q;
  logic [45:0] sub_basis_q;
  logic [45:0] sub_rx_q;
  logic        adapt_q;
  logic        restart_q;
  logic        clear_q;
  logic [3:0]  lambda_shift_q;
  logic [7:0]  p_init_q;
  logic [31:0] floor_q;
  logic        win_req_q;
  logic        win_write_q;
  logic [5:0]  win_addr_q;
  logic [45:0] win_wdata_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // assertions are armed by a reset; a 32-bit key keeps random start-up values from arming them
  logic [31:0] check_key;
  logic        checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_key <= 32'h5a3c_96e1;
    end
  end

  assign checking = !reset && (check_key == 32'h5a3c_96e1);

  always_ff @(posedge clk) begin
    if (reset) begin
      sub_valid_q <= 1'b0;
      adapt_q <= 1'b0;
      restart_q <= 1'b0;
      clear_q <= 1'b0;
      win_req_q <= 1'b0;
      lambda_shift_q <= 4'd7;
      p_init_q <= 8'hd8;
      floor_q <= '0;
    end else begin
      sub_valid_q <= sub_valid;
      adapt_q <= cfg_adapt;
      restart_q <= cfg_restart;
      clear_q <= cfg_clear;
      win_req_q <= win_req;
      lambda_shift_q <= cfg_lambda_shift;
      p_init_q <= cfg_p_init;
      floor_q <= cfg_upd_floor;
    end
  end

  always_ff @(posedge clk) begin
    sub_band_q <= sub_band;
    sub_basis_q <= sub_basis;
    sub_rx_q <= sub_rx;
    win_write_q <= win_write;
    win_addr_q <= win_addr;
    win_wdata_q <= win_wdata;
  end

  // filter engine
  logic        filter_request;
  logic [4:0]  filter_address;
  logic [45:0] weight_data;
  logic        pass_ahead;
  logic [1:0]  pass_ahead_band;
  logic        pass_start;
  logic [1:0]  pass_band;
  logic        pass_parity;
  logic        capture_u_write;
  logic [2:0]  capture_u_index;
  logic        capture_u_parity;
  logic [45:0] capture_u;
  logic        capture_shift_write;
  logic        capture_shift_parity;
  logic [4:0]  capture_shift;
  logic        capture_energy_write;
  logic        capture_energy_parity;
  logic [32:0] capture_energy;
  logic        capture_error_write;
  logic        capture_error_parity;
  logic [45:0] capture_error;

  pimc_slice_filter u_filter (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .sub_valid            (sub_valid_q),
    .sub_band             (sub_band_q),
    .sub_basis            (sub_basis_q),
    .sub_rx               (sub_rx_q),
    .weight_request       (filter_request),
    .weight_address       (filter_address),
    .weight_data          (weight_data),
    .rep_valid            (rep_valid),
    .rep_band             (rep_band),
    .rep_data             (rep_data),
    .pass_ahead           (pass_ahead),
    .pass_ahead_band      (pass_ahead_band),
    .pass_start           (pass_start),
    .pass_band            (pass_band),
    .pass_parity          (pass_parity),
    .capture_u_write      (capture_u_write),
    .capture_u_index      (capture_u_index),
    .capture_u_parity     (capture_u_parity),
    .capture_u            (capture_u),
    .capture_shift_write  (capture_shift_write),
    .capture_shift_parity (capture_shift_parity),
    .capture_shift        (capture_shift),
    .capture_energy_write (capture_energy_write),
    .capture_energy_parity(capture_energy_parity),
    .capture_energy       (capture_energy),
    .capture_error_write  (capture_error_write),
    .capture_error_parity (capture_error_parity),
    .capture_error        (capture_error)
  );

  // snapshot
  logic [6:0]  slot_timer;
  logic [1:0]  slot_band;
  logic        weight_first_write;
  logic [1:0]  weight_first_band;
  logic [45:0] work_u [8];
  logic [45:0] work_error;
  logic [32:0] work_energy;
  logic [4:0]  work_shift;
  logic        work_fresh;

  pimc_slice_snapshot u_snapshot (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .restart              (restart_q),
    .slot_timer           (slot_timer),
    .slot_band            (slot_band),
    .pass_start           (pass_start),
    .pass_band            (pass_band),
    .pass_parity          (pass_parity),
    .capture_u_write      (capture_u_write),
    .capture_u_index      (capture_u_index),
    .capture_u_parity     (capture_u_parity),
    .capture_u            (capture_u),
    .capture_shift_write  (capture_shift_write),
    .capture_shift_parity (capture_shift_parity),
    .capture_shift        (capture_shift),
    .capture_energy_write (capture_energy_write),
    .capture_energy_parity(capture_energy_parity),
    .capture_energy       (capture_energy),
    .capture_error_write  (capture_error_write),
    .capture_error_parity (capture_error_parity),
    .capture_error        (capture_error),
    .weight_first_write   (weight_first_write),
    .weight_first_band    (weight_first_band),
    .work_u               (work_u),
    .work_error           (work_error),
    .work_energy          (work_energy),
    .work_shift           (work_shift),
    .work_fresh           (work_fresh)
  );

  // update engine
  logic        update_request;
  logic [4:0]  update_address;
  logic        update_grant;
  logic        update_write;
  logic [4:0]  update_write_address;
  logic [45:0] update_write_data;
  logic        busy;
  logic        p_reload;
  logic        complete;
  logic [1:0]  complete_band;
  logic        window_block;

  pimc_slice_update u_update (
    .clk                 (clk),
    .reset               (reset),
    .checking            (checking),
    .scan_en             (scan_en),
    .restart             (restart_q),
    .adapt               (adapt_q),
    .lambda_shift        (lambda_shift_q),
    .p_init_exponent     (p_init_q),
    .floor               (floor_q),
    .work_u              (work_u),
    .work_error          (work_error),
    .work_energy         (work_energy),
    .work_shift          (work_shift),
    .work_fresh          (work_fresh),
    .slot_timer          (slot_timer),
    .slot_band           (slot_band),
    .pass_ahead          (pass_ahead),
    .pass_ahead_band     (pass_ahead_band),
    .weight_read_request (update_request),
    .weight_read_address (update_address),
    .weight_read_grant   (update_grant),
    .weight_data         (weight_data),
    .weight_write        (update_write),
    .weight_write_address(update_write_address),
    .weight_write_data   (update_write_data),
    .weight_first_write  (weight_first_write),
    .weight_first_band   (weight_first_band),
    .window_block        (window_block),
    .busy                (busy),
    .p_reload            (p_reload),
    .complete            (complete),
    .complete_band       (complete_band)
  );

  // weight port
  logic        window_request;
  logic [4:0]  window_address;
  logic        window_grant;
  logic        window_write;
  logic [4:0]  window_write_address;
  logic [45:0] window_write_data;

  pimc_slice_weights u_weights (
    .clk                 (clk),
    .reset               (reset),
    .checking            (checking),
    .restart             (restart_q),
    .filter_request      (filter_request),
    .filter_address      (filter_address),
    .update_request      (update_request),
    .update_address      (update_address),
    .update_grant        (update_grant),
    .window_request      (window_request),
    .window_address      (window_address),
    .window_grant        (window_grant),
    .window_block        (window_block),
    .read_data           (weight_data),
    .update_write        (update_write),
    .update_write_address(update_write_address),
    .update_write_data   (update_write_data),
    .window_write        (window_write),
    .window_write_address(window_write_address),
    .window_write_data   (window_write_data)
  );

  // window and counters
  pimc_slice_window u_window (
    .clk                 (clk),
    .reset               (reset),
    .restart             (restart_q),
    .clear               (clear_q),
    .request             (win_req_q),
    .write               (win_write_q),
    .address             (win_addr_q),
    .write_data          (win_wdata_q),
    .ack                 (win_ack),
    .read_data           (win_rdata),
    .busy                (busy),
    .weight_request      (window_request),
    .weight_address      (window_address),
    .weight_grant        (window_grant),
    .weight_data         (weight_data),
    .weight_write        (window_write),
    .weight_write_address(window_write_address),
    .weight_write_data   (window_write_data),
    .complete            (complete),
    .complete_band       (complete_band)
  );

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_busy <= 1'b0;
      sts_p_reload <= 1'b0;
    end else begin
      sts_busy <= busy;
      sts_p_reload <= p_reload;
    end
  end

endmodule
