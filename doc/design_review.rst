Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every finding below was
accepted, and the plan in ``plan.rst`` carries its fix. A second reading of the
plan later raised the cases S1 to S6. No requirement was eased for any of them.

Each row names the bench run (``+test=NAME`` of ``tb/cge_tb.sv``), the check
or the flow run that covers it. Bench runs are listed in ``README.rst``, flow
runs in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With one in-order queue per slice, a head waits whenever its bank
       writes in that cycle. Sources on banks 0, 1, 2, 0, 3, 1, 2, 3 at one
       sample a cycle give 8 samples in 10 cycles, and random banks 0.80 a
       cycle with 20% dropped.
     - One queue per bank. Dispatch takes the oldest head whose bank is free,
       and pairs keep their order because a pair never changes bank.
     - ``banks`` (that pattern and a balanced random one on every slice, rate
       and ``QUEUE_DROPS``), ``workload`` (``spread_rate``)
   * - R2
     - high
     - A word is sent whole and no byte is ever cleared. A stale +40 for one
       group is resent with every write to another group of the same source,
       and an integrating lane update drives the receiver's scale to the
       floor.
     - Words are snapshots, and the lane update is idempotent toward a target
       (see S2). A fresh bit per byte (2,048 flops) was rejected for its size.
     - ``scale`` (one stale lane and one busy lane in a word)
   * - R3
     - high
     - The 4-bit epoch tag wraps. A pair idle for 16 epochs reads a lag of 0
       and one idle for 17 a lag of 1, so 2 of every 16 idle lengths escape
       the stale rule.
     - Two flops per row mark writes in the current and previous half of the
       tag range (see S1), so the stale rule is exact without a scrub.
     - ``stale`` (pairs idle 1, 2, 15, 16 and 17 epochs against the model)
   * - R4
     - medium
     - Merged sends moved the cyclic pointer. With credits to device 40 every
       other cycle and words 40 and 50 re-pended, word 10 is never sent.
     - Only idle-slot sends move the pointer, so every pending word leaves
       within 64 idle slots that carry no response.
     - ``pointer`` (that sequence)
   * - R5
     - medium
     - Requests and responses were both kind 3, so two engines could answer
       each other's answers for ever.
     - Beat bit 320 marks a response. An engine never executes one, and drops
       and counts it.
     - ``registers`` (a response beat in, no register change,
       ``RESPONSE_DROPS`` rises)
   * - R6
     - high
     - After a 1 ms core reset alone the core loads the held, 1 ms old ToD
       sample. Old stamps overflow other chips' records, and a clamp to 0
       puts 0 in the minimum, the divisor.
     - The sample in flight at reset is discarded. ``fab_stamp_valid`` is low
       until local time is loaded. Delay is a signed difference modulo 2^32
       with a range check, and the divisor is at least 1.
     - ``core_reset`` (long core reset in mid-traffic, accesses in the first
       cycle after it and after init, stamps across the wrap, delays out of
       range); every run at power-up and ``resets`` with ``core_rst_n``
       released before ``tod_rst_n`` (``fab_stamp_valid`` no sooner than
       the second handshake after the ToD release)
   * - R7
     - high
     - Configuration registers behind clock gates enabled by their write
       strobes never see a clock during reset.
     - The clock-gate wrapper opens the gate while the synchronized reset is
       asserted.
     - ``init_read`` (a register read in the first cycle after init, over
       30 resets), the four-state Icarus run of the first full pass
   * - R8
     - high
     - A1 could not be built from A0: the epoch lag was known only in the pipe
       and the top had no own-device register.
     - A0 carries a stale flag to the gradient register and counts it, and has
       a readable ``OWN_DEVICE`` that responses carry.
     - ``make check-a1-nets`` on each level's synthesized netlist (in CI),
       the A1 ECO later
   * - R9
     - medium
     - With the queue manager saturating the outgoing stream and reads every
       four cycles, responses are lost.
     - While ``qm_credit_ready`` is high, a response that has waited two
       cycles takes it low for one cycle, and four requests can be
       outstanding.
     - ``config_credit`` (reads every four cycles against a credit in every
       cycle, and core resets while a response is held)
   * - R10
     - high
     - An 8x8 multiply is about 800 ps at SS, over the cycle less
       uncertainty, OCV and select, in the scale lanes and in the gradient.
     - Every multiply has two registered stages. The slice latency becomes 15
       cycles of 16.
     - placed timing of both levels at SS, worst lane and gradient paths
       (``runs/place-02.rst``)
   * - R11
     - medium
     - The forwarded filter step as subtract then add is two 20-bit adders,
       about 900 ps with the default adders.
     - f' = f - (f >> k) + (x >> k) as one carry-save row and one prefix
       adder, about 550 ps.
     - placed timing of the slice at SS, forwarded filter path
       (``runs/place-02.rst``)
   * - R12
     - medium
     - The north half of the centre held the four scale buffers, all 32
       lanes, the queue manager band and the hold buffers, about 75% before
       spares and repair.
     - The centre is sized for 55% at synthesis, with lanes spread over both
       halves. Placement showed the south half at 62%, so the centre is now
       sized for 53%.
     - utilization per region at placement (``runs/place-02.rst``,
       ``runs/place-03.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The scrub engine of R3 needs two bank cycles per row. A bank at one
       sample every two cycles has no free cycle, so the scrub takes dispatch
       slots, 512 per shortest epoch in a slice, and the spread rate falls to
       0.993. A test shorter than an epoch misses it.
     - The scrub is gone. Each row has two flops, one per half of the tag
       range, set when the row is written and cleared for the whole bank
       when the epoch enters that half. The stale rule needs no bank cycle.
     - ``workload`` (``spread_rate`` over a window that crosses several epoch
       boundaries), ``stale``
   * - S2
     - high
     - Moving a scale a fraction of the way toward the target is not
       idempotent. A word resent three times for another group's sake moves
       an idle lane's scale from 150 to 125, 112 and 106.
     - The new scale is the old one clamped into a band around the target,
       which gives the same result when the same gradient arrives again.
     - ``scale`` (a repeated word leaves every scale unchanged)
   * - S3
     - medium
     - The top's IR-drop analysis has no current for the four slices, so the
       top can pass 2% with most of the chip's current missing.
     - The top's analysis draws each slice's full measured power at its M5
       supply pins, and the top keeps its 2% limit.
     - the top's IR-drop analysis in ``route-15``, 1.70% (VDD) with the
       slices' power in the map (``runs/route-15.rst``)
   * - S4
     - high
     - A credit read and a gradient write of one credit word in one cycle are
       undefined in the macro, and a mixture of old and new bytes would be
       sent as a false gradient.
     - On an address match the written bits come from the registered write
       data. The register-file model returns inverted bits on such a
       collision, so only the bypass passes the bench.
     - ``workload`` and ``pairs`` (bypass trials, the collision arranged from
       the cycle relations)
   * - S5
     - medium
     - Spare flops with unconnected clock pins float in silicon, and no check
       sees the current.
     - The spare script ties each spare flop's clock pin to its group's TIELO.
       A1 moves only the chosen flop to a clock leaf.
     - ``make check-floorplan`` (spares section) and
       ``make check-floorplan-negative``, which opens one spare clock
   * - S6
     - high
     - The scrub could rewrite a stale tag just before a queued sample of the
       previous epoch arrived, which then saw a lag of one and escaped the
       stale rule.
     - Removed with the scrub (S1). Tags are only written by samples, and the
       half flags depend only on the epoch input.
     - ``stale`` (a tap in the last cycle of an epoch on a pair idle for
       several epochs)
