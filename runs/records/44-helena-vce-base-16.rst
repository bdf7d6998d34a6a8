44 helena_vce at base revision 16
=================================

``make signoff LEVELS=helena_vce SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``eb18393``, beside run 45 on the same machine, 138 minutes.
``REVISION`` reads ``00001600``.

Fault and repair
----------------

The slow-drain table ages its entries in units of 64 cycles. Each entry holds
the unit in which its life ends and is compared for equality with the unit
count in its own cycle of each unit. The expiry written into an entry came
from a register loaded every cycle with the unit count plus ``SD_AGE``, so it
was one cycle old. In the first cycle of a unit it still held the previous
unit plus ``SD_AGE``, which for ``SD_AGE`` 1 is the current unit. Slot 0 is
compared in that same cycle against its old expiry, and the new expiry was met
again only when the 16-bit unit count wrapped, after 65,536 units (about
39 ms), while every frame to the destination was redirected to the
low-priority channel. A renewal took the same path. For other slots and ages
the stale sum shortened a life by up to one unit, within the stated bounds.

The register now adds the carry of the unit step (slot counter at 63), so it
holds the current unit plus ``SD_AGE`` in every cycle. A life written in slot
``s`` of unit ``U`` ends in unit ``U + SD_AGE`` at its entry's slot ``k``,
``SD_AGE x 64 + k - s`` cycles later, which lies within the bounds of
*Helena-VCE interface*, section "Slow drain", for every ``SD_AGE`` from 1 to
65535, any slot and any table size (*Helena-VCE design review*, RV44). The
compare itself is unchanged.

The bench's sd_table run gained the case ``table_age_one_sweep``: 64 entries
and 64 renewals of ``SD_AGE`` 1, whose times step through every cycle of a
unit, in ``SD_ENTRY[0]`` and in ``SD_ENTRY[1]`` behind a long-lived entry,
each read until it is gone. On the RTL of ``3c23962`` it fails with::

   SD_AGE 1 entry at offset 49: 283188 is still held in SD_ENTRY[0] 154 cycles after cycle 232176, the bound is 131
   after the sweeps in the first entry: SD_ENTRY[0] still holds 283188, entered with SD_AGE 1

and with the renewal sweep run first, "SD_AGE 1 renewal at offset 45: 2c6d88
is still held in SD_ENTRY[0] 153 cycles after cycle 236912". It passes on
both levels. A register read takes about 45 core cycles, so about 28 of each
64 lives end before a read sees them; for those the case sees only that the
entry is gone, and the lower bound is judged only on the renewals' first
lives (``SD_AGE`` 4). Slots beyond the second are not swept.

Sign-off
--------

A flow of the same commit in the working tree gave the same final DEF byte
for byte (sha256 ``6cdf2126``). The sign-off ended in SIGNOFF PASS and wrote
the level's figures to ``runs/signoff.csv``. Every own check and proof
passed, and one self-test failed, the glitch check's (below)::

   PASS  equiv        6 of 6 items passed, 79 s
   PASS  bench        17 of 17 items passed, 4041 s
   PASS  power        5 of 5 items passed, 4044 s
   PASS  drc          3 of 3 items passed, 4197 s
   PASS  gatesim      24 of 24 items passed, 4905 s
   PASS  mutants      2 of 2 items passed, 5329 s
           note: survivor 12 (all): rtl/vce_rx_fifo.sv:73: u_rx_fifo.word_lost stuck at 0 as the condition of 'write_entry = {ENTRY_CUT, 32'd1};', in the logic of u_rx_fifo.write_entry
           note: survivor 108 (control): rtl/vce_link_monitor.sv:168: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 45 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=26.848 setup_slack_ns=0.6233 hold_slack_ns=0.10458 cell_area_um2=7.0636e+05 ...
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 38 cases
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   check_floorplan: pass
   glitch: fail: a flop flips in 3 of 4 cases: clknet_4_11__f_rx_clk slow low bad input, clknet_4_11__f_rx_clk slow high bad input, clknet_4_11__f_rx_clk fast high bad input
   glitch: self-test fail: the bad input clknet_4_11__f_rx_clk did not flip a flop in every case
   equivalence: exit 0
   metal-eco: the base's netlist differs from the patched RTL, as it must
   signoff: helena_vce: command exit 0, own checks failed

Glitch self-test
----------------

The glitch check's self-test runs the check on two bad inputs, each a fixed
net whose driver becomes the kit's weakest buffer and whose couplings are
taken 20 times, and asks that a flop flip in every case of each. The core
reset root flipped flops in both of its cases. The ``rx_clk`` net
``clknet_4_11__f_rx_clk`` flipped all 8 flops at the slow corner in both
states and at the fast corner in the high state, but at the fast corner in
the low state its bump reached 0.682 V at the driver and 0.733 V at the leaf
buffer's input, and only 0.115 V after the buffer, so the 8 flops kept their
state. The check failed on that bad input, as it must, but below the
self-test's bar, and the recipe stopped there. The self-test's last two
steps were then run by hand on this run's build, with the same commands: the
check failed without models ("missing ... cornerMOSlv.lib") and on empty
ones ("library file ... cornerMOSlv.lib"), as they ask. The same self-test
passed on run 42's layout and on run 45's. The bump is the new layout's (the
net's couplings and its neighbours' ramps, 38 to 1030 ps at the fast corner),
so the self-test stays as it is and its miss stands in ``signoff/pending``
under ``glitch-selftest``. The check on the layout itself passed: no flop
flips in its 38 cases.

Changes since run 42
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 42
     - Run 44
   * - setup, hold slack
     - +0.708, +0.122 ns
     - +0.623, +0.105 ns
   * - power at the bench workload (goal 28.0 mW)
     - 26.87 mW
     - 26.85 mW
   * - clock gates (``reg_clk``), enable setup (slow) and hold (fast)
     - 518 (0), 2.126, 0.276 ns
     - 518 (0), 1.728, 0.290 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.413, 2.125 ns
     - 0.296, 1.927 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew, slow
     - 0.017, 0.890, 0.019 ns
     - 0.021, 0.899, 0.047 ns
   * - port registers from the mean arrival, every corner
     - 0.078 ns
     - 0.097 ns
   * - core reset largest arrival and spread, slow
     - 2.589, 0.426 ns
     - 2.477, 0.448 ns
   * - recovery and removal, worst of every domain, slow and fast
     - 6.096, 7.740; 1.707, 0.700 ns
     - 6.227, 7.794; 1.751, 0.681 ns
   * - synthesis
     - 28,314 cells, 26,401 logic cells, 6,086 flops
     - 27,666 cells, 25,844 logic cells, 6,086 flops
   * - standard-cell area of the routed layout, decap and fill apart
     - 708,051 um2
     - 706,357 um2 (limit 720,480)
   * - IR drop ``VDD``, ``VSS``
     - 0.032%, 0.017%
     - 0.021%, 0.016%
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - sign-off's mutant draw, all and control
     - 28, 19 (survivors 5, 12 and 108)
     - 29, 19 (survivors 12 and 108; 5 proved equivalent)
   * - global route edges over the adjusted capacity, route and ECO stages
     - 21 at ECO
     - 26, 27
   * - router's crosstalk estimate
     - 1 net, ``reset_core_root_net`` at 0.75
     - 1 net, ``reset_core_root_net`` at 0.72
   * - spares, clusters, largest distance; bounded clusters served
     - 504, 44, 330.1 um; 31 of 31
     - 504, 44, 329.3 um; 31 of 31
   * - decap cells
     - 172,166, 8.08 nF
     - 172,372, 8.08 nF
   * - glitch simulation
     - 36 cases, no flop flipped
     - 38 cases, no flop flipped

The worst setup path is the same input path as in run 42, from
``xbar_in_valid`` (its port budget applied) through the SOF accept and the
transmit credit's update to ``u_tx.credit[11]``, now +0.623 ns; the change
does not touch it, and the 0.085 ns lost is placement and buffering of the
new layout (six inverters in a row after the input buffer). Synthesis gave
648 cells fewer for a carry into one 16-bit add, so its structure moved
beyond the change. The six ``reg_clk`` gates stay missing, as in run 42.
The global route ends the ECO stage with 27 edges over the adjusted capacity,
each with free tracks, and detailed routing left no violation.

Bench figures are unchanged: throughput 100% and 99.99%, every length back to
back 99.99%, cut-through 18 cycles (19 at a region's wrap), credit return 2
cycles, stop acknowledge 545 cycles. The sd_table run is now the longest
(322,667 cycles), and the sum of the twelve runs' wall times on the RTL was
18.0 s (``rtl_simulation_s``).
