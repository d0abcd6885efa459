Release 1.1
===========

Release 1.1 is commit d755374, with both grades: the 1.0 GHz block
``hurley_ssbi`` as released in 1.0, and the 1.2 GHz grade
``hurley_ssbi_1g2``. It was cloned afresh into a new checkout beside the
working one, with ``build`` a link to an empty build folder outside the
checkout, and three runs followed, one after the other, on the 15-core
machine with four threads for each tool.

``make signoff`` synthesized both grades, built each layout to the GDS and
the hand-off views, and ran the whole sign-off command and the ten own
checks, first for the 1.0 GHz block and then for the grade. It took
36 minutes 47 seconds (2,207 s) for both and exited with 0::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed

``signoff run signoff/LEVEL.toml -j 4 -v --release`` then ran the release
bars on the same build, for the 1.0 GHz block into
``build/signoff-release`` and for the grade into
``build/1g2/signoff-release``. They took 14 minutes 25 seconds (865 s)
and 12 minutes 27 seconds (747 s), and each exited with 1::

   FAIL  gatesim      22 of 24 items passed, 745 s
   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  gatesim      22 of 24 items passed, 611 s
   SIGNOFF FAIL hurley_ssbi_1g2 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Neither grade is therefore signed off. The one open item in each is the
gate-level simulation of the loading run with ``test_mode`` high from
reset, on the synthesized and the final netlist. ``signoff/pending`` lists
both items of each grade with reasons that start with ``tool:``, because
the simulator keeps a term of the test-mode reset muxes at its value from
time 0 (``runs/gatesim_test_mode.rst``). The own check
``test-mode-netlist`` passed the same run on both netlists of each grade
from five starts each. The release went on from these routed databases,
with the items listed.

Every figure of each sign-off run equals that of the run it repeats, but
the simulation time of the bench: the 94 figures of the 1.0 GHz block
those of release 1.0 and ``signoff_closure``, and the 94 of the grade
those of run ``grade_1g2``. The ``record`` check passed for both. The
constraints that sign-off wrote as read (``timing/MODE/CORNER/effective.sdc``)
are the same for the 1.0 GHz block as in release 1.0, line for line, so
splitting the period into the grade setting moved no constraint value.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Setup, func SS (ps)
     - +81.0
     - +27.5
   * - Hold, func FF (ps)
     - +12.1
     - +12.4
   * - Setup, shift SS (ps)
     - +810.3
     - +647.7
   * - Port skew (ps)
     - 8.6
     - 6.6
   * - Power, workload at TT (mW)
     - 41.2
     - 49.6
   * - Drop, VDD and VSS (%)
     - 1.09 and 0.98
     - 1.30 and 1.18
   * - Placed cells, SLVT
     - 26,804, 0%
     - 26,849, 3.12%
   * - Coverage, mutants (%)
     - 100 and 100, 93.3 and 85.0
     - 100 and 100, 93.3 and 85.0
   * - Interval and latency (cycles)
     - 829 and 1,064
     - 829 and 1,064

Not run in the release: the design rule deck on the windows that neither
sign-off's draw nor the own check reaches (run once by hand for the grade,
``runs/grade_1g2.rst``), ``make bench-at-grade-1g2`` and ``make
handoff-read`` of either grade, which ran on the same layouts before.
