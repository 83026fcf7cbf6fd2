Release bars on the signed-off build
====================================

The release bars were applied to the database, GDS, netlist and views that the clean
``make signoff`` of :doc:`06_clean_make_signoff` built from commit ff57703, with the
configuration of commit 8c03bce. That commit copied the specification's new goal on the die area
(at most 2,940,000 um2) into ``signoff/daisy_rxfe.limits.toml``. The command was
``signoff run signoff/daisy_rxfe.toml --release -j 8 -D flow=<that build's flow folder>
--out build/signoff_rel1``, run from the project folder. It took 11.5 minutes (DRC 686 s, against
1,554 s in run ``final``). The verdict was SIGNOFF PASS with nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  lvs          11 of 11 items passed, 593 s
    PASS  drc          3 of 3 items passed, 686 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS daisy_rxfe: 31 passed; not applicable: frozen, levels, faults

What the release ran and left out
---------------------------------

A release run fails on any open item, and there was none, since ``signoff/pending`` no longer
exists. Every check of run ``final`` ran again, and ``record`` compared the main figures with
``runs/signoff.csv`` (17 of 17 within 2%).

On IHP a release of over 10,000 cells runs only the kit's main DRC rules and leaves out its
extra ones. The deck ran 590 rules here against 862 in run ``final``, which had no marker in
either set. The density rules ran in neither run, because the block has no metal fill and the
configuration leaves ``decks.density`` off. Fill and its density are left to the chip. The
configuration lists no extra bench, which a release would not count, and no ``[[fault]]``, so
no release-only fault ran. The notes of the other checks are those of run ``final``, among them
that equivalence is proved with ``scan_en`` at 0, that the SRAMs are black boxes in LVS, and that
the power run's activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``final``
     - release run
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (``goals`` now judged)
   * - die area (um2)
     - 2,938,740
     - 2,938,740, goal at most 2,940,000 (1,260 um2 or 0.04% to spare)
   * - setup slack (ns)
     - +0.348
     - +0.348
   * - hold slack (ns)
     - +0.057
     - +0.057
   * - DRC rules run, markers
     - 862, 0
     - 590, 0
   * - symbol rate on the workload (Mbaud)
     - 100.01
     - 100.01

Worst paths
-----------

The worst setup slack is in ``func`` at the slow corner (1.08 V, 125 C, maximum RC). The path
starts at ``u_estimator/step_cycle[2]`` and ends at ``u_estimator/u_step/remainder[26]``,
through 63 cells of the estimator's step logic. The shift mode's worst setup slack at the same
corner is +2.042 ns. From ``build/signoff_rel1/timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: u_estimator/step_cycle[2]$_DFF_PN0_
    Endpoint: u_estimator/u_step/remainder[26]$_DFFE_PN0P_
         5   18.4882    0.0895    0.4388    2.5548 v u_estimator/step_cycle[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         1    4.5257    0.0885    0.0989    9.3934 ^ u_estimator/u_step/_5826_/Y (sg13g2_nor2_1)
                        0.0851    0.0027   10.2071 ^ u_estimator/u_step/remainder[26]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.9571   clock uncertainty
                                  0.1141   10.0712   clock reconvergence pessimism
                                 -0.3291    9.7421   library setup time
                                            9.3937   data arrival time
                                            0.3484   slack (MET)

The worst hold slack is at the fast corner (1.32 V, -40 C, minimum RC), the same +0.057 ns in
``func`` and in ``shift``. The path runs from the port ``scan_in11``, whose budget is taken
against the reference register ``u_deskew/sample[34]``, through its input buffer to the scan
data pin of ``u_estimator/g_rail[1].u_window/accumulator_even_previous[21]``. From
``timing/func/fast_1p32V_m40C/hold.rpt``::

    Startpoint: scan_in11 (input port clocked by core_clk)
    Endpoint: u_estimator/g_rail[1].u_window/accumulator_even_previous[21]$_DFF_PN0_
                        0.0353    0.0016    0.8106 ^ u_deskew/sample[34]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.8106 v input external delay
         1   37.5105    0.0834    0.0849    0.8978 v input14029/X (sg13g2_buf_1)
                        0.0843    0.0066    0.9044 v u_estimator/g_rail[1].u_window/accumulator_even_previous[21]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                        0.0347    0.0012    0.9007 ^ u_estimator/g_rail[1].u_window/accumulator_even_previous[21]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9507   clock uncertainty
                                 -0.1030    0.8477   library hold time
                                            0.0567   slack (MET)

The release run on the build of the release candidate itself is recorded with release 1.0.
