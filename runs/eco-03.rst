eco-03: repair on the routed slice, changed nets rerouted among held wires
=========================================================================

The third attempt at the repair stage of ``mk/eco.mk``, on copies of the
``route-03`` slice (``final.odb``) and of sign-off's SPEF of it, at 3
threads into a scratch folder, while other routes shared the machine::

    make <scratch>/run2/rerouted.wires ECO_IN=<copy of final.odb> ECO_SPEF=<copy of parasitics> \
      ECO_OUT=<scratch>/run2 NUM_CORES=3 ECO_ROUND_ITERATIONS=20

The route did not converge and was stopped in its third round. There is no
spliced database, so the splice, the router check, the wire check, its
negative case and the repaired timing were not run.

Repair
------

Read from sign-off's SPEF in the functional mode, the input gave sign-off's
figures (setup -43.4 ps at SS, TNS -3.92 ns, hold +5.7 ps at FF, 396 slew
misses). Of the 58 nets with slew misses, 55 are driven by a register's QN,
which the repair may not resize. We now swap such a register to the SLVT
master of the same layout first, which leaves its pins and wires as they
are. The flow's ``repair_hold`` also moves loads of the existing scan hold
chains back to their stems (38 loads here), so the stage calls
``repair_timing -hold`` alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - previous script (margins 5, 5, 3 ps)
     - register Vt swap, plain hold repair
   * - registers to SLVT
     - 0
     - 54 (55 slew misses left of 396)
   * - buffers from repair_design
     - 168 on 93 nets
     - 98 on 62 nets
   * - hold buffers
     - 8
     - 7
   * - cells resized (same pins)
     - 131 (93)
     - 184 (146)
   * - nets to reroute
     - 389
     - 271
   * - wall time
     - 5 min 24 s
     - 3 min 42 s

Reroute
-------

Each round holds every other signal net as special wires in a session read
from DEF and routes its list. The nets in a round's remaining markers, held
or routed, make the next round's list.

.. list-table::
   :header-rows: 1

   * - Round
     - nets routed (held before)
     - markers, first and last iteration
     - detailed route
   * - 1
     - 271 (0)
     - 4,869 to 323
     - 59 min, 20 iterations
   * - 2
     - 234 (144)
     - 5,745 to 743
     - 72 min, 20 iterations
   * - 3
     - 384 (334)
     - 9,509 to 2,843 after 8
     - stopped at 56 min

Round 1 ended with 323 markers on 234 nets::

    67 Short M2, routed against held      64 Short M3, routed against held
    60 Metal Spacing M3, routed against VDD or VSS (the M2 to M5 via stacks)
    30 EolKeepOut M2, routed against held  22 Short M3, routed against supply

Every marker but five pairs a routed net with a held wire or the supply
grid, and 200 of them lie within 1.5 um of a new or resized cell, whose
pins the held M2 wires pass over. Each round then frees more held nets than it settles,
so the list grows instead of shrinking. The first two iterations of a
round visit every routing window that holds a listed net, and took 9 min
each for 389 nets scattered over the slice (the first route of the whole
slice took 40 min at 8 threads). No DRT-1231 was met. Sessions peaked at
9.5 GB.

Router check
------------

``flow/scripts/eco_drc.tcl`` runs ``drt::check_drc`` over the die and
fails on any marker (by type, layer and box) that the input did not have.
Over the whole slice in one piece it took 27.4 GB, so it now checks squares
of 30 um that overlap by 1 um (6.7 GB, 4 min). On the input it reads 457
markers (550 in one piece), although the input's detailed route ended with
none. Given the input's own report with 20 markers removed as the baseline,
it failed as it should::

    eco_drc: 457 markers, 437 on the input, 20 new

Open
----

- The reroute among held wires does not converge on this repair. Next, the
  changes need to be fewer or less spread (271 nets touch most of the
  die's routing windows), or the nets whose M2 passes over a new or resized
  cell must be rerouted from the first round. We count 1,107 such nets
  (M2 wires or V1 vias over any changed cell) in this repair.
- ``make eco``, ``check-eco-wires`` and ``check-eco-wires-negative`` were
  not run. The hand-written cases of ``tests/eco_wires/run_cases.sh`` give
  their expected status (17 of 17).
- ``eco_drc.tcl`` in squares finds fewer markers than in one piece, so a
  new marker that needs more than 1 um of context across a square's edge
  could be missed.
- Not run: splice, ``check_placement`` on the result, extraction and
  timing of a repaired database.
