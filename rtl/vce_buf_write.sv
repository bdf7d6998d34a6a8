module vce_buf_write #(
  parameter bit SINGLE_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_reset,
  input  logic [9:0]       cfg_frame_words,
  input  logic [7:0][12:0] cfg_region_base,
  input  logic [7:0][5:0]  cfg_region_credit,
  input  logic [2:0]       cfg_lp_channel,
  input  logic [5:0]       cfg_lp_reserve,

  input  logic             wr_word,
  input  logic             wr_first,
  input  logic [31:0]      wr_data,
  input  logic [2:0]       wr_channel,
  input  logic [2:0]       wr_vc,
  input  logic [7:0]       wr_route,
  input  logic [2:0]       wr_sof_code,
  input  logic             wr_redirect,
  input  logic             wr_close,
  input  logic             wr_bad,
  input  logic [1:0]       wr_eof_code,

  output logic [7:0]       region_full,
  output logic             reserve_full,
  output logic [7:0][12:0] region_last,

  output logic [7:0]       buf_write_en,
  output logic [9:0]       buf_write_addr,
  output logic [31:0]      buf_write_data,
  output logic [31:0]      buf_write_held,
  output logic [1:0]       buf_write_mask,

  output logic             open_valid,
  output logic [2:0]       open_channel,
  output logic [2:0]       open_vc,
  output logic [7:0]       open_route,
  output logic [2:0]       open_sof_code,
  output logic [12:0]      open_start,
  output logic [9:0]       open_words,

  output logic             desc_write,
  output logic [2:0]       desc_channel,
  output logic [31:0]      desc_data,

  input  logic             frame_done,
  input  logic [2:0]       frame_done_channel,
  input  logic             frame_done_redirect,

  output logic [7:0][5:0]  occupancy,
  output logic [7:0]       ev_rx_frame
);

  logic [7:0][12:0] write_pointer;
  logic [12:0]      next_pointer;
  logic [5:0]       redirect_held;

  // last word of each region, refreshed one channel a cycle in three steps
  logic [2:0]  size_channel;
  logic [2:0]  product_channel;
  logic [2:0]  end_channel;
  logic [6:0]  size_buffers;
  logic [9:0]  size_words;
  logic [12:0] size_base;
  logic [12:0] product_base;
  logic [13:0] product;

  // The single-port buffer rotates its entries over four macros, so each region ends on a
  // multiple of 8 words and a frame that wraps keeps the rotation.
  localparam logic [12:0] REGION_ROUND = SINGLE_PORT ? 13'd7 : 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_channel    <= '0;
      product_channel <= '0;
      end_channel     <= '0;
      size_buffers    <= '0;
      size_words      <= '0;
      size_base       <= '0;
      product_base    <= '0;
      product         <= '0;
      region_last     <= '0;
    end else begin
      size_channel    <= size_channel + 3'd1;
      size_buffers    <= {1'b0, cfg_region_credit[size_channel]}
                       + ((size_channel == cfg_lp_channel) ? {1'b0, cfg_lp_reserve} : 7'd0);
      size_words      <= cfg_frame_words;
      size_base       <= cfg_region_base[size_channel];
      product_channel <= size_channel;
      product         <= 14'(size_buffers * size_words);
      product_base    <= size_base;
      end_channel     <= product_channel;
      region_last[end_channel] <= 13'({1'b0, product_base} + product - 14'd1) | REGION_ROUND;
    end
  end

  // write address and region wrap
  logic [2:0]  word_channel;
  logic [12:0] word_address;
  logic [12:0] address_next;

  assign word_channel = wr_first ? wr_channel : open_channel;
  assign word_address = wr_first ? write_pointer[wr_channel] : next_pointer;
  assign address_next = (word_address == region_last[word_channel]) ? cfg_region_base[word_channel]
                                                                    : word_address + 13'd1;

  // the descriptor is written in the cycle after the close, while the open frame fields still hold
  logic       close_bad;
  logic [1:0] close_eof_code;

  assign desc_data = {5'd0, close_bad, close_eof_code, open_sof_code, open_route, open_vc, open_words};

  // open frame and write bus
  logic word_write;
  logic close_write;

  assign word_write  = wr_word && (wr_first || open_valid);
  assign close_write = wr_close && open_valid;

  // macro and row of a write
  logic [7:0] write_select;
  logic [9:0] write_row;
  logic       write_deferred;
  logic       flush;
  logic [9:0] flush_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      open_valid    <= 1'b0;
      buf_write_en  <= '0;
      desc_write    <= 1'b0;
      ev_rx_frame   <= '0;
    end else if (link_reset) begin
      write_pointer <= cfg_region_base;
      open_valid    <= 1'b0;
      buf_write_en  <= '0;
      desc_write    <= 1'b0;
      ev_rx_frame   <= '0;
    end else begin
      buf_write_en <= write_select;
      desc_write   <= close_write;
      ev_rx_frame  <= close_write ? (8'd1 << open_vc) : 8'd0;
      if (word_write && wr_first) begin
        open_valid <= 1'b1;
      end else if (close_write) begin
        open_valid <= 1'b0;
      end
      if (close_write) begin
        write_pointer[open_channel] <= next_pointer;
      end
    end
  end

  // fields of the open frame, which a link reset leaves as they are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pointer   <= '0;
      open_channel   <= '0;
      open_vc        <= '0;
      open_route     <= '0;
      open_sof_code  <= '0;
      open_start     <= '0;
      open_words     <= '0;
      buf_write_addr <= '0;
      buf_write_data <= '0;
      desc_channel   <= '0;
      close_bad      <= 1'b0;
      close_eof_code <= '0;
    end else begin
      if (!write_deferred && (!SINGLE_PORT || (word_write && word_address[0]))) begin
        buf_write_data <= wr_data;
      end
      if (word_write) begin
        if (!write_deferred) begin
          buf_write_addr <= write_row;
        end
        next_pointer   <= address_next;
        if (wr_first) begin
          open_channel  <= wr_channel;
          open_vc       <= wr_vc;
          open_route    <= wr_route;
          open_sof_code <= wr_sof_code;
          open_start    <= word_address;
          open_words    <= 10'd1;
        end else begin
          open_words <= open_words + 10'd1;
        end
      end
      if (close_write) begin
        desc_channel   <= open_channel;
        close_bad      <= wr_bad;
        close_eof_code <= wr_eof_code;
      end
      if (flush) begin
        buf_write_addr <= flush_row;
      end
    end
  end

  // An even word waits in the holding register and is written with its odd partner as one entry.
  // A frame that starts on an odd word writes it alone, and one that closes with its even word
  // held writes that word alone, each under the bit mask of its half.
  // A frame closed by the next frame's SOF can have its held word written in the cycle before that
  // next frame's first word. Where that word is odd and in the same macro, its write waits a cycle,
  // so that no macro is written in two cycles in a row and a read never waits twice.
  if (SINGLE_PORT) begin : g_entry
    logic [3:0]  hold_select;
    logic [9:0]  hold_row;
    logic [31:0] hold_data;
    logic [3:0]  defer_select;
    logic        defer_now;
    logic [3:0]  word_macro;

    assign word_macro = 4'd1 << word_address[2:1];

    // The mask pins draw power at every edge, macro enabled or not, so the mask rests at both
    // halves and leaves them only for a half entry.
    logic [1:0] mask_next;

    always_comb begin
      if (write_deferred) begin
        mask_next = 2'b10;
      end else if (word_write && word_address[0] && !defer_now) begin
        mask_next = {1'b1, hold_select != 4'd0};
      end else if (close_write && (hold_select != 4'd0)) begin
        mask_next = 2'b01;
      end else begin
        mask_next = 2'b11;
      end
    end
    assign defer_now  = word_write && word_address[0] && (hold_select == 4'd0)
                     && ((buf_write_en[3:0] & word_macro) != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_select    <= '0;
        defer_select   <= '0;
        buf_write_mask <= '0;
      end else if (link_reset) begin
        hold_select    <= '0;
        defer_select   <= '0;
        buf_write_mask <= '0;
      end else begin
        defer_select   <= defer_now ? word_macro : 4'd0;
        buf_write_mask <= mask_next;
        if (word_write) begin
          hold_select <= word_address[0] ? 4'd0 : word_macro;
        end else if (close_write) begin
          hold_select <= 4'd0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_row  <= '0;
        hold_data <= '0;
      end else if (word_write && !word_address[0]) begin
        hold_row  <= write_row;
        hold_data <= wr_data;
      end
    end

    assign write_deferred = defer_select != 4'd0;
    assign write_select   = write_deferred ? {4'd0, defer_select}
                          : ((word_write && word_address[0] && !defer_now) ? {4'd0, word_macro}
                          : (close_write ? {4'd0, hold_select} : 8'd0));
    assign write_row      = word_address[12:3];
    assign flush          = close_write && (hold_select != 4'd0);
    assign flush_row      = hold_row;
    assign buf_write_held = hold_data;
  end else begin : g_word
    assign write_select   = word_write ? (8'd1 << word_address[12:10]) : 8'd0;
    assign write_row      = word_address[9:0];
    assign write_deferred = 1'b0;
    assign flush          = 1'b0;
    assign flush_row      = '0;
    assign buf_write_held = '0;
    assign buf_write_mask = '0;
  end

  // frames held in each region
  logic opened;

  assign opened = wr_word && wr_first && !link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy     <= '0;
      redirect_held <= '0;
    end else if (link_reset) begin
      occupancy     <= '0;
      redirect_held <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (opened && (wr_channel == 3'(c)) && !(frame_done && (frame_done_channel == 3'(c)))) begin
          occupancy[c] <= occupancy[c] + 6'd1;
        end else if (!(opened && (wr_channel == 3'(c))) && frame_done && (frame_done_channel == 3'(c))
                     && (occupancy[c] != 6'd0)) begin
          occupancy[c] <= occupancy[c] - 6'd1;
        end
      end
      if (opened && wr_redirect && !(frame_done && frame_done_redirect)) begin
        redirect_held <= redirect_held + 6'd1;
      end else if (!(opened && wr_redirect) && frame_done && frame_done_redirect
                   && (redirect_held != 6'd0)) begin
        redirect_held <= redirect_held - 6'd1;
      end
    end
  end

  // free frame buffer flags
  logic [5:0] lp_own;

  assign lp_own = occupancy[cfg_lp_channel] - redirect_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_full  <= '1;
      reserve_full <= 1'b1;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (3'(c) == cfg_lp_channel) begin
          region_full[c] <= (lp_own >= cfg_region_credit[c]);
        end else begin
          region_full[c] <= (occupancy[c] >= cfg_region_credit[c]);
        end
      end
      reserve_full <= (redirect_held >= cfg_lp_reserve);
    end
  end

endmodule
