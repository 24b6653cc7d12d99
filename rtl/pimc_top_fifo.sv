module pimc_top_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             filled,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign filled = count != '0;
  assign head_data = entry[read_index];

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == (INDEX_WIDTH+1)'(DEPTH)));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !pop || filled);

endmodule
