Firethorn-CGE implementation plan
=================================

The congestion engine measures fabric transit delay per source device and local
port group, turns it into an 8-bit congestion gradient, and exchanges gradients
with the other chips of the chassis on the credit streams. A chassis holds up
to 64 chips, and each chip has one engine. We build it in ASAP7 at 1.125 GHz as
one top level (``cge_top``) around four copies of one hardened partition
(``cge_slice``), with 24 SRAM macros and about 103,000 placed cells.

This document is the specification of the engine. What is seen at the ports
and registers, cycle by cycle where it matters, is in ``interface.rst``. The
design review's findings and the cases that followed are in
``design_review.rst``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - What it is
   * - ``cge_slice``
     - hardened partition, routed M1 to M5, instances ``u_slice0`` to ``u_slice3``
   * - ``cge_top``
     - top level, routed to M7, holds the eight 64x64 buffers and all pins
   * - ``cge_slice_a1``, ``cge_top_a1``
     - sign-off configurations of the A1 revision, on the same limits
   * - ``core_clk``
     - core clock, 888.8 ps (1.125 GHz), both levels
   * - ``tod_clk``
     - time clock, 4.0 ns, asynchronous to ``core_clk``, top only
   * - ``func``
     - functional mode, ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - scan shift, both clocks at 10 ns, ``scan_en`` = 1, ``scan_mode`` = 1

Resets are ``core_rst_n`` and ``tod_rst_n``. Each is asynchronous at its pin and
passes a two-flop synchronizer (``cge_reset_sync``) in its own domain. Every
register sees the synchronized reset as a synchronous reset, because no ASAP7
scan flop has an asynchronous reset. Registers that only carry data have no
reset. ``scan_mode`` bypasses the reset synchronizers so that the tester
controls reset directly. Clock gates are ICG cells behind ``cge_clock_gate``.
Their test enable is ``scan_en``, so every gate is open during shift, and their
enable is forced high while the synchronized reset is asserted, so that every
register with a reset takes it.

Data flow
---------

A header tap is a 48-bit lane (reserved 47:43, ignored, source device 42:37,
port group 36:32, stamp 31:0). Four lanes can arrive in one cycle. The top
registers them, steers each lane by port group bits 4:3 to its slice, and
passes the lane on with the local time of the tap cycle. The slice computes the
transit delay, updates a 64-bit record for the (source, group) pair in one of
four record banks, and emits a gradient. The top writes the gradient into a
credit buffer word addressed by the source device. Words are sent back to their
source device on the outgoing stream, merged into the queue manager's credits
or alone in idle slots. Incoming words from other chips update the scale table,
and the new scales go to the queue manager.

Pipeline of one sample without contention, cycle 0 being the cycle in which
the header is at the pins:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - header at the pins, tap register loads at the end of the cycle
   * - 1
     - steering register (top)
   * - 2
     - slice input register, after the long wire
   * - 3
     - delay, range check, write into the bank queue
   * - 4
     - dispatch
   * - 5
     - bank read
   * - 6
     - read data register, forwarding select
   * - 7
     - filter step, minimum, epoch, count, stale flag, new record register
   * - 8
     - bank write, gradient numerator and normalised minimum
   * - 9
     - reciprocal of the minimum
   * - 10, 11
     - multiply in two stages, round and saturate
   * - 12
     - gradient output register (slice)
   * - 13
     - receive register (top), after the long wire
   * - 14
     - credit buffer write

The gradient is written into its credit buffer in cycle 14, the fifteenth cycle
counted from the tap, against the limit of 16.

Delay and range
---------------

The delay of a lane is the value of ``fab_stamp`` in the cycle in which the
header is at the pins, minus the lane's stamp, taken modulo 2^32 as a signed
32-bit number. A lane is dropped and counted in the slice's ``RANGE_DROPS``
when its delay is negative or above ``MAX_DELAY`` (16 bits, so every accepted
delay fits in 16 bits). Stamps that cross the 2^32 wrap are handled by the
modulo arithmetic.

A lane is dropped at the top and counted in ``TAP_DROPS`` when, in its cycle at
the pins, local time is invalid (``fab_stamp_valid`` low) or init is running.

Record banks and dispatch
-------------------------

A slice owns eight port groups (group bits 2:0 within the slice). A pair
(source, group) lives in bank ``source[1:0]`` at row ``{group, source[5:2]}``,
so 4 banks of 128 rows hold the slice's 512 pairs. Each bank is one
``fakeram7_128x64``, a single-port memory, with its own read-modify-write pipe.

Each bank has an 8-entry queue. In stage 3 the accepted lanes of a cycle are
written into their banks' queues in lane order, up to four into one queue in a
cycle. A queue accepts as many samples in a cycle as it has free entries at the
start of that cycle, and the rest are dropped and counted in ``QUEUE_DROPS``.

Dispatch sends at most one sample per cycle, because the four pipes share one
gradient unit. It takes the oldest queue head whose bank is free. A head is
older when it entered its queue in an earlier cycle, or in the same cycle from
a lower lane. A sample dispatched in cycle d reads its bank in d+1 and writes it
in d+4, and a bank can't read in a cycle in which it writes, so a bank is free
in cycle d unless it had a dispatch in d-3. One bank therefore sustains one
sample every two cycles, and the four banks together one sample per cycle on
spread traffic. A pair never changes bank, so the samples of one pair are
processed in their tap order.

A sample dispatched one or two cycles after a sample of the same pair reads a
record that is not yet written. It takes the newer record from its pipe's
new-record register (one cycle behind) or write register (two cycles behind)
and finishes the filter step in one cycle. Three cycles behind can't happen,
and from four cycles on the bank holds the newer record. Every sample therefore
sees exactly the record left by the previous sample of its pair.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:44
     - ``filtered``
     - filtered delay, unsigned 16.4 fixed point (ns)
   * - 43:28
     - ``start``
     - epoch-start value, integer ns
   * - 27:12
     - ``minimum``
     - minimum delay, integer ns
   * - 11:8
     - ``tag``
     - epoch of the pair's last sample, 4 bits
   * - 7:0
     - ``count``
     - number of samples, saturating at 255; 0 marks an empty record

Init writes every row with zero.

Epochs and the stale rule
-------------------------

The epoch of a sample is the 4-bit field ``local_time[s+3:s]`` of the local time
in its tap cycle, where s is ``EPOCH_SHIFT`` (8 to 28, reset 16, so an epoch is
65,536 ns after reset). Its epoch number is ``local_time >> s`` without wrap.

A sample is stale when its epoch number is more than one after the epoch
number of the previous sample of its pair. A stale sample is counted in the
slice's ``STALE_COUNT`` and carries a stale flag to the gradient register. In
A0 the flag does not change the sample's own gradient. In A1 a stale sample
reports a zero gradient.

The 4-bit tag wraps after 16 epochs, so each row also has two flops, one for
each half of the tag range (tag bit 3). A sample sets the flop of its own
epoch's half when it writes its row. When the slice's epoch input enters a
half, every row's flop of that half is cleared. A row with neither flop set was
last written before the previous half began, at least nine epochs ago, so the
sample is stale. With either flop set the true distance is below 16 epochs, and
the 4-bit difference ``(epoch - tag) mod 16`` is exact. This costs 1,024 flops
per slice and no bank or dispatch cycle, which is why it replaced a scrub
engine that rewrote old tags through the pipe (``design_review.rst``, case S1).
A sample that takes a forwarded record is never stale, since its pair was
written one or two cycles earlier.

The rule is exact while local time advances by at most one epoch between two
cycles. Local time never runs backwards (see Time base). Changing
``EPOCH_SHIFT`` while traffic flows can misjudge pairs that were idle at the
time, and software must avoid it.

Filter and record update
------------------------

For a sample with delay x (16 bits) and epoch e, the record as read or
forwarded (F, S, M, T, C) becomes (F', S', M', T', C'):

- Empty record (C = 0): F' = x << 4, S' = x, M' = x, T' = e, C' = 1.
- Otherwise, with k = ``FILTER_SHIFT`` (0 to 7):

  - F' = F - (F >> k) + ((x << 4) >> k), all unsigned, which stays within 20
    bits. It is built as one carry-save row and one fast prefix adder.
  - M' = min(M, x).
  - S' = S when the epoch number is unchanged (e equals T and the sample is
    not stale), else S' = F >> 4, the integer part of the filtered delay at
    the epoch change. A pair idle for exactly 16 epochs has e equal to T but
    is stale, so it takes F >> 4.
  - T' = e, C' = min(C + 1, 255).

Gradient
--------

The gradient is the relative change of the filtered delay since the start of
the epoch, in units of 1/64 of the minimum delay, taken against the
epoch-start value as read (before the update):

- d = (F' >> 4) - S, a signed 17-bit number.
- m = max(M', 1), so that a minimum of 0 is never a divisor.
- e = floor(log2(m)), from 0 to 15.
- h = (m << (15 - e)) >> 8, the top 8 bits of the normalised minimum (128 to
  255).
- r = floor(65535 / h), a 9-bit reciprocal (257 to 511).
- p = d * r, signed.
- g = (p + 2^(e+2)) >> (e+3), an arithmetic shift (round half up), saturated to
  -128 to 127.

This gives g close to 64 d / m. The gradient is forced to 0 when the record
was empty or when C' is below ``MIN_COUNT`` (reset 2), so that a new pair
reports nothing until its filter has two samples. Every dispatched sample
produces one gradient, which the top writes as byte ``group`` of word
``source`` in credit buffer k for slice k. Each write sets the word's pending
bit.

The two multiplies of the engine (this one and the scale lanes' 8x8) take two
registered stages each, because an 8x8 multiply alone is about 800 ps at SS.

Time base
---------

ToD capture and the handshake sit in the west strip in the ``tod_clk`` domain.
``tod_time`` is registered at its pins. A held register loads the registered
time and raises ``req`` when ``req`` and the synchronized ``ack`` are both low.
The held data has no reset and changes only then. ``req`` falls when the
synchronized ``ack`` is high. ``req`` and ``ack`` each cross through a
two-flop synchronizer.

The core side keeps a 48-bit local time in ns. It advances by 1 on eight of
every nine cycles, which is 1 ns per ns at 1.125 GHz. When the synchronized
``req`` rises, the core takes the held sample t, raises ``ack``, and lowers it
again once ``req`` has fallen. The target local time is t + 12 ns, which covers
the capture and synchronizer latency. If the target is ahead of local time,
local time jumps to it. If it is behind, local time skips its next advance, so
that local time never runs backwards and slews back by at most 1 ns a sample.
Both times wrap at 2^48 ns, so ahead and behind are judged by the sign of
the 48-bit difference between the target and local time. The low 32 bits
drive ``fab_stamp``.

After a core reset local time is invalid. The handshake that was in flight is
completed but its sample is discarded. More exactly, the first handshake that
the core sees after reset is acknowledged without loading, and local time is
loaded (without the skip rule) from the next. Until then ``fab_stamp_valid``
is low and taps are dropped and counted. When both resets were low together
and ``tod_rst_n`` fell at least 16 ns before the core's release, the ToD reset
has taken ``req`` low, and the handshake discarded is the first one after the
ToD release. Samples are then at least six ``tod_clk`` cycles apart, so
``fab_stamp_valid`` rises no sooner than 28 ns after ``tod_rst_n`` rises.
Where the ToD reset was over before the core reset began, no bound is given.
A ToD reset alone leaves local time valid and
running. The handshake restarts when ``tod_rst_n`` is released.

Credit buffers and the outgoing stream
--------------------------------------

Four ``fakeregfile_64x64`` hold the credit words. The address is the source
device, buffer k holds the bytes of slice k's eight groups, and a gradient is
written with a byte mask. A 64-bit pending map has one bit per word. A write
sets the bit, a read for sending clears it, and a set in the same cycle as the
clear wins.

A credit from the queue manager for destination d (credit bits 63:58) carries
d's word if it is pending or written in the cycle of the credit's read. It
leaves as a kind 2 beat (credit and word) or, when it carries no word, as a
kind 0 beat (credit only). A cycle in which no credit was accepted is an idle
slot. In an idle slot a held configuration response goes first. Otherwise the
next pending word in cyclic order is sent alone (kind 1), starting after the
last word that an idle slot sent. An idle slot sends only words pending at the
start of its cycle. After a core reset the search starts at word 0. This is the
rule of the buffered fat tree switch's cyclic service, where service resumes
from the first request that was blocked in the previous slot (The Buffered Fat
Tree Switch for ATM Networks, chapter 3, section 3.3). Merged sends clear the
pending bit but never move the pointer, so every pending word leaves within 64
idle slots that carry no response.

A read and a gradient write of the same word in the same cycle are bypassed:
the written bytes are taken from the registered write data, because the macro
does not define read data on such a collision. The pending bit stays set, so
the word is sent again later with the same content.

``qm_credit_ready`` comes from a register. It is low during reset and init.
While it is high, a configuration response that has waited two cycles takes
it low for one cycle, so that a saturating queue manager can't starve
responses. The slot after the low cycle is idle. Four responses can be
held, because four requests can be outstanding and each is ready a fixed eight
cycles after its request.

Beats
-----

The outgoing and incoming streams carry 330-bit beats.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 329:328
     - kind: 0 credit, 1 word, 2 credit and word, 3 configuration
   * - 327:322
     - device: the destination when sent, the sender when received (the
       fabric rewrites it)
   * - 321
     - reserved, sent as 0
   * - 320
     - response (configuration beats only)
   * - 319:256
     - credit (kinds 0 and 2) or configuration field (kind 3)
   * - 255:0
     - word: byte i (bits 8i+7:8i) is the gradient or scale of port group i

Fields that a kind does not use are sent as zero.

Scale table
-----------

Four more ``fakeregfile_64x64`` hold 32 lanes of 8-bit scale for each sender
device (buffer k holds lanes 8k to 8k+7). An incoming beat of kind 1 or 2 from
sender s reads word s, updates it in ``SCALE_LANES`` lane units over
32/``SCALE_LANES`` cycles, writes it back whole, and sends it to the queue
manager with ``qm_scale_device`` = s. Lane i takes the signed gradient g =
byte i of the beat:

- p = g * ``SCALE_GAIN`` (8-bit unsigned), a signed 17-bit product.
- Target t = ``SCALE_BASE`` - (p >> 4) (arithmetic shift), saturated to 0 to
  255.
- lo = max(t - ``SCALE_BAND``, 0), hi = min(t + ``SCALE_BAND``, 255).
- The new scale is the old scale clamped into [lo, hi].

The update moves the scale toward the target and stops at the edge of the band.
Applying it twice with the same gradient gives the same scale, so a word that
is resent because another of its bytes changed leaves the other lanes as they
are. With ``SCALE_BAND`` = 0 the scale is the target. Scales reset to 128 at
init.

The credit that a kind 2 beat carries is not the engine's and is ignored.
Word beats closer than four cycles to the previous accepted word beat are
dropped and counted. The word in flight is forwarded to a following beat for
the same sender, so a beat four cycles behind sees the earlier update.

Configuration
-------------

A configuration request is a kind 3 beat with bit 320 low. It reaches a top
register, or a slice's registers over the ``cfg_`` bus, and is answered with a
kind 3 beat with bit 320 high to the requester's device, carrying this chip's
own device ID from ``OWN_DEVICE``. An engine never executes a beat with bit 320
high. It drops it and counts it in ``RESPONSE_DROPS``, or in ``BEAT_DROPS``
during init. Field layouts and the register map are in ``interface.rst``.

Init
----

After a core reset every bank row, credit word and scale word is written with
its reset value. Init takes 136 cycles from the release of the synchronized
reset at the top, which covers the slices' 128 rows and the extra register on
their reset input. Until init ends ``qm_credit_ready`` is low, taps are dropped
and counted in ``TAP_DROPS``, and incoming beats other than kind 0 are dropped
and counted in ``BEAT_DROPS``.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - every core register to its reset value, pending map clear, outputs
       ``fab_cout_valid``, ``qm_scale_valid``, ``qm_credit_ready`` and
       ``fab_stamp_valid`` low. After release init runs again and local time
       stays invalid until a new ToD sample is loaded. The ToD side keeps its
       held sample and completes the handshake, and that sample is discarded.
   * - ``tod_rst_n`` alone
     - ``req`` low. The core side sees ``req`` fall and drops ``ack``. Local
       time stays valid and running, and is corrected again once a sample
       arrives after release.

No port accepts a transfer while the logic behind it is in reset.

Floorplan
---------

The slices stand in a row, full height, with the top's centre region between
slices 1 and 2. Slices 0 and 1 are placed R0 and slices 2 and 3 mirrored (MY),
so that every slice's pins face the centre. From west to east: the west strip
(ToD capture and handshake, at most 10 um), slice 0, slice 1, the centre,
slice 2, slice 3, with channels of at most 10 um between them.

- Slice: banks in the four corners, pins facing inward, each pipe in front of
  its bank. Bank queues, dispatch and gradient unit lie between the pipes near
  the pin edge. The core is sized for 54% utilization (standard cells of the
  synthesized netlist over the core less macros and halos).
- Centre: tap, stamp and stream registers along the south pins, queue manager
  registers and configuration along the north. Credit buffers toward the
  south, scale buffers toward the north, pins toward their logic. The scale
  lanes spread over both halves, so that neither half starts above about 60%.
  The centre was sized for 53% at RTL freeze, because the south half
  carries more of the registers than the north, and keeps that width. The
  current top fills it to 54.2% at floorplan (``runs/route-16.rst``).
- Top signals run over the slices on M6 (east-west) and M7. Slices 0 and 3 are
  about 110 um from the centre, which one cycle covers with repeaters in the
  channels.

The die outline follows from the measured areas and is fixed at RTL freeze.
The sizes of runs ``place-02`` and ``place-03`` are derived so:

.. list-table::
   :header-rows: 1

   * - Region
     - Derivation
     - Size
   * - slice core
     - 3,218.5 um2 of cells at 54% is 5,960 um2 of rows, plus 1,767 um2 for
       the four banks (16.72 x 21.6 um) and their 2 um halos
     - 88.02 x 88.02 um (die 90.18 um square)
   * - centre
     - 2,073.4 um2 of cells at 53%, plus room for the port buffers, over the
       core height of 90.45 um. At 55% the south half started at 62%
       (``runs/place-03.rst``)
     - 71.55 um wide
   * - west strip, channels
     - ToD capture and handshake, repeaters
     - 9.18 um, 8.1 um
   * - die
     - strip, four slices with halos and channels, centre
     - 461.97 x 92.61 um (4.99:1)

Clock and power
---------------

``core_clk`` enters at the north centre. A trunk runs east and west in the
channels to the four slice clock pins, with the near slices delayed to match
the far ones, and the centre's tree is balanced to each slice's internal
insertion delay. ``tod_clk`` has a small tree in the west strip.

The tree builder gives macros a tree of their own and would clock the
memories well ahead of the registers around them, which costs hold buffers on
every memory input. The memories' clock pins are therefore taken off the net
while the tree is built and then joined to the nearest leaf of the register
tree, never behind a clock gate. The slices stay on the tree as macros, and
their timing views give the builder each slice's internal insertion delay to
balance against. Clock buffers are LVT ``BUFx4`` to ``BUFx12f``, estimated
with M5 wire.

Each slice has M1 and M2 rails and M4 and M5 straps, joining its banks' M4
supply pins, with supply pins on M5. The top adds M6 and M7 straps and an M8
and M9 mesh, fed at its pins on the top layer. The 3% static drop is split into
1% in a slice and 2% at the top. The top's analysis includes each slice's full
measured power, drawn at its M5 supply pins, so that the two shares add up
(``design_review.rst``, case S3). Macro power is 2.0 mW per
``fakeram7_128x64`` and 2.5 mW per ``fakeregfile_64x64``.

Timing budget
-------------

At 888.8 ps with 25 ps of setup uncertainty, 5% OCV on cells and wires, and
about 67 ps of clock to output and setup for a scan flop at SS, about 730 ps
remain for logic and wire. Paths from the memories have less, because their
typical-only views are derated by 10%. A bank read (240 ps derated) goes
straight into a register. The forwarded filter step is a 2:1 select, a
carry-save row and one 20-bit prefix adder, near 550 ps. An 8x8 multiply is
about 800 ps at SS, so every multiply has two stages. Ports get 310 ps (south)
and 445 ps (north), so every port has a register within a few microns. The
slice's ports get 500 ps each way: the top's register clock to output (about
80 ps derated) and up to 110 um of wire with three repeaters (about 170 ps)
leave the top about 250 ps for placement and skew between the levels, and the
slice keeps 363.8 ps for its port buffer and register. The
ToD input has 2.2 ns of its 4 ns. Long top wires get their own cycle. Crossings
of ``tod_clk`` and ``core_clk`` are bounded by one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check.

Spares and the A1 revision
--------------------------

Spare groups (NAND2, NOR2, INV, AOI22, OAI22, XOR2, BUF, TIEHI, TIELO and one
scan flop) are placed after global placement, at least 3% of the instances of
each level, on a grid that puts every point of the level's placeable area
within 20 um of a group. Their inputs are tied, and the spare flop's clock pin
is tied low through the group's TIELO, so that no gate input floats in silicon
(``design_review.rst``, case S5). A1 disconnects that tie from the flop that it
uses and connects the flop to an existing clock leaf.

Change 1 gates the eight gradient register inputs with the stale flag, about
ten gates beside the gradient register of the slice. Change 2 compares the
incoming device field with ``OWN_DEVICE``, sets the spare flop, and drives bit
8 of ``STATUS``. Both nets exist in the A0 netlist: the stale flag at the
gradient register and the own-device register.
