module pimc_fbank_ring #(
  parameter int ENTRIES = 8,
  parameter int IN_WIDTH = 20,
  parameter int WIDTH = 22
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                first,
  input  logic [1:0]                          exponent,
  input  logic signed [1:0][IN_WIDTH-1:0]     data,
  output logic                                busy,
  output logic signed [ENTRIES-1:0][1:0][WIDTH-1:0] entries
);

  typedef logic signed [WIDTH-1:0] sample_t;

  // four shifts per input, the head gets data * j^(k * exponent) for k = 0..3
  logic [1:0] count;
  logic       fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      fresh <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 2'd1;
      fresh <= first;
    end else if (busy) begin
      count <= count + 2'd1;
      if (count == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  logic       active;
  logic       clear;
  logic [1:0] turn;
  sample_t    term_real;
  sample_t    term_imag;
  sample_t    head_real;
  sample_t    head_imag;

  assign active = start || busy;
  assign clear = start ? first : fresh;
  assign turn = 2'((start ? 2'd0 : count) * exponent);

  always_comb begin
    case (turn)
      2'd0: begin
        term_real = WIDTH'(signed'(data[0]));
        term_imag = WIDTH'(signed'(data[1]));
      end
      2'd1: begin
        term_real = -WIDTH'(signed'(data[1]));
        term_imag = WIDTH'(signed'(data[0]));
      end
      2'd2: begin
        term_real = -WIDTH'(signed'(data[0]));
        term_imag = -WIDTH'(signed'(data[1]));
      end
      default: begin
        term_real = WIDTH'(signed'(data[1]));
        term_imag = -WIDTH'(signed'(data[0]));
      end
    endcase
    head_real = clear ? sample_t'(0) : entries[0][0];
    head_imag = clear ? sample_t'(0) : entries[0][1];
  end

  logic ring_clk;

  pimc_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entries[i] <= entries[i + 1];
    end
    entries[ENTRIES-1][0] <= head_real + term_real;
    entries[ENTRIES-1][1] <= head_imag + term_imag;
  end

endmodule
