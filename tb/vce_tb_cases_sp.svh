  // cases of the single-port level, run on both levels

  // A read waits only in a cycle in which its macro is written, so it waits at most one cycle while no buffer
  // macro is written in two cycles in a row. The bench holds that premise at the macros' pins, where it sees the
  // RTL and both netlists alike. The wait signal itself is inside the design, which the bench may not reach.
  always @(posedge judge)
    vce_sram_read_pkg::write_pair_ns = SINGLE_PORT_BUFFER ? 1.5 * core_period_ns : 0.0;

  always @(posedge core_clk) begin
    if (judge && core_rst_n === 1'b1)
      foreach (vce_sram_read_pkg::pair_ns[k])
        sb.error($sformatf("%s was written in two cycles in a row (row %0d at %0.3f ns), so a read of it waits twice",
                           vce_sram_read_pkg::instance_path[vce_sram_read_pkg::pair_instance[k]],
                           vce_sram_read_pkg::pair_address[k], vce_sram_read_pkg::pair_ns[k]));
    vce_sram_read_pkg::clear_pairs();
  end

  // After a core reset a frame is stored only in the active state, after the link reset that loads every
  // region's write pointer, so no buffer macro is written from the release of the reset until link_up rises.
  // The write pointers' own reset value is therefore never used.
  real core_release_ns = -1.0;

  always @(posedge core_rst_n)
    core_release_ns = $realtime;

  always @(posedge link_up) begin
    if (judge && core_release_ns >= 0.0)
      foreach (vce_sram_read_pkg::last_write_ns[k])
        if (vce_sram_read_pkg::last_write_ns[k] >= core_release_ns)
          sb.error($sformatf("%s was written at %0.3f ns, after the core reset ended at %0.3f ns and before link_up rose",
                             vce_sram_read_pkg::instance_path[k], vce_sram_read_pkg::last_write_ns[k], core_release_ns));
    core_release_ns = -1.0;
  end

  // latency at a wrap (DR26)

  // The SOF goes onto the pins 3 ps before a core edge and rx_clk then steps 6 ps later, so that the FIFO's
  // write pointer changes just after the core edge that would have taken it. The synchronizer then passes the
  // SOF one cycle later than the cycle of the SOF at the pins allows, as a late resolution does.
  task automatic send_late_resolved(vce_frame f);
    real rising_ns;
    real next_ns;
    real target_ns;
    longint core_edge;
    @(posedge rx_clk);
    rising_ns = $realtime;
    #(1.0);
    next_ns = rising_ns + rx_period_ns;
    core_edge = longint'($ceil((next_ns + 0.003 - sb.core_t0_ns) / core_period_ns));
    target_ns = sb.core_t0_ns + core_edge * core_period_ns - 0.003;
    rx_nudge_ns = target_ns - next_ns;
    u_neighbor.queue_frame(f);
    @(posedge rx_clk);
    #(1.0);
    rx_nudge_ns = 0.006;
    if (f.seq < 0 || f.sent_ns < target_ns - 0.0015 || f.sent_ns > target_ns + 0.0015)
      sb.error($sformatf("bench: frame %0d went onto the pins at %0.3f ns, not at %0.3f ns", f.id, f.sent_ns,
                         target_ns));
  endtask

  // frames of the neighbor's queue that move a region's write pointer by a number of words
  task automatic fill_region(int channel, int words, ref int count);
    while (words > 0) begin
      int length;
      length = (words <= LONGEST_FRAME) ? words : (words - LONGEST_FRAME >= SHORTEST_FRAME) ? LONGEST_FRAME :
               words - SHORTEST_FRAME;
      u_neighbor.queue_frame(rx_frame(channel, length));
      words -= length;
      count++;
    end
  endtask

  // Channel 0 holds four frame buffers of 535 words, whose end is not a multiple of 8 words before rounding.
  // A frame of 24 words starts at each of the 8 words before the wrap, so that it meets the wrap within its
  // first 8 words at every position of the macro rotation, and once at the wrap itself.
  task automatic latency_wrap_case();
    int span;
    int offset;
    int starts[$];
    int cut_max;
    int credit_max;
    real rx_period_before;
    string by_start;
    case_begin("latency_wrap");
    drain();
    link_down_for_config();
    packed_regions = 1;
    want_frame_words = LONGEST_FRAME;
    for (int c = 0; c < 8; c++) begin
      want_credit[c] = (c == 0) ? 4 : 1;
      want_tx_credit[c] = 1;
    end
    want_lp_reserve = 0;
    program_regions();
    bring_up();
    span = sb.cfg.span_of(0);
    for (int k = 8; k >= 1; k--)
      starts.push_back(span - k);
    starts.push_back(0);
    rx_period_before = rx_period_ns;
    rx_period_ns = core_period_ns;
    u_neighbor.log_vc_rdy = 1;
    offset = 0;
    cut_max = -1000;
    credit_max = -1000;
    by_start = "";
    foreach (starts[i]) begin
      vce_frame f;
      int words;
      int count;
      int last_word;
      int cycles;
      bit found;
      longint seen;

      // fillers bring the write pointer to the start
      words = (starts[i] - offset + span) % span;
      if (words > 0 && words < SHORTEST_FRAME)
        words += span;
      seen = u_sink.frames_seen;
      count = 0;
      fill_region(0, words, count);
      offset = starts[i];
      wait_frames_seen(seen + count, 6000);
      wait_cycles(40);

      // the timed frame, alone on an empty channel
      f = rx_frame(0, 24);
      f.measure = 1;
      last_word = sb.cfg.region_base[0] + (offset + 23) % span;
      offset = (offset + 24) % span;
      seen = u_sink.frames_seen;
      sb.cut_through_max = -1000;
      u_neighbor.vc_rdy_cycle.delete();
      u_neighbor.vc_rdy_channel.delete();
      vce_sram_read_pkg::clear_reads();
      vce_sram_read_pkg::logging = 1;
      send_late_resolved(f);
      wait_frames_seen(seen + 1);
      wait_cycles(30);
      vce_sram_read_pkg::logging = 0;
      credit_return_of(f.id, 0, last_word, cycles, found);
      by_start = {by_start, $sformatf(" %0d:%0d/%0d", starts[i], sb.cut_through_max, found ? cycles : -1)};
      if (sb.cut_through_max > cut_max)
        cut_max = sb.cut_through_max;
      if (found && cycles > credit_max)
        credit_max = cycles;
    end
    rx_period_ns = rx_period_before;
    $display("FIGURE wrap_cut_through_cycles %0d", cut_max);
    $display("FIGURE wrap_credit_return_cycles %0d", credit_max);
    $display({$sformatf("note: region of %0d words, start: cut-through/credit return cycles:", span), by_start});
    if (cut_max > 20)
      sb.error($sformatf("cut-through at a wrap took %0d cycles, over the limit of 20", cut_max));
    if (credit_max > 6)
      sb.error($sformatf("credit return at a wrap took %0d cycles, over the limit of 6", credit_max));
    drain();
    case_end("latency_wrap");
  endtask

  // throughput with frames of every length back to back (DR27)

  bit every_length_on = 0;
  longint every_length_gaps = 0;

  // within a frame on the crossbar xbar_out_valid stays high while ready is, as rx_clk runs faster than core_clk
  always @(posedge core_clk)
    if (every_length_on && u_sink.in_frame && xbar_out_valid !== 1'b1 && xbar_out_ready === 1'b1)
      every_length_gaps++;

  // Every length from 7 to 535 once, in a random order, over four regions of 3, 4, 6 and 2 frame buffers of
  // 535 words, none a multiple of 8 words before rounding, so that frames wrap at every offset.
  task automatic throughput_every_length();
    int lengths[$];
    longint sink_words0;
    longint slots0;
    longint required0;
    longint cycle0;
    real capacity;
    real pct;
    int words;
    longint sent_before;
    case_begin("throughput_every_length");
    drain();
    link_down_for_config();
    packed_regions = 1;
    want_frame_words = LONGEST_FRAME;
    for (int c = 0; c < 8; c++) begin
      want_credit[c] = (c == 0) ? 3 : (c == 1) ? 4 : (c == 2) ? 6 : (c == 3) ? 2 : 0;
      want_tx_credit[c] = 1;
    end
    want_lp_reserve = 0;
    program_regions();
    reg_write(ADDR_SD_CONTROL, 32'h0);
    bring_up();
    u_sink.mode = u_sink.READY_ALWAYS;
    for (int length = SHORTEST_FRAME; length <= LONGEST_FRAME; length++)
      lengths.push_back(length);
    for (int i = lengths.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = $urandom_range(i, 0);
      held = lengths[i];
      lengths[i] = lengths[j];
      lengths[j] = held;
    end
    words = 0;
    sent_before = u_neighbor.sent_frames;
    foreach (lengths[i]) begin
      u_neighbor.queue_frame(rx_frame(i % 4, lengths[i]));
      words += lengths[i];
    end

    // the window runs from the first SOF to the last EOF on the link
    while (u_neighbor.sent_frames == sent_before)
      @(posedge core_clk);
    cycle0 = cycle;
    sink_words0 = u_sink.words_accepted;
    slots0 = u_neighbor.sent_slots;
    required0 = u_neighbor.sent_required;
    every_length_gaps = 0;
    every_length_on = 1;
    wait_neighbor_idle(2 * words);
    capacity = real'((u_neighbor.sent_slots - slots0) - (u_neighbor.sent_required - required0));
    pct = 100.0 * real'(u_sink.words_accepted - sink_words0) / capacity;
    drain();
    every_length_on = 0;
    $display("FIGURE every_length_throughput_pct %0.2f", pct);
    $display("note: %0d frames of %0d words in %0d cycles, %0d cycles with xbar_out_valid low inside a frame",
             lengths.size(), words, cycle - cycle0, every_length_gaps);
    if (every_length_gaps > 0)
      sb.error($sformatf("xbar_out_valid fell inside a frame in %0d cycles with the crossbar ready",
                         every_length_gaps));
    case_end("throughput_every_length");
  endtask

  // region registers against the rule

  // a write as the register map takes it, then the register as it must read
  task automatic region_write(int addr, int value);
    logic [31:0] read_back;
    reg_write(addr, 32'(value));
    reg_read(addr, read_back);
  endtask

  // On helena_vce_sp a REGION_BASE that is not a multiple of 8 is refused and the register keeps its value,
  // and a region ends on the next multiple of 8 at or after base plus credit times frame size; on helena_vce
  // the same writes are taken as they fit.
  task automatic region_rule_case();
    int sizes[$];
    case_begin("region_rule");
    for (int k = 1; k < 8; k++) begin
      region_write(ADDR_REGION_BASE + 5, 5120 + k);
      region_write(ADDR_REGION_BASE + 5, 5120);
    end
    region_write(ADDR_REGION_BASE + 3, 3072 + 8 * 37 + 4);
    region_write(ADDR_REGION_BASE + 3, 3072 + 8 * 37);
    region_write(ADDR_REGION_BASE + 3, 3072);

    // the last base that fits, the next one and the words between, for frame sizes of every remainder by 8
    sizes = '{535, 533, 530, 300, 7};
    foreach (sizes[i]) begin
      int limit;
      region_write(ADDR_FRAME_WORDS, sizes[i]);
      limit = BUFFER_WORDS - region_span(1, sizes[i]);
      for (int x = limit - 8; x <= limit + 9; x++)
        region_write(ADDR_REGION_BASE + 7, x);
      region_write(ADDR_REGION_BASE + 7, limit);
    end

    // credit and frame size against a region that ends at the last word
    region_write(ADDR_REGION_BASE + 7, BUFFER_WORDS - region_span(2, 300));
    region_write(ADDR_FRAME_WORDS, 300);
    region_write(ADDR_REGION_CREDIT + 7, 2);
    region_write(ADDR_REGION_CREDIT + 7, 3);
    region_write(ADDR_FRAME_WORDS, 301);
    region_write(ADDR_FRAME_WORDS, 299);
    region_write(ADDR_LP_CONFIG, {18'h0, 6'd1, 5'h0, 3'd7});
    region_write(ADDR_REGION_CREDIT + 7, 1);
    region_write(ADDR_FRAME_WORDS, 535);
    region_write(ADDR_REGION_BASE + 7, 7168);
    case_end("region_rule");
  endtask

  // ID, REVISION and STATUS bit 6 (DR30)

  task automatic identity_case();
    logic [31:0] id;
    logic [31:0] revision;
    logic [31:0] status;
    bit present;
    case_begin("identity");
    reg_read(ADDR_ID, id);
    reg_read(ADDR_REVISION, revision);
    if (id !== HELENA_VCE_ID && id !== HELENA_VCE_SP_ID)
      sb.error($sformatf("ID reads %08h, the ID of no level", id));
    if ((id === HELENA_VCE_SP_ID) != SINGLE_PORT_BUFFER)
      sb.error($sformatf("ID reads %08h on the level with %s buffer macros", id,
                         SINGLE_PORT_BUFFER ? "single-port" : "two-port"));
    present = link_lost_present(id, revision);
    $display("note: ID %08h, REVISION %08h: STATUS bit 6 %s by the register map; by REVISION alone it would be %s",
             id, revision, present ? "present" : "absent",
             link_lost_present(HELENA_VCE_ID, revision) ? "present" : "absent");
    if (!present)
      sb.error($sformatf("ID %08h with REVISION %08h has no STATUS bit 6, which both levels must have", id, revision));
    ordinary_loss("identity");
    reg_read(ADDR_STATUS, status);
    if (status[6] !== present)
      sb.error($sformatf("STATUS reads %08h after a loss of sync on ID %08h, REVISION %08h", status, id, revision));
    case_end("identity");
  endtask

  // frames cut by a SOF of their own channel (single-port writer)

  // Each frame is cut by the SOF of the next frame on its own channel after 2 to 11 stored words, so that its
  // last word is held in half the trials and the next frame's first word then falls in the same entry.
  task automatic cut_into_own_channel_case();
    case_begin("cut_into_own_channel");
    for (int words = 2; words <= 11; words++) begin
      vce_frame chain[$];
      longint start;
      start = cycle;
      while (!(u_neighbor.idle() && u_neighbor.credit_full()) && cycle - start < 2000)
        @(posedge core_clk);
      queue_cut_chain('{words % 3, words % 3}, words, chain);
      wait_neighbor_idle();
      check_chain(chain, $sformatf("cut after %0d words by a frame of its own channel", words));
    end
    drain();
    case_end("cut_into_own_channel");
  endtask
