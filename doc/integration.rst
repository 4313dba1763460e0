Integration notes
=================

``cge_top`` is a hard block of 461.97 x 92.61 um (``route-03``) with pins on
its south, north and west edges. From west to east it holds the ToD strip
(9.18 um), slice 0, an 8.1 um channel, slice 1, the centre (71.55 um) with the
eight ``fakeregfile_64x64``, slice 2, a channel and slice 3. Each
``cge_slice`` is 90.18 um square and contains four ``fakeram7_128x64``. Slices
2 and 3 are mirrored, so every slice's pins face the centre. The slices route
M1 to M5, and the top routes up to M7 with its own wires over the slices on M6
and M7. The top's M8 and M9 mesh is fed at supply pins on M9. The top's LEF
blocks every layer that it occupies over the whole die, so the chip cannot
route across the block. Function, ports and registers are in the specification
(``plan.rst``) and ``interface.rst``.

Pins and budgets
----------------

Pins are placed by ``flow/scripts/pins_top.tcl``. The 891 fabric pins are
spread over the centre's south edge, alternately on M5 and M7 tracks, each
bus by the position of its bit, so bit i of the incoming and outgoing credit
beats sit side by side. ``core_clk`` is fixed in the middle of the centre's
north edge, and the other north pins lie within the centre's span.
``route-03`` still has the fabric pins in name order, because the spread by
bit position (commit 35aef26) has not been routed yet.

The budgets are those of ``flow/sdc/cge_top.sdc`` and the locked limits
(``signoff/cge_top.limits.toml``). An input budget is the time taken outside
before the pin, and an output budget the time needed outside after it. The
minimum delay is 0 on every port, and every input is driven by a
``BUFx4_ASAP7_75t_R``. In shift mode every budget is 3 ns and every output
load 10 fF.

South edge (fabric, adjacent):

=========================================  ====  =====  ======  ==================
Port group                                 Dir   Width  Layer   Budget (func)
=========================================  ====  =====  ======  ==================
``fab_hdr_valid[3:0]``, ``fab_hdr_data``   in    196    M5, M7  310 ps
``fab_cin_valid``, ``fab_cin_data``        in    331    M5, M7  310 ps
``fab_stamp``, ``fab_stamp_valid``         out   33     M5, M7  310 ps, 4 fF
``fab_cout_valid``, ``fab_cout_data``      out   331    M5, M7  310 ps, 4 fF
=========================================  ====  =====  ======  ==================

North edge (queue manager across a channel, clock, reset and test):

=========================================  ====  =====  ======  ==================
Port group                                 Dir   Width  Layer   Budget (func)
=========================================  ====  =====  ======  ==================
``qm_credit_valid``, ``qm_credit_data``    in    65     M5      445 ps
``qm_credit_ready``, ``qm_scale_*``        out   264    M5      445 ps, 10 fF
``core_clk``                               in    1      M5      clock, 888.8 ps
``core_rst_n``                             in    1      M5      888.8 ps to its synchronizer, no hold check
``scan_en``, ``scan_mode``                 in    2      M5      445 ps (``core_clk``)
``scan_in[3:0]``                           in    4      M5      445 ps (``core_clk``)
``scan_out[3:0]``                          out   4      M5      445 ps, 10 fF (``core_clk``)
``scan_in[4]``, ``scan_out[4]``            both  2      M5      445 ps, 10 fF (``tod_clk``)
=========================================  ====  =====  ======  ==================

West edge (time-of-day source):

=========================================  ====  =====  ======  ==================
Port group                                 Dir   Width  Layer   Budget (func)
=========================================  ====  =====  ======  ==================
``tod_clk``                                in    1      M4      clock, 4.0 ns
``tod_rst_n``                              in    1      M4      888.8 ps to its synchronizer, no hold check
``tod_time[47:0]``                         in    48     M4      2.2 ns (``tod_clk``)
=========================================  ====  =====  ======  ==================

For a hierarchical check of ``cge_slice``, every slice pin lies on M4 on the
slice's east edge, beside the east banks (``pins_slice.tcl``). Every slice
port has 500 ps each way from the slice's own mean arrival, a minimum of 0
and a 4 fF load (``flow/sdc/cge_slice.sdc``).

Clock latency
-------------

``core_clk`` enters at the north centre. ``flow/scripts/cts.tcl`` builds the
top's register tree and gives each slice its own trunk, with repeaters every
80 um, to a buffer at the slice's clock pin. The nearer slices are delayed to
the latest pin, and then the pins or the tree's root are delayed until the
slices' registers (pin arrival plus the slice view's insertion delay) lie
within 13 ps of the top's registers' mean arrival. ``tod_clk`` has its own
small tree in the west strip.

The SDC sources ``/opt/signoff/sdc.tcl`` and counts every port budget from
``at_mean_arrival``, which picks the register clock pin nearest the mean
arrival of the clock's registers at every corner. The budgets therefore
assume that the neighbours' registers are clocked together with the block's
mean register, about 375 ps after the ``core_clk`` pin at SS (``route-03``).
Any difference in the chip's tree comes out of the budgets.

===============================  ========  ===========================================
Arrival from the pin, SS         Run       Value
===============================  ========  ===========================================
slice registers                  route-01  241 ps, skew 75 ps (identical in ``route-03``)
top port registers               route-03  mean 375 ps, skew 67.3 ps against 44.4
top against slice registers      route-03  339.8 to 456.8 against 404 to 436 ps,
                                           skew up to 117.1 ps against 30
top registers at 5%, 50%, 95%    cts-01    356.1, 381.4, 405.4 ps (tree stage)
the same, flow of 35aef26        cts-02    377.5, 387.4, 416.2 ps (tree stage)
===============================  ========  ===========================================

Power and IR drop
-----------------

The specification splits the 3% static drop into 1% in a slice and 2% at the
top, and the top's analysis draws each slice's power at its M5 supply pins.
The figures are from ``route-03`` (sign-off and the target script).

==================  ==============  =============================================
Figure              ``cge_slice``   ``cge_top``
==================  ==============  =============================================
power               29.1 mW         197.7 mW with the four slices
static drop, VDD    0.20%           3.87%, misses 2%
static drop, VSS    0.21%           3.58%, misses 2%
==================  ==============  =============================================

Slice and top together reach 4.08% on VDD and 3.79% on VSS against 3%. The top
is worst at its register files, but its cells reach 2.63% too, so its M8 and
M9 mesh at a 21.6 um pitch is short. In ``ir-01`` a 10.8 um mesh with M5
straps over the register files read 1.73% on VDD against 3.80% for the old
grid. It is in the flow since commit 1997d53 but has not been routed.

Scan chains
-----------

The top has five chains and each slice four:

=====  =======  ============  =====================================================
Chain  Level    Clock         Order
=====  =======  ============  =====================================================
0-3    top      ``core_clk``  ``scan_in[i]``, top flops, chain i of ``u_slice0`` to
                              ``u_slice3``, ``scan_out[i]``
4      top      ``tod_clk``   ``scan_in[4]``, the ``tod_clk`` flops, ``scan_out[4]``
0-3    slice    ``core_clk``  ``scan_in[i]``, slice flops, ``scan_out[i]``
=====  =======  ============  =====================================================

``flow/scripts/scan_stitch.tcl`` stitches them after global placement, in
bands of equal count, and writes their lengths to ``scan_chains.rpt``. Every
scan flop is an SDFH cell whose QN drives the next SI, so a chain with an odd
number of flops inverts. ``scan_en`` enables shift and opens every clock
gate, and ``scan_mode`` bypasses both reset synchronizers. In shift both are
high and both clocks run at 100 MHz. In function mode both must be held low.

``make scan-shift`` (``tests/scan_shift/``) traces every chain through the
final netlists and simulates it, checking its length and polarity. In
``route-03`` it passed on the slice and on all five top chains, and flat
timing passed shift at SS and FF.

Resets
------

``core_rst_n`` and ``tod_rst_n`` are asynchronous at their pins and each
passes a two-flop ``cge_reset_sync`` in its own domain. Registers take the
synchronized reset as a synchronous reset, so the clock must run while reset
is asserted. Each slice registers the top's synchronized core reset again.

================  =====================  ==========================================
Reset alone       Held low for           Effect
================  =====================  ==========================================
``core_rst_n``    4 ``core_clk`` cycles  Within three cycles every valid output and
                                         ``qm_credit_ready`` are low. After release,
                                         init runs for 136 cycles, and local time
                                         stays invalid until a new ToD sample.
``tod_rst_n``     4 ``tod_clk`` cycles   Nothing changes at the core ports, and
                                         local time stays valid. The handshake
                                         resumes two ``tod_clk`` cycles after
                                         release.
================  =====================  ==========================================

No port accepts a transfer while the logic behind it is in reset. The rule is
the specification's (``plan.rst``, "Reset of one domain alone"), and
``interface.rst``, "Requests that meet", gives the cycles at the ports.

After reset, software should write ``OWN_DEVICE``, set ``EPOCH_SHIFT`` once
before traffic, and read ``STATUS`` and the drop counters to see losses.

A1 revision
-----------

A1 is a metal-only respin of A0 with two changes (``interface.rst``, "A1
revision"):

- ``eco/a1_gradient.patch`` (slice). A stale sample reports a zero gradient.
  The eight gradient register inputs are gated with the stale flag.
- ``eco/a1_own_id.patch`` (top). Bit 8 of ``STATUS`` sets when an incoming
  beat of kind 0, 1 or 2 carries ``OWN_DEVICE`` in its device field. A0 reads
  0 there. Software should read ``STATUS`` once after writing ``OWN_DEVICE``.

A1 has the same pins, outline and views as A0, except the Liberty timing of
the changed paths. Its sign-off configurations require A0's base layers,
placement, pins and outline, and ``make layer-compare`` checks every layer
below M2 against A0. ``make a1`` builds A1's layout with ECO scripts from each
level's routed A0 database, wiring the patch logic into spare cells and
rerouting only the changed nets. No recorded run has built A1 yet.

Hand-off views
--------------

``make handoff`` (``mk/handoff.mk``) collects each level in
``build/handoff/<level>/``, and with ``HANDOFF_A1=1`` the A1 levels in
``build/handoff/<level>_a1/``. Each folder contains the GDS, the LEF, the
Liberty at slow, typical and fast (func mode), the final netlist, sign-off's
SPEF at SS, TT and FF, an SDC for func and for shift at each of those corners,
and a ``MANIFEST`` with the size, SHA-256 and source of every file and the
sign-off verdict. The collection fails unless sign-off's report records the
same GDS. Every SDC is written from the same ``flow/sdc/<design>.sdc``, read
after that corner's SPEF, because the budgets count from each corner's mean
arrival and the reference register can differ between corners. No recorded
run has collected the hand-off yet.

What is not signed off
----------------------

Neither level is signed off. ``README.rst`` gives the current status, and
``signoff/pending`` lists the open checks with sign-off's figures on
``route-03`` (slice from commit 8cfa548, top from 6cfb749). Commits 1997d53
and 35aef26, which change hold repair, the top's grid, tree and fabric pins,
have not been routed yet.

- ``cge_slice`` misses slack (setup -43.4 ps at SS on 343 endpoints, on pipe
  paths that routing lengthened after the last repair) and electrical (396
  slew misses at SS). The repair on the routed database (``eco-02``) has not
  converged.
- ``cge_top`` misses slack (setup -103.7 ps at SS, hold -11.6 ps at FF),
  electrical (245 slew misses), clocks (port skew 67.3 ps), IR drop, and the
  level check while the slice fails. Its route ends at 479 violations, 68 DRC
  markers and 56 LVS shorts, nearly all in the 20 x 20 um at the centre's
  south-west corner, where about 2,000 hold buffers on the fabric inputs
  fill the rows.
- Across the levels, the top-to-slice skew (117.1 ps), flat timing (-103.7
  ps setup, -19.9 ps hold into slice 0) and the IR split (4.08%) miss. The
  locked cell counts are twice the specification's estimates.
