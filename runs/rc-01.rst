rc-01: the flow's parasitic estimate against sign-off's extraction
==================================================================

The slice read +19.4 ps at placement and met setup at its global-route
repair, yet sign-off's extraction of the routed slice fails setup by
43.4 ps on 343 endpoints and has 396 slew misses at SS. We timed the
``route-03`` slice database (``final.odb``) three ways in a scratch folder:
with sign-off's own SPEF, with the flow's global-route estimate and with its
placement estimate, and compared the nets one by one. The scripts are
``flow/scripts/rc_correlation.tcl`` (opens the database as ``open.tcl``
does, times one view and writes the net tables) and
``flow/scripts/rc_fit.py`` (the scatter, the fits and the comparison). They
are not part of the flow.

Commands
--------

``RUN`` is the scratch folder, holding copies of the database and of
sign-off's ``SS.spef`` and ``FF.spef`` (the two files are identical, since
the kit has one rules file). The global-route view repeats the layers,
reserves and clock rules of ``global_route.tcl`` before its route, and took
7 minutes at 2 threads, most of it in pin access::

    export LEVEL=slice DESIGN=cge_slice CLOCK_TREE_BUILT=1 SCAN_HOLD=0 \
      STAGE_IN=$RUN/final.odb SDC_FILE=flow/sdc/cge_slice.sdc BUILD_DIR=$RUN
    RC="$FLOW_HOME/platforms/asap7/setRC.tcl $RUN/proposed.tcl"
    NUM_CORES=1 CORNER=slow RC_VIEW=spef SPEF_FILE=$RUN/SS.spef RC_OUT=$RUN/spef_ss \
      openroad -exit -no_init -threads 1 flow/scripts/rc_correlation.tcl
    NUM_CORES=2 CORNER=slow RC_VIEW=global_route RC_FILES="$RC" RC_OUT=$RUN/gr_ss \
      openroad -exit -no_init -threads 2 flow/scripts/rc_correlation.tcl
    NUM_CORES=1 CORNER=slow RC_VIEW=placement RC_FILES="$RC" RC_OUT=$RUN/pl_ss \
      openroad -exit -no_init -threads 1 flow/scripts/rc_correlation.tcl
    python3 flow/scripts/rc_fit.py fit --signoff $RUN/SS.spef \
      --routed $RUN/spef_ss/nets.tsv --route $RUN/gr_ss/nets.tsv \
      --global-route $RUN/gr_ss/setRC/estimate.spef \
      --placement $RUN/pl_ss/setRC/estimate.spef \
      --report $RUN/fit.txt --rc-file $RUN/proposed.tcl
    python3 flow/scripts/rc_fit.py compare --signoff $RUN/spef_ss \
      --estimate $RUN/gr_ss/proposed --spef $RUN/SS.spef

The fit reads the platform's estimates, so the views were first run with
``setRC.tcl`` alone and again with both files. The fast corner takes
``CORNER=fast`` and ``FF.spef``. ``compare`` fails when the worst slack of
the corner's own check (setup at slow, hold at fast) differs from the
extraction's by more than 15 ps (setup) or 5 ps (hold). It failed on the
platform's global-route estimate (17.46 ps) and on a summary with a missing
line, and passed on the proposed values.

Sign-off's figures were reproduced exactly from its SPEF: setup -43.41 ps,
TNS -3,921.9 ps, 343 failing endpoints and 396 slew misses at SS, hold
+5.66 ps at FF. The wire lengths read from the database's routes are within
0.1 to 2.4% of the per-layer totals that the detailed router printed before
its last rounds.

Where the gap comes from
------------------------

Long nets carry too little capacitance in the estimate, and short nets too
much. Against the extraction, the global-route estimate with the platform's
values gives (ratio extracted / estimated, signal nets):

.. list-table::
   :header-rows: 1

   * - Routed length
     - Nets
     - p10
     - p50
     - p90
     - Sum ratio
   * - under 5 um
     - 16,493
     - 0.26
     - 0.62
     - 1.06
     - 0.704
   * - 5 to 20 um
     - 4,709
     - 0.79 to 0.83
     - 1.10 to 1.15
     - 1.28 to 1.32
     - 1.05
   * - 20 to 100 um
     - 3,559
     - 1.02 to 1.08
     - 1.20 to 1.22
     - 1.31 to 1.33
     - 1.19 to 1.20
   * - 100 um and more
     - 114
     - 1.00
     - 1.17
     - 1.27
     - 1.152

By the layer that carries most of a net's wire the median ratio is 0.62 on
M2 (6,663 nets), 0.82 on M3 (14,600), 1.11 on M4 (1,945) and 1.23 on M5
(1,667). Two causes separate cleanly when the estimate is walked to the
extraction in steps (wire capacitance of the signal nets, pF):

.. list-table::
   :header-rows: 1

   * - Step
     - All
     - Under 20 um
     - 20 um and more
   * - global-route lengths, platform values (the estimate)
     - 45.93
     - 14.93
     - 31.00
   * - detailed-route lengths, platform values
     - 42.10
     - 11.67
     - 30.43
   * - detailed-route lengths, fitted values
     - 50.43
     - 13.73
     - 36.70
   * - extraction
     - 50.69
     - 13.80
     - 36.89

- The capacitance per um is low on M3 to M5. Fitted on the detailed
  route's own lengths, the extraction gives 19 to 24% more than
  ``setRC.tcl`` on those layers, and that is the whole gap on long nets.
- The global route's layer assignment is not the detailed route's. It
  puts 2.2 times the detailed route's M2 wire on M2 and 40% less on M4, so
  short nets read 28% too much (their M2 stubs to the gcell centres). The
  detailed route also has 2.3 to 4.3 times the global route's cuts on V2 to
  V4.
- Resistance is not the problem. The fitted wire resistance is lower than
  the platform's on M2 (32 against 46 ohm/um) and M3 (32 against 36) and
  close on M4 and M5, and the same fit recovers the cut resistances that
  sign-off sets (17.6 to 17.8 ohm on V1 to V3 against 17.2, 12.2 on V4
  against 11.8). The estimate's total resistance is 9% above the
  extraction's, and on nets over 20 um its Elmore delay to the slowest sink
  has a median ratio of 1.01 to 1.05 but a p10 of 0.5: the Steiner trees
  put more wire between driver and far sinks than the router did. The
  worst path's 20-load net ``net2140`` reads 72.5 ps in the estimate and
  42.9 ps extracted.
- The 1.5 fF reading of net ``_16278_`` (``eco-01``) came from timing
  straight after ``extract_parasitics``, not from the estimate. The
  global-route estimate of that net is 11.25 fF, against 14.40 fF extracted.
- The slew misses sit on 58 nets, most of them 80 to 130 um nets driven by
  ``SDFHx1`` outputs with 9 to 13 loads. The extraction gives them 1,228 fF
  in all, the estimate 1,027 fF.

Layer values
------------

Capacitance was fitted by least squares of each net's extracted total
against its length per layer, through the origin, on the global route's
lengths (which the estimate uses). Resistance was fitted on the detailed
route's lengths after taking off the cuts at sign-off's values. Fitted on
the global route's lengths it rose to 50, 40 and 26 ohm/um on M2 to M4,
because it took up the detailed route's extra cuts, and it made the
estimate far too pessimistic (see the candidates below). The placement
estimate's single value is the extraction's total over the Steiner length.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``setRC.tcl`` R, ohm/um
     - Proposed R
     - ``setRC.tcl`` C, fF/um
     - C fitted on detailed lengths
     - Proposed C (fitted on global lengths)
   * - M2
     - 46.23
     - 32.07
     - 0.1845
     - 0.1908
     - 0.1704
   * - M3
     - 36.33
     - 31.71
     - 0.1540
     - 0.1903
     - 0.1962
   * - M4
     - 20.31
     - 18.56
     - 0.1894
     - 0.2260
     - 0.2285
   * - M5
     - 19.30
     - 19.02
     - 0.1716
     - 0.2135
     - 0.2104
   * - signal wire (placement)
     - 32.32
     - 56.52
     - 0.1733
     - 
     - 0.2327
   * - clock wire (placement)
     - 51.40
     - 57.01
     - 0.1445
     - 
     - 0.2108

The residuals of the capacitance fit are 0.33 fF rms (median 8% of the
net) on the detailed lengths and 0.48 fF (median 29%) on the global
lengths, where short nets scatter widely.

Before and after
----------------

All on the same database, func mode with the scan ports held at 0, setup
and slew at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Extraction (sign-off)
     - Global route, ``setRC.tcl``
     - Global route, proposed
     - Placement, ``setRC.tcl``
     - Placement, proposed
   * - worst setup slack
     - -43.41 ps
     - -25.95 ps
     - -51.30 ps
     - +20.11 ps
     - -39.93 ps
   * - setup TNS
     - -3,921.9 ps
     - -689.2 ps
     - -3,367.5 ps
     - 0
     - -2,660.3 ps
   * - failing endpoints
     - 343
     - 47
     - 236
     - 0
     - 335
   * - slew misses at SS
     - 396
     - 32
     - 420
     - 0
     - 230
   * - capacitance misses
     - 0
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack at FF
     - +5.66 ps
     - +9.92 ps
     - +9.40 ps
     - +4.63 ps
     - +8.50 ps

After the change the nets over 5 fF read extracted / estimated 1.03 at the
median, 1.14 at p90 and 1.19 at p95 in the global-route estimate (1.21,
1.33 and 1.35 before). Other sets were tried in the same global-route
session:

.. list-table::
   :header-rows: 1

   * - Set on M2 to M5
     - Worst setup
     - TNS
     - Failing
     - Slew misses
   * - C and R fitted on global lengths
     - -100.88 ps
     - -10,456 ps
     - 378
     - 488
   * - C fitted on global lengths, platform R
     - -76.84 ps
     - -7,293 ps
     - 314
     - 472
   * - C and R fitted on detailed lengths
     - -56.34 ps
     - -4,957 ps
     - 354
     - 438
   * - C on global, R on detailed lengths (proposed)
     - -51.33 ps
     - -3,377 ps
     - 236
     - 421

Margins
-------

With the proposed values the global-route estimate still reads some
endpoints better than the extraction:

.. list-table::
   :header-rows: 1

   * - Figure, estimate against extraction
     - p50
     - p95
     - p99
     - Max
   * - setup slack of the 339 endpoints that fail at sign-off
     - -1.9 ps
     - 10.8 ps
     - 13.3 ps
     - 15.5 ps
   * - hold slack at FF, endpoints under 30 ps (3,486)
     - +0.3 ps
     - 4.1 ps
     - 6.6 ps
     - 12.7 ps
   * - slew margin that flags each of the 396 slew misses
     - -3.8%
     - 4.7%
     - 5.5%
     - 8.8%
   * - net capacitance, extracted / estimated, nets over 5 fF
     - 1.03
     - 1.19
     - 1.29
     - 1.45

We propose a setup margin of 15 ps (it flags 338 of the 339), a hold
margin of 10 ps as now (4 of 3,486 endpoints are read more than 10 ps
optimistic), a slew margin of 10% and a capacitance margin of 20%. No view
has a capacitance miss, and the worst extracted load is 16.9 fF against
23.0 fF, so the capacitance margin is set from the net scatter alone.

Out of sample: the top
----------------------

The same views on the ``route-03`` top (``final.odb`` and its sign-off
SPEF) read setup -103.72 ps extracted and -117.11 ps estimated with the
platform's values. The top's own fit agrees with the slice on M2 to M5
within 4% (0.172, 0.188, 0.231 and 0.205 fF/um) but finds M7 at
0.226 fF/um against the platform's 0.147, and M6 at 0.168 against 0.176.
None of the fitted sets brings the top's estimate within 15 ps:

.. list-table::
   :header-rows: 1

   * - Top, global route, SS
     - Worst setup
     - TNS
     - Failing
     - Slew misses
   * - extraction (sign-off)
     - -103.72 ps
     - -5,852 ps
     - 263
     - 245
   * - ``setRC.tcl``
     - -117.11 ps
     - -984 ps
     - 16
     - 63
   * - the slice's values
     - -82.37 ps
     - -1,117 ps
     - 73
     - 130
   * - the slice's values, the top's M6 and M7
     - -80.56 ps
     - -3,279 ps
     - 175
     - 161
   * - the top's own fit
     - -71.89 ps
     - -2,894 ps
     - 152
     - 160

At the top's worst endpoint every estimate has the data arriving 22 to
28 ps earlier than the extraction, and with the platform's values the
capture clock also arrived 35 ps early, which hid the data path's shortfall.
The top's gap is therefore not only a matter of layer values, and it was
not traced further.

Proposed change
---------------

For the slice only, after ``source $platform_dir/setRC.tcl`` in
``open.tcl``::

    if {$level eq "slice"} {
      set_layer_rc -layer M2 -resistance 3.2073E-02 -capacitance 1.7035E-01
      set_layer_rc -layer M3 -resistance 3.1711E-02 -capacitance 1.9619E-01
      set_layer_rc -layer M4 -resistance 1.8560E-02 -capacitance 2.2846E-01
      set_layer_rc -layer M5 -resistance 1.9022E-02 -capacitance 2.1038E-01
      set_wire_rc -signal -resistance 5.6522E-02 -capacitance 2.3272E-01
      set_wire_rc -clock -resistance 5.7007E-02 -capacitance 2.1079E-01
    }

``set_wire_rc -clock -layer M5`` in ``cts.tcl`` and ``global_route.tcl``
then takes the fitted M5. In ``global_route.tcl``, for the slice,
``repair_design -slew_margin 10 -cap_margin 20`` and
``repair_timing -setup -setup_margin 15 -repair_tns 100``, with
``repair_hold -hold_margin 10`` unchanged.

Not checked
-----------

- The values were fitted and judged on the same slice database, and the
  top's check above shows that they do not transfer to the top's M6 and
  M7 wiring without its own fit.
- No flow stage was rerun with the new values, so their effect on repair
  (cells, area, route) is unknown. The margins are read from the routed
  netlist, which is already repaired.
- The placement estimate stays blind to long high-fanout nets: ``net2140``
  reads 13.9 fF there against 26.0 fF extracted, and 114 endpoints of its
  cone read about 220 ps better at placement than at sign-off with the
  platform's values (about 100 ps with the proposed ones).
- Coupling is taken as grounded capacitance, as the timer takes it. The
  clock nets were compared but not fitted per layer, and clock latency and
  skew against the extraction were not compared.
- Only the slow and fast corners of one SPEF were read (the kit has one
  rules file), and typical was not timed.

What the flow took
------------------

Commit 35aef26 puts the whole fitted file (``flow/scripts/layer_rc.tcl``,
written by ``rc_fit.py``) in ``open.tcl`` for both levels, one file for
every stage, and keeps 15% of slew and capacitance and 10 ps of setup at
global route. That was set before the check on the top above was done. On
``route-03``'s top the fitted values read 21 ps optimistic and the
platform's 13 ps pessimistic, so the top's next route is expected to come
out about 20 ps below its global-route estimate. A fit of the top's own M6
and M7 (M7 at 0.226 fF/um against 0.147) is the next step.
