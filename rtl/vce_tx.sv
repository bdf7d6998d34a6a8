module vce_tx
  import vce_pkg::*;
(
  input  logic            clk,
  input  logic            clk_free,
  input  logic            rst_n,

  input  logic            xbar_in_valid,
  output logic            xbar_in_ready,
  input  logic [31:0]     xbar_in_data,
  input  logic            xbar_in_sof,
  input  logic            xbar_in_eof,
  input  logic            xbar_in_abort,
  input  logic [2:0]      xbar_in_vc,
  input  logic [2:0]      xbar_in_sof_code,
  input  logic [1:0]      xbar_in_eof_code,

  input  logic [2:0]      port_state,
  input  logic            link_active,
  input  logic            link_reset,
  input  logic            stop_pending,
  input  logic            force_ols,

  input  logic            credit_valid,
  input  logic [7:0][3:0] credit_count,
  input  logic [7:0]      ret_drop,
  input  logic [7:0]      ret_read,
  input  logic [7:0][5:0] cfg_tx_credit,

  output logic [31:0]     pcs_tx_data,
  output logic [3:0]      pcs_tx_ctrl,

  output logic            tx_idle,
  output logic [7:0][5:0] credit_now,
  output logic [7:0]      ev_tx_frame,
  output logic            ev_tx_underrun
);

  localparam int STORE_DEPTH = 4;

  typedef struct packed {
    logic [1:0]  eof_code;
    logic        aborted;
    logic        eof;
    logic [31:0] data;
  } store_entry_t;

  // crossbar input state
  logic       ready_q;
  logic       in_frame;
  logic       discard;
  logic       frame_pending;
  logic [2:0] frame_sof_code;
  logic [2:0] frame_vc;
  logic       accept;
  logic       sof_accept;
  logic       push;

  // store
  store_entry_t store [STORE_DEPTH];
  logic [1:0]   store_wr;
  logic [1:0]   store_rd;
  logic [2:0]   store_count;
  store_entry_t head;
  logic         store_empty;

  // link side state
  logic       link_frame;
  logic       eof_next;
  logic [1:0] eof_code_next;
  logic [2:0] gap;
  logic       active_last;

  // credits and owed returns
  logic [7:0][5:0] credit;
  logic [7:0][5:0] owed;
  logic [7:0]      owed_nonzero;
  logic            owed_any;
  logic [2:0]      owed_channel;
  logic [7:0]      credit_nonzero;

  assign head        = store[store_rd];
  assign store_empty = store_count == 3'd0;

  for (genvar c = 0; c < 8; c++) begin : g_flags
    assign owed_nonzero[c]   = owed[c] != 6'd0;
    assign credit_nonzero[c] = credit[c] != 6'd0;
  end

  assign owed_any = |owed_nonzero;

  always_comb begin
    owed_channel = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (owed_nonzero[c]) begin
        owed_channel = 3'(c);
      end
    end
  end

  // link word selection
  logic        start_ok;
  logic        place_sof;
  logic        place_eof;
  logic        pop;
  logic        underrun;
  logic        send_vc_rdy;
  logic        send_set;
  logic [35:0] word_next;
  logic [31:0] state_set;

  assign start_ok = frame_pending && ((store_count >= 3'd3) || !in_frame) && (gap >= 3'd6);

  always_comb begin
    case (port_state)
      PORT_LINK_FAILURE: state_set = WORD_NOS;
      PORT_LR_TRANSMIT:  state_set = WORD_LR;
      PORT_LR_RECEIVE:   state_set = WORD_LRR;
      PORT_LRR_RECEIVE:  state_set = WORD_IDLE;
      default:           state_set = WORD_OLS;
    endcase
  end

  always_comb begin
    place_sof   = 1'b0;
    place_eof   = 1'b0;
    pop         = 1'b0;
    underrun    = 1'b0;
    send_vc_rdy = 1'b0;
    send_set    = 1'b0;
    word_next   = {CTRL_SET, WORD_IDLE};
    if (link_frame) begin
      if (eof_next) begin
        place_eof = 1'b1;
        word_next = {CTRL_SET, eof_word(eof_code_next)};
      end else if (!store_empty) begin
        pop       = 1'b1;
        word_next = {CTRL_DATA, head.data};
      end else begin
        place_eof = 1'b1;
        underrun  = 1'b1;
        word_next = {CTRL_SET, eof_word(EOF_A)};
      end
    end else if (start_ok) begin
      place_sof = 1'b1;
      word_next = {CTRL_SET, sof_word(frame_sof_code, frame_vc)};
    end else if (!link_active) begin
      send_set  = 1'b1;
      word_next = {CTRL_SET, state_set};
    end else if (owed_any) begin
      send_vc_rdy = 1'b1;
      word_next   = {CTRL_SET, vc_rdy_word(owed_channel)};
    end else begin
      send_set  = 1'b1;
      word_next = {CTRL_SET, WORD_IDLE};
    end
  end

  // crossbar handshake
  logic can_start;
  logic ready_next;

  assign accept     = xbar_in_valid && ready_q;
  assign sof_accept = accept && !in_frame;
  assign push       = accept && !discard && !underrun;

  assign can_start = link_active && active_last && !stop_pending && !frame_pending && !link_frame &&
                     store_empty && (gap >= 3'd2) && !owed_any;

  always_comb begin
    if (in_frame || accept) begin
      ready_next = !(accept && xbar_in_eof);
    end else begin
      ready_next = xbar_in_valid && xbar_in_sof && credit_nonzero[xbar_in_vc] && can_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      in_frame       <= 1'b0;
      discard        <= 1'b0;
      frame_pending  <= 1'b0;
      frame_sof_code <= 3'd0;
      frame_vc       <= 3'd0;
    end else begin
      ready_q <= ready_next;
      if (accept) begin
        in_frame <= !xbar_in_eof;
      end
      if (underrun) begin
        discard <= in_frame && !(accept && xbar_in_eof);
      end else if (accept && xbar_in_eof) begin
        discard <= 1'b0;
      end
      if (sof_accept) begin
        frame_pending  <= 1'b1;
        frame_sof_code <= xbar_in_sof_code;
        frame_vc       <= xbar_in_vc;
      end else if (place_sof) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_wr    <= 2'd0;
      store_rd    <= 2'd0;
      store_count <= 3'd0;
    end else begin
      if (push) begin
        store_wr <= store_wr + 2'd1;
      end
      if (pop) begin
        store_rd <= store_rd + 2'd1;
      end
      store_count <= store_count + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store[i] <= '0;
      end else if (push && (store_wr == i)) begin
        store[i] <= '{eof_code: xbar_in_eof_code, aborted: xbar_in_abort, eof: xbar_in_eof, data: xbar_in_data};
      end
    end
  end

  // link side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_frame     <= 1'b0;
      eof_next       <= 1'b0;
      eof_code_next  <= EOF_N;
      gap            <= 3'd0;
      active_last    <= 1'b0;
      ev_tx_frame    <= 8'd0;
      ev_tx_underrun <= 1'b0;
    end else begin
      active_last <= link_active;
      if (place_sof) begin
        link_frame <= 1'b1;
      end else if (place_eof) begin
        link_frame <= 1'b0;
      end
      if (pop && head.eof) begin
        eof_next      <= 1'b1;
        eof_code_next <= head.aborted ? EOF_A : head.eof_code;
      end else if (place_eof) begin
        eof_next <= 1'b0;
      end
      if (place_eof || (link_active && !active_last)) begin
        gap <= 3'd0;
      end else if ((send_set || send_vc_rdy) && (gap != 3'd7)) begin
        gap <= gap + 3'd1;
      end
      for (int c = 0; c < 8; c++) begin
        ev_tx_frame[c] <= place_sof && (frame_vc == 3'(c));
      end
      ev_tx_underrun <= underrun;
    end
  end

  // credit and owed counters, the link reset reload taking priority
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [3:0] credit_up;
    logic       credit_down;
    logic [6:0] credit_sum;
    logic [1:0] owed_add;
    logic       owed_sub;
    logic [6:0] owed_sum;

    assign credit_up   = credit_valid ? credit_count[c] : 4'd0;
    assign credit_down = sof_accept && (xbar_in_vc == c);
    assign credit_sum  = {1'b0, credit[c]} + {3'd0, credit_up} - {6'd0, credit_down};
    assign owed_add    = {1'b0, ret_drop[c]} + {1'b0, ret_read[c]};
    assign owed_sub    = send_vc_rdy && (owed_channel == c);
    assign owed_sum    = {1'b0, owed[c]} + {5'd0, owed_add} - {6'd0, owed_sub};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[c] <= 6'd0;
        owed[c]   <= 6'd0;
      end else if (link_reset) begin
        credit[c] <= cfg_tx_credit[c];
        owed[c]   <= 6'd0;
      end else begin
        credit[c] <= credit_sum[6] ? 6'd63 : credit_sum[5:0];
        owed[c] <= owed_sum[6] ? 6'd63 : owed_sum[5:0];
      end
    end
  end

  assign credit_now    = credit;
  assign xbar_in_ready = ready_q;
  assign tx_idle       = !in_frame && !frame_pending && !link_frame && store_empty && !ready_q && !discard;

  // pcs transmit register on the free-running clock
  logic [35:0] pcs_word;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pcs_word <= {CTRL_SET, WORD_NOS};
    end else if (force_ols) begin
      pcs_word <= {CTRL_SET, WORD_OLS};
    end else begin
      pcs_word <= word_next;
    end
  end

  assign pcs_tx_data = pcs_word[31:0];
  assign pcs_tx_ctrl = pcs_word[35:32];

endmodule
