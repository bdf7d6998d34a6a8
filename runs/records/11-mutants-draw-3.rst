11 mutants, third draw
======================

The mutants check alone with the third draw, on commit ``e940bb9``: the RTL as
frozen for run 08 and the bench with the cases of run 10 and those below. The
same draw on commit ``cc1a525``, with the bench of run 08, gives the figures
before. Each run took under seven minutes on 4 threads::

   signoff run signoff/helena_vce.toml --only mutants --seed 3 -j 4 --out build/signoff/mut-seed3

Before, on ``cc1a525``::

   FAIL  mutants      1 of 2 items passed, 403 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

After, on ``e940bb9``::

   FAIL  mutants      1 of 2 items passed, 269 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Third draw
     - ``cc1a525``
     - ``e940bb9``
   * - caught, all modules
     - 20 of 30
     - 25 of 30
   * - caught, control logic
     - 16 of 20
     - 18 of 20

The draw stays one short of the bar over all modules. Five survivors and two
of control logic were caught, by cases of run 10 and by cases written for this
draw:

- The region ends of channels c and c + 4 exchanged (mutant 24) and the
  occupancy count that misses a frame opened on the channel of the last frame
  read (mutant 28) are caught by the region filled twice and the OCCUPANCY
  reads of the fence rounds in the slow_drain run.
- A counter written by the write to its neighbor (mutant 21) is caught by the
  registers run, which writes every counter in rising and then falling address
  order before reading them back.
- A credit that falls when a VC_RDY meets a SOF on its channel (mutant 25) is
  caught by the collisions run, which sends runs of short frames on every
  channel with four credits, so that returns land on the SOFs. The earlier
  case had two credits, and transmit then waited for each return.
- A port that goes active on any sequence in LR receive (mutant 8) was caught
  by taking the neighbor offline while the port is in LR receive, with the
  port required to stay there. Since the specification now takes OLS in LR
  receive to LR transmit (review row CR7), the case on the release candidate
  holds the neighbor in LR transmit and breaks one LR word on the line, so
  that the LR which follows is received again and must leave the port in LR
  receive.
- A hold released after 16 cycles instead of 16 windows (control mutant 97) is
  caught by the check that no LR leaves within 60 cycles of ``rx_clk``
  returning. It measured 67 to 71 cycles over seven seeds.
- A fence that never loads its count of frames (control mutant 98) is caught by
  the fence rounds of the slow_drain run.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 4
     - ``vce_reg_port.sv:121``, request fields loaded in every state while
       the acknowledge is low
     - The core takes the fields only when the synchronized request rises, and
       the master holds them from ``reg_req`` to ``reg_ack`` (*Helena-VCE
       interface*, "Ports"). The extra loads write the same values, or values
       loaded again when the next request rises.
   * - 5
     - ``vce_tx.sv:295``, owed returns saturate at 59 instead of 63
     - Only 64 or more owed returns on one channel reach it. The neighbor
       holds at most ``TX_CREDIT`` (32 at most) credits of a channel, so no
       more returns than that are ever owed.
   * - 6
     - ``vce_rx_fifo.sv:60``, FIFO storage written in every ``rx_clk``
       cycle
     - The only entry written is the one at the write pointer, which the read
       side takes only after the next real write has stored it. It would
       matter only with the FIFO full, and the write side sees at most 5 of 16
       entries in use (a probe of every run, not part of the bench).
   * - 7
     - ``vce_slow_drain.sv:87``, pending insertion not reset
     - During a core reset the comparator, with the other registers in
       reset, takes a pending insertion in the first cycle and clears it, and
       the reset lasts 34 cycles or more.
   * - 18
     - ``vce_clock_gate.sv:8``, test enable of the root gate stuck at 0
     - It shows only in test mode. The bench runs in functional mode with
       ``test_mode`` and ``scan_en`` at 0, and the RTL has no scan chains. The
       project's scan shift check, which shifts every chain of the stitched
       netlist with the root gate's enable flop in a chain, is what exercises
       this pin.
   * - 101
     - ``vce_scheduler.sv:397``, read pointer written while the last word of
       a frame waits to be issued
     - The value written is the one that the issue of the last word writes.
       It differs only if a link reset comes while the last word waits, after
       which the stale value would be written over the region base. No run
       arranges a link reset in that window.
   * - 102
     - ``vce_buf_write.sv:196``, occupancy decremented when a frame opens and
       another is read out on one channel in the same cycle
     - The count is one low until the region empties, where the guard at 0
       corrects it. Only an OCCUPANCY read while frames are held after such a
       cycle shows it. The runs read OCCUPANCY after a region drained or filled
       from empty.

Mutants 101 and 102 could be caught by a case that arranges the cycle named in
the table. The other five change no output that the specification defines in
functional mode, so the draw stays at 25 of 30 unless the test-mode behaviour of
the root gate is brought into the bench.

On the release candidate
------------------------

The draw was run again on commit ``89d4dd0``, with the RTL fixes of the
receive front end, the slow-drain table and the link monitor's OLS row, and
once more on ``da262f5``, the design of run 13 with the link hold while
disabled, with the same result::

   signoff run signoff/helena_vce.toml --only mutants --seed 3 -j 4 --out build/signoff/mut-y-3

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The survivors over all modules are the five of the table above, now numbered
5 (request fields), 6 (owed saturation), 7 (FIFO storage written without an
enable), 18 (test enable of the root gate) and 24 (pending insertion without
reset). Control mutants 101 and 102 are caught by two cases of the errors
run: a link reset while a frame's last word waits for the crossbar, with the
next frames of that channel stored from the region base behind two held
frames of another channel, and on every channel an OCCUPANCY read after a
frame opens in the cycle in which another of its channel is read out. The
draw stays at 25 of 30 over all modules, one short of the bar, and stays in
the pending list with these five reasons.
