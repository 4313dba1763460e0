a1-01: A1 metal-only ECO on the routed A0 levels
================================================

``make a1`` (``mk/a1_eco.mk``) was run at 4 threads on copies of the
``route-03`` databases (``A1_SLICE_START``, ``A1_TOP_START``), with the A1
synthesis of ``make synth-slice-a1 synth-top-a1`` at 2 threads, into a
scratch build. The slice was built first and the top on its views.

Patch logic
-----------

We compared the A0 and A1 synthesized netlists with ``eco/a1_compare.tcl``,
which cuts every register, macro and clock gate into inputs and outputs and
lets ABC prove each output pair. The comparison of the A0 routed netlists
against the A1 synthesis found exactly the changes of the two patches::

    slice: differ: u_gradient.grd_value[0..7]$reg.IQN.d
           13271 points compared, 8 differ or unproven, 0 gold outputs missing
    top:   gold only: u_config.own_id_seen_q$reg.IQN
           differ: u_config.g_entry[0..3].data_q[8]$reg.IQN.d
           12289 points compared, 4 differ or unproven, 3 gold outputs missing

The four ``data_q[8]`` cells share one input, bit 8 of the top answer
(``_05904_``), so the top patch ORs the flag into that net and moves its
four loads. ``eco/a1_slice.sv`` is mapped by ABC onto the spare masters,
while ``eco/a1_top.sv`` is written in them, since ABC took 29 cells, most of
them inverters, against 20. Where a master ran short, the binder used an
AOI22 or OAI22 with tied inputs as a NOR2 or NAND2, and a NAND2 or XOR2 as
an inverter.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - A0 nets read
   * - stale gating (slice)
     - 16 in groups 76, 77, 82, 83 (8 as NOR2, 8 as INV), 0.8 to 9.7 um
       from their neighbours
     - ``u_gradient.round_stale_q``, the 8 A0 D nets of ``grd_value_q``
   * - own-device flag (top)
     - 20 in groups 31, 36, 38, 39, 42, 43, 45, 47, 53 (6 XOR2, 4 NAND2,
       6 NOR2, 4 INV, AOI22, OAI22), 0.8 to 19.3 um; flop
       ``spare_g38_sdfhx1``
     - ``valid_q``, ``kind_q == 3``, the ``beat_device`` QNs, the
       ``own_device_q`` inverters, ``_06308_`` (STATUS clear), ``_06093_``
       (reset), ``_05904_``

The flop is clocked by ``clknet_leaf_52_core_clk_regs``, an ungated leaf
of ``core_clk``, and sits in chain 1 between ``u_incoming.holdoff_q[1]``
and ``u_config.tap_drops_q[2]`` (758 flops in A0, 759 in A1). The A1 chain
report is written beside ``final.odb``.

Route and checks
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice A0
     - slice A1
     - top A0
     - top A1
   * - nets rerouted
     - 
     - 31
     - 
     - 51
   * - detailed route, router violations
     - 
     - 99 s, 0
     - 
     - 477 s, 0
   * - instances, masters, places
     - 54,110
     - same
     - 48,672
     - same
   * - setup WNS at SS (TNS, endpoints)
     - -43.4 ps (eco-02)
     - -43.4 ps (-3,931 ps, 343)
     - -103.7 ps (route-03)
     - -103.7 ps (-6,181 ps, 283)
   * - hold WNS at FF
     - +5.7 ps
     - +5.7 ps
     - -11.6 ps
     - -11.5 ps (38 endpoints)
   * - M1 XOR polygons against A0
     - 
     - 8
     - 
     - 51

Passed: ``signoff run --only frozen,equiv`` on both levels (equiv 6 of 6,
frozen 6 of 6 with ``except`` naming the rerouted nets, as the check prints
nets), our comparison of both final netlists (13,271 and 12,292 points, 0
differ), ``tests/eco_wires`` (31 and 51 nets differ, all listed), every
layer of ``make layer-compare`` but M1, and ``make scan-shift-top`` on the
A1 netlists and chain reports (``5 chains traced, lengths agree with the
report``, ``PASS scan shift top: 5 runs in 328 s``). The A1 slice LEF
equals A0's.

Open
----

- M1 is not frozen. Every XOR polygon is the 18 x 11 nm end of a new V1
  via's M1 enclosure past the end of its pin. The detailed route runs with
  ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``
  (``eco/a1_route.tcl``), which did not keep these vias inside their pins.
  The old vias' enclosures are restored as M1 patches (77 and 217), which
  took the count from 35 and 214 down to 8 and 51.
- The router's own check of the changed squares finds 3 (slice) and 24
  (top) new markers, all Corner Spacing on M2 and M3, though the detailed
  route reported none. ``drc_after.rpt`` fails on them, so ``make a1``
  fails. A0 has 47 and 714 markers of that check in the same squares.
- Worked around in our own files: ``eco_wires.tcl`` writes a path rule from
  ``getRule`` without a RULE step, which crashed ``read_wires``
  (``eco/a1_splice.tcl`` clears it). ``eco_timing.tcl`` crashed in the
  fanout count, reported as -1 (``eco/a1_timing.tcl``). The whole-level
  ``drt::check_drc`` took over 26 GB and was killed, so ``eco/a1_drc.tcl``
  checks 20 um squares.
- Not run: sign-off DRC, LVS, timing and the bench on A1, and the scan
  shift of the A1 slice on its own.
