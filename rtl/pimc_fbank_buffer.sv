module pimc_fbank_buffer #(
  parameter int IN_WIDTH = 22,
  parameter int WIDTH = 22
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   load,
  input  logic signed [3:0][3:0][1:0][IN_WIDTH-1:0] load_data,
  input  logic                                   write,
  input  logic [1:0]                             write_row,
  input  logic [1:0]                             write_col,
  input  logic signed [1:0][WIDTH-1:0]           write_data,
  input  logic [1:0]                             read_row,
  input  logic [1:0]                             read_col,
  output logic signed [1:0][WIDTH-1:0]           read_data,
  input  logic                                   column_valid,
  input  logic [1:0]                             column,
  input  logic [1:0]                             band,
  output logic                                   out_valid,
  output logic signed [1:0][WIDTH+1:0]           out_data
);

  typedef logic signed [WIDTH:0] half_t;
  typedef logic signed [WIDTH+1:0] full_t;

  // entry [row][col]; only rows and columns 1..3 take rotated values
  logic signed [3:0][3:0][1:0][WIDTH-1:0] entry;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col
      logic hit;
      logic entry_clk;
      logic [1:0][WIDTH-1:0] value;

      assign hit = write && (int'(write_row) == r) && (int'(write_col) == c) && (r != 0) && (c != 0);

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

  assign read_data = entry[read_row][read_col];

  // column of the band, then pairs 0,2 and 1,3 with the sign of (-1)^q
  logic signed [3:0][1:0][WIDTH-1:0] picked;
  logic [1:0]                        picked_band;
  logic                              picked_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      picked[p] <= entry[p][column];
    end
    picked_band <= band;
  end

  half_t      even_real;
  half_t      even_imag;
  half_t      odd_real;
  half_t      odd_imag;
  logic [1:0] level_band;
  logic       level_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      picked_valid <= column_valid;
      level_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_band <= picked_band;
    if (picked_band[0]) begin
      even_real <= half_t'(signed'(picked[0][0])) - half_t'(signed'(picked[2][0]));
      even_imag <= half_t'(signed'(picked[0][1])) - half_t'(signed'(picked[2][1]));
      odd_real <= half_t'(signed'(picked[1][0])) - half_t'(signed'(picked[3][0]));
      odd_imag <= half_t'(signed'(picked[1][1])) - half_t'(signed'(picked[3][1]));
    end else begin
      even_real <= half_t'(signed'(picked[0][0])) + half_t'(signed'(picked[2][0]));
      even_imag <= half_t'(signed'(picked[0][1])) + half_t'(signed'(picked[2][1]));
      odd_real <= half_t'(signed'(picked[1][0])) + half_t'(signed'(picked[3][0]));
      odd_imag <= half_t'(signed'(picked[1][1])) + half_t'(signed'(picked[3][1]));
    end
  end

  // second level: even + j^q odd
  assign out_valid = level_valid;

  always_comb begin
    case (level_band)
      2'd0: begin
        out_data[0] = full_t'(even_real) + full_t'(odd_real);
        out_data[1] = full_t'(even_imag) + full_t'(odd_imag);
      end
      2'd1: begin
        out_data[0] = full_t'(even_real) - full_t'(odd_imag);
        out_data[1] = full_t'(even_imag) + full_t'(odd_real);
      end
      2'd2: begin
        out_data[0] = full_t'(even_real) - full_t'(odd_real);
        out_data[1] = full_t'(even_imag) - full_t'(odd_imag);
      end
      default: begin
        out_data[0] = full_t'(even_real) + full_t'(odd_imag);
        out_data[1] = full_t'(even_imag) - full_t'(odd_real);
      end
    endcase
  end

endmodule
