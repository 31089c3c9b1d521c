// Register port, compute side

module bru_reg_clk (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic        hold_write,
  input  logic [7:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    ACCESS = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t state_q;
  logic   request_sync;
  logic   start;

  bru_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  assign start = (state_q == IDLE) & request_sync;

  // Sequence one access per request
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= start;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          acknowledge <= 1'b1;
          state_q <= DONE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held bus once the request is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Hold the read data for the configuration side
  // This register has no reset, so a reset here cannot change data that the configuration side may be copying.
  always_ff @(posedge clk) begin
    if (state_q == ACCESS) begin
      read_data <= access_rdata;
    end
  end

endmodule
