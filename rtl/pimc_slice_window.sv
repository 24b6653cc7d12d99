module pimc_slice_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        clear,

  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [45:0] write_data,
  output logic        ack,
  output logic [45:0] read_data,

  input  logic        busy,
  output logic        weight_request,
  output logic [4:0]  weight_address,
  input  logic        weight_grant,
  input  logic [45:0] weight_data,
  output logic        weight_write,
  output logic [4:0]  weight_write_address,
  output logic [45:0] weight_write_data,

  input  logic        complete,
  input  logic [1:0]  complete_band
);

  localparam int LAST_WRITE = 91;

  // counters
  logic [31:0] update_count;
  logic [15:0] update_cycles_max;
  logic [15:0] refresh_cycles_max;
  logic [16:0] age [4];
  logic        seen [4];
  logic [16:0] refresh;

  assign refresh = age[complete_band] - 17'(LAST_WRITE - 1);

  always_ff @(posedge clk) begin
    if (reset || restart || clear) begin
      update_count <= '0;
      update_cycles_max <= '0;
      refresh_cycles_max <= '0;
      for (int b = 0; b < 4; b++) begin
        seen[b] <= 1'b0;
        age[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (age[b] != '1) begin
          age[b] <= age[b] + 17'd1;
        end
      end
      if (complete) begin
        update_count <= update_count + 32'd1;
        if (update_cycles_max < 16'(LAST_WRITE)) begin
          update_cycles_max <= 16'(LAST_WRITE);
        end
        if (seen[complete_band]) begin
          if (refresh > 17'hffff) begin
            refresh_cycles_max <= 16'hffff;
          end else if (refresh[15:0] > refresh_cycles_max) begin
            refresh_cycles_max <= refresh[15:0];
          end
        end
        seen[complete_band] <= 1'b1;
        age[complete_band] <= 17'(LAST_WRITE);
      end
    end
  end

  // requests: counters at once, weight reads at the lowest priority, writes once no update is in flight
  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic [2:0] read_pipe;

  assign weight_request = (state == READ);
  assign weight_address = address[4:0];
  assign weight_write = (state == IDLE) && request && write && !address[5] && !busy;
  assign weight_write_address = address[4:0];
  assign weight_write_data = write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack <= 1'b0;
      read_pipe <= '0;
    end else begin
      ack <= 1'b0;
      read_pipe <= {read_pipe[1:0], 1'b0};
      case (state)
        IDLE: begin
          if (request) begin
            if (address[5]) begin
              ack <= 1'b1;
              state <= DONE;
            end else if (write) begin
              if (!busy) begin
                ack <= 1'b1;
                state <= DONE;
              end
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (weight_grant) begin
            read_pipe <= 3'b001;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (read_pipe[2]) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request && address[5]) begin
      case (address)
        6'd32: read_data <= 46'(update_count);
        6'd33: read_data <= 46'(update_cycles_max);
        6'd34: read_data <= 46'(refresh_cycles_max);
        default: read_data <= '0;
      endcase
    end else if (state == IDLE && request && write) begin
      read_data <= '0;
    end else if (state == WAIT && read_pipe[2]) begin
      read_data <= weight_data;
    end
  end

endmodule
