cts-06: the facing roots' delay cells held where their arrivals were set
=========================================================================

Part of the fourth attempt at the skew between the top's registers that
face a slice and the slice's own port registers (at most 30 ps). The
clock offset stage on ``route-13``'s routed top read one facing root of
slice 3, ``clock_facing_3_35``, at 465.9 ps against a median of 379.8 ps,
and slices 0 to 2 bounded by about 32 ps of facing spread. This run finds
the cause and tries the fix on ``route-13``'s placed top.

Cause
-----

A scratch script read each facing register's clock arrival and traced its
root's chain on ``route-13``'s routed top (the renamed, re-extracted copy
of ``route-13.rst``, SS). The late root's four BUFx2 delay cells, put in at
the root's own place (270.2, 66.7 um) while its arrival was set, stood at
(255.7, 66.7), (271.0, 83.7), (256.7, 67.2) and (268.9, 79.9) um: the
tree stage's final legalization, after about 1,600 hold buffers, had
moved them up to 17 um from the root, and the global route stage's two
legalizations may move them again. Each cell then gave 35 to 48 ps in
place of the 24 ps that it gave stacked. The same reading on the tree
stage's saved database, with the placement estimate and the M5 clock RC
that the stage uses, gave the facing registers of slices 0 to 3 a spread
of 53.6, 53.6, 53.4 and 87.0 ps, against 18.1 ps over the roots' middles
in the stage's own log before the repairs.

Fix (149628e)
-------------

In ``flow/scripts/cts.tcl``, at the top:

- each round of delay cells is legalized (``detailed_placement
  -max_displacement {60 30}``) before the roots' arrivals are read again,
  so that the cells' wires are in the figures that set them, and the Vt
  twins are chosen on legal places;
- after the slice pins' trunk delays, the design is legalized once more
  and every cell of the core_clk tree (buffers, inverters, clock gates and
  delay cells reached from the clock port) is set FIRM. The legalizations
  of the stage's own repairs and of the global route stage then move data
  cells only. 1,068 cells were held.

Trial
-----

``flow/scripts/cts.tcl`` and ``global_route.tcl`` of 149628e on
``route-13``'s ``placed.odb`` (32f8f5c, the same slice views), outside
make, 6 threads, beside other runs. Facing registers' arrivals by slice,
read by the same script with the placement estimate and the M5 clock RC
(SS, ps; the spread is the latest less the earliest):

.. list-table::
   :header-rows: 1

   * - Database
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - ``route-13`` tree stage
     - 53.6
     - 53.6
     - 53.4
     - 87.0
   * - ``route-13`` global route stage
     - 54.9
     - 54.9
     - 61.1
     - 95.5
   * - trial, tree stage
     - 24.8
     - 24.9
     - 22.5
     - 16.9
   * - trial, global route stage
     - 24.8
     - 24.9
     - 22.5
     - 16.9

The tree stage's log: roots 203.3 to 286.4 ps before, 274.6 to 301.6 ps
after 207 delay cells and 279.3 to 305.9 ps after 131 Vt swaps (in
``route-13``: 235 cells, 165 swaps, 281.1 to 299.2 ps, read on stacked
cells). Hold repair at the tree: 1,570 and 31 buffers, no placement
failure. Global route: no overflow; setup repair ended at +30.0 ps
(scan ports held low), against +30.4 ps in ``route-13``.

The trial went on, outside make and with the same scripts, through
detailed route (9,021, 2,377, 2,012, 80, 10, 9, 9, 0 markers by round),
the slew repair and clock offset stages, the final stage and
``tests/targets/run.sh top`` (final database extracted, three corners).

- Clock offset stage, SS: the facing roots' middles 358.9 to 391.6 ps,
  and 358.9 to 374.2 ps after their Vt swaps (``route-13``: 363.9 to
  465.8 and 363.9 to 438.1 ps). The stage's estimate of each slice's skew
  after its trunk swaps: 24.0, 16.2, 17.9 and 56.7 ps (45.6, 36.3, 40.7
  and 82.5 ps before).
- Its apply step took back slice 1's trunk swaps (hold 8.3 ps at FF at the
  slice's pins, under the stage's 10 ps) and slice 3's (-5.4 ps).
- ``make targets``' skew figures, ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - slice 0
     - slice 1
     - slice 2
     - slice 3
   * - SS
     - 25.3
     - 36.3
     - 19.1
     - 82.5
   * - TT
     - 27.1
     - 28.0
     - 16.5
     - 73.0
   * - FF
     - 30.4
     - 25.1
     - 20.7
     - 71.2

Slice 3's pin came 40 ps late: its trunk crosses slice 2 unbuffered (the
repeaters cannot stand on the slice), 112 um from
``clock_trunk_repeater_u_slice3_0`` at x 252.2 um to ``_1`` at 363.8 um,
and the router took that net along the die's south edge (M6 at y 1.0 um)
where ``route-13`` had it at y 11.9 um. Extracted, the net had 40.3 fF (32.5
fF of it coupling) and 2.49 kohm against 24.8 fF and 2.08 kohm in
``route-13``, and the far repeater's input slew at SS was 192 ps against
98.5. The same late pin is the cause of the trial's other misses, which
sign-off would fail: func setup -28.7 ps at SS on ``u_slice3`` to
``scan_out[0]``, and hold -13.9 ps at FF on ``u_tap.east_data[70]`` to
``u_slice3/smp_data[70]``. The next worst setup endpoint had +22.9 ps,
and the four worst hold endpoints in each scan state were all pins of
slice 3 (a scratch report of the offset stage's database on the slew
repair's extraction). The trunk rules below were tried for it.

A variant of the clock offset stage's apply step was tried on the same
database and not taken: a root or slice under the 10 ps hold margin gave
back its swaps one at a time, all timed again after each round, in place
of the whole set at once. Slice 1 then kept four of its five swaps (hold
11.6 ps at FF) and its skew at SS went from 36.3 to 21.6 ps, but the
rounds of take-backs among the facing roots lowered slice 2's hold under
the margin, it gave back all five, and its skew went from 19.1 to 40.7
ps. Slice 3's hold misses, which no swap of its own could mend, drove most
of the rounds.

``route-14`` (``make signoff`` of 149628e from an empty build) repeated
this trial in every figure above, down to the markers by round and the
targets.

Trunk rules (not taken)
-----------------------

Each trial ran ``global_route.tcl`` with a non-default rule on the 14
trunk nets (``clock_trunk_u_sliceN*``, ``clock_pin_u_sliceN``) on the first
trial's tree database, then detailed route and the later stages as above.

- Rule written ``-spacing {M4:M7 2X} -width {M4:M7 2X}``: the rule that
  this OpenROAD made had the layers' own widths and no spacing (read back
  from the database; ``create_ndr`` takes widths in um here, not ``2X``),
  so it changed nothing but the route's draw. Slice 3's trunk went along
  the south edge again, now on M4 (29.0 fF, 3.26 kohm), and its pin came
  34 ps late. Detailed route reached 0 markers after 8 rounds, the wire
  comparisons passed, func setup read +27.5 ps at SS and FF hold +6.3 ps in
  the offset stage. ``make targets``: 24.2, 33.7, 35.9 and 43.7 ps at SS;
  21.2, 26.0, 26.7 and 46.5 at TT; 25.7, 22.7, 24.8 and 52.9 at FF (slices
  1 and 2 gave back their trunk swaps for hold, 5.2 and 9.3 ps).
- Rule of 0.048 um on M4 and M5 and 0.064 um on M6 and M7, width and
  spacing (checked on the database): detailed route stalled at 32 markers
  in its seventh and eighth rounds, 30 of them ``Rect Only`` on M5 at the
  trunk nets' jogs (the rule takes only rectangles on a wide M5 wire). It
  was stopped. A next rule would widen M6 and M7 only, and keep the trunk
  off the strip below the slices.

Static IR drop
--------------

Sign-off's ``ir`` check, run alone on the trial's top (the first rule)
and on ``route-13``'s top (its clock offset and final stages run by hand
on the renamed copy), read 2.18% and 2.07% on VDD and 2.16% and 2.14% on
VSS, against 2%, at the same row of the centre as ``route-14``'s 2.16%
and 2.14% (x 222 to 227 um, y 46.2 um, clock buffers of the register
tree and the register files). Release 1.0 read 1.70% and 1.54%, so the
miss came with release 1.1's earlier changes, not with 149628e.
