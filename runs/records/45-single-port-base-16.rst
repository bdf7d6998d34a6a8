45 helena_vce_sp at base revision 16
====================================

``make signoff LEVELS=helena_vce_sp SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``eb18393``, beside run 44 on the same machine, 107 minutes. The commit
holds base revision 16's RTL. Its one change since run 43 is the slow-drain
table's expiry register, which now holds the current ageing unit plus
``SD_AGE`` in every cycle (*Helena-VCE design review*, RV44). Before it, an
entry given a life of one unit in the first cycle of a unit, in the table's
first slot, was compared in that cycle against its old expiry and then held
until the 16-bit unit count wrapped. The bench's sd_table run gained the case
``table_age_one_sweep``, which fails on the earlier RTL with "SD_AGE 1 entry
at offset 49: 283188 is still held in SD_ENTRY[0] 154 cycles after cycle
232176, the bound is 131". The outline of the RTL freeze is kept, and the
layout was placed and routed again. A flow of the same commit in the working
tree gave the same final DEF byte for byte (sha256 ``ca0d7829``). The
sign-off ended in SIGNOFF PASS and wrote the derivative's figures to
``runs/signoff.csv``, and every own check, proof and self-test passed::

   PASS  bench        17 of 17 items passed, 2962 s
   PASS  drc          3 of 3 items passed, 3323 s
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 3570 s
   PASS  mutants      2 of 2 items passed, 3980 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:128: u_buf_write.write_pointer is never reset
           note: survivor 13 (all): rtl/vce_rx_fifo.sv:73: u_rx_fifo.word_lost stuck at 0 as the condition of 'write_entry = {ENTRY_CUT, 32'd1};', in the logic of u_rx_fifo.write_entry
           note: survivor 14 (all): rtl/vce_sync.sv:10: u_rx_fifo.g_wr_sync[4].u_sync.meta is never reset
           note: survivor 108 (control): rtl/vce_link_monitor.sv:168: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 53 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=27.821 setup_slack_ns=0.77143 hold_slack_ns=0.11279 cell_area_um2=7.1564e+05 ...
   SIGNOFF PASS helena_vce_sp: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 42 cases
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/sp/flow/finish/helena_vce_sp.v): no control output unknown after the resets
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   check_floorplan: pass
   equivalence: exit 0
   signoff: helena_vce_sp: command exit 0, own checks passed

Changes since run 43
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 43
     - Run 45
   * - power at the bench workload (goal 28.0 mW)
     - 27.55 mW
     - 27.82 mW
   * - setup, hold slack
     - +0.780, +0.120 ns
     - +0.771, +0.113 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.295, 1.823 ns
     - 0.340, 1.931 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew, slow
     - 0.031, 0.675, 0.027 ns
     - 0.020, 0.727, 0.018 ns
   * - port registers from the mean arrival, every corner (limit 0.25 ns)
     - 0.145 ns
     - 0.235 ns
   * - macro clock lead over capture flops, slow
     - 0.129 to 0.168 ns
     - 0.132 to 0.168 ns
   * - core reset largest arrival and spread, slow
     - 3.134, 0.534 ns
     - 3.182, 0.593 ns
   * - recovery and removal, worst of every domain, slow and fast
     - 5.546, 7.492; 1.792, 0.734 ns
     - 5.593, 7.512; 1.796, 0.715 ns
   * - clock gates, enable setup (slow) and hold (fast)
     - 555, 1.568, 0.266 ns
     - 555, 1.587, 0.182 ns
   * - synthesis
     - 28,844 cells, 26,970 logic cells, 6,279 flops
     - 28,696 cells, 26,869 logic cells, 6,279 flops
   * - standard-cell area of the routed layout, decap and fill apart
     - 716,898 um2
     - 715,637 um2 (limit 720,480)
   * - IR drop ``VDD``, ``VSS``
     - 0.047%, 0.019%
     - 0.030%, 0.031%
   * - coverage, lines and branches
     - 99.1%, 98.0%
     - 99.1%, 98.0%
   * - sign-off's mutant draw, all and control
     - 27, 19
     - 27, 19 (survivors 5, 13, 14 and 108, as in run 43)
   * - global route edges over the adjusted capacity, route and ECO stages
     - 14, 17
     - 10, 17
   * - router's crosstalk estimate
     - 1 net, ``reset_core_root_net`` at 0.71
     - 1 net, ``reset_core_root_net`` at 0.68
   * - spares, clusters, largest distance; bounded clusters served
     - 510, 31, 329.3 um; 28 of 28
     - 510, 31, 329.5 um; 28 of 28
   * - decap cells
     - 97,530, 4.50 nF
     - 97,620, 4.51 nF
   * - glitch simulation
     - 42 cases, no flop flipped
     - 42 cases, no flop flipped

The worst setup path is still the input path from ``xbar_in_valid`` through
the transmit credit's update to ``u_tx.credit[6]``, +0.771 ns. The change
itself is a carry into a registered 16-bit add, and synthesis gave 148 cells
fewer. The power rose by 0.27 mW, of which the power breakdown puts 0.22 mW
on the clock tree with its gates (9.10 to 9.32 mW, with 52 fewer tree cells),
0.03 mW on the flip-flops and the rest spread over buffers and logic. It
stays 0.18 mW under the goal. The port registers' farthest arrival,
``u_tx.pcs_word[9]`` at 0.235 ns before the mean ``core_clk`` arrival at the
slow corner, is 0.015 ns inside the limit; the tree was not rebuilt to move
it, since the limit holds and no other figure asked for a new run.

Bench figures are unchanged: throughput 100% and 99.99%, every length back to
back 99.99%, cut-through 18 cycles (19 at a region's wrap), credit return 4
cycles, stop acknowledge 545 cycles. The sd_table run is now the longest
(322,667 cycles), and the sum of the twelve runs' wall times on the RTL was
17.3 s (``rtl_simulation_s``).
