35 surviving mutants of release 1.4's seeded draws
==================================================

Release 1.4's three seeded draws left 14 survivors on ``helena_vce`` (record
32). Each was traced to its mutated line in the draw's ``mutants.csv`` and its
netlist, and tried against the bench's RTL copies and probes in a scratch
build. None changes an output that the specification defines, so none could be
killed by a case written from the specification. Thirteen change no output at
all, and survivor 18 of the second draw changes only ``reg_rdata`` in the
acknowledge of a class map write, which the register map leaves undefined.
Review rows RV21 to RV34 give each one's hiding flop and cycle and the check
that now holds its premise.

Every draw was run as the sign-off runs it, on 3 threads::

   signoff run signoff/helena_vce.toml --only mutants --seed N -j 3 --out build/draw_seedN

Premise checks
--------------

The bench gains checks at the pins in every run, and cases that place the
hiding cycles. Each was seen to fail once on a bad input, in a scratch copy of
the bench or the RTL, and to pass on the RTL and on release 1.4's synthesized
and final netlists (``gatesim`` 24 of 24 passed, 258 s).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Survivors
     - Bad input that failed it
   * - each core reset lasts 34 ``core_clk`` cycles
     - second draw 11 and 99, third draw 24
     - core resets of 32 cycles (resets run, a failure at each of 40)
   * - request fields held from ``reg_req`` to ``reg_ack``
     - third draw 5
     - a master that inverts ``reg_wdata`` a cycle into its request
   * - receive FIFO fill bound of 2 from the received words
     - first draw 13 and 17, second draw 14, third draw 7
     - ``rx_clk`` at 9.22 ns, 2% fast (workload run)
   * - returns owed per channel bound of 32
     - third draw 6
     - 40 empty frames of channel 3 beyond its credit during a transmit
       frame of 537 words (33 owed)
   * - no early link frame end after the crossbar frame ended
     - first draw 91
     - a store that drops the last word of each crossbar frame
   * - case ``rx_reset_across_fifo``
     - third draw 7
     - every storage slot written without the write enable (slot 0 at the
       17th position)
   * - case ``decode_across_core_reset``
     - first draw 27
     - an ``SD_THRESHOLD`` decode held from an interrupted access until an
       access completes (two trials)
   * - case ``fence_across_link_reset``
     - first draw 7
     - a link reset that keeps the fence counts
   * - case ``cmap_write_after_read_at_stop``
     - second draw 100
     - every class map access repeated 64 cycles later (six of ten trials)

The FIFO bound reached 1 in every run and the owed bound 20 (slow_drain
run). A probe of the write side's own count, not part of the bench, saw at
most 5 of the 16 entries in use, where survivor 14 raises the full flag at 9.
The link reset sweep of the fence case met the second fence stage holding the
entry's step in three trials and the third stage in one, as a probe showed.

The cases add 14,217 cycles to the twelve runs (625,465 before, 639,682 after,
6.1 s of simulation in the bench check), and the resets run, now 557 us long,
has a watchdog of 800 us.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (``31c3796``)
     - After (``fa39ef9``)
     - Both levels merged (``86fac36``)
   * - 1
     - 26 of 30, 19 of 20: 7, 13, 17, 27, 91 (310 s)
     - the same five (295 s)
     - the same five, 27 as 28 (304 s)
   * - 2
     - 27 of 30, 18 of 20: 11, 14, 18, 99, 100 (311 s)
     - the same five (310 s)
     - the same five, 14 as 13 (331 s)
   * - 3
     - 26 of 30, 20 of 20: 5, 6, 7, 24 (269 s)
     - the same four (274 s)
     - the same four, 24 as 23 (290 s)

The merged head changes the shared modules' text (the top's parameters reach
the registers, the reader and writer gain the single-port paths), which moves
three numbers of the draws but no mutant: each survivor has the same statement
and change, and the FIFO slots stay 6 and 5.

helena_vce_sp
-------------

With the single-port level and its bench merged (``1f2dd94``), its own draw
and the three seeded draws ran on the same bench::

   signoff run signoff/helena_vce_sp.toml --only mutants [--seed N] -j 3

.. list-table::
   :header-rows: 1

   * - Draw
     - All, control
     - Survivors (rows)
     - Time
   * - own
     - 30 of 30, 19 of 20
     - 107 (RV2)
     - 320 s
   * - 1
     - 27 of 30, 19 of 20
     - 7, 13, 16, 91 (RV21, RV22, RV23, RV25)
     - 276 s
   * - 2
     - 27 of 30, 18 of 20
     - 10, 14, 19, 99, 104 (RV26, RV27, RV28, RV30, RV29)
     - 356 s
   * - 3
     - 26 of 30, 20 of 20
     - 5, 6, 7, 23 (RV31, RV32, RV33, RV34)
     - 304 s

Each survivor is a mutant of a module that both levels share, on the same
line as on ``helena_vce`` (the FIFO slots of first draw 13 and third draw 7
are 6 and 5 on both), and review row RV35 maps them. None lies in the
single-port buffer's own logic. The twelve runs took 822,034 cycles on
``helena_vce_sp`` and 824,236 on ``helena_vce`` with both benches merged, 7.8
and 7.5 s of simulation, and both bench checks passed.

Not checked
-----------

No survivor was killed, and the draws are as in record 32. The premises are
held by checks of the bench, not proved: a mutant that changes no output
stays a survivor, which the bars allow for. The FIFO bound holds in functional
mode only, since with ``test_mode`` at 1 a stop no longer holds the receive
path. Survivor 18 of the second draw (19 on ``helena_vce_sp``) stays open until
the specification defines ``reg_rdata`` for a write. The bad inputs were run on
``helena_vce`` only, and the gate-level simulation with the new checks only on
release 1.4's netlists, not on a netlist of ``helena_vce_sp``.
