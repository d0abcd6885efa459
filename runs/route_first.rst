First routed layout
===================

The placed engine went on through the clock tree, timing repair at SS and
FF, global and detailed routing and fill to ``final.def``, and sign-off's
slack and electrical checks ran on it. Timing met at every corner in both
modes with LVT cells alone, and the router left no violation. One pin broke
the slew limit at SS::

   FAIL  electrical   11 of 13 items passed, 263 s
           fail slew/func/SS: 1 pins over; worst hold2291/Y 0.34 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold2291/Y 0.34 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 264 s
   figures: period_ns=1 setup_slack_ns=0.073714 hold_slack_ns=0.006838

``hold2291`` is a ``BUFx2`` that hold repair put in front of eleven
``wmask_in`` pins of ``u_bank2`` (5 fF each). It meets hold by its slow
edge, which at FF is 137 ps, but at SS the 55 fF take it to 342 ps::

   Net u_working_memory/u_bank2/_047_ (after the hold buffer)
    Total capacitance: 55.37
    hold2291/Y output (BUFx2_ASAP7_75t_L)
     11   55.37  136.94   62.54  223.76 v hold2291/Y (BUFx2_ASAP7_75t_L)    (FF)

Hold repair times the fast corner, and nothing after it checked the slow
corner's slew limits. The repair stage now runs slew and capacitance repair
once more after hold repair, and then hold repair again. That sized the
buffer up and cost no hold slack. The routed repair stage now also treats a
slew or capacitance miss as a reason to repair, and its run on the first
routed database resized the same buffer, routed two nets again and left no
router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - With the fix
   * - slew misses at SS
     - 1
     - 0
   * - setup at SS after routing (ps)
     - 67.0
     - 66.2
   * - hold at FF after routing (ps)
     - 7.4
     - 7.3
   * - cells
     - 25,615
     - 25,616
   * - cell area (um2)
     - 3,864.8
     - 3,864.9

The flow's figures after routing and sign-off's agree to a few ps (setup
at SS 67.0 against 73.7, hold at FF 7.4 against 6.8).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router violations
   * - clock tree
     - 6.5
     - -9.6
     - -33.9
     -
     -
   * - timing repair
     - 15.8
     - 56.1
     - 10.0
     -
     -
   * - global route
     - 6.2
     - 59.0
     - 2.5
     - 0
     -
   * - detailed route (8 threads)
     - 7.6
     - 66.2
     - 7.3
     - 0
     - 0
   * - routed repair
     - 3.8
     - 66.2
     - 7.3
     -
     - 0
   * - fill
     - 3.3
     -
     -
     -
     -

The first sign-off run took 4 minutes 26 seconds. Not checked in it:
everything but slack and electrical, which the whole run that followed
covers.
