slew-03: a transition limit on the slices' input pins (trial)
=============================================================

``slew-02`` found that the slices' input pins carry no transition limit in
the slice's Liberty views, so that 41 nets from the top's centre reach
them above 320 ps at SS (worst 485.4 ps) while neither the top's repair
nor sign-off sees it. This trial puts the cells' limit on those pins and
runs the top again. It is not in the release.

Change and run
--------------

In a scratch clone of 53096e4, ``flow/scripts/abstract.tcl`` added
``max_transition : 320.0;`` after every ``direction : input;`` of the
written views (263 of them, buses and bits). With the slice's final
database kept (``make -o``), make wrote the views again and ran the whole
top, at 4 threads at low priority beside the release run (so its figures
are not equal to an 8-thread run's), then ``signoff run
signoff/cge_top.toml -j 4`` on it::

    make -o build/flow/cge_slice/final.odb gds-top NUM_CORES=4

Result
------

.. list-table::
   :header-rows: 1

   * - Top
     - ``route-10``
     - trial
   * - slew repairs at placement (``RSZ-0034``)
     - 154 nets, 244 buffers
     - 106 nets, 261 buffers
   * - hold buffers at global route
     - 112
     - 146
   * - nets over 304 ps at SS before the slew repair stage (any pin)
     - 94 (319 pins)
     - 3 (194 pins): a tie cell's net and nets driven by ``u_slice0``,
       of which the report names one (see ``slew-02`` on that report)
   * - SLVT swaps by the stage
     - 92
     - 0
   * - nets over 320 ps at a slice's input after it
     - 41, worst 485.4 ps
     - 0
   * - sign-off slew at SS
     - 0 pins over, worst 311.7 ps
     - 1 pin over: ``place7778/A``, 330.4 ps, on ``cfg_rdata[2]``,
       driven by ``u_slice0``'s output
   * - setup at SS, hold at FF (sign-off)
     - +23.2 ps, +4.3 ps
     - +19.8 ps, +3.0 ps
   * - port skew (sign-off)
     - 44.2 ps
     - 23.7 ps
   * - cell area
     - 3,193.4 um2
     - 3,249.1 um2
   * - top-to-slice skew at SS (``make targets-top``), worst
     - 54.9 ps (``u_slice3``)
     - 90.4 ps (``u_slice3``; the top's facing registers reach 448.0 ps)

The flow's own final report read -1.9 ps of hold at FF with two corners
loaded; sign-off, one corner at a time, read +3.0 ps. The trial's sign-off
also failed ``levels`` and ``record``, since the slice's views changed
without a sign-off run of the slice and the power then counted no slice
(81.6 mW); those two follow from the scratch set-up.

What it decided
---------------

The limit lets the top's repair at placement see the slice-bound nets, and
the channel buffers it adds remove every over-limit pin at the slices. One
net driven by a slice's output (``cfg_rdata[2]``) is left, which no swap of
a top driver can reach. The placement it led to also moved the top's late
tail further (the skew to slice 3 went from 54.9 to 90.4 ps at SS), so it
must come with the placement fix for the stray registers of
``cts-04``. The change is the next step for these nets, with a
fix for the slice-driven nets (a buffer at the slice's pin, or a stronger
output driver in the slice), and a release run from an empty build.
