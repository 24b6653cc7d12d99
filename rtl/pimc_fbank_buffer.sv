module pimc_fbank_buffer #(
  parameter int IN_WIDTH = 22,
  parameter int WIDTH = 22
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   load,
  input  logic signed [3:0][3:0][1:0][IN_WIDTH-1:0] load_data,
  input  logic                                   write_request,
  input  logic [1:0]                             write_row,
  input  logic [1:0]                             write_col,
  input  logic signed [1:0][WIDTH-1:0]           write_data,
  input  logic                                   read_request,
  input  logic [1:0]                             read_row,
  input  logic [1:0]                             read_col,
  output logic signed [1:0][WIDTH-1:0]           read_data,
  input  logic                                   column_request,
  input  logic [1:0]                             column,
  input  logic [1:0]                             band,
  output logic                                   out_valid,
  output logic signed [1:0][WIDTH+1:0]           out_data
);

  typedef logic signed [WIDTH:0] half_t;
  typedef logic signed [WIDTH+1:0] full_t;

  // entry [row][col]; only rows and columns 1..3 take rotated values, with the write
  // decoded from the request a cycle before the data arrive
  logic signed [3:0][3:0][1:0][WIDTH-1:0] entry;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col
      logic hit;
      logic entry_clk;
      logic [1:0][WIDTH-1:0] value;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hit <= 1'b0;
        end else begin
          hit <= write_request && (int'(write_row) == r) && (int'(write_col) == c) && (r != 0) && (c != 0);
        end
      end

      pimc_clock_gate u_gate (
        .clk        (clk),
        .enable     (load || hit),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (hit) begin
          value <= write_data;
        end else begin
          value[0] <= WIDTH'(signed'(load_data[r][c][0]));
          value[1] <= WIDTH'(signed'(load_data[r][c][1]));
        end
      end

      assign entry[r][c] = value;
    end
  end

  // read port: the select is registered one-hot per part and is all zero between requests,
  // so read_data is zero when idle and callers may OR several buffers
  for (genvar part = 0; part < 2; part++) begin : g_read
    logic [15:0] read_hot;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_hot <= '0;
      end else begin
        read_hot <= read_request ? (16'd1 << {read_row, read_col}) : 16'd0;
      end
    end

    always_comb begin
      read_data[part] = '0;
      for (int e = 0; e < 16; e++) begin
        if (read_hot[e]) begin
          read_data[part] = read_data[part] | entry[e / 4][e % 4][part];
        end
      end
    end
  end

  // column of the band, selects kept one-hot per row and part
  logic signed [3:0][1:0][WIDTH-1:0] picked;
  logic                              engine_valid;
  logic [1:0]                        engine_band;
  logic                              picked_valid;

  for (genvar p = 0; p < 4; p++) begin : g_pick
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [3:0] column_hot;

      (* keep *)
      always_ff @(posedge clk) begin
        column_hot <= 4'd1 << column;
      end

      always_ff @(posedge clk) begin
        picked[p][part] <= (entry[p][0][part] & {WIDTH{column_hot[0]}}) | (entry[p][1][part] & {WIDTH{column_hot[1]}})
                           | (entry[p][2][part] & {WIDTH{column_hot[2]}}) | (entry[p][3][part] & {WIDTH{column_hot[3]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      picked_valid <= 1'b0;
    end else begin
      engine_valid <= column_request;
      picked_valid <= engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine_band <= band;
  end

  // first level: even = p0 + (-1)^q p2 and odd = j^q (p1 + (-1)^q p3), with the j^q swap and sign folded
  // into the odd operands; an inverted operand is completed by the constant added with it
  logic [1:0] even_invert;
  logic [1:0] odd_source;
  logic [1:0] odd_invert_one;
  logic [1:0] odd_invert_three;
  half_t      even [2];
  half_t      odd [2];
  logic       level_valid;

  for (genvar part = 0; part < 2; part++) begin : g_level_sign
    logic odd_negate;

    assign odd_negate = (part == 0) ? (engine_band[1] ^ engine_band[0]) : engine_band[1];

    (* keep *)
    always_ff @(posedge clk) begin
      even_invert[part] <= engine_band[0];
      odd_source[part] <= engine_band[0] ^ (part == 1);
      odd_invert_one[part] <= odd_negate;
      odd_invert_three[part] <= odd_negate ^ engine_band[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      even[part] <= half_t'(signed'(picked[0][part]))
                    + (half_t'(signed'(picked[2][part])) ^ {(WIDTH+1){even_invert[part]}})
                    + half_t'(even_invert[part]);
      odd[part] <= (half_t'(signed'(picked[1][odd_source[part]])) ^ {(WIDTH+1){odd_invert_one[part]}})
                   + (half_t'(signed'(picked[3][odd_source[part]])) ^ {(WIDTH+1){odd_invert_three[part]}})
                   + half_t'(odd_invert_one[part]) + half_t'(odd_invert_three[part]);
    end
  end

  // second level, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      level_valid <= picked_valid;
      out_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      out_data[part] <= full_t'(even[part]) + full_t'(odd[part]);
    end
  end

endmodule
