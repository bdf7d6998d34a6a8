module vce_classifier
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [2:0]  fifo_type,
  input  logic [31:0] fifo_data,

  input  logic        link_active,
  input  logic        link_reset,
  input  logic        rx_lost,
  input  logic        stop_pending,
  input  logic [9:0]  cfg_frame_words,
  input  logic [2:0]  cfg_lp_channel,

  input  logic        cmap_req,
  input  logic        cmap_we,
  input  logic [7:0]  cmap_addr,
  input  logic [15:0] cmap_wdata,
  output logic        cmap_done,
  output logic [15:0] cmap_rdata,
  output logic        cmap_busy,

  output logic        sd_lookup,
  output logic [23:0] sd_lookup_did,
  input  logic        sd_hit,
  output logic        sd_count_up,

  input  logic [7:0]  region_full,
  input  logic        reserve_full,
  input  logic        open_valid,

  output logic        wr_word,
  output logic        wr_first,
  output logic [31:0] wr_data,
  output logic [2:0]  wr_channel,
  output logic [2:0]  wr_vc,
  output logic [7:0]  wr_route,
  output logic [2:0]  wr_sof_code,
  output logic        wr_redirect,
  output logic        wr_close,
  output logic        wr_bad,
  output logic [1:0]  wr_eof_code,

  output logic        tag_fail,
  output logic [7:0]  ret_drop,
  output logic        rx_open,
  output logic        ev_crc_error,
  output logic        ev_format_error,
  output logic        ev_drop_unmapped,
  output logic        ev_drop_mismatch,
  output logic        ev_drop_reserve,
  output logic        ev_drop_overrun,
  output logic        ev_drop_inactive
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_WAIT,
    FRAME_STORE,
    FRAME_DISCARD
  } frame_state_t;

  // fifo entry register, with a cut entry made on the rise of rx_lost and after a data word that
  // carries a cut, which the fifo follows with a cycle without an entry
  logic        a_valid;
  logic [2:0]  a_type;
  logic [31:0] a_data;
  logic        lost_seen;
  logic        lost_pending;
  logic        lost_rise;
  logic        cut_owed;
  logic        inject;
  logic        fifo_keep;

  assign lost_rise = rx_lost && !lost_seen;
  assign inject    = (lost_rise || lost_pending || cut_owed) && !fifo_valid;
  assign fifo_keep = fifo_valid && (fifo_type inside {ENTRY_DATA, ENTRY_SOF, ENTRY_EOF, ENTRY_CUT, ENTRY_STRAY,
                                                      ENTRY_CUT_DATA});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_seen    <= 1'b0;
      lost_pending <= 1'b0;
      cut_owed     <= 1'b0;
      a_valid      <= 1'b0;
      a_type       <= '0;
      a_data       <= '0;
    end else begin
      lost_seen    <= rx_lost;
      lost_pending <= (lost_rise || lost_pending) && fifo_valid;
      cut_owed     <= fifo_valid && (fifo_type == ENTRY_CUT_DATA);
      a_valid      <= fifo_keep || inject;
      a_type       <= !fifo_keep ? ENTRY_CUT : ((fifo_type == ENTRY_CUT_DATA) ? ENTRY_DATA : fifo_type);
      a_data       <= {fifo_data[31:1], fifo_data[0] && fifo_keep};
    end
  end

  // start of frame rules known at the first stage
  logic a_sof;
  logic a_active;
  logic a_sof_pass;
  logic a_word0;
  logic expect_word0;

  assign a_sof      = a_valid && (a_type == ENTRY_SOF);
  assign a_active   = link_active && !link_reset;
  assign a_sof_pass = a_sof && a_data[6] && a_active && !stop_pending;
  assign a_word0    = a_valid && (a_type == ENTRY_DATA) && expect_word0;

  assign sd_lookup     = a_word0;
  assign sd_lookup_did = {a_data[15:8], a_data[23:16], a_data[31:24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_word0 <= 1'b0;
    end else if (link_reset) begin
      expect_word0 <= 1'b0;
    end else if (a_valid) begin
      expect_word0 <= a_sof_pass;
    end
  end

  // class map port: frame lookup first, then the clear, then register accesses
  logic        clearing;
  logic [7:0]  clear_addr;
  logic        access_pending;
  logic        access_go;
  logic        access_read;
  logic        map_enable;
  logic        map_write;
  logic [7:0]  map_addr;
  logic [15:0] map_wdata;
  logic [15:0] map_rdata;

  assign access_go = (access_pending || cmap_req) && !a_word0 && !clearing;

  always_comb begin
    map_enable = 1'b1;
    map_write  = 1'b0;
    map_addr   = a_data[15:8];
    map_wdata  = '0;
    if (a_word0) begin
      map_write = 1'b0;
    end else if (clearing) begin
      map_write = 1'b1;
      map_addr  = clear_addr;
    end else if (access_go) begin
      map_write = cmap_we;
      map_addr  = cmap_addr;
      map_wdata = cmap_wdata;
    end else begin
      map_enable = 1'b0;
    end
  end

  vce_sram_1p_256x16 u_class_map (
    .clk        (clk),
    .enable     (map_enable),
    .write_en   (map_write),
    .addr       (map_addr),
    .write_data (map_wdata),
    .read_data  (map_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing       <= 1'b1;
      clear_addr     <= '0;
      access_pending <= 1'b0;
      access_read    <= 1'b0;
      cmap_done      <= 1'b0;
      cmap_rdata     <= '0;
    end else begin
      if (clearing && !a_word0) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'hFF) begin
          clearing <= 1'b0;
        end
      end
      access_pending <= (access_pending || cmap_req) && !access_go;
      access_read    <= access_go;
      cmap_done      <= access_read;
      if (access_read) begin
        cmap_rdata <= map_rdata;
      end
    end
  end

  assign cmap_busy = clearing;

  // decision stage
  logic        b_valid;
  logic [2:0]  b_type;
  logic [31:0] b_data;
  logic        b_active;
  logic        b_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid  <= 1'b0;
      b_type   <= '0;
      b_data   <= '0;
      b_active <= 1'b0;
      b_stop   <= 1'b0;
    end else begin
      b_valid  <= a_valid;
      b_type   <= a_type;
      b_data   <= a_data;
      b_active <= a_active;
      b_stop   <= stop_pending;
    end
  end

  frame_state_t state;
  frame_state_t state_next;
  logic [2:0]   tag_channel;
  logic [2:0]   sof_code;
  logic [9:0]   words;

  logic       class_valid;
  logic [2:0] class_channel;
  logic       class_match;
  logic       redirect;
  logic       full;
  logic [7:0] channel_redirect;
  logic [7:0] channel_full;

  // terms for each possible class channel, so that only a select follows the class map output
  for (genvar c = 0; c < 8; c++) begin : g_channel
    assign channel_redirect[c] = sd_hit && (cfg_lp_channel != 3'(c));
    assign channel_full[c]     = channel_redirect[c] ? reserve_full : region_full[c];
  end

  assign class_valid   = map_rdata[11];
  assign class_channel = map_rdata[10:8];
  assign class_match   = (class_channel == tag_channel);
  assign redirect      = channel_redirect[class_channel];
  assign full          = channel_full[class_channel];

  logic       do_word;
  logic       do_first;
  logic       do_close;
  logic       do_bad;
  logic [1:0] do_eof_code;
  logic       do_return;
  logic       do_tag_fail;
  logic       do_crc;
  logic       do_format;
  logic       do_close_format;
  logic       do_unmapped;
  logic       do_mismatch;
  logic       do_reserve;
  logic       do_overrun;
  logic       do_inactive;
  logic       short_frame;
  logic       crc_bad;
  logic       eof_bad;
  logic       word_lost;

  logic [7:0] return_channel;
  logic       drop_return;
  logic [7:0] drop_channel;

  assign return_channel = 8'd1 << ((b_type == ENTRY_SOF) ? b_data[5:3] : tag_channel);
  assign short_frame    = (words < 10'd7);
  assign crc_bad     = !b_data[2];
  assign eof_bad     = (b_data[1:0] == EOF_NI) || (b_data[1:0] == EOF_A);
  assign word_lost   = b_data[3];

  always_comb begin
    state_next      = state;
    do_word         = 1'b0;
    do_first        = 1'b0;
    do_close        = 1'b0;
    do_bad          = 1'b1;
    do_eof_code     = EOF_A;
    do_return       = 1'b0;
    do_tag_fail     = 1'b0;
    do_crc          = 1'b0;
    do_format       = 1'b0;
    do_close_format = 1'b0;
    do_unmapped     = 1'b0;
    do_mismatch     = 1'b0;
    do_reserve      = 1'b0;
    do_overrun      = 1'b0;
    do_inactive     = 1'b0;

    if (b_valid) begin
      case (b_type)
        ENTRY_SOF: begin
          // close a frame left open if the cut entry before this sof was missed
          if (state == FRAME_STORE) begin
            do_close        = 1'b1;
            do_close_format = 1'b1;
          end
          if (!b_data[6]) begin
            do_tag_fail = 1'b1;
            do_format   = 1'b1;
            state_next  = FRAME_DISCARD;
          end else if (!b_active || b_stop) begin
            do_inactive = 1'b1;
            do_return   = b_active;
            state_next  = FRAME_DISCARD;
          end else if (b_data[7]) begin
            // the front end flags a sof cut before its first word, a cut in FRAME_WAIT
            do_return  = 1'b1;
            do_format  = 1'b1;
            state_next = FRAME_IDLE;
          end else begin
            state_next = FRAME_WAIT;
          end
        end

        ENTRY_DATA: begin
          if (state == FRAME_WAIT) begin
            do_unmapped = !class_valid;
            do_mismatch = class_valid && !class_match;
            do_reserve  = class_valid && class_match && redirect && full;
            do_overrun  = class_valid && class_match && !redirect && full;
            if (!class_valid || !class_match || full) begin
              do_return  = 1'b1;
              state_next = FRAME_DISCARD;
            end else begin
              do_word    = 1'b1;
              do_first   = 1'b1;
              state_next = FRAME_STORE;
            end
          end else if (state == FRAME_STORE) begin
            if (words == cfg_frame_words) begin
              do_close        = 1'b1;
              do_close_format = 1'b1;
              state_next      = FRAME_DISCARD;
            end else begin
              do_word = 1'b1;
            end
          end
        end

        ENTRY_EOF: begin
          if (state == FRAME_WAIT) begin
            do_return = 1'b1;
            do_format = 1'b1;
          end else if (state == FRAME_STORE) begin
            do_close        = 1'b1;
            do_bad          = short_frame || word_lost || crc_bad || eof_bad;
            do_eof_code     = word_lost ? EOF_A : b_data[1:0];
            do_close_format = short_frame || word_lost || (!crc_bad && eof_bad);
            do_crc          = !short_frame && !word_lost && crc_bad;
          end
          state_next = FRAME_IDLE;
        end

        // bit 0 marks entries lost at a full fifo, which count also outside a frame
        ENTRY_CUT: begin
          do_format = b_data[0];
          if (state == FRAME_WAIT) begin
            do_return = 1'b1;
            do_format = 1'b1;
          end else if (state == FRAME_STORE) begin
            do_close        = 1'b1;
            do_close_format = 1'b1;
          end
          state_next = FRAME_IDLE;
        end

        ENTRY_STRAY: begin
          do_format = 1'b1;
        end

        default: ;
      endcase
    end

    // a link reset discards the frame in progress
    if (link_reset) begin
      if ((state_next == FRAME_WAIT) || (state_next == FRAME_STORE)) begin
        state_next = FRAME_DISCARD;
      end
      do_word         = 1'b0;
      do_close        = 1'b0;
      do_close_format = 1'b0;
      do_crc          = 1'b0;
      do_return       = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= FRAME_IDLE;
      tag_channel      <= '0;
      sof_code         <= '0;
      words            <= '0;
      wr_word          <= 1'b0;
      wr_first         <= 1'b0;
      wr_data          <= '0;
      wr_channel       <= '0;
      wr_vc            <= '0;
      wr_route         <= '0;
      wr_sof_code      <= '0;
      wr_redirect      <= 1'b0;
      wr_close         <= 1'b0;
      wr_bad           <= 1'b0;
      wr_eof_code      <= '0;
      sd_count_up      <= 1'b0;
      tag_fail         <= 1'b0;
      ret_drop         <= '0;
      drop_return      <= 1'b0;
      drop_channel     <= '0;
      ev_crc_error     <= 1'b0;
      ev_format_error  <= 1'b0;
      ev_drop_unmapped <= 1'b0;
      ev_drop_mismatch <= 1'b0;
      ev_drop_reserve  <= 1'b0;
      ev_drop_overrun  <= 1'b0;
      ev_drop_inactive <= 1'b0;
    end else begin
      state <= state_next;
      if (b_valid && (b_type == ENTRY_SOF)) begin
        tag_channel <= b_data[5:3];
        sof_code    <= b_data[2:0];
      end
      // counted whether or not the frame is kept, so the count does not wait for the class map
      if (b_valid && (b_type == ENTRY_DATA) && (state == FRAME_WAIT)) begin
        words <= 10'd1;
      end else if (b_valid && (b_type == ENTRY_DATA) && (state == FRAME_STORE)) begin
        words <= words + 10'd1;
      end

      wr_word     <= do_word;
      wr_first    <= do_first;
      wr_close    <= do_close;
      wr_bad      <= do_bad;
      wr_eof_code <= do_eof_code;
      wr_data <= b_data;
      if (b_valid && (b_type == ENTRY_DATA) && (state == FRAME_WAIT)) begin
        wr_channel  <= redirect ? cfg_lp_channel : class_channel;
        wr_vc       <= class_channel;
        wr_route    <= map_rdata[7:0];
        wr_sof_code <= sof_code;
        wr_redirect <= redirect;
      end
      sd_count_up <= do_first && redirect;

      tag_fail         <= do_tag_fail;
      drop_return      <= do_return;
      drop_channel     <= return_channel;
      ret_drop         <= (drop_return && !link_reset) ? drop_channel : 8'd0;
      ev_crc_error     <= do_crc;
      ev_format_error  <= do_format || do_close_format;
      ev_drop_unmapped <= do_unmapped;
      ev_drop_mismatch <= do_mismatch;
      ev_drop_reserve  <= do_reserve;
      ev_drop_overrun  <= do_overrun;
      ev_drop_inactive <= do_inactive;
    end
  end

  assign rx_open = (a_sof && a_data[6] && link_active)
                || (b_valid && (b_type == ENTRY_SOF) && b_data[6] && b_active && !b_stop)
                || (state == FRAME_WAIT) || (state == FRAME_STORE)
                || wr_word || wr_close || open_valid;

endmodule
