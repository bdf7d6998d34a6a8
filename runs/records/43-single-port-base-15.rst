43 helena_vce_sp at base revision 15
====================================

``make signoff LEVELS=helena_vce_sp SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``21a9093``, beside run 42 on the same machine, 97 minutes. The commit
holds base revision 15's RTL, which keeps every received word within the
clock tolerance, keeps the last word of a cut frame, keeps one destination's
frames in order across ``SD_CONTROL.enable`` and answers the first access
after a reg reset (*Helena-VCE design review*, RV37 to RV41), with the bench's
cases for each. The outline of the RTL freeze is kept. The sign-off ended in
SIGNOFF PASS and wrote the derivative's figures to ``runs/signoff.csv``, and
every own check, proof and self-test passed::

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  power        5 of 5 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 2887 s
   PASS  gatesim      24 of 24 items passed, 3085 s
   PASS  mutants      2 of 2 items passed, 3420 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:128: u_buf_write.write_pointer is never reset
           note: survivor 13 (all): rtl/vce_rx_fifo.sv:73: u_rx_fifo.word_lost stuck at 0 as the condition of 'write_entry = {ENTRY_CUT, 32'd1};', in the logic of u_rx_fifo.write_entry
           note: survivor 14 (all): rtl/vce_sync.sv:10: u_rx_fifo.g_wr_sync[4].u_sync.meta is never reset
           note: survivor 108 (control): rtl/vce_link_monitor.sv:168: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 44 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce_sp: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... power_mw=27.549 setup_slack_ns=0.78 hold_slack_ns=0.11979 die_area_um2=3.3938e+06 cell_area_um2=7.169e+05 ...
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

Power
-----

The first form of the RTL, which kept a VC_RDY run in a register of its own on
``rx_clk`` and the counts in a register of the port monitor, gave 28.10 mW
with the sign-off's power check alone on its layout (commit ``28a0e93``),
over the goal of 28.0 mW. By the power breakdown against the layout of
``0ceb388`` (27.37 mW, run 38's figure), the front end took 0.15 mW more,
the port monitor 0.07 mW, the clock tree 0.23 mW for 65 more sinks, and
buffers and logic 0.23 mW. The run now grows in the front end's pending
register and the counts reach the credits as the entry leaves the FIFO (RV41):
27.55 mW here, with the flops back at 6,279.

Changes since run 38
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 38
     - Run 43
   * - power at the bench workload (goal 28.0 mW)
     - 27.37 mW
     - 27.55 mW
   * - setup, hold slack
     - +1.179, +0.110 ns
     - +0.780, +0.120 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.408, 1.825 ns
     - 0.295, 1.823 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew, slow
     - 0.034, 0.849, 0.024 ns
     - 0.031, 0.675, 0.027 ns
   * - port registers from the mean arrival, every corner
     - 0.077 ns
     - 0.145 ns
   * - macro clock lead over capture flops, slow
     - 0.140 to 0.166 ns
     - 0.129 to 0.168 ns
   * - core reset largest arrival and spread, slow
     - 3.809, 0.836 ns
     - 3.134, 0.534 ns
   * - recovery and removal, worst of every domain, slow and fast
     - 4.877, 7.195; 2.654, 1.058 ns
     - 5.546, 7.492; 1.792, 0.734 ns
   * - clock gates, enable setup (slow) and hold (fast)
     - 556, 1.567, 0.292 ns
     - 555, 1.568, 0.266 ns
   * - synthesis
     - 28,545 cells
     - 28,844 cells, 26,970 logic cells, 6,279 flops
   * - standard-cell area of the routed layout, decap and fill apart
     - 712,372 um2
     - 716,898 um2 (limit 720,480)
   * - IR drop, worst rail
     - 0.024%
     - 0.047%
   * - coverage, lines and branches
     - 98.9%, 97.6%
     - 99.1%, 98.0%
   * - sign-off's mutant draw, all and control
     - 29, 19
     - 27, 19 (survivors 5, 13, 14 and 108; review rows RV36, RV42, RV43)
   * - global route edges over the adjusted capacity, route and ECO stages
     - 14 at route
     - 14, 17
   * - router's crosstalk estimate
     - 3 nets, up to 0.70
     - 1 net, ``reset_core_root_net`` at 0.71
   * - spares, clusters, largest distance; bounded clusters served
     - 510, 31, 329.6 um; 29 of 29
     - 510, 31, 329.3 um; 28 of 28
   * - decap cells
     - 97,877, 4.53 nF
     - 97,530, 4.50 nF
   * - glitch simulation
     - 44 cases, no flop flipped
     - 42 cases, no flop flipped

The worst setup path is an input path, from ``xbar_in_valid`` through the
transmit credit's update to ``u_tx.credit``, which now adds a VC_RDY run's
count and takes one for a SOF in one adder; it stays within its port budget
with +0.780 ns. The cell area rose by 4,526 um2, 3,582 um2 below the limit;
part of it is the 32-bit add that grows a run in the pending register, where
only the addressed count moves, which was left as it is.

Bench figures are unchanged: throughput 100% and 99.99%, every length back to
back 99.99%, cut-through 18 cycles (19 at a region's wrap), credit return 4
cycles, stop acknowledge 545 cycles. The sum of the twelve runs' wall times
on the RTL was 16.1 s (``rtl_simulation_s``).
