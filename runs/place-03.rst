place-03: the centre sized for its south half
=============================================

``place-02`` left the south half of the centre at 62.0% before spares and
repair, against the plan's "about 60%" (review R12). The tap, stamp and
stream registers, the incoming beat register and the held part of the scale
word all sit along the south pins, and the scale lanes lean toward them. The
centre was therefore sized for 53% at synthesis in place of 55%, which widens
it from 69.93 to 71.55 um. Nothing else changed, and only the top was rerun
(``make place-top timing-top``, 3 min 56 s at 8 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-02``
     - ``place-03``
   * - centre width
     - 69.93 um
     - 71.55 um
   * - die
     - 460.35 x 92.61 um
     - 461.97 x 92.61 um (4.99:1)
   * - centre south, before spares and repair
     - 62.0%
     - 60.1%
   * - centre north, before spares and repair
     - 58.2%
     - 56.4%
   * - centre south, north, placed
     - 64.5%, 61.0%
     - 62.5%, 59.0%
   * - west strip, placed
     - 18.7%
     - 16.0%
   * - func setup WNS, TNS
     - +16.2 ps, 0
     - +15.9 ps, 0
   * - shift setup WNS, hold WNS (ideal clocks)
     - +6,561 ps, +10.7 ps
     - +6,593 ps, +11.9 ps
   * - placed cells (no taps, no macros)
     - 18,310
     - 17,802
   * - spares
     - 3.19%
     - 3.26%, grid 16.0 um
   * - SLVT share
     - 4.2%
     - 3.6%

The worst path is still the scale buffer read into ``u_scale.qm_scale_data``
(+15.9 ps, the lane path of R10)::

    u_scale.qm_scale_data[98]$_DFF_P_/D   829.33  813.44   15.89 (MET)

``make check-floorplan`` passes on both levels with the new sizing target.
