  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        reg_rst_n,

  input  logic [31:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_ctrl,
  output logic [31:0] pcs_tx_data,
  output logic [3:0]  pcs_tx_ctrl,

  output logic        xbar_out_valid,
  input  logic        xbar_out_ready,
  output logic [31:0] xbar_out_data,
  output logic        xbar_out_sof,
  output logic        xbar_out_eof,
  output logic        xbar_out_abort,
  output logic [2:0]  xbar_out_vc,
  output logic [7:0]  xbar_out_route,
  output logic [2:0]  xbar_out_sof_code,
  output logic [1:0]  xbar_out_eof_code,

  input  logic        xbar_in_valid,
  output logic        xbar_in_ready,
  input  logic [31:0] xbar_in_data,
  input  logic        xbar_in_sof,
  input  logic        xbar_in_eof,
  input  logic        xbar_in_abort,
  input  logic [2:0]  xbar_in_vc,
  input  logic [2:0]  xbar_in_sof_code,
  input  logic [1:0]  xbar_in_eof_code,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        stop_req,
  output logic        stop_ack,
  output logic        link_up,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic             core_rst_sync_n;
  logic             reg_rst_sync_n;
  logic             core_gclk;
  logic             rx_rst_sync_n;
  logic             path_rst_n;

  // receive side
  logic             activity;
  logic             wr_en;
  logic [34:0]      wr_data;
  logic             fifo_valid;
  logic [2:0]       fifo_type;
  logic [31:0]      fifo_data;
  logic             ptrs_zero;

  // link and stop control
  logic             rx_hold;
  logic             link_hold;
  logic             stop_pending;
  logic             stop_hold;
  logic             force_ols;
  logic             core_available;
  logic             core_running;
  logic [2:0]       port_state;
  logic             link_active;
  logic             link_reset;
  logic             rx_lost;
  logic             rx_in_sync;
  logic             credit_valid;
  logic [7:0][3:0]  credit_count;
  logic             ev_loss_of_sync;

  // transmit
  logic             tx_idle;
  logic             ev_tx_underrun;
  logic [7:0][5:0]  credit_now;
  logic [7:0]       ev_tx_frame;

  // register access
  logic             req_level;
  logic             req_we;
  logic [11:0]      req_addr;
  logic [31:0]      req_wdata;
  logic             ack_level;
  logic             ack_err;
  logic [31:0]      ack_rdata;
  logic             reg_busy;

  // configuration
  logic             cfg_enable;
  logic             cfg_link_reset;
  logic [9:0]       cfg_frame_words;
  logic [7:0][12:0] cfg_region_base;
  logic [7:0][5:0]  cfg_region_credit;
  logic [7:0][5:0]  cfg_tx_credit;
  logic [2:0]       cfg_lp_channel;
  logic [5:0]       cfg_lp_reserve;
  logic [15:0]      cfg_sd_threshold;
  logic [15:0]      cfg_sd_age;
  logic             cfg_sd_enable;
  logic [7:0][3:0]  cfg_wrr_weight;

  // class map and slow-drain table access
  logic             cmap_req;
  logic             cmap_we;
  logic [7:0]       cmap_addr;
  logic [15:0]      cmap_wdata;
  logic             cmap_done;
  logic [15:0]      cmap_rdata;
  logic             cmap_busy;
  logic [5:0]       sd_index;
  logic [31:0]      sd_entry;

  // datapath status and events
  logic             tag_fail;
  logic             rx_open;
  logic             xbar_out_idle;
  logic [7:0]       ret_drop;
  logic [7:0]       ret_read;
  logic             ev_crc_error;
  logic             ev_format_error;
  logic             ev_drop_unmapped;
  logic             ev_drop_mismatch;
  logic             ev_drop_reserve;
  logic             ev_drop_overrun;
  logic             ev_drop_inactive;
  logic             ev_sd_insert;
  logic             ev_sd_full;
  logic             ev_xbar_abort;
  logic [7:0]       ev_rx_frame;
  logic [7:0][5:0]  occupancy;

  // datapath internal
  logic             sd_lookup;
  logic [23:0]      sd_lookup_did;
  logic             sd_hit;
  logic             sd_count_up;
  logic [7:0]       region_full;
  logic             reserve_full;
  logic             open_valid;
  logic             wr_word;
  logic             wr_first;
  logic [31:0]      buf_wr_data;
  logic [2:0]       wr_channel;
  logic [2:0]       wr_vc;
  logic [7:0]       wr_route;
  logic [2:0]       wr_sof_code;
  logic             wr_redirect;
  logic             wr_close;
  logic             wr_bad;
  logic [1:0]       wr_eof_code;
  logic [7:0][12:0] region_last;
  logic [7:0]       buf_write_en;
  logic [9:0]       buf_write_addr;
  logic [31:0]      buf_write_data;
  logic [31:0]      buf_write_held;
  logic [1:0]       buf_write_mask;
  logic [2:0]       open_channel;
  logic [2:0]       open_vc;
  logic [7:0]       open_route;
  logic [2:0]       open_sof_code;
  logic [12:0]      open_start;
  logic [9:0]       open_words;
  logic             desc_write;
  logic [2:0]       desc_channel;
  logic [31:0]      desc_data;
  logic             desc_skip;
  logic             frame_done;
  logic [2:0]       frame_done_channel;
  logic             frame_done_redirect;
  logic [7:0]       head_pop;
  logic [7:0]       head_valid;
  logic [7:0]       queue_empty;
  logic [7:0][26:0] head_desc;
  logic             fence_open;
  logic [7:0]       buf_read_en;
  logic [9:0]       buf_read_addr;
  logic [31:0]      buf_read_data;
  logic [31:0]      buf_read_second;
  logic             buf_read_half;
  logic             buf_read_wait;
  logic             sd_insert;
  logic [23:0]      sd_insert_did;
  logic [2:0]       sd_insert_channel;
  logic             sd_release;
  logic [23:0]      sd_release_did;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // reset synchronizers
  vce_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  vce_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // stop handshake and root gate
  vce_clock_ctrl u_clock_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .stop_req       (stop_req),
    .xbar_out_idle  (xbar_out_idle),
    .tx_idle        (tx_idle),
    .rx_open        (rx_open),
    .reg_busy       (reg_busy),
    .rx_hold        (rx_hold),
    .gclk           (core_gclk),
    .stop_pending   (stop_pending),
    .stop_hold      (stop_hold),
    .force_ols      (force_ols),
    .link_hold      (link_hold),
    .stop_ack       (stop_ack),
    .core_available (core_available),
    .core_running   (core_running)
  );

  // receive front end and elastic fifo
  vce_rx_frontend u_rx_frontend (
    .clk         (rx_clk),
    .rst_in_n    (rx_rst_n),
    .link_hold   (link_hold),
    .test_mode   (test_mode),
    .pcs_rx_data (pcs_rx_data),
    .pcs_rx_ctrl (pcs_rx_ctrl),
    .rx_rst_n    (rx_rst_sync_n),
    .path_rst_n  (path_rst_n),
    .activity    (activity),
    .wr_en       (wr_en),
    .wr_data     (wr_data)
  );

  vce_rx_fifo u_rx_fifo (
    .wr_clk     (rx_clk),
    .wr_rst_n   (path_rst_n),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .clk        (core_gclk),
    .rst_n      (core_rst_sync_n),
    .hold       (rx_hold),
    .fifo_valid (fifo_valid),
    .fifo_type  (fifo_type),
    .fifo_data  (fifo_data),
    .ptrs_zero  (ptrs_zero)
  );

  // link state and link reset exchange
  vce_link_monitor u_link_monitor (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .rx_rst_n        (rx_rst_sync_n),
    .activity        (activity),
    .ptrs_zero       (ptrs_zero),
    .rx_hold         (rx_hold),
    .fifo_valid      (fifo_valid),
    .fifo_type       (fifo_type),
    .fifo_data       (fifo_data),
    .tag_fail        (tag_fail),
    .cfg_enable      (cfg_enable),
    .cfg_link_reset  (cfg_link_reset),
    .stop_hold       (stop_hold),
    .port_state      (port_state),
    .link_active     (link_active),
    .link_reset      (link_reset),
    .link_up         (link_up),
    .rx_lost         (rx_lost),
    .rx_in_sync      (rx_in_sync),
    .credit_valid    (credit_valid),
    .credit_count    (credit_count),
    .ev_loss_of_sync (ev_loss_of_sync)
  );

  // classification and storage
  vce_classifier u_classifier (
    .clk              (core_gclk),
    .rst_n            (core_rst_sync_n),
    .fifo_valid       (fifo_valid),
    .fifo_type        (fifo_type),
    .fifo_data        (fifo_data),
    .link_active      (link_active),
    .link_reset       (link_reset),
    .rx_lost          (rx_lost),
    .stop_pending     (stop_pending),
    .cfg_frame_words  (cfg_frame_words),
    .cfg_lp_channel   (cfg_lp_channel),
    .cmap_req         (cmap_req),
    .cmap_we          (cmap_we),
    .cmap_addr        (cmap_addr),
    .cmap_wdata       (cmap_wdata),
    .cmap_done        (cmap_done),
    .cmap_rdata       (cmap_rdata),
    .cmap_busy        (cmap_busy),
    .sd_lookup        (sd_lookup),
    .sd_lookup_did    (sd_lookup_did),
    .sd_hit           (sd_hit),
    .sd_count_up      (sd_count_up),
    .region_full      (region_full),
    .reserve_full     (reserve_full),
    .open_valid       (open_valid),
    .wr_word          (wr_word),
    .wr_first         (wr_first),
    .wr_data          (buf_wr_data),
    .wr_channel       (wr_channel),
    .wr_vc            (wr_vc),
    .wr_route         (wr_route),
    .wr_sof_code      (wr_sof_code),
    .wr_redirect      (wr_redirect),
    .wr_close         (wr_close),
    .wr_bad           (wr_bad),
    .wr_eof_code      (wr_eof_code),
    .tag_fail         (tag_fail),
    .ret_drop         (ret_drop),
    .rx_open          (rx_open),
    .ev_crc_error     (ev_crc_error),
    .ev_format_error  (ev_format_error),
    .ev_drop_unmapped (ev_drop_unmapped),
    .ev_drop_mismatch (ev_drop_mismatch),
    .ev_drop_reserve  (ev_drop_reserve),
    .ev_drop_overrun  (ev_drop_overrun),
    .ev_drop_inactive (ev_drop_inactive)
  );

  vce_slow_drain #(
    .SD_ENTRIES (SD_ENTRIES)
  ) u_slow_drain (
    .clk                (core_gclk),
    .rst_n              (core_rst_sync_n),
    .link_reset         (link_reset),
    .cfg_sd_enable      (cfg_sd_enable),
    .cfg_sd_age         (cfg_sd_age),
    .sd_lookup          (sd_lookup),
    .sd_lookup_did      (sd_lookup_did),
    .sd_hit             (sd_hit),
    .sd_count_up        (sd_count_up),
    .sd_insert          (sd_insert),
    .sd_insert_did      (sd_insert_did),
    .sd_insert_channel  (sd_insert_channel),
    .sd_release         (sd_release),
    .sd_release_did     (sd_release_did),
    .frame_done         (frame_done),
    .frame_done_channel (frame_done_channel),
    .occupancy          (occupancy),
    .fence_open         (fence_open),
    .sd_index           (sd_index),
    .sd_entry           (sd_entry),
    .ev_sd_insert       (ev_sd_insert),
    .ev_sd_full         (ev_sd_full)
  );

  vce_buf_write #(
    .SINGLE_PORT (BUFFER_SINGLE_PORT)
  ) u_buf_write (
    .clk                 (core_gclk),
    .rst_n               (core_rst_sync_n),
    .link_reset          (link_reset),
    .cfg_frame_words     (cfg_frame_words),
    .cfg_region_base     (cfg_region_base),
    .cfg_region_credit   (cfg_region_credit),
    .cfg_lp_channel      (cfg_lp_channel),
    .cfg_lp_reserve      (cfg_lp_reserve),
    .wr_word             (wr_word),
    .wr_first            (wr_first),
    .wr_data             (buf_wr_data),
    .wr_channel          (wr_channel),
    .wr_vc               (wr_vc),
    .wr_route            (wr_route),
    .wr_sof_code         (wr_sof_code),
    .wr_redirect         (wr_redirect),
    .wr_close            (wr_close),
    .wr_bad              (wr_bad),
    .wr_eof_code         (wr_eof_code),
    .region_full         (region_full),
    .reserve_full        (reserve_full),
    .region_last         (region_last),
    .buf_write_en        (buf_write_en),
    .buf_write_addr      (buf_write_addr),
    .buf_write_data      (buf_write_data),
    .buf_write_held      (buf_write_held),
    .buf_write_mask      (buf_write_mask),
    .open_valid          (open_valid),
    .open_channel        (open_channel),
    .open_vc             (open_vc),
    .open_route          (open_route),
    .open_sof_code       (open_sof_code),
    .open_start          (open_start),
    .open_words          (open_words),
    .desc_write          (desc_write),
    .desc_channel        (desc_channel),
    .desc_data           (desc_data),
    .frame_done          (frame_done),
    .frame_done_channel  (frame_done_channel),
    .frame_done_redirect (frame_done_redirect),
    .occupancy           (occupancy),
    .ev_rx_frame         (ev_rx_frame)
  );

  vce_buffer #(
    .SINGLE_PORT (BUFFER_SINGLE_PORT)
  ) u_buffer (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .buf_write_en    (buf_write_en),
    .buf_write_addr  (buf_write_addr),
    .buf_write_data  (buf_write_data),
    .buf_write_held  (buf_write_held),
    .buf_write_mask  (buf_write_mask),
    .buf_read_en     (buf_read_en),
    .buf_read_addr   (buf_read_addr),
    .buf_read_half   (buf_read_half),
    .buf_read_data   (buf_read_data),
    .buf_read_second (buf_read_second),
    .buf_read_wait   (buf_read_wait)
  );

  vce_desc_queue u_desc_queue (
    .clk          (core_gclk),
    .rst_n        (core_rst_sync_n),
    .link_reset   (link_reset),
    .desc_write   (desc_write),
    .desc_channel (desc_channel),
    .desc_data    (desc_data),
    .desc_skip    (desc_skip),
    .head_pop     (head_pop),
    .head_valid   (head_valid),
    .queue_empty  (queue_empty),
    .head_desc    (head_desc)
  );

  // scheduler and crossbar output
  vce_scheduler #(
    .SINGLE_PORT (BUFFER_SINGLE_PORT)
  ) u_scheduler (
    .clk                 (core_gclk),
    .rst_n               (core_rst_sync_n),
    .link_reset          (link_reset),
    .stop_pending        (stop_pending),
    .cfg_region_base     (cfg_region_base),
    .region_last         (region_last),
    .cfg_lp_channel      (cfg_lp_channel),
    .cfg_sd_threshold    (cfg_sd_threshold),
    .cfg_wrr_weight      (cfg_wrr_weight),
    .head_valid          (head_valid),
    .queue_empty         (queue_empty),
    .head_desc           (head_desc),
    .head_pop            (head_pop),
    .open_valid          (open_valid),
    .open_channel        (open_channel),
    .open_vc             (open_vc),
    .open_route          (open_route),
    .open_sof_code       (open_sof_code),
    .open_start          (open_start),
    .open_words          (open_words),
    .desc_write          (desc_write),
    .desc_data           (desc_data),
    .desc_skip           (desc_skip),
    .fence_open          (fence_open),
    .buf_read_en         (buf_read_en),
    .buf_read_addr       (buf_read_addr),
    .buf_read_half       (buf_read_half),
    .buf_read_data       (buf_read_data),
    .buf_read_second     (buf_read_second),
    .buf_read_wait       (buf_read_wait),
    .frame_done          (frame_done),
    .frame_done_channel  (frame_done_channel),
    .frame_done_redirect (frame_done_redirect),
    .ret_read            (ret_read),
    .sd_insert           (sd_insert),
    .sd_insert_did       (sd_insert_did),
    .sd_insert_channel   (sd_insert_channel),
    .sd_release          (sd_release),
    .sd_release_did      (sd_release_did),
    .xbar_out_valid      (xbar_out_valid),
    .xbar_out_ready      (xbar_out_ready),
    .xbar_out_data       (xbar_out_data),
    .xbar_out_sof        (xbar_out_sof),
    .xbar_out_eof        (xbar_out_eof),
    .xbar_out_abort      (xbar_out_abort),
    .xbar_out_vc         (xbar_out_vc),
    .xbar_out_route      (xbar_out_route),
    .xbar_out_sof_code   (xbar_out_sof_code),
    .xbar_out_eof_code   (xbar_out_eof_code),
    .xbar_out_idle       (xbar_out_idle),
    .ev_xbar_abort       (ev_xbar_abort)
  );

  // transmit and pcs transmit register
  vce_tx u_tx (
    .clk              (core_gclk),
    .clk_free         (core_clk),
    .rst_n            (core_rst_sync_n),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_ready    (xbar_in_ready),
    .xbar_in_data     (xbar_in_data),
    .xbar_in_sof      (xbar_in_sof),
    .xbar_in_eof      (xbar_in_eof),
    .xbar_in_abort    (xbar_in_abort),
    .xbar_in_vc       (xbar_in_vc),
    .xbar_in_sof_code (xbar_in_sof_code),
    .xbar_in_eof_code (xbar_in_eof_code),
    .port_state       (port_state),
    .link_active      (link_active),
    .link_reset       (link_reset),
    .stop_pending     (stop_pending),
    .force_ols        (force_ols),
    .credit_valid     (credit_valid),
    .credit_count     (credit_count),
    .ret_drop         (ret_drop),
    .ret_read         (ret_read),
    .cfg_tx_credit    (cfg_tx_credit),
    .pcs_tx_data      (pcs_tx_data),
    .pcs_tx_ctrl      (pcs_tx_ctrl),
    .tx_idle          (tx_idle),
    .credit_now       (credit_now),
    .ev_tx_frame      (ev_tx_frame),
    .ev_tx_underrun   (ev_tx_underrun)
  );

  // register port and registers
  vce_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst_n          (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .core_available (core_available),
    .core_running   (core_running),
    .req_level      (req_level),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_level      (ack_level),
    .ack_err        (ack_err),
    .ack_rdata      (ack_rdata)
  );

  vce_csr #(
    .SD_ENTRIES     (SD_ENTRIES),
    .SINGLE_PORT    (BUFFER_SINGLE_PORT),
    .BLOCK_ID       (BLOCK_ID),
    .BASE_REVISION  (BASE_REVISION),
    .METAL_REVISION (METAL_REVISION)
  ) u_csr (
    .clk               (core_gclk),
    .clk_free          (core_clk),
    .rst_n             (core_rst_sync_n),
    .req_level         (req_level),
    .req_we            (req_we),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_level         (ack_level),
    .ack_err           (ack_err),
    .ack_rdata         (ack_rdata),
    .core_available    (core_available),
    .reg_busy          (reg_busy),
    .port_state        (port_state),
    .link_up           (link_up),
    .rx_in_sync        (rx_in_sync),
    .credit_now        (credit_now),
    .occupancy         (occupancy),
    .cfg_enable        (cfg_enable),
    .cfg_link_reset    (cfg_link_reset),
    .cfg_frame_words   (cfg_frame_words),
    .cfg_region_base   (cfg_region_base),
    .cfg_region_credit (cfg_region_credit),
    .cfg_lp_channel    (cfg_lp_channel),
    .cfg_lp_reserve    (cfg_lp_reserve),
    .cfg_sd_threshold  (cfg_sd_threshold),
    .cfg_sd_age        (cfg_sd_age),
    .cfg_sd_enable     (cfg_sd_enable),
    .cfg_wrr_weight    (cfg_wrr_weight),
    .cfg_tx_credit     (cfg_tx_credit),
    .cmap_req          (cmap_req),
    .cmap_we           (cmap_we),
    .cmap_addr         (cmap_addr),
    .cmap_wdata        (cmap_wdata),
    .cmap_done         (cmap_done),
    .cmap_rdata        (cmap_rdata),
    .cmap_busy         (cmap_busy),
    .sd_index          (sd_index),
    .sd_entry          (sd_entry),
    .ev_crc_error      (ev_crc_error),
    .ev_format_error   (ev_format_error),
    .ev_drop_unmapped  (ev_drop_unmapped),
    .ev_drop_mismatch  (ev_drop_mismatch),
    .ev_drop_reserve   (ev_drop_reserve),
    .ev_drop_overrun   (ev_drop_overrun),
    .ev_drop_inactive  (ev_drop_inactive),
    .ev_sd_insert      (ev_sd_insert),
    .ev_sd_full        (ev_sd_full),
    .ev_xbar_abort     (ev_xbar_abort),
    .ev_rx_frame       (ev_rx_frame),
    .ev_tx_frame       (ev_tx_frame),
    .ev_tx_underrun    (ev_tx_underrun),
    .ev_loss_of_sync   (ev_loss_of_sync),
    .ev_link_reset     (link_reset)
  );
