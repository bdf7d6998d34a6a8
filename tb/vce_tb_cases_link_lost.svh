  // STATUS bit 6, the latched loss of sync

  int clear_meets_loss_trials = 40;
  int reg_reset_trials = 14;

  // rx_clk stops in the active state past the loss-of-sync limit, and the link comes back
  task automatic ordinary_loss(string what);
    sb.disturb("rx_clk lost");
    sb.count(ADDR_LOSS_OF_SYNC, 1);
    sb.widen(ADDR_LINK_RESETS, 3);
    if (link_up !== 1'b1)
      sb.error($sformatf("%s: the link is down before the loss of sync", what));
    lose_rx_clock(0);
    wait_cycles(LOSS_COUNT_CYCLES + 14);
    rx_enable = 1;
    wait_link();
    sb.settle();
  endtask

  task automatic expect_link_lost(bit expected, string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[6] !== expected)
      sb.error($sformatf("%s: STATUS reads %08h, expected bit 6 at %0d", what, value, expected));
  endtask

  // every case starts from a loss counted and shown once, so that a block without the flag fails it at once
  task automatic counted_loss(string what);
    ordinary_loss(what);
    expect_link_lost(1, {what, ", the first read after a loss"});
  endtask

  task automatic link_lost_two_reads();
    case_begin("link_lost_two_reads");
    counted_loss("link_lost_two_reads");
    expect_link_lost(0, "link_lost_two_reads, the second read after a loss");
    case_end("link_lost_two_reads");
  endtask

  // The loss is counted at a step of half a core cycle later in each trial, across the cycle in which a STATUS
  // read clears the flag. Exactly one of that read and the next must show it, whichever cycle it met. The core
  // clears about 17 cycles after the request and counts about 12 after rx_clk stops, so rx_clk stops from 4.5
  // cycles before the request to 15 after it.
  task automatic link_lost_clear_meets_loss();
    int shown_first;
    int shown_second;
    real offset;
    case_begin("link_lost_clear_meets_loss");
    counted_loss("link_lost_clear_meets_loss");
    shown_first = 0;
    shown_second = 0;
    for (int k = 0; k < clear_meets_loss_trials; k++) begin
      logic [31:0] first;
      logic [31:0] second;
      real request_ns;
      offset = (k - 9) / 2.0;
      sb.disturb("rx_clk lost");
      sb.count(ADDR_LOSS_OF_SYNC, 1);
      sb.widen(ADDR_LINK_RESETS, 3);
      if (link_up !== 1'b1)
        sb.error("link_lost_clear_meets_loss: the link is down before the loss of sync");

      // a read posted between edges is raised 1 ns after the next reg_clk edge
      @(posedge reg_clk);
      #(1.0);
      request_ns = $realtime + 5 * reg_period_ns;
      branches_done = 0;
      fork
        begin
          #(4 * reg_period_ns);
          reg_read(ADDR_STATUS, first);
          branches_done++;
        end
        begin
          #(request_ns - $realtime + offset * core_period_ns);
          rx_enable = 0;
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      wait_cycles(LOSS_COUNT_CYCLES + 4);
      reg_read(ADDR_STATUS, second);
      if (first[6] + second[6] != 1)
        sb.error($sformatf("link_lost_clear_meets_loss: a loss %0.1f core cycles after the request was shown by %0d of the two reads (STATUS %08h, then %08h)",
                           offset, first[6] + second[6], first, second));
      shown_first += first[6];
      shown_second += second[6];
      rx_enable = 1;
      wait_link();
      sb.settle();
    end
    $display("note: link_lost_clear_meets_loss: %0d losses shown by the read they met, %0d by the read after it",
             shown_first, shown_second);
    case_end("link_lost_clear_meets_loss");
  endtask

  // a core reset clears the flag; a link reset and a reg reset leave it
  task automatic link_lost_resets();
    logic [31:0] value;
    bit err;
    bit lost;
    int cleared;
    longint start;
    case_begin("link_lost_core_reset");
    counted_loss("link_lost_core_reset");
    ordinary_loss("link_lost_core_reset");
    core_reset_pulse(40);
    u_reg.access(0, ADDR_ID, 32'h0, err, value, lost);
    if (err || value !== ID_VALUE)
      sb.error($sformatf("the first access after a core reset returned %08h, reg_err %b", value, err));
    expect_link_lost(0, "link_lost_core_reset, after a core reset");
    recover_from_core_reset(0);
    case_end("link_lost_core_reset");

    case_begin("link_lost_link_reset");
    counted_loss("link_lost_link_reset");
    ordinary_loss("link_lost_link_reset");
    sb.disturb("link reset written");
    sb.widen(ADDR_LINK_RESETS, 2);
    branches_done = 0;
    fork
      begin
        reg_write(ADDR_CONTROL, 32'h3);
        branches_done++;
      end
    join_none
    start = cycle;
    while (link_up !== 1'b0 && cycle - start < 400)
      @(posedge core_clk);
    if (link_up !== 1'b0)
      sb.error("link_lost_link_reset: link_up did not fall after CONTROL.link_reset was written");
    wait (branches_done == 1);
    wait_link();
    sb.settle();
    expect_link_lost(1, "link_lost_link_reset, after a link reset");
    case_end("link_lost_link_reset");

    case_begin("link_lost_reg_reset");
    counted_loss("link_lost_reg_reset");
    ordinary_loss("link_lost_reg_reset");
    exact_reg_reset(8);
    first_access_after_reg_reset();
    expect_link_lost(1, "link_lost_reg_reset, after a reg reset");

    // A STATUS read cut short by a reg reset may or may not have reached the core. Either way the next read
    // clears what is left, and the one after reads 0.
    cleared = 0;
    for (int k = 0; k < reg_reset_trials; k++) begin
      ordinary_loss("link_lost_reg_reset");
      branches_done = 0;
      fork
        begin
          u_reg.access(0, ADDR_STATUS, 32'h0, err, value, lost);
          branches_done++;
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_cycles(k);
          exact_reg_reset(8);
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      first_access_after_reg_reset();
      reg_read(ADDR_STATUS, value);
      cleared += !value[6];
      expect_link_lost(0, $sformatf("link_lost_reg_reset, the second read after a reg reset %0d cycles into a STATUS read", k));
    end
    $display("note: link_lost_reg_reset: %0d of %0d STATUS reads cut by a reg reset cleared the flag", cleared,
             reg_reset_trials);
    case_end("link_lost_reg_reset");
  endtask

  // rx_clk lost while the port is stopped, and while it is disabled, sets nothing
  task automatic link_lost_stopped_disabled();
    real request_ns;
    case_begin("link_lost_stopped");
    counted_loss("link_lost_stopped");
    sb.disturb("stop");
    sb.widen(ADDR_LINK_RESETS, 3);
    off_edge();
    stop_req = 1'b1;
    request_ns = $realtime;
    wait_stop_ack(request_ns, 557);
    lose_rx_clock(0);
    wait_cycles(LOSS_COUNT_CYCLES + 14);
    rx_enable = 1;
    wait_cycles(20);
    release_stop();
    wait_link();
    sb.settle();
    expect_link_lost(0, "link_lost_stopped, after rx_clk was lost while stopped");
    case_end("link_lost_stopped");

    case_begin("link_lost_disabled");
    counted_loss("link_lost_disabled");
    sb.disturb("disabled");
    sb.widen(ADDR_LINK_RESETS, 3);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(40);
    lose_rx_clock(0);
    wait_cycles(LOSS_COUNT_CYCLES + 14);
    rx_enable = 1;
    wait_cycles(100);
    bring_up();
    expect_link_lost(0, "link_lost_disabled, after rx_clk was lost while disabled");
    case_end("link_lost_disabled");
  endtask

  // a STATUS read refused while the port is stopped leaves the flag set
  task automatic link_lost_refused_read();
    logic [31:0] value;
    bit err;
    bit lost;
    real request_ns;
    case_begin("link_lost_refused_read");
    counted_loss("link_lost_refused_read");
    ordinary_loss("link_lost_refused_read");
    sb.disturb("stop");
    sb.widen(ADDR_LINK_RESETS, 3);
    off_edge();
    stop_req = 1'b1;
    request_ns = $realtime;
    wait_stop_ack(request_ns, 557);
    u_reg.access(0, ADDR_STATUS, 32'h0, err, value, lost);
    if (lost || !err)
      sb.error($sformatf("link_lost_refused_read: a STATUS read while stopped returned %08h without reg_err", value));
    release_stop();
    wait_link();
    sb.settle();
    expect_link_lost(1, "link_lost_refused_read, after a STATUS read refused while stopped");
    case_end("link_lost_refused_read");
  endtask

  task automatic link_lost_cases();
    phase("STATUS bit 6");
    link_lost_two_reads();
    link_lost_clear_meets_loss();
    link_lost_resets();
    link_lost_stopped_disabled();
    link_lost_refused_read();
  endtask
