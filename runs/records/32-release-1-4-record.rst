32 release 1.4: no obsolete cell
=================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``ab871b7``, the final design of release 1.4. The run built the block from
synthesis to GDS, built its views, ran the sign-off command and, beside it,
the fold-in proof, the proof of the final netlist, the register check and the
metal-only stage's self-test and trial change on the layout, then the own
checks and their self-tests. The sign-off ended in SIGNOFF PASS with 30
checks, the DRC with its extra rules, and every own check and self-test
passed::

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  lvs          12 of 12 items passed, 1519 s
   PASS  power        5 of 5 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 2883 s
   PASS  ir           2 of 2 items passed, 2884 s
   PASS  gatesim      24 of 24 items passed, 2925 s
   PASS  mutants      2 of 2 items passed, 3110 s
           note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   scan: 125 output ports driven from a register's Q or Q_N through buffers only
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   fold-in: passed
   base_layers: PASS every component and every layer below Metal1 as in the base
   signoff: command exit 0, own checks passed

A whole ``make signoff`` of ``d76007e``, whose design, scripts and
constraints are those of ``ab871b7``, ran before it as a trial (92 minutes,
SIGNOFF PASS with 31 checks, own checks and self-tests passed). Both gave the
same final DEF byte for byte (sha256 ``561fb463``), and every figure of the
sign-off's report was the same but the bench's simulation time. The
``equiv`` alone and the three mutant draws below ran on the trial's build.

The obsolete cell
-----------------

Synthesis maps no ``sg13g2_sdfbbp_1`` (it is in ``FLOW_BARRED_CELLS``) and
logs the output port registers that it turns::

   synthesis: \u_tx.pcs_word[30]$_DFF_PP1_ drives output pcs_tx_data[30] from Q_N; inverter _22025_ removed
   synthesis: 20 output port registers that reset to one drive their pins from Q_N

Every stage that writes a netlist or DEF ran the barred cell check on it and
found none. The barred cell self-test failed the final netlist and DEF with
``u_tx.pcs_word[10]`` turned back into the barred cell, and settings whose
extra spare kit holds it; the register check failed that copy on its cell,
its clear and set and its loads, and a copy with the register moved from
``Q_N`` to ``Q`` behind an inverter on its loads. The scan stage's port check
failed both inverter copies at ``pcs_tx_data[10]``, and the floorplan check
failed a copy with an inverter after that register and one with it moved
200 um from its pin.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.4, run 32
     - Release 1.3, run 29
   * - registers by cell kind, synthesis
     - 6,065 ``sg13g2_dfrbpq_1``, 1 ``sg13g2_dfrbpq_2``, 20 ``sg13g2_dfrbp_1``
     - 5,939 ``sg13g2_dfrbpq_1``, 1 ``sg13g2_dfrbpq_2``, 146 ``sg13g2_sdfbbp_1``
   * - registers that store their complement
     - 146, from synthesis on
     - none (set-and-clear flops)
   * - clock gates by clock (root gate with ``core_clk``)
     - ``core_clk`` 518, ``reg_clk`` 6, ``rx_clk`` 0
     - ``core_clk`` 517, ``reg_clk`` 0, ``rx_clk`` 0
   * - ``reg_clk`` skew and insertion, slow
     - 0.038, 0.924 ns
     - 0.111, 0.970 ns
   * - power at the bench workload
     - 26.84 mW
     - 26.56 mW
   * - hold slack, worst
     - +0.118 ns
     - +0.074 ns
   * - setup slack, worst
     - +1.048 ns
     - +1.017 ns
   * - sign-off ``equiv``: alone; in the whole run
     - 14 s; 25 s. No point unproved either way (``points.txt`` empty)
     - 21 s; 32 s
   * - global route edges over the adjusted capacity: route, after repair,
       ECO stage
     - 11, 11, 10
     - 26, 25, 24
   * - ``core_clk`` skew and insertion, slow
     - 0.331, 2.116 ns
     - 0.248, 1.777 ns
   * - standard-cell area, spares in, decap and fill apart
     - 701,632 um2
     - 696,786 um2

The equivalence check alone was ``signoff run signoff/helena_vce.toml --only
equiv -j 4`` on an idle machine, every output, register next state, clock,
reset and set and macro input proved (125 outputs, 6,087 next states).

The register port's clock gates
-------------------------------

The synthesis log of release 1.3 counts 516 gates for 3,762 bits with none
keeping a multiplexer and 151 bits in small sets; release 1.2.1's RTL gives
522 gates for 3,807 bits, 45 keeping a multiplexer and 106 in small sets. The
45 bits are the register port's ``req_we``, ``req_addr`` and ``req_wdata``.
Synthesis runs of the head's RTL with one change each located the trigger:
with ``link_lost`` present but not read, read at ``STATUS`` bit 31, or with
bit 6 read from ``cmap_busy``, the six gates stay; with any register of its
own at bit 6 (the flag as it is, without its clear term, or a copy of another
counter's event) they go. A core clock relaxed to 12 ns, ``-shut_in_reset``,
``-not_by_async_resets``, a largest set of 16 bits and the port's output registers
in the exception list changed nothing. At a least set of two bits the same
six gates come back, each with ``reg_req`` as its enable, and one gate more
takes ``u_tx.eof_code_next``::

   Note: [SEQ-011] module helena_vce: 523 clock gates for 3809 bits, of which 45 keep a multiplexer; no gate for 104 bits in small sets and 0 with a late or untimed enable

Synthesis gives no reason per set, so the trigger is known and the mechanism
inside synthesis is not. The six gates save about 0.04 mW (the register
port's flops with their gates 0.29 against 0.33 mW). The total rose by
0.28 mW with the clock tree (8.79 against 8.52 mW).

Fold-in and metal-only stage
----------------------------

::

   fold-in: case new_12_1; exit 0; seconds 10; tool wall_s 8.6; verdict EQUIVALENT
   fold-in: case new_head; exit 1; seconds 94; verdict NOT-EQUIVALENT; why the designs differ at reg_rdata[0]
   fold-in: case clear_removed; exit 2; seconds 811; verdict INCONCLUSIVE
   fold-in: the bench fails on the RTL without the flag's clear term, at bit 6
   metal-eco: self-test pass: all 11 changes were refused, each with its own error
   metal_eco: 2 nets touched: eco_trial_revision_1 {u_csr.g_metal_revision\[0\].u_bit.value}
   base_layers: masks to remake: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0
   metal-eco: the base's netlist differs from the patched RTL, as it must

The eleventh refused change is the trial change under a list that bars its
partner tie. ``make metal-eco-signoff`` was not run.

Mutants
-------

The sign-off's own draw caught 30 of 30 and 19 of 20 (survivor 107, the
link reset register, as in release 1.3). The three draws of ``signoff run
signoff/helena_vce.toml --only mutants --seed N -j 4`` on the same design:

.. list-table::
   :header-rows: 1

   * - Seed
     - All, control
     - Survivors
   * - 1
     - 26 of 30, 19 of 20
     - 7 (``u_slow_drain.fence_channel[3]`` stuck at 0 in the link reset
       arm), 13 (``!full`` stuck at 1 in the receive FIFO's write), 17
       (``u_rx_fifo.g_rd_sync[1].u_sync.q`` never reset), 27
       (``u_csr.at_sd_threshold`` never reset), 91 (``u_tx.in_frame`` stuck
       at 1 in the discard term)
   * - 2
     - 27 of 30, 18 of 20
     - 11 (``u_clock_ctrl.state`` never reset), 14
       (``u_rx_fifo.g_rd_sync[2].u_sync.meta`` stuck at 0), 18 (the class
       map's ``write_en`` stuck at 0 in its read data), 99
       (``u_scheduler.s1_valid`` never reset), 100 (``u_csr.access_state[0]``
       inverted in the return to idle)
   * - 3
     - 26 of 30, 20 of 20
     - 5 (``(state == PORT_CHECK) && reg_req`` stuck at 1 in the register
       port's request load), 6 (a constant bit of the transmit ``owed``
       saturation), 7 (``wr_en`` stuck at 1 in the receive FIFO's write),
       24 (``u_slow_drain.insert_pending`` never reset)

Each draw meets the bars (26 and 14). These survivors were given no new test
in this release and stay listed.

Not checked
-----------

The layers of the release 1.3 and 1.4 GDS were not compared by XOR. The
``core_clk`` tree's growth on the new placement was not traced.
