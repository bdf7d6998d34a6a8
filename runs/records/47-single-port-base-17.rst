47 helena_vce_sp at base revision 17
====================================

``make signoff LEVELS=helena_vce_sp SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``1b04f41``, beside run 46 on the same machine, 116 minutes. The commit
holds base revision 17's RTL. Its one change since run 45 is the slow-drain
table's flag of a life already over, which is now registered beside the
expiry from the same ``SD_AGE`` (*Helena-VCE design review*, RV45). Before
it, a life written in the first cycle after ``SD_AGE`` changed from 0 to 1
got the current unit as its expiry with the flag clear and was held until the
16-bit unit count wrapped. The bench's sd_table run gained the case
``table_age_change_sweep``, which fails with the earlier slow-drain RTL with
"SD_AGE 0 to 1 entry 15.8 cycles after reg_req rose, trial 33: 2521a5 is
still held in SD_ENTRY[0] 169 cycles after cycle 342062, the bound is 131"
(run 46's record gives the case). The outline of the RTL freeze is kept, and
the layout was placed and routed again. A flow of the RTL of ``d3696b9`` in
the working tree gave the same final DEF byte for byte (sha256
``69332f13``). The sign-off ended in SIGNOFF PASS and wrote the derivative's
figures to ``runs/signoff.csv``, and every own check, proof and self-test
passed::

   PASS  bench        17 of 17 items passed, 2634 s
   PASS  drc          3 of 3 items passed, 3164 s
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 3411 s
   PASS  mutants      2 of 2 items passed, 3753 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:128: u_buf_write.write_pointer is never reset
           note: survivor 13 (all): rtl/vce_rx_fifo.sv:73: u_rx_fifo.word_lost stuck at 0 as the condition of 'write_entry = {ENTRY_CUT, 32'd1};', in the logic of u_rx_fifo.write_entry
           note: survivor 14 (all): rtl/vce_sync.sv:10: u_rx_fifo.g_wr_sync[4].u_sync.meta is never reset
           note: survivor 108 (control): rtl/vce_link_monitor.sv:168: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 57 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=27.52 setup_slack_ns=0.59691 hold_slack_ns=0.12292 cell_area_um2=7.1865e+05 ...
   SIGNOFF PASS helena_vce_sp: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 46 cases
   scan_shift: pass: 8 chains, each pattern intact
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   equivalence: exit 0
   signoff: helena_vce_sp: command exit 0, own checks passed

Changes since run 45
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 45
     - Run 47
   * - power at the bench workload (goal 28.0 mW)
     - 27.82 mW
     - 27.52 mW
   * - setup, hold slack
     - +0.771, +0.113 ns
     - +0.597, +0.123 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.340, 1.931 ns
     - 0.366, 1.900 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew, slow
     - 0.020, 0.727, 0.018 ns
     - 0.022, 0.774, 0.010 ns
   * - port registers from the mean arrival, every corner (limit 0.25 ns)
     - 0.235 ns
     - 0.122 ns
   * - macro clock lead over capture flops, slow
     - 0.132 to 0.168 ns
     - 0.144 to 0.161 ns
   * - core reset largest arrival and spread, slow
     - 3.182, 0.593 ns
     - 3.859, 0.801 ns
   * - recovery and removal, worst of every domain, slow and fast
     - 5.593, 7.512; 1.796, 0.715 ns
     - 4.870, 7.100; 1.850, 0.730 ns
   * - clock gates (``reg_clk``), enable setup (slow) and hold (fast)
     - 555 (6), 1.587, 0.182 ns
     - 550 (0), 0.795, 0.267 ns
   * - synthesis
     - 28,696 cells, 26,869 logic cells, 6,279 flops
     - 28,739 cells, 26,853 logic cells, 6,280 flops
   * - standard-cell area of the routed layout, decap and fill apart
     - 715,637 um2
     - 718,653 um2 (limit 720,480)
   * - IR drop ``VDD``, ``VSS``
     - 0.030%, 0.031%
     - 0.062%, 0.025%
   * - coverage, lines and branches
     - 99.1%, 98.0%
     - 99.1%, 98.0%
   * - sign-off's mutant draw, all and control
     - 27, 19 (survivors 5, 13, 14 and 108)
     - 27, 19 (survivors 5, 13, 14 and 108; 16 and 27 proved equivalent)
   * - global route edges over the adjusted capacity, route and ECO stages
     - 10, 17
     - 65, 79
   * - router's crosstalk estimate
     - 1 net, ``reset_core_root_net`` at 0.68
     - 5 core reset nets, worst ``reset_core_4_2_net`` at 0.68
   * - spares, clusters, largest distance; bounded clusters served
     - 510, 31, 329.5 um; 28 of 28
     - 510, 31, 329.7 um; 27 of 27
   * - decap cells
     - 97,620, 4.51 nF
     - 97,350, 4.50 nF
   * - glitch simulation
     - 42 cases, no flop flipped
     - 46 cases, no flop flipped

Synthesis of this RTL left the register port's six clock gates on
``reg_clk`` out on the derivative too, as it has on ``helena_vce`` since base
revision 15 (cause inside synthesis not traced). The power fell by 0.30 mW
all the same, the clock group of the power check from 9.36 to 8.88 mW. The
worst setup path is now inside the register file, from
``u_csr.access_addr[0]`` to ``u_csr.ack_rdata[4]``, +0.597 ns; the
``xbar_in_valid`` path of run 45 is no longer the worst. The worst gate
enable setup fell to 0.795 ns. The standard-cell area is 1,827 um2 under the
limit, and the global route ends the ECO stage with 79 edges over the
adjusted capacity, each with free tracks; detailed routing left no
violation. The core reset tree now has four cells ahead of its root against
one, for a largest arrival 0.677 ns later, within the tree's plan (the reset
arrival check passed). None of these passes a limit, and no other figure
asked for a new run.

Bench figures are unchanged: throughput 100% and 99.99%, every length back to
back 99.99%, cut-through 18 cycles (19 at a region's wrap), credit return 4
cycles, stop acknowledge 545 cycles. The sum of the twelve runs' wall times
on the RTL was 21.0 s (``rtl_simulation_s``).
