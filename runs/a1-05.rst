a1-05: A1 on the new A0, in rounds
==================================

``route-14`` ran release 1.0's A1 scripts on the new A0 databases, and
neither A1 level was built. This run finds both causes on ``route-14``'s
databases and routes the A1 patches in rounds.

Causes
------

Slice. The patch route ended clean and the V1 via check passed, but the
router check of the changed squares after the splice (``eco/a1_drc.tcl``)
found 4 new markers, all with one source::

    {Metal Spacing} M3 {(79.8120, 26.8610) - (79.8300, 26.8690)}
    Lef58EolKeepOut M3 {(79.8120, 26.8610) - (79.8120, 26.8690)}

``u_gradient.round_stale_q`` has a VIA34 at (79.821, 26.844) and a VIA23 at
(79.821, 26.883) um. Their M3 enclosures end at 26.861 and start at 26.869,
and the net's own M3 wire (79.812 to 79.830 by 26.835 to 26.892) fills the
8 nm between them, so the metal drawn is one 18 by 70 nm rectangle. The
router's own check passed it. ``drt::check_drc`` marks it in the 20 um
square (60, 20) to (80, 40) and not in a 2 um box around it, and moving the
square's west edge from 76.30 to 76.35 um takes the markers away. The raw
route wire, without the splice, gives the same markers, and so does the
route session's own setup. A0 has the same pattern: of its 14 markers in
these squares, 3 are same-net gaps of 8 nm on M2. A second route round
without a block built the same two vias at the same place.

We list this as a weakness of our router check: its result on a
same-net pattern depends on the edges of the square that it is given.

Top. The patch route ended its 64 iterations with 3 shorts on M2 at
(267.90, 80.68) um, between ``spare_g67_tie_hi`` and held shapes and the
held net ``_03698_``. The patch's inverter was mapped on a spare NAND2,
whose B input is tied through ``spare_g67_tiehix1`` (H pin at 268.056,
80.460 um). Held M3 covers every column over that pin from x 268.101 to
268.281, and held M2 crosses it on the tracks at y 80.649 (a clock net) and
80.685 um (``_03698_``). The make rule allowed one round, which must end
clean.

Fix
---

- 812ec9b: the patch route runs in rounds (``A1_ROUTE_ROUNDS``, 3), as
  the rounds of ``mk/eco.mk``. The nets named in a round's violations,
  held ones among them, are routed again in the next; the clean wires are
  kept. A held net routed again has the M1 of its old vias written out,
  and the splice adds it back as patches, so every layer below M2 stays as
  in A0.
- 538b54e: each round runs the check of ``eco/a1_drc.tcl`` on the squares
  that its wires reach, against the same baseline. The nets of a new marker
  go to the next round, and the marker's box is an obstruction while that
  round routes.
- 139ba99: a marker that the router itself reported is not blocked, since
  its nets go to the next round anyway. Blocked, the 3 shorts above held
  the top's second round at 2 violations.

Runs
----

On copies of ``route-14``'s A0 databases (the new slice A0 is the same in
later runs, since no slice script has changed), 4 threads, beside other
runs:

- ``make a1-slice`` at 538b54e: exit 0 in 15 min 28 s. Round 1 routed 32
  nets with no router violation and 4 new markers in the squares; round 2
  routed 1 net with 2 blocks, no violation and no new marker. 94 V1 vias,
  none outside its pin; 77 M1 patches. ``drc_after``: 14 markers before,
  14 after, none new. Equivalence (13,082 points, none differ), the wire
  comparison of every other net and the layer comparison below M2 pass,
  run by hand with make's commands.
- The top's second round, run by hand on the first round's wires of the
  A0 attempt with its 2 nets: no violation (detailed route 99.1 s), and
  the V1 via check of its wires passed (248 checked, none outside).
- ``make check-eco-wires-cases check-a1-compare-negative check-a1-nets
  check-a1-nets-negative``: pass.

On the second trial of ``cts-07`` (26a1c8c's A0, which ``route-15``
repeats), ``make a1`` at 26a1c8c, 4 threads:

- The slice built as above: round 1 left one net with a new marker, round
  2 ended clean, 94 V1 vias inside their pins, ``drc_after`` 14 markers
  before, 14 after, none new.
- The top's round 1 (55 nets) ended with one router violation, an
  end-of-line keep-out on M2 at (256.099, 60.804) um between ``_06353_``
  and copies of held shapes, and one new square marker, an M1 short of
  ``a1_refused`` at (255.347, 34.936) um. Round 2 routed those 2 nets and
  stayed at 1 violation through its 64 iterations; we stopped it there.
  The copies that block ``_06353_`` belong to a held net,
  ``_05812_``, whose M2 touches the marker's corner in A0, but a violation
  against a copy names no net, so no round would route that net again.

Second fix, on trial
--------------------

``eco/a1_route.tcl`` now adds, after each round's route, the held nets
with a shape on a marker's layer within 0.1 um of a marker against
obstructions to that round's report as the marker's sources, so that the
next round routes them again. ``make a1`` with it on the same databases, 4
threads: the slice built again (round 1 left one net, round 2 clean, no new
marker). The top's round 1 named ``_05812_``, ``net10605`` and ``net6492``
at ``_06353_``'s marker, and round 2 routed those 5 nets with no router
violation after 3 iterations. The square check of rounds 2 and 3 still
found one new marker, an M1 short of ``a1_refused`` alone at (255.347,
34.936) to (255.349, 34.958) um, 2 nm wide, at the edge of a spare
NAND2's B pin. The router's own check passed it, and its box, blocked on
M1, did not move it, so make stopped after 3 rounds (``a1_route:
violations remain after 3 rounds``). The box runs from 1 nm inside to 1 nm
outside the east edge of the NAND2's Y pin, whose M1 strip spans x 255.330
to 255.348 um in ``patched.odb`` (``spare_g52_nand2x1``, MX, its cell edge
at 255.366 um); the nearest other M1 is 36 nm away. What the check reads
as the other side of the short was not found, and the failing round's wire
of that net is not written out. An earlier run on ``route-14``'s top met the same kind of marker at
x 255.347 um on ``spare_g55_tie_lo``.

Not run: the slice at 139ba99 (the change only concerns markers that the
router reports, and the slice's router reported none in either round),
``ci-a1``, and sign-off of the A1 levels.
