Interface
=========

All core ports are sampled and driven on the rising edge of ``core_clk`` and
are registered close to their pins. Cycle numbers below count ``core_clk``
cycles at the pins. A transfer happens in a cycle in which its valid is high
(and, for the queue manager's credits, ``qm_credit_ready`` too).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``core_clk``
     - in
     - north centre
     - core clock, 888.8 ps
   * - ``core_rst_n``
     - in
     - north centre
     - core reset, active low, asynchronous, held low for at least four
       ``core_clk`` cycles
   * - ``tod_clk``
     - in
     - west
     - time clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``tod_rst_n``
     - in
     - west
     - time-domain reset, active low, asynchronous, held low for at least
       four ``tod_clk`` cycles
   * - ``tod_time[47:0]``
     - in
     - west
     - time of day in ns, ``tod_clk`` domain, 2.2 ns input delay
   * - ``fab_hdr_valid[3:0]``
     - in
     - south
     - header lane k valid
   * - ``fab_hdr_data[191:0]``
     - in
     - south
     - lane k in bits 48k+47:48k: reserved 47:43, ignored, source device
       42:37, port group 36:32, stamp 31:0
   * - ``fab_stamp[31:0]``
     - out
     - south
     - local time, low 32 bits, for outgoing cells
   * - ``fab_stamp_valid``
     - out
     - south
     - local time is valid
   * - ``fab_cin_valid``
     - in
     - south
     - incoming beat valid (no back pressure)
   * - ``fab_cin_data[329:0]``
     - in
     - south
     - incoming beat
   * - ``fab_cout_valid``
     - out
     - south
     - outgoing beat valid (no back pressure)
   * - ``fab_cout_data[329:0]``
     - out
     - south
     - outgoing beat
   * - ``qm_credit_valid``
     - in
     - north
     - credit from the queue manager
   * - ``qm_credit_data[63:0]``
     - in
     - north
     - credit, destination device in bits 63:58
   * - ``qm_credit_ready``
     - out
     - north
     - the engine takes a credit in this cycle
   * - ``qm_scale_valid``
     - out
     - north
     - new scales valid, one cycle per update
   * - ``qm_scale_device[5:0]``
     - out
     - north
     - sender device whose scales follow
   * - ``qm_scale_data[255:0]``
     - out
     - north
     - 32 lanes of 8-bit scale, lane i in bits 8i+7:8i
   * - ``scan_en``
     - in
     - north centre
     - scan shift enable, opens every clock gate
   * - ``scan_mode``
     - in
     - north centre
     - test mode, bypasses the reset synchronizers
   * - ``scan_in[4:0]``
     - in
     - north centre
     - scan chains 0 to 3 (``core_clk``, through the slices) and 4 (``tod_clk``)
   * - ``scan_out[4:0]``
     - out
     - north centre
     - scan chain outputs, tied low in the RTL and stitched by the flow

Slice ports
-----------

Every slice port lies on the edge that faces the centre, and every signal is
registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - reset from the top's synchronizer, active low, registered again in the slice
   * - ``smp_valid[3:0]``
     - in
     - lane k steered to this slice (port group bits 4:3 equal the slice number)
   * - ``smp_data[163:0]``
     - in
     - lane k in bits 41k+40:41k: source 40:35, group bits 2:0 in 34:32, stamp 31:0
   * - ``smp_time[31:0]``
     - in
     - local time of the lanes' tap cycle, every cycle
   * - ``smp_epoch[3:0]``
     - in
     - epoch of the lanes' tap cycle, every cycle
   * - ``grd_valid``
     - out
     - gradient valid, at most one per cycle
   * - ``grd_source[5:0]``
     - out
     - source device of the gradient
   * - ``grd_group[2:0]``
     - out
     - port group within the slice
   * - ``grd_value[7:0]``
     - out
     - signed gradient
   * - ``cfg_valid``
     - in
     - register request, one cycle
   * - ``cfg_write``
     - in
     - write (1) or read (0)
   * - ``cfg_addr[7:0]``
     - in
     - register address
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_rvalid``
     - out
     - answer, exactly two cycles after ``cfg_valid``, for reads and writes
   * - ``cfg_rdata[31:0]``
     - out
     - read data, 0 for a write
   * - ``scan_en``, ``scan_mode``
     - in
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four ``core_clk`` chains, stitched by the flow

Configuration field
-------------------

A request is a kind 3 beat with bit 320 low. Its configuration field (beat
bits 319:256, called c below) is:

.. list-table::
   :header-rows: 1

   * - Bits of c
     - Request
     - Response
   * - 63
     - write (1) or read (0)
     - as in the request
   * - 62:60
     - target: 0 top, 1 to 4 slice 0 to 3, 5 to 7 none
     - as in the request
   * - 59:56
     - reserved, 0
     - 0
   * - 55:48
     - tag, chosen by the requester
     - as in the request
   * - 47:40
     - register address
     - as in the request
   * - 39:32
     - reserved, 0
     - bits 37:32 carry ``OWN_DEVICE``, bits 39:38 are 0
   * - 31:0
     - write data
     - read data, 0 for a write

The response is a kind 3 beat with bit 320 high, bit 321 low, device field
equal to the request's device field (the requester), and a zero word. Every
request that is accepted gets exactly one response, and responses leave in the
order of their requests. A read of an address without a register returns 0, a
write to it or to a read-only register changes nothing, and a request to target
5 to 7 is answered in the same way.

A request is ready to answer 8 cycles after it was at the pins (cycle I+8) and
leaves in the first idle slot from then on, so its beat is on ``fab_cout`` in
cycle I+10 at the earliest. Up to four requests can be outstanding. A request
counts from the cycle after it is at the pins until the cycle before its idle
slot. A request that arrives while four are outstanding is dropped and counted
in ``CONFIG_DROPS``. A beat with bit 320 high is never executed. It is dropped
and counted in ``RESPONSE_DROPS``. During init it is counted in
``BEAT_DROPS`` only.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x43474530
     - constant
   * - 0x01
     - ``OWN_DEVICE``
     - RW
     - 5:0
     - 0
     - this chip's device ID, sent in every response
   * - 0x02
     - ``EPOCH_SHIFT``
     - RW
     - 4:0
     - 16
     - epoch = local time bits s+3:s. A write whose 32-bit data lies outside 8
       to 28 is ignored.
   * - 0x03
     - ``SCALE``
     - RW
     - 23:0
     - 0x00001080
     - ``SCALE_BASE`` 7:0 (reset 128), ``SCALE_GAIN`` 15:8 (reset 16),
       ``SCALE_BAND`` 23:16 (reset 0)
   * - 0x04
     - ``STATUS``
     - read and clear
     - 3:0, 8
     - 0
     - sticky: 0 tap counted in ``TAP_DROPS``, 1 beat counted in
       ``BEAT_DROPS``, 2 response beat counted in ``RESPONSE_DROPS``, 3
       request counted in ``CONFIG_DROPS``, 8 beat of kind 0 to 2 received
       with ``OWN_DEVICE`` in its device field (A1 only, A0 reads 0). The
       other bits are reserved and read 0. A read returns the bits and clears
       them. A bit that sets in the cycle of the clear stays set. A write
       changes nothing.
   * - 0x05
     - ``TAP_DROPS``
     - RO
     - 15:0
     - 0
     - taps dropped while local time was invalid or during init, saturating
   * - 0x06
     - ``BEAT_DROPS``
     - RO
     - 15:0
     - 0
     - word beats dropped (closer than four cycles, or during init), and other
       beats dropped during init, saturating
   * - 0x07
     - ``RESPONSE_DROPS``
     - RO
     - 15:0
     - 0
     - response beats dropped outside init, saturating
   * - 0x08
     - ``CONFIG_DROPS``
     - RO
     - 15:0
     - 0
     - requests dropped with four outstanding, saturating
   * - 0x09
     - ``LANES``
     - RO
     - 5:0
     - ``SCALE_LANES``
     - number of scale lane units, so a word takes 32/``LANES`` cycles

Slice registers
---------------

Each slice has the same registers, reached with target 1 to 4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``FILTER``
     - RW
     - 2:0, 15:8
     - 0x0203
     - ``FILTER_SHIFT`` 2:0 (reset 3), ``MIN_COUNT`` 15:8 (reset 2)
   * - 0x01
     - ``MAX_DELAY``
     - RW
     - 15:0
     - 0xFFFF
     - largest accepted delay in ns
   * - 0x02
     - ``STALE_COUNT``
     - RO
     - 15:0
     - 0
     - stale samples, saturating
   * - 0x03
     - ``RANGE_DROPS``
     - RO
     - 15:0
     - 0
     - lanes dropped for a delay out of range, saturating
   * - 0x04
     - ``QUEUE_DROPS``
     - RO
     - 15:0
     - 0
     - lanes dropped at a full bank queue, saturating

Counters add every event of a cycle (up to four lanes) and are cleared only by
reset.

Cycle relations
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Relation
   * - tap at the pins in cycle T, no contention
     - gradient written into the credit buffer in cycle T+14
   * - credit accepted at the pins in cycle C
     - buffer read in cycle C+1, beat on ``fab_cout`` in cycle C+3
   * - idle slot
     - a cycle C+1 with no credit accepted in C; its beat, if any, is on
       ``fab_cout`` in cycle C+3
   * - configuration request at the pins in cycle I
     - response ready in cycle I+8, sent in the next idle slot
   * - slice ``cfg_valid`` in cycle X
     - ``cfg_rvalid`` in cycle X+2
   * - word beat at the pins in cycle B
     - one ``qm_scale_valid`` per accepted beat, in beat order, in cycle
       B+3+32/``SCALE_LANES`` (B+7 with 8 lanes)

The bench measures the gradient latency as the number of cycles from the tap
cycle T to the first buffer read that returns the new gradient, counting both
ends: a credit accepted in cycle C reads in C+1, so the latency is C+1-T+1. It
is 15 without contention, against the limit of 16.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - samples of one pair one, two or three cycles apart at the pins, or in
       lanes of one cycle
     - processed in tap order (lanes of one cycle in lane order), each on the
       record left by the previous one, exactly as if they were far apart
   * - gradient write and credit read of the same word in one cycle
     - the read returns the new byte (bypass). A credit carries the word if it
       is pending or written in that cycle, and the word stays pending and is
       sent again later with the same content
   * - credit for d and idle-slot pointer at d
     - slots are either merged or idle, never both. A merged send never moves
       the pointer, and an idle slot skips words that are no longer pending
   * - two word beats from one sender four cycles apart
     - the second updates the scales that the first wrote (forwarded), as if
       they were far apart
   * - word beats closer than four cycles
     - the later beat is dropped and counted. Kind 3 beats do not count
   * - configuration write at the pins in cycle I against traffic
     - slice registers and ``EPOCH_SHIFT`` apply to taps at least 32 cycles
       after the request at the pins. Taps in between may see either value.
       Samples tapped before the request and still in the top or a slice may
       see the old or the new value of each field. ``SCALE`` applies to word
       beats at least 16 cycles after the request. Word beats at the pins
       before the request use the old ``SCALE``, and beats in between the old
       or the new one, the same for every lane of the word. ``OWN_DEVICE``
       applies to responses whose idle slot is in cycle I+3 or later
   * - counter or ``STATUS`` read at the pins in cycle I
     - the top's counters and ``STATUS`` count taps and beats at the pins up
       to cycle I. An event in cycle I+1 sets its ``STATUS`` bit in the cycle
       of the clear and stays set for the next read. A slice's
       ``RANGE_DROPS`` and ``QUEUE_DROPS`` count taps up to cycle I-2, and
       ``STALE_COUNT`` counts samples tapped up to cycle I-11, earlier by any
       cycles they waited in a bank queue
   * - response waiting for a slot
     - a credit always takes the slot. A response waits in every slot from
       its ready cycle in which it does not leave, idle slots taken by an
       earlier response included. When a response waits for the second time
       or more in a cycle in which ``qm_credit_ready`` is high,
       ``qm_credit_ready`` is low in the next cycle, so the slot after that is
       idle. Every response leaves within six cycles of being ready
   * - more than four lanes or queue full
     - a queue takes as many lanes as it had free entries at the start of the
       cycle, in lane order. The rest are dropped and counted
   * - ``core_rst_n`` asserted in mid-traffic
     - within three cycles ``fab_cout_valid``, ``qm_scale_valid``,
       ``qm_credit_ready`` and ``fab_stamp_valid`` are low and stay low while
       reset lasts. Samples and beats in flight are lost. A shorter pulse
       than four cycles is outside the interface, because each slice
       registers the top's synchronized reset once more: after a one-cycle
       pulse a gradient still in a slice's output register reaches the top
       after the top has left reset, and its word leaves as a kind 1 beat
       during init
   * - first cycles after ``core_rst_n`` rises
     - cycle 1 is the first cycle whose closing edge samples ``core_rst_n``
       high. The synchronized reset is released in cycle 3, init runs in
       cycles 3 to 138, and ``qm_credit_ready`` is first high in cycle 139
       (with ``scan_mode`` high, init starts in cycle 1 and
       ``qm_credit_ready`` is first high in cycle 137). Taps and incoming
       beats other than kind 0 are dropped until init ends, and counted from
       its first cycle on. A tap in the first cycle in which
       ``qm_credit_ready`` is high is accepted if ``fab_stamp_valid`` is high
   * - ``tod_rst_n`` asserted in mid-traffic, and its release
     - nothing changes at the core ports. Local time stays valid and keeps
       advancing, and the handshake resumes once the ToD reset synchronizer
       has released, two ``tod_clk`` cycles after the pin

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Where
     - Use
   * - ``fakeram7_128x64``
     - 16
     - 4 per slice
     - record banks, single port, 64-bit words
   * - ``fakeregfile_64x64``
     - 8
     - top centre
     - 4 credit buffers, 4 scale buffers, one read and one write port, bit
       write mask

Both have only typical Liberty (218 ps clock to output) and no usable
simulation model in the kit. The project's models are in ``tb/models/``. The
register file model returns the inverse of the written bits when a read and a
write meet on one address in one cycle, which a design without the bypass
would pass on, so the bench sees any missing bypass.

A1 revision
-----------

A1 is a metal-only respin of A0 with two changes. Everything else in this
document holds for both revisions.

A stale sample, whose epoch number is more than one after that of the
previous sample of its pair, reports a zero gradient on ``grd_value`` and in
its credit buffer byte. A0 reports the gradient taken against the stale
epoch-start value. The record update and ``STALE_COUNT`` are the same in both
revisions, and a sample in the same epoch as the previous one or in the next
reports the gradient as before.

Bit 8 of ``STATUS`` sets when an incoming beat of kind 0, 1 or 2 carries
``OWN_DEVICE`` in its device field. Configuration beats (kind 3) never set it.
The device field is compared on every such beat, during init too, and on word
beats that are dropped. A core reset clears it, and a ToD reset leaves it as it is.
Because ``OWN_DEVICE`` is 0 after a core reset, a beat from device 0 sets the
bit until software writes ``OWN_DEVICE``, so software should read ``STATUS``
once after that write.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome for bit 8
   * - own-ID beat at the pins in cycle B, ``STATUS`` read at the pins in
       cycle I
     - the read returns 1 for B ≤ I. For B = I+1 the beat sets the bit
       in the cycle of the clear, the read returns the value before it, and
       the bit stays set for the next read. For B > I+1 the bit sets after
       the clear
   * - ``OWN_DEVICE`` write at the pins in cycle I
     - beats from cycle I+2 on are compared with the new value, a beat in
       cycle I+1 with the old one
   * - beat in cycle 1 or 2 after ``core_rst_n`` rises (``scan_mode`` low)
     - not seen, because the synchronized reset still holds the incoming
       register. From cycle 3 on a beat from device 0 sets the bit
