Integration notes
=================

These notes are for the team that places ``cge_top`` in the chip. The
engine's function and ports are in ``plan.rst`` and ``interface.rst``.

What is delivered
-----------------

``cge_top`` is a hard block with its own pins on all four edges. It contains
four instances of the hardened partition ``cge_slice`` and eight
``fakeregfile_64x64`` macros. Each slice holds four ``fakeram7_128x64``.
``make`` builds the views of both levels from the RTL (see ``README.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Where it is built
     - Status
   * - RTL
     - ``rtl/``
     - full size, one module per file
   * - constraints
     - ``flow/sdc/``, by level and mode
     - placement runs
   * - slice LEF and Liberty (slow, typical, fast)
     - ``build/flow/cge_slice/`` by ``make abstract-slice``
     - from the placed slice, each corner in its own session
   * - netlist, LEF, Liberty, GDS, SPEF of the top
     - ``build/``
     - from the first full pass on

Neighbours and budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Budget
   * - south
     - fabric, adjacent
     - ``fab_*``
     - 310 ps input and output delay, 4 fF load
   * - north
     - queue manager, across a channel
     - ``qm_*``
     - 445 ps input and output delay, 10 fF load
   * - west
     - time-of-day source
     - ``tod_*``
     - 2.2 ns input delay of ``tod_clk``
   * - north centre
     - clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 445 ps in function mode, 3 ns in shift

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints. Budgets
count from the mean clock arrival at the block's registers, so the chip's
clock tree must deliver ``core_clk`` at the pin with the latency that the
block's timing model states.

Clocks, resets and test
-----------------------

- ``core_clk`` (1.125 GHz) and ``tod_clk`` (250 MHz) are asynchronous. The
  only crossings are the ToD handshake and the two reset synchronizers.
- Both resets are asynchronous at the pins. The clock must run while reset
  is asserted, because the synchronizers and every register use it.
- ``scan_mode`` bypasses the reset synchronizers. ``scan_en`` opens every
  clock gate. In function mode both must be held low.
- Chains 0 to 3 run on ``core_clk`` through the top and the four slices,
  and chain 4 runs on ``tod_clk``. Shift runs at 10 ns.

Software view
-------------

Registers are reached only through configuration beats on the credit streams
(``interface.rst``). After reset, software should:

- write ``OWN_DEVICE`` before any response is expected to carry it,
- set ``EPOCH_SHIFT`` once, before traffic, because a change with traffic
  flowing can misjudge the stale state of idle pairs,
- read ``STATUS`` and the drop counters to see losses.

Outline and pins
----------------

The placed top of run ``place-03`` is 461.97 x 92.61 um. From west to east it
holds the ToD strip (9.18 um), slice 0, an 8.1 um channel, slice 1, the
centre (71.55 um), slice 2, a channel and slice 3. The fabric pins lie on the
south edge and the queue manager, clock, reset and scan pins on the north
edge, both over the centre. The ToD pins lie on the west edge. The top routes
up to M7, and its power mesh on M8 and M9 is fed at supply pins on M9.

Open points
-----------

- The die outline is set at RTL freeze from the measured areas, and the
  block's LEF follows it.
- Power figures and static IR drop come from the first full pass.
