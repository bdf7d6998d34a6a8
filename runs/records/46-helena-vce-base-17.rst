46 helena_vce at base revision 17
=================================

``make signoff LEVELS=helena_vce SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``1b04f41``, beside run 47 on the same machine, 126 minutes.
``REVISION`` reads ``00001700``.

Fault and repair
----------------

Base revision 16 made the expiry register of the slow-drain table hold the
current unit plus ``SD_AGE`` in every cycle, but that ``SD_AGE`` was the value
of the cycle before, while the flag of a life already over (``SD_AGE`` 0) was
taken from the current value. In the first cycle after ``SD_AGE`` changed
from 0 to 1, a life was written with the current unit as its expiry and the
flag clear. The entry's compare in that unit had already passed (always so
for slot 0), so the equality compare met the expiry again only when the
16-bit unit count wrapped, and the destination's frames were redirected for
about 39 ms. A renewal took the same path.

The flag now comes from a register loaded beside the expiry from the same
``SD_AGE`` (``life_over``), so every life is built from one value of
``SD_AGE`` and the unit of its write, and ends within that value's bounds
(*Helena-VCE design review*, RV45; *Helena-VCE interface*, section "Slow
drain").

The sd_table run gained the case ``table_age_change_sweep``. Each trial
writes ``SD_AGE`` 1 over 0 and places the entry's or the renewal's threshold
cycle against the rise of ``reg_req``, stepping that offset by less than a
core cycle from 8 cycles before ``reg_req`` to 8 cycles after ``reg_ack``,
in ``SD_ENTRY[0]`` and behind a filler, and judges each removal against the
bound of a life of one unit. With the slow-drain RTL of ``72ac0ca`` it fails
on both levels::

   SD_AGE 0 to 1 entry 15.8 cycles after reg_req rose, trial 33: 2521a5 is still held in SD_ENTRY[0] 169 cycles after cycle 342062, the bound is 131
   SD_AGE 0 to 1 renewal 16.0 cycles after reg_req rose, trial 34: 2beaa5 is still held in SD_ENTRY[1] 135 cycles after cycle 357134, the bound is 131

On this commit it passes, with every removal within 133 cycles. The case
judges only the upper bound, covers the change from 0 to 1 only, and ends a
sweep at its first stuck entry. The sd_table run grew from 322,667 to 430,119
cycles.

Sign-off
--------

A flow of the RTL of ``d3696b9`` in the working tree gave the same final DEF
byte for byte (sha256 ``37cf7b04``). The sign-off ended in SIGNOFF PASS and
wrote the level's figures to ``runs/signoff.csv``, and every own check, proof
and self-test passed::

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  power        5 of 5 items passed, 628 s
   PASS  bench        17 of 17 items passed, 2257 s
   PASS  drc          3 of 3 items passed, 4400 s
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 4550 s
   PASS  mutants      2 of 2 items passed, 4885 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:128: u_buf_write.write_pointer is never reset
           note: survivor 12 (all): rtl/vce_rx_fifo.sv:73: u_rx_fifo.word_lost stuck at 0 as the condition of 'write_entry = {ENTRY_CUT, 32'd1};', in the logic of u_rx_fifo.write_entry
           note: survivor 13 (all): rtl/vce_sync.sv:10: u_rx_fifo.g_wr_sync[4].u_sync.meta is never reset
           note: survivor 108 (control): rtl/vce_link_monitor.sv:168: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 50 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=26.746 setup_slack_ns=0.58963 hold_slack_ns=0.1123 cell_area_um2=7.0641e+05 ...
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   glitch: self-test pass: each bad input flipped a flop in every case, and the check failed without models and on empty ones
   scan_shift: pass: 8 chains, each pattern intact
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   equivalence: exit 0
   signoff: helena_vce: command exit 0, own checks passed

The glitch check's self-test, which missed its bar on run 44's layout, passed
on this layout, so its pending row is closed. Mutant 27 of the draw (a bit
of the ageing slot stuck in the table's read mux) was proved equivalent.
Survivor 13 is the synchronizer mutant that review row RV43 gives for the
derivative, and survivor 5 survived the draw here, where run 44 proved it
equivalent.

Changes since run 44
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 44
     - Run 46
   * - setup, hold slack
     - +0.623, +0.105 ns
     - +0.590, +0.112 ns
   * - power at the bench workload (goal 28.0 mW)
     - 26.85 mW
     - 26.75 mW
   * - clock gates (``reg_clk``), enable setup (slow) and hold (fast)
     - 518 (0), 1.728, 0.290 ns
     - 517 (0), 1.818, 0.276 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.296, 1.927 ns
     - 0.312, 1.991 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew, slow
     - 0.021, 0.899, 0.047 ns
     - 0.023, 0.846, 0.024 ns
   * - port registers from the mean arrival, every corner
     - 0.097 ns
     - 0.176 ns
   * - core reset largest arrival and spread, slow
     - 2.477, 0.448 ns
     - 2.931, 0.535 ns
   * - recovery and removal, worst of every domain, slow and fast
     - 6.227, 7.794; 1.751, 0.681 ns
     - 5.870, 7.620; 1.784, 0.696 ns
   * - synthesis
     - 27,666 cells, 25,844 logic cells, 6,086 flops
     - 28,273 cells, 26,364 logic cells, 6,087 flops
   * - standard-cell area of the routed layout, decap and fill apart
     - 706,357 um2
     - 706,408 um2 (limit 720,480)
   * - IR drop ``VDD``, ``VSS``
     - 0.021%, 0.016%
     - 0.020%, 0.017%
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - sign-off's mutant draw, all and control
     - 29, 19 (survivors 12 and 108; 5 proved equivalent)
     - 27, 19 (survivors 5, 12, 13 and 108; 27 proved equivalent)
   * - global route edges over the adjusted capacity, route and ECO stages
     - 26, 27
     - 10, 12
   * - router's crosstalk estimate
     - 1 net, ``reset_core_root_net`` at 0.72
     - 2 nets, ``reset_core_root_net`` at 0.70, ``reset_reg_1_3_net`` at 0.63
   * - spares, clusters, largest distance; bounded clusters served
     - 504, 44, 329.3 um; 31 of 31
     - 504, 44, 329.2 um; 31 of 31
   * - decap cells
     - 172,372, 8.08 nF
     - 172,344, 8.08 nF
   * - glitch simulation
     - 38 cases, no flop flipped; self-test missed
     - 40 cases, no flop flipped; self-test passed

The worst setup path is the same input path as in run 44, from
``xbar_in_valid`` through the transmit credit's update, now to
``u_tx.credit[47]``, +0.590 ns. The change adds one flop beside a 16-bit
register, but synthesis gave 607 cells more, so the netlist's structure moved
beyond the change. The core reset tree now has four cells ahead of its root
against none, for a largest arrival 0.454 ns later, within the tree's plan
(the reset arrival check passed); the port registers' farthest arrival,
``u_tx.pcs_word[8]``, lies 0.176 ns before the mean (limit 0.25 ns). The six
``reg_clk`` gates stay missing.

Bench figures are unchanged: throughput 100% and 99.99%, every length back to
back 99.99%, cut-through 18 cycles (19 at a region's wrap), credit return 2
cycles, stop acknowledge 545 cycles. The sum of the twelve runs' wall times on
the RTL was 20.8 s (``rtl_simulation_s``).
