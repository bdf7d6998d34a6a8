module vce_link_monitor
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rx_rst_n,
  input  logic        activity,
  input  logic        ptrs_zero,
  output logic        rx_hold,

  input  logic        fifo_valid,
  input  logic [2:0]  fifo_type,
  input  logic [31:0] fifo_data,

  input  logic        tag_fail,
  input  logic        cfg_enable,
  input  logic        cfg_link_reset,
  input  logic        stop_hold,

  output logic [2:0]  port_state,
  output logic        link_active,
  output logic        link_reset,
  output logic        link_up,
  output logic        rx_lost,
  output logic        rx_in_sync,

  output logic        credit_valid,
  output logic [7:0][3:0] credit_count,

  output logic        ev_loss_of_sync
);

  // rx reset bridge and activity synchronizer
  logic rx_up;
  logic activity_sync;

  vce_reset_sync u_rx_bridge (
    .clk       (clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_up)
  );

  vce_sync u_activity_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (activity),
    .q     (activity_sync)
  );

  // activity check
  logic       activity_last;
  logic       change;
  logic [3:0] quiet_count;
  logic [1:0] window_count;
  logic       window_change;
  logic [4:0] good_windows;
  logic       window_end;
  logic       window_good;
  logic       quiet;
  logic       loss;
  logic       regain;

  assign change      = activity_sync ^ activity_last;
  assign quiet       = quiet_count == 4'd8;
  assign window_end  = window_count == 2'd3;
  assign window_good = window_change || change;
  assign loss        = quiet || !rx_up || stop_hold || !cfg_enable;
  assign regain      = (good_windows == 5'd16) && rx_up && ptrs_zero && !stop_hold && cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_last   <= 1'b0;
      quiet_count     <= 4'd0;
      window_count    <= 2'd0;
      window_change   <= 1'b0;
      good_windows    <= 5'd0;
      rx_in_sync      <= 1'b0;
      rx_lost         <= 1'b1;
      ev_loss_of_sync <= 1'b0;
    end else begin
      activity_last <= activity_sync;

      if (change) begin
        quiet_count <= 4'd0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 4'd1;
      end

      window_count <= window_count + 2'd1;
      if (window_end) begin
        window_change <= 1'b0;
      end else begin
        window_change <= window_good;
      end

      if (!rx_up || stop_hold || !cfg_enable || (window_end && !window_good)) begin
        good_windows <= 5'd0;
      end else if (window_end && (good_windows != 5'd16)) begin
        good_windows <= good_windows + 5'd1;
      end

      ev_loss_of_sync <= 1'b0;
      if (rx_in_sync && loss) begin
        rx_in_sync      <= 1'b0;
        ev_loss_of_sync <= !stop_hold && cfg_enable;
      end else if (!rx_in_sync && regain) begin
        rx_in_sync <= 1'b1;
      end

      // one cycle after the hold, so that the last entry read before it is delivered first
      rx_lost <= !rx_in_sync;
    end
  end

  assign rx_hold = !rx_in_sync;

  // received sequences
  logic seq_valid;
  logic got_idle;
  logic got_lr;
  logic got_lrr;
  logic got_nos;
  logic got_ols;
  logic got_lost;

  assign seq_valid = fifo_valid && (fifo_type == ENTRY_SEQ);
  assign got_idle  = seq_valid && (fifo_data[2:0] == SEQ_IDLE);
  assign got_lr    = seq_valid && (fifo_data[2:0] == SEQ_LR);
  assign got_lrr   = seq_valid && (fifo_data[2:0] == SEQ_LRR);
  assign got_nos   = seq_valid && (fifo_data[2:0] == SEQ_NOS);
  assign got_ols   = seq_valid && (fifo_data[2:0] == SEQ_OLS);
  assign got_lost  = fifo_valid && (fifo_type == ENTRY_CUT) && fifo_data[0];

  // port state, first matching row of the transition table
  port_state_t state;
  port_state_t state_next;

  logic offline_or_failure;

  assign offline_or_failure = (state == PORT_OFFLINE) || (state == PORT_LINK_FAILURE);

  always_comb begin
    state_next = state;
    if (stop_hold || !cfg_enable) begin
      state_next = PORT_OFFLINE;
    end else if ((state != PORT_OFFLINE) && !rx_in_sync) begin
      state_next = PORT_LINK_FAILURE;
    end else if (offline_or_failure && rx_in_sync) begin
      state_next = PORT_LR_TRANSMIT;
    end else if (!offline_or_failure && got_nos) begin
      state_next = PORT_NOS_RECEIVED;
    end else if (got_ols && ((state == PORT_NOS_RECEIVED) || (state == PORT_LR_RECEIVE) || (state == PORT_LRR_RECEIVE) || (state == PORT_ACTIVE))) begin
      state_next = PORT_LR_TRANSMIT;
    end else if (!offline_or_failure && got_lr && (state != PORT_LR_RECEIVE)) begin
      state_next = PORT_LR_RECEIVE;
    end else if ((state == PORT_ACTIVE) && (cfg_link_reset || tag_fail || got_lost)) begin
      state_next = PORT_LR_TRANSMIT;
    end else if (got_lrr && ((state == PORT_LR_TRANSMIT) || (state == PORT_LR_RECEIVE))) begin
      state_next = PORT_LRR_RECEIVE;
    end else if (got_idle && ((state == PORT_LR_RECEIVE) || (state == PORT_LRR_RECEIVE))) begin
      state_next = PORT_ACTIVE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= PORT_OFFLINE;
      link_up    <= 1'b0;
      link_reset <= 1'b0;
    end else begin
      state      <= state_next;
      link_up    <= state_next == PORT_ACTIVE;
      link_reset <= (state_next != state) && ((state_next == PORT_LR_TRANSMIT) || (state_next == PORT_LR_RECEIVE));
    end
  end

  // a VC_RDY entry adds its counts to the credits in the cycle that it leaves the fifo
  assign credit_valid = fifo_valid && (fifo_type == ENTRY_VC_RDY) && (state == PORT_ACTIVE);
  assign credit_count = fifo_data;

  assign port_state  = state;
  assign link_active = link_up;

endmodule
