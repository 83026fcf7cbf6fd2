Release 1.4
===========

Release 1.4 fixes the review findings LP-7 and LP-11 in metal on the base layers of release 1.3.
Every cell keeps its master, place and orientation, and only Metal1 to Metal5 and Via1 to Via4
change. The fix, its limits and its spares are in the spare cells section of the specification
(subsection on the fix of LP-7 and LP-11), and its review is EC-1 to EC-10 in
``doc/design_review.rst``.

It was built from a clean clone of commit 141950e, release 1.3's last commit, with an empty build
folder, in these steps:

1. ``make final NUM_CORES=8`` rebuilt release 1.3's base from synthesis. Its final DEF gave release
   1.3's fingerprint exactly::

       FINGERPRINT PASS: 259 lines equal to eco/base_fingerprint.txt

2. The clone was moved to the change's commits, which synthesize the base from a copy of ``rtl/``
   with ``eco/lp7_lp11.patch`` taken out. Synthesis ran again on that copy and wrote the same
   database, so every later stage kept its database by its stamp, and the fingerprint passed
   again.
3. ``make signoff`` at commit a3f5840 ran the change stage in 15 minutes, detailed routing 5 min 55 s
   of it, with no router violation and no antenna miss, and resynthesized the fixed RTL. The
   stage's DEF equals the development build's of the same list byte for byte. The run stopped in
   the views stage on a stray quote in ``flow/views.tcl`` (fixed in commit 6ed7d17).
4. The run at commit 6ed7d17 was stopped in the views stage, because a development sign-off of
   the timing and layout checks on the same database read setup +0.044 ns at the slow corner, on
   reader 2's ``read_pointer[8]``, against the record's +0.266 ns. That is more than the record
   check's 2% of the period, so ``signoff run --record --only slack`` on the release build renewed
   setup and hold in ``runs/signoff.csv`` (commit 724cd1c). The run at that commit was stopped in
   its turn, because the committed views were still release 1.3's and the rebuilt check compares
   them. Commit e7ebe67 took the Liberty models, the standalone SDC, the spare list and the feed
   points from the release build. The LEF and the pin orders equal release 1.3's, and the feed
   points differ only in the database named in their header.
5. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` at commit e7ebe67 kept every stage and ran
   the release bars and the own checks. The last own check, the gate-level runs, took the script
   and bench of commit 62a44cd, which the clone received while the earlier checks ran. Sign-off
   gave SIGNOFF PASS with 32 checks, ``frozen`` among them::

       PASS  frozen       9 of 9 items passed, 538 s
       SIGNOFF PASS daisy_rxfe: 32 passed; not applicable: levels, faults

   Its figures are 0 cells added, removed, resized or moved and 339 nets rerouted. Every own check
   passed: the four-state check (18 of 18 outputs and 79 of 79 gated clocks known) and its bad
   input, the floorplan check's and the clock report's bad inputs, the scan shift simulation
   (4,980 of 4,980 scan flops on twelve chains of 137 and 554, 72 spare flops off them, 256 bits
   through each), the Gray-bus report, the hand-off SDC (0.00 ps) and the Liberty models (1.0 ps at
   most) with their bad inputs, the lane paths, and the gate-level runs ``lp7`` (527 s) and ``lp11`` (1,234 s) on the changed netlist after a
   compile of 460 s. ``make signoff`` ended without a failed check.
6. ``signoff run signoff/daisy_rxfe.toml --record -j 8 --out build/signoff/record`` on the same
   build, from a second clone of commit e7ebe67 that links the same build folder, ran beside the
   release run and renewed ``runs/signoff.csv``. It gave SIGNOFF PASS with 31 checks and all 862
   DRC rules without a marker in 3,350 s::

       PASS  drc          3 of 3 items passed, 3350 s
       SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: levels, faults, record

Before and after
----------------

======================================  ======================  ======================
figure                                  release 1.3             release 1.4
======================================  ======================  ======================
cells added, removed, resized, moved    (base)                  0, 0, 0, 0
nets rerouted (frozen check)            (base)                  339
spares used                             0 of 1,152              73 of 1,152, 9 groups
setup, worst, slow                      +0.266 ns (estimator)   +0.044 ns (reader 2's
                                                                ``read_pointer[8]``)
hold, worst, fast                       +0.036 ns               +0.035 ns
worst fix endpoint, hold, fast          (base)                  +0.236 ns (stage's
                                                                extraction)
SRAM output to aligned sample, slow     +1.423 ns               +1.433 ns
lane registers to SRAM write, slow      +3.852 ns               +3.852 ns
Gray bus, delay and spread              0.902, 0.514 ns         0.902, 0.514 ns
``core_clk`` insertion and skew, slow   2.230, 0.491 ns         2.235, 0.496 ns
lane clocks, insertion and skew, slow   at most 0.911, 0.209    0.911, 0.209 ns
power, sustained workload               56.417 mW               56.426 mW
IR drop, worst rail                     0.050%                  0.050%
cell area                               794,025 um2             794,025 um2
wire length                             2,190,900 um            2,203,349 um
DRC, LVS, antennas                      clean                   clean
change stage, routing time              (none)                  5 min 55 s of 15 min
======================================  ======================  ======================

The setup loss lies on the fix's own path. Reader 2's ``read_pointer`` bits sit in group 36, about
50 um from the register, but the restart, the rewind and the carry multiplexer add three gate levels
and the wires to the groups. The stage's own extraction read +0.382 ns on the path and sign-off
+0.044 ns.

Development
-----------

The change list went through ten runs of the change stage in the working folder, each about
15 minutes, on a copy of release 1.3's routed base:

- The first list put every reader's gates in its two nearest groups and one shared gate per
  signal. It routed clean, but reader 2's issued address lost 2.7 ns (+0.157 ns left), because
  the old next-state net of bit 7, driven by an ``o21ai_1``, ran to groups 29 and 23 at once
  (66 fF, 1 ns of slew). Each register's gates now sit in one group.
- Netlist checks on the fourth run's database: ``rtl``, ``gatesim``, ``structure`` and
  ``crossings`` passed, ``equiv`` failed on 13 registers against a resynthesis of an older RTL and
  passed after the resynthesis was renewed, and ``frozen`` failed on every layer that it held. The
  check holds the wires of the layers that it lists, so the table lists TopVia1 and TopMetal1, and
  the base layers are held by ``base_layers``.
- The review (EC-1 to EC-9) and the bench's findings changed the logic twice: the restart blocks
  the rewind in the window's last cycle (EC-7), the guard moved to the read pointer and the tag
  (EC-8, EC-4), and errors are shown while rewound (EC-2). Every net was then held to the fanout
  limit of 8: the two flops' reset moved from a net with 8 loads to two with 7, and ``stepping``,
  ``restart`` and reader 3's ``marked`` came from buffered copies.
- Antenna misses came on long new wires: reader 2's address bit 7 and error flag, then the copy of
  ``stepping`` to all four readers, then ``rewound_n``::

       Net: u_deskew/rewound_n
         Pin:   spare_23_a21oi_0/A2 (sg13g2_a21oi_1)
           Cumulative area ratio:  254.36
           Required ratio:  200.00 (Cumulative area) (VIOLATED)

  ``repair_antennas -jumper_only`` ahead of detailed routing left 13,835 violations at the
  router's first pass, and the run was stopped. The misses were then removed by the list: the
  error gates of reader 2 moved, the ``stepping`` term was dropped (a reader never holds its marker
  while the readers step), and a spare NOR2 input beside reader 3's error gate adds gate area to
  ``rewound_n``. The stage stops on any antenna miss.
- A shared ``pointer_shift`` gate drove the four readers over 116 fF (1.6 ns), and the last run
  before the final one put reader 2's pointer gates in group 29, 135 um away (-0.006 ns). Each
  reader now makes its own shift, the restart enters ``rewind`` at its last gate, ``rewind`` is made
  once for each half of the deskew, and reader 2's pointer gates went back to group 36.

The detailed router also moves wires of nets that the stage does not touch, clock nets among them,
as the flow's notes on ECOs warn: the final change touched 152 nets and sign-off counts 339
rerouted. The clock tree's cells, places and sinks are unchanged.

Not run or not covered
----------------------

- The gate-level runs on the base netlist (both tests must fail there) took 615 s and 1,802 s on
  the development build and are not part of ``make signoff``.
- EC-10, a tag beyond the specified skew still in flight at the rewind, was seen once in a copy of
  the bench outside the repository and has no test.
- The fix's limits (a passed marker more than about 55 words before the first one read, a passed
  lane's read pointer below 128) leave the old outcome, which the lanes unit runs show.
