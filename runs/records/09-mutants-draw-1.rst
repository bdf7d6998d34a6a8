09 mutants, first draw
======================

The mutants check alone with the first draw, which is the sign-off's default,
on commit ``e940bb9``: the RTL as frozen for run 08 and the bench with the
cases of run 10. The same draw on commit ``cc1a525``, with the bench of run 08,
gives the figures before. Run 08 recorded 29 of 30 for its draw with the same
RTL and bench, and the run on ``cc1a525`` caught 24 of 30. The draw of a
whole sign-off without ``--seed`` is not the draw of ``--seed 1``: in run 13,
on ``da262f5``, the whole sign-off's draw caught 30 of 30 and 19 of 20, and
``--seed 1`` the figures below. Both are recorded. Each run took under
six minutes on 4 threads::

   signoff run signoff/helena_vce.toml --only mutants --seed 1 -j 4 --out build/signoff/mut-seed1

Before, on ``cc1a525``::

   FAIL  mutants      1 of 2 items passed, 310 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)

After, on ``e940bb9``::

   PASS  mutants      2 of 2 items passed, 245 s
         all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
         control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
         note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - First draw
     - ``cc1a525``
     - ``e940bb9``
   * - caught, all modules
     - 24 of 30
     - 28 of 30
   * - caught, control logic
     - 19 of 20
     - 19 of 20

The cases added for the second draw caught four survivors of this one. A
region credit of 16 or more never carried traffic, so bit 4 of the credit
lost from the region size went unseen (mutant 4). The slow_drain run now fills
a region of 20 frame buffers twice while the next region holds frames. No
entry of the slow-drain table outlived its life with frames queued, and every
destination of the table runs had bit 7 clear (mutants 3 and 33). The sd_table
run now holds a frame of every entry past its life, with destinations that
take both values in every bit. An access that is executed again while its
request is still high (mutant 1) hangs when the stop request of the registers
run meets it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 13
     - ``vce_rx_fifo.sv:60``, FIFO storage written when full
     - The FIFO never fills. The core takes one entry every cycle and the
       clocks differ by 200 ppm at most, so the write side sees at most 5 of
       16 entries in use (a probe of every run, not part of the bench).
   * - 17
     - ``vce_sync.sv:10``, bit 1 of the read pointer synchronized into
       ``rx_clk`` not reset
     - The flop takes its input, held at 0, in the first ``rx_clk`` cycle of a
       write side reset, and the pointer feeds only the full flag, which the
       FIFO never needs.
   * - 91
     - ``vce_tx.sv:192``, ``discard`` set on an underrun outside a crossbar
       frame
     - An underrun needs a link frame whose store has emptied before its EOF.
       Once the crossbar frame's EOF is accepted, that word is in the store or
       has set the EOF to come, so an underrun with ``in_frame`` low cannot
       occur and the change is equivalent.

On the release candidate
------------------------

The draw was run again on commit ``89d4dd0``, with the RTL fixes of the
receive front end, the slow-drain table and the link monitor's OLS row, and
once more on ``da262f5``, the design of run 13 with the link hold while
disabled. On ``89d4dd0``::

   signoff run signoff/helena_vce.toml --only mutants --seed 1 -j 4 --out build/signoff/mut-y-1

   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Mutants 13, 17 and 91 survive for the reasons above. The changed RTL and
bench moved the draw, and two new survivors change no output:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 7
     - ``vce_slow_drain.sv:296``, bit 0 of the channel in the second fence
       stage cleared by a link reset
     - A link reset also clears every fence step, and a stage's channel is
       read only where its step is set. The stage takes the next channel
       from the first stage before a step can reach it.
   * - 27
     - ``vce_csr.sv:211``, decode flag of ``SD_THRESHOLD`` without reset
     - The flag is loaded from the access address in every core cycle, and
       no access reaches the decode in the first cycle after a core reset.

On ``da262f5`` the draw catches 26 of 30 and 18 of 20, with the five survivors
above and one more of control logic::

   PASS  mutants      2 of 2 items passed, 314 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
         note: survivor 98 (control): rtl/vce_rx_frontend.sv:210: 'repeat_count_next == 2'd3' stuck at 0 in 'recognized_valid_next = 1'b1;'

Mutant 98 leaves a newly recognized sequence unmarked, so the front end
reports it again with each further word of it instead of once. No run was
written for it, and the reason no output shows it was not established. The
likely one is that every row of the transition table that a sequence leads
to ignores a second report of that same sequence.
