19 mutants of release 1.2
=========================

The mutants check with the sign-off's own draw and with the first, second and
third draws, on commit ``a7c88ab``: the RTL of release 1.2, with the
read-only ``REVISION`` register, and the bench with the cases below. Each draw
ran on 4 threads, two draws at a time::

   signoff run signoff/helena_vce.toml --only mutants -j 4 --out build/so-mut0
   signoff run signoff/helena_vce.toml --only mutants --seed 3 -j 4 --out build/so-mut3

The RTL changed, so the draws were made again from its text. The survivors
carry the numbers that they had in release 1.1. Every draw now meets both
bars, the third included::

   PASS  mutants      2 of 2 items passed, 328 s
         all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
         note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset

   PASS  mutants      2 of 2 items passed, 314 s      (--seed 3)
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.1 (runs 09 to 11, 17)
     - ``a7c88ab``
   * - sign-off's own, all modules
     - 30 of 30
     - 30 of 30
   * - sign-off's own, control logic
     - 19 of 20
     - 19 of 20
   * - ``--seed 1``
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``--seed 2``
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``--seed 3``
     - 25 of 30 (FAIL), 20 of 20
     - 26 of 30, 20 of 20

Bench changes
-------------

The reference model holds ``REVISION`` at 009 with the value ``00001200``
(metal revision 0 of the base layout). The registers run now probes ``00A``
as an unmapped address where it probed 009, so it still reads and writes
twelve unmapped addresses. Three writes to ``REVISION`` must be refused.
Where the bench checks the first access after a core reset, it reads ``ID``
and then ``REVISION``, and the checks of the reset values read it as well.

The root gate's test enable stuck at 0 (mutant 18 of the third draw) is caught
by a case of the sd_table run. The port is stopped as soon as a destination
has entered the slow-drain table with a life of 12 units, and
``test_mode`` is held at 1 for 2,496 cycles of the stop. The root gate then
passes the clock, so the entry's life runs out and the first ``SD_ENTRY`` read
after the restart must find it gone. With a stopped clock the same read finds
it held, as the earlier case of the same run requires for a stop in functional
mode. ``scan_en`` stays at 0, because in the netlists it shifts the chains and
opens every register clock gate. The specification says that the root gate
passes the clock in scan shift, with both inputs at 1 (*Helena-VCE
interface*, "Test mode"), and does not describe ``test_mode`` at 1 alone. The
case rests on the RTL, which holds the gate open on either input. The run's
check that ``scan_out`` is 0 now applies only while ``test_mode`` is 0. The
case failed on a copy of the RTL with the gate's test enable tied to 0 before
the draw was run.

The resets run lands a core reset 0, 1, 2 and 3 cycles after ``link_up`` falls
for a written ``CONTROL.link_reset``, so that at 0 the reset meets the cycle of
the link reset. After it the first reads must give ``ID``, ``REVISION``,
``STATUS`` offline and out of sync, ``CONTROL`` 0, ``LINK_RESETS`` 0 and every
``TX_CREDIT_NOW`` 0, and from the fourth cycle after the release until the port
is enabled it must send OLS with ``link_up`` low. A probe in a scratch copy
showed ``link_reset`` high when the reset asserted at a delay of 0.

The bench and coverage checks pass on ``a7c88ab``::

   signoff run signoff/helena_vce.toml --only bench,coverage --out build/so-bench

   PASS  bench        17 of 17 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 85 s
         lines: 99.051 % (at least 90), 1566 of 1581 covered
         branches: 97.923 % (at least 90), 613 of 626 covered

The twelve runs take 603,950 cycles (590,608 in release 1.1) and 8.7 s of
simulation together.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Reason or catching test
   * - 107 (own)
     - ``vce_link_monitor.sv:166``, ``link_reset`` never reset
     - No output can change. While the core reset is asserted the port state
       is held offline and ``CONTROL.enable`` is 0, so the flop's next value
       is 0, and the root gate's enable resets to 1, so the gated clock gives
       it that value within one cycle. Until then every flop that reads
       ``link_reset`` is in the same reset. The case of the resets run above
       passed on a copy with this change, and the four-state reset check on
       that copy's RTL reported no control output unknown.
   * - 18 (third)
     - ``vce_clock_gate.sv:8``, test enable of the root gate stuck at 0
     - caught by the sd_table run (entry life across a stop in test mode)
   * - 5 (third)
     - ``vce_reg_port.sv:121``, request fields loaded in every state while
       the core's acknowledge is not seen
     - No output can change. The core copies the fields once, when the
       synchronized request rises. Both designs load the fields at the edge
       at which the request level rises, and the master holds them until
       ``reg_ack`` rises (*Helena-VCE interface*, "Ports"), so the extra
       loads while the core takes them write the same values.
   * - 6 (third)
     - ``vce_tx.sv:295``, owed returns saturate at 59 instead of 63
     - No output can change. Each owed return is a frame that the neighbor
       sent with a credit of that channel, and the neighbor holds at most
       ``TX_CREDIT`` (32 at most) credits of a channel, so no more than 32
       returns are ever owed on one.
   * - 7 (third)
     - ``vce_rx_fifo.sv:60``, FIFO storage written in every ``rx_clk``
       cycle
     - The extra write lands at the write pointer, which the read side
       reaches only after the next real write, except after an rx reset. The
       write pointer then returns to 0 at once, while the read side, not yet
       held, reads for about two core cycles below its stale copy of the
       pointer. A probe of a trial case (rx reset swept over 40 word positions
       of a 60-word frame, eight seeds) counted 16 reads of entry 0 in that
       window, two of them of the zero that the change writes, and every run
       passed. That word ends a frame that the rx reset cuts, which leaves with
       ``xbar_out_abort``, and the bench takes a zero there as the word that
       ends a frame discarded by a link reset. The trial case was not added.
   * - 24 (third)
     - ``vce_slow_drain.sv:87``, pending insertion never reset
     - No output can change. During a core reset the comparator is idle with
       no lookup or release waiting, so it takes a pending insertion at the
       first gated clock edge and clears it, and the entries that the
       insertion would write are in reset.

The first and second draws leave the survivors of release 1.1 under the same
numbers, for the reasons of runs 09 and 10: mutants 7, 13, 17, 27, 91 and 99
(the front end's repeat count, whose reason was not established) of the first
draw, and 11, 14, 18, 32, 99 and 100 of the second.

Not checked
-----------

The gate-level simulation check passed all 24 runs with this bench, on the
synthesized and final netlists of a trial layout of the 1.2 RTL with spare
cells, not on a flow run of this commit. The test-mode case there sets
``test_mode`` in mid-run on the stitched netlist::

   signoff run signoff/helena_vce.toml --only gatesim -j 4 --out build/so-gates

   PASS  gatesim      24 of 24 items passed, 252 s

The reasons above marked "no output can change" are arguments, not proofs,
and the trial rx reset sweep first
failed on the unchanged RTL, because the scoreboard matched a cut frame of a
single header word to an earlier frame of the same destination. It passed
when every cut held two words or more.
