Runs
====

Each row is one flow run of the full block at the slow corner in the functional mode. Slack
before the clock tree is with ideal clocks and placement parasitics, with the 5% derates and the
uncertainty of the constraints. Cells are the synthesized cells without buffers and tie cells,
area is their synthesized area. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`01_trial_order2`
     - 7d5df4f
     - detailed placement
     - -0.172
     - -1.065
     - -0.331
     - 0.10 (global placement)
     - not run
     - 53,359
     - 728,703
   * - :doc:`02_order1_placed`
     - 0d274a2
     - detailed placement
     - +0.226
     - 0.000
     - -0.410
     - 0.195 (global placement)
     - not run
     - 47,459
     - 647,363
   * - :doc:`03_first_signoff`
     - 0035a01
     - full sign-off
     - +0.311
     - 0.000
     - +0.0002
     - 0 (global route)
     - 0
     - 47,425
     - 788,272 (placed)
   * - :doc:`04_signoff_electrical`
     - 811a9a3
     - full sign-off
     - +0.368
     - 0.000
     - +0.058
     - 0 (global route)
     - 0
     - 47,425
     - 793,648 (placed)
   * - :doc:`05_eco_and_feed_points`
     - 3d4d325
     - ECO stage, power and IR
     - +0.537 (extracted by the flow)
     - 0.000
     - +0.097 (extracted by the flow)
     - 0 (global route)
     - 0 (router)
     - 47,425
     - not measured
   * - :doc:`06_clean_make_signoff`
     - ff57703
     - clean ``make signoff``
     - +0.348
     - 0.000
     - +0.057
     - 0 (global route)
     - 0
     - 47,425
     - 798,369 (placed)
   * - :doc:`07_final_signoff`
     - fe1ea3f
     - full sign-off, PASS
     - +0.348
     - 0.000
     - +0.057
     - 0 (global route)
     - 0
     - 47,425
     - 798,369 (placed)
   * - :doc:`08_abc_script` (area script)
     - 8c03bce
     - detailed placement
     - +0.264
     - 0.000
     - -0.375
     - 0.10 (global placement)
     - not run
     - 47,426
     - 647,871
   * - :doc:`08_abc_script` (speed script)
     - 8c03bce, ``ABC_AREA = 0``
     - detailed placement
     - +0.356
     - 0.000
     - -0.433
     - 0.10 (global placement)
     - not run
     - 47,918
     - 709,287
   * - :doc:`09_release_bars`
     - 8c03bce (build of ff57703)
     - release bars, PASS
     - +0.348
     - 0.000
     - +0.057
     - 0 (global route)
     - 0 (main rules)
     - 47,425
     - 798,369 (placed)
   * - :doc:`10_release_1_0`
     - dcd356f
     - clean ``make signoff``, release bars, PASS
     - +0.348
     - 0.000
     - +0.057
     - 0 (global route)
     - 0 (all 862 rules in the record run)
     - 47,425
     - 798,369 (placed)
   * - :doc:`11_release_1_1` (development sign-off)
     - b193580
     - full sign-off, FAIL (``rebuilt`` and ``record`` only)
     - +0.408
     - 0.000
     - +0.056
     - not recorded
     - 0 (all rules)
     - not recorded
     - 782,130 (placed)
   * - :doc:`11_release_1_1`
     - 95ea18e (build of ca10e06)
     - clean ``make``, record run, release bars, PASS
     - +0.408
     - 0.000
     - +0.056
     - 0 (global route)
     - 0 (all 862 rules in the record run)
     - 45,697
     - 782,126 (placed)
   * - :doc:`12_release_1_2` (development build)
     - a7845bd
     - global route, stopped in detailed routing
     - -0.072 (global route)
     - -0.590
     - +0.069
     - 0 (global route)
     - not run
     - 45,691
     - not recorded
   * - :doc:`12_release_1_2`
     - 1f5da1c (build of a7845bd)
     - clean ``make``, release bars, PASS, then record run
     - +0.393
     - 0.000
     - +0.033
     - 0 (global route)
     - 0 (all 862 rules in the record run)
     - 45,691
     - 779,087 (placed)
   * - :doc:`13_release_1_3` (development build)
     - working folder before fd0f5d5
     - global route, then global placement again for the tie net names
     - -0.052 (global route)
     - -0.351
     - +0.063
     - 0 (global route)
     - not run
     - 45,691 and 1,152 spares
     - not recorded
   * - :doc:`13_release_1_3`
     - a372baf (build of fd0f5d5, views of 89401f1)
     - clean ``make``, release bars, PASS (at 291e863 the scan simulation failed on the spare
       flops), record run
     - +0.266
     - 0.000
     - +0.036
     - 0 (global route)
     - 0 (all 862 rules in the record run)
     - 45,691 and 1,152 spares
     - 794,025 (placed, spares included)
   * - :doc:`14_release_1_4` (development change)
     - working folder, lists before a3f5840
     - ten runs of the change stage on release 1.3's routed base
     - -0.006 to +0.382 (the stage's extraction)
     - 0.000 at the last
     - +0.035
     - none (incremental route)
     - 0; antenna misses in three runs, the stage stops on them
     - 45,691 and 1,152 spares, 70 to 74 of them used
     - 794,025 (placed, spares included)
   * - :doc:`14_release_1_4`
     - e7ebe67 (clean clone of 141950e moved to it, base kept by its stamps)
     - change stage, release bars with the frozen check, PASS, record run
     - +0.044
     - 0.000
     - +0.035
     - none (incremental route)
     - 0
     - 45,814 and 1,152 spares, 73 of them used
     - 794,025 (placed, spares included)
   * - :doc:`15_release_2_0` (trial)
     - development build of 1107c3c's inputs, 1.4 RTL at 7.407 ns
     - global route
     - -0.435 (+0.055 placed, -0.408 after the tree)
     - -60.550
     - +0.040
     - 0 (global route)
     - not run
     - not kept (the build was synthesized again)
     - 1,583,885 (placed)
   * - :doc:`15_release_2_0` (both fixes)
     - development build of 3c888e2's RTL
     - clock tree stage; global route stopped on GRT-0229
     - -0.612 (tree stage, after hold repair)
     - -4.414
     - +0.096
     - not reached
     - not run
     - 48,066 (synthesized)
     - 1,585,694 (placed)
   * - :doc:`15_release_2_0` (first routed, sign-off at 135 MHz)
     - development build of 8b7e965's inputs; views committed as 407c0ee
     - GDS; sign-off at 135 MHz failed on setup, clock slew and the record
     - -0.114 (sign-off, slow corner, maximum RC)
     - -0.204
     - +0.046
     - 0 (global route)
     - 0 (sign-off)
     - 48,058 (synthesized)
     - 1,629,107 (routed)
   * - :doc:`15_release_2_0` (change stage timed as sign-off, development sign-off)
     - development build of 8cdfc20's inputs
     - GDS; sign-off at both grades passed but for one antenna net (fixed in the change stage)
       and the record
     - +0.035 (sign-off, 135 MHz, slow corner, maximum RC); +0.961 at 120 MHz
     - 0.000
     - +0.052
     - 0 (global route)
     - 0 (sign-off)
     - 48,058 (synthesized)
     - 1,629,107 (routed)
   * - :doc:`15_release_2_0` (release)
     - clean clone of 1f5efa9, moved to b99942e for the release runs
     - GDS; SIGNOFF PASS at 135 and 120 MHz with the release bars, record runs and own checks
     - +0.035 (135 MHz), +0.961 (120 MHz)
     - 0.000
     - +0.052
     - 0 (global route)
     - 0 (sign-off)
     - 48,058 (synthesized)
     - 1,629,107 (routed)
   * - :doc:`16_release_2_1` (deskew change)
     - clean clone of 172e52b
     - global route; stopped on GRT-0229 in the incremental route after repair
     - -0.700 (start of the stage's repair, global-route parasitics)
     - -65.120
     - not read
     - 0 (global route, before repair)
     - not run
     - 47,890 (synthesized)
     - 1,619,297 (clock tree stage)
   * - :doc:`16_release_2_1` (trial of two ways past GRT-0229, 7 threads)
     - copies of the 172e52b build, global route stage only
     - global route; both ways ended the stage, the full reroute after the error kept
     - -0.762 (reroute after the error), -0.764 (repair without the incremental route)
     - -22.444, -22.558
     - +0.049, +0.043
     - 0 (global route)
     - not run
     - 47,890 (synthesized)
     - 1,628,948 and 1,628,929 (global route)
   * - :doc:`16_release_2_1` (full reroute after GRT-0229, sizing only after routing)
     - clean clone of f71b2ce
     - change stage, stopped by hand in round 2 (sizing found no move)
     - -0.061 (change stage, slow corner, maximum RC); -0.762 at global route
     - -0.3 (change stage); -22.444 at global route
     - +0.051
     - 0 (global route)
     - 0 (router)
     - 47,890 (synthesized)
     - 1,628,991 (routed)
   * - :doc:`16_release_2_1` (release)
     - clean clone of 09110ab, moved to 504a2ae for the record runs and to d024f1e for the release
       runs
     - GDS; SIGNOFF PASS at 135 and 120 MHz with the release bars, record runs and own checks
     - +0.050 (135 MHz), +0.976 (120 MHz)
     - 0.000
     - +0.025
     - 0 (global route)
     - 0 (sign-off)
     - 47,890 (synthesized)
     - 1,629,055 (routed, after the change stage)

