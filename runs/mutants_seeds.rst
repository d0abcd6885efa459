Clock rules and three mutant draws
==================================

The default mutant draw of sign-off left five survivors, all in a unit's
clock enable, and no test at the ports can catch them. The RTL now holds
an assertion for each gated clock that compares its edges in every cycle
with the rule of the specification (Clocks, resets and modes), rebuilt from
the pass in issue and the units' ports and not from the enables. The
frozen design is unchanged: the assertions and the registers that only they
read are left out by synthesis. All runs below are on the RTL of commit
cbc896a, which is the frozen RTL of f9ea996 with the assertions added.

The rule for the egress first failed on the unchanged RTL. The egress hold
also counts the ``symbol_sent`` pulse for SYMBOLS_OUT, so the egress clock
runs one cycle past the last taken beat, which the specification's rule did
not name::

   [8014500] %Error: hurley_ssbi.sv:678: Assertion failed in hurley_ssbi_tb.dut: egress clock ran three cycles after its last label, final slice, decision beat, sent pulse and reset

The specification now names the pulse, and the rule takes it. With the
pulse left out of the rule, 10 of the 12 runs fail as above.

Assertions evaluated
--------------------

To see that the bench evaluates the new assertions, the transform rule was
cut one stage short in a scratch edit that was not committed. Sign-off's
bench group then failed 10 of 12 runs (``signoff run
signoff/hurley_ssbi.toml --only lock,design,bench --out
build/signoff-broken-rule``). The loading run, whose ``test_mode`` opens
every gate, and the registers run, which issues no pass, passed::

   FAIL  bench        6 of 16 items passed, 32 s
           fail run/test=workload: %Error: hurley_ssbi.sv:666: Assertion failed in hurley_ssbi_tb.dut: transform clock ran with no group between issue and write-back

``make bench`` failed the same 10 runs. ``make bench-four-state`` printed
the same error 225 times in the workload run but still passed all twelve,
because the four-state simulator carries on to ``BENCH PASS`` and
``tb/run_bench.sh`` read only that verdict. The script now also fails a run
on a failed assertion or a non-zero exit (commit c490e21), and with the same
scratch edit ``make bench-four-state`` fails the 10 runs.

Netlist unchanged
-----------------

``make synth`` on the frozen RTL and on commit cbc896a gave byte-identical
netlists and the same cells by unit, 23,567 cells and 8 macros.
Synthesis counted 23,575 cells with the macros, 4,294 of them registers,
and an area of 4,575.5 um2, and met the clock of 1,000 ps with 3 ps to
spare by its estimate of the layout.

``make place`` then reached detailed placement (26,402 cells, 3,816.1 um2),
and ``make equivalence`` proved that placed netlist equal to the RTL with
the assertions (exit status 0). The log lines of synthesis and of the
equivalence checker are kept in ``tools/logs/run_records.rst``.

Sign-off on the RTL
-------------------

``signoff run signoff/hurley_ssbi.toml --only lock,design,bench,coverage
--out build/signoff-function`` passed. The twelve runs simulated for 1.3 s
together, and coverage reached 893 of 893 lines and 351 of 351 branches,
against 869 and 350 before the assertions.

The mutants check ran at the default draw and at seeds 2 and 3, each after
the same four groups, with ``--out build/signoff-mutants-default``,
``build/signoff-mutants-seed2`` and ``build/signoff-mutants-seed3``. The
default draw is the same as before the assertions, with the same verdicts.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Result
     - Survivors over all modules
     - Survivors in control logic
   * - default
     - 28 of 30
     - 17 of 20, 2 proved equivalent
     - pass
     - 16, 18
     - 91, 98, 102
   * - seed 2
     - 24 of 30, 1 proved equivalent
     - 17 of 20, 1 proved equivalent
     - fail
     - 13, 15, 16, 20, 26, 28
     - 90, 93, 105
   * - seed 3
     - 29 of 30, 2 proved equivalent, 1 set aside
     - 17 of 20, 1 set aside
     - pass
     - 24
     - 90, 94, 109

The seed 2 line of the report::

   FAIL  mutants      1 of 2 items passed, 236 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Ten survivors over the three draws change a clock enable. They survive
sign-off's draws because its mutant runs simulate ``mutants/mutated.v``,
the netlist that Yosys writes from the mutated design, and that netlist
holds no assertions. The verification guide gives each survivor with its
effect, and the eight others with the reason why no test at the ports
catches them.

Survivors applied by hand
-------------------------

``make assertion-mutants`` applies each clock-enable survivor, and the seed
2 survivor that reads spectrum memory 0 for both slots, to a copy of the
RTL under ``build/assertion-mutants``, builds the bench as ``make bench``
does and runs the twelve runs. The copy without a mutant passes all of
them. Each mutant is then caught by an assertion, and the first run that
catches it is run again past its first error to count the failed cycles.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off draw
     - By hand: runs failed
     - First failure
     - Failed cycles in that run
   * - default 16, egress gate enable stuck at 1
     - survived
     - 12 of 12
     - ``workload``, egress clock ran
     - 43,578
   * - default 18, egress hold condition stuck at 1
     - survived
     - 12 of 12
     - ``workload``, egress clock ran
     - 40,815
   * - default 91, canceller hold counts down by zero
     - survived
     - 12 of 12
     - ``workload``, canceller clock ran
     - 34,794
   * - default 98, ``canceller_active`` inverted after stage 2
     - survived
     - 12 of 12
     - ``workload``, canceller clock ran
     - 34,794
   * - default 102, stage 0 valid inverted in ``transform_active``
     - survived
     - 12 of 12
     - ``workload``, transform clock ran
     - 6,592 ran, 225 stopped
   * - seed 2 16, egress hold condition inverted
     - survived
     - 12 of 12
     - ``workload``, egress clock ran
     - 43,578
   * - seed 2 26, stage 9 kind bit 0 stuck at 0
     - survived
     - 10 of 12
     - ``workload``, transform clock ran
     - 2,244 transform ran, 96 squarer stopped
   * - seed 2 90, egress activity stuck at 1
     - survived
     - 12 of 12
     - ``workload``, egress clock ran
     - 43,578
   * - seed 3 90, stage 2 slice test inverted in ``canceller_active``
     - survived
     - 10 of 12
     - ``workload``, canceller clock ran
     - 29,214
   * - seed 3 94, egress hold count bit 1 stuck at 1
     - survived
     - 12 of 12
     - ``workload``, egress clock ran
     - 43,578
   * - seed 2 93, spectrum 0 read for both slots
     - survived
     - 3 of 12
     - ``iterations``, spectrum assertion of the canceller
     - 3

Most are caught in the first idle stretch after the reset that opens the
run, and the counts show that they fail all through the run as well. The
script itself was seen to fail on a copy that changes only a comment (no
run fails) and on an edit whose text does not occur (not run).

Two probes, in scratch copies of the scheduler that were not committed,
support the reasons given for seed 3 survivor 24 and seed 2 survivor 28.
An assertion that a first beat starts a symbol in a slot that already
holds an incoming symbol never failed in the twelve runs, while the same
assertion on a busy slot failed in the workload run. An assertion that both
slots are ready at an issue after slot 0 issued last never failed either.

Not done or not checked
-----------------------

* Seed 2 stays below the bar over all modules. Of its nine survivors,
  three are clock enables that only the RTL assertions catch, and the
  other six have no test at the ports under the rules that the
  specification and the interface state. Neither the design nor the draw
  was changed.
* The reasons for seed 2 survivor 13 (the lane 2 saturation) and seed 3
  survivor 24 rest on reasoning and probes, not on a proof.
* Seed 3 survivor 109 would be caught by a rule that ``ahb_hrdata`` changes
  only at the edge at which a transfer ends. The interface does not state
  one, and none was added.
* Gate-level simulation, the whole sign-off run and the own checks on a
  layout were not run. The four-state reset check was run on the RTL only
  (3 runs, no control output unknown, no assertion failed), and ``make
  unit-test`` passed, its 18 integration runs included.
