route-17: the top relaid for the sign compare of the time base
==============================================================

``cge_time_base`` compared the target with local time as two unsigned
48-bit numbers, so at the 2^48 wrap of the time of day a target just past
the wrap was taken as behind and one just before it as ahead. After a
backward step of the time of day local time then jumped back through the
wrap, and the slices' stale rule failed every pair. The mend (708015d)
judges the target by the sign of the 48-bit difference. The slice's RTL is
unchanged. This run lays out the top again on it, builds the A1 top on the
new A0, and signs off every level.

How it ran
----------

One clone (``/var/cache/cge/route17``), whose build folder began empty on
a new machine at 06:15 on 2026-12-27, at 8 threads throughout. Commits were
pulled into it as the run went on, and make reran only the stages whose
inputs changed. The locked files were put beside the clone during the run:
the first sign-off of the slice and of the top found none (``lock`` not
applicable), and every later one compared them.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - What ran, and the result
   * - 708015d
     - ``make -j2 signoff``
     - the slice, 06:15 to 07:03, and the top to its routed-database
       repair. The repair's route ended clean and the router's check
       after the splice found 4 new markers (below). Stopped by make.
   * - 6ad0aa0
     - ``make -j2 signoff``
     - the repair again with held shapes as obstructions: no new marker.
       ``SIGNOFF PASS cge_slice`` (27 passed, ``lock`` not applicable).
       ``cge_top`` failed ``electrical`` (166.3 ps of slew at
       ``u_slice0/core_rst_n`` against its 150 ps budget) with every other
       check passed that had ended; stopped during ``mutants``.
   * - d039e4c
     - ``make -j2 signoff``, and ``make a1-slice`` beside it
     - the repair's second pass, the top's final stage and GDS, the A0
       sign-off and our checks, and the A1 top until its patch route
       stopped after three rounds with one net left. Stopped.
   * - e22ca29, 1fb0547
     - the fourth route round by hand, ``make a1-top``, ``signoff run`` on
       each A1 level, ``make check-a1-equiv layer-compare scan-shift-a1
       four-state-a1`` and ``make handoff HANDOFF_A1=1``
     - 11:33 to 12:53: the A1 levels (below), and the hand-off of all four
       levels, each with sign-off verdict PASS

Top layout
----------

- Synthesis 15,807 cells, against 15,615 for ``route-16``'s RTL: the
  difference and zero test of the mend replace two 48-bit comparators.
- Die 461.97 x 92.61 um, as frozen. Global route without overflow.
  Detailed route 9,618, 2,545, 2,209, 113 and 0 markers by round.
- The time base at SS in sign-off's timing of the final top: worst into
  ``local_q`` +44.3 ps (``u_time.target_q[2]`` to ``u_time.local_q[1]``),
  where the top's worst path is +26.6 ps (``u_tap.valid_q[0]`` to
  ``u_config.tap_drops_q[4]``).

Repair on the routed database
-----------------------------

The first pass started from -23.8 ps of setup at SS and 4 slew misses.
repair_design added 7 buffers and the setup swaps brought setup to +12.3
ps, with 18 nets to reroute. Their route ended with no violation, but the
router's check of the spliced top then found four markers that the input
did not have::

    Corner Spacing on M3 at (257.5260, 12.7180), sources {net:_00026_ net:net6367}
    Corner Spacing on M2 at (256.1630, 15.9840), sources {net:_00330_ net:_08870_}
    Corner Spacing on M4 at (270.8050, 10.0560), sources {net:_04902_ net:u_outgoing.slot_device_q\[2\]}

The held nets are special wires in the reroute's session, and the router
checks no corner spacing against special wires, as the A1 route had
already found. From 6ad0aa0 the repair's route copies every held shape on
M2 and above within 1 um of a rerouted net's guides as an obstruction
while it runs (108,905 shapes in 784 bins of 2 um). Round 1 then ended
with 15 violations on 7 nets, 5 of them held nets at markers against the
copies, and round 2 routed those 7 clean. The router's check found 347
markers before and 347 after, none new, and every other net's wires were
unchanged (23 nets rerouted).

Sign-off then failed the top on one pin's slew, which the flow's own
extraction showed as well:

.. list-table::
   :header-rows: 1

   * - Pin
     - Budget
     - SS
     - TT
     - FF
   * - ``u_slice0/core_rst_n``
     - 150 ps
     - 166.3 ps
     - 163.7 ps
     - 162.6 ps

The first pass had buffered that net with a BUFx16f (``wire11093``) at x
199.9 um, 100 um from the pin at the east edge of slice 0, and timed the
new net from placement within its budget. From d039e4c a second pass
repairs the first's result from the first's own extraction. It found the
one slew miss, added 1 buffer, rerouted 6 nets in one round with no new
marker (347 before and after) and left setup at +12.3 ps at SS.

Verdicts as printed (d039e4c)
-----------------------------

- ``SIGNOFF PASS cge_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. The slice's layout is that of
  ``route-16``: the same figures to the tenth of a picosecond.
- ``SIGNOFF PASS cge_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record``, ``lock`` among the passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_slice``
     - ``cge_top``
     - ``cge_top`` in ``route-16``
   * - setup at SS (func)
     - +24.7 ps
     - +26.6 ps
     - +15.8 ps
   * - hold at FF
     - +4.6 ps
     - +4.4 ps
     - +5.4 ps
   * - IR drop, VDD
     - 0.21%
     - 1.70%
     - 1.70%
   * - power
     - 28.5 mW
     - 196.3 mW with the slices
     - 196.1 mW
   * - cells at synthesis, placed
     - 23,626, 25,674
     - 15,795, 23,164
     - 15,615, 22,304
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - branches covered
     - 204 of 205
     - 345 of 347
     - 345 of 347

The top's control mutants drawn from the new RTL differ from
``route-16``'s draw. Its two survivors, 106 and 107, hold a clock gate of
a slice open (``doc/mutants.rst``, survivors that no port shows).

Our checks
----------

- Scan shift and four-state passed on both A0 levels.
- Flat timing passed: setup +11.4 ps at SS (the crossing into slice 3)
  and hold +0.6 ps at FF (the crossing into slice 2), func.
- ``make targets`` failed the skew between the top's and each slice's
  port registers, and passed every other target:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Slice 0
       - Slice 1
       - Slice 2
       - Slice 3
     * - SS
       - 31.1 ps
       - 31.1 ps
       - 41.9 ps
       - 31.1 ps
     * - TT
       - 30.1 ps
       - 30.1 ps
       - 37.6 ps
       - 30.0 ps
     * - FF
       - 29.8 ps
       - 31.6 ps
       - 36.1 ps
       - 31.1 ps

  The target is at most 30 ps, and ``route-16`` met it (25.0 ps at most).
  The top's facing registers spread over 389.1 to 420.2 ps at SS, against
  389.3 to 410.1 ps that the clock offset stage aimed at. That stage takes
  back the swaps of a root or trunk whose registers or pins are left with
  less than 10 ps of hold at FF: here it took back those of 21 of the 95
  facing roots and of slice 2's trunk (hold 8.7 ps at its pins), so slice
  2's pin stayed at 162.3 ps where 175.6 ps was wanted. The tree was not
  built again in this run.

A1
--

Built by make from the A0 databases above:

- Slice: the same result as ``route-16``'s, since the slice's databases
  are the same. 94 V1 vias inside their pins, the patch route ended in
  round 1, and the router check after the splice found 14 markers before
  and 18 after, none new, the 4 same-net markers of ``u_gradient.round_stale_q``
  listed and not counted. ``SIGNOFF PASS cge_slice_a1: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, in a run of that level's
  sign-off alone on this build (``signoff run signoff/cge_slice_a1.toml
  -j 7`` with an ``--out`` of its own, beside ``make signoff``), ``lock``
  and ``frozen`` among the passed: setup +24.7 ps at SS, hold +4.6 ps at
  FF, 32 nets rerouted, no cell added, removed, resized or moved.
- Top: the patch used 20 spare cells and the spare flop
  ``spare_g52_sdfhx1`` and joins 52 nets. Its route (64 iterations a
  round, with every held shape in the squares of the change copied as an
  obstruction) left violations on 18, 14 and 1 nets in rounds 1 to 3:

  .. list-table::
     :header-rows: 1

     * - Round
       - Nets routed
       - Router violations at the end
       - New markers in the squares
     * - 1
       - 52
       - 6, shorts on M2 at (255.6, 20.1) um and on M3 at (268.8, 78.9) um
       - 0
     * - 2
       - 18 (15 held nets among them)
       - 10
       - 1 (``net6136``, end of line on M2)
     * - 3
       - 14
       - 0
       - 1 (``net5590``, end of line on M3 against a clock net)
     * - 4
       - 1
       - 0
       - 0

  make stopped after round 3, as ``A1_ROUTE_ROUNDS`` was 3. Round 4 ran
  by hand with the recipe's command and environment on the same build,
  and ``make a1-top`` went on from its wires: 425 V1 vias inside their
  pins, and the router check after the splice found 241 markers before
  and 236 after, none new. Four rounds are the default from e22ca29.
- ``make a1-frozen-nets`` gave 44 A0 nets with M1 or V1 changes (the
  patch's inputs and the held nets that rounds 2 to 4 routed again), and
  ``frozen.except`` was written from them (1fb0547).
- Sign-off of each A1 level ran alone on the build, ``--record``, at
  1fb0547: ``SIGNOFF PASS cge_slice_a1: 29 passed`` and, after a first run
  of the top that started before the slice's had written its report and
  failed ``levels`` alone (``no run of its own has judged this GDS``, every
  other check passed), run again, ``SIGNOFF PASS cge_top_a1: 30 passed; not applicable: antenna,
  rebuilt, faults, record`` (setup +19.4 ps at SS, hold +5.1 ps at FF, IR
  drop 1.70%, 78 nets rerouted, no cell added, removed, resized or moved).
- ``check-a1-equiv``: 13,082 points of the slice and 12,337 of the top
  compared, none differ or unproven. Scan shift and four-state passed on
  both A1 levels, and the layer comparison found every layer below M2
  equal to A0 on both.

While the views for the hand-off were made, a make with ``NUM_CORES=4``
in the same build rewrote the slice's floorplan, power grid and tap
databases and three stamps before it was stopped. The stamps were written
again at 8 threads and the databases given back dates older than their
successors; nothing after the taps stage was rebuilt, and every later
database is the one built at 8 threads.

``runs/signoff.csv`` holds the figures that these sign-off runs recorded.

What it decided
---------------

- The sign compare holds at the ports of both revisions (the ``wrap`` run
  in every bench) and the top closes with it: setup +26.6 ps at SS, the
  time base's own paths +44.3 ps.
- A repair among held wires must check the held wires as obstructions,
  and a repair that builds nets must be timed again from its own
  extraction: the second pass found the one miss that the first left.
- The offset stage's hold guard can undo the top-to-slice skew: the target
  that ``route-16`` met is missed here by up to 11.9 ps.
- The A1 top's patch route needs a fourth round on this top.
