// Register port, configuration side

module bru_reg_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT_ACK = 2'd1,
    WAIT_RELEASE = 2'd2
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        start;

  assign reg_ack = ack_q & ~cfg_rst;
  assign reg_rdata = rdata_q;
  assign request = request_q;

  // Register the host inputs
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  bru_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // Run the four-phase handshake
  // The idle state also waits for the acknowledge of an access cut off by a reset to fall,
  // so that it is never taken for the next access.
  assign start = (state_q == IDLE) & req_q & ~acknowledge_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            request_q <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!req_q && !acknowledge_sync) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access for the compute side
  // These registers have no reset, so a reset here cannot change a bus that the compute side may be sampling.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_write <= write_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

  // Copy the read data on the first synchronized acknowledge
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      rdata_q <= '0;
    end else if (state_q == WAIT_ACK && acknowledge_sync) begin
      rdata_q <= read_data;
    end
  end

endmodule
