Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it by reading and arithmetic and
reported only faults they could show. DR-1 to DR-12 are their findings. A second review of the
reset and restart rules found the cases SR-1 to SR-5. The plan was fixed as stated, and
:doc:`specification` describes the result. A unit run is one of the testbenches in
``tests/unit``, described in the chapter of its unit, and a bench run is a ``+test`` run of the
top-level testbench. The unit results were taken on the RTL with the kit's behavioural SRAM
model. Bench results are from commit ea79fd9 and later, where all runs pass (ten runs from
commit 5a1e742), and flow and sign-off results from the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - The stats SRAM keeps its power-up contents, so the running totals carry minus the sum of
       512 unwritten entries. At L = 6 this biases the offset by about 13 LSB, and in RTL the
       totals stay unknown.
     - serious
     - After every core reset and every change of L, write zero to all 512 entries while the
       totals are held at zero.
     - correction unit cases from random SRAM contents (``+ram_seed``) and all ones
       (``+ram_ones``), bench run ``resets_core`` (core reset in traffic, correction registers
       against the model), gate simulation from both starts
     - unit cases, bench run and gate simulation from random and all-ones starts pass
       (sign-off run full-2)
   * - DR-2
     - A lane 640 bits late, at any word-clock phase and through two asynchronous synchronizers,
       is seen up to 67 core cycles after the first, so a 64-word window rejects it.
     - serious
     - The acceptance window is 67 core cycles (70 from release 1.2, LP-3).
     - lanes unit runs ``align`` (64 words and 9 bits of skew, markers read over 65 cycles)
       and ``wander_late`` (64.85 words late), bench run ``alignment`` (phase swept across a
       word with skew and wander)
     - unit runs and bench runs pass
   * - DR-3
     - One lane misses a marker or is held in reset while the others wait a whole sequence, and
       their writers overrun them after about 250 words.
     - serious
     - No reader waits longer than the window. If it closes with a lane missing, every reader
       follows its writer and acquisition retries on the next sequence.
     - lanes unit runs ``align`` (a marker left out on lane 3) and ``lane_reset``, bench runs
       ``errors`` (missed markers) and ``resets_lane``
     - unit runs and bench runs pass
   * - DR-4
     - A lane reset drops several Gray bits at once, so pointer 200 can be seen as any of 16
       values. A toggle-coded arm re-arms lanes after a reset of either side.
     - serious
     - The lane reset masks the lane's pointer, flags and reader, and the reader reloads after
       release. Lane control uses a four-phase handshake that both resets leave idle.
     - lanes unit runs ``lane_reset`` (lane 2 at pointer 200 after one arm, marker position 5)
       and ``core_reset``, bench runs ``resets_lane`` (three arms) and ``resets_core``
     - unit runs and bench runs pass
   * - DR-5
     - A core reset during a pass-through packet drops words, the decoder can then take a
       mid-packet word as a header, and readers cleared to zero see a full buffer.
     - serious
     - The ring logic discards words up to the next ``tlast`` after release, a packet in flight
       is truncated, and every reader loads its synchronized write pointer.
     - lanes unit run ``core_reset`` for the readers and flags, bench run ``resets_core``
       (stalled pass-through packet, FLAGS in the first access after release)
     - unit run and bench run pass
   * - DR-6
     - Stepping the corrections every window from 512-window totals puts a 512-window delay in
       the loop. Sign steps limit-cycle and proportional steps above 2^-7 diverge.
     - serious
     - Step once per ring turnover, from totals taken after the previous step, with a
       power-of-two gain of at most 1.
     - correction unit case ``converge`` (closed loop at L = 3, six steps), bench runs
       ``convergence`` and ``workload``
     - unit case and bench runs pass
   * - DR-7
     - Readers that stop on the first marker they read can stop one word apart, because reads
       are pipelined and each reader advances with its own pointer. Nothing flags it.
     - serious
     - Each read carries its address, and each reader records the address of its marker word.
       All readers restart together from these addresses and drop the reads in flight.
     - lanes unit runs ``align`` and ``wander_late``, bench run ``alignment`` (sample indices
       in raw output mode)
     - unit runs and bench runs pass
   * - DR-8
     - The lane buffer column between the stats rows stacks to 1,211 um. A shorter core, from a
       small cell area or wider halos, makes macros collide.
     - serious
     - The stack budget is stated, and the floorplan script computes it and stops with an error
       when it fails.
     - CI floorplan check on the trial synthesis's area
     - passes at 1,210.56 um in a core 1,357 um tall (run 02)
   * - DR-9
     - The ring ports and the south group sat at the edge centres, behind a stats macro that no
       signal can cross north to south.
     - minor
     - Both groups are centred on the gaps between the stats pairs, and the ``core_clk`` trunk
       starts at the south gap.
     - CI pin-position check, global-route overflow at the gaps, insertion in the clock report
     - pin check passes (run 02), global route without overflow and core_clk insertion
       2.055 ns at the slow corner (run 04)
   * - DR-10
     - mu is the phase times the nominal 1/W while the loop moves W. At 100 Mbaud and +100 ppm
       about one strobe in 10,000 has mu above 1.
     - minor
     - mu saturates at 1 - 2^-8 in the RTL and in the model.
     - timing recovery unit cases ``lock_plus_200ppm`` and ``lock_minus_200ppm`` against the
       model at orders 1 to 3, bench runs ``loop_plus200`` and ``loop_minus200``
     - unit cases and bench runs match the model
   * - DR-11
     - A 20 um margin round a 3:2 core gave a die of 1.487:1.
     - minor
     - Derive the die first, then the core, and check 53% on that core.
     - CI outline and utilization check
     - passes, die 2,099.55 x 1,399.70 um, 52.89% (run 02)
   * - DR-12
     - The unit table added to 34,200 cells, not the 33,000 stated, and order 3 makes the loop
       exactly 18 cycles.
     - minor
     - The sum is corrected, and order 3 is taken only if its loop fits 18 cycles. With the
       coefficients computed beside the mu multiply, the loop takes 14 cycles at order 2 and 16
       at order 3.
     - trial synthesis by module against the table, timing recovery unit cases, which fail on a
       loop latency changed by one cycle
     - unit cases pass, trial synthesis gave 53,359 cells at order 2, so order 1 was taken
       (runs 01 and 02)
   * - SR-1
     - The block is reset while the ring is idle. After release it discards words up to the next
       ``tlast``, which throws away the first real packet, a register write included, without
       any error.
     - serious
     - The ring master sends a one-word null packet to destination ``8'h00`` first after every
       core reset, so only that packet is discarded.
     - bench runs ``resets_core`` (null packet in the first cycle after release) and
       ``ring``
     - bench runs pass
   * - SR-2
     - The lane reset's synchronizer output asserts asynchronously. Used directly, it reaches
       core logic at different times, and the pointer's jump to zero can raise an overflow or
       underflow flag before the mask does.
     - serious
     - The output of ``reset_sync`` passes a ``sync_2ff`` before any core logic uses it, and
       the pointer-based flags are delayed two cycles so the mask covers the jump.
     - lanes unit run ``lane_reset`` (no flag), bench run ``resets_lane`` (each lane reset
       alone in mid-traffic)
     - unit run and bench run pass
   * - SR-3
     - After a short lane reset the pointer can still be on its way through the synchronizer
       at release. A test for a pointer stable for two cycles can pass on an old value and
       reload the reader at a wrong address.
     - serious
     - The reader reloads a fixed number of core cycles after the synchronized release, long
       enough for the jump to leave the synchronizer, with no stability test.
     - bench run ``resets_lane`` (lane 3 reset for two cycles in traffic)
     - bench run passes
   * - SR-4
     - After a lane reset the lane holds its reset fields (marker position 0) while the register
       holds another position, so the lane locks to the wrong slip.
     - serious
     - The core resends the current fields after every lane reset and after a core reset, and
       the lane keeps its marker search off until they arrive.
     - lanes unit run ``lane_reset`` (marker position 5, three transfers to lane 2), bench run
       ``resets_lane``
     - unit run and bench run pass
   * - SR-5
     - The latest lane's tag is seen two cycles after its marker address is issued, and the
       restart at marker plus one a cycle later reads that word two cycles later than following
       mode would. With wander the latest lane's latency is then 13 cycles against 12, and a
       bench at a favourable phase without wander passes.
     - serious
     - Every reader restarts at its marker address plus two in the same cycle. The latency
       table counts the extra cycle, 12 against the limit of 12.
     - lanes unit run ``align`` (latency 10.70 to 11.70 cycles, 8.70 to 9.70 from release 1.2),
       which fails on its first aligned sample with a restart at plus one, bench run
       ``alignment`` (latency against 12)
     - unit run and bench run pass

Clock gating review
-------------------

The clock gating of release 1.1 changes the architecture, so its plan (the clock gating section
of :doc:`specification` with the chapters it touches) had the same review. Two reviewers with no
part in it had only the requirements and the plan, worked the cases below through it by reading
and arithmetic against the kit's Liberty and LEF files, and reported the faults CG-1 to CG-9.
Cases worked without a fault were the gating setup check with the longest enables (ring write
decode, step schedule, reset release), the gating hold check at the fast corner, a core reset and
a lane reset alone in traffic, the first ring access, window and step after a core reset, the
first lock after a lane reset, scan shift and the first capture cycle, the stats RAM output
registers through a read, a write, a clear and a reset, and an estimator update against a ring
write in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - CG-1
     - The enable activity came from the whole workload, whose first 33,000 cycles acquire
       lock. Once aligned the deskew sample register loads on every cycle, so its gate would be
       open all the time and save nothing.
     - medium
     - The rule also asks for under 50% of the aligned cycles, and the enable activity script
       counts them. The sample register is not gated.
     - ``scripts/enable_activity`` on the workload run (aligned column of the specification's
       table)
     - sample register at 100% aligned, ungated
   * - CG-2
     - Each reader's marker address was left ungated as if its enable came from the SRAM, but the
       tag comes from the read data register, and the group meets every clause of the rule.
     - low
     - The marker address is gated (four gates, 36 bits).
     - bench runs ``alignment`` and ``resets_lane``, lanes unit runs
     - pass
   * - CG-3
     - With 48 gates over 1,350 bits the plan's own figures give about 7.3 mW saved, so about
       58.5 mW against the target of 58.0 mW, and the plan stated no predicted total.
     - serious
     - The clock trees are rebuilt for power as well (see CG-4), and the record gives the power
       by group before and after.
     - sign-off power on the sustained workload
     - pass: 56.607 mW against 58.0 (clock trees 9.862, sequential 23.013), record run of the
       release 1.1 build
   * - CG-4
     - A gate drives at most 8 pins, so a group of 100 or 256 bits needs a subtree of two or
       three levels below the gate (about 0.7 ns at the slow corner). Unbalanced it breaks the
       0.8 ns skew limit, and balanced by padding the free branches it can pass the 2.7 ns
       insertion limit. The stats RAM output registers span 763 um under one gate.
     - medium
     - Every gated net is listed to the tree builder, which builds the subtrees first and
       balances the gates as sinks with their insertion, with ``core_clk`` defined at the trunk's
       end while it does. The stats RAM output registers have one gate per byte, each driving
       its eight flops directly. The clock report measures through the gates.
     - clock report at slow, typical and fast, sign-off clocks check
     - pass: ``core_clk`` 2.360 ns and 0.474 ns, lane clocks at most 0.941 ns and 0.175 ns at
       the slow corner, clock report of the release 1.1 build
   * - CG-5
     - Chains are stitched by location, so a chain may start or end on a gated register, which
       then times a scan port against the 300 ps window that the rule keeps gated registers out
       of.
     - medium
     - Each chain starts and ends on an ungated register.
     - scan stitch report, sign-off clocks check on the scan ports
     - pass: the scan stitch stage stops unless every chain starts and ends on an ungated register,
       and no port register is over its window (sign-off clocks check, release 1.1 build)
   * - CG-6
     - The gate is held open during reset with a reason that holds only in simulation, and two
       gated groups (response entries, stats RAM output registers) have no reset, so they load
       under reset where the multiplexer held them. An asynchronous assertion can cut a pulse.
     - low
     - The plan states that the asynchronous reset clears the registers in silicon, why the gate
       opens, what the two groups without a reset load under reset and why no port sees it.
     - four-state run (every gated clock known after reset), bench runs ``resets_core`` and
       ``resets_lane``
     - pass
   * - CG-7
     - The specification, the lanes chapter and the integration notes still said that there is
       no clock gate.
     - low
     - The text is updated.
     - reading
     - fixed
   * - CG-8
     - Release 1.1 matches release 1.0 only if the stats SRAM changes its output on reads alone,
       which depends on ``A_REN``.
     - low
     - The plan states that ``A_REN`` is the access strobe without the write.
     - bench runs, correction unit runs
     - pass
   * - CG-9
     - Which estimator updates are still issued when a window change or a loss of alignment
       abandons a step is not given to the cycle, and the table of concurrent requests has no row
       for it. This is older than the gating, which does not change it.
     - low
     - Fixed in the text of release 1.2. The correction chapter gives the rule under Update
       interface: the updates due in the cycle in which the window change or the loss of
       alignment is seen and in the next cycle are issued, and none from the first clear write
       on. The table of concurrent requests has a row for it. The RTL and the model were not
       changed.
     - correction unit run ``collision``, which abandons a step at step cycle 41. The boundary
       (an event seen at step cycle 44 ends the step after gain 1, one seen at 45 still issues
       gain 3 at 46) was run once on variants of the case made by the model outside the
       repository, which are not kept.
     - closed, RTL and model agree

Lane pipeline review
--------------------

Release 1.2 takes two stages out of the lane pipeline, so its plan (the latency section of the
lanes chapter with the parts of the specification it changes) had the same review. Two reviewers
with no part in it had only the requirements, the plan and the SRAM's datasheet and Liberty
models. They worked the cases below through the plan by reading and arithmetic and reported the
faults LP-1 to LP-11. Cases worked without a fault were a pointer change just before and just
after a core edge, a single late bit of a Gray change, one word of drift earlier and later with
the wander peak to peak, the restart and its dropped reads, a lane reset alone in traffic, a core
reset alone, the lane's release, the write-to-read time in one address (more than 4 + phi cycles
in follow mode and 3 + phi while aligned, against the design's own bound of 13.5 ns, since the
datasheet gives none), the lane's new path to ``A_DIN`` and the overflow flag against a jump of
two words.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covering test or run
     - result
   * - LP-1
     - The latency table leaves out the pointer's flight from the lane edge to the first
       synchronizer stage. With the route at its bound of 4.0 ns the worst case at a fixed phase
       is 9.5 cycles and not 9.
     - medium
     - phi is taken at the first stage, and the flight D is named as a term of its own. With D at
       its bound every specified case stays below 12 cycles. The run record gives the layout's
       figure.
     - lanes sweeps (D is zero in the unit bench), Gray-bus report of the release run
     - pass
   * - LP-2
     - One word of wander either way with a late synchronizer: the latest lane is at the early end
       of its range when its reader reloads, drifts two words later after the restart, and a late
       bit takes the distance from 1 to 0, so ``underflow_event`` is raised on a written word. The
       latency reaches 12 + D cycles by the table.
     - medium
     - Not fixed. The specification takes wander as one word peak to peak, and the lanes chapter
       names this case as beyond the design. Raising underflow only at a distance below 0, as
       proposed, was rejected, since a reader whose writer has stopped would then read an
       unwritten word without a flag.
     - lanes sweep with one word either way and an ideal synchronizer (limit 12, worst 10.9999).
       The late model with the wander either way, run once outside ``make unit``, gave 11.9999
       cycles and no flag at the shifts swept, which does not reach the case above.
     - open
   * - LP-3
     - The acquisition window of 67 cycles had 0.1 cycle of margin and no term for wander or
       pointer flight. With 64 words and 9 bits of skew, a first stage that resolves late on the
       latest lane puts its tag 68 cycles after the first, so the window closes without it and
       alignment slips by a whole sequence.
     - serious
     - The window is 70 cycles, derived in the lanes chapter (69.4 cycles of spread).
     - lanes sweeps with the late synchronizer, ``align`` with 64 words and 9 bits of skew
     - pass
   * - LP-4
     - The plan had the direction of drift backwards. A lane that drifts later after the restart
       lowers its latency and occupancy, and one that drifts earlier raises both.
     - minor
     - The text is corrected.
     - lanes unit runs ``align`` (drifts earlier) and ``wander_late`` (drifts later)
     - fixed
   * - LP-5
     - The plan did not say what keeps the SRAM output before the first read after a reset, or of a
       dropped read, out of the tags, the flags and the aligned sample register.
     - medium
     - The plan states the valid bit that each read carries and that the aligned sample register
       loads only in the cycle after a lock-step read. The RTL already had both.
     - lanes unit runs ``lane_reset`` and ``core_reset``, bench runs ``resets_core`` and
       ``resets_lane``
     - pass
   * - LP-6
     - ``misalign_event`` and ``prbs_error_event`` now rise one cycle after the sample set whose
       words carry them, and the plan gave no relation.
     - minor
     - The plan states the relation.
     - lanes unit run ``align`` (one misalignment flag, two PRBS error flags)
     - fixed
   * - LP-7
     - A bit error within the words that the earliest lane's reader passes in follow mode before
       the restart is flagged again when those words are read aligned. This is older than
       release 1.2.
     - minor
     - Fixed in release 1.4: a reader holds back the flag while it has recorded its marker and
       the readers are not stepping, and while they are rewound.
     - lanes unit run ``lp7_follow_error`` (fails on the base RTL, passes on the fixed RTL,
       ``make unit-lanes-fix``), top-level gate simulation ``lp7`` on the changed netlist
       (``make gate-lanes-fix``)
     - fixed
   * - LP-8
     - The overflow derivation counted the lead only to the read edge. Counted to the end of the
       read access, a late synchronizer lets the first overwritten read come in the cycle of the
       flag.
     - minor
     - The derivation is corrected. The threshold stays at 252, since the distance cannot pass
       over 252 to 255 and the flag is never missed.
     - bench run ``resets_core`` (overflow on lane 0), lanes unit runs (no overflow)
     - fixed
   * - LP-9
     - The budget of the new path from ``B_DOUT`` left out the 5% derate and the core skew, and the
       specification still said that no logic follows an SRAM output.
     - minor
     - 1.1 ns is left for the wire, so the aligned sample register must sit at the SRAM's pins.
       The Memories section names the load enable as the one multiplexer allowed.
     - setup slack of the release run, path in ``runs/12_release_1_2.rst``
     - pass
   * - LP-10
     - Smaller errors in the plan: the late bit's shortfall can last many cycles (never more than
       one word), the ``A_DIN`` setup range was misquoted, the unit table and the verification
       figures were those of release 1.1.
     - minor
     - The text is corrected.
     - reading, lanes sweeps
     - fixed
   * - LP-11
     - After a core reset the lanes align again at the next marker only if the readers reload
       before that marker's tags are read. A reload within the marker span makes them align one
       sequence later. This is older than release 1.2.
     - minor
     - Fixed in release 1.4 for skews up to about 55 words and read pointers of 128 or above: the
       first window after a core reset that closes without a restart rewinds every reader 128
       words, and the restart moves the restart address forward again. Otherwise the lanes align
       one sequence later as before.
     - lanes unit runs ``lp11_core_reset_span`` over the span (fails on the base RTL, passes on
       the fixed RTL, ``make unit-lanes-fix``) and ``core_reset``, top-level gate simulation
       ``lp11`` on the changed netlist (``make gate-lanes-fix``)
     - fixed, with the limits above

Spare cell review
-----------------

Release 1.3 adds spare cells to the floorplan, so its plan (the spare cells section of the
floorplan chapter) had the same review. A reviewer with no part in it had only the requirements,
the plan and the kit's cell library (Liberty and LEF). The cases were worked by reading and
arithmetic: LP-7 and LP-11 as fixes, a fix in a lane clock domain at the west edge, a fix next to
an SRAM's pins, a spare flop's clock and scan in functional and shift mode, and the four-state
check after reset. The reviewer also recomputed the group's area, its ties against the fanout
limit of 8, the share of the logic's area, the leakage and clock power and the dense-tile
threshold, and found them as the plan gives them. Cases worked without a fault were the LP-7
gates and their polarity, the LP-11 pointer gates, the timing of the LP-11 reload path, the lane
fix at the west edge, a spare flop in each mode (held at 0, chains unchanged) with what a fix that
scans it must connect, and the four-state check, in which no spare makes or passes an unknown.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covering test or run
     - result
   * - SP-1
     - The LP-11 example reloads 128 words behind the writer and keeps that distance through the
       restart, so after a core reset the aligned latency is about 137 cycles and the latest
       lane's occupancy 131.
     - serious
     - The example adds a second flop per reader and adds the 128 words back to the restart
       address while the reader is backed off, two groups per reader.
     - plan; a later fix reruns the lanes unit runs ``core_reset`` and a reset within a marker
       span
     - plan fixed
   * - SP-2
     - After a release of all resets at power-up, or a core reset shortly after a lane's release,
       the LP-11 back-off reads words that the lane has not written since its reset, finds false
       tags and aligns on them.
     - serious
     - The example backs off only when the synchronized write pointer is at least 128, so the
       words behind it were written since the lane's reset.
     - plan; a later fix adds bench runs with both releases together and a core reset 50 cycles
       after a lane's release, and the four-state run
     - plan fixed
   * - SP-3
     - A fix at an SRAM output cannot use a spare: the path has a few tenths of a nanosecond for
       the wire at the slow corner, and the nearest groups lie 40 um or more from the pin edge
       and up to 317 um away.
     - serious
     - None in the floorplan, since the pin access strip must stay clear. The plan states that
       such a fix keeps the existing output register and changes the logic after it.
     - plan
     - stated
   * - SP-4
     - With the LP-7 fix, a bit error in the words that follow a marked tag is lost when the
       window closes without a restart, since those words are not read again.
     - minor
     - Stated in the example as a loss of at most 70 words of a failed window during
       acquisition. Suppressing only the words read again needs an address comparator.
     - plan; a later fix adds a ``lane_reset`` run with a bit error after a marker
     - stated
   * - SP-5
     - The example gave readers 0 and 1 a third inverter from the same group.
     - minor
     - The example names the two groups of each reader, and both fixes of a reader fit in its two.
     - plan
     - plan fixed
   * - SP-6
     - The floorplan check would fail on the database of any metal-only fix, since a used spare
       is off its tie or drives a load.
     - minor
     - The check takes the fix's list of used spares (``CHECK_SPARES_USED``), which leave the tie
       and load rules, and used flops the distance rule. Place, cell and status stay checked.
     - floorplan check cases: an unlisted spare taken off its tie fails, the same spare listed
       passes
     - pass
   * - SP-7
     - The spare flop's reset is tied low, so any fix that uses the flop must cut that tie, not
       only one that needs a reset. The group has no tie to 1.
     - minor
     - The plan states that every use of the flop moves its reset pin to the domain's
       synchronized reset.
     - plan
     - stated
   * - SP-8
     - The clock power estimate of 0.2 mW used 0.7 uW of leaf buffer per flop, while release
       1.0 measured 1.4 uW per sink and 4.5 uW for an idle flop's clock pin. The plan also called
       a third of the leaves "most".
     - minor
     - The plan gives 0.2 to 0.45 mW and a third of the leaves.
     - sign-off power run of the release: 0.361 mW for the spare flops, 0.072 mW more in the
       clock trees
     - pass

Fix review
----------

Release 1.4 makes the LP-7 and LP-11 fixes in metal, so their plan (the subsection on the fix in
the spare cells section, with the lanes chapter and the interface's reset and FLAGS text) had the
same review. A reviewer with no part in it had only the requirements and those documents. The
cases were worked by reading and arithmetic: LP-7 with an error in the follow-mode words and with
a failed window, LP-11 with a core reset at each point of the marker span, at power-up, right after
a lane's release and after a lane's own reset, the pointers near 128 and at their wrap, a used
spare flop's clock, reset and scan in each mode, and the four-state check after reset. Two faults
of the first RTL were found before the review by the lanes unit bench (EC-7, EC-8). Cases worked
without a fault were the gate functions and counts, the 128 and 130 offsets at the pointer values
127, 255, 383 and 511, the stale words after a lane's release (SP-2), a restart in the window's
last cycle, a second window's close, a drop or a core reset while rewound, the latency and
occupancy after a rewound restart (8 + phi, the latest lane 2 to 4 words behind), the two flops in
each mode and the four-state check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covering test or run
     - result
   * - EC-1
     - The signal table cleared ``rewound`` by a window's close, which is also what sets it. Read
       that way, ``rewound`` never rises, the restart lands at marker plus two with every reader
       131 words behind, and SP-1 returns.
     - medium
     - The table says that ``rewind`` sets the flop and only later events clear it, as the RTL
       and the change do.
     - lanes unit runs ``lp11_core_reset_span`` (first sample at marker plus 130, latency within
       the limit)
     - pass
   * - EC-2
     - After a rewound restart, errors in the words from the marker to the 129th after it were
       held back twice and never read aligned, so they were lost on a successful alignment, and
       the documents said the opposite.
     - minor
     - No error is held back while the readers are rewound. Errors between a reader's reload and
       its marker are then flagged twice, and errors in words that no read reaches are lost, as
       the specification, the lanes chapter and the interface now state.
     - lanes unit run ``lp11_rewind_error`` (errors before and after the marker of a lane that
       reloads after it), with the bench's count of every PRBS flag in each run
     - pass
   * - EC-3
     - Statements left from before the fix: a failed window retries on the next sequence, a
       buffer holds at most 69 words, the first aligned set is at marker plus two, and a PRBS
       error is flagged when read aligned, which is false in follow mode.
     - minor
     - The text is corrected.
     - reading
     - fixed
   * - EC-4
     - The coverage was given for one lane. A rewind needs all four readers ready, which lanes
       with independent pointers give 32% of the time. The row of LP-11 called it fixed.
     - minor
     - A reader is also ready when a tag was read from its lane since the lane's reset, since a
       lane tags only once locked. Only a lane whose marker was passed then needs its pointer at
       128 or above. The limits stand in the specification and in the row of LP-11.
     - lanes unit runs ``lp11_pointer_edge`` (pointers 126 to 128 on the passed lanes, 127 on a
       tagged lane, at the wrap)
     - pass
   * - EC-5
     - Operands left open: the borrow and carry must come from bit 7 of the next value, not of the
       register (a pointer going from 255 to 256 in the rewind cycle would land at 384), the
       flops' reset named a register rather than a net, and the hold-back's first word was not
       given.
     - minor
     - The specification states all three, and names the reset nets.
     - lanes unit runs ``lp11_pointer_edge`` (read pointers 510 and 511 with the write pointers
       wrapped), equivalence of the changed netlist with the fixed RTL
     - pass
   * - EC-6
     - No timing was given for the paths that the fix lengthens. On the release 1.3 figures the
       restart path to ``read_pointer[8]`` kept about 0.3 ns, and the fix adds gates behind the
       restart.
     - medium
     - The specification gives the slack of every endpoint of the fix at the slow corner from the
       changed database, and sign-off times it.
     - change stage's timing and the release's sign-off timing
     - pass
   * - EC-7
     - Found by the lanes unit bench: a fourth tag read in the window's last cycle gave a restart
       and a rewind on the same edge. The readers then delivered words 128 older from the second
       set on, 127 words repeated and no flag.
     - serious
     - A restart in that cycle blocks the rewind.
     - lanes unit run ``window_last_cycle``, with lane 2 at 699 bits behind lane 1, beyond the
       specified 649, since the bench's widest spread within the skew is 68 cycles
     - pass
   * - EC-8
     - Found by the lanes unit bench: the guard on the write pointer was one word short. With the
       pointer at 128 in the first lap after a lane's release, the move back reached address 255,
       which held a marker from before the lane's reset, and the lanes aligned on it with lane 2
       106 words off and no flag.
     - serious
     - Each reader's guard is its own read pointer, at 128 or above, or a tag since its lane's
       reset.
     - lanes unit run ``sp2_stale_tag``
     - pass
   * - EC-9
     - The review left the reset net's fanout unchecked. The planned net of ``window_open``
       already had 8 loads, the fanout limit, and so had ``stepping``, ``restart`` with the added
       gates and reader 3's ``marked``.
     - minor
     - The flops take reset nets with 7 loads, and the gates take buffered copies. The change
       stage stops on any touched net over 8 loads.
     - change stage, sign-off's fanout check
     - pass
   * - EC-10
     - Found by the lanes unit bench beyond the specified skew: a tag read 71 cycles or more after
       the first is still in flight at the rewind and keeps its address from before it. If the
       next window then completes, that lane restarts 128 words ahead, with wrong samples,
       underflow flags and a misalignment flag. The base would retry at the next sequence.
     - minor
     - Not fixed. The specified skew gives at most 69.4 cycles of spread, and the bench's widest
       is 68.
     - reproduced once with lanes 709 and 60 bits behind in a copy of the bench outside the
       repository; no test in the repository
     - open

Speed grade review
------------------

Release 2.0 adds the speed grade of 135 MHz on one layout, so its plan (the section of the
architecture on that grade, with the specification and the chapters on the lanes, timing
recovery, integration, interface and correction) had the same review. A reviewer with no part in
it had the requirements and those documents, the earlier review, the path-class reports at both
periods, release 1.4's sign-off figures and the kit's Liberty models of the SRAMs. The cases were
worked by reading and arithmetic, with one run of the timing-recovery reference model with 0 to
60 extra cycles of loop delay. No flow, clock tree, timing, power or RTL simulation was run for
the review, and slacks after the clock tree in the table are estimates. Cases worked without a
fault were the NCO update and the interpolant fanout, the loop's stability in symbols, the
acceptance window, the stream and ring outputs, the Gray buses and crossings, the clock-gate
enables, the lane latency, the lane buffer reads and the write-to-read time, the lane inputs, scan
shift, the symbol rate, the clock limits and the IR drop, and the resets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - finding
     - failing case
     - severity
     - fix
     - covering test or run
     - result
   * - SG-1
     - The 512x64 SRAM's clock-to-output at the slow corner is 6.766 ns with the 5% derate, which
       leaves 7.407 - 0.25 - 6.766 = 0.391 ns for wire, clock and setup. The placed trial at
       7.407 ns had +0.055 ns with ideal clocks and -0.25 to -0.41 ns after the clock tree
       (placement parasitics). No logic lies between the SRAM and its register, so repair cannot
       help.
     - serious
     - The register at the SRAM pins takes the output on the second edge after the SRAM's, so
       read data arrives in t + 3 for a read in t, and the read-data gate's enable is the read
       strobe delayed by two flops. The constraints give the path two cycles (setup 2, hold 1).
       ``stats_ram`` asserts that no read follows another in the next cycle. The estimator issues
       each read one cycle earlier, so the totals phases keep their cycles, and the reference
       model and the correction unit cases follow.
     - ``make unit-stats-ram``, ``make unit-stats-ram-case``, ``make unit-correction``, the
       locked bench at 8.333 and 7.407 ns, sign-off setup slack at both grades
     - closed: the release runs pass setup at both grades (worst +0.035 ns at 135 MHz, on
       another path)
   * - SG-2
     - With ideal clocks at 7.407 ns the estimator step had +0.235 ns, the step into
       ``u_regs/skew_q`` +0.312 ns and the lane reset synchronizer to the deskew read pointer
       +0.287 ns. The step-divider path was the worst at sign-off in releases 1.2 and 1.3 (+0.393
       and +0.266 ns at 8.333 ns), which is -0.533 and -0.660 ns at 7.407 ns. At global route at
       7.407 ns the worst paths ran from ``step_cycle[3]`` to ``divisor[23..27]`` at -0.402 ns,
       with 6.5 ns of logic.
     - medium
     - The divider's operand selection comes from a register loaded with
       (``step_cycle`` - 11)[5:4], which keeps the step count's decode off the operand path. No
       cycle count changes. The paths into ``u_regs`` and the read pointer are left to repair, at
       +0.312 and +0.287 ns placed and +0.305 and +0.763 ns at global route (placement
       parasitics, 7.407 ns).
     - sign-off setup slack at both grades
     - closed: the release runs pass at both grades, the worst path being the step divider into
       ``u_regs`` at +0.035 ns (135 MHz) after the change stage's sizing
   * - SG-3
     - ``ctrl_out_tready`` drives about 66 load enables of the ring's output stage within the
       cycle. Its budget at 7.407 ns is 7.407 - 0.25 - 4.5 = 2.657 ns, of which the path takes
       2.233 ns, and a port register 0.3 ns early leaves about +0.12 ns. The specification said
       that every ring port is registered.
     - medium
     - Left combinational, at +0.177 ns at global route (placement parasitics, 7.407 ns), and
       watched in closure. The specification's constraints section names it as the ring port
       without a register.
     - sign-off port timing at both grades
     - accepted: the release runs pass every port path at both grades; the port stays
       without a register
   * - SG-4
     - Release 1.4 measured 56.426 mW at 120 MHz, 2.7% under 58.0 mW, and the same cells give
       about 63.48 mW at 135 MHz. The 120 MHz goal binds, since leakage does not scale, and the
       upsizing and hold buffers of the 135 MHz closure must fit in that margin.
     - medium
     - Both goals are sign-off goals, 58.0 mW at 120 MHz and 65.25 mW at 135 MHz, each measured
       on the one database. No goal is relaxed.
     - sign-off power goal at each grade
     - closed: 56.552 mW at 120 MHz and 63.622 mW at 135 MHz in the release runs
   * - SG-5
     - Hold does not depend on the period, but the new layout must close it again, and placement
       showed -0.245 ns. A hold buffer of about 0.1 ns at fast costs about 0.23 ns at slow, about
       the estimator step's setup slack of 0.235 ns.
     - minor
     - Hold is repaired at both corners in the flow.
     - sign-off hold slack at both grades
     - closed: +0.052 ns at the fast corner in the release runs (+0.035 ns at release 1.4)
   * - SG-6
     - No synchronizer MTBF is stated. The first stage has about 6.8 ns to resolve at 135 MHz
       against 7.7 ns at 120 MHz, and the four Gray buses bring 5.4e8 changes per second to the
       core. With a 30 ps window the MTBF exceeds 1,000 years only if the flop's tau at the slow
       corner is under about 175 ps, and no document gives tau.
     - minor
     - Not fixed. No MTBF figure is computed.
     - none
     - open
   * - SG-7
     - The skew is allowed in words. 64 words are 533 ns at 120 MHz but 474 ns at 135 MHz, so a
       board designed to 533 ns has 72 words of skew at 135 MHz, outside the 70-cycle window, and
       the block retries at every sequence. The window's derivation counted half a cycle of
       pointer flight, but the 4.0 ns bound is 0.54 cycle at 7.407 ns.
     - minor
     - The integration notes give the skew and the window in nanoseconds at each grade and ask
       for the board to be checked against 64 words at 135 MHz. The lanes chapter and the
       specification state the flight as the 4.0 ns bound over the period (69.4 cycles in all at
       either grade).
     - reading, and the lanes window sweep at 7.407 and 8.333 ns
     - fixed
   * - SG-8
     - The documents described 120 MHz only: all clocks at 120 MHz, a period of 8.333 ns, up to
       100 Mbaud, 273 us per sequence, scan port budgets of 3.333 ns and symbol rates down to
       7.5 Mbaud. At 135 MHz these are 7.407 ns, 112.5 Mbaud, 242.7 us, 2.963 ns and 8.44 Mbaud.
     - minor
     - The specification has a section on the speed grades and gives the clocks, the latency and
       the derived figures at both grades. The integration notes say how the chip picks the grade
       and which views differ, and the interface gives the throughput and the scan port budgets
       for each grade.
     - reading
     - fixed
