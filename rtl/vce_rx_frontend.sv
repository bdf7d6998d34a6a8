module vce_rx_frontend
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        link_hold,
  input  logic        test_mode,

  input  logic [31:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_ctrl,

  output logic        rx_rst_n,
  output logic        path_rst_n,
  output logic        activity,

  output logic        wr_en,
  output logic [34:0] wr_data
);

  // resets
  logic hold_in_n;

  vce_reset_sync u_rx_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n)
  );

  // the link hold is a core register, so shift mode masks it to keep the chain's reset steady
  assign hold_in_n = rst_in_n & (test_mode | ~link_hold);

  vce_reset_sync u_path_reset (
    .clk       (clk),
    .rst_in_n  (hold_in_n),
    .test_mode (test_mode),
    .rst_n     (path_rst_n)
  );

  // activity toggle
  logic phase;

  always_ff @(posedge clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      phase    <= 1'b0;
      activity <= 1'b0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        activity <= ~activity;
      end
    end
  end

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_ctrl;

  always_ff @(posedge clk or negedge path_rst_n) begin
    if (!path_rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_ctrl  <= '0;
    end else begin
      in_valid <= 1'b1;
      in_data  <= pcs_rx_data;
      in_ctrl  <= pcs_rx_ctrl;
    end
  end

  // word decode
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;
  logic       is_data;
  logic       is_set;
  logic       is_idle;
  logic       is_vc_rdy;
  logic       is_nos;
  logic       is_ols;
  logic       is_lr;
  logic       is_lrr;
  logic       is_sof;
  logic       is_eof;
  logic       is_sequence;
  logic [2:0] sof_code;
  logic       sof_known;
  logic [1:0] eof_code;
  logic       eof_known;
  logic       tag_ok;
  logic [2:0] word_seq;

  assign byte1 = in_data[15:8];
  assign byte2 = in_data[23:16];
  assign byte3 = in_data[31:24];

  assign is_data = in_ctrl == CTRL_DATA;
  assign is_set  = (in_ctrl == CTRL_SET) && (in_data[7:0] == K28_5);

  always_comb begin
    sof_known = 1'b1;
    case (byte2)
      8'h58:   sof_code = 3'd0;
      8'h55:   sof_code = 3'd1;
      8'h35:   sof_code = 3'd2;
      8'h56:   sof_code = 3'd3;
      8'h36:   sof_code = 3'd4;
      8'h57:   sof_code = 3'd5;
      8'h37:   sof_code = 3'd6;
      8'h17:   sof_code = 3'd7;
      default: begin
        sof_code  = 3'd0;
        sof_known = 1'b0;
      end
    endcase
  end

  always_comb begin
    eof_code  = EOF_N;
    eof_known = 1'b0;
    if (byte2 == byte3) begin
      if ((byte1 == 8'h95) || (byte1 == 8'hB5)) begin
        case (byte2)
          8'hD5: begin
            eof_code  = EOF_N;
            eof_known = 1'b1;
          end
          8'h75: begin
            eof_code  = EOF_T;
            eof_known = 1'b1;
          end
          8'hF5: begin
            eof_code  = EOF_A;
            eof_known = 1'b1;
          end
          default: begin
            eof_code  = EOF_N;
            eof_known = 1'b0;
          end
        endcase
      end else if (((byte1 == 8'h8A) || (byte1 == 8'hAA)) && (byte2 == 8'hD5)) begin
        eof_code  = EOF_NI;
        eof_known = 1'b1;
      end
    end
  end

  assign tag_ok = (byte3[7] == 1'b1) && (byte3[3] == 1'b0) && (byte3[2:0] == ~byte3[6:4]);

  assign is_idle   = is_set && (in_data[31:8] == WORD_IDLE[31:8]);
  assign is_vc_rdy = is_set && (byte1 == 8'hF5) && (byte2 == byte3) && (byte2[7:3] == 5'd0);
  assign is_nos    = is_set && (in_data[31:8] == WORD_NOS[31:8]);
  assign is_ols    = is_set && (in_data[31:8] == WORD_OLS[31:8]);
  assign is_lr     = is_set && (in_data[31:8] == WORD_LR[31:8]);
  assign is_lrr    = is_set && (in_data[31:8] == WORD_LRR[31:8]);
  assign is_sof    = is_set && (byte1 == 8'hB5) && sof_known;
  assign is_eof    = is_set && eof_known;

  assign is_sequence = is_nos || is_ols || is_lr || is_lrr;

  always_comb begin
    if (is_nos) begin
      word_seq = SEQ_NOS;
    end else if (is_ols) begin
      word_seq = SEQ_OLS;
    end else if (is_lr) begin
      word_seq = SEQ_LR;
    end else begin
      word_seq = SEQ_LRR;
    end
  end

  // sequence recognition
  logic       candidate_valid;
  logic [2:0] candidate;
  logic [1:0] repeat_count;
  logic       recognized_valid;
  logic [2:0] recognized;
  logic       candidate_valid_next;
  logic [2:0] candidate_next;
  logic [1:0] repeat_count_next;
  logic       recognized_valid_next;
  logic [2:0] recognized_next;
  logic       seq_report;

  always_comb begin
    candidate_valid_next  = 1'b0;
    candidate_next        = candidate;
    repeat_count_next     = 2'd0;
    recognized_valid_next = 1'b0;
    recognized_next       = recognized;
    seq_report            = 1'b0;
    if (is_idle) begin
      candidate_valid_next  = 1'b1;
      candidate_next        = SEQ_IDLE;
      repeat_count_next     = 2'd1;
      recognized_valid_next = 1'b1;
      recognized_next       = SEQ_IDLE;
      seq_report            = !(recognized_valid && (recognized == SEQ_IDLE));
    end else if (is_vc_rdy) begin
      recognized_valid_next = recognized_valid && (recognized == SEQ_IDLE);
    end else if (is_sequence) begin
      candidate_valid_next = 1'b1;
      candidate_next       = word_seq;
      if (candidate_valid && (candidate == word_seq)) begin
        repeat_count_next = (repeat_count == 2'd3) ? 2'd3 : repeat_count + 2'd1;
      end else begin
        repeat_count_next = 2'd1;
      end
      if (recognized_valid && (recognized == word_seq)) begin
        recognized_valid_next = 1'b1;
      end else if (repeat_count_next == 2'd3) begin
        recognized_valid_next = 1'b1;
        recognized_next       = word_seq;
        seq_report            = 1'b1;
      end
    end
  end

  // frame state and crc
  logic        frame_open;
  logic [31:0] crc;
  logic [31:0] crc_update;
  logic        frame_open_next;
  logic        cut;
  logic        entry_valid;
  logic [34:0] entry;

  assign crc_update = crc32_word(crc, in_data);

  always_comb begin
    frame_open_next = frame_open;
    cut             = 1'b0;
    entry_valid     = 1'b0;
    entry           = '0;
    if (is_data) begin
      entry_valid = 1'b1;
      entry       = {frame_open ? ENTRY_DATA : ENTRY_STRAY, in_data};
    end else if (is_sof) begin
      cut             = frame_open;
      frame_open_next = 1'b1;
      entry_valid     = 1'b1;
      entry           = {ENTRY_SOF, 25'd0, tag_ok, byte3[6:4], sof_code};
    end else if (is_eof) begin
      frame_open_next = 1'b0;
      entry_valid     = 1'b1;
      if (frame_open) begin
        entry = {ENTRY_EOF, 29'd0, crc == CRC_RESIDUE, eof_code};
      end else begin
        entry = {ENTRY_STRAY, in_data};
      end
    end else if (is_vc_rdy) begin
      cut             = frame_open;
      frame_open_next = 1'b0;
      entry_valid     = 1'b1;
      entry           = {ENTRY_VC_RDY, run_step};
    end else if (is_idle || is_sequence) begin
      cut             = frame_open;
      frame_open_next = 1'b0;
      entry_valid     = seq_report;
      entry           = {ENTRY_SEQ, 29'd0, recognized_next};
    end else begin
      cut             = frame_open;
      frame_open_next = 1'b0;
      entry_valid     = !frame_open;
      entry           = {ENTRY_STRAY, in_data};
    end
  end

  // entry queue
  // A cut gives a word two entries, so the second waits in the pending register until a word
  // without an entry. A cut while it waits finds the pending entry in the frame being cut. A data
  // word then carries the cut in its own entry, so the frame keeps its last word, and a start of
  // frame carries it as a flag (bit 7), so the frame still returns its credit.
  // VC_RDY received in a row make one entry, with a 4-bit count for each channel, which grows in
  // the pending register and is written when the run ends or a count would pass 15. With IDLE kept
  // recognized across them, a gap of six ordered sets leaves the FIFO two words without an entry.
  logic        pending_valid;
  logic [34:0] pending;
  logic        pending_is_sof;
  logic        write_next;
  logic [34:0] write_data_next;
  logic        pending_valid_next;
  logic [34:0] pending_next;
  logic [34:0] cut_entry;
  logic [34:0] pending_cut;
  logic [34:0] first_entry;
  logic        first_valid;
  logic        second_valid;
  logic        word_cut;
  logic        run_grow;
  logic [31:0] run_step;

  assign cut_entry   = {ENTRY_CUT, 32'd0};
  assign pending_cut = pending_is_sof ? {pending[34:8], 1'b1, pending[6:0]}
                     : ((pending[34:32] == ENTRY_DATA) ? {ENTRY_CUT_DATA, pending[31:0]} : cut_entry);

  assign word_cut     = in_valid && cut;
  assign first_valid  = in_valid && (cut || entry_valid);
  assign second_valid = word_cut && entry_valid;
  assign first_entry  = cut ? cut_entry : entry;
  assign run_step     = 32'd1 << {byte2[2:0], 2'b00};
  assign run_grow     = in_valid && is_vc_rdy && pending_valid && (pending[34:32] == ENTRY_VC_RDY)
                     && (pending[{byte2[2:0], 2'b00} +: 4] != 4'd15);

  always_comb begin
    write_next         = 1'b0;
    write_data_next    = pending;
    pending_valid_next = 1'b0;
    pending_next       = pending;
    if (run_grow) begin
      pending_valid_next = 1'b1;
      pending_next       = {ENTRY_VC_RDY, pending[31:0] + run_step};
    end else if (!pending_valid) begin
      write_next      = first_valid && !(is_vc_rdy && !cut);
      write_data_next = first_entry;
      if (second_valid || (in_valid && is_vc_rdy && !cut)) begin
        pending_valid_next = 1'b1;
        pending_next       = entry;
      end
    end else if (!word_cut) begin
      write_next      = 1'b1;
      write_data_next = pending;
      if (first_valid) begin
        pending_valid_next = 1'b1;
        pending_next       = first_entry;
      end
    end else begin
      write_next      = 1'b1;
      write_data_next = pending_cut;
      if (entry_valid) begin
        pending_valid_next = 1'b1;
        pending_next       = entry;
      end
    end
  end

  always_ff @(posedge clk or negedge path_rst_n) begin
    if (!path_rst_n) begin
      candidate_valid  <= 1'b0;
      candidate        <= SEQ_IDLE;
      repeat_count     <= 2'd0;
      recognized_valid <= 1'b0;
      recognized       <= SEQ_IDLE;
      frame_open       <= 1'b0;
      crc              <= CRC_INIT;
      pending_valid    <= 1'b0;
      pending          <= '0;
      pending_is_sof   <= 1'b0;
      wr_en            <= 1'b0;
      wr_data          <= '0;
    end else begin
      if (in_valid) begin
        candidate_valid  <= candidate_valid_next;
        candidate        <= candidate_next;
        repeat_count     <= repeat_count_next;
        recognized_valid <= recognized_valid_next;
        recognized       <= recognized_next;
        frame_open       <= frame_open_next;
        if (is_sof) begin
          crc <= CRC_INIT;
        end else if (is_data && frame_open) begin
          crc <= crc_update;
        end
      end
      pending_valid  <= pending_valid_next;
      pending        <= pending_next;
      pending_is_sof <= pending_next[34:32] == ENTRY_SOF;
      wr_en          <= write_next;
      wr_data        <= write_data_next;
    end
  end

endmodule
