Jawor-VCR design review
=======================

The plan of Jawor-VCR was reviewed against the requirements by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each row below gives a failing
case that was found, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Every test and run
named here is listed in the verification plan of the *Jawor-VCR
specification*. Rows R1 to R10 and m1 to m15 come from the first review of
the plan, rows S1 to S4 from a second review of the fixed plan, and rows D1
to D6 from the review of the section Derivative vcr_compact, read with the
plan of release 1.0. Rows F1 to F5 were found in the speed grade's part of
the plan and its limits before the limits were locked, and rows V1 to V5
come from the review of the section Speed grade vcr_fast, read with the
requirements and the worst paths of release 1.0. Rows P1 to P4 were found in
the power-recovery part of the plan and its limits before the limits were
locked, and rows L1 to L6 come from the review of the section Power recovery
vcr_lp, read with the requirements and the power breakdown of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - Thread 0 takes slots 0, 1 and 2, and slot 2 mispredicts. The walk
       merged the accumulator and then row 2, which last held a thread 1
       epoch, so a register still mapped by thread 1 was freed and granted
       twice.
     - serious
     - The walk merges the accumulator, then the rows from the
       second-youngest live checkpoint down to b, and only the accumulator
       when b is the youngest.
     - ``test=recovery``, a mispredict on the youngest checkpoint whose slot
       last held the other thread's epoch
     - passed (bench, r08)
   * - R2
     - The mispredicted slot b is its thread's oldest and counts as
       resolved, so it was released in the next cycle and taken by thread
       1, whose epoch row the walk then merged.
     - serious
     - No checkpoint of a thread in recovery is released. Slot b is marked
       resolved when the walk ends, and younger slots are released only
       after their rows are read.
     - ``test=recovery``, a mispredict on the oldest checkpoint while the
       other thread takes a checkpoint every cycle
     - passed (bench, r08)
   * - R3
     - With one recovery at a time, a mispredict of the other thread
       during a 25-cycle walk reached rename after about 30 cycles (138 at
       a full pool), breaking the six-cycle bound.
     - serious
     - ``br_ready`` is high outside reset, every restore starts at once,
       each thread has its own walk state on the shared merge input, and
       an older mispredict extends its thread's walk.
     - ``test=workload`` (``restore_cycles`` at most 6, mispredicts on both
       threads during walks), ``test=recovery``
     - passed, restore in 6 cycles (bench, r08)
   * - R4
     - With only 8 spare configuration registers, a configuration
       destination in every group ran at 0.18 groups a cycle, and
       ``rn_ready`` that needed every offer stopped vector-only groups too.
     - serious
     - A valid bit per offer, ``rn_ready`` held back only for the group
       that the offers do not cover, and a workload with a configuration
       destination in one group of eight.
     - ``test=workload`` (``rename_groups_per_cycle`` at least 0.95),
       ``test=exhaust``
     - passed, 0.9925 groups a cycle (bench, r08)
   * - R5
     - After reset each bank staged its lowest free register, which stayed
       free until granted, so the bank staged it again and p64 was granted
       twice.
     - serious
     - A register leaves the free vector when it is staged.
     - Every run's check of each offer against the model's free set,
       ``test=exhaust``
     - passed (bench, r08)
   * - R6
     - Thread 0's only checkpoint, slot 5, is released and taken by thread
       1. Thread 0's next checkpoint wrote its epoch into row 5, and a
       later mispredict of thread 1 at slot 5 freed thread 0's registers.
     - serious
     - The epoch is written only while the previous checkpoint is live and
       not released in that cycle, and the accumulator is cleared with the
       thread's last live checkpoint.
     - ``test=recovery``, that sequence
     - passed (bench, r08)
   * - R7
     - Thread 0 takes every slot or every spare configuration register
       behind a long miss, and thread 1 stalls. If thread 0 waits on
       thread 1, the core deadlocks.
     - serious
     - Per-thread slot and configuration offer valid bits, with 8 slots and
       2 configuration registers reserved for the other thread.
     - ``test=exhaust``, one thread flooding while the other keeps renaming
     - passed (bench, r08)
   * - R8
     - The macro's Liberty charges 1.345 pJ on each edge of both clocks,
       4.8 mW per ungated macro, and sign-off adds 2.5 mW per SRAM, so the
       planned 30 mW of macro power was about 90 mW.
     - serious
     - Each macro clock is gated by its own enable, and the grid is sized
       for about 5 mW a macro.
     - Sign-off power and IR checks at the first full pass, with the macro
       share reported
     - passed, 80.7 mW with 60.4 mW in the macros, 2.12% drop (r08)
   * - R9
     - Hanging the macro clocks on the built tree put 50 fF on one leaf
       (94 to 150 ps of slew against 60) and clocked the macros 34 ps late,
       turning their 50 ps hold into about -36 ps on 960 inputs.
     - serious
     - The gated macro clocks are tree sinks from the start, balanced to
       arrive 20 to 30 ps before the flops that feed them.
     - Clock tree report of macro clock arrivals, sign-off hold at FF at
       the macro inputs
     - hold at FF met; macro clock lead 19.9 to 30.5 ps at SS and FF, each
       macro clock gate sized to its own feeding flops (r06, r08)
   * - R10
     - The capacitance rise slows a full-cycle path by about 40 ps against
       25 planned, and port skew and SLVT were planned at their limits.
     - serious
     - Setup met also at M1 to M7 capacitance +12%, port skew at most 20
       ps, SLVT under 30%, banned classes under 8% of instances.
     - The project's own timing report at +12% capacitance on every layout
       that closes, and its SLVT, banned-class and port skew scripts
     - passed, +56.0 ps at SS on the frozen design at +12%, ECO signed off
       at +12% with +55.9 ps, 5.91% SLVT, sign-off's port skew 20.5 ps (r06, r07, r08)
   * - m1
     - A checkpoint taken while its predecessor is released could share a
       row being freed.
     - minor
     - It writes all six slices.
     - ``test=recovery``
     - passed (bench, r08)
   * - m2
     - The wrong-path boundary took in older groups, and ``rn_ready``
       could fall a cycle late.
     - minor
     - Groups after b's group up to the mispredict cycle are wrong path,
       and ``rn_ready[t]`` falls in the next cycle from the registered
       ``br_thread``.
     - ``test=recovery``
     - passed (bench, r08)
   * - m3
     - At ``POOL`` = 128 a slot could be offered with no free map row.
     - minor
     - The slot offer needs a free row in every map macro.
     - ``test=exhaust``
     - passed (bench, r08)
   * - m4
     - Banks by the high id bits left two banks empty after reset.
     - minor
     - Banks by the low three bits, 24 free registers each after reset.
     - ``test=exhaust``
     - passed (bench, r08)
   * - m5
     - An epoch write in the mispredict cycle and the walk's first read
       could meet on one row.
     - minor
     - The write lands first.
     - ``test=recovery``
     - passed (bench, r08)
   * - m6
     - Stale, early, foreign or out-of-range resolutions had no outcome.
     - minor
     - Dropped and flagged, the first broken rule in a fixed order. Slot
       reuse rests on the branch unit.
     - ``test=errors``
     - passed (bench, r08)
   * - m7
     - A double release within one group, in consecutive cycles or of a
       staged register passed the check.
     - minor
     - All are dropped and flagged.
     - ``test=errors``
     - passed (bench, r08)
   * - m8
     - Counters in the ``aclk`` domain could not count every core cycle.
     - minor
     - Counters and errors live in ``clk``, and a set wins over a clear.
     - ``test=axi``, ``test=reset_axi``, ``test=errors``
     - passed (bench, r08)
   * - m9
     - Clock gates could hold back a synchronous reset.
     - minor
     - A domain's reset forces its gates open.
     - ``test=reset_core``, ``test=reset_min``, the four-state run
     - passed (bench and four-state run)
   * - m10
     - Restores, walks and releases needed four pointer table reads a
       cycle.
     - minor
     - Per-slot row bits, one read port for restores and walks and one for
       releases, one release a cycle.
     - ``test=recovery``, ``test=random``
     - passed (bench, r08)
   * - m11
     - The timing budget left out the 5% derate.
     - minor
     - Derated figures are given for every budget.
     - Sign-off timing checks (derates, port budgets, slack)
     - passed (sign-off timing, r08)
   * - m12
     - Flops were undercounted, so the scan chains did not fit.
     - minor
     - Flops counted by unit (about 13,900), and 40 chains of at most 400
       flops.
     - First synthesis count, the scan shift simulation, the floorplan and
       scan check
     - passed, 13,629 flops on 40 chains of at most 371 (r08)
   * - m13
     - The ``POOL`` range moves only 5,000 to 6,000 cells, so it cannot
       correct a first count far from 50,000.
     - minor
     - Such a count corrects the planned size instead.
     - First synthesis count
     - done (r01)
   * - m14
     - Spare cells conflict with every cell serving the function.
     - minor
     - None in the frozen design. The ECO uses the room left in the rows.
     - ECO sign-off with its frozen check, and the ECO's cell check
     - passed, 99.53% of the frozen cells kept, no spare cells used (r07,
       r08)
   * - m15
     - The 4:1 ratio was given for the core.
     - minor
     - It is the die's.
     - The floorplan and scan check
     - passed (r08)
   * - S1
     - Offers may reach rename 666 ps into the cycle and its request is due
       at 445 ps, so rename decides from the previous cycle's offers. With
       three dry banks, six offers taken in cycle N and five valid in N+1,
       rename still sends six destinations, and the sixth gets an invalid
       id.
     - serious
     - A group is accepted only when the valid offers of that cycle cover
       it, with a 188 ps path from the ``rn_`` inputs to ``rn_ready``.
     - ``test=exhaust``, every run's acceptance check
     - passed (bench, r08)
   * - S2
     - A wrong-path group waiting at the rename port when ``rn_ready``
       falls could be accepted after the recovery onto the restored map.
     - serious
     - The link holds no group that was not accepted. Rename may present it
       again, replace or withdraw it, and discards its thread's waiting
       groups on a mispredict.
     - ``test=recovery``
     - passed (bench, r08)
   * - S3
     - Strict alternation of releases halves a single active thread's
       checkpoint rate once it holds ``POOL`` - 8 live checkpoints.
     - serious
     - The threads alternate only when both are releasable.
     - ``test=single_thread``
     - passed, 0.997 groups a cycle (bench, r08)
   * - S4
     - Candidates and offers counted as allocated made the double-release
       check contradict itself, so a second release of an offered register
       was accepted and set it free while offered.
     - serious
     - A release of a register held as a candidate or offer is dropped and
       flagged. The ``FREE`` counts include candidates and offers, which
       the ports cannot otherwise check.
     - ``test=errors``
     - fault found by the bench and fixed in 698dfff, then passed
   * - D1
     - The section said that every target but the outline is that of
       ``vcr``, which includes the 52% starting utilization. At 52% the
       core alone would need (8,445.9 + 3,370.8) / 0.52 = 22,724 um2, more
       than the 20,000 um2 die.
     - serious
     - The outline sets the derivative's starting utilization, 67.0%, and
       the section names it as the one floorplan figure that differs. The
       floorplan is sized by ``DIE_AREA_MAX`` in place of
       ``CORE_UTILIZATION``, and the floorplan check holds the derivative
       to its outline and to 62 to 76%.
     - The floorplan and scan check of ``vcr_compact``, in CI and in
       ``make signoff``
     - passed (r11)
   * - D2
     - Pins spread evenly over the rename span put 10 of the 13 pins that
       release 1.0 has west of the middle map pair there, so
       ``rn_pred_arch[0:2]`` moved east of 128 restore pins. The span was
       also given as 51.44 um, with 0.776 um of PC0's channel in it.
     - serious
     - The pin script splits the rename pins at each map pair by the order
       that the integration notes give for release 1.0: 13 pins west of
       the middle pair at 0.284 um, 128 east of it at 0.367 um. The span
       is 50.66 um, and the channels are cut out of it.
     - Order check of the derivative's DEF against the release table
       (``make check-pin-order``), with its failing demonstration
     - failed in r10, passed (r11)
   * - D3
     - The static drop was estimated from the cell density over the die
       less the macros and from the frozen design's power. Over the core
       less the macros and at the ECO's 81.1 mW, ``VDD`` scales to 2.85%,
       1.1 mV under the limit.
     - minor
     - The estimate is restated on that basis, and the sign-off drop decides.
     - Sign-off ``ir`` check of ``vcr_compact``
     - passed, 2.05% ``VDD`` and 1.61% ``VSS`` (r10)
   * - D4
     - A flop of 35 ps clock-to-output with a 20 ps macro clock lead gives
       55 ps against the 58 ps of macro hold and uncertainty, and a feeding
       flop on a leaf 20 ps early sees no lead at all.
     - minor
     - No change. The lead is a mean, and hold repair buffers the few
       macro inputs that it leaves short, which sign-off hold at FF judges.
     - Sign-off hold at FF, and the count of hold buffers that drive a
       macro input
     - passed, +6.9 ps hold, 24 buffers at macro inputs against 11 (r11)
   * - D5
     - The budget table lacked the ``clk`` register to ``s_axi_`` output
       path. Launched between two ``aclk`` edges, it has 1111 - 890 - 33 =
       188 ps, not 1299 ps, and it was the one path left failing after the
       first repair of r10 (-1.48 ps, ``u_reset_sync`` to
       ``s_axi_wready``).
     - minor
     - The row is added to the section Timing budget. The RTL stays frozen,
       and repair closes the path without an exception.
     - Sign-off setup at SS in ``func``
     - passed (r10 and r11)
   * - D6
     - The restore bus was said to be shorter because its registers lie
       higher, which cannot shorten a path that rises steadily to the pin,
       and the slack lost at +12% capacitance was not explained.
     - minor
     - The section gives the worst ``rs_map`` path of the sign-off
       parasitics split into clock, cells and wire, in place of the wire
       length argument.
     - ``make worst-paths`` on the derivative
     - reported (r11)
   * - F1
     - The outline of the speed grade was bound by its area alone. A square
       die of 155.5 um by 155.5 um meets 24,180 to 24,190 um2 and shortens
       the long-axis wires that limit the speed.
     - minor
     - Goals on the die's width (311.0 to 311.1 um) and height (77.7 to
       77.8 um) as well, and the floorplan check holds the core height of
       release 1.0.
     - Sign-off goals of ``vcr_fast``, the floorplan check
     - passed (r14)
   * - F2
     - The shortfall at 1 GHz was taken from the free-list loop alone. A
       port path loses 67 ps of the 111, so the derivative's worst path,
       ``rn_vec_valid[4]`` into the free vector at +22.9 ps, misses by
       about 45 ps, more than the loop.
     - minor
     - The section gives the loss of each port cone, and the first timing
       at 1000 ps is read over every endpoint.
     - Sign-off setup at SS of the first layout, worst paths by group
     - passed, +12.2 ps at ``rn_vec_valid[4]`` into vector bank 4 (r13)
   * - F3
     - The AXI crossings were said to keep over 100 ps. At 1 GHz the
       ``clk`` to ``aclk`` paths to the ``s_axi_`` ready outputs keep about
       +40 to +50 ps, and the ``aclk`` to ``clk`` paths are the group that
       the capacitance rise costs most.
     - minor
     - The section says so and gives both crossings one core period.
     - Worst paths of both crossing groups in each record
     - passed, +50.7 ps to ``s_axi_wready`` (r13)
   * - F4
     - Port budgets given in ns would be kind at a fallback period. At
       1.04 ns, 401 ps is 38.5% of the cycle, and the port cones gain 16
       to 32 ps that they should not.
     - minor
     - Every functional budget is a share of its clock's period in the
       limits, and the constraints derive each delay from the period.
     - Sign-off ``sdc`` check of every ``vcr_fast`` run
     - passed (r13, r14)
   * - F5
     - Two rounding rules. Scaling by 1000/1111.1 and rounding up gives 550,
       451 and 802 ps for ``br_``, ``rob_`` and ``s_axi_``, scaling by 0.9
       gives 549, 450 and 801.
     - minor
     - Each share is release 1.0's budget over its exact period, rounded up
       to 0.1%: 40.1, 50.0, 54.9, 45.0 and 40.1% of ``aclk``.
     - Sign-off ``sdc`` check of every ``vcr_fast`` run
     - passed (r13, r14)
   * - V1
     - The fallback rule searched for the fastest clock in steps of 10 ps
       and signed that clock off, which needs the locked period and port
       budgets changed, and left ``aclk`` undefined.
     - serious
     - The limits and constraints stay at 1000 ps. After three misses the
       miss stays listed, hand-off goes on from the best database at 1000
       ps, and the fastest clock it meets is reported as a figure.
     - Sign-off of ``vcr_fast`` at 1000 ps
     - not needed, 1000 ps passed (r14)
   * - V2
     - The register budgets left out the capture flop's setup. The worst
       free-list path of release 1.0, 931.6 ps of cells and wire, looks 34
       ps inside 967 ps, but with 34.8 ps of setup and its skew it misses by
       13.1 ps at 1000 ps.
     - minor
     - The budget section says that every row ending at a flop also loses
       its setup, about 35 ps, and its skew from the layout.
     - Sign-off setup at SS
     - passed, +12.2 ps before and +9.9 ps after Vt recovery on the first
       tree (r13)
   * - V3
     - A flop of 35 ps clock-to-output with the 5% early derate and a 20 ps
       macro clock lead gives 53.3 ps against the 58 ps of macro hold and
       uncertainty.
     - minor
     - The timing budget says so, hold repair buffers those macro inputs,
       and the records count the buffers.
     - Sign-off hold at FF, hold buffers that drive a macro input
     - passed, +7.6 ps hold, 22 buffers at macro inputs (r14)
   * - V4
     - The plan left the offer refill outside the free-list loop. A bank
       restages only when the refill took its candidate, so a free vector
       clocked 20 ps late loses 20 ps on the leg into the offer registers,
       which the port-skew limit keeps at the mean.
     - minor
     - The loop is defined as free vector, candidates and offer registers,
       and the clock lever is confined to moving the ROB release registers
       early.
     - Sign-off setup at SS, worst paths by group
     - not used, closed without the lever (r14)
   * - V5
     - Two power figures were rounded wrongly: 49.1 x 1000 / 900 is 54.6
       mW, and the macros take 67.1 mW.
     - minor
     - Corrected. The total of 89.5 mW and the drops stand.
     - Sign-off ``power`` and ``ir`` checks
     - passed (r14)
   * - P1
     - The levers first named could not reach the goal. Skipped all-zero
       epoch writes yield about 2.7 mW less 0.3 mW for the flags, gating
       wide registers by their valid about nothing, and the flow under 0.5
       mW, about 2.4 to 3.4 mW against the 4.05 mW needed. About 4,300
       registers of per-slot state that load in every cycle were not named.
     - serious
     - Per-slot clock gates are the first lever, valid gating is dropped,
       and each lever's yield is computed from sign-off's per-instance power
       of the ECO before it is built.
     - Power breakdown of the ECO (``make power-breakdown``, ``make
       power-levers``) and sign-off's ``power_mw`` of each ``vcr_lp`` attempt
     - passed, 72.1 mW at sign-off against the goal of 77.0 mW (r18), with
       the breakdown of r17, and 71.9 mW on the layout of r22 (release 1.4)
   * - P2
     - Slot p's epoch closes at its thread's next checkpoint in cycle X, its
       flags are known in X+1 and the macro write lands at the end of X+2,
       when p's pointer row gate is closed. Opened for the flags, the gate
       loads another checkpoint's rows into p's pointers, and a later
       mispredict on p restores the wrong map.
     - serious
     - The flags have their own gate per row, enabled by the epoch write of
       that row, and are set or cleared at every epoch write at the edge of
       the macro write.
     - The locked bench on the level's RTL, and the level's assertions that
       a merged set equals the set written, with covers of the reset of each
       domain, a mispredict on the youngest checkpoint, slot reuse after a
       skipped write, back-to-back checkpoints and a walk one cycle after a
       write
     - passed, the locked bench at sign-off and every listed case reached
       by the level's assertions (r18)
   * - P3
     - Synthesis, the equivalence check, the four-state run and the
       assertion runs took their RTL files from ``design.json``, so the
       level would build the released units, and editing ``design.json``
       would rebuild the released levels with the new RTL.
     - serious
     - The level's make include names ``designs/vcr_lp.json``, every step
       reads its file list from it, and the list is never taken from the
       environment, since a make of one level exports its list to the makes
       that it starts. ``design.json`` is unchanged.
     - The ``record`` check of the four released levels in the same ``make
       signoff``, and the equivalence of the level's netlist with its own RTL
     - equivalence passed (r18); the ``record`` check of the released
       levels runs in the release run
   * - P4
     - The speed grade's leaf bound cost 365 clock buffers, which switch in
       every cycle, to remove hold buffers that switch with their data, and
       Vt recovery cuts leakage, of which the standard cells have about 0.05
       mW.
     - moderate
     - Each change of the tree is judged by ``clock_power_mw``, the leaf
       bound is kept only where it removes hold buffers on busy paths, and
       Vt recovery is not counted as a power lever.
     - ``clock_power_mw`` of each ``vcr_lp`` attempt in its record
     - passed, ``clock_power_mw`` 5.80 mW against 5.58 mW in the ECO, no
       leaf bound (r18)
   * - L1
     - The plan had the rename and branch inputs reach the new slot gates,
       but every slot event is decoded from registers. The real new
       endpoints are the gates' enable pins, fed by deep register cones
       (the release through the resolved bit at the head, the pop through
       the older neighbour), with about 100 ps less than the register inputs
       that they replace: 55 to 67 ps of gate setup and a clock 60 to 80 ps
       ahead of the registers.
     - moderate
     - The plan names these cones and their budget of about 885 ps after the
       derate, and widens an enable that misses to a superset decoded from
       registered slot numbers, with each field's load condition keeping the
       state exact. The case itself was wrong in one point: the pool decodes
       its allocation in the cycle in which rename presents the group, so
       ``rn_ckpt`` reaches the pool's slot gates, with a budget of about 460
       ps after the derate, which the plan now states as well.
     - Worst paths by group, with the gates' enable pins as a group, at
       global route and at sign-off, and sign-off's setup at SS
     - passed, +79.7 ps from ``rn_ckpt`` into a pool slot's gate at SS,
       the worst gate enable (r18)
   * - L2
     - The yields left out the charge of the 336 new gates' clock pins (2.19
       fF each, about 0.4 mW with wires and buffers) and their enable logic,
       and an ``ICGx1`` driving a pool slot's 24 clock pins (11.4 fF) gives
       about 100 ps of slew at TT, so a buffer level behind the gate moves
       its registers late against ungated launchers.
     - minor
     - The budget counts the gates' cost (71.6 mW expected, 74.5 mW at the
       low bound), the tree buffers or sizes the gates, and the record counts
       the hold buffers by the group that they serve.
     - ``clock_power_mw``, sign-off's slew check and the hold buffers of
       each attempt
     - passed, ``clock_power_mw`` 5.80 mW, clock slew 34.8 ps at TT, 1,901
       hold buffers counted by group (r18); the gated sub-trees' late leaves
       traced as the cause of the largest groups, and 5.65 mW, 36.5 ps and
       1,548 hold buffers on the shallower tree of r22
   * - L3
     - The yield charged every gated register the shared next-value bus, as
       if the hold multiplexers could go. Under one gate per slot they must
       stay: a resolution of slot 5 in the cycle in which slot 9 is
       allocated would load slot 9's owner, sequence and older values into
       slot 5.
     - minor
     - Every field keeps its own load condition behind the gate, and the
       yield is about 0.4 mW better than computed.
     - The assertion that every gated register equals its ungated next
       value, with a cover of a resolution in the cycle of another slot's
       allocation
     - passed, the cover reached in 11 of 12 runs (r18)
   * - L4
     - The release 1.0 pool has no ``scan_en`` port, and the plan said that
       the top only passes ``POOL``, so the pool's gates would have no test
       enable and shifting through 2,304 pool flops would corrupt the
       chains.
     - minor
     - The top also passes ``scan_en`` to the pool.
     - Scan shift simulation of the level's netlist through every chain
     - passed, 40 chains shifted in the hand-off netlist (r18)
   * - L5
     - Twelve of the fifteen cases that show the locked assertions firing
       patch the released pool or pointer table, so on the level's RTL they
       would not apply, and the locked assertions would never be shown
       firing on the rewritten units.
     - minor
     - The cases whose damaged code still stands in the level's files are
       carried over to them, and the others are listed.
     - ``make LEVEL=vcr_lp bench-assertions-fail``
     - passed, 11 cases carried over and 2 run as they are, one case
       (``bench_row_lost_pc1``) listed as not reachable at ``POOL`` = 96
       (r18)
   * - L6
     - A fault that costs only power passes every functional check: a read
       enable left without the flag, or a slot enable decoded without its
       slot number, loses its yield silently until the layout's power run.
     - minor
     - An assertion holds a flagged macro's read enable low at the walk, and
       the level's activity run prints the duty of each group of new gates
       and fails outside a margin of the rates that the yields assumed.
     - ``make LEVEL=vcr_lp bench-assertions`` and ``make LEVEL=vcr_lp
       activity``
     - passed, the duty of every group within its bound and both damaged
       copies caught (r18)
