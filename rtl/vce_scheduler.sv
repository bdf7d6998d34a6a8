module vce_scheduler
  import vce_pkg::*;
#(
  parameter bit SINGLE_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_reset,
  input  logic             stop_pending,
  input  logic [7:0][12:0] cfg_region_base,
  input  logic [7:0][12:0] region_last,
  input  logic [2:0]       cfg_lp_channel,
  input  logic [15:0]      cfg_sd_threshold,
  input  logic [7:0][3:0]  cfg_wrr_weight,

  input  logic [7:0]       head_valid,
  input  logic [7:0]       queue_empty,
  input  logic [7:0][26:0] head_desc,
  output logic [7:0]       head_pop,

  input  logic             open_valid,
  input  logic [2:0]       open_channel,
  input  logic [2:0]       open_vc,
  input  logic [7:0]       open_route,
  input  logic [2:0]       open_sof_code,
  input  logic [12:0]      open_start,
  input  logic [9:0]       open_words,
  input  logic             desc_write,
  input  logic [31:0]      desc_data,
  output logic             desc_skip,

  input  logic             fence_open,

  output logic [7:0]       buf_read_en,
  output logic [9:0]       buf_read_addr,
  output logic             buf_read_half,
  input  logic [31:0]      buf_read_data,
  input  logic [31:0]      buf_read_second,
  input  logic             buf_read_wait,

  output logic             frame_done,
  output logic [2:0]       frame_done_channel,
  output logic             frame_done_redirect,
  output logic [7:0]       ret_read,

  output logic             sd_insert,
  output logic [23:0]      sd_insert_did,
  output logic [2:0]       sd_insert_channel,
  output logic             sd_release,
  output logic [23:0]      sd_release_did,

  output logic             xbar_out_valid,
  input  logic             xbar_out_ready,
  output logic [31:0]      xbar_out_data,
  output logic             xbar_out_sof,
  output logic             xbar_out_eof,
  output logic             xbar_out_abort,
  output logic [2:0]       xbar_out_vc,
  output logic [7:0]       xbar_out_route,
  output logic [2:0]       xbar_out_sof_code,
  output logic [1:0]       xbar_out_eof_code,
  output logic             xbar_out_idle,
  output logic             ev_xbar_abort
);

  // words issued and not yet accepted, at most the read latency plus one
  // A single-port read returns an entry of two words and may wait a cycle for a write, so its
  // reader runs two words further ahead into a skid buffer two words deeper.
  localparam int PATH_LIMIT = SINGLE_PORT ? 7 : 5;
  localparam int SKID_DEPTH = SINGLE_PORT ? 6 : 4;
  localparam int SKID_BITS  = SINGLE_PORT ? 3 : 2;
  localparam bit SKID_WRAP  = SINGLE_PORT;

  typedef struct packed {
    logic       sof;
    logic       eof;
    logic       aborted;
    logic       lp;
    logic       redirect;
    logic [1:0] eof_code;
    logic [2:0] vc;
    logic [7:0] route;
    logic [2:0] sof_code;
  } side_t;

  typedef struct packed {
    logic [31:0] data;
    side_t       side;
  } word_t;

  function automatic logic [23:0] word_did(input logic [31:0] word);
    return {word[15:8], word[23:16], word[31:24]};
  endfunction

  // a frame chosen by the round robin
  typedef struct packed {
    logic [2:0]  channel;
    logic        from_open;
    logic        open;
    logic        closed;
    logic [9:0]  length;
    logic        bad;
    logic [1:0]  eof_code;
    logic [2:0]  vc;
    logic [7:0]  route;
    logic [2:0]  sof_code;
    logic        lp;
    logic        redirect;
    logic [12:0] open_start;
    logic [12:0] base;
    logic [12:0] last;
  } frame_t;

  logic [7:0][12:0] read_pointer;

  // read path
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  side_t       s1_side;
  side_t       s2_side;
  side_t       s3_side;
  word_t [SKID_DEPTH-1:0] skid;
  logic [SKID_BITS-1:0] skid_head;
  logic [SKID_BITS-1:0] skid_tail;
  logic [2:0]  skid_count;
  logic        out_valid;
  word_t       out_word;
  logic        in_frame;
  logic        abort_pending;
  logic [2:0]  path_words;
  logic        space;
  logic        space_pair;

  assign space      = (path_words < 3'(PATH_LIMIT));
  assign space_pair = (path_words < 3'(PATH_LIMIT - 1));

  // reader and the frame chosen next
  logic        busy;
  frame_t      cur;
  logic [9:0]  cur_index;
  logic [9:0]  cur_index_next;
  logic        next_valid;
  frame_t      next;
  logic        open_taken;

  assign open_taken = (busy && cur.open) || (next_valid && next.open);
  assign desc_skip  = open_taken;

  // low-priority channel and fence mask, a cycle late, which is safe because a redirected frame
  // needs three stored words before it can start
  logic [7:0] lp_select;
  logic [7:0] lp_fenced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_select <= '0;
      lp_fenced <= '0;
    end else begin
      lp_select <= 8'd1 << cfg_lp_channel;
      lp_fenced <= fence_open ? (8'd1 << cfg_lp_channel) : 8'd0;
    end
  end

  // channels whose head can start
  logic [7:0] can_start;
  logic [7:0] eligible;
  logic [7:0] start_popped;

  for (genvar c = 0; c < 8; c++) begin : g_start
    assign can_start[c] = head_valid[c]
                        || (queue_empty[c] && open_valid && !open_taken && (open_channel == c)
                            && (open_words >= 10'd3));
    assign eligible[c]  = can_start[c] && !lp_fenced[c] && !start_popped[c];
  end

  // weighted round robin, one-hot, taking the lowest eligible channel above the current one, else
  // the lowest
  logic [7:0] wrr_current;
  logic [7:0] wrr_above;
  logic [3:0] wrr_left;
  logic       wrr_stay;
  logic [7:0] above_eligible;
  logic [7:0] next_onehot;
  logic [7:0] grant_onehot;
  logic       grant;
  logic [1:0] refill_wait;

  function automatic logic [7:0] lowest_set(input logic [7:0] value);
    logic [7:0] below;
    below = '0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | value[i-1];
    end
    return value & ~below;
  endfunction

  assign above_eligible = eligible & wrr_above;
  assign next_onehot    = (above_eligible != 8'd0) ? lowest_set(above_eligible) : lowest_set(eligible);
  assign wrr_stay       = ((eligible & wrr_current) != 8'd0) && (wrr_left != 4'd0);
  assign grant_onehot   = wrr_stay ? wrr_current : next_onehot;
  assign grant          = !next_valid && !stop_pending && (eligible != 8'd0)
                        && ((refill_wait == 2'd0) || wrr_stay);

  // the grant records the channel and the fields of an open frame. A queued head stays in the
  // descriptor queue until its frame starts, so its fields are read there at the start.
  logic        use_head;
  logic [3:0]  grant_weight;
  logic [7:0]  channel_redirect;
  frame_t      grant_frame;
  logic [7:0][3:0] weight_left;
  logic [7:0]  next_onehot_q;

  for (genvar c = 0; c < 8; c++) begin : g_weight
    assign weight_left[c] = (cfg_wrr_weight[c] == 4'd0) ? 4'd0 : cfg_wrr_weight[c] - 4'd1;
  end

  for (genvar c = 0; c < 8; c++) begin : g_redirect
    assign channel_redirect[c] = lp_select[c]
                               && ((head_valid[c] ? head_desc[c][12:10] : open_vc) != cfg_lp_channel);
  end

  always_comb begin
    grant_weight = '0;
    for (int c = 0; c < 8; c++) begin
      grant_weight = grant_weight | (weight_left[c] & {4{grant_onehot[c]}});
    end
    use_head = ((grant_onehot & head_valid) != 8'd0);

    grant_frame         = '0;
    for (int c = 0; c < 8; c++) begin
      if (grant_onehot[c]) begin
        grant_frame.channel = grant_frame.channel | 3'(c);
      end
    end
    grant_frame.from_open  = !use_head;
    grant_frame.open       = !use_head;
    grant_frame.closed     = use_head;
    grant_frame.vc         = open_vc;
    grant_frame.route      = open_route;
    grant_frame.sof_code   = open_sof_code;
    grant_frame.lp         = ((grant_onehot & lp_select) != 8'd0);
    grant_frame.redirect   = ((grant_onehot & channel_redirect) != 8'd0);
    grant_frame.open_start = open_start;
  end

  // the next frame with the fields of its queued head and region
  logic [26:0] next_desc;
  frame_t      next_frame;

  always_comb begin
    next_desc = '0;
    for (int c = 0; c < 8; c++) begin
      next_desc = next_desc | (head_desc[c] & {27{next_onehot_q[c]}});
    end
    next_frame      = next;
    next_frame.base = cfg_region_base[next.channel];
    next_frame.last = region_last[next.channel];
    if (!next.from_open) begin
      next_frame.length   = next_desc[9:0];
      next_frame.bad      = next_desc[26];
      next_frame.eof_code = next_desc[25:24];
      next_frame.vc       = next_desc[12:10];
      next_frame.route    = next_desc[20:13];
      next_frame.sof_code = next_desc[23:21];
    end
  end

  // start of the chosen frame and word issue, where cur_next holds the address after the last one
  logic        start;
  logic        issue_next;
  logic        issue_last;
  logic        issue;
  logic [12:0] cur_next;
  logic [12:0] issue_following;
  logic [12:0] start_pointer;
  logic [12:0] issue_pointer;
  side_t       issue_side;

  assign head_pop = (start && !next.from_open) ? next_onehot_q : 8'd0;

  // A single-port issue takes the whole entry of an even word unless that word ends the frame. A
  // frame starting on an odd word takes that word alone, and its later issues are all even. The
  // reader of an open frame leaves its newest word, so that the close can still mark the last
  // issue with the end of frame. Where that newest word is the odd one, the even word is read
  // alone and the odd one is kept from the same read for the next issue, which reads nothing.
  logic start_pair;
  logic next_pair;
  logic next_kept;
  logic issue_pair;
  logic issue_kept;
  logic issue_pair_last;
  logic issue_end;
  logic pair_stored;

  assign start_pair      = SINGLE_PORT && !start_pointer[0] && !(next_frame.closed && (next_frame.length == 10'd1));
  assign next_pair  = SINGLE_PORT && !cur_next[0] && !issue_last && (cur.closed || pair_stored);
  assign next_kept  = SINGLE_PORT && cur_next[0];
  assign issue_pair = start ? start_pair : next_pair;
  assign issue_kept = !start && next_kept;
  assign issue_end  = issue_last || (next_pair && issue_pair_last);

  assign start      = next_valid && !busy && !stop_pending && !abort_pending && (start_pair ? space_pair : space)
                    && !buf_read_wait;
  assign issue_last = cur.closed && (cur_index_next == cur.length);
  assign issue_next = busy && (next_pair ? space_pair : space) && (cur.closed || (open_words >= (cur_index + 10'd2)))
                    && !buf_read_wait;
  assign issue      = start || issue_next;

  assign start_pointer = next.from_open ? next.open_start : read_pointer[next.channel];

  // address after the one issued, for a start and for the frame in progress side by side
  logic [12:0] start_following;
  logic [12:0] cur_following;

  logic [12:0] start_following_word;
  logic [12:0] cur_following_word;
  logic [12:0] start_following_pair;
  logic [12:0] cur_following_pair;

  assign start_following_word = (start_pointer == next_frame.last) ? next_frame.base : start_pointer + 13'd1;
  assign cur_following_word   = (cur_next == cur.last) ? cur.base : cur_next + 13'd1;
  assign start_following_pair = (start_pointer[12:1] == next_frame.last[12:1]) ? next_frame.base : start_pointer + 13'd2;
  assign cur_following_pair   = (cur_next[12:1] == cur.last[12:1]) ? cur.base : cur_next + 13'd2;
  assign start_following      = start_pair ? start_following_pair : start_following_word;
  assign cur_following        = next_pair ? cur_following_pair : cur_following_word;
  assign issue_pointer   = start ? start_pointer : cur_next;
  assign issue_following = start ? start_following : cur_following;

  always_comb begin
    if (start) begin
      issue_side.sof      = 1'b1;
      issue_side.eof      = next_frame.closed && (next_frame.length == (start_pair ? 10'd2 : 10'd1));
      issue_side.aborted  = next_frame.closed && (next_frame.length == (start_pair ? 10'd2 : 10'd1)) && next_frame.bad;
      issue_side.lp       = next_frame.lp;
      issue_side.redirect = next_frame.redirect;
      issue_side.eof_code = next_frame.eof_code;
      issue_side.vc       = next_frame.vc;
      issue_side.route    = next_frame.route;
      issue_side.sof_code = next_frame.sof_code;
    end else begin
      issue_side.sof      = 1'b0;
      issue_side.eof      = issue_end;
      issue_side.aborted  = issue_end && cur.bad;
      issue_side.lp       = cur.lp;
      issue_side.redirect = cur.redirect;
      issue_side.eof_code = cur.eof_code;
      issue_side.vc       = cur.vc;
      issue_side.route    = cur.route;
      issue_side.sof_code = cur.sof_code;
    end
  end

  // macro and row of the read
  logic [7:0] issue_macro;
  logic [9:0] issue_row;

  assign issue_macro = SINGLE_PORT ? (8'd1 << issue_pointer[2:1]) : (8'd1 << issue_pointer[12:10]);
  assign issue_row   = SINGLE_PORT ? issue_pointer[12:3] : issue_pointer[9:0];

  // close of a frame taken while open
  logic close_cur;
  logic close_next;

  assign close_cur  = busy && cur.open && desc_write;
  assign close_next = next_valid && next.open && desc_write;

  // round robin state and the next frame's valid flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      wrr_current <= 8'h80;
      wrr_above   <= 8'h00;
      wrr_left    <= '0;
    end else if (link_reset) begin
      next_valid <= 1'b0;
    end else begin
      if (grant) begin
        next_valid <= 1'b1;
        if (wrr_stay) begin
          wrr_left <= wrr_left - 4'd1;
        end else begin
          wrr_current <= next_onehot;
          wrr_above   <= ~((next_onehot << 1) - 8'd1);
          wrr_left    <= grant_weight;
        end
      end else if (start) begin
        next_valid <= 1'b0;
      end
    end
  end

  // the head popped at a start is still valid in the next cycle, so it is held out of the grant.
  // While the channel may send again, the grant waits three cycles for its next head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_popped <= '0;
      refill_wait  <= '0;
    end else begin
      start_popped <= head_pop;
      if (start && !next.from_open && (wrr_left != 4'd0)) begin
        refill_wait <= 2'd3;
      end else if (refill_wait != 2'd0) begin
        refill_wait <= refill_wait - 2'd1;
      end
    end
  end

  // fields of the next frame, which a link reset leaves as they are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next          <= '0;
      next_onehot_q <= '0;
    end else if (grant) begin
      next          <= grant_frame;
      next_onehot_q <= grant_onehot;
    end else if (close_next) begin
      next.open     <= 1'b0;
      next.closed   <= 1'b1;
      next.length   <= desc_data[9:0];
      next.bad      <= desc_data[26];
      next.eof_code <= desc_data[25:24];
    end
  end

  // reader state, read address and returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      busy         <= 1'b0;
      buf_read_en  <= '0;
      s1_valid     <= 1'b0;
      frame_done   <= 1'b0;
      ret_read     <= '0;
    end else if (link_reset) begin
      read_pointer <= cfg_region_base;
      busy         <= 1'b0;
      buf_read_en  <= '0;
      s1_valid     <= 1'b0;
      frame_done   <= 1'b0;
      ret_read     <= '0;
    end else begin
      buf_read_en <= buf_read_wait ? buf_read_en : ((issue && !issue_kept) ? issue_macro : 8'd0);
      s1_valid    <= buf_read_wait ? s1_valid : issue;
      frame_done  <= issue && issue_side.eof;
      ret_read    <= (issue && issue_side.eof) ? (8'd1 << issue_side.vc) : 8'd0;
      if (issue && issue_side.eof) begin
        read_pointer[start ? next.channel : cur.channel] <= issue_following;
      end
      if (start) begin
        busy <= !issue_side.eof;
      end else if (issue_next && issue_end) begin
        busy <= 1'b0;
      end
    end
  end

  // fields of the frame being read, which a link reset leaves as they are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur                 <= '0;
      cur_index           <= '0;
      cur_index_next      <= 10'd1;
      cur_next            <= '0;
      buf_read_addr       <= '0;
      s1_side             <= '0;
      frame_done_channel  <= '0;
      frame_done_redirect <= 1'b0;
    end else begin
      if (issue) begin
        buf_read_addr <= issue_row;
        s1_side       <= issue_side;
        cur_next      <= issue_following;
      end
      if (issue && issue_side.eof) begin
        frame_done_channel  <= start ? next.channel : cur.channel;
        frame_done_redirect <= issue_side.redirect;
      end

      if (start) begin
        cur            <= next_frame;
        cur_index      <= start_pair ? 10'd2 : 10'd1;
        cur_index_next <= start_pair ? 10'd3 : 10'd2;
        if (close_next) begin
          cur.open     <= 1'b0;
          cur.closed   <= 1'b1;
          cur.length   <= desc_data[9:0];
          cur.bad      <= desc_data[26];
          cur.eof_code <= desc_data[25:24];
        end
      end else begin
        if (issue_next) begin
          cur_index      <= next_pair ? cur_index_next + 10'd1 : cur_index_next;
          cur_index_next <= cur_index_next + (next_pair ? 10'd2 : 10'd1);
        end
        if (close_cur) begin
          cur.open     <= 1'b0;
          cur.closed   <= 1'b1;
          cur.length   <= desc_data[9:0];
          cur.bad      <= desc_data[26];
          cur.eof_code <= desc_data[25:24];
        end
      end
    end
  end

  // read latency stages beside the buffer capture and mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s2_side  <= '0;
      s3_side  <= '0;
    end else if (link_reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !buf_read_wait;
      s3_valid <= s2_valid;
      s2_side  <= s1_side;
      s3_side  <= s2_side;
    end
  end

  // entry flags and half beside the read latency stages, and the second word kept from a read
  logic        arrive_pair;
  logic [31:0] arrive_data;

  if (SINGLE_PORT) begin : g_entry
    logic [9:0]  cur_index_after;
    logic        s1_pair;
    logic        s2_pair;
    logic        s3_pair;
    logic        s1_kept;
    logic        s2_kept;
    logic        s3_kept;
    logic [31:0] kept_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_read_half <= 1'b0;
        s1_pair       <= 1'b0;
        s2_pair       <= 1'b0;
        s3_pair       <= 1'b0;
        s1_kept       <= 1'b0;
        s2_kept       <= 1'b0;
        s3_kept       <= 1'b0;
      end else begin
        if (issue) begin
          buf_read_half <= issue_pointer[0];
          s1_pair       <= issue_pair;
          s1_kept       <= issue_kept;
        end
        s2_pair <= s1_pair;
        s3_pair <= s2_pair;
        s2_kept <= s1_kept;
        s3_kept <= s2_kept;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_word <= '0;
      end else if (s3_valid && !s3_kept) begin
        kept_word <= buf_read_second;
      end
    end

    // the index two words on, so that the pair tests need no adder
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cur_index_after <= 10'd2;
      end else if (start) begin
        cur_index_after <= start_pair ? 10'd4 : 10'd3;
      end else if (issue_next) begin
        cur_index_after <= cur_index_after + (next_pair ? 10'd2 : 10'd1);
      end
    end

    assign pair_stored     = open_words > cur_index_after;
    assign issue_pair_last = cur.closed && (cur_index_after == cur.length);
    assign arrive_pair     = s3_pair;
    assign arrive_data = s3_kept ? kept_word : buf_read_data;
  end else begin : g_word
    assign pair_stored     = 1'b0;
    assign issue_pair_last = 1'b0;
    assign buf_read_half   = 1'b0;
    assign arrive_pair     = 1'b0;
    assign arrive_data     = buf_read_data;
  end

  // destination of the frame being read, for the slow-drain count
  logic [23:0] read_did;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_did       <= '0;
      sd_release     <= 1'b0;
      sd_release_did <= '0;
    end else begin
      sd_release <= 1'b0;
      if (s3_valid && s3_side.sof) begin
        read_did <= word_did(buf_read_data);
      end
      if (s3_valid && s3_side.eof && s3_side.redirect && !link_reset) begin
        sd_release     <= 1'b1;
        sd_release_did <= s3_side.sof ? word_did(buf_read_data) : read_did;
      end
    end
  end

  // skid buffer and crossbar output register
  word_t arrive_word;
  word_t second_word;
  word_t skid_word;
  word_t abort_word;
  word_t load_word;
  side_t first_side;
  side_t second_side;
  logic  arrive;
  logic  arrive_second;
  logic  out_free;
  logic  accept;
  logic  load;
  logic  push;
  logic  push_second;
  logic  pop;
  logic  direct;
  logic  start_hold;

  // the second word of an entry carries the end of the pair
  always_comb begin
    first_side         = s3_side;
    first_side.eof     = s3_side.eof && !arrive_pair;
    first_side.aborted = s3_side.aborted && !arrive_pair;
    second_side        = s3_side;
    second_side.sof    = 1'b0;
  end

  assign arrive_word   = '{data: arrive_data, side: first_side};
  assign second_word   = '{data: buf_read_second, side: second_side};
  assign arrive        = s3_valid && !link_reset;
  assign arrive_second = arrive && arrive_pair;
  assign out_free      = !out_valid || xbar_out_ready;
  assign accept        = out_valid && xbar_out_ready;

  // a ring of six is read through a mux that no pointer value leaves undefined
  if (SKID_WRAP) begin : g_skid_read
    always_comb begin
      skid_word = skid[0];
      for (int i = 1; i < SKID_DEPTH; i++) begin
        if (skid_head == SKID_BITS'(i)) begin
          skid_word = skid[i];
        end
      end
    end
  end else begin : g_skid_index
    assign skid_word = skid[skid_head];
  end

  always_comb begin
    abort_word               = out_word;
    abort_word.data          = '0;
    abort_word.side.sof      = 1'b0;
    abort_word.side.eof      = 1'b1;
    abort_word.side.aborted  = 1'b1;
    abort_word.side.eof_code = EOF_A;
  end

  // The lone first word of a frame that starts on an odd word waits a cycle in the skid buffer
  // when the entry read behind it waited, so that the frame leaves without a gap.
  assign start_hold  = SINGLE_PORT && arrive && s3_side.sof && !s3_side.eof && !arrive_pair && !s2_valid;

  assign direct      = out_free && (skid_count == 3'd0) && !start_hold;
  assign pop         = !link_reset && !abort_pending && out_free && (skid_count != 3'd0);
  assign push        = arrive && !direct;
  assign push_second = arrive_second;
  assign load        = !link_reset && !abort_pending && out_free && ((skid_count != 3'd0) || (arrive && !start_hold));
  assign load_word   = (skid_count != 3'd0) ? skid_word : arrive_word;

  // ring positions, the single-port skid buffer wrapping at six
  // An entry's two words always go to the tail and the slot after it, so that the slots' write
  // enables do not wait for xbar_out_ready. Where the first word goes straight to the output, its
  // slot is passed over.
  logic [SKID_BITS-1:0] head_one;
  logic [SKID_BITS-1:0] tail_one;
  logic [SKID_BITS-1:0] tail_two;
  logic [SKID_BITS-1:0] tail_after;
  logic                 pass_over;

  assign head_one   = (SKID_WRAP && (skid_head == SKID_BITS'(SKID_DEPTH - 1))) ? '0 : skid_head + SKID_BITS'(1);
  assign tail_one   = (SKID_WRAP && (skid_tail == SKID_BITS'(SKID_DEPTH - 1))) ? '0 : skid_tail + SKID_BITS'(1);
  assign tail_two   = (SKID_WRAP && (tail_one == SKID_BITS'(SKID_DEPTH - 1))) ? '0 : tail_one + SKID_BITS'(1);
  assign tail_after = push_second ? tail_two : tail_one;
  assign pass_over  = push_second && !push;

  // words in the read path and the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_words <= '0;
    end else if (link_reset) begin
      path_words <= {2'd0, out_valid && !xbar_out_ready};
    end else begin
      path_words <= path_words + {2'd0, issue || (abort_pending && out_free)} + {2'd0, issue && issue_pair}
                  - {2'd0, accept};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid          <= '0;
      skid_head     <= '0;
      skid_tail     <= '0;
      skid_count    <= '0;
      out_valid     <= 1'b0;
      out_word      <= '0;
      in_frame      <= 1'b0;
      abort_pending <= 1'b0;
      ev_xbar_abort <= 1'b0;
    end else begin
      ev_xbar_abort <= accept && out_word.side.aborted;

      if (link_reset) begin
        skid_head     <= '0;
        skid_tail     <= '0;
        skid_count    <= '0;
        abort_pending <= in_frame;
        if (out_free) begin
          out_valid <= 1'b0;
        end
      end else if (abort_pending) begin
        if (out_free) begin
          out_valid     <= 1'b1;
          out_word      <= abort_word;
          in_frame      <= 1'b0;
          abort_pending <= 1'b0;
        end
      end else begin
        // the tail slot is free whenever a word arrives, so it is written without waiting for ready
        if (arrive) begin
          skid[skid_tail] <= arrive_word;
        end
        if (push_second) begin
          skid[tail_one] <= second_word;
        end
        if (push || push_second) begin
          skid_tail <= tail_after;
        end
        if (pop || pass_over) begin
          skid_head <= head_one;
        end
        skid_count <= skid_count + {2'd0, push} + {2'd0, push_second} - {2'd0, pop};
        if (load) begin
          out_valid <= 1'b1;
          out_word  <= load_word;
          if (load_word.side.sof) begin
            in_frame <= !load_word.side.eof;
          end else if (load_word.side.eof) begin
            in_frame <= 1'b0;
          end
        end else if (out_free) begin
          out_valid <= 1'b0;
        end
      end
    end
  end

  assign xbar_out_valid    = out_valid;
  assign xbar_out_data     = out_word.data;
  assign xbar_out_sof      = out_word.side.sof;
  assign xbar_out_eof      = out_word.side.eof;
  assign xbar_out_abort    = out_word.side.aborted;
  assign xbar_out_vc       = out_word.side.vc;
  assign xbar_out_route    = out_word.side.route;
  assign xbar_out_sof_code = out_word.side.sof_code;
  assign xbar_out_eof_code = out_word.side.eof_code;

  assign xbar_out_idle = !busy && !s1_valid && !s2_valid && !s3_valid && (skid_count == 3'd0)
                       && !out_valid && !abort_pending && !in_frame;

  // head timer of the frame being offered, restarted in the first cycle its sof word is offered
  logic [15:0] stall_count;
  logic [15:0] stall_base;
  logic        frame_lp;
  logic        frame_inserted;
  logic        out_new;
  logic        frame_start;
  logic        stall;

  assign frame_start = out_valid && out_new && out_word.side.sof;
  assign stall       = out_valid && !xbar_out_ready;
  assign stall_base  = frame_start ? 16'd0 : stall_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_new           <= 1'b0;
      stall_count       <= '0;
      frame_lp          <= 1'b0;
      frame_inserted    <= 1'b0;
      sd_insert         <= 1'b0;
      sd_insert_did     <= '0;
      sd_insert_channel <= '0;
    end else begin
      out_new   <= out_free && !link_reset && (abort_pending || (skid_count != 3'd0) || (arrive && !start_hold));
      sd_insert <= 1'b0;
      if (frame_start) begin
        frame_lp          <= out_word.side.lp;
        frame_inserted    <= 1'b0;
        sd_insert_did     <= word_did(out_word.data);
        sd_insert_channel <= out_word.side.vc;
      end
      if (stall) begin
        if (stall_base != 16'hFFFF) begin
          stall_count <= stall_base + 16'd1;
        end
        if (({1'b0, stall_base} + 17'd1 == {1'b0, cfg_sd_threshold}) && !(frame_start ? out_word.side.lp : frame_lp)
            && (frame_start || !frame_inserted)) begin
          sd_insert      <= 1'b1;
          frame_inserted <= 1'b1;
        end
      end else if (frame_start) begin
        stall_count <= '0;
      end
    end
  end

endmodule
