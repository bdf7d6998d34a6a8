module vce_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        core_available,
  input  logic        core_running,

  output logic        req_level,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    PORT_IDLE   = 3'd0,
    PORT_SETTLE = 3'd1,
    PORT_CHECK  = 3'd2,
    PORT_WAIT   = 3'd3,
    PORT_DONE   = 3'd4
  } port_state_t;

  logic        ack_sync;
  logic        available_sync;
  logic        running_sync;
  port_state_t state;

  vce_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  vce_sync u_available_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_available),
    .q     (available_sync)
  );

  vce_sync u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (running_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= PORT_IDLE;
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        // two cycles pass before the decision, so that the synchronized levels were taken after
        // the request rose, also when reg_clk has just resumed or the port has just left reset
        PORT_IDLE: begin
          if (reg_req) begin
            state <= PORT_SETTLE;
          end
        end
        PORT_SETTLE: begin
          state <= reg_req ? PORT_CHECK : PORT_IDLE;
        end
        PORT_CHECK: begin
          if (!reg_req) begin
            state <= PORT_IDLE;
          end else if (!ack_sync) begin
            if (available_sync) begin
              req_level <= 1'b1;
              state     <= PORT_WAIT;
            end else begin
              reg_ack   <= 1'b1;
              reg_err   <= 1'b1;
              reg_rdata <= 32'd0;
              state     <= PORT_DONE;
            end
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            req_level <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= ack_err;
            reg_rdata <= ack_err ? 32'd0 : ack_rdata;
            state     <= PORT_DONE;
          end else if (!running_sync) begin
            req_level <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b1;
            reg_rdata <= 32'd0;
            state     <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields have no reset: a reg reset in mid-access must leave them steady while
  // the core side may still be taking them.
  always_ff @(posedge clk) begin
    if ((state == PORT_CHECK) && reg_req && !ack_sync && available_sync) begin
      req_we    <= reg_we;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

endmodule
