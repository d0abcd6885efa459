Measured latencies and wait states
==================================

Chip integration needs the engine's latencies, wait states and the first
transfers after each reset as measured figures. The testbench printed only
the interval and latency at two iterations. Every figure is now measured by
the twelve existing runs, each printed as a ``MEASURE`` line and held to a
check, and ``make latency-table`` (``tb/latency_table.py``) collects them
from the logs of a run. The RTL is unchanged.

The interface gave expected wait states and "up to about 60" for a table
access behind slices, which is not a bound that a testbench can hold a
transfer to. ``doc/interface.rst`` now states a bound of 9 wait states for a
register and 60 for a table, derived from the handshake: a hold-off of up
to four fab_clk edges before the request rises, the core's answer within 5
core_clk cycles for a register or 134 for a table behind two slices, and
three edges to see the acknowledge and end the data phase. The same
derivation corrected the first register transfer after ``fab_rst_n`` from
7 or 8 wait states to 8 or 9. The bench measured 8.

The four-state bench (``make bench-four-state``) gave the simulator no time
unit, so it rounded the bench's sub-nanosecond delays and ran fab_clk at the
wrong ratio to core_clk. The new wait-state check showed it at once::

   BENCH FAIL at 83.000 ns: register_read of 0x004 took 11 wait states, above the bound of 9

At the commit before this work, the four-state core reset sweep reported
``a CONTROL write takes 9 fab_clk cycles`` against 6 in two states, and
still passed. With the 1 ns time unit given, all twelve runs pass in four
states and give the same table as in two states.

Run
---

The table comes from commit ddcc8c9, through sign-off's bench group and the
generator::

   make signoff-bench        (signoff run signoff/hurley_ssbi.toml -j 4 --only lock,design,bench --out build/signoff-bench)
   make latency-table LATENCY_LOGS=build/signoff-bench/bench

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_symbol_latency_cycles=1064 bench_symbol_interval_cycles=829

``make bench`` and ``make bench-four-state`` give the same table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Unit
     - Bound
     - Run
   * - symbol interval, one iteration
     - 510.00
     - core_clk cycles
     - at most 510
     - ``test=iterations``
   * - symbol interval, two iterations
     - 829.00
     - core_clk cycles
     - at most 832
     - ``test=workload``
   * - symbol interval, three iterations
     - 1,148.00
     - core_clk cycles
     - at most 1,148
     - ``test=iterations``
   * - lone symbol, last input beat to last decision beat, one iteration
     - 655
     - core_clk cycles
     -
     - ``test=iterations``
   * - lone symbol, last input beat to last decision beat, two iterations
     - 1,064
     - core_clk cycles
     - at most 1,400
     - ``test=workload``
   * - lone symbol, last input beat to last decision beat, three iterations
     - 1,473
     - core_clk cycles
     -
     - ``test=iterations``
   * - lone symbol, first input beat to first decision beat, two iterations
     - 1,037
     - core_clk cycles
     -
     - ``test=workload``
   * - register read, fewest wait states
     - 5
     - fab_clk cycles
     - at most 9
     - ``test=workload``
   * - register read, most wait states
     - 8
     - fab_clk cycles
     - at most 9
     - ``test=core_reset``
   * - register write, fewest wait states
     - 5
     - fab_clk cycles
     - at most 9
     - ``test=iterations``
   * - register write, most wait states
     - 8
     - fab_clk cycles
     - at most 9
     - ``test=fabric_reset``
   * - table read, fewest wait states
     - 6
     - fab_clk cycles
     - at most 60
     - ``test=core_reset``
   * - table read, most wait states
     - 19
     - fab_clk cycles
     - at most 60
     - ``test=fabric_reset``
   * - table write, fewest wait states
     - 6
     - fab_clk cycles
     - at most 60
     - ``test=iterations``
   * - table write, most wait states
     - 52
     - fab_clk cycles
     - at most 60
     - ``test=rewrite``
   * - core_rst_n release to first sample beat
     - 5
     - core_clk cycles
     -
     - ``test=core_reset``
   * - core_rst_n release to first decision beat
     - 1,042
     - core_clk cycles
     -
     - ``test=core_reset``
   * - core_rst_n release to first AHB-Lite transfer
     - 5
     - fab_clk cycles
     - at most 6
     - ``test=core_reset``
   * - fab_rst_n release to first sample beat
     - 1
     - core_clk cycles
     - at most 1
     - ``test=fabric_reset``
   * - fab_rst_n release to first decision beat
     - 1
     - core_clk cycles
     - at most 1
     - ``test=fabric_reset``
   * - fab_rst_n release to first AHB-Lite transfer
     - 1
     - fab_clk cycles
     - at most 1
     - ``test=fabric_reset``

The bounds at one and three iterations are the engine's work a symbol, 191
+ 319 n cycles from the pass schedule, because the specification sets an
interval only at two iterations and states that the engine never idles in
steady state. The latencies at one and three iterations have no bound. The
bench holds them, and the first-beat latency, to the pass schedule's floor
(640 and 1,458 cycles, and 1,019 for the first beat at two iterations).
The first decision beat after ``core_rst_n`` is the symbol that was offered
during the reset, so it is 5 cycles to its first beat plus its first-beat
latency of 1,037.

Before and after
----------------

The figures before come from ``make bench`` and ``make signoff-bench`` at
commit 4c2c3b4, run here first, and for coverage and mutants from the
verification guide, which this work did not run again before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs passing, sign-off bench group
     - 12 of 12
     - 12 of 12
   * - symbol interval at two iterations
     - 829.00 cycles
     - 829.00 cycles
   * - symbol latency at two iterations
     - 1,064 cycles
     - 1,064 cycles
   * - interval after a 2,000-cycle decision stall
     - 829.00 cycles
     - 829.00 cycles
   * - runs one after the other in ``make bench``, sum of run times
     - 6.3 s
     - 5.4 s
   * - line and branch coverage
     - 869 of 869, 350 of 350
     - 869 of 869, 350 of 350
   * - mutants caught, all and control logic
     - 28 of 30, 17 of 20 (2 proved)
     - 28 of 30, 17 of 20 (2 proved)

The coverage and mutant figures after come from::

   make signoff-function     (signoff run ... --only lock,design,bench,coverage,mutants --out build/signoff-function)

   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     6 of 6 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 165 s

The five survivors are the clock-enable mutants that the verification guide
lists. The run times of ``make bench`` vary with the machine's load by more
than the 0.8 s that the iterations run added. Sign-off reported
``rtl_simulation_s`` = 2.3 s for the twelve runs.

Checks seen to fail
-------------------

Each new check was made to fail once on a copy of the bench under
``build/scratch``, with a bound tightened or a stimulus moved, and the
generator on edited copies of the logs.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failure
   * - register bound 6, table bound 40
     - ``registers``, ``rewrite``
     - ``register_read of 0x000 took 7 wait states, above the bound of 6``,
       ``table_write of 0x4d8 took 52 wait states, above the bound of 40``
   * - latency and first-beat floors raised by 20
     - ``workload``, ``iterations``, ``core_reset``
     - ``latency 655 cycles at an iteration count of 1 is below 660``,
       ``first beat latency 628 cycles at an iteration count of 1 is below
       630``, the same at two iterations, and ``the first decision beat came
       1042 edges after the core reset``
   * - engine work lowered by 1, then raised by 1
     - ``iterations``, ``workload``
     - ``interval 510.00 cycles at an iteration count of 1 exceeds the
       engine's 509 cycles of work``, ``interval 829.00 cycles at an
       iteration count of 2 is below the engine's 830 cycles of work``
   * - synchronizer reach taken as 5 edges, ERROR allowed up to edge 3
     - ``core_reset``
     - ``the sample port took a beat at edge 5 after the core reset, inside
       the synchronizer's reach``, ``a transfer at edge 4 after the core
       reset ended ERROR``
   * - probes pushed one edge late, then only four probes
     - ``core_reset``
     - ``probe 2 came at edge 3 after the core reset``, ``no AHB-Lite
       transfer ended OKAY after the core reset``
   * - symbol queued and read pushed only after the fabric reset
     - ``fabric_reset``
     - ``a streaming port stopped during the fabric reset``, ``the sample
       port did not take a beat at the first edge after the fabric reset``,
       ``the first AHB-Lite transfer came at edge 2 after the fabric reset``
   * - sink freed only after the fabric reset
     - ``fabric_reset``
     - ``the decision port did not take a beat at the first edge after the
       fabric reset``
   * - logs without a run, without a figure, with a value of ``655x``, with
       a failed run, with a value of 61 against 60, with a figure twice,
       and with an unknown figure
     - generator
     - each fails with its reason, for example ``latency-table FAIL:
       table_write_wait_states_most is 61, above its bound 60``

Not checked
-----------

The gate-level runs of sign-off were not run, so the new checks have not
run on the netlists. No run reached either wait-state bound: the most seen
was 8 of 9 for a register and 52 of 60 for a table, and table reads behind
slices reached only 19. The bounds hold at the functional clock periods and
leave out a synchronizer stage that settles late in silicon. The figures
after a fabric reset show that the streaming ports keep going, and rest on
the bench offering a beat in every cycle with room in the engine. Sign-off
reads none of the ``MEASURE`` lines, so only the bench's own checks and the
generator judge them. The guard that a start beat waits as the core reset
ends was not made to fail.
