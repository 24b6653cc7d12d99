module pimc_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_sync;

  pimc_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk     (apb_pclk),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // A request opens only when the acknowledge of the previous one has fallen, so a
  // request abandoned by an APB reset is never answered by a late acknowledge.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && apb_penable && !ack_sync) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata <= ack_rdata;
            state <= DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields, held while the request is open
  always_ff @(posedge apb_pclk) begin
    if (state == IDLE && apb_psel && apb_penable && !ack_sync) begin
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

endmodule
