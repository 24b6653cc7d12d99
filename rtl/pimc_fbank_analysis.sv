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
  input  logic                  result_valid,
  input  logic [5:0]            result_tag,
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

  // schedule from the last pair of a block: load at 4, rotations 4..21, columns 0, 2, 1, 3, bands out at 34..37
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

  assign load = (count == 6'd4);
  assign rotator_claim = (count >= 6'd4) && (count <= 6'd21);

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
  logic [1:0] read_row;
  logic [1:0] read_col;
  logic       read_bank;

  assign request_index = 5'(count - 6'd4);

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
    read_row <= request_row;
    read_col <= request_column;
    read_bank <= request_bank;
    request_turn <= 4'(request_row * request_column);
    request_tag <= {1'b0, request_bank, request_row, request_column};
  end

  // transform buffers and column engines
  logic       column_valid;
  logic [1:0] column;
  logic [1:0] band;
  logic [1:0][1:0][21:0] read_data;
  logic [1:0]            out_valid;
  logic [1:0][1:0][23:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= ((count >= 6'd4) && (count <= 6'd7)) || ((count >= 6'd13) && (count <= 6'd16))
                      || ((count >= 6'd19) && (count <= 6'd22)) || ((count >= 6'd25) && (count <= 6'd28));
    end
  end

  always_ff @(posedge clk) begin
    if (count <= 6'd7) begin
      column <= 2'd0;
      band <= 2'(count);
    end else if (count <= 6'd16) begin
      column <= 2'd2;
      band <= 2'(count - 6'd13);
    end else if (count <= 6'd22) begin
      column <= 2'd1;
      band <= 2'(count - 6'd19);
    end else begin
      column <= 2'd3;
      band <= 2'(count - 6'd25);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    pimc_fbank_buffer #(.IN_WIDTH(22), .WIDTH(22)) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .load        (load),
      .load_data   (load_data[b]),
      .write       (result_valid && (result_tag[5:4] == 2'(b))),
      .write_row   (result_tag[3:2]),
      .write_col   (result_tag[1:0]),
      .write_data  (result_data),
      .read_row    (read_row),
      .read_col    (read_col),
      .read_data   (read_data[b]),
      .column_valid(column_valid),
      .column      (column),
      .band        (band),
      .out_valid   (out_valid[b]),
      .out_data    (out_data[b])
    );
  end

  assign request_data = read_bank ? read_data[1] : read_data[0];

  // band chains per slice, entry 0 is the port flop
  function automatic logic [22:0] saturate(input logic [23:0] value);
    if (value[23] != value[22]) begin
      saturate = {value[23], {22{!value[23]}}};
    end else begin
      saturate = value[22:0];
    end
  endfunction

  logic [1:0] picked_column;
  logic [1:0] out_column;
  logic       sending;
  logic       shift_out;

  always_ff @(posedge clk) begin
    picked_column <= column;
    out_column <= picked_column;
  end

  assign shift_out = (count >= 6'd35) && (count <= 6'd37);

  logic [45:0] basis_tail;
  logic [45:0] rx_tail;

  assign basis_tail = {saturate(out_data[0][1]), saturate(out_data[0][0])};
  assign rx_tail = {saturate(out_data[1][1]), saturate(out_data[1][0])};

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        chain_enable;
    logic        chain_clk;
    logic [3:0][45:0] basis_chain;
    logic [3:0][45:0] rx_chain;

    assign chain_enable = (out_valid[0] && (out_column == 2'(s))) || shift_out;

    pimc_clock_gate u_gate (
      .clk        (clk),
      .enable     (chain_enable),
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

  banks_lockstep : assert property (@(posedge clk) disable iff (!rst_n) out_valid[0] == out_valid[1]);
  no_ring_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(pair_valid && (ring_busy != '0)));

endmodule
