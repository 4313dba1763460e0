route-16: the top relaid for the scale and credit mends
=======================================================

The RTL mends of e153b09 change ``cge_top`` only: each scale word takes
one copy of ``SCALE`` through all its passes (58 registers beside the
lanes), and ``qm_credit_ready`` drops once per overdue response. This run
lays out the top again on them, with the A1 top on the new A0, and signs
off every level.

How it ran
----------

One clone (``/work/rel22``) beside the locked files, whose build folder
began empty on a new machine at 22:44 on 2026-12-25, at 8 threads
throughout. Commits were pulled into it as the run went on, and make
reran only the stages whose inputs changed (the stamps hash script and
source content):

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - What ran, and the result
   * - d60ede6
     - ``make -j2 slice``
     - the slice, 22:44 to 23:20; its RTL and scripts are unchanged since
       ``route-15``
   * - 2344bf2
     - ``make -j2 signoff``
     - the top, 23:18 to 23:54. Sign-off: ``goals`` failed, die 42,883
       um2 against 42,800. The centre is sized from the synthesized area
       at 53%, and the mend's area moved it up one 1.08 um step. Stopped.
   * - 5fb8830
     - ``make -j2 all``
     - the centre held at the frozen outline's 71.55 um (54.2% full); the
       top again, 00:18 to 00:58
   * - 0d6bdf6
     - ``make -j2 signoff``
     - with the bench of the mends: ``SIGNOFF PASS cge_slice`` (28);
       ``cge_top`` failed ``slack`` (setup -8.5 ps at SS, 2 endpoints,
       ``u_outgoing.pending_q[48]`` to ``after_q[7]`` and ``after_q[5]``)
       and ``electrical`` (160.7 ps of slew at ``u_slice0/core_rst_n``
       against its 150 ps budget). Stopped.
   * - 93a3a8c, 46bedee
     - ``make -j2 signoff``
     - the routed-database repair stage: the first left ``after_q[5]`` at
       -7.1 ps, the second crashed in the resizer (below)
   * - f65cbe4
     - ``make -j2 signoff``
     - from 01:44: the repair stage, the top's final stage and GDS, then
       everything after them (below)
   * - 2d231ac
     - ``signoff run signoff/cge_top_a1.toml -j 8 --record``, ``make
       handoff HANDOFF_A1=1``
     - 03:29 to 03:56: the A1 top's sign-off alone, with its
       ``frozen.except`` list rebuilt for the new top, and the hand-off
       manifests (below)

Top layout
----------

- Synthesis 15,615 cells (sign-off's count; d60ede6's RTL through the same
  synthesis gives 15,137). The mend adds 58 registers; the other
  differences are spread over many cell types and were not traced.
- Die 461.97 x 92.61 um, as frozen. Detailed route 7,994, 2,391, 1,912,
  181, 19, 8, 2, 2, 0 markers by round.
- The offset stage moved the slice pins by +13.7, +14.0, +9.5 and +10.1 ps
  at SS, and kept every slice's swaps (hold at the pins 48.4, 13.2, 17.2
  and 38.0 ps at FF).

Repair on the routed database
-----------------------------

The two misses came out of the routed top at the flow's own extraction
as well (``final_timing.rpt``, and the slew repair stage's report:
``place6050 ... BUFx4f_ASAP7_75t_SL has no SLVT twin of the same
footprint``), so no swap of the slew repair stage could reach the slew.
The repair stage of ``mk/eco.mk`` now runs between the clock offset and
final stages of the top (93a3a8c), timed from the slew repair stage's
SPEF:

- repair_design buffered ``u_slice0/core_rst_n`` (``wire10352``).
- The setup repair's first swap fixed ``after_q[7]``, but it then timed
  the 53 loads of ``place5559`` from placement and took ``after_q[5]``
  for repaired: -7.1 ps once extracted. From 46bedee the swaps are timed
  on the SPEF, read again after each pass. Ahead of repair_design a swap
  crashed in ``grt::GlobalRouter::addDirtyNet``, so from f65cbe4 the
  passes follow it. Pass 1 read -7.1 ps, pass 2 +15.8 ps.
- 1 new cell, 2 swapped to SLVT (``_24715_``, ``_24723_``), 2 nets
  rerouted in one round, no new marker of the router's check over the
  whole top (192 before and after), every other net's wires unchanged.

Verdicts as printed (f65cbe4)
-----------------------------

- ``SIGNOFF PASS cge_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``
- ``SIGNOFF PASS cge_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record``, ``lock`` among the passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cge_slice``
     - ``cge_top``
   * - setup at SS (func)
     - +24.7 ps
     - +15.8 ps (``pending_q[48]`` to ``after_q[14]``)
   * - hold at FF
     - +4.6 ps
     - +5.4 ps
   * - IR drop, VDD / VSS
     - 0.20% / 0.21%
     - 1.70% / 1.54%
   * - power
     - 28.5 mW
     - 196.1 mW with the slices
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - branches covered
     - 204 of 205
     - 345 of 347

The scale lanes at SS, read on the final database with its extraction
(``report_checks`` to every ``u_scale`` register): worst +30.5 ps, at
``u_scale.qm_scale_data[238]``, from the scale buffers' read.

Our checks
----------

- Scan shift and four-state passed on both A0 levels.
- Flat timing passed: setup +15.8 ps at SS, hold +3.0 ps at FF (func);
  crossings into or out of the slices +50.7 ps setup at SS (slice 3) and
  +6.5 ps hold at FF (slice 1).
- ``make targets`` passed every target. The skew between each slice's
  port registers and the top's registers that face it read 20.6, 18.4,
  20.6 and 20.6 ps at SS, 14.2, 16.0, 16.8 and 20.9 ps at TT and 14.9,
  18.4, 20.1 and 25.0 ps at FF for slices 0 to 3 (at most 30). IR drop
  together 1.91% (VDD) and 1.76% (VSS).
- ``make slice-context`` (run by hand after the top's sign-off): every
  slice pin group within its budget at SS and FF; the worst input
  264.5 ps of 280 (``u_slice3/cfg_wdata[29]``) and the worst output load
  27.5 fF of 30 (``u_slice2/scan_out[2]``) at SS.

A1
--

Built by make from the A0 databases above, at f65cbe4's scripts with the
same-net markers of 46bedee:

- Slice: 16 spare cells, 94 V1 vias all inside their pins; the patch
  route ended in round 1 with no new marker. Its square check, and the
  router check after the splice (14 markers before, 18 after), found 4
  same-net markers, listed and not counted: ``Metal Spacing`` and three
  ``Lef58EolKeepOut`` on M3 at (79.812, 26.861) um, all naming
  ``u_gradient.round_stale_q`` alone, the pattern of ``runs/a1-05.rst``
  (two of its vias whose M3 its own wire joins).
- Top: 20 spare cells and the spare flop ``spare_g51_sdfhx1`` (on
  ``clknet_leaf_47_core_clk_regs``, scan chain 1), 52 nets rerouted. Round
  1 found a ``Corner Spacing`` on M3 between ``a1_pair_differs_1`` and
  ``net7610`` (two nets, counted), and a ``Short`` and an end-of-line
  marker on M1 naming ``_06611_`` alone at a V1 via whose M1 lies inside
  the A pin of ``spare_g52_nor2x1`` (every shape there belongs to
  ``_06611_``; listed and not counted). Round 2 routed ``a1_pair_differs_1``
  with no marker. 250 V1 vias inside their pins; the router check after
  the splice found 59 markers before and 59 after, none new.
- ``SIGNOFF PASS cge_slice_a1: 29 passed``.
- ``cge_top_a1`` failed ``frozen`` alone (29 passed): its ``frozen.except``
  still named the A0 nets of the earlier top. The list was rebuilt from
  the nets whose V1 vias or M1 patches differ between sign-off's A0 and A1
  DEFs (2d231ac), and ``signoff run signoff/cge_top_a1.toml -j 8
  --record`` ran again on the same build: ``SIGNOFF PASS cge_top_a1: 30
  passed; not applicable: antenna, rebuilt, faults, record`` (setup +15.8
  ps at SS, hold +5.4 ps at FF, IR drop 1.70%). ``make signoff`` had ended
  with ``not passed: cge_top_a1 handoff`` (the hand-off found no report
  while that run was writing it); ``make handoff HANDOFF_A1=1`` after it
  collected all four levels, each with sign-off verdict PASS.
- ``check-a1-equiv``: 13,082 points of the slice and 12,337 of the top
  compared, none differ or unproven.
- Scan shift and four-state passed on both A1 levels, and the layer
  comparison found every layer below M2 equal to A0 on both.

What it decided
---------------

- The mends hold at the ports of both revisions and the top closes with
  them: all four levels ``SIGNOFF PASS`` on one build, and every target of
  ``make targets`` met, the top-to-slice skew among them for the first
  time.
- A miss left on the routed top is fixed by the repair stage and its
  reroute, not by a new layout.
- The A1 top's ``frozen.except`` list must be rebuilt whenever the A0 top
  is laid out again, as its comment says.

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 3 --out build/release/LEVEL``
for the four levels side by side at f79ed7c, from 03:57: ``SIGNOFF PASS
cge_slice: 29 passed`` and ``SIGNOFF PASS cge_slice_a1: 30 passed``. The two
top levels had passed every check that had ended, through ``gatesim``, when
they were stopped at 04:37 with ``mutants``, ``drc``, ``levels`` and
``goals`` unfinished. Release 1.1 is not made.
