module pimc_fbank_analysis (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pair_valid,
  input  logic [2:0]            pair_index,
  input  logic [1:0][1:0][19:0] basis_pair,
  input  logic [1:0][1:0][19:0] rx_pair,
  output logic                  rotator_claim,
  output logic                  request_valid,
  output logic [3:0]            request_turn,
  output logic [5:0]            request_tag,
  output logic [1:0][21:0]      request_data,
  input  logic                  early_valid,
  input  logic [5:0]            early_tag,
  input  logic [1:0][21:0]      result_data,
  output logic [3:0]            sub_valid,
  output logic [3:0][1:0]       sub_band,
  output logic [3:0][45:0]      sub_basis,
  output logic [3:0][45:0]      sub_rx
);

  // stage A rings: lane 0 holds rows 3 and 1 (odd p), lane 1 rows 2 and 0 (even p)
  logic                         first;
  logic [1:0][1:0]              ring_busy;
  logic [1:0][1:0][7:0][1:0][21:0] ring;

  assign first = (pair_index[2:1] == 2'd3);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    pimc_fbank_ring #(.ENTRIES(8), .IN_WIDTH(20), .WIDTH(22)) u_basis (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .start   (pair_valid),
      .first   (first),
      .exponent(pair_index[2:1]),
      .data    (basis_pair[lane]),
      .busy    (ring_busy[0][lane]),
      .entries (ring[0][lane])
    );

    pimc_fbank_ring #(.ENTRIES(8), .IN_WIDTH(20), .WIDTH(22)) u_rx (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .start   (pair_valid),
      .first   (first),
      .exponent(pair_index[2:1]),
      .data    (rx_pair[lane]),
      .busy    (ring_busy[1][lane]),
      .entries (ring[1][lane])
    );
  end

  // schedule from the last pair of a block: load at 5, rotations 5..22, columns 0, 2, 1, 3, bands out at 34..37
  logic [5:0] count;
  logic       load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (pair_valid && (pair_index == 3'd0)) begin
      count <= 6'd1;
    end else if (count == 6'd38) begin
      count <= '0;
    end else if (count != 6'd0) begin
      count <= count + 6'd1;
    end
  end

  assign load = (count == 6'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotator_claim <= 1'b0;
    end else begin
      rotator_claim <= (count >= 6'd4) && (count <= 6'd21);
    end
  end

  logic [1:0][3:0][3:0][1:0][21:0] load_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        load_data[b][3][k] = ring[b][0][k];
        load_data[b][1][k] = ring[b][0][k + 4];
        load_data[b][2][k] = ring[b][1][k];
        load_data[b][0][k] = ring[b][1][k + 4];
      end
    end
  end

  // rotation requests, both banks alternately
  logic [4:0] request_index;
  logic [1:0] request_column;
  logic [1:0] request_row;
  logic       request_bank;

  assign request_index = 5'(count - 6'd5);

  always_comb begin
    if (request_index < 5'd6) begin
      request_column = 2'd2;
    end else if (request_index < 5'd12) begin
      request_column = 2'd1;
    end else begin
      request_column = 2'd3;
    end
    case (request_index)
      5'd0, 5'd1, 5'd6, 5'd7, 5'd12, 5'd13: request_row = 2'd1;
      5'd2, 5'd3, 5'd8, 5'd9, 5'd14, 5'd15: request_row = 2'd2;
      default: request_row = 2'd3;
    endcase
    request_bank = request_index[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rotator_claim;
    end
  end

  always_ff @(posedge clk) begin
    request_turn <= 4'(request_row * request_column);
    request_tag <= {1'b0, request_bank, request_row, request_column};
  end

  // engine steps, one cycle ahead of the buffers: column 0 at 5..8, 2 at 14..17, 1 at 20..23, 3 at 26..29
  logic       column_request;
  logic [1:0] column;
  logic [1:0] band;

  always_comb begin
    column_request = 1'b1;
    if ((count >= 6'd5) && (count <= 6'd8)) begin
      column = 2'd0;
      band = 2'(count - 6'd5);
    end else if ((count >= 6'd14) && (count <= 6'd17)) begin
      column = 2'd2;
      band = 2'(count - 6'd14);
    end else if ((count >= 6'd20) && (count <= 6'd23)) begin
      column = 2'd1;
      band = 2'(count - 6'd20);
    end else begin
      column = 2'd3;
      band = 2'(count - 6'd26);
      column_request = (count >= 6'd26) && (count <= 6'd29);
    end
  end

  logic [1:0][1:0][21:0] read_data;
  logic [1:0]            out_valid;
  logic [1:0][1:0][23:0] out_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    pimc_fbank_buffer #(.IN_WIDTH(22), .WIDTH(22)) u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (load),
      .load_data     (load_data[b]),
      .write_request (early_valid && (early_tag[5:4] == 2'(b))),
      .write_row     (early_tag[3:2]),
      .write_col     (early_tag[1:0]),
      .write_data    (result_data),
      .read_request  (rotator_claim && (request_bank == 1'(b))),
      .read_row      (request_row),
      .read_col      (request_column),
      .read_data     (read_data[b]),
      .column_request(column_request),
      .column        (column),
      .band          (band),
      .out_valid     (out_valid[b]),
      .out_data      (out_data[b])
    );
  end

  assign request_data = read_data[0] | read_data[1];

  // band chains per slice, entry 0 is the port flop
  function automatic logic [22:0] saturate(input logic [23:0] value);
    if (value[23] != value[22]) begin
      saturate = {value[23], {22{!value[23]}}};
    end else begin
      saturate = value[22:0];
    end
  endfunction

  // chain shifts, registered from the count: column outputs 4 cycles after their engine step, then 35..37
  logic [3:0] chain_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_enable <= '0;
    end else begin
      chain_enable[0] <= ((count >= 6'd8) && (count <= 6'd11)) || ((count >= 6'd34) && (count <= 6'd36));
      chain_enable[2] <= ((count >= 6'd17) && (count <= 6'd20)) || ((count >= 6'd34) && (count <= 6'd36));
      chain_enable[1] <= ((count >= 6'd23) && (count <= 6'd26)) || ((count >= 6'd34) && (count <= 6'd36));
      chain_enable[3] <= ((count >= 6'd29) && (count <= 6'd32)) || ((count >= 6'd34) && (count <= 6'd36));
    end
  end

  logic [45:0] basis_tail;
  logic [45:0] rx_tail;

  assign basis_tail = {saturate(out_data[0][1]), saturate(out_data[0][0])};
  assign rx_tail = {saturate(out_data[1][1]), saturate(out_data[1][0])};

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        chain_clk;
    logic [3:0][45:0] basis_chain;
    logic [3:0][45:0] rx_chain;

    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (chain_enable[s]),
      .test_enable(scan_en),
      .gated_clk  (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      basis_chain <= {basis_tail, basis_chain[3:1]};
      rx_chain <= {rx_tail, rx_chain[3:1]};
    end

    assign sub_basis[s] = basis_chain[0];
    assign sub_rx[s] = rx_chain[0];
  end

  logic sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      sub_valid <= '0;
      sub_band <= '0;
    end else begin
      sending <= (count >= 6'd34) && (count <= 6'd37);
      if (count == 6'd34) begin
        sub_valid <= 4'hf;
        sub_band <= '0;
      end else if (count == 6'd38) begin
        sub_valid <= 4'h0;
      end else if (sending) begin
        for (int s = 0; s < 4; s++) begin
          sub_band[s] <= sub_band[s] + 2'd1;
        end
      end
    end
  end

  // assertion enable, set by the first reset; two-state, so it starts at 0 in simulation
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  banks_lockstep : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) out_valid[0] == out_valid[1]);
  no_ring_overrun : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(pair_valid && (ring_busy != '0)));
  chains_loaded : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(out_valid[0] && (count >= 6'd34)));

endmodule
