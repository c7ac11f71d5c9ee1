Sheathbill-PB interface
=======================

Sheathbill-PB buffers the host's persistent writes for one DDR5 channel. Writes are
coalesced per line within an epoch, and epochs are handed to the DDR5 controller's
write port strictly in order: no line of an epoch leaves before every line of the
epoch before it has been acknowledged by the media. This document gives what is seen
at the ports and registers, fully enough to verify the block from. The block's
internals are in the design plan.

All ports of the core domain are sampled on the rising edge of ``clk``. A transfer on a
valid/ready port happens at an edge where both are high. APB ports belong to ``pclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock (1.1 GHz, 909 ps, from release 1.3) and core reset, active low
   * - ``pclk``, ``presetn``
     - 1, 1
     - in
     - APB clock (100 MHz, asynchronous to ``clk``) and APB reset, active low
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - 64, 64
     - in, out
     - scan chains, used only with ``scan_en`` high
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - in, out
     - host write handshake; ``wr_ready`` is a register output
   * - ``wr_addr``
     - 46
     - in
     - line address (64-byte lines)
   * - ``wr_data``, ``wr_be``
     - 512, 64
     - in
     - line data and byte enables; byte ``i`` is ``wr_data[8i+7:8i]``
   * - ``wr_barrier``
     - 1
     - in
     - closes the current epoch after this write
   * - ``lk_req_valid``, ``lk_req_ready``
     - 1, 1
     - in, out
     - lookup request handshake; ``lk_req_ready`` is a register output
   * - ``lk_req_addr``
     - 46
     - in
     - line address to look up
   * - ``lk_rsp_valid``, ``lk_rsp_hit``
     - 1, 1
     - out
     - lookup response, one per request, in request order, no backpressure
   * - ``lk_rsp_data``, ``lk_rsp_mask``
     - 512, 64
     - out
     - buffered bytes of the line and their byte mask
   * - ``dr_valid``, ``dr_ready``
     - 1, 1
     - out, in
     - drain handshake to the DDR5 controller's write port
   * - ``dr_addr``, ``dr_data``, ``dr_mask``, ``dr_epoch``
     - 46, 512, 64, 4
     - out
     - drained line, its byte mask and its epoch number
   * - ``ack_valid``, ``ack_epoch``
     - 1, 4
     - in
     - one media acknowledgment per drained line, with the line's epoch number
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - 12, 1, 1, 1, 32
     - in
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - APB3 response

Output values outside a transfer are defined, so that they can be checked:

- ``lk_rsp_hit``, ``lk_rsp_data`` and ``lk_rsp_mask`` are zero in every cycle in which
  ``lk_rsp_valid`` is low, and ``lk_rsp_data`` and ``lk_rsp_mask`` are zero on a miss.
- ``dr_addr``, ``dr_data``, ``dr_mask`` and ``dr_epoch`` are zero in every cycle in
  which ``dr_valid`` is low.
- Bytes of ``lk_rsp_data`` and ``dr_data`` whose mask bit is low are zero.
- ``apb_prdata`` is zero on a write, on an error and outside the cycle in which
  ``apb_pready`` is high.

Epochs
------

An epoch is a group of writes that may reach the media in any order among themselves.
Epoch numbers on the ports are 4-bit counts that wrap at 16. After a core reset the
open epoch is number 0. Each close ends the open epoch and opens the next number.

A close happens for one of these reasons:

- a write with ``wr_barrier`` high closes the epoch after itself, whether or not it
  carries byte enables (``wr_be`` zero makes it a barrier alone);
- a flush requested through the CONTROL register closes the epoch after every write
  accepted up to the edge after the edge at which that CONTROL write acts (APB
  accesses), if the open epoch holds any line by then: a write accepted at that next
  edge lands in the flushed epoch, and if the open epoch was empty until then the flush
  closes that write's epoch;
- the idle timer closes it after IDLE_CYCLES consecutive cycles with no write
  accepted, counted from the cycle in which the open epoch holds a line (four cycles
  after its first write when the bank is free), so the close comes IDLE_CYCLES + 4 idle
  cycles after the first write of an epoch; an IDLE_CYCLES written below the idle time
  already counted, whatever that time, lets the timer expire at once;
- a write whose set is full in its bank closes the open epoch just ahead of itself, if
  that epoch holds any line (an implicit close, described under Full sets).

A barrier always creates a new epoch number, even if the epoch it closes holds no line,
so that the controller can see the barrier count. An epoch without lines sends nothing
on ``dr_`` and retires at once. At most ``EPOCHS`` epochs are in flight (open, closed,
or draining). A close that would exceed this waits, and while it waits the block
accepts writes up to its queue capacity and then holds ``wr_ready`` low. The queue holds
eight writes, a waiting barrier write included; while a flush or idle close waits,
``wr_ready`` is low.

The guarantees, which the testbench checks:

- Barrier order: a write accepted at or before a barrier write lands in an epoch with a
  lower number (in sequence, counting wraps) than any write accepted after it. The same
  holds for a flush, between the writes accepted up to the edge after the acting edge of
  its CONTROL write and those accepted later.
- Same-line order: of two writes to one line address, the later one never lands in an
  earlier epoch.
- Drain order: every line of epoch E is handed over on ``dr_`` and acknowledged before
  any line of a later epoch is handed over.
- Implicit closes only add epoch boundaries, so both orders above still hold.
  Writes accepted without a barrier between them may land in different epochs.

Host writes
-----------

A write is accepted at an edge where ``wr_valid`` and ``wr_ready`` are high. The block
accepts one write per cycle when consecutive writes go to distinct banks (bank is
``wr_addr[1:0]``). A bank takes a new write every second cycle, so a burst that
rotates over the four banks runs at one write per cycle.

Within one epoch, writes to one line address coalesce into a single buffered line. Each
byte holds the value of the last write that enabled it, and the line's mask is the OR
of their byte enables. The first write of an epoch to a line that is still buffered
from an older epoch starts from that older line's bytes and mask, so a drained or
looked-up line also carries the older bytes that were still buffered (``dr_mask`` can
be wider than the epoch's own byte enables). Such older bytes always hold the newest
value written to them before the epoch's first write to the line. A write with
``wr_be`` zero changes no line.

Capacity is 256 lines per bank, in 64 sets of 4 ways (set is ``wr_addr[7:2]``). One
line address can occupy several ways at once, one per epoch in flight.

Full sets
~~~~~~~~~

A write that needs a new way in a set whose four ways are all held is parked inside the
block. It is not lost and ``wr_ready`` still follows the queue capacity. While it is
parked, no later write is started, lookups and drains go on, and the open epoch is
closed just ahead of the parked write if it holds any line. The write is started again
once the drain has handed over a line of that set. The PARKS counter counts these
events. A parked write can stall writes for the time it takes to drain and acknowledge
the epochs that hold the set.

Lookups
-------

A lookup request is accepted at an edge where ``lk_req_valid`` and ``lk_req_ready`` are
high. Exactly one response follows, in request order, marked by ``lk_rsp_valid`` for one
cycle. The response returns the buffered line of the newest epoch that holds the
address:

- ``lk_rsp_hit`` high, with that line's bytes and mask, as under Host writes;
- or ``lk_rsp_hit`` low with zero data and mask, if no line of the address is
  buffered.

A lookup sees every write accepted in an earlier cycle: each byte enabled by such a
write, and not overwritten since, is either in the response with that write's value or
a newer one, or was handed over on ``dr_`` between the lookup's acceptance and its
response. Writes accepted in the same cycle as the lookup or later may or may not be
seen, so their order against the lookup is free.

A line can be handed over on ``dr_`` after the lookup is accepted and before it is
answered, and the response then misses it or returns only the bytes still buffered.
The controller must therefore merge into each pending read every ``dr_`` line of the
same address that it accepted from the edge that accepts the lookup to the edge at which
its response is seen, both included, with the response's masked bytes taking
precedence, because they are at least as new; merging a line handed over at either end
is therefore harmless.

Latency. Without contention, ``lk_rsp_valid`` is seen high at the sixth rising edge
after the edge that accepted the request, from every bank. The limit is seven. A lookup
is uncontended when no write was granted its bank in the cycle before and no write or
drain that has waited eight cycles wants that bank; a write granted the cycle before
adds one edge. A lookup can wait longer when a write to the same line accepted no later
than the lookup is still waiting to start or is parked, when an older lookup waits, or
when a write or drain that has waited eight cycles for the bank goes first. Lookups
never starve writes or drains: the block then lowers ``lk_req_ready``.

Drain
-----

The block offers the lines of the oldest unacknowledged epoch (the tail) once that
epoch is closed. ``dr_valid`` stays high until the controller takes the line with
``dr_ready``, and ``dr_addr``, ``dr_data``, ``dr_mask`` and ``dr_epoch`` do not change
meanwhile. Lines within an epoch come in any order. Every line of an epoch is handed
over exactly once. On average at most one line leaves every two cycles, which matches
the channel.

Each handed-over line must be acknowledged exactly once, with ``ack_valid`` high for one
cycle and ``ack_epoch`` equal to ``dr_epoch``, any number of cycles later. The tail
retires when it is closed, every one of its lines has been handed over and
acknowledged, and no write of it is still in progress. Then the next epoch's first
line is offered. With the next epoch closed and buffered, the gap from the tail's last
handshake to the next epoch's first is at most the larger of the acknowledgment latency
plus 5 cycles and 9 cycles (45 cycles at a 40-cycle acknowledgment latency) when the
controller holds ``dr_ready`` high.

An acknowledgment is an error when its epoch is not the tail's or when every line of the
tail that was handed over has already been acknowledged. It is then counted in
ACK_ERRORS, sets the ACK_ERROR flag of CONTROL (release 1.1) and is otherwise ignored.
Acknowledgments are ignored while the core is in reset. The acknowledgment source must be
reset together with the core, because a core reset restarts the epoch numbers.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``ingress_per_kcycle``
     - writes accepted per 1,000 cycles, first to last, in a burst of 512 writes
       rotating over the banks, while an older closed epoch of at least 256 lines drains
       with ``dr_ready`` high, and no lookup
     - at least 990
   * - ``drain_per_kcycle``
     - lines handed over per 1,000 cycles, first to last, in the same window
     - at least 480
   * - ``epoch_gap_cycles``
     - largest gap from an epoch's last handed-over line to the next epoch's first, with
       each acknowledgment 40 cycles after its line and the next epoch closed and
       buffered
     - at most 45
   * - ``lookup_latency_cycles``
     - largest latency of uncontended lookups, over all four banks, as defined under
       Lookups
     - at most 7

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two writes to one line, one epoch
     - coalesced; each byte holds the later write's value where both enable it
   * - two writes to one line, a barrier between
     - two lines in consecutive epochs; the newer one carries the older bytes still
       buffered
   * - write then lookup of the same line, lookup accepted a cycle later or more
     - the lookup waits until the write has taken a way, then sees it, also when the
       write is parked or held behind a barrier or a full queue
   * - write and lookup of the same line accepted in the same cycle
     - order free
   * - barrier write whose set is full
     - the open epoch is closed ahead of it if it holds a line, the write lands in the
       next epoch, and the barrier then closes that epoch after it
   * - flush or idle close while a barrier close is pending
     - taken after the barrier close; if the epoch opened by the barrier holds no line,
       the flush or idle close does nothing
   * - flush or idle close and an incoming write in the same cycle
     - the write is accepted first and lands in the closed epoch; a flush closes the
       epoch after the writes accepted up to the edge after the acting edge of its
       CONTROL write
   * - close with ``EPOCHS`` epochs in flight
     - waits until the tail retires
   * - drain handshake and lookup of the same line
     - the lookup returns the line, or misses it if the handshake came first (see
       Lookups for the controller's merge)
   * - drain and write to a line of the tail
     - a write of the open epoch never changes a line of an older epoch; it takes a new
       way
   * - acknowledgment in the cycle the tail retires
     - counted against the old tail only if it names it; otherwise it is an error
   * - acknowledgment and handshake of the same epoch in one cycle
     - both are counted; the acknowledgment must be for a line handed over earlier
   * - rejected acknowledgment at the edge at which a write clears ACK_ERRORS (APB
       accesses gives the edge)
     - the rejection is counted after the clear, so ACK_ERRORS reads 1
   * - rejected acknowledgment at the edge at which a CONTROL write clears ACK_ERROR
     - the flag stays set (release 1.1)

APB accesses
------------

Accesses follow APB3: a setup phase, in which ``apb_psel`` is high and ``apb_penable``
low, then an access phase with ``apb_penable`` high, which ends at the ``pclk`` edge at
which ``apb_pready`` is high (the edge that completes the access). The block passes each
access to the ``clk`` domain by a request and acknowledge handshake with a two-flop
synchronizer in each direction, so an access takes several ``pclk`` cycles, and it acts
in the core at a single ``clk`` edge: a write changes its register or clears its counter
there, and a read takes the value that its register holds up to that edge.

For an access made with both resets released and no reset during it, the edge at which
it acts is counted from its request edge R, a ``pclk`` edge:

- R is the ``pclk`` edge that samples the access's setup phase.
- When the setup phase is sampled at the first ``pclk`` edge after the edge that
  completed the access before it (back to back), R is the ``pclk`` edge after that one,
  because the acknowledge of the earlier access is still seen for one more ``pclk``
  edge.

The access acts at the fourth rising edge of ``clk`` after R: the request synchronizer
takes the request at the first and second ``clk`` edges after R, the access is launched
at the third and acts at the fourth. An acknowledgment on ``ack_`` is taken one ``clk``
edge after the edge that samples it, and is counted, and rejected or accepted, at that
next edge. Counted at the ``ack_`` port, a write therefore meets the acknowledgment
sampled at the third ``clk`` edge after R:

- a rejected acknowledgment sampled at that edge or later is counted after a clear of
  ACK_ERRORS, which then reads 1 (or more), and leaves ACK_ERROR set after a CONTROL
  write that clears it: when the rejection and the clear act at the same edge the flag
  stays set;
- one sampled at the second edge after R or earlier is cleared with the rest.

These edges are as simulation gives them, with no clock latency and no setup time. A
``clk`` edge at the same simulated instant as R samples the values from before R, since
every flip-flop takes its input before any register changes in that instant; it is not
counted, and the first edge counted is the next one.

In silicon the request reaches the first synchronizer flop with the ``pclk`` tree's
latency and a clock-to-output delay, and that flop is clocked through the ``clk`` tree.
When a ``clk`` edge at the port falls close to R, within those delays and the flop's
resolution window, the synchronizer may take the request one ``clk`` edge earlier or
later than counted above, so the access acts one edge earlier or later; a flop that
goes metastable resolves to one of the two edges. Simulation does not show this
uncertainty. The rules at the acting edge hold at whichever edge it is, so no rejection
is lost from ACK_ERROR, and firmware cannot tell the two apart.

The number of ``clk`` edges in a ``pclk`` period is not fixed, because the two clocks
are asynchronous: a 10 ns ``pclk`` period holds 10 edges at 1,000 ps, 11 or 12 at 909
ps, 12 or 13 at 833 ps and 10 or 11 at 937 ps, as the phase between the clocks drifts.
The count of ``clk`` edges from any ``pclk`` edge other than R to the acting edge
therefore varies from one access to the next; only the count after R is fixed.

Registers
---------

Registers are 32 bits wide, in the core domain. ``apb_paddr`` is a byte address; an
address that is not a multiple of 4 is unmapped. An access to an unmapped address, or a
write to a read-only register other than the counters, ends with ``apb_pslverr`` high
and changes nothing. An access takes several ``pclk`` cycles,
because it crosses into the core clock domain and back. It acts in the core at a single
``clk`` edge, which APB accesses gives.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5342_5042
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 FLUSH: write 1 to request a flush; reads 1 until the flush has been taken.
       Bit 1 ACK_ERROR (release 1.1): set by a rejected acknowledgment; write 1 to clear.
       Bit 2 HOLD_ON_ERROR (release 1.5): read-write; while it and ACK_ERROR are 1 the
       drain takes no new line
   * - 0x008
     - IDLE_CYCLES
     - RW
     - 1024
     - bits 15:0, cycles without a write before the idle close; 0 turns it off
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_8100
     - bits 3:0 head (open epoch), 7:4 tail, 12:8 epochs in flight, 13 flush pending,
       14 a write is parked, 15 buffer empty: no write queued, every closed epoch retired
       and no line in the open epoch,
       16 DRAIN_HELD (release 1.5): the drain hold is in force and no taken line is left
   * - 0x010
     - EPOCHS
     - RO
     - ``EPOCHS``
     - epochs in flight at most
   * - 0x020
     - WRITES
     - counter
     - 0
     - writes accepted
   * - 0x024
     - LOOKUPS
     - counter
     - 0
     - lookups accepted
   * - 0x028
     - LOOKUP_HITS
     - counter
     - 0
     - lookup responses with ``lk_rsp_hit`` high
   * - 0x02C
     - LINES_DRAINED
     - counter
     - 0
     - ``dr_`` handshakes
   * - 0x030
     - ACKS
     - counter
     - 0
     - acknowledgments accepted (not errors)
   * - 0x034
     - ACK_ERRORS
     - counter
     - 0
     - acknowledgments rejected
   * - 0x038
     - EPOCHS_CLOSED
     - counter
     - 0
     - closes of every kind
   * - 0x03C
     - PARKS
     - counter
     - 0
     - writes parked on a full set

Bits not listed read 0 and ignore writes.

Counters are 32 bits and wrap. A write of any value to a counter clears it. An event
counted at the edge at which that write acts is counted after the clear, so the counter
then reads 1. The counting edge of each counter:

- WRITES, LOOKUPS and LINES_DRAINED: the edge after the handshake, so a write accepted
  one edge before the clear acts reads 1 after it;
- ACKS and ACK_ERRORS: the edge after the one that samples the acknowledgment;
- LOOKUP_HITS: the edge at which the response is seen;
- EPOCHS_CLOSED and PARKS: internal edges.

STATUS reads 0x0000_8100 after reset: the buffer is empty, head and tail are 0, and the
open epoch counts as one epoch in flight.

Acknowledgment-error flag
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ACK_ERROR in bit 1 of CONTROL. Firmware that reads ACK_ERRORS and then
clears it loses every rejection counted between the two accesses. The flag tells reliably
whether an acknowledgment was rejected since the firmware last cleared it.

- The flag is set at the ``clk`` edge at which an acknowledgment is rejected, which is
  exactly the event that ACK_ERRORS counts.
- A CONTROL write with bit 1 high clears it. Reads, CONTROL writes with bit 1 low and
  writes to other registers leave it as it is.
- A CONTROL write with both bits high clears the flag and requests a flush.
- When a rejection falls on the edge at which a clearing write acts, the flag stays set.
  At the ports that is the acknowledgment sampled at the third ``clk`` edge after the
  write's request edge (APB accesses).
- A core reset clears it. An APB reset alone leaves it, like the other registers.

CONTROL reads 0 after reset in both releases. Release 1.0 reads 0 in bit 1 and ignores
a write to it.

Drain hold on acknowledgment error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a rejected acknowledgment the block and the controller no longer agree on which
lines are persistent. Release 1.5 lets firmware stop the drain at that point, so that no
later line reaches the media before the state has been read. The hold is enabled by
HOLD_ON_ERROR, bit 2 of CONTROL, which resets to 0, so firmware that does not know the
bit sees the block of release 1.4.

- A CONTROL write sets HOLD_ON_ERROR to its bit 2, and a CONTROL read returns it. Writes
  to other registers leave it as it is. Every CONTROL write carries bit 2, so a write
  that requests a flush or clears ACK_ERROR must repeat the bit that firmware wants.
  Firmware written for release 1.4 writes 0 there and keeps the hold off.
- The drain takes a line at the ``clk`` edge at which it registers the bank's grant. The
  line takes a skid-queue entry at that edge and keeps it until it moves to the port
  register, so at most five lines (four entries and the port register) are taken and not
  yet handed over.
- The hold is in force from the edge after the first edge at which HOLD_ON_ERROR and
  ACK_ERROR are both 1 (E) until the edge after the first edge at which either is 0 (C).
  No line is taken at edges E+2 to C+1. A request that the drain makes to a bank is
  withdrawn in the same cycle, and the drain's age count stands still during the hold.
- Lines taken by edge E+1 are handed over as before, with the same ``dr_valid`` rule, so
  at most five lines are handed over after E+1. Acknowledgments are accepted and rejected
  as before, and the tail retires as before.
- Writes and lookups go on. Once the sets fill, the block behaves as with ``dr_ready``
  held low: writes park and back-pressure, closes wait once EPOCHS epochs are in flight,
  and FLUSH stays 1. The drain gap of section Drain and the throughput figures do not
  apply while the hold is in force.
- DRAIN_HELD, bit 16 of STATUS, is 1 while the hold is in force and every line taken from
  the banks has been handed over. From then until the release no ``dr_`` handshake takes
  place. Acknowledgments are still counted, so ACKS, ACK_ERRORS, the tail and the epochs
  in flight may change.
- A core reset clears HOLD_ON_ERROR and the hold at the edge at which it acts. An APB
  reset alone leaves both, like the other registers.

A line taken at edge T is offered at edge T+5 at the earliest, and exactly then when the
skid queue holds no older line and the port register is free: ``dr_valid`` is high after
edge T+5, so the first handshake is at T+6 at the earliest (C+8 after a release at C,
whose first new line is offered at C+7 at the earliest).

Where two events meet on one edge E:

.. list-table::
   :header-rows: 1

   * - Same edge
     - Outcome
   * - rejection and a CONTROL write of bits 1 and 2 high (0x6), during a hold
     - ACK_ERROR stays set (release 1.1) and HOLD_ON_ERROR stays 1, so the hold stays in
       force
   * - rejection and a CONTROL write of bit 1 high and bit 2 low (0x2), during a hold
     - ACK_ERROR stays set and HOLD_ON_ERROR is 0, so the hold ends at E+1 and lines can
       be taken from E+2
   * - rejection and a CONTROL write that sets bit 2
     - both bits are 1 after E, so no line is taken from E+2
   * - rejection and a CONTROL write that writes 0 to bit 2, with no hold
     - ACK_ERROR is set and HOLD_ON_ERROR is 0, so there is no hold
   * - CONTROL write with bit 0 (FLUSH) and bit 2 high while ACK_ERROR is 1
     - the flush is requested as by any FLUSH write, and no line is taken from E+2, so
       the lines of the flushed epoch that were not taken by E+1 wait in the banks
   * - CONTROL write of 0x6 while ACK_ERROR is 1 and no rejection
     - ACK_ERROR is cleared and HOLD_ON_ERROR is set, so a hold in force ends at E+1 and
       none begins
   * - release at C and a rejection at C+1, HOLD_ON_ERROR at 1
     - one line can be taken at C+2, and none from C+3

DRAIN_HELD is read as every register is, from the values held up to the acting edge of
the read. A read that acts at E+1 or earlier returns 0. Once the lines taken by E+1
have been handed over, a read returns 1, up to one that acts at C+1; a read that acts
at C+2 or later returns 0.

The drain reads ahead into the next epoch only once every line of the tail has been
taken. Those lines are handed over after the tail retires. If an acknowledgment of a
tail line never comes, the tail never retires and no later line is handed over, with or
without a hold. During a hold DRAIN_HELD then stays 0 while a line read ahead waits in
the drain, and it becomes 1 only if no line had been read ahead. No line is lost, sent
twice or sent out of order, and the block waits for the missing acknowledgment without a
time-out, so firmware polls DRAIN_HELD with a time-out and then reads the state all the
same (protocol model, run ``epoch_hold_lost_ack``).

CONTROL reads 0 and STATUS 0x0000_8100 after reset, as in release 1.4. Release 1.4 reads
0 in CONTROL bit 2 and STATUS bit 16, and ignores a write to CONTROL bit 2.

Resets
------

Each reset is sampled by two flip-flops in its own clock domain on assertion and on
release, so every output changes only at a clock edge. The block acts on a reset two
edges of its clock after the port goes low and leaves it two edges after the port goes
high. No port accepts a transfer while the logic behind it is in reset: ``wr_ready``,
``lk_req_ready`` and ``dr_valid`` are low from the second ``clk`` edge after ``rst_n``
falls, and acknowledgments are ignored from then on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` periods plus 4 ``pclk`` periods (44 ns at 1.0 and 10 ns)
     - discards every buffered line, queued write and pending lookup; epoch numbers
       restart at 0; registers and counters return to their reset values; an APB access
       in progress ends with ``apb_pslverr`` high
   * - ``presetn``
     - 4 ``pclk`` periods plus 4 ``clk`` periods
     - ends the APB access in progress without a response; the core keeps running,
       its registers keep their values, and a register write in progress may or may not
       take effect
   * - both
     - the longer of the two
     - as both rows

The core reset discards data that the host may regard as persistent: the integration
notes require that the controller treats a core reset of the buffer as a loss of the
buffered epochs and resets the acknowledgment source with it. A lookup accepted before
the reset is not answered, except that a response can still be seen at the third
``clk`` edge after ``rst_n`` falls. A line offered on ``dr_`` but not yet taken is
withdrawn.

After a core reset the first write, lookup and handshake can take place at the first
edge at which the ready output is high again. After a core reset, the first APB access
can have its setup phase sampled at the third ``pclk`` edge after the core leaves reset
(the second ``clk`` edge after ``rst_n`` rises). After an APB reset alone, the first
access can have its setup phase sampled at the third ``pclk`` edge after ``presetn``
rises.

While the core is in reset, an APB access completes within three ``pclk`` cycles of the
edge that samples its setup phase, with ``apb_pslverr`` high. A core reset that begins
during an access makes it end with ``apb_pslverr`` high, whether the register access has
reached the core or not, unless the access acted before the reset and completes by the
third ``pclk`` edge after the reset acts (the second ``clk`` edge after ``rst_n``
falls); it then ends normally with that edge's data. A write may or may not have taken
effect, but the reset clears it in any case.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass the reset ports straight through,
so that scan can control reset. With ``scan_en`` high the scan chains shift from
``scan_in[i]`` to ``scan_out[i]``. Chain 63 holds the ``pclk`` domain. Both clocks run at
100 MHz in shift. The chain order is in the hand-off files of the layout.
