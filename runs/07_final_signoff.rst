Final sign-off
==============

Run ``final`` signed off the database, GDS, netlist, views and feed points that the clean
``make signoff`` of :doc:`06_clean_make_signoff` built, with the configuration, bench and
pending list of commit fe1ea3f (``signoff run signoff/daisy_rxfe.toml -j 6
-D flow=<that build's flow folder> --record --out build/signoff/final``, 25.5 minutes, DRC
1,532 s). The bench now has the run ``adaptation`` and the two extended ``ring`` checks, and the
two electrical pending rows are gone. The verdict was SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 1532 s
    SIGNOFF PASS daisy_rxfe: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - full-2
     - final
   * - setup slack (ns)
     - +0.368
     - +0.348
   * - hold slack (ns)
     - +0.058
     - +0.057
   * - slew and load misses, slow corner
     - 1, 1
     - 0, 0
   * - placed cells
     - 56,904
     - 57,228
   * - power on the workload (mW)
     - 65.6
     - 65.8
   * - static IR drop
     - 0.066%, fed over every TopMetal1 pin
     - 0.067%, fed at the TopMetal2 crossings
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 100%, 100%

Of the 53 mutants drawn in this run, 50 were caught and 3 were proved equivalent: 15 and 99 of
``tb/test_plan.rst``, and one more in lane 2 of the same ``fields_valid & check_enable`` term as
99. The draw differs from run to run, so the figures of the two runs are not drawn from the same
mutants.
