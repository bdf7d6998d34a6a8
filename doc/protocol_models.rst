Helena-VCE protocol models
==========================

The credit protocol between the two ends of a link and the transmit credit
pipeline are checked in two Murphi models before their RTL is relied on. The
link model, ``murphi/credit_link.m``, holds both ends of one link with their
port states, credits, receive regions and owed returns, and the messages
between them. The pipeline model, ``murphi/tx_credit.m``, holds the credit and
owed-return counters of one transmit unit cycle by cycle. Both run at the
smallest size at which requests collide: two channels with a credit of two
each. The models are checked with rumur (v2025.02.02), whose generated C is
compiled with ``cc -O2 -mcx16``.

.. code-block:: sh

   make -C murphi                 # both models, then every variant
   make -C murphi models          # the two models only
   make -C murphi frame_before_idle
   make -C murphi BUILD=/tmp/murphi THREADS=2

Generated C, binaries and logs go to ``build/murphi``. Each run is limited to
300 s, and a run that reaches the limit fails.

.. list-table:: Results of ``make -C murphi``, four threads
   :header-rows: 1
   :widths: 16 30 12 14 12 16

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
     - Result
   * - credit_link
     - 2 ends, 2 channels, credit 2, 2 messages in flight each way and one
       more for an answer, 138-bit state
     - 2,804,608
     - 17,472,104
     - 212 s
     - no error found
   * - tx_credit
     - 2 channels, credit 2, region credit 2, 44-bit state
     - 24,648
     - 1,115,316
     - 39 s
     - no error found

About a fifth of the link model's time is the search and the rest is the
liveness proof, which runs on one thread. The whole target, with the 25
variants below, took 10 min 19 s. The machine is shared, and the run time of
one model varies by half with the machine's load.

The link model is cut down to keep within the limit. A port is disabled only
outside the active state and never while a stop is pending or granted, and a
disabled port is not stopped. With the disable allowed in every state and
combined with a stop, the model had 3,616,790 states and took 169 s to 328 s in
five runs, past the limit in two. The cut leaves out the disable of a working
link, which the far end sees as OLS after the frame in progress, and the stop
of a disabled port. Such a stop holds the receiver as a loss of sync does, and
the model keeps the loss of sync of a disabled port.

Link model
----------

Each end has a port state as in the specification (Helena-VCE interface,
section Port states and link reset), per-channel transmit credit, a receive
region holding up to the credit in frames, the returns it owes, a receiver that
is in sync or not, and ``CONTROL.enable``. Each direction of the link is an
in-order queue of two messages, with room for one more when a port answers a
received ordered set. A message is a frame with its credit channel, a VC_RDY
with its channel, or one of IDLE, LR, LRR, NOS and OLS.

.. list-table:: Events
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Effect
   * - frame sent
     - active, no stop pending, credit of the channel not zero and no return
       owed: the credit falls by one
   * - frame received
     - active: stored, or with a stop pending dropped and owed; otherwise
       dropped without a return
   * - frame read out
     - a held frame leaves the region and one return is owed
   * - VC_RDY sent
     - one owed return on any channel, which covers lowest channel first
   * - VC_RDY received
     - active: the credit rises by one
   * - ordered set received
     - the transition table, first matching row
   * - loss of sync (fault)
     - the receiver drops what is in flight towards it, the port enters link
       failure and sends NOS
   * - stop requested (fault)
     - stop pending, then granted at any time: offline, OLS, receiver held
   * - port disabled (fault)
     - ``CONTROL.enable`` cleared: offline, OLS, receiver still in sync
   * - link reset requested (fault)
     - ``CONTROL.link_reset`` in the active state: LR transmit
   * - restart, receiver back in sync
     - ``stop_req`` falls; the hold is released, the first message is the
       far end's present ordered set, and the port enters LR transmit, or
       stays offline while disabled
   * - port enabled
     - ``CONTROL.enable`` set: with the receiver in sync, LR transmit once
       the far end has taken the OLS and this port all that the far end sent
       before it (finding 7), otherwise at resync
   * - faults end
     - no further fault event

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Rule
   * - credit conserved while both ends are active
     - for each direction and channel, the sender's credit, frames in flight,
       frames held and returns owed by the receiver, and VC_RDY in flight add
       up to the credit
   * - link reset ends with credit restored, and with the region empty
     - on entering active every credit equals its programmed value and
       nothing is held or owed
   * - receive region overflow, receiver owes more than the credit
     - a frame is stored only below the region's credit, counting owed returns
   * - frames in order on the channel
     - each stored frame carries the next sequence number of its channel
   * - message that the state does not expect
     - the table below
   * - receiver out of sync only while offline or in link failure, offline
       by stop holds the receiver
     - port state and receiver agree, so a frame is stored only in the active
       state
   * - disabled port offline, offline with the receiver in sync only while
       disabled
     - ``CONTROL.enable`` clear keeps the port offline, and an enabled port
       leaves offline as soon as its receiver is in sync
   * - link comes back with all credit once the faults end
     - Murphi liveness: from every reachable state a state is reachable in
       which faults have ended, both ends are active, no stop is pending,
       nothing is in flight, and every credit is back with nothing held or
       owed

The liveness property is the deadlock check. Because faults can be ended in
any state and the goal requires them ended, a path to the goal uses only
frames, returns, ordered sets, stop grant, restart, resync and enable. Deadlock
detection of the generated verifier is left on as well.

.. list-table:: Messages each state can receive (corrected table)
   :header-rows: 1
   :widths: 18 30 30 22

   * - State
     - Acted on
     - Ignored, as the specification states
     - Cannot occur
   * - offline
     -
     - all, after a disable
     - all, with the receiver held
   * - link failure
     -
     -
     - all (receiver out of sync)
   * - NOS received
     - LR, OLS
     -
     - frame, VC_RDY, IDLE, LRR, NOS
   * - LR transmit
     - LR, LRR, NOS
     - OLS, frame (dropped), VC_RDY
     - IDLE
   * - LR receive
     - IDLE, LRR, NOS, OLS
     - LR
     - frame, VC_RDY
   * - LRR receive
     - IDLE, LR, NOS, OLS
     -
     - frame, VC_RDY, LRR
   * - active
     - frame, VC_RDY, LR, NOS, OLS
     - IDLE
     - LRR

A message in the last column fails the model. The port must still ignore it,
because a corrupted word on a real link can look like any ordered set. IDLE in
the active state is never produced by the model, which passes each ordered set
once, but a receive path may report IDLE again after a frame, so it is listed
as ignored. The last two columns were found by a probe run outside the make
target, which asserted on each ignored pair of the corrected model in turn.
Run again with the disable added, the probe reached every message in the
offline state and no other new pair. The model is run with the last column as
errors, and variant ``ols_not_expected`` shows that a reached pair missing
from the table fails. The specification as written handles or ignores every
message, so the variants that replay it accept every pair.

Decisions
~~~~~~~~~

The specification leaves these points open, and the model takes them as
follows.

#. A port's ordered set is a level on the wire. It enters the queue once, when
   the state changes, and the receive path passes only changes.
#. A state left within three words may never be recognized at the far end.
   Any ordered set followed in the queue by another may therefore be dropped,
   except those that last long enough: the OLS of a stop or a disable, the
   NOS of a link failure with no frame in progress, the LR sent on resync, and
   the far end's ordered set seen at resync. A link failure entered from
   active can be hidden by a frame of up to 537 words, so its NOS may be
   dropped. The OLS of a disable lasts because no frame is in progress outside
   active and two register writes are more than three words apart.
#. A port whose outgoing queue holds two messages waits before its next frame,
   return or fault, which stands for a longer flight time. A port that answers
   a received ordered set may add a third. Without that place, two ends that
   both hold two messages and both must answer would wait for each other,
   which no real link does.
#. A frame is one message and leaves ahead of the ordered set of any later
   state, as transmit finishes the frame in progress.
#. A frame waits while any return is owed, as the gap grows until none is
   owed.
#. Frames held in the region may be read out during a stop pending. The
   specification stops the scheduler then, so the model allows more than the
   design does.
#. The counters of offline, link failure and NOS received are undefined,
   since every way back to active passes a link reset that reloads them.
#. A port's receiver comes back in sync only after the far end has taken all
   that the port sent before. This holds when the round trip of the link is
   shorter than the resync time (finding 3).
#. ``CONTROL.enable`` is not written while a stop is pending, because new
   register accesses are refused then. A write already in progress when the
   stop is requested is left out.
#. A disabled port leaves offline only after the far end has taken its OLS
   and the port has received all that the far end sent before then. This
   holds when the port sends OLS for longer than the round trip of the link
   (finding 7).

The model leaves out the core reset, the disable of a working link and the
stop of a disabled port (see above), the tag check and the link reset it
starts, CRC and format errors, frame contents and lengths, the crossbar side,
the saturation of credit at 63 and channels beyond two.

Transmit pipeline model
-----------------------

One rule firing is one core cycle. Its inputs are the crossbar word (none, a
data word, an EOF, or a SOF of a channel, which may also be the EOF of a
one-word frame), a VC_RDY from the receive path, a port event (link reset,
leaving active, or the end of the exchange), a frame arriving from the
neighbor that is stored or dropped, the start of a frame's last-word read, and
a free ordered-set slot between link frames. A word offered and not accepted
is held in the next cycle. The registers are the credit and owed counters,
``xbar_in_ready``, the frame state and the VC_RDY in the PCS transmit
register.

.. list-table:: Same-cycle rules
   :header-rows: 1
   :widths: 44 56

   * - Requests in one cycle
     - Outcome
   * - VC_RDY received and a SOF accepted on one channel
     - both apply, so the credit is unchanged (specification)
   * - link reset reload and a VC_RDY or SOF on one channel
     - the reload wins and the other is lost (specification)
   * - two credit returns on one channel
     - both are owed (specification)
   * - link reset and a credit return on one channel
     - the clear wins and the return is lost (model)
   * - a credit return and a VC_RDY selected on one channel
     - both apply (model)

The model takes ``ret_read`` one cycle after the last word's read address is presented
and ``ret_drop`` in the cycle that the frame arrives, with at most one arrival
and one read a cycle. A one-word crossbar frame is allowed, since a received
frame with fewer than 7 stored words is forwarded to the crossbar marked bad.
The model receives one VC_RDY in a cycle. From base revision 15 the receive
path passes a run of VC_RDY as one entry whose counts add to the credits in one
cycle, and the model covers only runs of one. The exchange after a link reset
takes more than one cycle. VC_RDY selection
takes the lowest owed channel in a free slot, and the PCS transmit register
holds the selected VC_RDY for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Property
     - Rule
   * - SOF accepted without credit
     - a SOF is accepted only with the credit of its channel above zero, or
       in a reload cycle, so no two frames take one last credit
   * - credit below zero, credit above the programmed value
     - after every cycle
   * - credit plus frames charged equals the programmed credit
     - the neighbor's held frames and the credit add up
   * - frame started after the port left active
     - a SOF is accepted only with the port active in the cycle before
   * - every frame received is held, owed or returned
     - while active, each frame that the neighbor charged is in the buffer,
       in the read-to-return cycle, owed, or in the PCS register as a VC_RDY,
       so no return is lost or added
   * - VC_RDY sent for no frame
     - the neighbor has a frame for every VC_RDY
   * - credit and returns drain without a link reset
     - Murphi liveness: with link resets ended, all credit comes back and
       every return is sent

The model leaves out the link-side frame timing, the four-word hold, underrun,
the count of ordered sets in a gap, writes of ``TX_CREDIT``, and the
saturation at 63. A stop pending lowers ``xbar_in_ready`` as leaving active
does, so it is not a separate input.

Findings
--------

Each finding has a variant of the model that replays the specification as
written and fails. The traces below are those variants' counterexamples,
found on one thread, which gives the shortest trace. Ends A and B are the
model's two ports.

1. **VC_RDY received outside active (link model).** B sends a frame on
   channel 1. A stores it, reads it out and sends VC_RDY 1. B then starts a
   link reset and reloads its credit to 2, and the VC_RDY arrives in LR
   transmit. Counted as the specification states, it makes the credit 3, and
   the exchange ends with B active at credit 3 ("link reset ends with credit
   restored"). The rule that passes: a VC_RDY received outside the active
   state is ignored, since the link reset that follows reloads the credit.
2. **Frame ahead of IDLE (link model).** B starts a link reset. A answers LRR
   and B enters LRR receive and sends IDLE. A enters active, and because the
   LRR it sent already fill the gap of six ordered sets, it sends a frame on
   channel 1 before any IDLE. B, still in LRR receive, drops it without a
   return, and both ends go active with A's channel 1 at credit 1 ("credit
   conserved while both ends are active"). The rule that passes: on entering
   the active state transmit sends at least six ordered sets, all IDLE,
   before its first frame. The two rules together are the variant
   ``table_as_written``, which fails on this trace.
3. **Link longer than the resync time (link model).** B starts a link reset
   and A answers LRR. B loses sync before it sees the LRR, sends NOS, and
   comes back in sync while A has not yet seen the NOS. B's receiver then
   recognizes A's LRR, which answered the first LR, and takes it as the answer
   to its new LR. The two ends finish different exchanges: A resets once more
   after it has sent a frame on channel 1 that B keeps, and both go active
   with A's reloaded credit and B's held frame adding up to 3 on channel 1. The exchange carries no number, so no
   row of the table can tell the two LRR apart. The model passes when a
   receiver comes back in sync only after the far end has taken all that the
   port sent, which holds when the link round trip, both ends' SerDes, PCS
   and receive pipelines included, is shorter than the resync time of
   16 windows of 4 cycles (64 cycles, 602 ns). The specification gives no
   limit on the link length. It must state one, or make the resync hold
   longer than the round trip of the longest supported link.
4. **Registered ready without a stall (pipeline model).** The specification
   registers every output and checks the credit in the accepting cycle, but
   states no stall. If ``xbar_in_ready`` for the next cycle is taken from the
   word of this cycle and the credit register, two one-word frames on
   channel 0 take credit 2 to 0 in cycles 2 and 3, and a SOF of channel 0 is
   accepted in cycle 4 with the credit at zero ("SOF accepted without
   credit"). The rule that passes: between frames ``xbar_in_ready`` is low in
   the first cycle that a SOF is offered, and rises in the next cycle only if
   the credit of its channel after the first cycle's updates is above zero.
5. **Credit return after a link reset (pipeline model).** A frame is stored
   on channel 0, and the read of its last word is presented in the cycle of a
   link reset. The owed counters are cleared in that cycle, ``ret_read``
   follows in the next, and the return is owed in the new exchange, so the
   port sends a VC_RDY for a frame that the link reset discarded and the
   neighbor's credit rises above its programmed value ("every frame received
   is held, owed or returned"). The rule that passes: a credit return is owed
   only in the active state, and returns that arrive in any other state,
   including the cycle after a link reset, are discarded. Another rule would
   serve as well: no ``ret_read`` follows a last-word read presented in the cycle
   of a link reset. The scheduler RTL takes that form. A one-off run of the
   pipeline model with that rule in place of rule 5 (returns counted in every
   state, none for a read in the link reset cycle) found no error in 18,816
   states; it is not part of the make target.
6. **OLS ignored in LR receive (link model).** B starts a link reset and A
   answers LRR. B is disabled, sends OLS and takes A's LRR while offline. A,
   in LR receive, ignores the OLS as the table then stated. Once enabled, B
   enters LR transmit and sends LR, which A in LR receive ignores as well. A
   keeps sending LRR, which B has already recognized, so B sees no change on
   the line. A waits for IDLE and B for LRR, and the verifier's deadlock
   detection stops the run ("deadlock"). The rule that passes: OLS received
   in LR receive leads to LR transmit, as in the other states of the
   exchange. The testbench found this deadlock first. The model missed it
   because it took a port offline only by a stop, which also takes the
   receiver out of sync, so the far end's LRR was presented again at resync
   and ended the wait. The disable was added to the model, and the
   specification's row was changed to the rule above.
7. **Port enabled within the round trip (link model).** B starts a link reset
   and A answers LRR. B is disabled, and A takes the OLS in LR receive and
   starts a new link reset. B is enabled before A's LRR reaches it, takes
   that LRR, which answered its first LR, as the answer to its new LR, and
   sends IDLE. A takes B's new LR and the IDLE and goes active, while B runs a
   second exchange for A's LR and goes active too. A sends a frame on channel
   1 and then starts a link reset, which the LRR of B's second exchange
   answers at once. Both ends are active with A's reloaded credit of 2 and
   the frame in flight adding up to 3 on channel 1 ("credit conserved while
   both ends are active"). As in finding 3, no row of the table can tell a
   stale LRR from a new one, and the table before finding 6 fails in the same
   way, with A taking the OLS in LRR receive. The model passes when a disabled
   port leaves offline only after the far end has taken its OLS and the port
   has received all that the far end sent before then. A port that sends OLS
   for longer than the round trip of the link meets this, for example for the
   64 cycles (602 ns) of the resync hold, counted from its first OLS. The
   specification now asserts the link hold while ``CONTROL.enable`` is clear,
   as during a stop, so a port enabled again stays offline, sending OLS,
   until the hold is released after at least 64 cycles, longer than the
   round trip that finding 3 allows.

With rules 1, 2 and 6, the link length of finding 3 and the offline time of
finding 7, the link always comes back active with all credit once the faults
end. The specification states rules 1, 2, 5 and 6, the stall of rule 4 and
the link length of finding 3 (*Helena-VCE interface*, sections Crossbar input
and transmit, Loss of sync, and Port states and link reset), and the two model
rows of the same-cycle table. The link hold while ``CONTROL.enable`` is
clear gives the offline time of finding 7.

Directed tests
--------------

Each counterexample of findings 1 to 6 is a bench test. The counterexample
table (``tests/cases/protocol_counterexamples.txt``) lists them one row per
step with its actor (``bench``, ``dut``, or ``peer``, the bench's link partner
that follows the corrected table), event, channel or ordered set, and expected
values. The expected values are those of the corrected rules.

.. list-table::
   :header-rows: 1
   :widths: 8 24 40 28

   * - Case
     - Initial state
     - Events
     - Expected outcome
   * - CL1
     - link active, ``TX_CREDIT`` and ``REGION_CREDIT`` 2 on channels 0 and 1
     - the DUT sends a frame on channel 1, the peer stores and reads it, the
       DUT is written ``CONTROL.link_reset``, and the peer's VC_RDY 1 reaches
       the DUT in LR transmit; the peer answers LRR, then IDLE
     - the VC_RDY is ignored and the DUT comes back active with
       ``TX_CREDIT_NOW`` 2 on both channels
   * - CL2
     - as CL1
     - the peer starts a link reset, a frame on channel 1 is offered to the
       DUT in LR receive, and the peer answers IDLE
     - at least six IDLE precede the SOF, the peer drops no frame, and the
       credit of channel 1 comes back to 2
   * - CL3
     - as CL1, one-way link delay at the supported limit
     - the DUT starts a link reset, the peer answers LRR, the DUT loses sync
       before the LRR and resyncs as early as the hold allows; the peer then
       sends a frame on channel 1
     - the DUT's first ordered set after resync is OLS, one exchange follows,
       and both ends end with credit 2 and nothing held
   * - CL4
     - as CL1
     - the peer starts a link reset, the DUT answers LRR, the peer recognizes
       the LRR, is disabled for more than 64 cycles and comes back with LR
     - the DUT enters LR transmit on the OLS and answers the peer's LR with
       LRR, and both ends come back active with credit 2 on both channels
   * - TX1
     - transmit active, credit 2 on channel 0
     - one-word frames on channel 0 offered back to back, then a SOF on
       channel 0 offered in the cycle that VC_RDY 0 is received
     - ``xbar_in_ready`` is low in the first cycle of each SOF, the frames are
       accepted in cycles 2 and 4, and the third SOF in cycle 6 with credit 1
   * - TX2
     - transmit active, nothing owed
     - a frame is stored on channel 0, its last word is read in the cycle of
       a link reset, ``ret_read`` follows, and the port becomes active again
     - nothing is owed and no VC_RDY is sent on channel 0

With the delay of CL3 beyond the limit, the model's counterexample shows the
peer's credit of channel 1 ending at 3. That run is not a pass criterion and
shows the limit.

The bench replays CL1 to CL3, TX1 and TX2 at the end of its transmit run, each
with the expectations above, and prints one line per case (``case CL1 pass``).
The bench's neighbour model takes the peer's part, with a link delay for CL3.
Two expectations of TX1 are checked in a form that the pins allow. The RTL
raises ``xbar_in_ready`` only after the previous link frame, its gap and any
owed returns, so back-to-back offers are not accepted in cycles 2 and 4. The
bench offers each SOF with transmit idle and checks each step against its own
offer. The VC_RDY of the third SOF is timed to arrive in the SOF's first cycle,
and also one cycle earlier and later. Each case was seen to fail on a copy of
the RTL with its rule broken.

CL4 is the case ``offline_in_lr_receive`` of the collisions run, which runs it
with traffic both ways and the neighbor offline for 100 cycles. Finding 7 has
its case in the bench too: the port starts a link reset and is disabled and
enabled again while the neighbor's LRR is in flight, and it must stay offline
until the hold releases and come back with every credit restored.

Variants
--------

Each variant is an edit of one model, listed in ``murphi/variants.txt``, that
must fail with the named property. The first eight replay the specification
as written, the long link or the early enable. The others break the model so
that each remaining check is seen to fail once.

.. list-table:: Variants, ``make -C murphi``, one thread each
   :header-rows: 1
   :widths: 28 14 40 18

   * - Variant
     - Model
     - Fails on
     - States
   * - vc_rdy_outside_active
     - credit_link
     - link reset ends with credit restored
     - 26,166
   * - frame_before_idle
     - credit_link
     - credit conserved while both ends are active
     - 8,920
   * - table_as_written
     - credit_link
     - credit conserved while both ends are active
     - 9,013
   * - long_link
     - credit_link
     - credit conserved while both ends are active
     - 192,974
   * - ols_ignored_in_lr_receive
     - credit_link
     - deadlock
     - 15,403
   * - enable_within_round_trip
     - credit_link
     - credit conserved while both ends are active
     - 203,947
   * - ready_without_stall
     - tx_credit
     - SOF accepted without credit
     - 7,022
   * - return_after_reset
     - tx_credit
     - every frame received is held, owed or returned
     - 3,321
   * - queue_bound_ignored
     - credit_link
     - message sent into a full queue
     - 98
   * - frame_sequence_not_advanced
     - credit_link
     - frames in order on the channel
     - 251
   * - vc_rdy_counted_twice
     - credit_link
     - receive region overflow
     - 40,223
   * - read_out_keeps_frame
     - credit_link
     - receiver owes more than the credit
     - 354
   * - lr_receive_without_reload
     - credit_link
     - link reset ends with the region empty
     - 2,376
   * - ols_not_expected
     - credit_link
     - message that the state does not expect
     - 1,217
   * - sync_loss_stays_active
     - credit_link
     - receiver out of sync only while offline or in link failure
     - 7
   * - stop_keeps_receiver
     - credit_link
     - offline by stop holds the receiver
     - 13
   * - resync_ignores_disable
     - credit_link
     - disabled port offline
     - 18
   * - enable_stays_offline
     - credit_link
     - offline with the receiver in sync only while disabled
     - 73
   * - faults_never_end
     - credit_link
     - liveness: link comes back with all credit once the faults end
     - 1,402,304
   * - credit_check_removed
     - tx_credit
     - credit below zero
     - 7,022
   * - vc_rdy_never_charged
     - tx_credit
     - credit above the programmed value
     - 1
   * - ready_ignores_state
     - tx_credit
     - frame started after the port left active
     - 285
   * - stale_vc_rdy_sent
     - tx_credit
     - VC_RDY sent for no frame
     - 7,081
   * - reload_keeps_charge
     - tx_credit
     - credit plus frames charged equals the programmed credit
     - 1,373
   * - returns_never_sent
     - tx_credit
     - liveness: credit and returns drain without a link reset
     - 17,520

Counter ranges in both models are checked by rumur itself, which fails a run
on a write outside a variable's range.
