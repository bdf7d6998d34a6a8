Helena-VCE release notes
========================

Helena-VCE, the virtual-channel buffer and credit engine of one inter-switch
port, is released as a commit whose own ``make signoff`` from a clean checkout
ended in SIGNOFF PASS under the release bars. The README gives the targets
with the figures of the latest release and the way each release is rebuilt
from its commit.

Release 1.1 gates the clock of registers that share an enable and builds each
reset as a planned tree, which takes the block from 43.8 mW to 26.5 mW at the
bench workload with the function, outline, pins and limits of release 1.0.
Release 1.2 makes the base layers final for changes in metal alone: it adds
spare cells with tied inputs, decoupling cells in the free sites, a
``REVISION`` register whose metal revision comes from one tie cell a bit, and
a scripted metal-only change stage with a check of the base layers, with the
function, outline, pins, macro places and limits of release 1.1. Release 1.2.1
is the first change made in metal alone on those base layers: ``STATUS`` bit 6
latches a loss of sync until software reads it, built from nine spare and tie
cells of the release 1.2 layout, and ``REVISION`` reads ``00001201``. Release
1.3 is the next revision of every mask: the flag is in the RTL, ``REVISION``
reads ``00001300``, and the new base layers keep each register's phase from
synthesis on, leave a free clock leaf and reset node beside every spare
cluster that has logic near it, hold each reset tree node to its own cell's
bound, judge crosstalk on the clock and reset trees by circuit simulation and
take the global route's overflow from 41 to 24 edges, with the outline, pins,
pin order, macro places and limits of release 1.2. Release 1.4 is the next
revision of every mask: the kit's obsolete set-and-clear flop is out of every
netlist, registers that reset to one store their complement from synthesis on,
and the register port's clock gates are back, with the function, outline,
pins, pin order, macro places and limits of release 1.3.

Results of earlier releases
---------------------------

Release 1.2.1 figures are from run 27, ``make signoff`` with ``--record`` from
a clean checkout of commit ``1dc9e58``, the final design, at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6); run 28 (``--release``
on the release commit ``cb82ce8``) rebuilt the same layouts and ended in
SIGNOFF PASS under the release bars. Release 1.2 figures are from run 22,
``make signoff`` with ``--record`` from a clean checkout of commit
``1fcb542``, the final design, at ``TOOL_THREADS`` 8; run 23 (``--release`` on
the release commit ``be398e9``) rebuilt the same layout and ended in SIGNOFF
PASS at the same count. Run 24 rebuilt release 1.2 at the default count.
Release 1.1 figures are from run 16 (commit ``517de95``, ``TOOL_THREADS`` 10;
runs 17 and 18 at 7), and release 1.0 figures from run 13 (commit ``da262f5``,
``TOOL_THREADS`` 6, as runs 14 and 15).

.. list-table::
   :header-rows: 1
   :widths: 22 9 15 14 12 12

   * - Target
     - Limit
     - Release 1.2.1, run 27
     - Release 1.2, run 22
     - Release 1.1, run 16
     - Release 1.0, run 13
   * - setup slack, both modes, slow corner with 5% OCV and uncertainty
     - >= 0
     - +1.054 ns
     - +1.054 ns
     - +1.047 ns
     - +0.937 ns
   * - hold slack, both modes, every corner
     - >= 0
     - +0.107 ns; the flag's data input +0.226 ns (fast)
     - +0.107 ns
     - +0.129 ns
     - +0.125 ns
   * - clock-gating setup and hold of every gate's enable, slow and fast corners
     - >= 0
     - setup 2.153 ns (slow), hold 0.292 ns (fast), 523 gates
     - setup 2.152 ns (slow), hold 0.292 ns (fast), 523 gates
     - setup 1.561 ns (slow), hold 0.292 ns (fast), 516 gates
     - no gate but the root gate
   * - recovery and removal on every asynchronously reset flop, slow and
       fast corners
     - >= 0
     - the sign-off's worst: recovery 6.022 ns (slow), 7.814 ns (fast); removal 1.793 ns (slow), 0.730 ns (fast); the flag's clear 6.142, 7.855 and 2.316, 0.948 ns
     - recovery 6.132 ns (slow), 7.814 ns (fast); removal
       1.793 ns (slow), 0.730 ns (fast)
     - recovery 6.278 ns (slow), 7.922 ns (fast); removal
       0.849 ns (slow), 0.307 ns (fast)
     - recovery 3.292, 6.810 ns; removal 0.794, 0.281 ns
   * - core reset, largest arrival after the synchronizer's edge and spread, slow corner
     - planned tree
     - 2.571 ns, 0.431 ns (6 cells in the longest chain, the flag's clear among them)
     - 2.571 ns, 0.431 ns (6 cells in the longest chain)
     - 2.452 ns, 0.214 ns (5 levels)
     - 5.432 ns, 3.150 ns (a chain of 29 buffers)
   * - ``core_clk`` skew and insertion, slow corner, every sink, gated and ungated
     - 0.6 ns, 3.0 ns
     - 0.291 ns, 1.818 ns; the flag 0.006 ns from the mean
     - 0.291 ns, 1.818 ns
     - 0.320 ns, 1.806 ns
     - 0.360 ns, 1.694 ns
   * - ``rx_clk`` skew and insertion
     - 0.5 ns, 2.7 ns
     - 0.021 ns, 0.827 ns
     - 0.021 ns, 0.827 ns
     - 0.015 ns, 0.881 ns
     - 0.022 ns, 0.772 ns
   * - ``reg_clk`` skew
     - 0.8 ns
     - 0.043 ns
     - 0.043 ns
     - 0.047 ns
     - 0.027 ns
   * - port registers from the mean clock arrival, every corner
     - 0.25 ns
     - 0.121 ns
     - 0.121 ns
     - 0.075 ns
     - 0.088 ns
   * - output port registers beside their pins (west, east, north edge)
     - 120 um
     - 13.1, 29.9, 109.6 um
     - 13.1, 29.9, 109.6 um
     - 13.1, 29.9, 109.6 um
     - 13.1, 29.9, 109.6 um
   * - power at the bench workload
     - 28.0 mW
     - 26.36 mW
     - 26.36 mW
     - 26.53 mW
     - 43.76 mW
   * - static IR drop per rail, at the workload's power
     - 3%
     - 0.047% ``VDD``, 0.020% ``VSS``
     - 0.047% ``VDD``, 0.020% ``VSS``
     - 0.027% (feed points of the chip's straps)
     - 0.023%
   * - DRC, LVS, router markers, antennas
     - none
     - none
     - none
     - none
     - none
   * - receive and transmit throughput
     - >= 99.5%
     - 100.00%, 99.99%
     - 100.00%, 99.99%
     - 100.00%, 99.99%
     - 100.00%, 99.99%
   * - cut-through, SOF at the pins to the first crossbar word
     - <= 20 cycles
     - 18 cycles
     - 18 cycles
     - 18 cycles
     - 18 cycles
   * - credit return, last buffer read to VC_RDY, transmit idle
     - <= 6 cycles
     - 2 cycles
     - 2 cycles
     - 2 cycles, every channel, on the RTL and both netlists
     - 2 cycles
   * - stop acknowledge
     - <= 557 cycles
     - 545 cycles, on the patched RTL and both netlists
     - 545 cycles
     - 545 cycles, on the RTL and both netlists
     - 545 cycles
   * - standard-cell area of the routed layout
     - <= 720,480 um2
     - the same, 696,628 um2: no instance added, removed, moved or resized
     - 696,628 um2 with 508 spare cells; decaps and
       fill apart
     - 681,088 um2
     - 720,480 um2
   * - logic cells without buffers and ties
     - about 31,000 (31,337 in 1.0)
     - 25,465 synthesized from the patched RTL (the reference netlist); the layout's cells are release 1.2's
     - 25,533 synthesized; 27,309 in the layout,
       spare cells apart
     - 25,509
     - 31,337
   * - die, frozen at RTL freeze
     - 5,472,000 to 5,473,600 um2
     - the same
     - the same
     - 2959.04 x 1849.52 um (5,472,800 um2)
     - the same
   * - coverage of lines and branches
     - 90%
     - 99.1%, 97.9%
     - 99.1%, 97.9%
     - 99.1%, 97.8%
     - 99.1%, 97.8%
   * - mutants caught of 30 over all modules and 20 in control logic
     - 26, 14
     - 30 and 19 in the sign-off's own draw; 26 and 18, 27 and 18, 26 and 20 in the three draws
     - 30 and 19 in the sign-off's own draw; 26 and 20 in
       the third draw
     - 30 and 19 in the sign-off's own draw
     - 30 and 19
   * - spare cells, largest distance from the standard-cell area to a cluster
     - about 2% of logic cells, 340 um
     - 9 used (8 spares and one partner tie), 500 spares left
     - 508 in 44 clusters (1.99%), 329.2 um
     - none
     - none
   * - decap cells in the free sites
     -
     - the same
     - 173,147, 8.14 nF, 0.134 mW of leakage
     - none
     - none
   * - metal revision, each bit a tie cell with a partner of the other value
     - 4 bits
     - 1, ``REVISION`` reads ``00001201``
     - 4 bits, ``REVISION`` reads ``00001200``
     - none
     - none
   * - crosstalk on clock and reset tree nets: flops that a glitch flips by
       circuit simulation (release 1.3), nets that the router's estimate
       names (earlier releases)
     - none
     - 1, the core reset root at 0.73 (open); none newly named
     - 1, the core reset root at 0.73 of the supply (open)
     - 1
     - not measured
   * - global route edges over the adjusted capacity, at the ECO stage
     - none set
     - 41, release 1.2's layout
     - 41
     - 10
     - not recorded
   * - spare clusters with a ``core_clk`` flop within 150 um, each with a free
       ungated ``core_clk`` leaf within 150 um and a core reset node within
       200 um
     - every one
     - not built; 87 leaves and 19 nodes free
     - not built
     - none
     - none

Release 1.4
-----------

Release 1.4 is commit ``6413f95``, the commit of runs 33 and 34. It is a
revision of every mask with the function of release 1.3,
``REVISION`` at ``00001400`` and the outline, pins, pin order, macro places,
grid and limits of release 1.3. Its design, scripts and constraints are those
of commit ``ab871b7``, and its figures those of run 32, ``make signoff`` with
``--record`` from a clean checkout of that commit at the default thread
count, in the table below. Run 33
(``--release``) and run 34 (``--record``), from clean checkouts of the release
commit at the same count and side by side, rebuilt run 32's layout byte for
byte and ended in SIGNOFF PASS with the project's own checks and every
self-test passed; under the release bars the record of run 32's figures
passed, and ``equiv`` took 48 s there with no point unproved.

- No obsolete cell. The kit's set-and-clear scan flop ``sg13g2_sdfbbp_1`` is
  barred by the flow's settings and is in no netlist, view or spare kit; each
  stage that writes a netlist or DEF fails on one. The 146 registers that
  reset to one are clear flops that store their complement from synthesis
  on; the 20 output port registers among them, the PCS transmit word, drive
  their pins from ``Q_N`` through buffers only, and synthesis logs the count.
  No register changes phase after synthesis (register check), and the
  sign-off's ``equiv`` passed with no point unproved in 14 s alone and in
  25 s within run 32.
- Checks. The scan stage's port check is structural and also runs on the
  finish stage's netlist, the floorplan check takes ``Q`` or ``Q_N`` through
  buffers only, the register check's and the scan stage's self-tests build
  their bad copies without the barred cell, and the fold-in proof reads the
  head's revision from the RTL (*Helena-VCE design review*, DR31 to DR35).
- Clock gates. The register port's request registers have their six gates
  again (524 gates, against 517), and the ``reg_clk`` skew is 0.038 ns. The
  cause of the loss and the fix are in *Helena-VCE implementation*, section
  "Release 1.4: no obsolete cell" (RV17).
- Shared procedures. The spare cluster grid and the tracing of port
  registers and capture flops are each computed once for the stages and
  checks that use them.
- README. The README holds the current and the previous release; the
  earlier releases' columns and sections are on this page.

.. csv-table:: Release 1.4 figures, run 32
   :header: Target, Limit, "``helena_vce`` release 1.4, run 32"
   :widths: 34 16 50

   "setup slack, both modes, slow corner with 5% OCV and uncertainty", >= 0, +1.048 ns
   "hold slack, both modes, every corner", >= 0, +0.118 ns
   "clock-gating setup and hold of every gate's enable, slow and fast corners", >= 0, "setup 1.925 ns (slow), hold 0.160 ns (fast), 524 gates"
   "recovery and removal on every asynchronously reset flop, slow and fast corners", >= 0, "the reset arrival report's worst: recovery 5.845 ns (slow), 7.669 ns (fast); removal 1.800 ns (slow), 0.714 ns (fast)"
   "core reset, largest arrival after the synchronizer's edge and spread, slow corner", planned tree, "2.773 ns, 0.508 ns (6 cells in the longest chain)"
   "``core_clk`` skew and insertion, slow corner, every sink, gated and ungated", "0.6 ns, 3.0 ns", "0.331 ns, 2.116 ns"
   ``rx_clk`` skew and insertion, "0.5 ns, 2.7 ns", "0.021 ns, 0.846 ns"
   ``reg_clk`` skew, 0.8 ns, 0.038 ns (six register clock gates on ``reg_clk``)
   "port registers from the mean clock arrival, every corner", 0.25 ns, 0.138 ns
   "output port registers beside their pins (west, east, north edge)", 120 um, "13.1, 29.9, 109.6 um"
   power at the bench workload, 28.0 mW, 26.84 mW
   "static IR drop per rail, at the workload's power", 3%, "0.038% ``VDD``, 0.019% ``VSS``"
   "DRC, LVS, router markers, antennas", none, none
   receive and transmit throughput, >= 99.5%, "100.00%, 99.99%"
   "cut-through, SOF at the pins to the first crossbar word", <= 20 cycles, 18 cycles
   "credit return, last buffer read to VC_RDY, transmit idle", <= 6 cycles, 2 cycles
   stop acknowledge, <= 557 cycles, "545 cycles, on the RTL and both netlists"
   standard-cell area of the routed layout, "<= 720,480 um2", "701,632 um2 with 504 spare cells; decaps and fill apart"
   logic cells without buffers and ties, "about 31,000 (31,337 in 1.0)", "25,495 synthesized"
   "die, frozen at RTL freeze", "5,472,000 to 5,473,600 um2", "2959.04 x 1849.52 um (5,472,800 um2), as in every release"
   coverage of lines and branches, 90%, "99.1%, 97.9%"
   mutants caught of 30 over all modules and 20 in control logic, "26, 14", "30 and 19 in the sign-off's own draw; 26 and 19, 27 and 18, 26 and 20 in the three draws"
   "spare cells, largest distance from the standard-cell area to a cluster", "about 2% of logic cells, 340 um", "504 in 44 clusters (1.98%), 329.1 um"
   decap cells in the free sites, , "172,675, 8.10 nF, 0.134 mW of leakage"
   "metal revision, each bit a tie cell with a partner of the other value", 4 bits, "4 bits, ``REVISION`` reads ``00001400``"
   crosstalk on clock and reset tree nets: flops that a glitch flips by circuit simulation, none, none of the flops in 40 cases; the router's estimate names 1 net at 0.73 of the supply (the core reset root)
   "global route edges over the adjusted capacity, at the ECO stage", none set, 10
   "spare clusters with a ``core_clk`` flop within 150 um, each with a free ungated ``core_clk`` leaf within 150 um and a core reset node within 200 um", every one, 31 of 31; 39 such leaves and 45 such nodes in the layout

Open in release 1.4: ``density``, the only row of ``signoff/pending`` (no
metal fill on the block). Weaknesses noticed and left: the ``core_clk`` tree
of the new placement is longer than release 1.3's (insertion 2.116 against
1.777 ns, skew 0.331 against 0.248 ns), and the power 0.28 mW higher
(26.84 mW), cause not traced; 39 ungated ``core_clk`` leaves qualify for the
spare clusters, against 236 in release 1.3, one or more for each bounded
cluster; the flow's drop estimate at the ``TopMetal1`` pins alone reads 3.02%
on ``VSS``, so the block needs the chip's straps as before; the router's
estimate names ``reset_core_root_net`` at 0.73 of the supply, and the glitch
simulation's largest glitch at a buffer input is 0.609 V on that net at the
fast corner, with no flop flipped; survivors of the mutant draws, the
sign-off's own draw 107 (control), the draw of seed 1 five, of seed 2 five,
of seed 3 four, are listed in record 32 and were given no new test; the
control of the fold-in proof without the flag's clear term stays undecided
and its bench stands in; ``make metal-eco-signoff`` was not run on the new
base.

Release 1.3
-----------

Release 1.3 is commit ``6214f78``, the commit of run 31. Its design, scripts and
constraints are those of commit ``4eeea75`` (run 30), which differs from
``ef91b59`` (run 29) only in the power breakdown's self-test and documents.
It is a revision of every mask with the function of release 1.2.1 and the outline, pins, pin
order, macro places and limits of release 1.2.

The RTL carries ``STATUS`` bit 6, ``link_lost``, with the register and read
term of release 1.2.1's change, and ``REVISION`` reads ``00001300``, base
revision 13 and metal revision 0, whose bits still come from tie cells with
partners beside them. The bench takes in release 1.2.1's cases: the eight
directed ``link_lost`` cases, bit 6 judged on every successful ``STATUS``
read, the stop and restart poller's included, and ``REVISION`` expected from
the revision defines of ``design.json``, which ``make bench-check`` holds
equal to the RTL's constants. A new case in the errors run catches a
survivor of the first mutant draw whose reason had not been found (mutant
99: a link reset written during a run of LRR received). ``make fold-in``
proves the fold-in: release 1.2.1's patched RTL, rebuilt from ``cb82ce8``
with its own patch and synthesized, equals the new RTL with its revision
constants set to 12 and 1 (exit 0, 12 s). Its two controls fail: the new
RTL at 13 and 0 differs at ``reg_rdata[0]``, a ``REVISION`` bit, alone
(exit 1), and the new RTL without the flag's clear term is undecided within
the tool's budget (exit 2, 715 s), so the bench on that RTL stands in and
fails with "STATUS bit 6 reads 1 with no loss of sync counted since the last
read" (plan review DR23).

The new base layers fix what releases 1.2 and 1.2.1 left (rows RV10 to RV16
of the review table):

- Synthesis maps every register that resets to one, 146 of them, to the
  kit's set-and-clear scan flop storing its own value, so that no register
  changes phase after synthesis. In release 1.2 the 20 output port registers
  were turned by the scan stage, and 126 others stored their complement. The
  scan stage now only stitches and stops on an output register that stores
  the complement, and the register check after the finish stage compares
  every register of the synthesized and final netlists (cell kind, clear or
  set, use of ``Q`` and ``Q_N``); it fails a copy with one register turned.
  The block's own configuration passes ``equiv`` without a reference of its
  own: alone on the release 1.3 layout it took 21 s and proved every
  output, register next state, clock, reset and macro input, with none left
  unproved (the scan outputs are not compared, since ``scan_en`` is held at
  0), and 32 s with the same result within run 29, beside the proofs and the
  metal-only stage, 37 s in run 30 and 75 s in run 31, a ``--release`` run
  beside the whole run 30, each with none left unproved (record 31).
- Each of the 31 spare clusters with a ``core_clk`` flop within 150 um
  keeps an ungated ``core_clk`` leaf behind the root gate within 150 um with
  at least two free loads, and a core reset node within 200 um with at least
  two free loads, its slow load and reserve within its cell's bound and its
  release within the core budget. The clock tree builder sees two placeholder
  sinks in each such cluster while it builds, and the reset tree builder
  keeps a node for each (``reset_core_1_c<column>r<row>``). The layout has
  236 such leaves and 45 such nodes, against 87 and 19 in release 1.2.1; the
  13 other clusters are listed with their distances by the spare cell report,
  which fails a bounded cluster without both and fails its two fault cases
  (cluster ``c3r2`` with every qualifying leaf, or every qualifying node,
  full). The pool is 504 spare cells, a base kit of ten in each cluster that
  holds what the change of release 1.2.1 used, with eight extra kits.
- The reset arrival report judges each node on its extracted slow load
  against its own cell's bound from the tree builder's table, and each kept
  node against its reserve of two ``RESET_B`` pins and two 200 um wires; its
  self-test downsizes a kept node in a copy of the layout.
- Crosstalk on the clock and reset trees is judged by circuit simulation
  with the kit's transistor models (``make glitch``): the extracted victim
  with its coupling to each neighbour, its driver holding, the neighbours
  switching together against it, and the extracted path through the buffers
  to the flops, at the slow and the fast corner. In 40
  cases (the three nets that the router's estimate names, ``reset_reg_1_3_net``
  at 0.67, ``reset_core_root_net`` at 0.66 and ``reset_reg_root_net`` at 0.64
  of the supply, and the most coupled clock and reset tree nets of each
  domain, by coupling and by coupling share, at both corners) every flop
  keeps its state. The largest glitch at a flop is 0.46 V, at the fast corner
  on the reg tree net that drives the flops directly, and at a buffer input
  0.33 V. The self-test's bad input (the driver
  taken to ``sg13g2_buf_1``, every coupling times 20) flips the flops in
  every case. The pending row ``crosstalk_reset_root`` is closed.
- A placement density of 0.55 in place of 0.62 takes the global route's
  edges over the adjusted capacity at the ECO stage from 41 to 24 (38 to 26
  at the route stage). They lay on gcell columns under the ``TopMetal1`` pins' via stacks, where the
  repairs, trees and spares had packed the logic to 0.71 at the 90th
  percentile.
- The scan shift self-test runs as given, on the final netlist, and the
  views self-test runs in ``make signoff``. The metal-only stage's self-test
  picks the changes that it must refuse from the layout by role, and the
  trial revision change (bit 0 moved to its partner) runs on the new base with
  its proof and control, every layer below Metal1 unchanged.

Signed off: run 29, ``make signoff SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``ef91b59``, ended in SIGNOFF PASS with 30 checks, the DRC with its extra
rules, and every own check on the layout passed (clock skew, reset arrivals,
spare cells, crosstalk report, glitch simulation, scan shift, four-state reset,
buffer SRAM model, power breakdown, register check, the proofs and the
metal-only stage on the layout), in 80 minutes (record 29). Its ``make``
still failed: the power breakdown's self-test cut its table at a byte count
that fell inside a line on this layout, and the nine self-tests after it did
not run. The cut now keeps whole lines (``4eeea75``), and the self-tests
were run again on run 29's build and passed (records 29 and 30). Run 30,
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``4eeea75``, and run 31, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit ``6214f78``, ran side by side at the default
thread count, each a whole sign-off beside the other, and rebuilt run 29's
layout byte for byte. Run 30 ended in SIGNOFF PASS
with 30 checks, the DRC with its extra rules, wrote the same figures, and the
project's own checks and every self-test passed, in 93 minutes (record 30). Run 31 ended in SIGNOFF
PASS under the release bars with 31 checks, the record of run 29's figures
included, and the project's own checks and every self-test passed, in 74
minutes; its ``equiv`` took 75 s with no point left unproved (record 31).
Under the release bars the DRC ran the kit's main deck without its extra
rules, which ran on the same layout in runs 29 and 30. ``make ci`` passed on
a clean clone of ``ef91b59`` with an empty home in 7 minutes.

Open, each in ``signoff/pending`` with its figure and cause: ``density``, as
in release 1.0 below. Weaknesses found and left as they are: ``reg_clk`` has
no register clock gate in this synthesis
(517 gates against 523), so the register port's 45 bits run ungated and its
skew rose from 0.043 to 0.111 ns, within its limit of 0.8 ns; the hold slack
fell from +0.107 to +0.074 ns; 14 ``core_clk`` leaves kept free for a later
change drive nothing until one is used; the largest glitch at a flop is 35% of
the supply, on a reg tree net that the router also names; the sign-off's own
mutant draw left mutant 5 alive in run 29, as in some runs of release 1.2
(RV7); the second fold-in control is undecided, so its bench stands in; the
abstract's antenna data differ from release 1.2.1's on 184 of 277 pins, while
its pins and the pin order are equal; the reset tree builder computes the
spare cluster grid again in its own code, the same way as the spare cell
stage.

Release 1.3's figures are from run 29, ``make signoff`` with ``--record`` from a
clean checkout of commit ``ef91b59``, the final design.

.. csv-table::
   :header: Target, Limit, "Release 1.3, run 29"
   :widths: 40 20 40

   "setup slack, both modes, slow corner with 5% OCV and uncertainty", >= 0, +1.017 ns
   "hold slack, both modes, every corner", >= 0, +0.074 ns
   "clock-gating setup and hold of every gate's enable, slow and fast corners", >= 0, "setup 2.376 ns (slow), hold 0.191 ns (fast), 517 gates"
   "recovery and removal on every asynchronously reset flop, slow and fast corners", >= 0, "the reset arrival report's worst: recovery 5.929 ns (slow), 7.732 ns (fast); removal 1.923 ns (slow), 0.761 ns (fast)"
   "core reset, largest arrival after the synchronizer's edge and spread, slow corner", planned tree, "2.834 ns, 0.362 ns (6 cells in the longest chain)"
   "``core_clk`` skew and insertion, slow corner, every sink, gated and ungated", "0.6 ns, 3.0 ns", "0.248 ns, 1.777 ns"
   ``rx_clk`` skew and insertion, "0.5 ns, 2.7 ns", "0.021 ns, 0.873 ns"
   ``reg_clk`` skew, 0.8 ns, 0.111 ns (no register clock gate on ``reg_clk``)
   "port registers from the mean clock arrival, every corner", 0.25 ns, 0.120 ns
   "output port registers beside their pins (west, east, north edge)", 120 um, "13.1, 29.9, 109.6 um"
   power at the bench workload, 28.0 mW, 26.56 mW
   "static IR drop per rail, at the workload's power", 3%, "0.039% ``VDD``, 0.015% ``VSS``"
   "DRC, LVS, router markers, antennas", none, none
   receive and transmit throughput, >= 99.5%, "100.00%, 99.99%"
   "cut-through, SOF at the pins to the first crossbar word", <= 20 cycles, 18 cycles
   "credit return, last buffer read to VC_RDY, transmit idle", <= 6 cycles, 2 cycles
   stop acknowledge, <= 557 cycles, "545 cycles, on the RTL and both netlists"
   standard-cell area of the routed layout, "<= 720,480 um2", "696,786 um2 with 504 spare cells; decaps and fill apart"
   logic cells without buffers and ties, "about 31,000 (31,337 in 1.0)", "25,444 synthesized"
   "die, frozen at RTL freeze", "5,472,000 to 5,473,600 um2", "2959.04 x 1849.52 um (5,472,800 um2), as in every release"
   coverage of lines and branches, 90%, "99.1%, 97.9%"
   mutants caught of 30 over all modules and 20 in control logic, "26, 14", "29 and 19 in the sign-off's own draw; 27 and 19, 27 and 18, 26 and 20 in the three draws"
   "spare cells, largest distance from the standard-cell area to a cluster", "about 2% of logic cells, 340 um", "504 in 44 clusters (1.98%), 329.1 um"
   decap cells in the free sites, , "173,197, 8.12 nF, 0.134 mW of leakage"
   "metal revision, each bit a tie cell with a partner of the other value", 4 bits, "4 bits, ``REVISION`` reads ``00001300``"
   crosstalk on clock and reset tree nets: flops that a glitch flips by circuit simulation, none, "none of the flops in 40 cases; the router's estimate names 3 nets at 0.64 to 0.67 of the supply (the core and reg reset roots, a reg node)"
   "global route edges over the adjusted capacity, at the ECO stage", none set, 24
   "spare clusters with a ``core_clk`` flop within 150 um, each with a free ungated ``core_clk`` leaf within 150 um and a core reset node within 200 um", every one, 31 of 31; 236 such leaves and 45 such nodes in the layout

Release 1.2.1
-------------

Release 1.2.1 is commit ``cb82ce8``, the commit of run 28. Its design,
patches, scripts and constraints are those of commit ``1dc9e58`` (run 27).
Its change files, patches and configuration are not on the head, whose RTL
carries the change (release 1.3); ``make signoff`` at ``cb82ce8`` rebuilds it.
It adds ``STATUS`` bit 6, ``link_lost``: it is set in every cycle
in which ``LOSS_OF_SYNC`` counts and cleared by a ``STATUS`` read that the
core completes without error, so that software polling ``STATUS`` learns that
the link dropped since its last poll (*Helena-VCE interface*, "Registers").
``REVISION`` reads ``00001201``, metal revision 1 on the base layers of
release 1.2. The change is made in metal only: the frozen design's RTL,
testbench and scripts are release 1.2's, and ``make`` still rebuilds release
1.2's database, which must have the final DEF of run 22 by its digest. The
RTL and testbench changes are patches in ``eco/``, applied to a copy, and the
change itself is the change file ``eco/link_lost.edits``: a spare scan flop
with clear for the flag on an ungated ``core_clk`` leaf and a core reset tree
node, seven spare gates of cluster ``c5r3`` and the partner tie of revision
bit 0. The metal-only stage checks each kind of connection, routes only the
touched nets, lists the router's collateral and writes the parasitics of each
corner. The masks to remake are Metal2 to Metal5 and Via1 to Via4; Metal1,
the top metals and every layer below Metal1 are equal to release 1.2's. The
implementation page (section "Release 1.2.1: the loss-of-sync flag in metal")
and the integration notes (section "Metal revision 1") give the details, and
record 27 the proofs and the before-and-after table.

The change's sign-off configuration, ``signoff/helena_vce_link_lost.toml``,
has the locked limits, a ``[frozen]`` table that keeps the base layers, the
ports, pins, pin order, outline and the clock tree but for the flag's flop,
and its own power goal. Its reference netlist is the synthesis of the patched
RTL with the 20 output port registers that reset to one in the layout's
phase (record 24). The configurations share their modes, macros, ports,
inserted scan and crossings through ``signoff/helena_vce.common.toml``.

Signed off: run 27, ``make signoff SIGNOFF_FLAGS=--record`` at the default
thread count from a clean checkout of ``1dc9e58``, rebuilt release 1.2's
layout with run 22's digest, made the change and ended in SIGNOFF PASS with 30 checks
on the changed layout, with the DRC's extra rules, and the project's clock
skew, reset arrival, spare cell, crosstalk report, power breakdown, scan
shift, four-state reset and buffer SRAM model checks, the change's proofs and
the views of the changed layout passed, in 67 minutes (record 27).
Runs 25 and 26 on earlier commits stopped on faults of the project's own
make rules and scripts (records 25 and 26). Run 28, ``make signoff
SIGNOFF_FLAGS=--release`` at the default thread count from a clean checkout
of the release commit ``cb82ce8``, rebuilt both layouts byte for byte and
ended in SIGNOFF PASS under the release bars with 31 checks, the record of
run 27's figures included, and the project's own checks passed, in 45
minutes (record 28). Under the release bars the DRC ran the kit's main deck
without its extra rules, which ran on the same layout in run 27. ``make ci``
passed on a clean clone of ``cb82ce8`` with an empty home in 7 minutes.

Open at release 1.2.1, each in ``signoff/pending`` of its commit with its figure and cause:

- ``density`` and ``crosstalk_reset_root``, as in release 1.2 below; the
  change names no new net in the crosstalk estimate.
- ``helena_vce:equiv``, a row of release 1.2's configuration whose reason
  starts with "tool:": a whole run of release 1.2 at the default thread count
  with another sign-off beside it (run 24) failed ``equiv`` on the 20 output
  port registers that the synthesis stores as their complement, while the same
  check alone on the same netlists passed. The equivalence tool's proof of
  that netlist against the RTL stands in (``make base-equivalence``, exit 0).

Weaknesses found and left as they are: the proof of the trial revision's
netlist against the patched RTL is undecided within its 900 s, so the
change's bench on that netlist stands in for the second control; the flag's
reset node now drives eight pins, the fanout limit, and 0.078 pF at the slow
corner, more than the 0.059 pF that the tree builder allows a ``buf_2``, which
the reset arrival report's single bound of 0.47 pF does not catch; scan does
not cover the flag's flop, the seven gates or the revision bit's new
connection; only 87 ``core_clk`` leaves and 19 core reset nodes are still free
for a spare flop; the four-state check shows the flag known after reset, not
working.

A rebuild of release 1.2 from a clean checkout of ``ef32241`` (or of its
release commit) with ``make signoff SIGNOFF_FLAGS=--release`` at the default
thread count gives run 22's layout with every figure, and may end in SIGNOFF
FAIL on ``equiv`` alone, as in run 24; at ``TOOL_THREADS=8`` on an idle
machine (runs 22 and 23) it ended in SIGNOFF PASS.

Release 1.2
-----------

Release 1.2 is commit ``be398e9``, the commit of run 23. Its design, scripts
and constraints are those of commit ``1fcb542`` (run 22). The RTL gains the
read-only ``REVISION`` register at address ``009`` (*Helena-VCE interface*,
"Register map"): the base revision ``12`` is set in the RTL and the metal
revision, 0 in this layout, comes from four tie cells, each with a tie cell of
the other value placed beside it, so that a change in metal steps a bit by
moving one connection. The bench reads ``REVISION`` and ``ID`` after each core
reset and gains a case that lands a core reset during a link reset and one
that stops the port in test mode (record 19).

The layout holds 508 spare cells, 1.99% of release 1.1's logic cells, in 44
clusters on a 330 um grid, every point of the standard-cell area within
329.2 um of a cluster: two-input NAND and NOR, inverters, 2:1 multiplexers,
AND-OR and OR-AND gates, XORs, ``buf_8`` buffers and scan flops with clear,
each input tied through its own tie cell and every output open. The spare
flops stand outside the scan chains. The free sites hold 173,147 decap cells,
8.14 nF of gate oxide by the kit's device data, which add 0.134 mW of
leakage. The clock trunks and the top three levels of each reset tree are
routed with double width and spacing, delay cells ahead of the reg, rx path
and rx reset roots meet the implementation page's minimum-delay budgets, and
no reset tree node is over the bound of its buffer. The plan and the measured
results are on the implementation page (``doc/plan.rst``, sections "Spare
cells and metal-only changes", "Routing rule of the trunks" and "Resets").

``make metal-eco ECO_CHANGE=eco/NAME`` takes the routed database and a
change given as a list of connections, makes it on spare cells and revision
ties only, routes the touched nets in metal, and writes the DEF, netlist,
parasitics and GDS in a folder of its own. ``scripts/base_layers`` compares
such a layout with its base: every component with its master, place and
orientation, and every layer below Metal1 equal by XOR. It also compares
every other layer of either GDS, the interconnect included, and lists by the
PDK's layer names the masks to remake and the layers that are equal, with the
shape count and area of each XOR. That list is a report and fails nothing. The
check fails a copy with one cell resized and one with a buffer added (``make
base-layers-selftest``).
The trial change, the metal revision from 0 to 1, is judged by ``make
metal-eco-signoff`` under its own sign-off configuration
(``signoff/helena_vce_trial.toml``) and is not released (record 21).

Signed off: run 22, ``make signoff`` with ``--record`` from a clean checkout
of ``1fcb542``, ended in SIGNOFF PASS with 30 checks, and the project's clock
skew, reset arrival, spare cell, crosstalk report, power breakdown, scan
shift, four-state reset and buffer SRAM model checks passed on the same
layout, in 56 minutes (record 22). The DRC ran the kit's main deck and its
extra rules. Run 23, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit ``be398e9``, rebuilt the same layout byte for
byte and ended in SIGNOFF PASS under the release bars with 31 checks, the
record of run 22's figures included, and the project's own checks passed, in
44 minutes (record 23). Under the release bars the DRC ran the kit's main
deck without its extra rules, which ran on the same layout in run 22. ``make
ci`` passed on a clean clone with an empty home in 8 minutes.

Open at release 1.2, each in ``signoff/pending`` of its commit with its figure and cause:

- ``density``, as in release 1.0 below.
- ``crosstalk_reset_root``: the router's crosstalk estimate still names the
  core reset's root net, at 0.73 of the supply, with the wider rule on it.
  Repeaters on the long first-level nets took it off the list but named a reg
  tree net and doubled the global route overflow (record 20). The sign-off
  has no crosstalk check.

The third mutant draw now meets its bars (26 of 30 and 20 of 20), so its
pending row of releases 1.0 and 1.1 is closed. Weaknesses found and left as
they are: the sign-off's own draw keeps one control survivor, the link
monitor's ``link_reset`` without its reset, which changes no output because
the gated clock clears it in the first cycle of the reset (record 19); the
core reset's spread at the slow corner grew from 0.214 to 0.431 ns with the
extra tree level; most clusters are far from the ``rx_clk`` and ``reg_clk``
leaves (up to 2,257 and 2,569 um), so a spare flop of those domains is best
taken from the few clusters near them; the bench expects metal revision 0 and
would fail on a metal-revision netlist; ``make signoff`` does not run the trial
change, which ``make metal-eco-signoff`` judges in about an hour.

Release 1.1
-----------

Release 1.1 is commit ``9c55ced``, the commit of run 18. Its
design, scripts and constraints are those of commit ``9c228f5`` (run 17), which
differs from ``517de95`` (run 16) only in the floorplan check and documents.
The RTL and the testbench are release 1.0's.
Synthesis gates the clock of every set of three to eight registers that share
an enable with ``sg13g2_slgcp_1``, 515 gates for 3,753 of the 6,084 flops,
and the scan stage ties each gate's test enable to ``scan_en``. Registers that
load from an SRAM's output and those on the transmit and crossbar port paths
stay ungated, so that the SRAM clocks lead their capture flops and the port
registers stay near the mean arrival. The detail stage builds each reset
domain's reset as a planned buffer tree from its synchronizer. Every layout
stage runs at the thread count of the flow settings, so a plain ``make
signoff`` rebuilds the signed-off layout at any ``TOOL_THREADS``; run 16 ran
at 10 threads and its layout equals that of a build at 4, byte for byte. The
plan and the measured results are on the implementation page
(``doc/plan.rst``, sections "Register clock gating" and "Resets").

Run 16 passed every check of the sign-off command but faults, the power goal
of 28 mW included, and the project's scan shift, four-state reset, clock
skew, reset arrival, power breakdown and buffer SRAM model checks passed on
the same layout. It ended in SIGNOFF FAIL on that check alone, because the floorplan check still held the starting
utilization near the 53% of release 1.0 (record 16).

Signed off: run 17, ``make signoff`` with ``--record`` from a clean checkout
of ``9c228f5``, ended in SIGNOFF PASS with 30 checks and the project's own
checks passed. Run 18, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit ``9c55ced``, ended in SIGNOFF PASS under the
release bars with 31 checks, the record of run 16's figures included, and
the project's own checks passed. Under the release bars the DRC ran the kit's
main deck without its extra rules, which ran on the same layout in runs 16
and 17. ``make ci`` passed on a clean clone with an empty home in 8 minutes.

Open at release 1.1, each in ``signoff/pending`` with its figure and cause:
``density`` and ``mutants_third_draw``, as in release 1.0 below. Weaknesses found and left as
they are: the rx FIFO's storage stays ungated (2.5 mW), the router's
crosstalk estimate flags the core reset's root net, the reset's least delay
at the fast corner is below the implementation page's minimum-delay budget in
three domains while removal is met, and the saving by unit was not estimated
before the first layout (record 16).

Release 1.0
-----------

Release 1.0 is commit ``8763911``, the commit of run 15. Its design, scripts
and constraints are those of commit ``da262f5`` (run 13), and the commits
between them add only records and documents. It contains the specification and the
implementation page (``doc/``), the RTL, the testbench with its reference
model and the stop and restart test, the protocol models, the constraints of
both modes, the flow from synthesis to GDS with its settings, the sign-off
configuration, and the records of the runs. ``make signoff`` builds the
hand-off views from the signed-off layout: GDS, LEF abstract, Liberty for
``func`` and ``shift`` at the slow, typical and fast corners, the final
netlist, SPEF at each corner, the SDC of each mode and the pin order
(``build/views/``). The views are built, not committed.

Signed off: run 13, ``make signoff`` from a clean checkout of ``da262f5``,
ended in SIGNOFF PASS with every check of the sign-off command, and
the project's scan shift, four-state reset, clock skew and buffer SRAM model
checks passed on the same layout. The stop and restart test passes on the RTL
and on both netlists: 100 events (15 stops of the core clock by handshake, 15 losses of rx_clk mid-frame of which 8 as a truncated pulse, and 70 stops of reg_clk) in 43,055 of the 50,000 cycles; the largest stop acknowledge was
545 cycles against 557, 18 frames cut short all left on the
crossbar ended as aborted, and every one of 33 link resets was
followed by a credit check of every channel in both directions.

Run 15, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit, applies the release bars. It ended in SIGNOFF PASS with 31
checks, the record of run 13's figures included, and the project's own checks
passed. Under the release bars the DRC ran the kit's main deck without its
extra rules, which ran on the same layout in run 13. The release bars refused
no open row, because neither row below names an item of a check that the
sign-off command judges.

Open at release 1.0, each in ``signoff/pending`` with its figure and cause:

- ``density``: the block carries no metal fill, so the kit's density rules
  were not run on it. Density is judged on the filled chip, which may fill
  over the block outside the keep-out.
- ``mutants_third_draw``: the third mutant draw catches 25 of 30 over all
  modules, one short of 85%. Four of its five survivors change no output in
  functional mode, and the fifth shows only in test mode (run 11).

The RTL was frozen at commit ``69df56c``. Its later changes are rows CR1,
CR2, CR7 and CR8 of the review table (``doc/design_review.rst``), each made
after a bench case that failed on the RTL before it. The outline frozen then
is fixed in the floorplan settings and in the sign-off limits.
