29 release 1.3: the fold-in and new base layers
================================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``ef91b59``. The run built release 1.3 from synthesis to GDS, built its views,
ran the sign-off command and, beside it, the fold-in proof, the proof of the
final netlist, the register check and the metal-only stage's self-test and
trial change on the layout, then the own checks and their self-tests. It took
80 minutes. The sign-off ended in SIGNOFF PASS with 30 checks, the DRC with its
extra rules, and every own check on the layout passed::

   PASS  equiv        6 of 6 items passed, 32 s
   PASS  lvs          12 of 12 items passed, 1128 s
   PASS  power        5 of 5 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 3645 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  gatesim      24 of 24 items passed, 3670 s
   PASS  mutants      2 of 2 items passed, 3916 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:113: u_buf_write.write_pointer is never reset
           note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   sram model: pass
   fold-in: passed
   base_layers: PASS every component and every layer below Metal1 as in the base
   signoff: a self-test failed
   power-breakdown: self-test fail: the truncated case did not fail with 'no row for instance'
   signoff: command exit 0, own checks failed

The self-test of the power breakdown cuts the sign-off's table of instance
power at 6,000,000 bytes and requires the script to fail on the missing rows.
On this layout the cut fell inside line 74,767, so the script failed on the
line that does not parse, which is also a fail, but not the one the self-test
requires. ``make`` stopped there, and the self-tests after it did not run:
spare cells, register check, scan phase, reset arrivals, base layers, clock
skew, crosstalk, views and glitch. The cut now keeps the first 70,000 lines
(``4eeea75``). With that fix, ``make -k checks-selftest views-selftest
glitch-selftest`` on run 29's build and sign-off output passed the power
breakdown, spare cell, register check, scan phase and reset arrival
self-tests, each on its own bad input, before this record was written; the
base layers, clock skew, crosstalk, views and glitch self-tests were still
running, and record 30 gives their result.

The layout equals the working tree's build of the same commit byte for byte
(final DEF sha256 ``d113e92e``), so the own-check figures of that build and
those of this run are the same.

The fold-in
-----------

::

   fold-in: case new_12_1; exit 0; seconds 12; verdict EQUIVALENT
   fold-in: case new_13_0; exit 1; seconds 150; verdict NOT-EQUIVALENT; the designs differ at reg_rdata[0] in frame 12254
   fold-in: case clear_removed; exit 2; seconds 716; verdict INCONCLUSIVE; no answer within the budget
   fold-in: the bench fails on the RTL without the flag's clear term, at bit 6

The reference is release 1.2.1's RTL from ``cb82ce8`` with that commit's
``eco/link_lost.patch``, synthesized; the three RTL copies differ from the
head's only in the rewritten lines, each checked to hit once. The first
control names ``reg_rdata[0]``, a ``REVISION`` bit, and the tool stops at the
first difference, so bit 8 is not named as well.

The new base layers
-------------------

Register phase: 146 registers that reset to one are ``sg13g2_sdfbbp_1``
from synthesis on (6,086 registers compared by name, 46 resized, 52 spare
flops only in the final netlist). ``equiv`` proved every output, register,
clock, reset and macro input with nothing left unproved, in 32 s within this
run and in 21 s alone on the same layout afterwards.

Room for a later change: 31 of 44 clusters have a ``core_clk`` flop within
150 um. Each has a qualifying ungated leaf within 150 um and a qualifying core
reset node within 200 um; the layout has 236 such leaves and 45 such nodes,
32 of them kept by the reset tree builder. The clock tree stage moved 5
leaves toward a cluster and added 2, and put 5 leaves that placeholders had
drawn away from port registers back over their flops.

Reset nodes: the node nearest its own bound is ``reset_core_1_9``
(``buf_4``), 0.087 pF of 0.115 pF at the slow corner; the least free share of
a kept node is well above its reserve of 0.080 pF.

Crosstalk: the router's estimate names ``reset_reg_1_3_net`` (0.67),
``reset_core_root_net`` (0.66) and ``reset_reg_root_net`` (0.64). The glitch
simulation ran 40 cases on those and on the most coupled clock and reset
tree nets of each domain, at the slow and fast corners, and no flop changed
state. The largest glitch at a flop pin was 0.46 V, on
``reset_reg_1_3_net`` at the fast corner, which drives the flops directly;
at a buffer input 0.33 V, on ``reset_reg_root_net``.

Global route: 26 edges over the adjusted capacity at the route stage, 25
after its repair and 24 at the ECO stage (release 1.2: 38, 42, 41).

Metal-only stage on the new base: its self-test refused all 10 faulty
changes, each with its own error; the trial revision change touched 2 nets,
rerouted one more (``u_csr.wrr_weight[6]``, +1.92 um), kept every instance,
and the base-layer check passed, with Metal2, Via1, Via2 and Metal3 to remake.
Its proof against the patched RTL passed and the base netlist failed it, as
it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run 29
     - Release 1.2.1, run 27
     - Release 1.2, run 22
   * - setup, hold slack
     - +1.017, +0.074 ns
     - +1.054, +0.107 ns
     - +1.054, +0.107 ns
   * - ``core_clk`` skew, insertion (slow); port registers from the mean
     - 0.248, 1.777 ns; 0.120 ns
     - 0.291, 1.818 ns; 0.121 ns
     - 0.291, 1.818 ns; 0.121 ns
   * - ``reg_clk`` skew (slow)
     - 0.111 ns
     - 0.043 ns
     - 0.043 ns
   * - core reset largest arrival, spread (slow)
     - 2.834, 0.362 ns
     - 2.571, 0.431 ns
     - 2.571, 0.431 ns
   * - power at the bench workload
     - 26.56 mW
     - 26.36 mW
     - 26.36 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.039%, 0.015%
     - 0.047%, 0.020%
     - 0.047%, 0.020%
   * - standard-cell area; logic cells synthesized
     - 696,786 um2; 25,444
     - 696,628 um2; 25,465 (reference)
     - 696,628 um2; 25,533
   * - register clock gates
     - 517
     - 523
     - 523
   * - global route edges over capacity, ECO stage
     - 24
     - 41
     - 41
   * - free ``core_clk`` leaves, qualifying core reset nodes
     - 236, 45
     - 87, 19
     - 88, 20
   * - router-named tree nets; flops flipped by simulation
     - 3; none in 40 cases
     - 1; not simulated
     - 1; not simulated

Not checked here: the trial change's own sign-off (``make
metal-eco-signoff``) was not run on the new base; the stage, its proof, its
control and the base-layer check were. ``reg_clk`` lost its six register clock
gates in this synthesis and the cause was not traced; the register port's 45
bits run ungated. The sign-off's own mutant draw left mutant 5 alive in this
run (row RV7 of the review table).
