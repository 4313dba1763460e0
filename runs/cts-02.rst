cts-02: the top's tree, its fabric hold cells and the centre fence
==================================================================

Runs of the top from floorplan to global route at 8 threads, on the
``route-03`` slice views, with the flow of commit 35aef26 built up one
change at a time. Arrivals are the registers' late clock arrivals at SS
from the clock tree stage's placement estimate (slices, spares and macros
left out of the quantiles, macros in the maximum).

Causes
------

- The time base's core half (``u_time.local_q``, ``target_q``) and some
  configuration and outgoing registers were placed in the west strip and
  the channel beside slice 0, up to 200 um from the clock root, because the
  ToD pins pull the whole time base west. They made the late tail (442 ps
  against a mean of 375 in ``route-03``).
- The tod_clk gate (``u_time.u_tod.u_held_gate``) sat in the centre at
  x = 248 um while its 48 registers were at x = 3 to 7 um.
- A clock gate feeding a whole bus (``u_outgoing.u_beat_gate`` 329
  registers over 71 um, ``u_incoming.u_data_gate`` 317 over 70 x 57 um)
  got three buffer levels of its own, so the registers behind it came out
  30 to 50 ps after the ungated ones. These are the fabric capture
  registers, so each fabric input then needed hold cells.
- With the fabric pins in name order, the 331 incoming credit pins and
  their capture registers took the west 37% of the south edge.

Fixes
-----

- The placer's own fences failed on this floorplan (GPL-0302 with a
  negative free area, then GPL-0305), so ``global_place.tcl`` blocks the
  west strip and both channels during global placement and then moves the
  tod_clk side (registers, its gate, and the gates and port buffers that
  feed only them, 277 cells) into the strip.
- Every bus is spread over the whole south edge by the position of its bit
  (``pins_top.tcl``).
- ``cts.tcl`` clones every gate with more than 48 registers or registers
  more than 20 um apart, halving the registers across the longer side of
  their box, and places each copy at its group's centre (119 copies at the
  top). A first try at 32 registers and 12 um made 318 copies, took 267
  um2 (9 points of the centre's density) and did not cut hold cells.
- The top's input port buffers are HB4 delay cells, since a minimum input
  delay of 0 at the mean arrival still needs 15 to 35 ps at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top at the tree stage
     - ``route-03`` (cts-01)
     - fence
     - fence, spread pins, gate copies, HB4 inputs
   * - arrival 5% / 50% / 95%
     - 356.1 / 381.4 / 405.4 ps
     - 364.1 / 385.0 / 401.8 ps
     - 377.5 / 387.4 / 416.2 ps
   * - arrival 25% to 75%
     - 374.4 to 395.5 ps
     - 376.6 to 389.1 ps
     - 383.7 to 392.6 ps
   * - latest register
     - 480.3 ps (``u_time``, west strip)
     - 419.3 ps at 99%
     - 444.7 ps at 99% (``u_tap.east_time``)
   * - port registers over 44.4 ps from the mean
     - 33 (sign-off, routed)
     - not measured
     - 0, worst 37.0 ps (estimate)
   * - hold cells after the tree
     - 1,788 (hb-01)
     - 1,536
     - 1,535, along the whole south edge
   * - centre's mean density after the tree
     - not measured
     - 72.6% (with the pins spread)
     - 74.0%
   * - densest 10 x 10 um bin
     - 80 to 90% (route-03, routed)
     - 96.5% (x 200, y 0, with the pins spread)
     - 97.8% (x 200, y 0)

At global route the last run had no overflow, setup -45.8 ps at SS (TNS
-86 ps, worst on ``qm_scale_data[244]``) and hold +13.6 ps at FF, from the
placement estimate in func mode.

What is still open
------------------

- Hold cells stay at about 1,500. Hold repair picks HB4 cells (about 45 ps
  at FF) where 5 to 20 ps are missing, so the fabric inputs end 30 to 58
  ps over their hold margin. About 560 of the cells sit on fabric inputs.
- The south row of the centre stays near full, because the capture
  registers of both credit beats, their HB4 input buffers and the hold
  cells all stand there. Whether the detailed route converges there is
  the next routed run's question.
- The spread at 95% (416 ps) and the macros' read clocks (465 ps) are
  later than the middle. Neither was worked on here.
