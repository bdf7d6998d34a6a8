`timescale 1ns/1ps

module sram_model_tb;
  import vce_sram_read_pkg::*;

  localparam int CYCLES = 20000;
  localparam int SHOWN = 10;

  // one set of pins drives both models
  logic        A_CLK = 1'b0;
  logic        A_MEN;
  logic        A_WEN;
  logic        A_REN;
  logic [9:0]  A_ADDR;
  logic [31:0] A_DIN;
  logic        A_DLY;
  logic [31:0] A_BM;
  logic        A_BIST_CLK = 1'b0;
  logic        A_BIST_EN;
  logic        A_BIST_MEN;
  logic        A_BIST_WEN;
  logic        A_BIST_REN;
  logic [9:0]  A_BIST_ADDR;
  logic [31:0] A_BIST_DIN;
  logic [31:0] A_BIST_BM;
  logic        B_CLK = 1'b0;
  logic        B_MEN;
  logic        B_WEN;
  logic        B_REN;
  logic [9:0]  B_ADDR;
  logic [31:0] B_DIN;
  logic        B_DLY;
  logic [31:0] B_BM;
  logic        B_BIST_CLK = 1'b0;
  logic        B_BIST_EN;
  logic        B_BIST_MEN;
  logic        B_BIST_WEN;
  logic        B_BIST_REN;
  logic [9:0]  B_BIST_ADDR;
  logic [31:0] B_BIST_DIN;
  logic [31:0] B_BIST_BM;

  wire [31:0] kit_a_dout;
  wire [31:0] kit_b_dout;
  wire [31:0] own_a_dout;
  wire [31:0] own_b_dout;

  // the configuration below takes u_kit from the kit's library and u_own from the project's
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_kit (.A_DOUT(kit_a_dout), .B_DOUT(kit_b_dout), .*);
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_own (.A_DOUT(own_a_dout), .B_DOUT(own_b_dout), .*);

  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [9:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  int mismatches = 0;
  int reads = 0;
  int writes = 0;
  int idle = 0;
  int same_port_collisions = 0;
  int same_edge_collisions = 0;
  int later_edge_collisions = 0;
  int bist_accesses = 0;
  int notes_checked = 0;
  int note_errors = 0;
  int double_writes_avoided = 0;

  // most accesses fall in eight words, so that the ports meet on one address often
  function automatic access_t random_access();
    access_t access;
    int roll;
    access.enable = ($urandom_range(7, 0) != 0);
    access.write = $urandom_range(1, 0);
    access.read = $urandom_range(1, 0);
    access.address = ($urandom_range(3, 0) != 0) ? 10'($urandom_range(7, 0)) : 10'($urandom);
    access.data = $urandom;
    roll = $urandom_range(7, 0);
    access.mask = (roll < 4) ? '1 : (roll < 6) ? 32'($urandom) : (roll == 6) ? '0 : (32'h1 << $urandom_range(31, 0));
    return access;
  endfunction

  // the access that a port takes, after its bist select
  function automatic access_t port_a();
    if (A_BIST_EN === 1'b1)
      return {A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
    return {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM};
  endfunction

  function automatic access_t port_b();
    if (B_BIST_EN === 1'b1)
      return {B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};
    return {B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM};
  endfunction

  function automatic void compare(string when, int cycle);
    if (kit_a_dout !== own_a_dout || kit_b_dout !== own_b_dout) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("sram model: cycle %0d %s: A_DOUT kit %h own %h, B_DOUT kit %h own %h", cycle, when, kit_a_dout,
                 own_a_dout, kit_b_dout, own_b_dout);
    end
  endfunction

  // every read of the own model is noted once, with its time, port and address
  real expected_ns[$];
  int expected_port[$];
  int expected_address[$];

  function automatic void expect_read(access_t access, int port);
    if (access.enable === 1'b1 && access.read === 1'b1) begin
      expected_ns.push_back($realtime);
      expected_port.push_back(port);
      expected_address.push_back(int'(access.address));
    end
  endfunction

  // the time of the last write of either port
  real written_ns = -1.0e9;

  function automatic void expect_write(access_t access);
    if (access.enable === 1'b1 && access.write === 1'b1)
      written_ns = $realtime;
  endfunction

  // the two ports of one edge may be noted in either order
  function automatic void check_notes(int cycle);
    if (last_write_ns.size() != 1 || last_write_ns[0] != written_ns) begin
      note_errors++;
      if (note_errors <= SHOWN)
        $display("sram model: cycle %0d: last write noted at %0.3f ns, made at %0.3f ns", cycle,
                 (last_write_ns.size() > 0) ? last_write_ns[0] : -1.0, written_ns);
    end
    if (read_ns.size() != expected_port.size()) begin
      note_errors++;
      if (note_errors <= SHOWN)
        $display("sram model: cycle %0d: %0d reads noted, %0d made", cycle, read_ns.size(), expected_port.size());
    end
    else
      foreach (read_ns[k]) begin
        int match[$];
        notes_checked++;
        match = expected_port.find_first_index(port) with (port == read_port[k]);
        if (match.size() == 0 || read_ns[k] != expected_ns[match[0]] || read_instance[k] != 0 ||
            read_address[k] != expected_address[match[0]]) begin
          note_errors++;
          if (note_errors <= SHOWN)
            $display("sram model: cycle %0d: read noted at %0.3f ns, instance %0d, port %0d, address %0d", cycle,
                     read_ns[k], read_instance[k], read_port[k], read_address[k]);
        end
      end
    clear_reads();
    expected_ns.delete();
    expected_port.delete();
    expected_address.delete();
  endfunction

  function automatic void count(access_t a, bit a_edge, access_t b, bit b_edge, bit same_edge);
    bit a_active;
    bit b_active;
    a_active = a_edge && a.enable && (a.write || a.read);
    b_active = b_edge && b.enable && (b.write || b.read);
    if (!a_active)
      idle++;
    if (!b_active)
      idle++;
    reads += (a_active && a.read) + (b_active && b.read);
    writes += (a_active && a.write) + (b_active && b.write);
    same_port_collisions += (a_active && a.write && a.read) + (b_active && b.write && b.read);
    if (a_active && b_active && a.address == b.address && ((a.write && b.read) || (a.read && b.write))) begin
      if (same_edge)
        same_edge_collisions++;
      else
        later_edge_collisions++;
    end
    bist_accesses += (a_active && A_BIST_EN) + (b_active && B_BIST_EN);
  endfunction

  initial begin
    int seed;
    bit a_clock_pulse;
    bit a_bist_pulse;
    bit b_clock_pulse;
    bit b_bist_pulse;
    bit a_edge;
    bit b_edge;
    bit b_late;
    access_t a;
    access_t b;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    A_BIST_EN = 1'b0;
    B_BIST_EN = 1'b0;
    logging = 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin

      // inputs change with every clock low
      {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM} = random_access();
      {A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM} = random_access();
      {B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM} = random_access();
      {B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM} = random_access();
      A_DLY = $urandom_range(1, 0);
      B_DLY = $urandom_range(1, 0);
      if ($urandom_range(63, 0) == 0)
        A_BIST_EN = !A_BIST_EN;
      if ($urandom_range(63, 0) == 0)
        B_BIST_EN = !B_BIST_EN;

      // each clock pulses or rests; the one that bist enable leaves out must change nothing
      a_clock_pulse = ($urandom_range(7, 0) != 0);
      a_bist_pulse = ($urandom_range(7, 0) != 0);
      b_clock_pulse = ($urandom_range(7, 0) != 0);
      b_bist_pulse = ($urandom_range(7, 0) != 0);
      a_edge = A_BIST_EN ? a_bist_pulse : a_clock_pulse;
      b_edge = B_BIST_EN ? b_bist_pulse : b_clock_pulse;
      b_late = ($urandom_range(3, 0) == 0);
      a = port_a();
      b = port_b();

      // two writes to one address at one edge have no defined outcome in the kit's model
      if (a_edge && b_edge && !b_late && a.enable && a.write && b.enable && b.write && a.address == b.address) begin
        if (B_BIST_EN)
          B_BIST_WEN = 1'b0;
        else
          B_WEN = 1'b0;
        b = port_b();
        double_writes_avoided++;
      end
      count(a, a_edge, b, b_edge, !b_late);
      #1;
      compare("before the edges", cycle);
      check_notes(cycle);

      // port A, and port B at the same edge or two nanoseconds later
      #2;
      A_CLK = a_clock_pulse;
      A_BIST_CLK = a_bist_pulse;
      if (a_edge) begin
        expect_read(a, 0);
        expect_write(a);
      end
      if (!b_late) begin
        B_CLK = b_clock_pulse;
        B_BIST_CLK = b_bist_pulse;
        if (b_edge) begin
          expect_read(b, 1);
          expect_write(b);
        end
      end
      #1;
      compare("after the first edge", cycle);
      check_notes(cycle);
      #1;
      if (b_late) begin
        B_CLK = b_clock_pulse;
        B_BIST_CLK = b_bist_pulse;
        if (b_edge) begin
          expect_read(b, 1);
          expect_write(b);
        end
      end
      #1;
      compare("after the second edge", cycle);
      check_notes(cycle);
      #1;
      A_CLK = 1'b0;
      A_BIST_CLK = 1'b0;
      B_CLK = 1'b0;
      B_BIST_CLK = 1'b0;
      #3;
      compare("after the clocks fell", cycle);
    end

    $display("sram model: %0d cycles, %0d reads, %0d writes, %0d idle port cycles, %0d bist accesses", CYCLES, reads,
             writes, idle, bist_accesses);
    $display("sram model: read and write of one address: %0d on one port, %0d across ports at one edge, %0d at a later edge",
             same_port_collisions, same_edge_collisions, later_edge_collisions);
    $display("sram model: %0d double writes left out, %0d read notes checked, %0d note errors", double_writes_avoided,
             notes_checked, note_errors);
    $display("sram model: %0d mismatches", mismatches);
    if (instance_path.size() != 1 || instance_path[0] != "sram_model_tb.u_own")
      $error("sram model: fail: the read notes come from %0d instances, the first %s", instance_path.size(),
             (instance_path.size() > 0) ? instance_path[0] : "none");
    else if (mismatches > 0 || note_errors > 0)
      $error("sram model: fail: %0d mismatches, %0d note errors", mismatches, note_errors);
    else if (reads == 0 || writes == 0 || same_port_collisions == 0 || same_edge_collisions == 0 ||
             later_edge_collisions == 0 || bist_accesses == 0 || idle == 0)
      $error("sram model: fail: a kind of access was never made");
    else
      $display("sram model: pass");
    $finish;
  end

endmodule

config sram_model_config;
  design work.sram_model_tb;
  default liblist work;
  instance sram_model_tb.u_kit liblist kit;
  instance sram_model_tb.u_own liblist own;
endconfig

// the single-port buffer macro, compared in the same way on its one port
module sram_model_1p_tb;
  import vce_sram_read_pkg::*;

  localparam int CYCLES = 20000;
  localparam int SHOWN = 10;

  logic        A_CLK = 1'b0;
  logic        A_MEN;
  logic        A_WEN;
  logic        A_REN;
  logic [9:0]  A_ADDR;
  logic [63:0] A_DIN;
  logic        A_DLY;
  logic [63:0] A_BM;
  logic        A_BIST_CLK = 1'b0;
  logic        A_BIST_EN;
  logic        A_BIST_MEN;
  logic        A_BIST_WEN;
  logic        A_BIST_REN;
  logic [9:0]  A_BIST_ADDR;
  logic [63:0] A_BIST_DIN;
  logic [63:0] A_BIST_BM;

  wire [63:0] kit_dout;
  wire [63:0] own_dout;

  // the configuration below takes u_kit from the kit's library and u_own from the project's
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_kit (.A_DOUT(kit_dout), .*);
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_own (.A_DOUT(own_dout), .*);

  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [9:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } access_t;

  int mismatches = 0;
  int reads = 0;
  int writes = 0;
  int idle = 0;
  int write_reads = 0;
  int half_writes = 0;
  int bist_accesses = 0;
  int pairs_made = 0;
  int notes_checked = 0;
  int note_errors = 0;
  real written_ns = -1.0e9;

  // most accesses fall in eight rows; masks are whole, random, empty, one bit or one half of the entry
  function automatic access_t random_access();
    access_t access;
    int roll;
    access.enable = ($urandom_range(7, 0) != 0);
    access.write = $urandom_range(1, 0);
    access.read = $urandom_range(1, 0);
    access.address = ($urandom_range(3, 0) != 0) ? 10'($urandom_range(7, 0)) : 10'($urandom);
    access.data = {$urandom, $urandom};
    roll = $urandom_range(9, 0);
    case (roll)
      0, 1, 2: access.mask = '1;
      3, 4: access.mask = {$urandom, $urandom};
      5: access.mask = '0;
      6: access.mask = 64'h1 << $urandom_range(63, 0);
      7: access.mask = 64'h0000_0000_FFFF_FFFF;
      default: access.mask = 64'hFFFF_FFFF_0000_0000;
    endcase
    return access;
  endfunction

  // the access that the port takes, after its bist select
  function automatic access_t port_a();
    if (A_BIST_EN === 1'b1)
      return {A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
    return {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM};
  endfunction

  function automatic void compare(string when, int cycle);
    if (kit_dout !== own_dout) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("sram model 1p: cycle %0d %s: A_DOUT kit %h own %h", cycle, when, kit_dout, own_dout);
    end
  endfunction

  // A read of the own model is noted once with its time and address, and a write with its time. A write at the
  // edge after a write is noted as a pair, and no other write is.
  function automatic void check_notes(int cycle, access_t access, bit read_made, bit pair_made, real edge_ns);
    bit bad;
    bad = 0;
    if (read_ns.size() != int'(read_made))
      bad = 1;
    else if (read_made) begin
      notes_checked++;
      if (read_ns[0] != edge_ns || read_instance[0] != 0 || read_port[0] != 0 || read_address[0] != int'(access.address))
        bad = 1;
    end
    if (last_write_ns.size() != 1 || last_write_ns[0] != written_ns)
      bad = 1;
    if (pair_ns.size() != int'(pair_made))
      bad = 1;
    else if (pair_made) begin
      notes_checked++;
      if (pair_ns[0] != edge_ns || pair_instance[0] != 0 || pair_address[0] != int'(access.address))
        bad = 1;
    end
    if (bad) begin
      note_errors++;
      if (note_errors <= SHOWN)
        $display("sram model 1p: cycle %0d: %0d reads and %0d write pairs noted, %0d and %0d made", cycle,
                 read_ns.size(), pair_ns.size(), read_made, pair_made);
    end
    clear_reads();
    clear_pairs();
  endfunction

  initial begin
    int seed;
    bit clock_pulse;
    bit bist_pulse;
    bit edge_made;
    bit wrote;
    bit wrote_before;
    real edge_ns;
    access_t a;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    A_BIST_EN = 1'b0;
    logging = 1;
    write_pair_ns = 15.0;
    wrote_before = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin

      // inputs change with every clock low
      {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM} = random_access();
      {A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM} = random_access();
      A_DLY = $urandom_range(1, 0);
      if ($urandom_range(63, 0) == 0)
        A_BIST_EN = !A_BIST_EN;

      // each clock pulses or rests; the one that bist enable leaves out must change nothing
      clock_pulse = ($urandom_range(7, 0) != 0);
      bist_pulse = ($urandom_range(7, 0) != 0);
      edge_made = A_BIST_EN ? bist_pulse : clock_pulse;
      a = port_a();
      wrote = edge_made && a.enable && a.write;
      if (!(edge_made && a.enable && (a.write || a.read)))
        idle++;
      reads += (edge_made && a.enable && a.read);
      writes += wrote;
      write_reads += (wrote && a.read);
      half_writes += (wrote && (a.mask == 64'h0000_0000_FFFF_FFFF || a.mask == 64'hFFFF_FFFF_0000_0000));
      bist_accesses += (edge_made && a.enable && (a.write || a.read) && A_BIST_EN);
      pairs_made += (wrote && wrote_before);
      #1;
      compare("before the edge", cycle);
      check_notes(cycle, a, 0, 0, 0.0);

      #2;
      A_CLK = clock_pulse;
      A_BIST_CLK = bist_pulse;
      edge_ns = $realtime;
      if (wrote)
        written_ns = edge_ns;
      #1;
      compare("after the edge", cycle);
      check_notes(cycle, a, edge_made && a.enable && a.read, wrote && wrote_before, edge_ns);
      wrote_before = wrote;
      #2;
      A_CLK = 1'b0;
      A_BIST_CLK = 1'b0;
      #4;
      compare("after the clock fell", cycle);
    end

    $display("sram model 1p: %0d cycles, %0d reads, %0d writes, %0d of them half entries, %0d idle cycles, %0d bist accesses",
             CYCLES, reads, writes, half_writes, idle, bist_accesses);
    $display("sram model 1p: %0d writes with a read, %0d writes at the edge after a write", write_reads, pairs_made);
    $display("sram model 1p: %0d notes checked, %0d note errors", notes_checked, note_errors);
    $display("sram model 1p: %0d mismatches", mismatches);
    if (instance_path.size() != 1 || instance_path[0] != "sram_model_1p_tb.u_own")
      $error("sram model 1p: fail: the read notes come from %0d instances, the first %s", instance_path.size(),
             (instance_path.size() > 0) ? instance_path[0] : "none");
    else if (mismatches > 0 || note_errors > 0)
      $error("sram model 1p: fail: %0d mismatches, %0d note errors", mismatches, note_errors);
    else if (reads == 0 || writes == 0 || write_reads == 0 || half_writes == 0 || bist_accesses == 0 || idle == 0 ||
             pairs_made == 0)
      $error("sram model 1p: fail: a kind of access was never made");
    else
      $display("sram model 1p: pass");
    $finish;
  end

endmodule

config sram_model_1p_config;
  design work.sram_model_1p_tb;
  default liblist work;
  instance sram_model_1p_tb.u_kit liblist kit;
  instance sram_model_1p_tb.u_own liblist own;
endconfig
