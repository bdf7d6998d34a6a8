  // receive FIFO at the clock offsets and link rules of the specification

  task automatic read_counter(int addr, output logic [31:0] value);
    reg_read(addr, value, 0);
  endtask

  // The neighbor sends frames of 535 stored words back to back while the crossbar offers 7-word frames on
  // every channel, so that it owes some 40 returns at each of its gaps and sends them there with no IDLE
  // after them. rx_clk runs faster than core_clk by the given offset, for long enough that a receiver that
  // makes an entry of every word of such a gap fills its FIFO. Every word must reach the crossbar and no
  // counter of a fault may move.
  task automatic overrun_case(real ppm, int frames);
    int counters[$];
    logic [31:0] start_value[$];
    logic [31:0] value;
    longint first;
    longint start;
    longint gaps;
    longint returns;
    int aborted;
    string what;
    what = $sformatf("rx_clk %0.0f ppm fast with returns filling every gap", ppm);
    case_begin(what);
    counters = '{ADDR_RX_CRC_ERRORS, ADDR_RX_FORMAT_ERRORS, ADDR_DROP_UNMAPPED, ADDR_DROP_MISMATCH,
                 ADDR_DROP_RESERVE, ADDR_DROP_OVERRUN, ADDR_DROP_INACTIVE, ADDR_LOSS_OF_SYNC, ADDR_LINK_RESETS,
                 ADDR_XBAR_ABORTS, ADDR_TX_UNDERRUNS};
    foreach (counters[i]) begin
      read_counter(counters[i], value);
      start_value.push_back(value);
    end
    aborted = sb.frames_aborted;
    rx_min_length = LONGEST_FRAME;
    rx_max_length = LONGEST_FRAME;
    rx_queue_depth = 2;
    tx_min_length = 7;
    tx_max_length = 7;
    tx_queue_depth = 4;
    u_neighbor.return_delay = 1;
    rx_period_ns = core_period_ns * (1.0 - ppm * 1.0e-6);
    first = u_neighbor.sent_frames;
    start = cycle;
    rx_traffic_on = 1;
    tx_traffic_on = 1;

    // gaps from the second frame on, the first following the idle link
    while (u_neighbor.sent_frames < first + 2 && cycle - start < 2000)
      @(posedge core_clk);
    gaps = sof_count;
    returns = sof_vc_rdy_total;
    sof_others_most = 0;
    while (u_neighbor.sent_frames < first + frames && cycle - start < frames * 700)
      @(posedge core_clk);
    if (u_neighbor.sent_frames < first + frames)
      sb.error($sformatf("%s: %0d of %0d frames sent in %0d cycles", what, u_neighbor.sent_frames - first, frames,
                         cycle - start));
    gaps = sof_count - gaps;
    returns = sof_vc_rdy_total - returns;
    if (returns < 30 * gaps || sof_others_most > 1)
      sb.error($sformatf("%s: %0d VC_RDY in %0d gaps, and up to %0d other ordered sets in one", what, returns, gaps,
                         sof_others_most));
    rx_traffic_on = 0;
    tx_traffic_on = 0;
    drain();
    $display("note: %s: %0d frames in %0d cycles, %0.1f VC_RDY a gap", what, u_neighbor.sent_frames - first,
             cycle - start, real'(returns) / gaps);
    rx_period_ns = 9.410;
    u_neighbor.return_delay = 10;
    foreach (counters[i]) begin
      read_counter(counters[i], value);
      if (value !== start_value[i])
        sb.error($sformatf("%s: counter %03h moved from %0d to %0d", what, counters[i], start_value[i], value));
    end
    if (sb.frames_aborted != aborted)
      sb.error($sformatf("%s: %0d frames left with xbar_out_abort", what, sb.frames_aborted - aborted));
    check_credit_now();
    case_end(what);
  endtask

  // The neighbor's frames follow each other with no ordered set between them but the two or three returns
  // that it owes for the crossbar's frames of 200 words on one channel, and rx_clk runs 5000 ppm fast, so the
  // FIFO fills. A frame that lost a word must leave bad with EOFa and count once in RX_FORMAT_ERRORS. A VC_RDY
  // or delimiter that finds the FIFO full must start a link reset, so with no link reset every frame leaves,
  // none merged into another, and the credits agree at both ends.
  task automatic overrun_outside_rules_case();
    logic [31:0] format_before;
    logic [31:0] crc_before;
    logic [31:0] resets_before;
    logic [31:0] value;
    longint first;
    longint seen;
    longint start;
    int aborted;
    int frames;
    string what;
    what = "gaps of fewer than six ordered sets, rx_clk 5000 ppm fast";
    case_begin(what);
    read_counter(ADDR_RX_FORMAT_ERRORS, format_before);
    read_counter(ADDR_RX_CRC_ERRORS, crc_before);
    read_counter(ADDR_LINK_RESETS, resets_before);
    fifo_bound_on = 0;
    sb.disturb(what, 0);
    sb.widen(ADDR_LINK_RESETS, 2);
    aborted = sb.frames_aborted;
    seen = u_sink.frames_seen;
    frames = 14;
    rx_min_length = LONGEST_FRAME;
    rx_max_length = LONGEST_FRAME;
    rx_queue_depth = 2;
    rx_may_lose = 1;
    tx_min_length = 200;
    tx_max_length = 200;
    tx_queue_depth = 1;
    tx_channel_mask = 8'h04;
    u_neighbor.min_gap = 0;
    rx_period_ns = core_period_ns * (1.0 - 5000.0e-6);
    first = u_neighbor.sent_frames;
    start = cycle;
    rx_traffic_on = 1;
    tx_traffic_on = 1;
    while (u_neighbor.sent_frames < first + frames && cycle - start < frames * 700)
      @(posedge core_clk);
    rx_traffic_on = 0;
    tx_traffic_on = 0;
    drain();
    frames = int'(u_neighbor.sent_frames - first);
    rx_may_lose = 0;
    tx_channel_mask = 8'hFF;
    u_neighbor.min_gap = 6;
    rx_period_ns = 9.410;
    wait_link();
    sb.settle();
    fifo_bound_again();

    aborted = sb.frames_aborted - aborted;
    read_counter(ADDR_LINK_RESETS, value);
    if (value == resets_before) begin
      if (u_sink.frames_seen - seen != frames)
        sb.error($sformatf("%s: %0d frames sent and %0d left on the crossbar with no link reset", what, frames,
                           u_sink.frames_seen - seen));
      read_counter(ADDR_RX_FORMAT_ERRORS, value);
      if (value - format_before != aborted)
        sb.error($sformatf("%s: RX_FORMAT_ERRORS rose by %0d for %0d frames that lost words", what,
                           value - format_before, aborted));
      check_credit_now();
    end
    else
      $display("note: %s: a link reset followed", what);
    read_counter(ADDR_RX_CRC_ERRORS, value);
    if (value !== crc_before)
      sb.error($sformatf("%s: RX_CRC_ERRORS rose by %0d", what, value - crc_before));
    if (aborted == 0)
      sb.error($sformatf("%s: no frame of %0d lost a word, or none that did was marked bad", what, frames));
    $display("note: %s: %0d frames, %0d left bad", what, frames, aborted);
    case_end(what);
  endtask

  // A run of unknown words outside frames with rx_clk 5% fast fills the FIFO with words that are no data of a
  // frame. The first one lost must count in RX_FORMAT_ERRORS and start a link reset.
  task automatic unknown_run_case();
    logic [31:0] format_before;
    logic [31:0] resets_before;
    logic [31:0] value;
    logic [31:0] data[$];
    logic [3:0] ctrl[$];
    vce_frame f;
    int words;
    string what;
    what = "unknown words filling the FIFO";
    case_begin(what);
    words = 600;
    read_counter(ADDR_RX_FORMAT_ERRORS, format_before);
    read_counter(ADDR_LINK_RESETS, resets_before);
    fifo_bound_on = 0;
    sb.disturb(what, 0);
    sb.widen(ADDR_LINK_RESETS, 2);
    sb.widen(ADDR_RX_FORMAT_ERRORS, words);
    for (int i = 0; i < words; i++) begin
      data.push_back($urandom());
      ctrl.push_back(4'b0100);
    end
    f = new();
    f.build_raw(data, ctrl);
    rx_period_ns = core_period_ns * 0.95;
    u_neighbor.queue_frame(f);
    wait_neighbor_idle();
    rx_period_ns = 9.410;
    wait_link();
    sb.settle();
    drain();
    fifo_bound_again();
    read_counter(ADDR_LINK_RESETS, value);
    if (value == resets_before)
      sb.error($sformatf("%s: no link reset followed", what));
    read_counter(ADDR_RX_FORMAT_ERRORS, value);
    if (value - format_before < 1 || value - format_before > words)
      sb.error($sformatf("%s: RX_FORMAT_ERRORS rose by %0d for %0d unknown words", what, value - format_before,
                         words));
    case_end(what);
  endtask

  // rx_clk runs 16 times as fast as core_clk while the neighbor sends 20 unknown words outside frames and
  // the IDLE after them. The pointers take two core cycles to cross, so no read frees an entry before the
  // 17th word arrives: 16 words are stored, and words 17 to 20 and the IDLE that ends them are lost as one,
  // with nothing written in between. RX_FORMAT_ERRORS must rise by 17 (16 words and the loss) and LINK_RESETS
  // by 1, and nothing may reach the crossbar. LR must leave within LOSS_LR_CYCLES of the burst: 17 entries read
  // one a cycle, the write pointer's crossing and the cycles of the port state and the transmit register.
  localparam int LOSS_LR_CYCLES = 24;

  task automatic burst_loss_case();
    logic [31:0] format_before;
    logic [31:0] resets_before;
    logic [31:0] value;
    logic [31:0] data[$];
    logic [3:0] ctrl[$];
    longint seen;
    longint burst_end;
    longint lr_cycle;
    int aborted;
    int words;
    int stored;
    vce_frame f;
    string what;
    what = "a burst of unknown words at rx_clk 16 times core_clk";
    case_begin(what);
    words = 20;
    stored = 16;
    wait_cycles(60);
    read_counter(ADDR_RX_FORMAT_ERRORS, format_before);
    read_counter(ADDR_LINK_RESETS, resets_before);
    seen = u_sink.frames_seen;
    aborted = sb.frames_aborted;
    fifo_bound_on = 0;
    sb.disturb(what, 0);
    sb.count(ADDR_LINK_RESETS, 1);
    for (int i = 0; i <= stored; i++)
      sb.count(ADDR_RX_FORMAT_ERRORS, 1);
    for (int i = 0; i < words; i++) begin
      data.push_back($urandom());
      ctrl.push_back(4'b0100);
    end
    f = new();
    f.build_raw(data, ctrl);

    // the fast clock covers the words, the first IDLE after them and the front end's three stages
    rx_period_ns = core_period_ns / 16.0;
    u_neighbor.queue_frame(f);
    @(posedge rx_clk);
    while (!u_neighbor.idle())
      @(posedge rx_clk);
    repeat (8) @(posedge rx_clk);
    rx_period_ns = 9.410;
    burst_end = cycle;

    lr_cycle = -1;
    while (lr_cycle < 0 && cycle - burst_end < 200) begin
      @(posedge core_clk);
      if (pcs_tx_data === lr_word() && pcs_tx_ctrl === 4'b0001)
        lr_cycle = cycle;
    end
    if (lr_cycle < 0)
      sb.error($sformatf("%s: no LR left within 200 cycles of the burst", what));
    else if (lr_cycle - burst_end > LOSS_LR_CYCLES)
      sb.error($sformatf("%s: LR left %0d cycles after the burst, more than %0d", what, lr_cycle - burst_end,
                         LOSS_LR_CYCLES));
    else
      $display("note: %s: LR left %0d cycles after the burst", what, lr_cycle - burst_end);
    wait_link();
    sb.settle();
    fifo_bound_again();

    read_counter(ADDR_RX_FORMAT_ERRORS, value);
    if (value - format_before != stored + 1)
      sb.error($sformatf("%s: RX_FORMAT_ERRORS rose by %0d, expected %0d", what, value - format_before, stored + 1));
    read_counter(ADDR_LINK_RESETS, value);
    if (value - resets_before != 1)
      sb.error($sformatf("%s: LINK_RESETS rose by %0d, expected 1", what, value - resets_before));
    if (u_sink.frames_seen != seen || sb.frames_aborted != aborted)
      sb.error($sformatf("%s: %0d frames left on the crossbar", what, u_sink.frames_seen - seen));
    case_end(what);
  endtask

  // Twenty returns owed on one channel go out as one run of VC_RDY, more than one pass of 15 takes, and
  // must all count. Then 40 VC_RDY that the neighbor does not owe raise the credit to its limit of 63, and a
  // link reset loads it again.
  task automatic vc_rdy_run_case();
    logic [31:0] data[$];
    logic [3:0] ctrl[$];
    logic [31:0] value;
    longint start;
    vce_frame f;
    case_begin("runs of VC_RDY on one channel");
    u_neighbor.hold_returns = 1;
    for (int i = 0; i < 20; i++)
      u_source.queue.push_back(tx_frame(3, 4));
    start = cycle;
    while (u_neighbor.return_due.size() < 20 && cycle - start < 3000)
      @(posedge core_clk);
    if (u_neighbor.return_due.size() < 20)
      sb.error($sformatf("runs of VC_RDY: the block sent %0d of 20 frames", u_neighbor.return_due.size()));
    u_neighbor.hold_returns = 0;
    wait_link_quiet("runs of VC_RDY");
    check_credit_now();

    for (int i = 0; i < 40; i++) begin
      data.push_back(vc_rdy_word(5));
      ctrl.push_back(4'b0001);
    end
    f = new();
    f.build_raw(data, ctrl);
    u_neighbor.queue_frame(f);
    wait_neighbor_idle();
    wait_cycles(40);
    read_counter(ADDR_TX_CREDIT_NOW + 5, value);
    if (value !== 32'd63)
      sb.error($sformatf("runs of VC_RDY: TX_CREDIT_NOW[5] reads %0d after 40 VC_RDY over a credit of 32, expected 63",
                         value));
    sb.disturb("link reset written", 0);
    sb.count(ADDR_LINK_RESETS, 1);
    reg_write(ADDR_CONTROL, 32'h3);
    wait_link();
    sb.settle();
    check_credit_now();
    case_end("runs of VC_RDY on one channel");
  endtask

  task automatic overrun_cases();
    for (int c = 0; c < 8; c++)
      reg_write(ADDR_TX_CREDIT + c, 32'd32);
    sb.disturb("link reset written", 0);
    sb.count(ADDR_LINK_RESETS, 1);
    reg_write(ADDR_CONTROL, 32'h3);
    wait_link();
    sb.settle();
    overrun_case(100.0, 230);
    overrun_case(200.0, 120);
    overrun_outside_rules_case();
    unknown_run_case();
    burst_loss_case();
    vc_rdy_run_case();
  endtask
