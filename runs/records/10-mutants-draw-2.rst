10 mutants, second draw
=======================

The mutants check alone with the second draw, on commit ``e940bb9``: the RTL
as frozen for run 08 and the bench with the cases below. The same draw on
commit ``cc1a525``, with the bench of run 08, gives the figures before. Each
run took under six minutes on 4 threads::

   signoff run signoff/helena_vce.toml --only mutants --seed 2 -j 4 --out build/signoff/mut-seed2

Before, on ``cc1a525``::

   FAIL  mutants      1 of 2 items passed, 321 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

After, on ``e940bb9``::

   PASS  mutants      2 of 2 items passed, 276 s
         all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Second draw
     - ``cc1a525``
     - ``e940bb9``
   * - caught, all modules
     - 22 of 30
     - 26 of 30
   * - caught, control logic
     - 18 of 20
     - 18 of 20

Four survivors showed gaps in the bench. The fence mask was only ever needed
with the low-priority channel at 7, so a fence lost on channel 5 (mutant 0)
went unseen. The slow_drain run now moves the low-priority channel through all
eight channels and checks that a fence keeps a redirected frame behind the
frames of its destination already received. The last table entry (entry 23 of
24) aged only once, at one phase of its unit, and no renewal met its ageing
(mutants 2 and 25). The sd_table run now holds a frame of every entry past the
entry's life and repeats the renewal sweep with every other entry filled, so
that the sweep runs on the last entry. A request that reaches the core just
after the stop went pending is refused by the core side, and no run placed a
stop there (mutant 27). The registers run now moves the stop request across a
read in 15 ns steps and accepts only the ID or ``reg_err`` with zero data.

Mutant 29 (``tx_idle`` without ``in_frame``) survived on ``cc1a525`` and was
proved equivalent on ``e940bb9``, since ``in_frame`` is high only while
``xbar_in_ready`` is, and mutant 32 was drawn in its place. The survivors change
no output that the bench can reach:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 11
     - ``vce_clock_ctrl.sv:85``, stop state not reset
     - The state register still takes its next state during a core reset, and
       with the stop synchronizer held at 0 it is back at ``STOP_RUN`` within
       five cycles. A core reset lasts 34 cycles of the free-running clock or
       more (*Helena-VCE interface*, "Resets").
   * - 14
     - ``vce_sync.sv:10``, bit 2 of the read pointer synchronized into
       ``rx_clk`` stuck at 0
     - The pointer feeds only the FIFO full flag, which this change raises
       only with 9 or more entries in use as the write side sees them. The
       core takes one entry every cycle and the clocks differ by 200 ppm at
       most, so the write side sees at most 5 of 16 in use (a probe of every
       run, not part of the bench).
   * - 18
     - ``vce_sram_1p_256x16.sv:14``, class map read enabled during writes
     - A write then also updates the macro's output. The classifier uses the
       output only in the cycle after its own read, before a write can land,
       and the only other user is ``reg_rdata`` in the acknowledge of a class
       map write, which the specification leaves undefined (*Helena-VCE
       interface*, "Register port").
   * - 32
     - ``vce_rx_fifo.sv:60``, FIFO storage written when full
     - The FIFO never fills, as for mutant 14.
   * - 99
     - ``vce_scheduler.sv:377``, ``s1_valid`` not reset
     - It takes ``issue``, which is low in every cycle of a core reset, so it
       is 0 after the first edge of the reset.
   * - 100
     - ``vce_csr.sv:453``, bit 0 of the waiting state inverted
     - While a class map access waits for its answer, the sequence falls back
       to ``ACCESS_CMAP`` and asks again, so each class map access is made two
       or three times with the same address and data. A repeated read, or a
       repeated write of the same value, changes no output.

The new cases take the twelve runs from 441,114 to 515,015 cycles in all, most
of the increase in the renewal sweep on the last entry (sd_table from 114,293
to 167,839). In the bench check of ``e940bb9`` the twelve runs took 4.3 s
together, sd_table 1.3 s of it. The gate-level simulation check passed all 24
runs with this bench, on the synthesized and the final netlist of the frozen
RTL, from three random starts and from all ones (193 s on 4 threads).

On the release candidate
------------------------

The draw was run again on commit ``89d4dd0``, with the RTL fixes of the
receive front end, the slow-drain table and the link monitor's OLS row, and
once more on ``da262f5``, the design of run 13 with the link hold while
disabled, with the same result::

   signoff run signoff/helena_vce.toml --only mutants --seed 2 -j 4 --out build/signoff/mut-y-2

   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The survivors are the six of the table above (mutants 11, 14, 18, 32, 99 and
100), for the same reasons.
