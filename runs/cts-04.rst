cts-04: the top's port registers against the slices'
====================================================

The third attempt at the skew between the top's registers that face a
slice and the slice's own port registers (at most 30 ps; 54.9 ps at SS in
``route-07``). The first two were the gate copies (``route-04``) and the
slices balanced to the view's longest path (``route-06``).

What sets the skew
------------------

We timed the rebuilt ``route-07`` top with OpenROAD's extraction at SS and
listed each slice's facing registers with their clock path (282 for each
pair of slices, the same for slices 0 and 1 and for slices 2 and 3):

.. list-table::
   :header-rows: 1

   * - Group (west pair)
     - Registers
     - Arrival at SS
   * - behind ``u_tap.u_west_gate.u_icg_clone4``
     - 21
     - 363.5 to 365.8 ps
   * - behind the other gate copies of ``u_tap`` and ``u_config``
     - 184
     - 369.7 to 386.3 ps
   * - ungated, on the register tree's leaves at the centre's west end
     - 77
     - 378.8 to 402.3 ps

The east pair is alike, but for five slice 3 flags (``u_tap.east_valid[7:4]``
and ``u_config.cfg_valid[3]``) that came out at 413.5 to 424.6 ps. Global
placement had left them over slice 2 (x = 317 to 355 um), and the
legalizer put them in the channel between slices 2 and 3 (x = 363.8 um),
100 um from the centre's tree. So three things add up:

- the five strays, 22 ps after the centre's latest register;
- the spread of the facing registers themselves, 39 ps on the west pair;
- the slices' offset against them: the slice pins arrive at 160.3 to
  178.8 ps, so the slices' port registers sit from 5 ps early to 23 ps late
  of the facing registers' middle.

Attempt
-------

Both remaining causes were taken on at once, on the rebuilt ``route-07``
floorplan and scan netlist, at 8 threads:

- ``global_place.tcl`` brings every register and clock gate that global
  placement left east of the west strip and outside the centre back to the
  centre's nearer edge (6 cells here).
- A stage between the clock tree and the global route (a script outside
  the flow) routed the design globally and set each slice's pin plus the
  view's longest clock path to the middle of its facing registers, in the
  global route's estimate, with delay buffers whose size came nearest. It
  read the slices 0.6 ps late to 12.1 ps early, and gave slices 1 to 3 a
  BUFx12f each at the pin.

Routed and extracted (``tests/targets/run.sh top`` on the result):

.. list-table::
   :header-rows: 1

   * - SS
     - ``route-07``
     - ``cts-04``
   * - facing registers, west pair
     - 363.5 to 402.3 ps (38.8)
     - 364.2 to 393.4 ps (29.2)
   * - facing registers, east pair
     - 369.7 to 424.6 ps (54.9)
     - 369.6 to 393.0 ps (23.4)
   * - slice pins
     - 160.3 to 178.8 ps
     - 179.5 to 198.8 ps
   * - skew, slices 0 to 3
     - 51.5, 38.8, 33.3, 54.9 ps
     - 51.3, 52.2, 49.0, 65.4 ps
   * - skew at TT, FF (worst slice)
     - 50.8, 49.8 ps
     - 55.2, 50.0 ps (28.6 and 28.1 ps on slices 1 and 2 at FF)
   * - router violations
     - 0
     - 0

The stray registers were the cause of the east pair's tail: with them in
the centre both pairs' facing registers span less than 30 ps at SS, TT
and FF. The offsets went the wrong way. The global route's estimate read
the slices about 20 ps earlier against the facing registers than the
extraction does, with up to 10 ps more from slice to slice, so the pin
delays that it asked for made every slice later still. Without a better
estimate of the clock at the global route, or a repair on the routed
database (which the flow does not yet have, ``eco-03``), the offset cannot
be set to within a few picoseconds, and the target stays missed.

Neither change is in release 1.0 (``route-08``), which had started from
an empty build before these results came in. The first change is the one
to take next: with it, both pairs' facing registers meet 30 ps among
themselves, and the offset is what is left. ``route-08`` repeats
``route-07``'s skew (54.5, 50.5 and 49.8 ps at SS, TT and FF).
