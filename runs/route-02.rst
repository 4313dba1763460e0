route-02: the top to GDS
========================

First full pass of ``cge_top`` from the placed database through the clock
tree, global and detailed routing, the final database and GDS (``make
gds-top`` at 8 threads, commit c0b52c6), on the
views of ``route-01``. Sign-off ran on the result in full (``signoff run
signoff/cge_top.toml -j 6 --record``, 20 minutes, 8 of them in drc).

.. image:: top_routed.png
   :alt: routed cge_top: the four slices with the top's M6 and M7 over them, and the centre

Detailed routing did not converge. An earlier run of the same database went
from 13,033 violations after the first round to 8,540 after the eighth, at 9
minutes a round, and 7,187 of the 7,248 markers it wrote at round ten lay in
the 20 x 17 um under the first credit buffer (x 200 to 220 um, y 0 to 17
um). The pin placer had packed the 891 fabric pins onto every M5 and M7
track at the west end of the centre, about 100 in each 5 um there and
fewer than 30 at the east end. This run stopped the route after five rounds
(8,724 violations), so that the GDS and a sign-off verdict exist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - clock tree
     - trunk pins 178 to 191 ps, top registers 395 ps mean, 4,322 hold
       buffers
     - port skew 81.8 ps at SS (limit 44.4), clock slew 199 ps at TT on 50
       pins
   * - global route overflow
     - 0 (M6 and M7 without reserve, 10% on M3 to M5)
     - none
   * - routed violations
     - 8,724 after five rounds, stopped
     - 114 shorts, DRC and router rules broken in the crowded area
   * - setup at SS, func
     - not comparable (the flow timed its extraction in the same session,
       see ``eco-01``)
     - -93.6 ps, 261 of 8,124 endpoints, TNS -5.14 ns; outputs -72.4 ps
   * - hold at FF
     - as above
     - -13.3 ps, 58 endpoints
   * - slew at SS
     - not reported
     - 292 pins over 320 ps, worst 1.156 ns in the crowded area
   * - IR drop, power
     - not run
     - 3.87% on VDD, 3.58% on VSS (limit 2%), 197.5 mW with the slices
   * - cells, wire
     - 23,226 logic cells
     - 383,237 um of wire

The project's target script (``make targets-top``) passed SLVT share 4.7%,
spares 3.27% within 9.0 um, channels 8.10 um, outline 4.99 and the M7
limit. It failed the clock skew between the top's interface registers and
each slice's registers: 116.0 ps at SS against 30 ps. The top's own tree
spreads from 360.7 to 476.7 ps over those registers.

Flat timing of both routed levels (``make flat-timing``, slice and top
netlists with sign-off's SPEF) read setup at SS in func -93.6 ps on 1,259
endpoints and -72.3 ps on paths into slice 3, hold at FF -13.3 ps in func
and -4.8 ps in shift, and -12.5 ps on paths into slice 0. Shift setup and
every slow-corner hold passed.

Sign-off's other misses are listed in ``signoff/pending``: 33 unread inputs
(13 are the credit beat's reserved bits, 20 not yet identified), the
slices' ``scan_in`` pins in equivalence, a reset crossing entry for shift
mode, and the levels check while the slice fails.

A trial in a separate build, with the fabric pins in name order evenly over
the centre's south edge (M5 and M7 in turn, 80 nm apart), placed them so
(199.7 um upwards, two per 160 nm); its route had not finished when this
record was written.
