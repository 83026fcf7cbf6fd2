Change of release 1.4
=====================

This folder holds the metal-only change of release 1.4, the fix of LP-7 and LP-11, against the base
layers of release 1.3.

=========================  ========================================================================
file                       what it is and how it was written
=========================  ========================================================================
``lp7_lp11.patch``         the change of ``rtl/`` as one diff, written by
                           ``git diff 141950e -- rtl/`` after each change of the fix's RTL.
                           ``make`` takes it out of a copy of ``rtl/`` under ``build/base_rtl`` to
                           synthesize the base, and stops if it does not come out exactly.
``base_fingerprint.txt``   release 1.3's routed base, written by ``scripts/fingerprint.py`` from
                           the final DEF of the release 1.3 build. ``make check-base`` holds the
                           rebuilt base to it before the change stage runs, and ``make
                           check-base-case`` shows it failing on one spare moved by a site.
``lp7_lp11_spares.txt``    the connections, written by hand from the routed base's netlist and
                           read by ``flow/metal_eco.tcl``: every pin of the base that moves, with
                           the net that it leaves, and every spare pin that leaves its tie.
=========================  ========================================================================

The spares, their groups and the timing of the new paths are given in the spare cells section of
the specification.
