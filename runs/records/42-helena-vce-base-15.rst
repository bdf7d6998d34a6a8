42 helena_vce at base revision 15
=================================

``make signoff LEVELS=helena_vce SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``21a9093``, beside run 43 on the same machine, 120 minutes. The
commit holds base revision 15's RTL (*Helena-VCE design review*, RV37 to
RV41) with the bench's cases for each fault, and ``make signoff`` without the
fold-in proof and the digest of release 1.4's final DEF, neither of which
applies to the new RTL. ``REVISION`` reads ``00001500``. The layout is new,
on release 1.4's outline, pins, pin order, macro places and grid. A first
start of the same commit without ``--record`` was stopped after a minute,
since the record check would have failed on figures that the change moves.
The sign-off ended in SIGNOFF PASS and wrote the level's figures to
``runs/signoff.csv``, and every own check, proof and self-test passed::

   PASS  equiv        6 of 6 items passed, 75 s
   PASS  power        5 of 5 items passed, 2576 s
   PASS  drc          3 of 3 items passed, 3881 s
   PASS  gatesim      24 of 24 items passed, 4084 s
   PASS  mutants      2 of 2 items passed, 4447 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:128: u_buf_write.write_pointer is never reset
           note: survivor 12 (all): rtl/vce_rx_fifo.sv:73: u_rx_fifo.word_lost stuck at 0 as the condition of 'write_entry = {ENTRY_CUT, 32'd1};', in the logic of u_rx_fifo.write_entry
           note: survivor 108 (control): rtl/vce_link_monitor.sv:168: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 40 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... power_mw=26.866 setup_slack_ns=0.70773 hold_slack_ns=0.12182 cell_area_um2=7.0805e+05 ...
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 36 cases
   scan_shift: pass: 8 chains, each pattern intact
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   check_floorplan: pass
   metal-eco: the base's netlist differs from the patched RTL, as it must
   signoff: helena_vce: command exit 0, own checks passed

Changes since release 1.4 (run 32)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 32
     - Run 42
   * - setup, hold slack
     - +1.048, +0.118 ns
     - +0.708, +0.122 ns
   * - power at the bench workload (goal 28.0 mW)
     - 26.84 mW
     - 26.87 mW
   * - clock gates (``reg_clk``), enable setup (slow) and hold (fast)
     - 524 (6), 1.925, 0.160 ns
     - 518 (0), 2.126, 0.276 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.331, 2.116 ns
     - 0.413, 2.125 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew, slow
     - 0.021, 0.846, 0.038 ns
     - 0.017, 0.890, 0.019 ns
   * - port registers from the mean arrival, every corner
     - 0.138 ns
     - 0.078 ns
   * - core reset largest arrival and spread, slow
     - 2.773, 0.508 ns
     - 2.589, 0.426 ns
   * - recovery and removal, worst of every domain, slow and fast
     - 5.845, 7.669; 1.800, 0.714 ns
     - 6.096, 7.740; 1.707, 0.700 ns
   * - synthesis
     - 27,366 cells, 25,495 logic cells
     - 28,314 cells, 26,401 logic cells, 6,086 flops
   * - standard-cell area of the routed layout, decap and fill apart
     - 701,632 um2
     - 708,051 um2 (limit 720,480)
   * - IR drop ``VDD``, ``VSS``
     - 0.038%, 0.019%
     - 0.032%, 0.017%
   * - coverage, lines and branches
     - 99.05%, 97.93%
     - 99.2%, 98.4%
   * - sign-off's mutant draw, all and control
     - 30, 19
     - 28, 19 (survivors 5, 12 and 108; review rows RV36 and RV42)
   * - global route edges over the adjusted capacity, ECO stage
     - 10
     - 21
   * - router's crosstalk estimate
     - 1 net at 0.73
     - 1 net, ``reset_core_root_net`` at 0.75
   * - spares, clusters, largest distance; bounded clusters served
     - 504, 44, 329.1 um; 31 of 31
     - 504, 44, 330.1 um; 31 of 31
   * - decap cells
     - 172,675, 8.10 nF
     - 172,166, 8.08 nF
   * - glitch simulation
     - 40 cases, no flop flipped
     - 36 cases, no flop flipped

The worst setup path runs from the input ``xbar_in_valid`` (its port budget
applied) through the SOF accept to ``u_tx.credit[47]``, whose update now adds
a VC_RDY run's count and takes one for a SOF in one adder, with +0.708 ns.
The synthesized netlist grew by 948 cells: the transmit credits' adders, the
receive FIFO's write side (occupancy from the synchronized read pointer, the
marked cut and the EOF's loss bit), the 32-bit add that grows a run in the
pending register (only the addressed count moves, but the add spans the
word), and the classifier's close after a data word with a cut.

Synthesis gave 517 clock gates and the root gate, and none on ``reg_clk``:
its log counts 3,764 gated bits and 150 in small sets, against 523 gates for
3,809 bits in release 1.4, so the
register port's 45 request bits (``req_we``, ``req_addr``, ``req_wdata``)
lost their six gates, the same loss as release 1.3's (review row RV17). The
derivative's synthesis of the same RTL kept them (555 gates, six on
``reg_clk``). The cause inside synthesis was not traced. The ``reg_clk`` skew
is 0.019 ns and the power within its goal.

Bench figures are unchanged: throughput 100% and 99.99%, every length back to
back 99.99%, cut-through 18 cycles (19 at a region's wrap), credit return 2
cycles, stop acknowledge 545 cycles. The sum of the twelve runs' wall times
on the RTL was 16.4 s (``rtl_simulation_s``).
