module pimc_slice_snapshot (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        restart,

  input  logic [6:0]  slot_timer,
  input  logic [1:0]  slot_band,

  input  logic        pass_start,
  input  logic [1:0]  pass_band,
  input  logic        pass_parity,

  input  logic        capture_u_write,
  input  logic [2:0]  capture_u_index,
  input  logic        capture_u_parity,
  input  logic [45:0] capture_u,
  input  logic        capture_shift_write,
  input  logic        capture_shift_parity,
  input  logic [4:0]  capture_shift,
  input  logic        capture_energy_write,
  input  logic        capture_energy_parity,
  input  logic [32:0] capture_energy,
  input  logic        capture_error_write,
  input  logic        capture_error_parity,
  input  logic [45:0] capture_error,

  input  logic        weight_first_write,
  input  logic [1:0]  weight_first_band,

  output logic [45:0] work_u [8],
  output logic [45:0] work_error,
  output logic [32:0] work_energy,
  output logic [4:0]  work_shift,
  output logic        work_fresh
);

  localparam int SLOT_CYCLES = 96;
  localparam int T_CAP = 13;

  // the capture lands T_CAP cycles after the pass start, so a slot start in between
  // sends it to the buffer and band of the following slot
  logic capture_id;
  logic flip;
  logic swap;

  assign flip = slot_timer >= 7'(SLOT_CYCLES - T_CAP);
  assign swap = slot_timer == 7'(SLOT_CYCLES - 1);

  logic       context_enable [2];
  logic       context_target [2];
  logic [1:0] context_band [2];
  logic       context_fresh [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 2; p++) begin
        context_enable[p] <= 1'b0;
        context_fresh[p] <= 1'b0;
        context_target[p] <= 1'b0;
        context_band[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pass_start && pass_parity == 1'(p)) begin
          context_enable[p] <= pass_band == slot_band + 2'd1 + 2'(flip);
          context_target[p] <= capture_id ^ flip;
          context_band[p] <= pass_band;
          context_fresh[p] <= !restart;
        end else if (restart || (weight_first_write && weight_first_band == context_band[p])) begin
          context_fresh[p] <= 1'b0;
        end
      end
    end
  end

  logic [45:0] buffer_u [2][8];
  logic [45:0] buffer_error [2];
  logic [32:0] buffer_energy [2];
  logic [4:0]  buffer_shift [2];
  logic        buffer_fresh [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < 8; i++) begin : g_u
      logic load;
      logic gated_clk;
      assign load = capture_u_write && (capture_u_index == 3'(i))
                  && context_enable[capture_u_parity] && (context_target[capture_u_parity] == 1'(b));
      pimc_clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(gated_clk));
      logic [45:0] word;
      always_ff @(posedge gated_clk) begin
        word <= capture_u;
      end
      assign buffer_u[b][i] = word;
    end

    logic load_error;
    logic load_energy;
    logic load_shift;
    logic error_clk;
    logic energy_clk;
    logic shift_clk;

    assign load_error = capture_error_write && context_enable[capture_error_parity]
                      && (context_target[capture_error_parity] == 1'(b));
    assign load_energy = capture_energy_write && context_enable[capture_energy_parity]
                       && (context_target[capture_energy_parity] == 1'(b));
    assign load_shift = capture_shift_write && context_enable[capture_shift_parity]
                      && (context_target[capture_shift_parity] == 1'(b));

    pimc_clock_gate u_error_gate (.clk(clk), .enable(load_error), .test_enable(scan_en), .gated_clk(error_clk));
    pimc_clock_gate u_energy_gate (.clk(clk), .enable(load_energy), .test_enable(scan_en), .gated_clk(energy_clk));
    pimc_clock_gate u_shift_gate (.clk(clk), .enable(load_shift), .test_enable(scan_en), .gated_clk(shift_clk));

    logic [45:0] error_word;
    logic [32:0] energy_word;
    logic [4:0]  shift_word;

    always_ff @(posedge error_clk) begin
      error_word <= capture_error;
    end

    always_ff @(posedge energy_clk) begin
      energy_word <= capture_energy;
    end

    always_ff @(posedge shift_clk) begin
      shift_word <= capture_shift;
    end

    assign buffer_error[b] = error_word;
    assign buffer_energy[b] = energy_word;
    assign buffer_shift[b] = shift_word;

    // the buffer that turns into the capture buffer starts empty
    always_ff @(posedge clk) begin
      if (reset || restart) begin
        buffer_fresh[b] <= 1'b0;
      end else if (load_error) begin
        buffer_fresh[b] <= context_fresh[capture_error_parity];
      end else if (swap && capture_id != 1'(b)) begin
        buffer_fresh[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_id <= 1'b0;
    end else if (swap) begin
      capture_id <= ~capture_id;
    end
  end

  // regressor and shift turn to the next working buffer one cycle before the slot, for the
  // operand prefetch; their last writes land by then
  logic work_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      work_id <= 1'b1;
    end else if (slot_timer == 7'(SLOT_CYCLES - 2)) begin
      work_id <= capture_id;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_work
    assign work_u[i] = buffer_u[work_id][i];
  end

  assign work_error = buffer_error[~capture_id];
  assign work_energy = buffer_energy[~capture_id];
  assign work_shift = buffer_shift[work_id];
  assign work_fresh = buffer_fresh[~capture_id];

endmodule
