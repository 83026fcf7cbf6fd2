Release 1.2
===========

Release 1.2 is release 1.1 with a lane pipeline two cycles shorter. The SRAM writes each lane
word straight from the slipped word register, the aligned sample register loads the ten sample
bits from the SRAM's output, and the acceptance window is 70 cycles instead of 67 (the latency
section of the lanes chapter, findings LP-1 to LP-11). The reason was the lane latency of release
1.1, 11.9999 cycles against the limit of 12 in ``make unit-lanes-sweep``. The outline, the ports,
the power goal and the locked testbench are those of release 1.1.

It was built from a clean clone of commit a7845bd with an empty build folder, in four steps:

1. ``make all NUM_CORES=8`` rebuilt every stage from synthesis to the views. The first ``make``
   was stopped in the clock tree stage by a command meant for another run, and ``make all`` was
   started again, which kept the stages up to detailed placement by their stamps and ran the rest
   (detailed routing about 50 minutes with two rounds of antenna repair). The floorplan check and
   the clock report at slow, fast and typical passed. The LEF, the pin orders and the feed points
   equal those of release 1.1. The Liberty models and the standalone SDC changed, and commit
   7efeebc took them from this build.
2. ``signoff run signoff/daisy_rxfe.toml --record --only bench`` renewed the two bench figures
   in ``runs/signoff.csv`` (commit 1f5da1c). The lane latency had moved from 11.65 to 9.65
   cycles, beyond the record check's 2%, while every other recorded figure of the build stayed
   within it.
3. The clone was moved to commit 1f5da1c, whose changes after a7845bd are the views, the record,
   unit checks, the lane path report and documents, none of them an input of a flow stage. ``make
   signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` then kept every stage's database and ran the
   release bars and the own checks.
4. ``signoff run signoff/daisy_rxfe.toml --record -j 8 --out build/signoff/record`` on the same
   build gave SIGNOFF PASS (30 checks, with all 862 DRC rules in 3,699 s and no marker) and
   renewed every figure of ``runs/signoff.csv`` (commit 5483b1f). Its figures equal the release
   run's.

Development build
-----------------

A development build of the same RTL in the working folder judged the change before the clean
build. Its first synthesis failed after 4 s, because a second ``make`` started in the same folder
had removed the flow's work folder; both were stopped and the build started again. After
detailed placement (ideal clocks) the new path from ``B_DOUT`` to the aligned sample register had
+1.70 ns and the paths into ``A_DIN`` +5.17 ns or more. At global route the flow read -0.072 ns of
setup and +0.069 ns of hold, against -0.234 and +0.036 ns for release 1.1 at the same stage, with
no overflow. That was taken as timing nearly met, and the clean build was started. The development
build was stopped in detailed routing to free its cores, so its routed figures do not exist.

Lane paths
----------

``make lane-paths`` read the routed block at the slow corner with sign-off's parasitics and
derates. The same script on the release 1.1 build gives the figures before. The new path of the
core runs from the SRAM's clock through 5.39 ns of clock-to-output and three buffers into the
load multiplexer of the aligned sample register::

    2.322 ^ u_lane_buffer2/u_ram/B_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
    7.709 ^ u_lane_buffer2/u_ram/B_DOUT[0] (RM_IHPSG13_2P_256x16_c2_bm_bist)
    7.858 ^ u_lane_buffer2/sram_output_10315237/X (sg13g2_buf_4)
    8.051 ^ u_deskew/wire13130/X (sg13g2_buf_4)
    8.316 ^ u_deskew/wire13129/X (sg13g2_buf_4)
    8.534 ^ u_deskew/_154_/X (sg13g2_mux2_1)
    8.535 ^ u_deskew/sample[20]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    9.927   data required time
    1.393   slack (MET)

.. list-table::
   :header-rows: 1

   * - path, slow corner
     - release 1.1
     - release 1.2
   * - SRAM ``B_DOUT`` to its register
     - +1.540 ns, to the read data register (lane 2)
     - +1.393 ns, to the aligned sample register (lane 2), +1.415 to +1.624 on the others
   * - lane registers to the SRAM's ``A_DIN``
     - +6.301 ns, from the buffer word register (lane 0)
     - +3.179 ns, from ``aligned_word[6]`` through the aligned checker to the error flag
       (lane 3), +4.196 to +4.818 on the others
   * - worst data path inside a lane clock
     - +3.130 ns (lane 3, ``buffer_data[8]`` to ``buffer_data[11]``)
     - +3.179 ns (lane 3, the path above)
   * - worst reset recovery inside a lane clock
     - +4.559 ns (lane 0)
     - +4.326 ns (lane 0)
   * - pointer flight D to the first synchronizer stage
     - 1.305 to 1.889 ns
     - 1.328 to 1.903 ns, 0.159 to 0.228 of a cycle

The lane's check and tag logic moved from the buffer word register's input to the SRAM's input
and kept its slack, since the SRAM's setup on ``A_DIN`` is negative. No path needed placement at
the SRAM's pins beyond what the placer did.

Sign-off with the release bars
------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  bench        17 of 17 items passed, 118 s
    PASS  crossings    5 of 5 items passed, 156 s
    PASS  placement    3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  antenna      1 of 1 items passed, 273 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 314 s
    PASS  electrical   19 of 19 items passed, 315 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  corners      12 of 12 items passed, 318 s
    ...
    PASS  power        7 of 7 items passed, 706 s
    PASS  routing      6 of 6 items passed, 802 s
    PASS  macros       11 of 11 items passed, 807 s
    PASS  gatesim      20 of 20 items passed, 889 s
    PASS  rtl          6 of 6 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  lvs          11 of 11 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 1339 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: frozen, levels, faults

Before and after
----------------

Release 1.1 is its release build (``runs/11_release_1_1.rst``). Release 1.2 is this build, with
the sign-off figures of its release run and the clock figures of its clock report. Power is at
the typical corner on the sustained workload.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.1
     - release 1.2
   * - latency, ideal synchronizer, one word of wander (``make unit-lanes-sweep``)
     - <= 11 cycles from release 1.2 (12 before)
     - 11.9999 cycles
     - 9.9999 cycles
   * - latency, synchronizer late by a cycle, one word of wander
     - <= 12 cycles
     - 12.9999 cycles by the latency table, not run
     - 10.9999 cycles, random per bit and on every change
   * - latency, ideal synchronizer, one word of wander either way
     - <= 12 cycles
     - 12.77 cycles in an earlier bench
     - 10.9999 cycles
   * - latency in the locked testbench (``FIGURE lane_latency_cycles``)
     - <= 12 cycles
     - 11.65 cycles
     - 9.65 cycles
   * - spread of tag reads with the latest lane's synchronizer late
     - within the window
     - 68 cycles against a window of 67, fails (``make unit-lanes-window-case``)
     - 68 cycles against a window of 70
   * - synthesized cells, logic cells, registers
     - 64,000 logic cells
     - 47,932, 45,697, 5,157
     - 47,966, 45,691, 5,092
   * - cell area (placed), starting utilization
     -
     - 782,126 um2, 52.45%
     - 779,087 um2, 52.34%
   * - signal wire length
     -
     - 2.1885e6 um
     - 2.1872e6 um
   * - setup slack
     - >= 0 ns
     - +0.408 ns, ``func`` at slow, ``u_estimator/state[3]`` to
       ``u_regs/g_correction[2].offset_value[3]``
     - +0.393 ns, ``func`` at slow, ``u_estimator/state[3]`` to
       ``u_regs/g_correction[0].offset_value[9]``
   * - hold slack
     - >= 0 ns
     - +0.056 ns, ``shift`` at fast, port ``lane_data2[6]`` to
       ``g_lane[2].u_lane_frontend/capture[6]``
     - +0.033 ns, ``shift`` and ``func`` at fast, ``u_stats_ram2/g_slice[0].slice_data[0]`` to
       the scan input of ``g_lane[3].u_lane_reset_core/release_stage1``
   * - clock gating setup and hold (at the gates' ``GATE`` pins)
     - >= 0 ns
     - setup +2.822 ns at slow, hold +0.376 ns at fast
     - setup +2.752 ns at slow, hold +0.373 ns at fast, all 71 gates timed in both
   * - ``core_clk`` insertion and skew, slow
     - <= 2.7 ns, <= 0.8 ns
     - 2.360 ns, 0.474 ns
     - 2.166 ns, 0.428 ns
   * - ``core_clk`` insertion, typical and fast
     -
     - 1.520 ns, 1.052 ns
     - 1.393 ns, 0.964 ns
   * - lane clock insertion and skew, slow, worst lane
     - <= 1.5 ns, <= 0.5 ns
     - 0.941 ns, 0.175 ns (lane 3)
     - 0.946 ns, 0.186 ns (lane 3)
   * - Gray bus, source to synchronizer and spread, slow
     - <= 4.0 ns, <= 1.0 ns
     - 0.902 ns, 0.503 ns (bus 3)
     - 0.908 ns, 0.497 ns (bus 3)
   * - power on the workload
     - <= 58.0 mW
     - 56.607 mW
     - 55.999 mW
   * - clock trees, sequential, combinational, SRAMs
     -
     - 9.862, 23.013, 6.447, 17.285 mW
     - 9.724, 22.481, 6.509, 17.285 mW
   * - static IR drop, worst rail
     - <= 3%
     - 0.085% (``VSS``)
     - 0.094% (``VSS``, at a ``lane_clk3`` leaf buffer)
   * - scan chains
     -
     - 4 of 143 and 8 of 559 or 560 flops
     - 4 of 137 and 8 of 554 flops
   * - symbol rate on the workload
     - >= 100 Mbaud
     - 100.007 Mbaud
     - 100.007 Mbaud

Each lane lost 6 registers and the core 41. Synthesis had already merged the ten sample bits of
the buffer word register with ``aligned_previous``, which holds the same word, so only the six
status bits went from each lane. The core lost the 40 sample bits of the read data registers. The
synthesized cell count still rose by 34, and the ``core_clk`` tree came out 0.19 ns shorter at
the slow corner with no change of its settings. Neither cause was traced.

Own checks
----------

Every own check of ``make signoff`` passed on the release build, and each bad input failed its
check as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - all items pass: frozen die 2,099.55 x 1,399.70 um, starting utilization 52.34% (632,101
       um2 of cells), twelve chains of 137 and 554 flops, no chain ending on a synchronizer's
       first stage. Its five bad floorplans fail it
   * - clock report
     - ``core_clk`` 2.166, 1.393 and 0.964 ns of insertion at slow, typical and fast, skew at most
       0.428 ns, through 67 gates to 1,242 gated sinks. Lane clocks at most 0.946 ns and 0.186 ns.
       A skew limit of 0.05 ns and a stopped gate fail it
   * - four-state
     - 18 control outputs known for 1,000 core cycles after reset and 79 gated clocks known for
       994. With one gate's enable forced unknown it fails on that gate alone
   * - scan shift
     - 12 chains of 137 and 554 flops shift 256 bits each, every gate open
   * - Gray bus
     - longest 0.908 ns and spread 0.497 ns (bus 3, slow), limits 4.0 and 1.0 ns
   * - hand-off SDC
     - ``func`` and ``shift`` at slow, fast and typical match the project's constraints with the
       same reference registers, largest difference 0.00 ps. Without the stream budget it fails
       on 8 figures
   * - Liberty
     - 36 figures at 3 corners within 5 ps or 1%, largest difference 0.9 ps. With one arc shifted
       by 100 ps it fails on that arc

The lanes unit checks ran in ``make ci`` on a clean clone of commit 8e11a12, whose RTL is that of
a7845bd: the three sweeps, their tighter cases, the late model through lane and core resets and
the window sweep with its case, as the lanes chapter gives them.

Mutants
-------

The mutants check draws its mutants from the RTL, and the draw of release 1.2 gave the same
numbers and survivors as release 1.1's.

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
   * - ``signoff run --only coverage,mutants`` on the working tree of a7845bd
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 14, 16, 99, 100
   * - ``make ci`` on a clean clone of 8e11a12
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 14, 16, 99, 100
   * - release run of the release 1.2 build
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 14, 16, 99, 100
   * - record run of the release 1.2 build
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 14, 16, 99, 100

Mutants 14 and 99 change no output under any input, and 16 and 100 have their tests outside the
locked bench (``tb/test_plan.rst``). None of the four lies in the logic that changed.

What went unchecked or changed between runs
-------------------------------------------

The release bars ran the kit's 590 main DRC rules, and the record run all 862 in 3,699 s, with no marker in either. Density
was checked in neither, since the block has no fill. The unit bench has no pointer flight, so its
latency figures leave out D, which the layout puts at up to 0.228 of a cycle. The late
synchronizer with the wander either way was run once outside ``make unit`` (11.9999 cycles, no
flag), and the case of LP-2 that leads to a false underflow was not reached by any run. The
development build in the working folder was stopped at detailed routing once the clean build had
started, so the release build is the only routed database of this RTL.
