Integration notes
=================

``cge_top`` is delivered to the chip as one hard block. It holds four copies
of the hard block ``cge_slice`` in a row, the eight ``fakeregfile_64x64``
buffers in the centre between slices 1 and 2, and the time-of-day capture in
a strip at the west end. Slices 0 and 1 are placed as drawn and slices 2 and
3 mirrored about the y axis, so that every slice's pins face the centre. The
chip sees only the top's pins, clocks and supplies. The slice's own figures
are given for a hierarchical check of the top. Ports, registers and cycle
relations are in the Interface document, and the requirements in the
specification.

Every figure below stands in a table with the run that made it. The
outline, regions and pins are from ``route-07``, ``make -j2 signoff
NUM_CORES=8`` from an empty build at commit 23adcc5. The pin scripts are
unchanged since, and ``route-17`` has the same die, core and centre width
(its sign-off and ``make targets`` read 461.97 x 92.61 um and 8.1 um
channels). Timing and clock figures are from ``route-17`` (d039e4c), the
current design, where a row names it; other rows name their run. The
slice's layout in ``route-17`` is that of ``route-16`` (f65cbe4). All are read
from sign-off's reports, the flow's outputs and the project's own checks.
Constraints are quoted from the SDC and marked as such, since no run makes
them.

Outline and layers
------------------

The slice routes its signals on M2 to M5, and its grid uses M1 and M2 rails,
an M4 ring and M5 straps. The top routes on M2 to M7, crossing the slices on
M6 and M7, and adds M6 and M7 straps and an M8 and M9 mesh. The slice's LEF
blocks every layer it uses over its whole die, so the top can cross it only
on M6 and M7. The top's LEF is written by ``flow/scripts/abstract_top.tcl``
in the same way, blocking every layer that the top occupies over its whole
die. With the M8 and M9 mesh that is every metal, so the chip cannot route
across the block and must reach its pins from outside the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_top``
     - ``cge_slice``
     - Run
   * - die
     - 461.97 x 92.61 um
     - 90.18 x 90.18 um
     - ``route-07``
   * - core
     - 459.81 x 90.45 um
     - 88.02 x 88.02 um
     - ``route-07``
   * - highest signal layer routed
     - M7
     - M5
     - ``route-07``
   * - LEF obstructions
     - M1 to M9 and the threshold-voltage layers, whole die
     - M1 to M5 and the threshold-voltage layers, whole die
     - ``route-07``

.. list-table::
   :header-rows: 1

   * - Region of the top
     - x from (um)
     - x to (um)
     - Run
   * - west strip
     - 0
     - 10.26
     - ``route-07``
   * - ``u_slice0``, as drawn (N)
     - 10.26
     - 100.44
     - ``route-07``
   * - ``u_slice1``, as drawn (N)
     - 108.54
     - 198.72
     - ``route-07``
   * - centre, with the register files
     - 198.72
     - 272.43
     - ``route-07``
   * - ``u_slice2``, mirrored (FN)
     - 272.43
     - 362.61
     - ``route-07``
   * - ``u_slice3``, mirrored (FN)
     - 370.71
     - 460.89
     - ``route-07``
   * - every slice, y from and to, halo
     - 1.104
     - 91.284, halo 1.08 um
     - ``route-07``

Pins and budgets
----------------

Pins are placed by ``flow/scripts/pins_top.tcl``. The fabric pins are spread
evenly over the centre's south edge, alternately on M5 and M7 tracks, with
each bus ordered by bit position, so that bit i of the incoming and outgoing
credit beats sit side by side. The queue manager, clock, reset and scan pins
lie on M5 over the centre's north edge, with ``core_clk`` fixed at its
middle. The time-of-day pins lie on M4 at the south end of the west edge.
The east edge has no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Layers
     - Span (um)
     - Closest pins (um)
     - Run
   * - south
     - 891
     - M5 and M7, alternately
     - x 199.740 to 271.452
     - 0.028 between layers, 0.144 on M5, 0.128 on M7
     - ``route-07``
   * - north
     - 343
     - M5
     - x 198.732 to 272.412
     - 0.048
     - ``route-07``
   * - west
     - 50
     - M4
     - y 1.164 to 13.740
     - 0.048
     - ``route-07``

``flow/sdc/cge_top.sdc`` gives every port a maximum delay equal to its budget
and a minimum delay of 0. An input budget is the time taken outside before
the pin, and an output budget the time needed outside after it. Budgets
count from the register clock pin nearest the mean clock arrival of the
clock's registers at that corner (``at_mean_arrival`` in sign-off's SDC
helpers, which adds a ``-reference_pin``), not from the clock pin. Every
input is driven by a ``BUFx4_ASAP7_75t_R``. The tables give function mode,
and "Scan" gives shift mode.

South edge, fabric:

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - Pins
     - Budget (SDC)
     - Load (SDC)
     - Clock
   * - ``fab_hdr_valid[3:0]``, ``fab_hdr_data[191:0]``
     - in
     - 196
     - 310 ps
     -
     - ``core_clk``
   * - ``fab_cin_valid``, ``fab_cin_data[329:0]``
     - in
     - 331
     - 310 ps
     -
     - ``core_clk``
   * - ``fab_stamp[31:0]``, ``fab_stamp_valid``
     - out
     - 33
     - 310 ps
     - 4 fF
     - ``core_clk``
   * - ``fab_cout_valid``, ``fab_cout_data[329:0]``
     - out
     - 331
     - 310 ps
     - 4 fF
     - ``core_clk``

North edge, queue manager, clock, reset and test:

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - Pins
     - Budget (SDC)
     - Load (SDC)
     - Clock
   * - ``qm_credit_valid``, ``qm_credit_data[63:0]``
     - in
     - 65
     - 445 ps
     -
     - ``core_clk``
   * - ``qm_credit_ready``, ``qm_scale_valid``, ``qm_scale_device[5:0]``,
       ``qm_scale_data[255:0]``
     - out
     - 264
     - 445 ps
     - 10 fF
     - ``core_clk``
   * - ``core_clk``
     - in
     - 1
     - clock, 888.8 ps, pin at x 235.596 um
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - 888.8 ps maximum delay, no hold check
     -
     - none
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - in
     - 6
     - 445 ps
     -
     - ``core_clk``
   * - ``scan_out[3:0]``
     - out
     - 4
     - 445 ps
     - 10 fF
     - ``core_clk``
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - 2
     - 445 ps
     - 10 fF
     - ``tod_clk``

West edge, time of day:

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - Pins
     - Budget (SDC)
     - Load (SDC)
     - Clock
   * - ``tod_clk``
     - in
     - 1
     - clock, 4.0 ns
     -
     -
   * - ``tod_rst_n``
     - in
     - 1
     - 888.8 ps maximum delay, no hold check
     -
     - none
   * - ``tod_time[47:0]``
     - in
     - 48
     - 2.2 ns
     -
     - ``tod_clk``

The register that each budget counts from, as sign-off's SDC reading chose
it:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk``, top
     - ``u_scale.qm_scale_data[227]$_DFF_P_/CLK``
     - ``u_outgoing.pending_q[44]$_SDFF_PN0_/CLK``
     - ``u_time.local_q[41]$_SDFFE_PN0P_/CLK``
     - ``route-07``
   * - ``tod_clk``, top
     - ``u_time.u_tod.time_q[1]$_DFF_P_/CLK``
     - ``u_time.u_tod.time_q[1]$_DFF_P_/CLK``
     - ``u_time.u_tod.time_q[1]$_DFF_P_/CLK``
     - ``route-07``
   * - ``core_clk``, slice
     - ``g_pipe[0].u_pipe.data_row_q[1]$_DFF_P_/CLK``
     - ``g_pipe[2].u_pipe.u_flags.half_flags_q[204]$_DFFE_PP_/CLK``
     - ``g_pipe[1].u_pipe.u_flags.half_flags_q[143]$_DFFE_PP_/CLK``
     - ``route-07``

For a hierarchical check, every slice port lies on M4 on the slice's east
edge, in the span left free by the east banks (``pins_slice.tcl``). Every
slice port has the same budget in ``flow/sdc/cge_slice.sdc``, counted from
the slice's own reference register above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - budget of every slice port, each way, and minimum
     - 500 ps, 0
     - SDC
   * - load on every slice output
     - 4 fF
     - SDC
   * - slice signal pins, layer
     - 309, M4
     - ``route-07``
   * - span on the east edge
     - y 24.780 to 65.388 um
     - ``route-07``
   * - closest pins
     - 0.096 um
     - ``route-07``

Slice pin budgets
~~~~~~~~~~~~~~~~~

Each pin group of the slice has one budget that both levels read
(``flow/sdc/cge_slice_budgets.tcl``, from cb3d414): the slice's views carry
it as ``max_transition`` on its inputs and ``max_capacitance`` on its
outputs, which the top must deliver within, and the slice's SDC loads each
output with it. From eaecfa8 each input but ``core_clk`` is driven by
sign-off's BUFx4 through the port load that gives the input's budget at SS
(read off the cell's table, with the timer's late derate of 1.05 on the
slew): 72.5 fF for 280 ps, 56.5 fF for 220 ps, 37.8 fF for 150 ps and
18.9 fF for 80 ps. On the routed slice of cb3d414 the timer then read 290.0 ps at
``smp_data[0]`` (its own 2.8 fF on top of the load), 152.1 ps at
``core_rst_n``, 81.7 ps at ``scan_en`` and 222.5 ps at ``scan_mode``, so the
slice is timed at a little more than its budgets. The driver's delay into
that load (133 ps at ``smp_data[0]``) comes out of the slice's share of the
input paths, which is pessimistic by part of the top's wire. ``core_clk``
takes no load: the slice's own clock input (12.3 fF) gives about 56 ps with
the driver alone, over its 30 ps budget. The figures came from the rebuilt
release 1.0 top's extraction at SS (``budget-01``): a quarter over the worst
that the top gave each group, capped at 280 ps and 30 fF where the top's
long wires over slices 1 and 2 made more.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - Worst in release 1.0's context, SS
     - Run
   * - ``core_clk``
     - 30 ps
     - 19.7 ps
     - ``budget-01``
   * - ``core_rst_n``
     - 150 ps
     - 119.3 ps
     - ``budget-01``
   * - ``smp_valid``, ``smp_data``, ``smp_time``, ``smp_epoch``
     - 280 ps
     - 223.7, 447.9, 378.8, 485.4 ps
     - ``budget-01``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 280 ps
     - 262.3, 322.7, 388.6, 364.6 ps
     - ``budget-01``
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - 80, 220, 280 ps
     - 59.5, 169.3, 327.7 ps
     - ``budget-01``
   * - ``grd_valid``, ``grd_source``
     - 30, 25 fF
     - 26.4, 18.4 fF
     - ``budget-01``
   * - ``grd_group``, ``grd_value``, ``cfg_rvalid``
     - 10 fF each
     - 5.0, 4.5, 4.6 fF
     - ``budget-01``
   * - ``cfg_rdata``, ``scan_out``
     - 30 fF each
     - 41.0, 41.2 fF
     - ``budget-01``

``make slice-context`` gives the same table for a routed top. On
``route-17``'s routed top (d039e4c, the final database and its SPEF) every
group stays within its budget at SS and FF:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - Worst, SS
     - Worst, FF
   * - ``core_clk``, ``core_rst_n``
     - 30, 150 ps
     - 22.4, 39.4 ps
     - 12.2, 35.9 ps
   * - ``smp_valid``, ``smp_data``, ``smp_time``, ``smp_epoch``
     - 280 ps
     - 171.5, 262.5, 202.5, 221.2 ps (``u_slice0/smp_data[153]``)
     - 134.6, 214.7, 154.2, 184.4 ps
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 280 ps
     - 93.0, 119.8, 238.7, 240.1 ps
     - 85.6, 79.8, 189.2, 205.3 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - 80, 220, 280 ps
     - 56.1, 82.4, 171.8 ps
     - 28.7, 71.0, 161.4 ps
   * - ``grd_valid``, ``grd_source``
     - 30, 25 fF
     - 12.4, 16.0 fF
     - 12.8, 16.1 fF
   * - ``grd_group``, ``grd_value``, ``cfg_rvalid``
     - 10 fF each
     - 6.3, 5.8, 2.7 fF
     - 6.5, 5.9, 3.0 fF
   * - ``cfg_rdata``, ``scan_out``
     - 30 fF each
     - 27.1, 22.5 fF
     - 27.2, 22.6 fF

In the same run sign-off judged these budgets at both levels: the slice
signed off (``SIGNOFF PASS``, setup +24.7 ps at SS and hold +4.6 ps at FF
with each input driven through its budget's load and each output loaded
with its budget), and so did the top (``SIGNOFF PASS``), whose electrical
check passed at SS, TT and FF in both modes against the limits in the slice
views.

Slack that sign-off found with these budgets (function mode). Sign-off does
not report input paths apart from the others, so the setup figure covers
them together with every internal path.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_top``
     - ``cge_slice``
     - Run
   * - setup WNS at SS, every path
     - +26.6 ps
     - +24.7 ps
     - ``route-17``
   * - worst output, setup at SS
     - +29.7 ps (``scan_out[3]``)
     - +121.3 ps (``scan_out[3]``)
     - ``route-17``
   * - hold WNS at FF, every path
     - +4.4 ps
     - +4.6 ps
     - ``route-17``
   * - worst output, hold at FF
     - +29.4 ps (``fab_cout_data[163]``)
     - +53.7 ps (``cfg_rvalid``)
     - ``route-17``
   * - flat timing, paths into or out of the slices
     - +11.4 ps setup at SS, +0.6 ps hold at FF
     -
     - ``route-17``

Clocks
------

``core_clk`` enters at the north centre. ``flow/scripts/cts.tcl`` builds the
top's register tree and gives each slice its own trunk, from a buffer at the
port through evenly spaced repeaters to a buffer beside the slice's clock
pin. The nearer slices are delayed to the latest pin. Then either the pins
or the root of the register tree are delayed until the slices' registers
(pin arrival plus the longest clock path of the slice's slow view) lie
within half a delay buffer of the mean arrival at the top's registers.

The register files' clock pins are taken off the net while the tree is
built. Each of the 16 pins then gets its own copy of the nearest leaf's
driver (``clock_memory_buffer_0`` to ``_15``, BUFx8), placed beside that
driver on the same input net and never behind a clock gate. The pin keeps
the leaf's depth and adds no load to the leaf. ``tod_clk`` has its own small tree
in the west strip. The two clocks are asynchronous, and every crossing is
bounded by one core period with no hold check.

Arrivals are counted from the block's own clock pin. Sign-off gives the
figures of each level's own registers, and ``make targets`` those of the
registers across the boundary between the levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk``, mean at the top's registers
     - 381.5 ps
     - 284.2 ps
     - 230.0 ps
     - ``route-17``
   * - ``core_clk``, farthest of 1,189 port registers from that mean
       (limit 44.4 ps)
     - 44.2 ps
     - 41.1 ps
     - 40.1 ps
     - ``route-07``
   * - ``tod_clk``, mean at the top's registers
     - 109.0 ps
     - 80.1 ps
     - 64.2 ps
     - ``route-07``
   * - ``tod_clk``, farthest of 49 port registers from that mean (limit 200
       ps)
     - 4.3 ps
     - 2.9 ps
     - 2.2 ps
     - ``route-07``
   * - slices' clock pins, over the four
     - 162.3 to 177.7 ps
     - 120.5 to 137.3 ps
     - 96.9 to 115.5 ps
     - ``route-17``
   * - slices' port registers, over the four
     - 378.4 to 409.9 ps
     - 279.3 to 306.7 ps
     - 223.0 to 250.4 ps
     - ``route-17``
   * - top's port registers facing the slices
     - 389.1 to 420.2 ps
     - 286.7 to 316.9 ps
     - 228.1 to 259.2 ps
     - ``route-17``
   * - skew of each slice against the top's registers facing it (limit 30
       ps), slices 0 to 3
     - 31.1, 31.1, 41.9, 31.1 ps
     - 30.1, 30.1, 37.6, 30.0 ps
     - 29.8, 31.6, 36.1, 31.1 ps
     - ``route-17`` (missed; ``route-16`` read 25.0 ps at most)
   * - slice alone, mean at its registers from its pin
     - 219.0 ps
     - 160.9 ps
     - 128.7 ps
     - ``route-17``
   * - slice alone, all registers from its pin
     - 185.4 to 245.3 ps
     - 135.6 to 182.0 ps
     - 108.3 to 147.2 ps
     - ``route-17``
   * - slice alone, farthest of 270 port registers from the mean (limit
       44.4 ps)
     - 18.0 ps
     - 13.5 ps
     - 10.5 ps
     - ``route-07``
   * - slice view, shortest and longest clock path
     - 151.4, 229.9 ps
     - 115.7, 174.9 ps
     - 95.1, 144.1 ps
     - ``route-07``
   * - top, worst clock slew (limit 60 ps)
     - not measured
     - 40.6 ps
     - not measured
     - ``route-17``
   * - slice alone, worst clock slew (limit 60 ps)
     - not measured
     - 43.8 ps
     - not measured
     - ``route-17``

The budgets assume that the registers on the far side of each port are
clocked together with the reference register. The chip's tree must
therefore balance those registers against the arrival at the ``core_clk``
pin plus the mean in the table, at every corner, and not against the pin.
A neighbour clocked earlier than that takes the difference from the
output budgets and from the hold margin of the block's inputs, because the
minimum delay is 0. A neighbour clocked later takes it from the input
budgets and from its own hold margin on the block's outputs. The same holds
for the ``tod_time`` source against the ``tod_clk`` mean. The block's SDC
carries its own clock uncertainty on both clocks.

Power and IR drop
-----------------

The top's VDD and VSS pins are M9 straps across the full height of the die,
on which the chip's grid must land. Inside, the top's M6 straps land on the
slices' M5 supply pins. Sign-off's analysis is static, with ideal supplies
at the pins, and the top draws each slice's own measured power at the
slice's M5 pins. The specification splits the static drop between the
slice and the top, as the limits in the table show.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Layer
     - Straps
     - Width, pitch
     - Run
   * - ``cge_top``
     - VDD, VSS
     - M9
     - 43 each, VSS 3.2 um west of VDD
     - 1.6 um, 10.8 um
     - ``route-07``
   * - ``cge_slice``
     - VDD
     - M5
     - 29
     - 0.12 um, 2.976 um
     - ``route-07``
   * - ``cge_slice``
     - VSS
     - M5
     - 30
     - 0.12 um, 2.976 um
     - ``route-07``

Sign-off gives power at TT in function mode only, on the bench's
``workload`` run, from activity without cell delays (so glitch power is left
out). The macros' power is what their Liberty states plus the fixed figure
that the sign-off limits add for each (2.0 mW a bank, 2.5 mW a register
file), so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_top``
     - ``cge_slice``
     - Run
   * - supply of the analysis
     - 0.7 V
     - 0.7 V
     - ``route-07``
   * - power, TT, func, ``workload``
     - 195.3 mW with the four slices
     - 28.5 mW
     - ``route-07``
   * - of which slices
     - 114.0 mW (four times the slice's run)
     -
     - ``route-07``
   * - of which macros inside the level
     - 69.6 mW (eight register files)
     - 20.7 mW (four banks)
     - ``route-07``
   * - power at SS or FF, or in shift mode
     - not measured
     - not measured
     -

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
     - Limit
     - Run
   * - ``cge_slice``
     - 0.20% (1.43 mV)
     - 0.21% (1.50 mV)
     - 1%
     - ``route-07``
   * - ``cge_top``, slices' power included
     - 1.70% (11.9 mV, at ``u_slice2``)
     - 1.54% (10.8 mV, at ``u_slice3``)
     - 2%
     - ``route-07``
   * - slice share and top together
     - 1.90%
     - 1.76%
     - 3%
     - ``route-07``
   * - dynamic drop, electromigration
     - not measured
     - not measured
     -
     -

Scan
----

The top has five chains and each slice four. Chain i of the top runs from
``scan_in[i]`` through the top's flops and then chain i of ``u_slice0`` to
``u_slice3`` to ``scan_out[i]``. Chain 4 holds only the ``tod_clk`` flops.
``flow/scripts/scan_stitch.tcl`` stitches them after global placement and
writes ``scan_chains.rpt`` beside the final database. Every scan flop is an
SDFH cell whose QN drives the next SI, so a chain can invert. The spare scan
flops are in no chain, and their clock pins are tied low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Flops in each slice
     - Stages, pin to pin
     - Polarity
     - Run
   * - 0
     - ``core_clk``
     - 758
     - 1,061
     - 5,002
     - non-inverting
     - ``route-07``
   * - 1
     - ``core_clk``
     - 758
     - 1,061
     - 5,002
     - non-inverting
     - ``route-07``
   * - 2
     - ``core_clk``
     - 759
     - 1,061
     - 5,003
     - inverting
     - ``route-07``
   * - 3
     - ``core_clk``
     - 759
     - 1,062
     - 5,007
     - inverting
     - ``route-07``
   * - 4
     - ``tod_clk``
     - 101
     -
     - 101
     - inverting
     - ``route-07``
   * - slice chains 0 to 2, 3
     - ``core_clk``
     -
     - 1,061, 1,062
     - 1,061, 1,062
     - inverting, non-inverting
     - ``route-07``
   * - spare scan flops outside the chains
     -
     - 91
     - 88
     -
     -
     - ``route-07``

In shift mode ``scan_en`` and ``scan_mode`` are both high. ``scan_en`` opens
every clock gate, and ``scan_mode`` bypasses both reset synchronizers, so
the tester drives the resets directly. In function mode both must be held
low. No capture mode is constrained, so only function and shift are signed
off.

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Value
     - Set by
   * - both clocks
     - 10 ns
     - SDC
   * - every port budget, minimum
     - 3 ns, 0
     - SDC
   * - every output load
     - 10 fF
     - SDC
   * - port registers from the clock mean
     - at most 500 ps
     - sign-off limit

.. list-table::
   :header-rows: 1

   * - Shift result
     - ``cge_top``
     - ``cge_slice``
     - Run
   * - setup WNS at SS
     - +6,510 ps
     - +6,455 ps
     - ``route-07``
   * - hold WNS at FF
     - +4.3 ps
     - +1.0 ps
     - ``route-07``
   * - ``make scan-shift`` on the final netlists
     - five chains passed
     - four chains passed
     - ``route-07``

Resets
------

``core_rst_n`` and ``tod_rst_n`` are asynchronous at their pins, and each
passes a two-flop ``cge_reset_sync`` in its own domain. Registers take the
synchronized reset as a synchronous reset, so the clock must run while
reset is asserted. Each slice registers the top's synchronized core reset
once more. The SDC bounds each reset input by a maximum delay of one core
period with no hold check, so the chip can drive it from any clock. No port
accepts a transfer while the logic behind it is in reset.

The figures below are the specification's. The bench runs ``core_reset``
and ``resets`` check them, and passed on the RTL and on the final netlists.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Held low for at least
     - Effect at the ports
     - Checked in
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Within 3 cycles ``fab_cout_valid``, ``qm_scale_valid``,
       ``qm_credit_ready`` and ``fab_stamp_valid`` are low. After release,
       init runs for 136 cycles, and ``qm_credit_ready`` rises at its end.
       Local time stays invalid until a new ToD sample is loaded.
     - ``route-07``
   * - ``tod_rst_n``
     - 4 ``tod_clk`` cycles
     - Nothing changes at the core ports, and local time stays valid. The
       handshake resumes 2 ``tod_clk`` cycles after release.
     - ``route-07``

After a core reset, software should write ``OWN_DEVICE``, set
``EPOCH_SHIFT`` once before traffic, and read ``STATUS`` and the drop
counters to see losses. Changing ``EPOCH_SHIFT`` with traffic flowing can
misjudge pairs that were idle at the time.

A1 revision
-----------

A1 is a metal-only respin of A0. ``make a1`` (``mk/a1_eco.mk``) builds it
from each level's routed A0 database, wiring the logic of
``eco/a1_gradient.patch`` (slice) and ``eco/a1_own_id.patch`` (top) into
spare cells and rerouting only the changed nets. Its sign-off configurations
require A0's base layers, placement, pins and outline, and
``make layer-compare`` checks every layer below M2 against A0. A chip can
therefore take A1 in place of A0 without a change to its floorplan or grid.
The Interface document, section "A1 revision", gives the cycle relations.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - A1
   * - gradient of a stale sample (its epoch more than one after the
       previous sample of its pair), on the slice's ``grd_value`` and in the
       outgoing credit byte
     - taken against the stale epoch-start value
     - 0
   * - ``STALE_COUNT`` and the record update
     - as specified
     - the same
   * - ``STATUS`` bit 8
     - reads 0
     - sets when an incoming beat of kind 0, 1 or 2 carries ``OWN_DEVICE``
       in its device field, cleared by a read and by a core reset, kept by
       a ToD reset
   * - ``ID`` register
     - 0x43474530
     - the same, so software cannot tell the revisions apart by it
   * - registers
     - as built
     - the slice adds none (its gradient register inputs are gated). The
       top's flag is a spare scan flop, moved onto an ungated clock leaf
       and into a ``core_clk`` chain
   * - pins, outline, LEF, supply pins
     - as above
     - the same
   * - Liberty, netlist, SPEF, chain report
     - as built
     - new, since the changed paths and one top chain differ

``OWN_DEVICE`` is 0 after a core reset, so in A1 a beat from device 0 sets
bit 8 until software writes ``OWN_DEVICE``. Software should read ``STATUS``
once after that write.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_slice``
     - ``cge_top``
     - Run
   * - spare cells used
     - 16
     - 20 and one scan flop
     - ``route-07``
   * - nets rerouted
     - 32
     - 53
     - ``route-07``
   * - final netlist against the A1 synthesis
     - 13,082 points, none differ
     - 12,196 points, none differ
     - ``route-07``
   * - XOR polygons below M2 against A0
     - 0
     - 0
     - ``route-07``
   * - new router markers in the checked squares
     - 0 (25 before and after)
     - 0 (116 before and after)
     - ``route-10``
   * - chain that took the flag flop
     -
     - chain 2, 759 top flops in A0 and 760 in A1
     - ``route-07``
   * - scan shift and four-state on the A1 netlists
     - four chains passed, four-state passed
     - five chains passed, four-state passed
     - ``route-07``
   * - sign-off
     - ``SIGNOFF PASS``, 28 checks, frozen and equivalence among them
     - ``SIGNOFF PASS``, 29 checks, frozen and equivalence among them
     - ``route-10``
   * - setup at SS, hold at FF
     - +30.5 ps, +1.0 ps
     - +17.1 ps, +4.3 ps
     - ``route-10``

In ``route-07`` the A1 top stopped at one new marker of the router check,
a Min Width on a patch of the ECO's net ``a1_seen`` that only touched its
via. The splice now widens such patches over the via, which leaves the
drawn metal as it was (``runs/a1-04.rst``).

Hand-off views
--------------

``make handoff`` (``mk/handoff.mk``) collects each level in
``build/handoff/<level>/``. With ``HANDOFF_A1=1`` it adds the A1 levels in
``build/handoff/cge_slice_a1/`` and ``build/handoff/cge_top_a1/``. The SDC
files are first written into ``build/handoff/work/<level>/``. The
collection fails unless the level's sign-off report records the same GDS,
so the SPEF files are the ones that sign-off timed. Each folder contains the
files below, named after the design (``cge_top`` or ``cge_slice``), and a
``MANIFEST`` with the size, SHA-256 and source of every file and the
sign-off verdict.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``<design>.gds``
     - layout
     - the flow's ``final.gds``
   * - ``<design>.lef``
     - abstract, obstructions as described above
     - ``abstract_top.tcl`` (top), ``abstract.tcl`` (slice)
   * - ``<design>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model, function mode
     - ``write_timing_model`` on the flow's SPEF, with an SDC without its
       driving cells
   * - ``<design>.v``
     - final netlist
     - the flow's ``final.v``
   * - ``<design>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - sign-off's extraction
   * - ``<design>_func_SS.sdc`` to ``<design>_shift_FF.sdc``
     - constraints, one for each mode and corner
     - ``write_sdc`` of ``flow/sdc/<design>.sdc`` read after that corner's
       SPEF

Every mode and corner has its own SDC because the reference register of the
budgets can differ between corners, as the table in "Pins and budgets"
shows. The drivers and loads in these files are the block's assumptions,
which the chip's own context replaces. Sign-off's extraction uses one set
of RC rules for every corner, so the three SPEF files of a level are
identical.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Verdict in ``MANIFEST``
     - Run
   * - ``build/handoff/cge_slice/``
     - 15 and ``MANIFEST``
     - PASS
     - ``route-10``
   * - ``build/handoff/cge_top/``
     - 15 and ``MANIFEST``
     - PASS
     - ``route-10``
   * - ``build/handoff/cge_slice_a1/``
     - 15 and ``MANIFEST``
     - PASS
     - ``route-10``
   * - ``build/handoff/cge_top_a1/``
     - 15 and ``MANIFEST``
     - PASS
     - ``route-10``

What is not signed off
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run
   * - ``cge_slice``
     - ``SIGNOFF PASS``, 28 checks passed
     - ``route-17``
   * - ``cge_top``
     - ``SIGNOFF PASS``, 29 checks passed
     - ``route-17``
   * - ``cge_slice_a1``
     - ``SIGNOFF PASS``, 29 checks passed
     - ``route-17``
   * - ``cge_top_a1``
     - ``SIGNOFF PASS``, 30 checks passed
     - ``route-17``

In ``route-17`` ``lock`` passed on every level. ``make targets`` passed
every target but the skew between the top's and the slices' port
registers (31.1 to 41.9 ps at SS against 30). The flat timing, scan shift
and four-state passed. On A1 the equivalence, scan shift, four-state and
layer comparison passed. The release bars (``signoff run
--release``) have not run on this build; release 1.0 (``route-10``) is the
released block.

The open row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Limit
     - Run
   * - ``cells_lock``
     - the locked ``cells`` figures (44,000 slice, 30,000 top) are twice the
       specification's estimates (22,000 and 15,000). Synthesis gave 23,626
       and 15,795 cells
     -
     - ``route-17``

The top's design repair at global route keeps 25% of slew in hand and runs
a second time after the incremental route, the ``slew_repair`` stage swaps
drivers to SLVT cells of the same layout on the routed database, and the
repair stage after the clock offset stage fixes what remains with new or
resized cells and a reroute of their nets, in two passes, the second from
the first's extraction. In ``route-17`` the first pass buffered four slew
misses and fixed setup, and the second buffered ``u_slice0/core_rst_n``
again (166.3 ps against its 150 ps budget after the first pass's buffer,
100 um from the pin).

The slices' views carry the budgets of "Slice pin budgets" as limits, so
the top's repairs and sign-off's electrical check judge every slice pin
(none over at any corner in ``route-17``), and the slice is timed with each
input budget as sign-off's BUFx4 driving a port load.

Sign-off's checks also have limits of coverage that the chip team should
know:

.. list-table::
   :header-rows: 1

   * - Check
     - ``cge_top``
     - ``cge_slice``
     - Run
   * - DRC deck, windows checked
     - 94 of 470
     - 36 of 100
     - ``route-07``
   * - DRC markers in rules that stock blocks break too, not judged
     - 70,480
     - 15,666
     - ``route-07``
   * - LVS
     - metal and vias traced to the cells' pins, no devices extracted, the
       register files and slices taken as their LEF pins
     - the same, the banks taken as their LEF pins
     - ``route-07``
   * - antenna
     - not checked (the kit has no antenna rules)
     - not checked
     - ``route-07``

Sign-off's release bars (``signoff run --release``) ran on all four
levels of release 1.0 in ``route-10``: ``cge_slice`` SIGNOFF PASS (29
passed), ``cge_top`` SIGNOFF PASS (30 passed), ``cge_slice_a1`` SIGNOFF
PASS (30 passed) and ``cge_top_a1`` SIGNOFF PASS (31 passed).
