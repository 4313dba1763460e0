Mutant survivors
================

``signoff`` judges the bench by mutants. For each level it draws 30 mutants
over all modules and 20 more in control logic, from the RTL as Yosys reads
it, and a mutant is caught when a run of the bench fails or hangs. The bars
are 26 of 30 and 14 of 20. ``cge_top`` draws from every module of the block.
``cge_slice`` draws from the slice's own modules and is tested inside the
top's bench, through ``dut.u_slice0`` to ``dut.u_slice3``. Another
``--seed`` gives another draw, so we ran three draws on each level.

This note lists every survivor of those six draws, with the check that now
catches it or the reason why no port can show it. The RTL was not changed. A
survivor is named by its level, seed and number in
``mutants/mutants.csv`` (top seed 2 no. 17, say).

Runs
----

Every figure below comes from one of these commands, run from the project's
root on 4 cores with ``TMPDIR=/tmp``::

    signoff run signoff/cge_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/mutants/OUT
    signoff run signoff/cge_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out build/mutants/OUT
    signoff run signoff/cge_LEVEL.toml -j 4 --only coverage --out build/mutants/OUT

with ``--seed 2`` or ``--seed 3`` added for the other draws. "Before" is the
bench of eleven runs as it stood, "after" is the bench with the checks of
this note. All runs passed lock, design, bench, coverage and mutants, and
each draw was the same before and after. The eleven runs take 2.7 s of
simulation after (``rtl_simulation_s``, 2.8 s before), and the bench
figures are unchanged: spread rate 1.000, one-bank rate 0.500, gradient
latency 15 and scale rate 0.250.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Bench
     - Lines
     - Branches
     - All mutants
     - Control mutants
     - Wall time
   * - ``cge_top``
     - 1
     - before
     - 778 of 778
     - 339 of 341
     - 29 of 30
     - 18 of 20
     - 6 min 44 s
   * - ``cge_top``
     - 2
     - before
     - 778 of 778
     - 339 of 341
     - 29 of 30
     - 17 of 20
     - 6 min 27 s
   * - ``cge_top``
     - 3
     - before
     - 778 of 778
     - 339 of 341
     - 27 of 30
     - 17 of 20
     - 7 min 38 s
   * - ``cge_slice``
     - 1
     - before
     - 401 of 401
     - 204 of 205
     - 30 of 30
     - 19 of 20
     - 3 min 44 s
   * - ``cge_slice``
     - 2
     - before
     - 401 of 401
     - 204 of 205
     - 26 of 30
     - 19 of 20
     - 4 min 13 s
   * - ``cge_slice``
     - 3
     - before
     - 401 of 401
     - 204 of 205
     - 30 of 30
     - 17 of 20
     - 4 min 4 s
   * - ``cge_top``
     - 1
     - after
     - 778 of 778
     - 339 of 341
     - 29 of 30
     - 18 of 20
     - 6 min 34 s
   * - ``cge_top``
     - 2
     - after
     - 778 of 778
     - 339 of 341
     - 30 of 30
     - 17 of 20
     - 6 min 13 s
   * - ``cge_top``
     - 3
     - after
     - 778 of 778
     - 339 of 341
     - 28 of 30
     - 19 of 20
     - 5 min 25 s
   * - ``cge_slice``
     - 1
     - after
     - 401 of 401
     - 204 of 205
     - 30 of 30
     - 19 of 20
     - 3 min 24 s
   * - ``cge_slice``
     - 2
     - after
     - 401 of 401
     - 204 of 205
     - 27 of 30
     - 19 of 20
     - 3 min 28 s
   * - ``cge_slice``
     - 3
     - after
     - 401 of 401
     - 204 of 205
     - 30 of 30
     - 18 of 20
     - 3 min 22 s

Coverage
--------

Both levels pass the coverage check at its 90% bars with a wide margin, so
the check can run in CI as it is. Every line is reached. The branches left
are the saturating arms of the 16-bit counters, in ``cge_slice_regs`` (both
levels) and ``cge_config`` (top only). Reaching them takes at least 16,384
cycles of four drops per cycle on one counter, which we judged too long for
the bench.

With the bench after, the coverage group alone takes 70 s on ``cge_top``
(1 min 12 s of wall time) and 66 s on ``cge_slice`` (1 min 8 s), at 4
cores, almost all of it in the build. Within a whole function run it takes
about 100 s, beside the bench.

Survivors that ports show
-------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - What the ports show
     - Check that catches it
   * - top seed 2 no. 17, top seed 3 no. 96
     - ``cge_time_base.sv`` lines 116 and 109: ``skip_q`` is never set
       (``!jump`` inverted, or its reset mux held at 0)
     - a sample behind local time that is applied in the cycle without an
       advance skips nothing, so local time slews back slower
     - ``resets``, ToD sample pace and slew
   * - top seed 3 no. 24
     - ``cge_tod_capture.sv`` line 29: the hold term of ``req_q`` is 0, so
       ``req`` falls after one ``tod_clk`` cycle without waiting for ``ack``
     - samples come every 9 cycles instead of every 27
     - ``resets``, ToD sample pace and slew
   * - top seed 3 no. 97
     - ``cge_config.sv`` line 169: ``top_write`` held at 1 in the
       ``EPOCH_SHIFT`` write enable
     - any accepted request to address 0x02 with data from 8 to 28 sets
       ``EPOCH_SHIFT``, whatever its target or direction
     - ``registers``, address 0x02 at other targets and in a read
   * - slice seed 2 no. 27
     - ``cge_bank_queue.sv`` line 42: ``empty`` held at 1 in the tail, which
       marks the head as a second tail
     - when a queue holds one to three samples, a lane of the next cycle is
       ORed into the entry of another, so a sample is lost and a wrong row
       updated
     - ``banks``, lanes into a part-filled queue
   * - slice seed 3 no. 90
     - ``cge_row_flags.sv`` line 24: ``set_half == half[0]`` held at 1 for
       one half
     - a write sets that half's flag whatever the sample's epoch. A sample
       tapped at the end of a half and written after the next half began
       leaves a false flag, and its pair is not stale 16 epochs later
     - ``stale``, pairs at the end of a half

The new checks are these:

- ToD sample pace and slew (``sample_pace`` in ``resets``). A new sample
  needs ``ack`` to rise and fall through two-flop synchronizers on both
  sides, which takes at least six ``tod_clk`` cycles (24 ns). With the time
  of day running 25% fast every sample is ahead of local time and shows as a
  jump of ``fab_stamp``. The jumps must be at least 24 ns less one core
  period apart (26 cycles), and their largest spacing gives the pace. The
  holds of ``fab_stamp`` in that window fix the cycle without an advance.
  Then the time of day steps back 100 ns, and in nine rounds ``tod_clk`` is
  stretched once by a core period and a window of five sample periods is
  watched. Every sample must show as a hold outside the regular one, so no
  stretch of more than the pace plus two cycles may pass without one. The
  samples come every 27 cycles, a multiple of nine, and drift by one cycle
  in about 37 samples, so without the stretches hundreds of samples can
  pass before one lands in the cycle without an advance. That is why the
  older checks never saw the lost skip, though the specification states the
  rule: a sample behind local time skips the next advance.
- Address 0x02 at other targets (``registers``). Writes of 20 to address
  0x02 of targets 1 to 7, and a read of ``EPOCH_SHIFT`` whose data field
  holds 24, each followed by a read of ``EPOCH_SHIFT``, which must not have
  changed.
- Lanes into a part-filled queue (``queue_offsets`` in ``banks``). For every
  bank of every slice, one to three lanes go to the bank in one cycle and
  two to four in the next, before the first of them is dispatched, in all
  six combinations. Each lane has a pair of its own, and each pattern runs
  twice, so that the final sweep compares non-zero gradients of every pair
  with the model.
- Pairs at the end of a half (``stale``). In the last 14 ns of the two
  epochs that end a half (epoch numbers 7 and 15 modulo 16), pairs of every
  bank of every slice are tapped, and they come back 16 epochs later. They
  are stale, so ``STALE_COUNT`` must count them.

Each of these checks was seen to fail with its mutant on and to pass
without it, by the bench rebuilt on the run's ``mutated.v`` (the
``mutants/runs/NUMBER.log.cmd`` method).

Survivors that no port shows
----------------------------

The names in a ``signoff`` note can mislead. A clock gate's reset input is
one net in the flattened design, and the note names it after one of the
gates (often a queue entry) while the mutated logic is the one named after
"in the logic of". The place below is the mutated logic, found in the run's
``mutated.v``.

Gates held open on registers that are read only after a load:

- top seed 1 no. 106: ``u_slice1.g_pipe[3].u_pipe.u_read_gate`` always open.
  The read stage registers then load the queue head in every cycle. Their
  only readers are the bank address, the row flag read and the data stage.
  The bank address matters only with the bank enabled, which for a read
  needs ``read_valid_q``, and the data stage loads only when
  ``read_valid_q`` is high. In such a cycle the registers were loaded in the
  cycle of the dispatch, as without the mutant.
- top seed 1 no. 107: ``u_slice3.g_pipe[0].u_pipe.u_data_gate`` always open.
  The data stage registers are read only by the forwarding compare and the
  delay term, both of which go only into the filter stage, which loads only
  with ``data_valid_q`` (and in reset, when every gate is open anyway). In
  those cycles the data stage holds what it loaded with ``read_valid_q``, as
  without the mutant. After a reset of two cycles or more the filter and
  write registers may hold other values, but every path from them to a port
  is masked by a valid that reset cleared, and each is loaded again before
  its valid rises.
- top seed 2 no. 92, slice seed 3 nos. 101 and 106: ``at_offset != 0`` held
  at 1 in ``open`` of one queue entry. ``written`` also needs a selected
  lane, which needs ``at_offset``, so occupancy is unchanged. The extra loads
  fall on a free entry, whose contents reach nothing (dispatch and the pipe
  take the head only with ``head_valid`` and a grant), and the entry loads
  again in the cycle that fills it.
- slice seed 1 no. 110: ``lane_present != 0`` held at 1 in an entry's gate
  enable. The same argument, for a free entry within four of the tail.
- slice seed 2 nos. 10 and 91, top seed 3 no. 16: an entry gate, or the tap
  register's gate, not forced open in reset. These registers have no reset
  and carry data only, read only with a valid that loads in the same cycle
  as they do.

Loads that no output uses:

- top seed 1 no. 6: ``ren_in`` of scale buffer 1 held at 1. The buffer's
  read data is used only in the clamp cycle of pass 1 (``stored_select_q``
  is one-hot on the pass whose target stage loaded it, and the segment gate
  opens only for that pass), and that clamp cycle follows a real read of
  the same address. Nothing writes that address in between, because a
  write-back of the same sender is forwarded instead. In reset the other
  reads return the same word, as it is still unwritten.
- top seed 2 nos. 93 and 98: the ``target_valid_q`` enable of
  ``stored_select_q`` or ``forward_select_q`` held at 1. Outside reset, the
  pass and forward bits change only at edges after which ``target_valid_q``
  is high, so the extra loads repeat the held value. A core reset that cuts
  a word between its passes leaves other select bits, which then reach
  ``qm_scale_data`` only through the segments that reset loads, while
  ``qm_scale_valid`` is low. The specification gives scales with
  ``qm_scale_valid`` only, and the next word reloads every segment before
  it is valid.

Init in another order or with more writes:

- top seed 3 nos. 17 and 90: ``init_write`` for all 136 init cycles, or only
  for counts 64 to 135. Either way every credit and scale word is written
  with its reset value before init ends, and the rewrites carry the same
  values. The credit and scale writes blocked by them can't happen: taps
  and word beats are dropped during init, and a reset of two cycles or more
  clears every gradient in flight. After a one-cycle reset this no longer
  holds (see below).
- slice seed 2 no. 12: ``row_q[4]`` of ``cge_slice_init`` read inverted. The
  counter then visits rows 16, 1, 18, 3 and so on, which covers all 128 rows
  once and ends on row 127, so init writes every row in the same 128 cycles.
  No sample is dispatched during init.

A queue stamp that only ever compares young heads:

- slice seed 2 no. 9: ``stamp_q[5]`` held at 1. The stamp then advances 64
  values in 32 cycles, and two heads that entered d cycles apart differ by
  at most d + 64 for d below 64, so the age compare still gives the right
  order for any two heads less than 64 cycles apart. No head waits that
  long. A sample waits only for older samples. While older ones sit in two
  queues or more, one of them is dispatched in every cycle, because only
  the bank dispatched three cycles before is busy. Once they sit in one
  queue (at most eight), they leave at one every two cycles. With at most
  31 older samples that is at most about 31 + 8 + 3 = 42 cycles.

Faults that CI did not catch
----------------------------

Two one-line faults passed every check of CI at ``d1e07b7``, though both
show at the ports of ``cge_top``. Neither is among the mutants of the
seed-1 draw of ``cge_top`` in CI. The bench now catches each, and the RTL
is unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - What the ports show
     - Check that catches it
   * - ``cge_config.sv`` line 317: the reset of ``ready_count_q`` removed
     - a core reset that reaches the top while a response is held leaves
       ``ready_count_q`` at one. A response beat leaves during init, and the
       first read after the reset is answered with device 0 and an all-zero
       field
     - ``reset_held_response`` in ``config_credit``
   * - ``cge_time_base.sv`` line 62: ``if (take)`` inverted, so ``seen_q``
       is set in the first cycle after reset without a handshake
     - when no handshake is in flight at the core's release, local time
       loads from the first handshake after it instead of the second, and
       ``fab_stamp_valid`` rises one handshake early
     - first rise of ``fab_stamp_valid`` in ``check_time_base`` (every run,
       at power-up), and ``core_before_tod`` in ``resets``

The new checks are these:

- Core reset against a held response (``reset_held_response``). Against a
  credit in every cycle, a read at the pins in cycle I is held from I+8
  until its idle slot in I+11. In nine trials ``core_rst_n`` falls in I+5
  to I+13 for five cycles, so that the synchronized reset reaches the top
  before, while and after the response is held. After init the bench runs
  40 cycles with no request, against saturating credits in odd trials and
  with every slot idle in even ones, and then one read. A beat during init,
  a response in a slot with none due, ``qm_credit_ready`` low with no
  response waiting two cycles, or a wrong answer to the read fails. With
  the fault, three of the nine trials failed, each with a beat during init
  and a wrong answer to the read after it.
- First handshake after the ToD reset (``check_time_base``). Where both
  resets were low together and ``tod_rst_n`` fell at least 16 ns before
  the core's release, ``fab_stamp_valid`` may rise no sooner than 28 ns
  (32 cycles) after ``tod_rst_n`` rises, counted from the first cycle whose
  check samples ``tod_rst_n`` high (the plan's time base section). The
  bench takes the resets as low together where ``tod_rst_n`` is first seen
  high after the cycle in which ``core_rst_n`` fell. A ToD reset that was
  over before the core reset began is not bounded. At power-up the bench
  releases ``tod_rst_n`` three cycles before ``core_rst_n``, so every run
  checks this once. ``core_before_tod`` in ``resets`` also lowers both resets together, raises ``core_rst_n`` 24
  cycles later and ``tod_rst_n`` 10, 40, 150 and 200 cycles after that.
  Without the fault local time became valid 40 to 44 cycles after
  ``tod_rst_n`` rose in those four rounds, and 40 after it at power-up;
  with the fault, 13 cycles after it at power-up in all eleven runs, each
  of which failed.

Each check was seen to fail with its fault on and to pass without it, in
the bench built by Verilator as ``signoff`` builds it, on a copy of the RTL
with the one line changed. The A1 patches were written again against the
new bench. Their bench lines are unchanged, except that the A1 bench's
watchdog now lists ``config_credit`` at 7,000 cycles, as the A0 bench does.

The time-base check is weaker than the rule it stands for. After a core
reset alone the ToD side keeps running, and the ports do not show where
its handshake stands at the release. The fault then only makes
``fab_stamp_valid`` rise one handshake sooner, and the bench has no bound
that tells the two apart: with the RTL as it is, local time became valid
12 cycles after the release of a five-cycle core reset in
``reset_held_response``. By our reading of the RTL, the handshake that the
core saw at its release had then begun before the reset, and the ToD side
had already seen its ``ack``. So the fault is caught only where the ToD
reset has acted before the core's release.

Open
----

- A one-cycle pulse of ``core_rst_n`` (low across one rising edge) resets
  the top for one cycle, but each slice one cycle later through its extra
  reset register. A gradient held in a slice's output register then reaches
  the top in its first cycle out of reset and sets a pending bit. The word
  leaves as a kind 1 beat during init. In a scratch run (the bench with a
  run of twelve such pulses, pulse at the middle of cycle 241) beats for
  words 10, 13 and 15 left in cycles 248 to 250, and 36 beats in all across
  the pulses. Pulses of two and three cycles gave none. The specification
  states no shortest reset, and says that the pending map is clear after a
  core reset and that samples in flight are lost. This is not in the bench,
  because it fails on the present RTL, and it needs a decision: a shortest
  reset in the specification, or a fix in the RTL.
- The saturating arms of the counters are not reached (see Coverage), so a
  mutant there would survive. None was drawn in these six runs.
