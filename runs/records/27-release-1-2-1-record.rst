27 release 1.2.1: the loss-of-sync flag made in metal
======================================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``1dc9e58``, the final design of release 1.2.1. The run rebuilt release 1.2's
layout from synthesis to GDS, found its final DEF equal to run 22's by its
digest, ran the self-tests of the digest check and of the metal-only stage,
made the change ``eco/link_lost`` on the rebuilt database, built the views of
the changed layout, proved the change, and ran every check of the sign-off
under ``signoff/helena_vce_link_lost.toml`` and the project's own checks on
the changed layout. The sign-off ended in SIGNOFF PASS with 30 checks, the record of its figures written, and the project's own checks passed, in 67 minutes::

   PASS  drc          3 of 3 items passed, 3127 s
   PASS  gatesim      24 of 24 items passed, 3188 s
   PASS  mutants      2 of 2 items passed, 3416 s
   PASS  ir           2 of 2 items passed, 3654 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce_link_lost: 30 passed; not applicable: rebuilt, levels, faults, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   crosstalk: against build/flow/crosstalk/crosstalk.tsv: 1 nets named here, 1 there; newly named: none
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (rtl): no control output and no named register (u_csr.link_lost) unknown after the resets
   reset_x_check: pass (build/metal_eco/link_lost/helena_vce.v): no control output and no named register (spare_c5r3_sdfrbp_1_0.Q) unknown after the resets
   change: the change's bench fails on the trial revision's netlists at the flag
   signoff: command exit 0, own checks passed

The change
----------

The RTL patch (``eco/link_lost.patch``) adds one register to the register
file and one term to the read data::

   assign status_read = access_state == ACCESS_ACT && at_status && !plan_error;
   ...
   link_lost <= counter_event[LOSS_OF_SYNC_COUNTER] || (link_lost && !status_read);
   ...
   ({32{at_status}} & {25'd0, link_lost, cmap_busy, rx_in_sync, link_up, port_state})

and steps ``METAL_REVISION`` to 1. The change file (``eco/link_lost.edits``)
makes it from cluster ``c5r3`` of the release 1.2 layout:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Kind
     - Pin
     - Onto the net of
   * - clock
     - ``spare_c5r3_sdfrbp_1_0/CLK``
     - ``clkbuf_leaf_203__00739_/X``, a ``core_clk`` leaf of the root gate
   * - clear
     - ``spare_c5r3_sdfrbp_1_0/RESET_B``
     - ``reset_core_1_244/X``, a node of the core reset tree
   * - move
     - ``spare_c5r3_sdfrbp_1_0/D``
     - ``spare_c5r3_a21o_1_0/X``
   * - tap
     - ``spare_c5r3_nand2_1_0/A``, ``/B``
     - ``_23406_/Y`` (act state), ``_23407_/Y`` (NOT ``plan_error``)
   * - move
     - ``spare_c5r3_inv_1_0/A``, ``spare_c5r3_nand2_1_1/A``
     - ``spare_c5r3_nand2_1_0/Y``, ``spare_c5r3_inv_1_0/Y``
   * - tap
     - ``spare_c5r3_nand2_1_1/B``, ``spare_c5r3_inv_1_1/A``
     - ``u_csr.at_status$_DFFE_PP0P_/Q``
   * - move
     - ``spare_c5r3_a21o_1_0/A1``, ``/A2``
     - the flag's ``Q``, ``spare_c5r3_nand2_1_1/Y``
   * - tap
     - ``spare_c5r3_a21o_1_0/B1``
     - ``u_csr.counter_event[23]$_DFF_PP0_/Q``, the loss event
   * - tap
     - ``spare_c5r3_inv_1_2/A``
     - ``_36742_/X``, the OR of read terms for bit 6
   * - move
     - ``spare_c5r3_o21ai_1_1/A1``, ``/A2``, ``/B1``
     - ``spare_c5r3_inv_1_1/Y``, the flag's ``Q_N``, ``spare_c5r3_inv_1_2/Y``
   * - drive
     - ``_36743_/B1``
     - ``spare_c5r3_o21ai_1_1/Y``
   * - move_loads
     - ``u_csr.g_metal_revision[0].u_bit.g_low.u_cell/L_LO``
     - ``spare_revision_0_tiehi/L_HI``

Cluster ``c5r3`` was taken from the spare cell report's list of the nearest
free ``core_clk`` leaf after the root gate and the nearest core reset node
with a free load and a least fast-corner delay of 0.68 ns or more, for each
cluster. It lies beside the register file's access decode, its leaf
``clkbuf_leaf_203__00739_`` was 57.8 um away with 4 loads, and its node
``reset_core_1_244`` 200.1 um away with 7 loads and a least fast delay of
0.917 ns. The spare cell report of the changed layout lists the spares used
and what each pin now joins (distances from the cluster point)::

   spare_c5r3_sdfrbp_1_0  sdfrbp_1  8.5 um   CLK clknet_leaf_203__00739_, RESET_B reset_core_1_244_net, D from the a21o,
                                             Q to the a21o, Q_N to the o21ai, SCD and SCE on their own ties
   spare_c5r3_nand2_1_0   nand2_1  25.5 um   A _02624_ (act state), B _02625_ (NOT plan_error)
   spare_c5r3_inv_1_0     inv_1    16.2 um   A from nand2_1_0, Y to nand2_1_1
   spare_c5r3_nand2_1_1   nand2_1  26.9 um   A from inv_1_0, B u_csr.at_status, Y to the a21o
   spare_c5r3_a21o_1_0    a21o_1   11.8 um   A1 the flag, A2 from nand2_1_1, B1 u_csr.counter_event[23], X to the flag's D
   spare_c5r3_inv_1_1     inv_1    11.8 um   A u_csr.at_status, Y to the o21ai
   spare_c5r3_inv_1_2     inv_1    33.7 um   A _15960_ from _36742_/X, Y to the o21ai
   spare_c5r3_o21ai_1_1   o21ai_1  10.8 um   Y to _36743_/B1
   spare_revision_0_tiehi tiehi     4.8 um   L_HI to _36005_/A2, the read multiplexer's bit 0 of REVISION

500 spares are left: ``c5r3`` keeps 18 (two ``nand2_1``, four ``nor2_1``,
one ``inv_1``, four ``mux2_1``, no ``a21o_1``, one ``xor2_1``, one
``buf_8``, three ``sdfrbp_1`` and two ``o21ai_1``), and every other cluster
keeps its cells. The leaf now drives 5 loads and the node 8, the fanout
limit, so the report lists 87 free ``core_clk`` leaves and 19 qualifying core
reset nodes after the change (20 before).

The stage
---------

The stage checked the whole change file before it changed anything, touched
34 nets (the 10 that the change makes and 24 design and tie nets that gain or
lose a pin), destroyed only their wires and routed them again. The router
moved one wire of one other net::

   metal_eco: 1 nets rerouted beyond the 34 touched, 54.20 um of wire before and 54.20 um after, largest change +0.00 um on net6055 (rerouted.tsv)
   metal_eco: every instance as in the base
   metal_eco: 0 antenna violations, 0 router violations
   timing: setup at slow, worst slack 1.057, total negative 0.000
   timing: hold at fast, worst slack 0.111, total negative 0.000

The sign-off's ``frozen`` group counted 35 nets rerouted, the same 34 and one more, one cell added (the partner tie, which had no connection in the base netlist, as in the trial) and none removed, resized or moved, with no change to the base layers, clock tree (the flag's flop excepted), ports, pins, pin order or outline. The base-layer check
passed, and its XOR of every layer gives the masks to remake::

   base_layers: DEF components: base 226849, ECO 226849, 0 added, 0 removed, 0 changed or other
   base_layers: masks to remake: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0,
                Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0
   base_layers: PASS every component and every layer below Metal1 as in the base

Metal1, TopVia1, TopMetal1 and every layer below Metal1 are equal; the new
Metal1 shapes of the rerouted pins lie within metal that was already there.
The changed DEF of run 27 equals that of runs 25 and 26 and of a working build of the
same change, byte for byte, and the rebuilt base's final DEF has run 22's
digest (``8db7a002...``).

Proofs
------

The equivalence tool proved the change's netlist equal to the patched RTL
(exit 0). The base's netlist failed the same proof, at ``reg_rdata[0]`` in
frame 6260 with the revision tie of bit 0 as the suspect cell, the
``REVISION`` bit alone, as the plan review expected. The trial revision's
netlist, which moves only the bit 0 tie, left the tool undecided after its
900 s (exit 2): the flag differs only after a loss of sync, which needs a
link bring-up first, deeper than its search reached. The change's bench on
the trial revision's netlists stands in and fails at the flag::

   FAIL  gatesim      18 of 24 items passed
           fail synth/test=stop_restart,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL at 43063.128 ns:
                STATUS bit 6 reads 0 after a loss of sync counted since the last read (STATUS 00000001, ...)
           fail synth/test=ppm,seed=1: ... BENCH FAIL at 223530.360 ns: STATUS bit 6 reads 0 after a loss of sync ...
           fail synth/test=registers,seed=1: ... BENCH FAIL at 488570.360 ns: STATUS bit 6 reads 0 after a loss of sync ...
           (and the same three runs on the final netlist)

The other nine runs pass on both of the trial revision's netlists, which read
``REVISION`` as ``00001201`` as the patched bench expects, so the failures
name the flag alone.

The sign-off's ``equiv`` compared the final netlist with the reference
netlist, the synthesis of the patched RTL with the 20 output port registers
that reset to one in the layout's phase, and passed; its ``rtl`` compared
the final netlist with the patched RTL and passed.

Bench
-----

The bench patch (``eco/link_lost.bench.patch``) gives the model the flag and
judges bit 6 on every ``STATUS`` read that ends without ``reg_err``, the
stop and restart test's poller included. Each loss that the bench causes is
a window of time, certain only while the port is active with no stop
requested; a certain loss must show on the first read after its window, or
on the next one if the read that met it showed 0. Eight directed cases in the
registers run each first cause an ordinary loss and read bit 6 as 1, then
make their own check. The patched bench expects ``REVISION`` from the
design's parameters (``VCE_BASE_REVISION`` and ``VCE_METAL_REVISION``, which
``make metal-eco-source`` writes into the copy's ``design.json``); built
with metal revision 0 against the patched RTL it fails with "register 009
reads 00001201, expected 00001200". The regions run gains a case that wraps
channel 5's region across word 4096 in mid-frame while region 6, from the
word after its end, holds four frames.

Run on release 1.2's RTL with the patched bench, every new case failed at its
first read, and the stop and restart and ppm runs failed as well::

   link_lost_two_reads         BENCH FAIL at 488570.360 ns: STATUS bit 6 reads 0 after a loss of sync counted since the last read (STATUS 0000001e, ...)
   link_lost_clear_meets_loss  the same at 490530.360 ns
   link_lost_core_reset        the same at 574890.360 ns
   link_lost_link_reset        the same at 601690.360 ns
   link_lost_reg_reset         the same at 605250.360 ns
   link_lost_stopped           the same at 653050.360 ns
   link_lost_disabled          the same at 656450.360 ns
   link_lost_refused_read      the same at 661490.360 ns
   stop_restart                BENCH FAIL at 43063.128 ns: STATUS bit 6 reads 0 after a loss ..., 18 failures
   ppm                         the same at 223530.360 ns

On the patched RTL the registers run judged bit 6 on 138 reads, and the reg
reset case cut a ``STATUS`` read in each of its cycles 0 to 13 (11 of 14 cut
reads had cleared the flag). The stop and restart test judged bit 6 on 81
reads, 18 of them set and 4 free to show either value, with 100 events in
43,055 of 50,000 cycles and the largest stop acknowledge at 545 cycles.

In run 27 the sign-off's ``bench`` passed its 17 items on the patched RTL
(receive and transmit throughput 100% and 99.99%, cut-through 18 cycles,
credit return 2 cycles, largest stop acknowledge 545 cycles), ``gatesim``
passed all 12 runs on the reference netlist and on the final netlist of the
change from three random starts and from all ones (24 items), the stop and
restart test among them, and ``coverage`` read 99.05%, 97.93% of lines and
branches.

Mutants
-------

The sign-off's own draw on the patched RTL caught 30 of 30 over all modules (3 others proved equivalent) and 19 of 20 in control logic, with survivor 107, the link monitor's ``link_reset`` without its reset, as in release 1.2 (record 19).

The three draws of ``--seed`` on the patched RTL, with the final bench
(``signoff run signoff/helena_vce_link_lost.toml --only mutants --seed N -j 4``
on the same copy of the RTL and bench):

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Seed
     - All modules
     - Control logic
     - Survivors
   * - 1
     - 26 of 30
     - 18 of 20
     - 7, 13, 17, 27; 91, 99, each with its reason in records 09 and 11
   * - 2
     - 27 of 30
     - 18 of 20
     - 11, 14, 18; 99, 100, as in record 10
   * - 3
     - 26 of 30
     - 20 of 20
     - 5, 6, 7, 24, as in records 11 and 19

With the bench before its regions case, the first draw caught 25 of 30: its
mutant 25, bit 12 of channel 5's region end inverted
(``vce_buf_write.sv:65``), survived because no run wrapped a region whose end
has that bit set while the next region held frames. The regions run now
wraps region 5 (words 4032 to 4159, two buffers of 64 words) in mid-frame
while region 6, from word 4160, holds four frames; with the mutant the run
fails with "frame 328 (fault 0) differs: got vc 6 ..." and the draw catches 26
of 30.

Mutant 5 of the sign-off's own draw on release 1.2 (the buffer's write
pointer without its reset) changes no output. After a core reset the port is
offline, and the only way out of offline or link failure is the link reset,
whose first cycle loads every write pointer from its region base with
priority over any write, while the classifier clears the word count in the
same cycle; a word is stored only with ``link_up`` at its SOF or within a
frame that a core reset has closed. The patched bench asserts the premise at
the ports, that nothing leaves on the crossbar after a core reset before
``link_up`` rises, and the assertion was seen to fail on a variant that sends
with the link reset. The sign-off's own build of the mutant passed all 12
runs from all zeros, all ones and six random starts (96 runs). The sign-off
judges a mutant from its own starts, so a draw can still count it a survivor
or prove it equivalent from one run to the next.

Before and after
----------------

Release 1.2.1 against release 1.2, on the same base layers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, run 22
     - Release 1.2.1, run 27
   * - setup, hold (sign-off, every mode and corner)
     - +1.054 ns, +0.107 ns
     - +1.054 ns, +0.107 ns
   * - the flag's data input: hold (fast), setup (slow); the read path through the new gate to ``ack_rdata[6]``: setup (slow), hold (fast)
     -
     - +0.226 ns, +6.781 ns; +1.830 ns, +0.581 ns
   * - recovery and removal, worst of every flop (sign-off)
     - recovery 6.022, 7.814 ns; removal 1.793, 0.730 ns (run 24, the same layout)
     - recovery 6.022 ns (slow), 7.814 ns (fast); removal 1.793 ns (slow), 0.730 ns (fast); the flag's clear 6.142, 7.855 and 2.316, 0.948 ns
   * - clock-gating setup (slow), hold (fast)
     - 2.152 ns, 0.292 ns, 523 gates
     - 2.153 ns, 0.292 ns, 523 gates
   * - ``core_clk`` skew and insertion (slow), sinks
     - 0.291 ns, 1.818 ns, 5,274
     - 0.291 ns, 1.818 ns, 5,275; the flag at 1.653 ns, 0.006 ns below the mean
   * - port registers from the mean
     - 0.121 ns
     - 0.121 ns
   * - core reset: largest arrival, spread (slow), least delay (fast), sinks
     - 2.571 ns, 0.431 ns, 0.790 ns, 5,218
     - 2.571 ns, 0.431 ns, 0.790 ns, 5,219; the flag at 2.548 ns late and 0.945 ns early (fast)
   * - power at the workload
     - 26.36 mW
     - 26.36 mW
   * - static drop
     - 0.047% ``VDD``, 0.020% ``VSS``
     - 0.047% ``VDD``, 0.020% ``VSS``
   * - standard-cell area, instances
     - 696,628 um2, 226,849
     - the same
   * - nets routed again
     -
     - 34 touched, 1 moved beside them
   * - masks to remake
     -
     - Metal2 to Metal5, Via1 to Via4
   * - DRC with the extra rules, LVS, antennas, router markers
     - none
     - none
   * - coverage, lines and branches
     - 99.05%, 97.92%
     - 99.05%, 97.93%
   * - mutants of the sign-off's own draw, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - spare cells left
     - 508
     - 500
   * - ``REVISION``
     - ``00001200``
     - ``00001201``
   * - crosstalk estimate, nets named
     - 1, ``reset_core_root_net`` at 0.73
     - the same, none newly named


Not checked
-----------

- Metal density, as for release 1.2 (pending row ``density``).
- The flag's own paths are figures of an own timing session (OpenSTA with
  the sign-off's parasitics of each corner, the functional constraints and
  5% derates), not of the sign-off's reports, which judge every endpoint but
  name only the worst.
- The trial control's proof is undecided; the bench on the trial revision's
  netlists stands in.
- Scan does not reach the flag's flop, its seven gates or revision bit 0's
  new connection.
- ``make views-selftest`` was not run, nor, in this run, the own checks'
  self-tests but those of the digest check and the metal-only stage. The
  self-tests of the scan shift, four-state reset, reset arrival, spare cell,
  clock skew and crosstalk checks ran on run 25's changed layout, which
  equals this one, with the scripts of ``1dc9e58``, and each failed its bad
  inputs and passed the intact layout; ``make base-layers-selftest`` passed in
  a working build of the same change.
- The release 1.2 layout was signed off under its own configuration in runs
  22 and 23 and not again here; run 24 ran it at the default thread count.
