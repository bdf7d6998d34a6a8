module vce_clock_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic stop_req,
  input  logic xbar_out_idle,
  input  logic tx_idle,
  input  logic rx_open,
  input  logic reg_busy,
  input  logic rx_hold,

  output logic gclk,
  output logic stop_pending,
  output logic stop_hold,
  output logic force_ols,
  output logic link_hold,
  output logic stop_ack,
  output logic core_available,
  output logic core_running
);

  typedef enum logic [2:0] {
    STOP_RUN       = 3'd0,
    STOP_PENDING   = 3'd1,
    STOP_HOLD      = 3'd2,
    STOP_LINK_DOWN = 3'd3,
    STOP_FORCE     = 3'd4,
    STOP_GATED     = 3'd5,
    STOP_RESTART   = 3'd6
  } stop_state_t;

  logic        stop_sync;
  logic        grant;
  logic        gate_enable;
  stop_state_t state;
  stop_state_t state_next;

  vce_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_sync)
  );

  assign grant = xbar_out_idle && tx_idle && !rx_open && !reg_busy;

  // offline sequence: hold, link down, forced OLS, gate closed, acknowledge
  always_comb begin
    state_next = state;
    case (state)
      STOP_RUN: begin
        if (stop_sync) begin
          state_next = STOP_PENDING;
        end
      end
      STOP_PENDING: begin
        if (!stop_sync) begin
          state_next = STOP_RUN;
        end else if (grant) begin
          state_next = STOP_HOLD;
        end
      end
      STOP_HOLD: begin
        state_next = STOP_LINK_DOWN;
      end
      STOP_LINK_DOWN: begin
        state_next = STOP_FORCE;
      end
      STOP_FORCE: begin
        state_next = STOP_GATED;
      end
      STOP_GATED: begin
        if (!stop_sync) begin
          state_next = STOP_RESTART;
        end
      end
      default: begin
        state_next = STOP_RUN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STOP_RUN;
      stop_pending   <= 1'b0;
      stop_hold      <= 1'b0;
      force_ols      <= 1'b0;
      gate_enable    <= 1'b1;
      stop_ack       <= 1'b0;
      link_hold      <= 1'b1;
      core_available <= 1'b0;
      core_running   <= 1'b0;
    end else begin
      state          <= state_next;
      stop_pending   <= state_next != STOP_RUN;
      stop_hold      <= (state_next == STOP_HOLD) || (state_next == STOP_LINK_DOWN) ||
                        (state_next == STOP_FORCE) || (state_next == STOP_GATED);
      force_ols      <= (state_next == STOP_FORCE) || (state_next == STOP_GATED);
      gate_enable    <= state_next != STOP_GATED;
      stop_ack       <= (state == STOP_GATED) && (state_next == STOP_GATED);
      link_hold      <= rx_hold || stop_hold;
      core_available <= (state_next == STOP_RUN) || (state_next == STOP_RESTART);
      core_running   <= 1'b1;
    end
  end

  // root gate, held open in scan and test mode
  vce_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en || test_mode),
    .gclk        (gclk)
  );

endmodule
