module pimc_slice_leading #(
  parameter int WIDTH = 32,
  parameter int POSITION_WIDTH = 5
) (
  input  logic [WIDTH-1:0]          value,
  output logic [POSITION_WIDTH-1:0] position
);

  // index of the highest set bit, 0 for a zero value, as a balanced tree
  localparam int SIZE = 1 << POSITION_WIDTH;

  logic [SIZE-1:0] padded;

  assign padded = SIZE'(value);

  always_comb begin
    logic [SIZE-1:0]           found;
    logic [POSITION_WIDTH-1:0] index [SIZE];
    for (int i = 0; i < SIZE; i++) begin
      found[i] = padded[i];
      index[i] = '0;
    end
    for (int level = 0; level < POSITION_WIDTH; level++) begin
      for (int i = 0; i < (SIZE >> (level + 1)); i++) begin
        if (found[2*i+1]) begin
          index[i] = index[2*i+1] | POSITION_WIDTH'(1 << level);
        end else begin
          index[i] = index[2*i];
        end
        found[i] = found[2*i+1] | found[2*i];
      end
    end
    position = index[0];
  end

endmodule
