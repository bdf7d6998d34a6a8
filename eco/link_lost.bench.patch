--- a/tb/helena_vce_tb.sv
+++ b/tb/helena_vce_tb.sv
@@ -291,6 +291,40 @@
   always @(posedge stop_req)
     stop_rises++;
 
+  // A core reset leaves the offline state only through a link reset, which loads every region's write
+  // pointer, and frames are stored only once the port is active. So nothing leaves on the crossbar after a
+  // core reset until link_up has risen, whatever the pointers held before.
+  logic up_since_reset = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n !== 1'b1)
+      up_since_reset = 1'b0;
+    else if (link_up === 1'b1)
+      up_since_reset = 1'b1;
+    if (judge && core_rst_n === 1'b1 && !up_since_reset && xbar_out_valid === 1'b1)
+      sb.error("a frame left on the crossbar after a core reset before link_up rose");
+  end
+
+  // losses of sync for STATUS bit 6
+
+  // A loss counts only while the port is enabled, not stopped and in sync. link_up shows all three, so a loss
+  // is certain with link_up high and no stop requested, and possible wherever else the port runs.
+  function automatic void note_loss(int cycles);
+    if (!judge || core_rst_n !== 1'b1 || stop_ack === 1'b1 || !sb.cfg.enable)
+      return;
+    sb.loss_window($realtime, cycles, link_up === 1'b1 && stop_req === 1'b0);
+  endfunction
+
+  always @(negedge rx_enable)
+    note_loss(LOSS_COUNT_CYCLES);
+
+  always @(negedge rx_rst_n)
+    note_loss(LOSS_COUNT_CYCLES);
+
+  always @(posedge core_rst_n)
+    if (judge)
+      sb.link_lost.core_reset($realtime);
+
   function automatic void phase(string what);
     $display("note: cycle %0d, %s", cycle, what);
   endfunction
@@ -679,6 +713,7 @@
 `include "vce_tb_tests.svh"
 `include "vce_tb_cases_directed.svh"
 `include "vce_tb_cases_mutants.svh"
+`include "vce_tb_cases_link_lost.svh"
 
   // run selection
 
--- a/tb/model/vce_model_pkg.sv
+++ b/tb/model/vce_model_pkg.sv
@@ -99,8 +99,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5643_4531;
 
-  // base revision 1.2 in bits 15:8, metal revision 0 of the base layout in bits 3:0
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;
+  // Base revision in bits 15:8 and metal revision in bits 3:0, as the design's parameters set them. A netlist
+  // keeps no parameter, so the build passes both in as defines.
+  localparam logic [31:0] REVISION_VALUE = {16'h0, 8'(`VCE_BASE_REVISION), 4'h0, 4'(`VCE_METAL_REVISION)};
   localparam int BUFFER_WORDS = 8192;
   localparam int LONGEST_FRAME = 535;
   localparam int SHORTEST_FRAME = 7;
@@ -109,6 +110,10 @@
   localparam int SD_ENTRIES_MIN = 16;
   localparam int SD_ENTRIES_MAX = 48;
 
+  // a loss of sync is counted, and STATUS bit 6 set, within this many core cycles of rx_clk stopping or of an
+  // rx reset
+  localparam int LOSS_COUNT_CYCLES = 16;
+
   typedef struct {
     int kind;
     int code;
@@ -715,6 +720,76 @@
     endfunction
   endclass
 
+  // STATUS bit 6 from the losses of sync that the bench caused, each counted somewhere inside a window of
+  // time. A read clears what was counted before the core took it, so a certain loss is owed to the first read
+  // that follows its window, and one that met a read which showed 0 is owed to the next read.
+  class vce_link_lost;
+    real loss_from[$];
+    real loss_until[$];
+    bit loss_owed[$];
+    int free_reads = 0;
+
+    function void loss(real from_ns, real until_ns, bit certain);
+      loss_from.push_back(from_ns);
+      loss_until.push_back(until_ns);
+      loss_owed.push_back(certain);
+    endfunction
+
+    function void forget(int index);
+      loss_from.delete(index);
+      loss_until.delete(index);
+      loss_owed.delete(index);
+    endfunction
+
+    // a core reset released at this time clears every loss counted before it
+    function void core_reset(real at_ns);
+      for (int i = loss_from.size() - 1; i >= 0; i--) begin
+        if (loss_from[i] <= at_ns)
+          loss_owed[i] = 0;
+        if (loss_until[i] < at_ns)
+          forget(i);
+      end
+    endfunction
+
+    // a read cut short by a reg reset may have cleared any loss counted up to the given time
+    function void read_lost(real until_ns);
+      foreach (loss_from[i])
+        if (loss_from[i] <= until_ns)
+          loss_owed[i] = 0;
+    endfunction
+
+    // a read completed without error, from its request to its acknowledge; returns what is wrong, else ""
+    function string read(real asked_ns, real acked_ns, logic value);
+      bit must;
+      bit may;
+      string wrong;
+      must = 0;
+      may = 0;
+      wrong = "";
+      foreach (loss_from[i]) begin
+        if (loss_owed[i] && loss_until[i] < asked_ns)
+          must = 1;
+        if (loss_from[i] <= acked_ns)
+          may = 1;
+      end
+      if (may && !must)
+        free_reads++;
+      if ($isunknown(value))
+        wrong = "STATUS bit 6 is unknown";
+      else if (must && value == 1'b0)
+        wrong = "STATUS bit 6 reads 0 after a loss of sync counted since the last read";
+      else if (!may && value == 1'b1)
+        wrong = "STATUS bit 6 reads 1 with no loss of sync counted since the last read";
+      for (int i = loss_from.size() - 1; i >= 0; i--) begin
+        if (loss_until[i] < asked_ns)
+          forget(i);
+        else if (value === 1'b1 && loss_from[i] <= acked_ns)
+          loss_owed[i] = 0;
+      end
+      return wrong;
+    endfunction
+  endclass
+
   // what the block must do with one received frame
   class vce_rx_expect;
     vce_frame frame;
--- a/tb/vce_tb_cases_link_lost.svh
+++ b/tb/vce_tb_cases_link_lost.svh
@@ -0,0 +1,242 @@
+  // STATUS bit 6, the latched loss of sync
+
+  int clear_meets_loss_trials = 40;
+  int reg_reset_trials = 14;
+
+  // rx_clk stops in the active state past the loss-of-sync limit, and the link comes back
+  task automatic ordinary_loss(string what);
+    sb.disturb("rx_clk lost");
+    sb.count(ADDR_LOSS_OF_SYNC, 1);
+    sb.widen(ADDR_LINK_RESETS, 3);
+    if (link_up !== 1'b1)
+      sb.error($sformatf("%s: the link is down before the loss of sync", what));
+    lose_rx_clock(0);
+    wait_cycles(LOSS_COUNT_CYCLES + 14);
+    rx_enable = 1;
+    wait_link();
+    sb.settle();
+  endtask
+
+  task automatic expect_link_lost(bit expected, string what);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (value[6] !== expected)
+      sb.error($sformatf("%s: STATUS reads %08h, expected bit 6 at %0d", what, value, expected));
+  endtask
+
+  // every case starts from a loss counted and shown once, so that a block without the flag fails it at once
+  task automatic counted_loss(string what);
+    ordinary_loss(what);
+    expect_link_lost(1, {what, ", the first read after a loss"});
+  endtask
+
+  task automatic link_lost_two_reads();
+    case_begin("link_lost_two_reads");
+    counted_loss("link_lost_two_reads");
+    expect_link_lost(0, "link_lost_two_reads, the second read after a loss");
+    case_end("link_lost_two_reads");
+  endtask
+
+  // The loss is counted at a step of half a core cycle later in each trial, across the cycle in which a STATUS
+  // read clears the flag. Exactly one of that read and the next must show it, whichever cycle it met. The core
+  // clears about 17 cycles after the request and counts about 12 after rx_clk stops, so rx_clk stops from 4.5
+  // cycles before the request to 15 after it.
+  task automatic link_lost_clear_meets_loss();
+    int shown_first;
+    int shown_second;
+    real offset;
+    case_begin("link_lost_clear_meets_loss");
+    counted_loss("link_lost_clear_meets_loss");
+    shown_first = 0;
+    shown_second = 0;
+    for (int k = 0; k < clear_meets_loss_trials; k++) begin
+      logic [31:0] first;
+      logic [31:0] second;
+      real request_ns;
+      offset = (k - 9) / 2.0;
+      sb.disturb("rx_clk lost");
+      sb.count(ADDR_LOSS_OF_SYNC, 1);
+      sb.widen(ADDR_LINK_RESETS, 3);
+      if (link_up !== 1'b1)
+        sb.error("link_lost_clear_meets_loss: the link is down before the loss of sync");
+
+      // a read posted between edges is raised 1 ns after the next reg_clk edge
+      @(posedge reg_clk);
+      #(1.0);
+      request_ns = $realtime + 5 * reg_period_ns;
+      branches_done = 0;
+      fork
+        begin
+          #(4 * reg_period_ns);
+          reg_read(ADDR_STATUS, first);
+          branches_done++;
+        end
+        begin
+          #(request_ns - $realtime + offset * core_period_ns);
+          rx_enable = 0;
+          branches_done++;
+        end
+      join_none
+      wait (branches_done == 2);
+      wait_cycles(LOSS_COUNT_CYCLES + 4);
+      reg_read(ADDR_STATUS, second);
+      if (first[6] + second[6] != 1)
+        sb.error($sformatf("link_lost_clear_meets_loss: a loss %0.1f core cycles after the request was shown by %0d of the two reads (STATUS %08h, then %08h)",
+                           offset, first[6] + second[6], first, second));
+      shown_first += first[6];
+      shown_second += second[6];
+      rx_enable = 1;
+      wait_link();
+      sb.settle();
+    end
+    $display("note: link_lost_clear_meets_loss: %0d losses shown by the read they met, %0d by the read after it",
+             shown_first, shown_second);
+    case_end("link_lost_clear_meets_loss");
+  endtask
+
+  // a core reset clears the flag; a link reset and a reg reset leave it
+  task automatic link_lost_resets();
+    logic [31:0] value;
+    bit err;
+    bit lost;
+    int cleared;
+    longint start;
+    case_begin("link_lost_core_reset");
+    counted_loss("link_lost_core_reset");
+    ordinary_loss("link_lost_core_reset");
+    core_reset_pulse(40);
+    u_reg.access(0, ADDR_ID, 32'h0, err, value, lost);
+    if (err || value !== ID_VALUE)
+      sb.error($sformatf("the first access after a core reset returned %08h, reg_err %b", value, err));
+    expect_link_lost(0, "link_lost_core_reset, after a core reset");
+    recover_from_core_reset(0);
+    case_end("link_lost_core_reset");
+
+    case_begin("link_lost_link_reset");
+    counted_loss("link_lost_link_reset");
+    ordinary_loss("link_lost_link_reset");
+    sb.disturb("link reset written");
+    sb.widen(ADDR_LINK_RESETS, 2);
+    branches_done = 0;
+    fork
+      begin
+        reg_write(ADDR_CONTROL, 32'h3);
+        branches_done++;
+      end
+    join_none
+    start = cycle;
+    while (link_up !== 1'b0 && cycle - start < 400)
+      @(posedge core_clk);
+    if (link_up !== 1'b0)
+      sb.error("link_lost_link_reset: link_up did not fall after CONTROL.link_reset was written");
+    wait (branches_done == 1);
+    wait_link();
+    sb.settle();
+    expect_link_lost(1, "link_lost_link_reset, after a link reset");
+    case_end("link_lost_link_reset");
+
+    case_begin("link_lost_reg_reset");
+    counted_loss("link_lost_reg_reset");
+    ordinary_loss("link_lost_reg_reset");
+    exact_reg_reset(8);
+    first_access_after_reg_reset();
+    expect_link_lost(1, "link_lost_reg_reset, after a reg reset");
+
+    // A STATUS read cut short by a reg reset may or may not have reached the core. Either way the next read
+    // clears what is left, and the one after reads 0.
+    cleared = 0;
+    for (int k = 0; k < reg_reset_trials; k++) begin
+      ordinary_loss("link_lost_reg_reset");
+      branches_done = 0;
+      fork
+        begin
+          u_reg.access(0, ADDR_STATUS, 32'h0, err, value, lost);
+          branches_done++;
+        end
+        begin
+          wait (reg_req === 1'b1);
+          wait_reg_cycles(k);
+          exact_reg_reset(8);
+          branches_done++;
+        end
+      join_none
+      wait (branches_done == 2);
+      first_access_after_reg_reset();
+      reg_read(ADDR_STATUS, value);
+      cleared += !value[6];
+      expect_link_lost(0, $sformatf("link_lost_reg_reset, the second read after a reg reset %0d cycles into a STATUS read", k));
+    end
+    $display("note: link_lost_reg_reset: %0d of %0d STATUS reads cut by a reg reset cleared the flag", cleared,
+             reg_reset_trials);
+    case_end("link_lost_reg_reset");
+  endtask
+
+  // rx_clk lost while the port is stopped, and while it is disabled, sets nothing
+  task automatic link_lost_stopped_disabled();
+    real request_ns;
+    case_begin("link_lost_stopped");
+    counted_loss("link_lost_stopped");
+    sb.disturb("stop");
+    sb.widen(ADDR_LINK_RESETS, 3);
+    off_edge();
+    stop_req = 1'b1;
+    request_ns = $realtime;
+    wait_stop_ack(request_ns, 557);
+    lose_rx_clock(0);
+    wait_cycles(LOSS_COUNT_CYCLES + 14);
+    rx_enable = 1;
+    wait_cycles(20);
+    release_stop();
+    wait_link();
+    sb.settle();
+    expect_link_lost(0, "link_lost_stopped, after rx_clk was lost while stopped");
+    case_end("link_lost_stopped");
+
+    case_begin("link_lost_disabled");
+    counted_loss("link_lost_disabled");
+    sb.disturb("disabled");
+    sb.widen(ADDR_LINK_RESETS, 3);
+    reg_write(ADDR_CONTROL, 32'h0);
+    wait_cycles(40);
+    lose_rx_clock(0);
+    wait_cycles(LOSS_COUNT_CYCLES + 14);
+    rx_enable = 1;
+    wait_cycles(100);
+    bring_up();
+    expect_link_lost(0, "link_lost_disabled, after rx_clk was lost while disabled");
+    case_end("link_lost_disabled");
+  endtask
+
+  // a STATUS read refused while the port is stopped leaves the flag set
+  task automatic link_lost_refused_read();
+    logic [31:0] value;
+    bit err;
+    bit lost;
+    real request_ns;
+    case_begin("link_lost_refused_read");
+    counted_loss("link_lost_refused_read");
+    ordinary_loss("link_lost_refused_read");
+    sb.disturb("stop");
+    sb.widen(ADDR_LINK_RESETS, 3);
+    off_edge();
+    stop_req = 1'b1;
+    request_ns = $realtime;
+    wait_stop_ack(request_ns, 557);
+    u_reg.access(0, ADDR_STATUS, 32'h0, err, value, lost);
+    if (lost || !err)
+      sb.error($sformatf("link_lost_refused_read: a STATUS read while stopped returned %08h without reg_err", value));
+    release_stop();
+    wait_link();
+    sb.settle();
+    expect_link_lost(1, "link_lost_refused_read, after a STATUS read refused while stopped");
+    case_end("link_lost_refused_read");
+  endtask
+
+  task automatic link_lost_cases();
+    phase("STATUS bit 6");
+    link_lost_two_reads();
+    link_lost_clear_meets_loss();
+    link_lost_resets();
+    link_lost_stopped_disabled();
+    link_lost_refused_read();
+  endtask
--- a/tb/vce_tb_cases_mutants.svh
+++ b/tb/vce_tb_cases_mutants.svh
@@ -96,6 +96,51 @@
     drain();
   endtask
 
+  // Region 5 lies across the 4096-word line, so bit 12 of its last word is set, and region 6 begins at the
+  // word after it. Two frames of region 5 leave first, so that its third passes the last word in mid-frame
+  // while region 6 holds four short frames. A wrap that misses the last word writes over them.
+  task automatic wrap_beside_held_region();
+    logic [31:0] value;
+    longint seen;
+    phase("region 5 wrapped across the 4096-word line while region 6 holds frames");
+    link_down_for_config();
+    packed_regions = 0;
+    want_frame_words = 64;
+    for (int c = 0; c < 8; c++) begin
+      want_base[c] = c * 1024;
+      want_credit[c] = 1;
+    end
+    want_base[4] = 4608;
+    want_base[5] = 4032;
+    want_credit[5] = 2;
+    want_base[6] = 4160;
+    want_credit[6] = 4;
+    program_regions();
+    bring_up();
+
+    u_sink.mode = u_sink.READY_ALWAYS;
+    seen = u_sink.frames_seen;
+    u_neighbor.queue_frame(rx_frame(5, 40));
+    u_neighbor.queue_frame(rx_frame(5, 60));
+    wait_frames_seen(seen + 2);
+    u_sink.mode = u_sink.READY_HOLD;
+    for (int i = 0; i < 4; i++)
+      u_neighbor.queue_frame(rx_frame(6, 16));
+    u_neighbor.queue_frame(rx_frame(5, 60));
+    u_neighbor.queue_frame(rx_frame(5, 60));
+    wait_neighbor_idle(3000);
+    wait_cycles(40);
+    reg_read(ADDR_OCCUPANCY + 5, value);
+    if (value !== 32'd2)
+      sb.error($sformatf("OCCUPANCY[5] reads %0d with two frames held past its wrap", value));
+    reg_read(ADDR_OCCUPANCY + 6, value);
+    if (value !== 32'd4)
+      sb.error($sformatf("OCCUPANCY[6] reads %0d with four frames held", value));
+    u_sink.mode = u_sink.READY_ALWAYS;
+    wait_frames_seen(seen + 8);
+    drain();
+  endtask
+
   // The stop request moves across the handshake of an ID read in 15 ns steps, so that some request reaches
   // the core just after the stop went pending while the register port still saw the core available. A read
   // of another register goes first, so that an acknowledge with stale data shows.
--- a/tb/vce_tb_reg_driver.sv
+++ b/tb/vce_tb_reg_driver.sv
@@ -78,6 +78,7 @@
     bit lost;
     bit err;
     logic [31:0] rdata;
+    real asked_ns;
     lost = 0;
     err = 0;
     rdata = 32'h0;
@@ -92,6 +93,7 @@
     reg_addr = 12'(request.addr);
     reg_wdata = request.wdata;
     reg_req = 1'b1;
+    asked_ns = $realtime;
     count = 0;
     forever begin
       @(posedge reg_clk);
@@ -111,6 +113,8 @@
     if (!lost) begin
       err = reg_err;
       rdata = reg_rdata;
+      if (judge && !request.we && request.addr == ADDR_STATUS && !err)
+        sb.status_read(asked_ns, $realtime, rdata);
       // a slow master keeps the request up after the acknowledge
       for (int i = 0; i < request.hold_cycles && reg_rst_n; i++)
         @(posedge reg_clk);
@@ -125,6 +129,8 @@
       if (err && rdata !== 32'h0)
         sb.error($sformatf("register access to %03h ended with reg_err and reg_rdata %08h", request.addr, rdata));
     end
+    else if (!request.we && request.addr == ADDR_STATUS)
+      sb.status_read_lost($realtime);
     #(1.0);
     reg_req = 1'b0;
     count = 0;
--- a/tb/vce_tb_scoreboard.sv
+++ b/tb/vce_tb_scoreboard.sv
@@ -62,6 +62,11 @@
     vce_tx_frame tx_queue[$];
     int tx_frames_checked;
 
+    // STATUS bit 6
+    vce_link_lost link_lost;
+    int status_reads;
+    int status_link_lost;
+
     function new();
       errors = 0;
       error_limit = 40;
@@ -81,6 +86,9 @@
       alt_domain = -1;
       alt_entry = 16'h0;
       tx_frames_checked = 0;
+      link_lost = new();
+      status_reads = 0;
+      status_link_lost = 0;
       foreach (last_seq_vc[c])
         last_seq_vc[c] = -1;
       reset_counters();
@@ -445,7 +453,29 @@
                         t.abort ? EOF_A : t.eof_code));
     endfunction
 
+    // STATUS bit 6
+
+    function void loss_window(real from_ns, int cycles, bit certain);
+      link_lost.loss(from_ns, from_ns + cycles * core_period_ns, certain);
+    endfunction
+
+    function void status_read(real asked_ns, real acked_ns, logic [31:0] value);
+      string wrong;
+      wrong = link_lost.read(asked_ns, acked_ns, value[6]);
+      status_reads++;
+      if (value[6] === 1'b1)
+        status_link_lost++;
+      if (wrong != "")
+        error($sformatf("%s (STATUS %08h, read from %0.3f ns to %0.3f ns)", wrong, value, asked_ns, acked_ns));
+    endfunction
+
+    function void status_read_lost(real lost_ns);
+      link_lost.read_lost(lost_ns + LOSS_COUNT_CYCLES * core_period_ns);
+    endfunction
+
     function void report();
+      $display("note: STATUS bit 6 judged on %0d reads, %0d of them set, %0d free to read either value", status_reads,
+               status_link_lost, link_lost.free_reads);
       $display("note: %0d frames received, %0d left on the crossbar with %0d aborted, %0d link frames checked, %0d link events",
                frames_sent, frames_delivered, frames_aborted, tx_frames_checked, disturbances);
       if (errors == 0)
--- a/tb/vce_tb_tests.svh
+++ b/tb/vce_tb_tests.svh
@@ -6,7 +6,7 @@
       "resets": return 600_000.0;
       "regions": return 500_000.0;
       "sd_table": return 2_500_000.0;
-      "registers": return 800_000.0;
+      "registers": return 1_500_000.0;
       default: return 400_000.0;
     endcase
   endfunction
@@ -1483,6 +1483,7 @@
     for (int c = 0; c < 8; c++)
       if (written[c] < 2 * 4 * 256)
         sb.error($sformatf("region %0d took only %0d words, short of two wraps", c, written[c]));
+    wrap_beside_held_region();
     final_checks();
   endtask
 
@@ -1527,6 +1528,7 @@
     bit loss;
     logic [31:0] losses_before;
     logic [31:0] losses_after;
+    logic [31:0] status;
     loss = (edges >= 8);
     reg_read(ADDR_LOSS_OF_SYNC, losses_before, 0);
     if (loss) begin
@@ -1537,6 +1539,8 @@
     rx_pause_phase = phase_fraction;
     rx_pause_edges = edges;
     wait (rx_pause_edges == 0);
+    if (loss)
+      sb.loss_window($realtime, edges + LOSS_COUNT_CYCLES, 1);
     wait_cycles(edges + 12);
     if (loss) begin
       if (link_up === 1'b1)
@@ -1550,6 +1554,9 @@
     if (losses_after != losses_before + 32'(loss))
       sb.error($sformatf("LOSS_OF_SYNC went from %0d to %0d over a pause of %0d core cycles", losses_before,
                          losses_after, edges));
+    reg_read(ADDR_STATUS, status);
+    if (status[6] !== loss)
+      sb.error($sformatf("STATUS reads %08h after a pause of %0d core cycles", status, edges));
     wait_cycles(50);
   endtask
 
@@ -1949,6 +1956,7 @@
       sb.error($sformatf("the first access after a core reset returned %08h, reg_err %b", value, err));
     check_reset_values();
     recover_from_core_reset(0);
+    link_lost_cases();
     rx_traffic_on = 1;
     tx_traffic_on = 1;
     wait_cycles(800);
