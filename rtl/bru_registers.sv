// Configuration and status registers

module bru_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic [2:0]  slot_state [4],
  input  logic [2:0]  outstanding,
  input  logic        error_tag,
  input  logic        error_reserved,
  input  logic        step_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_STEPS = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH = 8'h04;

  logic [2:0]  error_q;
  logic [31:0] steps_q;
  logic [31:0] scratch_q;
  logic [31:0] status;
  logic        mapped;
  logic [2:0]  error_set;
  logic [2:0]  error_clear;

  // Assemble the status word
  assign status = {13'd0, outstanding,
                   1'b0, slot_state[3], 1'b0, slot_state[2], 1'b0, slot_state[1], 1'b0, slot_state[0]};

  // Decode the read
  always_comb begin
    mapped = 1'b1;
    case (access_addr)
      ADDR_ID: access_rdata = bru_pkg::ID_VALUE;
      ADDR_STATUS: access_rdata = status;
      ADDR_ERROR: access_rdata = {29'd0, error_q};
      ADDR_STEPS: access_rdata = steps_q;
      ADDR_SCRATCH: access_rdata = scratch_q;
      default: begin
        access_rdata = '0;
        mapped = 1'b0;
      end
    endcase
  end

  // Collect error events
  // A new event is kept even when the same write clears its bit.
  assign error_set = {access & ~mapped, error_reserved, error_tag};
  assign error_clear = (access && access_write && access_addr == ADDR_ERROR) ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // Count completed steps
  always_ff @(posedge clk) begin
    if (rst) begin
      steps_q <= '0;
    end else if (step_done) begin
      steps_q <= steps_q + 32'd1;
    end
  end

  // Write the scratch register
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_q <= '0;
    end else if (access && access_write && access_addr == ADDR_SCRATCH) begin
      scratch_q <= access_wdata;
    end
  end

endmodule
