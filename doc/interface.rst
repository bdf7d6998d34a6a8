Helena-VCE interface
====================

Helena-VCE is the virtual-channel buffer and credit engine of one inter-switch
port. It receives 32-bit words from the PCS on the recovered clock, checks and
stores frames in eight virtual channels of a 32 KB buffer, schedules them to
the crossbar, and sends frames from the crossbar to the link within the
neighbor's credit for each channel. This page gives everything that is seen at
the ports and registers. Cycle counts are core cycles unless stated otherwise.

The block is built as two levels with the same ports, clocks, modes, resets
and limits. ``helena_vce`` stores the buffer in eight two-port macros of 1024
words of 32 bits. ``helena_vce_sp`` stores it in four single-port macros of
1024 entries of 64 bits, for a chip with less room for the port. The two read
different ``ID`` values, and the few places where they differ are stated
where they apply and collected under Levels.

Ports
-----

Every output comes from a register, through at most an inverter or, for
``scan_out``, the gate that holds it at 0 in functional mode. Inputs and outputs are timed against the clock in
the third column.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - 106.25 MHz core clock
   * - ``rx_clk``
     - in
     -
     - 106.25 MHz +/-100 ppm recovered clock; may stop or give a truncated pulse
   * - ``reg_clk``
     - in
     -
     - 25 MHz register clock; may stop while ``reg_req`` and ``reg_ack`` are low
   * - ``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``
     - in
     - async
     - resets of the three domains, active low
   * - ``pcs_rx_data[31:0]``, ``pcs_rx_ctrl[3:0]``
     - in
     - ``rx_clk``
     - received word; ``pcs_rx_ctrl[i]`` marks byte i as a control character
   * - ``pcs_tx_data[31:0]``, ``pcs_tx_ctrl[3:0]``
     - out
     - ``core_clk``
     - transmitted word, one every cycle
   * - ``xbar_out_valid``, ``xbar_out_ready``
     - out, in
     - ``core_clk``
     - crossbar output handshake
   * - ``xbar_out_data[31:0]``
     - out
     - ``core_clk``
     - frame word
   * - ``xbar_out_sof``, ``xbar_out_eof``, ``xbar_out_abort``
     - out
     - ``core_clk``
     - first word, last word, last word of a frame that must be discarded
   * - ``xbar_out_vc[2:0]``, ``xbar_out_route[7:0]``, ``xbar_out_sof_code[2:0]``
     - out
     - ``core_clk``
     - credit channel, route and SOF code; valid with ``xbar_out_sof``
   * - ``xbar_out_eof_code[1:0]``
     - out
     - ``core_clk``
     - EOF code; valid with ``xbar_out_eof``
   * - ``xbar_in_valid``, ``xbar_in_ready``
     - in, out
     - ``core_clk``
     - crossbar input handshake
   * - ``xbar_in_data[31:0]``, ``xbar_in_sof``, ``xbar_in_eof``, ``xbar_in_abort``
     - in
     - ``core_clk``
     - as for the output side
   * - ``xbar_in_vc[2:0]``, ``xbar_in_sof_code[2:0]``, ``xbar_in_eof_code[1:0]``
     - in
     - ``core_clk``
     - credit channel and SOF code with ``xbar_in_sof``, EOF code with ``xbar_in_eof``
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - register request, held stable from the rise of ``reg_req`` to the rise of ``reg_ack``
   * - ``reg_ack``, ``reg_err``, ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - register acknowledge; ``reg_err`` and ``reg_rdata`` are valid while ``reg_ack`` is high
   * - ``stop_req``
     - in
     - async
     - port disable request
   * - ``stop_ack``
     - out
     - ``core_clk``
     - the gated core clock is stopped
   * - ``link_up``
     - out
     - ``core_clk``
     - the port is in the active state
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - scan chains; ``scan_out`` is 0 in functional mode

Words and codes
---------------

Byte i of a word is ``data[8i+7:8i]`` and is flagged by ``ctrl[i]``. Byte 0
is the first on the wire. An ordered set has K28.5 (``8'hBC``) in byte 0 with
``ctrl = 4'b0001``. Any other word with a control flag set is an unknown word.
The ordered sets are:

.. list-table::
   :header-rows: 1

   * - Name
     - Byte 1
     - Byte 2
     - Byte 3
     - Kind
   * - IDLE
     - ``95``
     - ``B5``
     - ``B5``
     - primitive signal
   * - VC_RDY
     - ``F5``
     - channel (``00`` to ``07``)
     - same as byte 2
     - primitive signal
   * - NOS
     - ``55``
     - ``BF``
     - ``45``
     - primitive sequence
   * - OLS
     - ``35``
     - ``8A``
     - ``55``
     - primitive sequence
   * - LR
     - ``49``
     - ``BF``
     - ``49``
     - primitive sequence
   * - LRR
     - ``35``
     - ``BF``
     - ``49``
     - primitive sequence
   * - SOF
     - ``B5``
     - SOF character
     - channel tag
     - start of frame
   * - EOF
     - ``95`` or ``B5``
     - EOF character
     - same as byte 2
     - end of frame
   * - EOFni
     - ``8A`` or ``AA``
     - ``D5``
     - ``D5``
     - end of frame, invalid

Bytes are in hexadecimal. The block sends byte 1 of an EOF as ``95`` and
EOFni as ``8A``; the PCS sets the running-disparity form. An ordered set that
matches no row is an unknown word, and so is a VC_RDY whose bytes 2 and 3
differ or exceed 7.

.. list-table:: SOF and EOF codes
   :header-rows: 1

   * - Code
     - SOF
     - Character
     - Code
     - EOF
     - Character
   * - 0
     - SOFf
     - ``58``
     - 0
     - EOFn
     - ``D5``
   * - 1
     - SOFi2
     - ``55``
     - 1
     - EOFt
     - ``75``
   * - 2
     - SOFn2
     - ``35``
     - 2
     - EOFni
     - ``D5`` (byte 1 ``8A``)
   * - 3
     - SOFi3
     - ``56``
     - 3
     - EOFa
     - ``F5``
   * - 4
     - SOFn3
     - ``36``
     -
     -
     -
   * - 5
     - SOFi1
     - ``57``
     -
     -
     -
   * - 6
     - SOFn1
     - ``37``
     -
     -
     -
   * - 7
     - SOFc1
     - ``17``
     -
     -
     -

Byte 3 of a SOF is the channel tag of the channel that the sender charged:
``{1'b1, c[2:0], 1'b0, ~c[2:0]}`` for channel c. Both ends of the link are this
block, so every frame carries the channel that its credit was taken from. A tag
that does not have this form fails the tag check.

Primitive sequences are recognized after three consecutive equal ordered sets,
and stay recognized until a different word is received. IDLE is recognized
after one, and a VC_RDY does not end its recognition. Only a change of the
recognized sequence or signal is passed to the core. VC_RDY received in a row
are passed together, up to 15 on one channel.

Frames
------

A frame is a SOF, 7 to 535 stored words and an EOF. The stored words are the
six header words, the payload and the CRC word. In header word 0, R_CTL is
byte 0 and D_ID is bytes 1 to 3 with its most significant byte (the domain)
in byte 1, so ``D_ID = {data[15:8], data[23:16], data[31:24]}``.

The CRC is the CRC-32 of FC-FS, computed as IEEE 802.3 computes its frame
check sequence: reflected polynomial ``32'hEDB88320``, initial value all ones,
result inverted, over the header and payload bytes in wire order. The CRC word
carries the result with its least significant byte in byte 0. A frame is
received good when the CRC over all its stored words leaves the residue
``32'hDEBB20E3`` (before inversion) and no format rule below is broken.

A received frame is marked bad, and leaves on the crossbar with
``xbar_out_abort``, when:

- its CRC fails, or it ends with EOFni or EOFa (counted as ``RX_CRC_ERRORS``
  for a CRC failure and ``RX_FORMAT_ERRORS`` otherwise);
- it has fewer than 7 stored words (``RX_FORMAT_ERRORS``);
- it has more than ``FRAME_WORDS`` stored words. The first ``FRAME_WORDS``
  are kept and the rest are discarded up to the EOF (``RX_FORMAT_ERRORS``);
- it is cut short by a SOF (which starts the next frame), an ordered set
  other than an EOF, an unknown word, a loss of sync, an rx reset or a link
  reset (``RX_FORMAT_ERRORS``; a link reset discards the frame and the rest of
  its words, and counts neither);
- it lost a stored word at a full receive FIFO (``RX_FORMAT_ERRORS``).

A frame with several of these faults is counted once. A frame that is cut
short, cut at ``FRAME_WORDS`` or short of a lost word is a format error and
ends with EOFa. Any
other bad frame is a format error when it has fewer than 7 stored words, else
a CRC error when its CRC fails, else a format error. A
SOF followed by an EOF or a cut with no stored word between them stores
nothing, returns its credit on the tag's channel and counts in
``RX_FORMAT_ERRORS``. A data word, an unknown word or an EOF outside a frame
is discarded and counted in ``RX_FORMAT_ERRORS``.

The receive FIFO loses no word at any offset of ``rx_clk`` within its tolerance
on a link whose frames are separated by at least six ordered sets, as this
block sends them. Where it fills all the same, a stored word that finds fewer
than two of its 16 entries free is dropped and its frame is marked bad. Any
other word that finds it full is lost: the open received frame is closed as
bad, ``RX_FORMAT_ERRORS`` counts once, and in the active state a link reset
follows, which reloads every credit.

A frame is dropped before its first word is stored when one of the rules
below holds, in this order. A dropped frame returns its credit on the tag's
channel, except for the first rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counter
     - Credit returned
   * - SOF tag check fails (a link reset follows)
     - ``RX_FORMAT_ERRORS``
     - none
   * - port not active, or stop pending
     - ``DROP_INACTIVE``
     - tag channel, if the port is active
   * - class map entry not valid
     - ``DROP_UNMAPPED``
     - tag channel
   * - class map channel differs from the tag channel
     - ``DROP_MISMATCH``
     - tag channel
   * - redirected to the low-priority channel and its reserve is full
     - ``DROP_RESERVE``
     - tag channel
   * - no free frame buffer in the storage channel's region
     - ``DROP_OVERRUN``
     - tag channel

Classification and storage
--------------------------

The domain byte of D_ID indexes the class map. Its entry gives the route
(bits 7:0), the class channel (bits 10:8) and a valid bit (bit 11). Bits 15:12
are stored and read back but unused. The class channel is the credit channel:
the neighbor charged the frame to it, the frame leaves on the crossbar with it
as ``xbar_out_vc``, and its credit returns on it.

When the slow-drain table holds a valid entry equal to the frame's full D_ID,
the frame is stored in the low-priority
channel (``LP_CONFIG.channel``) and counts against that channel's redirect
reserve; otherwise it is stored in its class channel. A frame whose class
channel is the low-priority channel is never redirected.

Channel c stores frames in its region: ``REGION_CREDIT[c] x FRAME_WORDS`` words
from word ``REGION_BASE[c]`` of the buffer, wrapping to the base at the end.
The low-priority region is ``(REGION_CREDIT + LP_CONFIG.reserve) x
FRAME_WORDS`` words. On ``helena_vce_sp`` each region starts on a multiple
of 8 words and its end is rounded up to the next multiple of 8, so a region
holds up to 7 words more than its frame buffers need, and its credit is the
same as on ``helena_vce``. Frames are packed at their own length and read in order.
A region has a free frame buffer while its frames, queued, open and being read,
number fewer than its credit; redirected frames count against the reserve
instead, and at most ``LP_CONFIG.reserve`` of them can be held.

Every frame that is stored returns exactly one VC_RDY on its credit channel,
when its last word has been read for the crossbar, unless a link reset comes
first.

Crossbar output
---------------

A word moves when ``xbar_out_valid`` and ``xbar_out_ready`` are both high.
While ``xbar_out_valid`` is high and ``xbar_out_ready`` low, every
``xbar_out_*`` output holds. Frames are sent whole, one at a time, each with
``xbar_out_sof`` on its first word and ``xbar_out_eof`` on its last.
``xbar_out_vc``, ``xbar_out_route`` and ``xbar_out_sof_code`` are valid with
``xbar_out_sof``. The stored words are sent, CRC word included.

The scheduler chooses the next frame once the current one has started, by
weighted round robin among the channels whose head frame can start at that
time. A channel that is granted sends up to ``WRR_WEIGHT[c]`` frames (0 counts
as 1) in a row while it has frames, before the grant moves on to the next
channel in increasing order. After a start from a channel that may still send
in a row, the choice waits up to 3 cycles for that channel's next head.
The low-priority channel can be granted only when no fence is open (see Slow
drain).

A frame can start before its EOF is received (cut-through) once three of its
words are stored. Its reader then follows the stored words, so
``xbar_out_valid`` stays high within a frame while the crossbar is ready. The
head start absorbs one empty FIFO slot within a frame, which is the most that a
frame of 537 words can meet with both clocks within 100 ppm of nominal. A
second one, or a received frame that is cut short, lowers ``xbar_out_valid``
until the writer is ahead again, and a frame cut short then ends with
``xbar_out_abort``.

``xbar_out_abort`` is set on the last stored word of a frame that was marked
bad, and on an extra word of data 0 that ends a frame early when a link reset
discards it. ``xbar_out_eof_code`` carries the received EOF code, and
EOFa for a frame cut short.

Crossbar input and transmit
---------------------------

Transmit takes frames from the crossbar with the same handshake and sends them
on ``pcs_tx_data`` as SOF, the words as given, and EOF. The SOF carries
``xbar_in_sof_code`` and the channel tag of ``xbar_in_vc``; the EOF carries
``xbar_in_eof_code``, or EOFa when ``xbar_in_abort`` is set.

At the SOF word, transmit checks the credit of ``xbar_in_vc``. While it is
zero, ``xbar_in_ready`` stays low. Otherwise the credit falls by one in the
cycle that accepts the SOF, so two frames can never take one last credit.
Transmit keeps ``xbar_in_ready`` high within a frame. Between frames
``xbar_in_ready`` is low in the first cycle that a SOF is offered and rises in
the next one only if the SOF's channel has credit, so at least one cycle
without a transfer separates two frames. Only a SOF is accepted between
frames, and the crossbar must offer one first, also after a core reset that
cut its frame short. Transmit sends the SOF on the link once three words of the
frame, or the whole frame, are stored, so ``xbar_in_valid`` may be low for up
to three cycles in all within one frame. If its store empties within a frame,
transmit ends the link frame with EOFa, counts ``TX_UNDERRUNS``, and accepts
and discards the rest of that crossbar frame.

Between frames transmit sends at least six ordered sets. Each owed credit
return is sent as one VC_RDY on its channel, lowest channel first. While
returns are owed, the gap grows until none is owed. The other ordered sets are
IDLE. With transmit idle, a VC_RDY leaves ``pcs_tx_data`` at most 6 cycles
after the cycle in which the read address of the last word of the frame that
owes it is at the buffer macro.

A received VC_RDY adds one to the credit of its channel, up to 63, in the
active state only; outside it a VC_RDY is ignored, since the link reset that
follows reloads the credit. A link reset reloads every credit from
``TX_CREDIT[c]`` and clears the owed returns. On entering the active state
transmit sends at least six IDLE before the first frame, so the neighbor
leaves its own link reset states before a frame reaches it.

Port states and link reset
--------------------------

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Sends between frames
     - ``link_up``
   * - offline
     - 0
     - OLS
     - 0
   * - link failure
     - 1
     - NOS
     - 0
   * - NOS received
     - 2
     - OLS
     - 0
   * - LR transmit
     - 3
     - LR
     - 0
   * - LR receive
     - 4
     - LRR
     - 0
   * - LRR receive
     - 5
     - IDLE
     - 0
   * - active
     - 6
     - IDLE, VC_RDY, frames
     - 1

.. list-table:: Transitions (first matching row wins)
   :header-rows: 1

   * - From
     - Event
     - To
   * - any
     - core reset, stop, or ``CONTROL.enable`` clear
     - offline
   * - any but offline
     - loss of sync or rx reset
     - link failure
   * - offline
     - ``CONTROL.enable`` set, no stop, receiver in sync
     - LR transmit
   * - link failure
     - receiver back in sync (the hold released)
     - LR transmit
   * - any but offline and link failure
     - NOS received
     - NOS received
   * - NOS received, LR receive, LRR receive, active
     - OLS received
     - LR transmit
   * - any but offline, link failure, LR receive
     - LR received
     - LR receive
   * - active
     - ``CONTROL.link_reset`` written 1, a SOF tag check fails, or a word
       other than a stored word is lost at a full receive FIFO
     - LR transmit
   * - LR transmit, LR receive
     - LRR received
     - LRR receive
   * - LR receive, LRR receive
     - IDLE received
     - active

While ``CONTROL.enable`` is clear the link hold is asserted, as during a stop,
and ``LOSS_OF_SYNC`` does not count. Once it is set again the port stays
offline, sending OLS, until the hold is released by the loss of sync rule, so
it never takes a reply to an LR that it sent before it went offline. The link
hold clears the recognized sequence, and a sequence that the neighbor sends
across the hold is received again after it.

Because only a change of the recognized sequence reaches the core, OLS in LR
receive starts a new exchange. A neighbor that goes offline and comes back
while this port answers its LR would otherwise wait in LR transmit for an LRR
that it has already seen, while this port waits for IDLE.
Any other received sequence leaves the state unchanged. Entering LR transmit or
LR receive is a link reset, counted in ``LINK_RESETS``: a frame in transfer on
the crossbar output ends with ``xbar_out_abort``, the open received frame and
every queued frame are discarded, the owed returns are cleared, and every
transmit credit is reloaded. Credit is used, and ``link_up`` is high, only in
the active state. Outside it, transmit finishes the frame in progress, then
sends the state's ordered set (a frame that it has taken but not yet begun on
the link may follow the state's first ordered sets), and keeps
``xbar_in_ready`` low between frames. Received frames are dropped.

Loss of sync
------------

The rx domain inverts an activity toggle every second ``rx_clk`` cycle. The
core declares loss of sync after 8 cycles without a change of the synchronized
toggle. At the pins, ``rx_clk`` held still across 8 or more core clock edges
loses sync and across 7 or fewer never does, give or take the cycle of the
synchronizer. On loss of sync ``link_up`` falls, the open received frame keeps
only the words that had left the receive FIFO and is closed as bad, the count
``LOSS_OF_SYNC`` rises, and the link hold keeps the rx frame path and the
FIFO's write side in reset. The hold is released when the toggle has changed
in each of 16 consecutive windows of 4 cycles, the rx domain is out of reset,
and both FIFO pointers are zero. The port then runs the link reset exchange.
An rx reset has the same effect as a loss of sync.

The link's round trip, from ``pcs_tx_data`` through the neighbor back to
``pcs_rx_data``, must stay below these 64 cycles (602 ns). A port that comes
back sooner than its neighbor sees its NOS could take a stale LRR as the answer
to its new LR, and the two ends would then finish different exchanges.

Stop and restart
----------------

``stop_req`` is synchronized on the free-running core clock. While it is high:

#. The stop is pending. The scheduler starts no frame, transmit lowers
   ``xbar_in_ready`` at the next frame boundary, received frames whose SOF
   arrives are dropped, and new register accesses end with ``reg_err``. A
   frame that the scheduler started before the stop was pending, up to 3
   cycles after ``stop_req`` rises, still leaves on the crossbar, behind at
   most the last four words of the frame in transfer, or six on
   ``helena_vce_sp``.
#. The stop is granted when the crossbar output has no frame in transfer and
   no word waiting, transmit is between frames with its store empty, no
   received frame is open, and no register access is in progress in the core.
   A frame dropped at its SOF while the stop is pending is never open. After a
   loss of sync the received frame is closed, and the other conditions still
   apply.
#. The link hold is asserted, ``link_up`` falls, the PCS transmit register
   switches to OLS, the gated core clock stops and ``stop_ack`` rises.

When ``stop_req`` falls, the clock restarts and ``stop_ack`` falls. The port
comes back through the loss of sync rule and runs the link reset exchange.
Frames left in the buffer may leave on the crossbar until its link reset
discards the rest. With the crossbar accepting and offering at full rate, ``stop_ack`` rises at most 557 cycles (the longest
frame of 537 words plus 20) after ``stop_req``. A ``stop_req`` pulse shorter
than 3 cycles may be missed. ``stop_req`` must stay high until ``stop_ack``
rises.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them.
The block raises ``reg_ack`` with ``reg_err`` and, for a read, ``reg_rdata``.
The master lowers ``reg_req``, and the block lowers ``reg_ack`` after it. An
access takes at most 12 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.
A class map access made during the clear after a core reset also waits for
the end of the clear, up to 256 core cycles more, and so does the first access
after a reg reset that cut such an access short. ``reg_addr`` is a word
address. ``reg_err`` is set, and nothing is changed,
for an address that the map does not hold, a write to a read-only register, a
write that the map refuses, and any access while the core is in reset, the
stop is pending or the clock is stopped. ``reg_rdata`` is 0 with ``reg_err``.

Register map
------------

Reset values apply after a core reset. A reg reset changes no register.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``000``
     - ``ID``
     - RO
     - ``56434531``,
       ``56435331``
     - block identifier: ``56434531`` on ``helena_vce``, ``56435331`` on
       ``helena_vce_sp``
   * - ``001``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enable; bit 1 link_reset (writes 1 to start a link reset, reads 0)
   * - ``002``
     - ``STATUS``
     - RO
     -
     - bits 2:0 port state, bit 3 ``link_up``, bit 4 receiver in sync (the
       link hold released), bit 5 class map clear in progress, bit 6
       ``link_lost`` (see Levels for the revisions that have it)
   * - ``003``
     - ``FRAME_WORDS``
     - RW
     - 535
     - bits 9:0, the frame buffer size in words, 7 to 535
   * - ``004``
     - ``LP_CONFIG``
     - RW
     - ``00000007``
     - bits 2:0 low-priority channel; bits 13:8 redirect reserve
   * - ``005``
     - ``SD_THRESHOLD``
     - RW
     - 1024
     - bits 15:0, stalled cycles at which a head frame's destination is
       entered
   * - ``006``
     - ``SD_AGE``
     - RW
     - 256
     - bits 15:0, life of an entry in units of 64 cycles
   * - ``007``
     - ``SD_CONTROL``
     - RW
     - 1
     - bit 0 enable of new entries
   * - ``008``
     - ``WRR_WEIGHT``
     - RW
     - ``11111111``
     - four bits for each channel, channel 0 in bits 3:0
   * - ``009``
     - ``REVISION``
     - RO
     - ``00001700``
     - bits 3:0 metal revision, 0 in each base layout (release 1.2,
       ``00001200``; release 1.3, ``00001300``; release 1.4, ``00001400``;
       base revisions 15 to 17, ``00001500``, ``00001600`` and ``00001700``)
       and stepped by each metal-only change, 1 in release 1.2.1
       (``00001201``); bits 15:8 base revision, ``12`` for release 1.2,
       ``13`` for release 1.3, ``14`` for release 1.4, ``15`` to ``17`` after
       it (major revision in bits 15:12, minor in bits 11:8). ``helena_vce_sp`` counts its own revisions
       from base revision ``10`` (``00001000``)
   * - ``010`` + c
     - ``REGION_BASE[c]``
     - RW
     - c x 1024
     - bits 12:0, first word of the region
   * - ``018`` + c
     - ``REGION_CREDIT[c]``
     - RW
     - 1
     - bits 5:0, frame buffers, 0 to 32
   * - ``020`` + c
     - ``TX_CREDIT[c]``
     - RW
     - 1
     - bits 5:0, the neighbor's credit for channel c, 0 to 32
   * - ``028`` + c
     - ``TX_CREDIT_NOW[c]``
     - RO
     - 0
     - bits 5:0, the current transmit credit
   * - ``030`` + c
     - ``RX_FRAMES[c]``
     - RW
     - 0
     - frames stored with credit channel c, counted at their end
   * - ``038`` + c
     - ``TX_FRAMES[c]``
     - RW
     - 0
     - frames sent on the link on channel c
   * - ``040``
     - ``RX_CRC_ERRORS``
     - RW
     - 0
     - counter
   * - ``041``
     - ``RX_FORMAT_ERRORS``
     - RW
     - 0
     - counter
   * - ``042``
     - ``DROP_UNMAPPED``
     - RW
     - 0
     - counter
   * - ``043``
     - ``DROP_MISMATCH``
     - RW
     - 0
     - counter
   * - ``044``
     - ``DROP_RESERVE``
     - RW
     - 0
     - counter
   * - ``045``
     - ``DROP_OVERRUN``
     - RW
     - 0
     - counter
   * - ``046``
     - ``DROP_INACTIVE``
     - RW
     - 0
     - counter
   * - ``047``
     - ``LOSS_OF_SYNC``
     - RW
     - 0
     - counter
   * - ``048``
     - ``LINK_RESETS``
     - RW
     - 0
     - counter
   * - ``049``
     - ``SD_INSERTS``
     - RW
     - 0
     - counter
   * - ``04A``
     - ``SD_FULL``
     - RW
     - 0
     - counter of entries refused for a full table
   * - ``04B``
     - ``XBAR_ABORTS``
     - RW
     - 0
     - counter of frames sent on the crossbar with ``xbar_out_abort``
   * - ``04C``
     - ``TX_UNDERRUNS``
     - RW
     - 0
     - counter
   * - ``060`` + c
     - ``OCCUPANCY[c]``
     - RO
     - 0
     - bits 5:0, frames held in region c
   * - ``080`` + i
     - ``SD_ENTRY[i]``
     - RO
     - 0
     - bits 23:0 D_ID, bits 29:24 frames queued on the low-priority channel,
       bit 31 valid; i below ``SD_ENTRIES``
   * - ``100`` + d
     - ``CLASS_MAP[d]``
     - RW
     - 0
     - bits 15:0, the class map entry of domain d

Counters are 32 bits and wrap. Bits outside the fields are ignored on a write
and read as 0, and the range rules apply to the fields (a ``REGION_CREDIT``
write of ``00000042`` sets 2). A write sets a counter. Writes to
``FRAME_WORDS``, ``LP_CONFIG``, ``REGION_BASE`` and ``REGION_CREDIT`` are
refused while ``CONTROL.enable`` is set, and so is a write that would make a
region pass word 8191, make ``FRAME_WORDS`` fall outside 7 to 535, set a ``REGION_CREDIT`` or
``TX_CREDIT`` above 32, or make the low-priority channel's credit and
reserve together exceed 32. On ``helena_vce_sp`` a write of a ``REGION_BASE``
that is not a multiple of 8 is refused as well, and a region ends at the
rounded end for the word 8191 rule. Regions must not
overlap; the block does not check that. Software changes a region only with
``CONTROL.enable`` clear and every ``OCCUPANCY`` at zero, because frames still
held would be read with the new layout.

After a core reset the class map is cleared to zero (every entry not valid)
in 256 cycles. ``STATUS`` bit 5 is set meanwhile, and class map accesses wait
for the end of the clear.

``STATUS`` bit 6, ``link_lost``, is present where Levels says. It is set
in every cycle in which ``LOSS_OF_SYNC`` counts, so not while the port is
stopped or disabled. A read of ``STATUS`` that the core completes without
error returns the flag and clears it. A loss counted in the cycle of that
clear leaves the flag set, so that the next read shows it and no loss is
missed between two reads. A read refused with ``reg_err`` does not clear it,
and writes to ``STATUS`` stay refused. A core reset clears the flag, while a
link reset and a reg reset leave it, and it holds while ``core_clk`` is
stopped. The core completes an access that a reg reset cuts short, so a
``STATUS`` read cut short may have cleared the flag without returning it.

Slow drain
----------

The scheduler times the frame that it is offering to the crossbar, counting
the cycles in which ``xbar_out_valid`` is high and ``xbar_out_ready`` low.
When the count reaches ``SD_THRESHOLD`` (a threshold written below the count
of the frame offered applies from the next frame), the frame's D_ID is entered
in the table, unless the frame is from the low-priority channel or
``SD_CONTROL.enable`` is clear. The enable gates only new entries: an entry
already held redirects its destination's frames until it is removed, so a
change of the enable never reorders them. ``SD_THRESHOLD`` of 0 enters nothing. If the
table already holds that D_ID, the entry gets a new life and nothing else
changes. A full table refuses a new D_ID and counts ``SD_FULL``. The table
holds ``SD_ENTRIES`` destinations.

An entry is given a life of ``SD_AGE`` units when entered. It is removed when
its life has run out and none of its frames is queued on the low-priority
channel. A life runs out between ``(SD_AGE - 1) x 64`` and ``(SD_AGE + 1) x
64`` cycles after the entry was entered or renewed, and counts only while the
gated core clock runs, so a stop does not age an entry. An entry entered or
renewed in the cycle in which a new ``SD_AGE`` reaches the core gets the
life of the old value or of the new one, within that value's bounds. ``SD_ENTRY[i]`` shows
the frames of an entry still queued there; a frame stops counting when its
last word is read for the crossbar.

Entering a destination opens a fence on its class channel, covering every frame
of that channel already received at that moment. The low-priority channel is
not granted while any fence is open, so frames to one destination never pass
each other, on entry, with the reserve full, or at ageing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 34 ``core_clk`` cycles (320 ns)
     - The core returns to its reset values, configuration included, and the
       class map is cleared. The rx frame path and the FIFO's write side are
       held in reset until the core is out of reset. The PCS transmit register
       sends NOS during the reset and OLS after it, in the offline state.
       Register accesses end with ``reg_err``. ``stop_ack`` and ``link_up``
       are low.
   * - ``rx_rst_n``
     - 16 ``rx_clk`` cycles
     - The rx domain returns to its reset values. The core treats it as a
       loss of sync.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - The register handshake restarts, ``reg_ack`` is low. An access in
       flight is lost. The core completes it without a reply, and a new
       request waits until it is done. Configuration, counters and
       ``STATUS.link_lost`` are kept.

Each reset asserts at once and releases through a two-flop synchronizer on its
own clock. A register access can be made in the first ``reg_clk`` cycle after
``reg_rst_n`` rises. After ``core_rst_n`` rises, the availability of the core
reaches the register port through its synchronizer, so a request raised in the
first 4 ``reg_clk`` cycles may end with ``reg_err``; later ones are served. A
request raised in the ``reg_clk`` cycle in which ``core_rst_n`` rises may also
be served, while one raised earlier in the reset ends with ``reg_err``. A
reset shorter than its minimum is not supported.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - class map register access and a classifier read
     - the classifier reads first; a write lands in the next cycle, so the
       classifier read in that cycle gets the old entry
   * - register write to a counter and its increment
     - the counter takes the written value plus the increment
   * - VC_RDY received and a SOF accepted on one channel
     - both apply, so one VC_RDY leaves the credit unchanged
   * - link reset reload and a VC_RDY or SOF on one channel
     - the reload wins and the other is lost
   * - slow-drain insertion and a lookup of the same D_ID
     - the lookup misses; that frame stays on its class channel and is covered
       by the fence
   * - insertion of a D_ID whose entry ages out in that cycle
     - the entry is kept with a new life
   * - insertion of a new D_ID with every entry valid, and an entry removed
       in that cycle
     - the insertion is accepted, because an entry removed in a cycle counts
       as free to an insertion in the same cycle. It takes a free entry, which
       may be the one removed, its frames are redirected as for any other
       insertion, and ``SD_FULL`` is not counted
   * - two credit returns on one channel
     - both are owed
   * - link reset and a credit return on one channel
     - the return is lost with the discarded frame
   * - a credit return and a VC_RDY sent on one channel
     - both apply, and the owed count is unchanged
   * - register access and stop pending
     - an access seen by the core before the stop is pending completes; a
       later one ends with ``reg_err``
   * - register access and core reset
     - an access that the core has already acknowledged completes with its
       data; any other ends with ``reg_err``
   * - stop and loss of sync
     - the stop is granted once the received frame is closed and the other
       conditions hold; the restart runs the link reset exchange
   * - stop and a core reset
     - the core reset wins: ``stop_ack`` is low during the reset, and after it
       a stop still requested is granted again

Levels
------

Software tells the levels apart by ``ID`` and keys every feature on ``ID``
first and ``REVISION`` second.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Feature
     - ``helena_vce`` (``ID`` ``56434531``)
     - ``helena_vce_sp`` (``ID`` ``56435331``)
   * - ``REVISION`` of the first base layout
     - ``00001200``
     - ``00001000``
   * - ``STATUS`` bit 6 ``link_lost``
     - from ``00001201`` (metal revision 1 on base revision 12) and from base
       revision 13 on; reads 0 in ``00001200``
     - from its first revision, ``00001000``
   * - ``REGION_BASE`` alignment
     - any word
     - a multiple of 8 words; another value is refused
   * - region end
     - base plus ``REGION_CREDIT x FRAME_WORDS``
     - the same, rounded up to a multiple of 8 words
   * - words of the frame in transfer ahead of a frame started before a stop
       is pending
     - at most 4
     - at most 6

Throughput and the bounds on cut-through, credit return and the stop are the same
on both levels.

Test mode
---------

In scan shift, ``test_mode`` and ``scan_en`` are 1 and every clock runs at 25
MHz. The root gate and every clock gate pass the clock, and each reset
synchronizer passes its reset input directly. Eight chains join ``scan_in[i]``
to ``scan_out[i]``: chains 0 to 5 on ``core_clk``, chain 6 on ``rx_clk`` and
chain 7 on ``reg_clk``.

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture), the root gate passes
the core clock also while a stop holds the port, each reset synchronizer still
passes its reset input directly, and the link hold no longer holds the receive
path. The clock gates of the registers then follow their enables.
