Verification
============

The top-level testbench (``tb/hurley_ssbi_tb.sv``) checks the engine at its
ports against the reference model. It was written from the specification
and the interface document, not from the RTL. It streams the model's
symbols into the sample port, programs the tables and CONTROL through an
AHB-Lite master on fab_clk, and compares every decision beat with the
model's labels in order. Protocol checks watch both streaming ports and the
AHB-Lite port at every clock edge of every run.

Running the bench
-----------------

You run every entry of ``design.json`` with ``make bench``, which builds
the bench as sign-off does (two states, random initial values) and prints
a line for each run. ``make bench-four-state`` runs them again in four
states. Sign-off's own bench group is the one that counts::

   signoff run signoff/hurley_ssbi.toml --only lock,design,bench

To repeat one run, start the built bench from the project root with its
plusargs, for example ``build/bench/obj/hurley_ssbi_tb +test=rewrite``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, one of the names below
   * - ``+seed=N``
     - 1
     - seed of the random source gaps, sink stalls and bus timing
   * - ``+period_ns=P``
     - 1.0
     - core_clk period. fab_clk stays at 2.5 ns.
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder of the model's case files

Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the number
of failures. Each failure is printed as it happens, with its time, so a
decision mismatch reads like this::

   BENCH FAIL at 12476.500 ns: symbol 5 (case workload symbol 5) beat 3: decision 0x06fad4, expected 0x06fa94

A run stops after 20 failures, after 400 us of simulated time, or when no
transfer happens on any port for 30 us. A failed assertion of the RTL stops
a two-state run before its verdict. The four-state simulator reports one
and carries on, so ``tb/run_bench.sh`` also fails a run whose log holds a
failed assertion or whose exit status is not zero, even after
``BENCH PASS``.

Structure
---------

The bench drives each port from a queue that the runs fill, so the ports
work independently and back to back.

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Behavior
   * - sample source
     - ``bench_streams.svh``
     - presents queued beats with ``sample_valid`` held until taken, random
       gaps between beats where a run asks for them, and random data on the
       idle port
   * - decision sink
     - ``bench_streams.svh``
     - drives ``decision_ready`` always high, at random, in long random
       stalls or held low, and compares each beat taken
   * - AHB-Lite master
     - ``bench_ahb_master.svh``
     - pipelined single transfers (NONSEQ, SEQ, IDLE), address and data
       phases overlapped, random address lines on an idle bus, and a second
       slave on the bus that inserts its own wait states
   * - case reader
     - ``bench_cases.svh``
     - reads the four case files and refuses a case whose files disagree
   * - steps and runs
     - ``bench_steps.svh``, ``bench_runs.svh``
     - table and CONTROL programming, streaming, draining, counter and
       STATUS checks, and the runs

Before each symbol the bench sets CONTROL to the symbol's iteration count
and bit-loading copy, but only after the previous symbol's first beat was
taken, so that every symbol samples the intended values. Where the case
moves to another table set, a change of coefficients waits until the
engine is empty, because a symbol whose slices overlap the write may use
either value. A change of one copy's codes waits only until no queued or
running symbol uses that copy, and is then written while the other copy's
symbols run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Rule
     - How the bench checks it
   * - decisions
     - every beat equals the model's beat, in order, and no beat arrives
       that no symbol owes
   * - ``decision_start``
     - high on beat 0 of each symbol and low on beats 1 to 15
   * - decision beat held
     - once ``decision_valid`` is high and the beat is not taken, it stays
       high with the same data and start flag at the next edge
   * - ``sample_ready`` independent of ``sample_valid``
     - in every fourth cycle ``sample_valid`` is flipped for a moment in the
       high phase of core_clk, and ``sample_ready`` must not move
   * - ports in reset
     - ``sample_ready`` and ``decision_valid`` are low at every core_clk
       edge while ``core_rst_n`` is low, after a pulse between two edges,
       and at the two edges after the release (in test mode only while
       ``core_rst_n`` is low)
   * - unknown values
     - no X on ``sample_ready``, ``decision_valid``, ``ahb_hreadyout`` and
       ``ahb_hresp`` after reset, nor on a decision beat or read data when
       they are valid
   * - AHB-Lite idle
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY in every cycle that is
       not a data phase of an engine transfer, including reset, IDLE
       transfers and other slaves' transfers
   * - AHB-Lite ERROR
     - an ERROR response takes exactly two cycles, the first with
       ``ahb_hreadyout`` low
   * - read data
     - every OKAY read returns the register or table value that the bench
       expects, sampled in the cycle in which ``ahb_hreadyout`` is high
   * - transfers end
     - every transfer ends within 400 fab_clk cycles
   * - counters and STATUS
     - SYMBOLS_IN, SYMBOLS_OUT and INPUT_ERRORS equal the bench's own
       counts whenever the engine is idle. STATUS is zero in its busy and
       incoming bits when idle, and during traffic a busy or incoming slot
       shows a copy that a symbol in flight uses.
   * - figures
     - the interval at two iterations is at most 832 cycles and the
       latency at most 1,400 cycles. A lone symbol's latency is also at
       least 1,049 cycles, its 23 passes with a wait of L = 10 cycles
       between each two, so a pass that starts before the write-back of
       the one before fails even where the labels stay right.
   * - pass schedule
     - at n iterations a lone symbol's latency is at least
       (4 + 8n) x 32 + (1 + n) x 63 + (4 + 9n) x 10 cycles (640, 1,049
       and 1,458), and its first-beat latency at least
       33 + (4 + 8n) x 32 + 63n + (4 + 9n) x 10 (610, 1,019 and 1,428).
       At one and three iterations the interval equals the engine's work
       of 191 + 319n cycles (510 and 1,148), since the engine never idles
       in steady state. At two iterations it may not be below 829.
   * - wait states
     - every transfer to a register or table that ends OKAY takes at most
       9 and 60 wait states, the interface's bounds
   * - first transfers after a reset
     - after ``core_rst_n`` rises, the sample port takes no beat within
       the two edges of the synchronizer's reach, and every CONTROL read
       at the sixth fab_clk edge or later ends OKAY with the reset value.
       Across a fabric reset both streaming ports keep taking beats and
       take one at the first edge after it, and the AHB-Lite port takes a
       read in the first cycle.

Assertions in the RTL
---------------------

The RTL holds assertions that every bench run evaluates, in Verilator as
sign-off builds the bench and in the four-state simulator. Synthesis drops
them together with the registers that only they read, so the netlist is
the same with and without them.

.. list-table::
   :header-rows: 1

   * - Assertion
     - File
     - Rule
   * - loop latency and write controls
     - ``hurley_ssbi.sv``
     - every pass write comes 10 edges after its read, and each compute
       unit's result lines up with its write controls, once no reset has
       been seen for 10 cycles
   * - spectrum port
     - ``canceller.sv``
     - no spectrum memory is read and written in the same cycle
   * - clock rules
     - ``hurley_ssbi.sv``
     - each unit clock gives an edge in exactly the cycles that its rule
       names, from the second edge after a reset ends

The clock rules hold each gated clock to the rule of the specification
(Clocks, resets and modes). A gated edge is seen one edge late, through a
register that toggles on the gated clock, and is compared with the rule of
its cycle. The clock must run in every cycle in which the rule holds and
stop in every other one. A reset or ``test_mode`` opens every gate, and
because ``test_mode`` can change at a clock edge, the cycle on either side
of a change may go either way. The rules are rebuilt from the pass in issue
(``pass_valid`` and ``pass_type`` of the scheduler, delayed through ten
stages of their own) and from the units' ports, never from the enables and
holds that drive the gates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Runs in cycle t when
   * - ingress
     - ``sample_valid`` is high, or the ingress holds a beat or a counter
       pulse (``ingress_busy``)
   * - transform datapath
     - a transform group was issued in one of cycles t - 10 to t - 1, so
       that its edges E0 to E9 run
   * - squarer
     - a squaring group was issued in one of cycles t - 10 to t - 1
   * - canceller
     - in one of cycles t - 3 to t, a slice bin was in the loop (issued in
       the ten cycles before), ``table_request`` was high or the core was
       in reset
   * - egress
     - in one of cycles t - 3 to t, ``final_issue``, ``label_valid``, the
       decision FIFO's output valid or ``symbol_sent`` was high, or the
       core was in reset

Note that the ingress rule is written in the same terms as its enable, so
it checks the gate and its wiring but not how ``ingress_busy`` is formed.
The canceller and egress rules take the units' own valid bits, so a fault
that moves a label and its clock together is left to the checks at the
ports. No edge is checked while the core is in reset and for the first
edge after it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Run
     - Cases
     - What it checks
   * - ``workload``
     - workload
     - register reset values, table write and read-back, one symbol alone
       in each slot for the latency, then 46 symbols back to back with an
       always-ready source and sink for the interval
   * - ``iterations``
     - iter1, iter3, mixed
     - one and three iterations, first a lone symbol for the latency and
       45 back to back with an always-ready sink for the interval, then a
       count that changes with every symbol in mid-traffic, with source
       gaps and coefficients rewritten with unchanged values at random
       times
   * - ``loading``
     - load0, load6, corners
     - ``test_mode`` high from time 0 through the first reset, with
       ``sample_ready`` high within 110 cycles of the release and the
       register reset values read OKAY, then code 0 and code 3 on every
       bin and saturating symbols with a random sink
   * - ``rewrite``
     - rewrite
     - the codes of the inactive copy rewritten while the other copy's
       symbols run, then CONTROL's copy switched before the next symbol, at
       one, two and three iterations. Unchanged coefficients are rewritten
       at random times, STATUS is read in mid-traffic, and the tables are
       read back at the end.
   * - ``decision_stall``
     - workload, mixed
     - ``decision_ready`` low for 2,000 cycles after symbol 10, then the
       interval over the next 40 symbols, and the same stall with iteration
       counts that change with every symbol. Then the decision FIFO is
       filled to its 20 beats 19 times, once at each position of its store,
       and must give the 20 beats back to back each time.
   * - ``malformed``
     - random
     - beats with no open symbol, symbols cut short by a new start after
       1, 12 and 33 beats, a stall of 3,000 cycles in mid-symbol, source
       gaps and a random sink. INPUT_ERRORS must count eight errors and
       every whole symbol must come out right. Then a symbol that waits for
       its busy slot is cut short after its start beat and after its
       prefix, and the first four beats of the restarted symbol must each
       be taken within 4 cycles of being offered.
   * - ``core_reset``
     - workload
     - ``core_rst_n`` in mid-traffic, with an AHB-Lite read and write during
       the reset that must end with ERROR, a sample beat and a table read
       waiting as it ends, CONTROL back at its reset value, the rest of the
       interrupted symbol dropped and counted, and later symbols right with
       the tables that survived. A second reset hits a full decision FIFO,
       whose beats must never appear. Then a reset with a whole symbol
       waiting times the first sample and decision beats, and eight more,
       each with one CONTROL read at the first to eighth fab_clk edge after
       the release, find the first transfer that ends OKAY.
   * - ``fabric_reset``
     - workload
     - ``fab_rst_n`` in mid-traffic with a write half way across, then a
       write and a read in the first two cycles after the release. Then
       eight resets cut a table access issued during a final slice, and the
       register and table reads that follow must get their own answers.
       Traffic and counters carry on unharmed. A last reset comes while
       the sink drains 16 queued beats and the source loads a symbol, one
       beat a cycle each, and times the first transfer of each port.
   * - ``core_reset_sweep``
     - workload
     - ``core_rst_n`` pulses of 0.5, 1, 2 and 5 ns, placed in 0.25 ns steps
       across each fab_clk cycle of a CONTROL write, followed back to back by
       four reads. Every transfer ends, a transfer pending at the fall ends
       within five fab_clk cycles, each OKAY read returns its own data, and
       a read five cycles after the release ends OKAY with CONTROL at its
       reset value. Four symbols then run on the kept tables.
   * - ``registers``
     -
     - CONTROL fields (a count of 0 stores 1, unnamed bits read as zero),
       every table word with random data, byte and halfword sizes,
       unaligned and unmapped addresses ending with ERROR and no effect,
       writes to read-only registers ending OKAY with no effect, and
       back-to-back mixes of IDLE, SEQ,
       other slaves' transfers and ERROR responses
   * - ``random``, seeds 1 and 2
     - random
     - random iteration counts, codes and copies, source gaps of up to 20
       cycles, sink stalls of up to 1,000 cycles, unchanged table rewrites,
       other slaves' transfers and STATUS reads during traffic

The interval is the mean spacing of ``decision_start`` over 40 consecutive
symbols in steady state, leaving out the last symbol of the stream, which
runs alone. The latency runs from the edge at which the last input beat of
symbol 0 is taken to the edge at which its last decision beat is taken,
with nothing else in flight. Both are counted in core_clk cycles, and the
workload run prints them as ``FIGURE symbol_interval_cycles`` and
``FIGURE symbol_latency_cycles``, which sign-off reads as
``bench_symbol_interval_cycles`` and ``bench_symbol_latency_cycles``.

Latency table
-------------

The runs also print the figures that integration needs, one a line, as
``MEASURE name value unit bound``, for example::

   MEASURE symbol_latency_iterations_2 1064 core_clk_cycles <=1400
   MEASURE table_write_wait_states_most 52 fab_clk_cycles <=60

The bound is ``-`` where none applies. The latencies and intervals at one
and three iterations use the definitions above, with the ``iterations``
run in place of the workload run. The first-beat latency runs from the
edge at which a lone symbol's first beat is taken to the edge at which its
first decision beat is taken. Wait states are the cycles with
``ahb_hready`` low in the data phase of a transfer that ends OKAY. Every
run prints the fewest and the most of each kind that it saw. The first
transfer after a reset is counted in edges of the port's clock, from the
release to the edge at which the port takes the transfer, so 1 is the first
edge. An AHB-Lite transfer counts as taken when it ends OKAY, and its edge
is that of its address phase.

``make latency-table`` reads the logs of ``make bench`` and writes
``build/bench/latency_table.rst``, with the figure, its unit, its bound
and the run that measured it. For the wait states it takes the fewest and
the most over all runs. To read sign-off's logs, give
``LATENCY_LOGS=build/signoff-bench/bench``. The script fails on a missing
log or figure, a ``MEASURE`` line that it cannot read, a run that did not
pass, a figure that two runs print, and a value above its bound. The run
record ``runs/bench_latency.rst`` holds the table of its run.

Results
-------

All twelve runs pass on the RTL in sign-off's bench group. Run one after
the other by ``make bench``, they took about 6 seconds together in the run
of ``runs/bench_latency.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - symbol interval at two iterations
     - 829.00 cycles
     - 832
   * - interval after a 2,000-cycle decision stall
     - 829.00 cycles
     - 832
   * - symbol latency at two iterations
     - 1,064 cycles
     - 1,400

Each check was seen to fail on a faulty copy of the RTL or a corrupted
case before it was trusted.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - one label of the workload case changed
     - ``workload``
     - decision mismatch at symbol 5, beat 3
   * - one-cycle ERROR response
     - ``registers``
     - ERROR response without its first cycle
   * - ``decision_valid`` not gated by the port reset
     - ``core_reset``
     - ``decision_valid`` not low while the core is in reset
   * - ``decision_start`` never set
     - ``workload``
     - ``decision_start`` low on beat 0
   * - FIFO pops without ``decision_ready``
     - ``rewrite``
     - ``decision_valid`` fell before the beat was taken
   * - a CONTROL count of 0 stored as 0
     - ``registers``
     - CONTROL read 0 where 1 was expected
   * - beats with no open symbol not counted
     - ``malformed``
     - INPUT_ERRORS 3 where 8 were expected
   * - core half takes a request right after its reset
     - ``core_reset_sweep``
     - CONTROL holds the write that ended with ERROR
   * - core half does not cancel a fallen request
     - ``fabric_reset``
     - a CONTROL read returns the cut table access's data
   * - ``sample_ready`` gated with ``sample_valid``
     - ``workload``
     - ``sample_ready`` follows ``sample_valid`` within the cycle
   * - a slot's wait for its own write-back shortened by 4 cycles
     - ``workload``
     - latency of 976 cycles, below the floor of 1,049
   * - one store entry of the decision FIFO written in every cycle, not
       only when a beat is complete
     - ``decision_stall``
     - ``decision_start`` high on beat 13 of a symbol
   * - a restart waits for the slot like a new symbol
     - ``malformed``
     - beat 2 of the restarted symbol waited 2,018 cycles
   * - the transform clock rule one stage short, in the RTL assertion
     - ``workload``
     - transform clock ran with no group between issue and write-back, in
       sign-off's bench, ``make bench`` and ``make bench-four-state``

The checks of the latency table were seen to fail on copies of the bench
with a tightened bound or a moved stimulus, as ``runs/bench_latency.rst``
records.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks run the same twelve runs, and CI
runs both with the bench (``make signoff-function``, about 5 minutes).
The runs reach all 893 counted lines and all 351 counted branches of the
RTL, in the sign-off run of ``runs/mutants_seeds.rst``. The sign-off configuration leaves out two groups of points that no
input reaches:

.. list-table::
   :header-rows: 1

   * - Points left out
     - Module
     - Reason
   * - the default item of the twiddle table
     - ``twiddle_rom``
     - The passes form only 64 exponents, and the table holds only those.
   * - both arms of the saturation of Z[k], real and imaginary part
     - ``canceller``
     - A part of 4 Y[k] - F[k] is at most 31,340, as the specification
       shows under Number formats. The real part's saturating arm is met
       only by stale values in cycles that carry no bin.

Before the twiddle table was cut to the exponents that the passes form,
the runs reached 93.0% of the lines and 84.5% of the branches. The misses
were the 64 entries that no pass reads and the saturation of Z[k].

Sign-off draws 30 mutants over all modules and 20 more in control logic.
The default draw is the one that CI and the whole sign-off run use. Seeds 2
and 3 were drawn once to see how far the score holds (run record
``runs/mutants_seeds.rst``):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26)
     - Control logic (bar 14)
     - Survivors
   * - default
     - 28 of 30
     - 17 of 20, 2 more proved equivalent
     - 5, all clock enables
   * - seed 2
     - 24 of 30, 1 more proved equivalent, below the bar
     - 17 of 20, 1 more proved equivalent
     - 9, of which 3 are clock enables
   * - seed 3
     - 29 of 30, 2 more proved equivalent, 1 set aside
     - 17 of 20, 1 set aside
     - 4, of which 2 are clock enables

The FIFO fill of the decision stall run and the restarts of the malformed
run were added for two earlier survivors, which they now catch.

Ten survivors change a unit's clock enable. No test at the ports can catch
them. Each one only adds clock edges, or removes an edge at which the unit
holds no valid bin or group. Such an edge changes registers that a valid
bit qualifies or that are written again before they are read, so the ports
see the same values. The loading run shows it for the extra edges, because
``test_mode`` opens every gate in every cycle there, and its labels,
counters and table reads are all right. The clock rules catch all ten, but
only in the RTL. Sign-off's mutant runs simulate a netlist that Yosys
writes from the mutated design, and that netlist holds no assertions, so
these mutants stay survivors of sign-off's draws. ``make
assertion-mutants`` (part of ``make unit-test``, about 30 seconds) applies
each one by hand to a copy of the RTL, runs the twelve runs, and fails
unless an assertion catches it and the copy without a mutant passes:

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Effect on the clock
     - First failure, in the ``workload`` run
   * - default, 16
     - ``u_egress_gate`` enable stuck at 1
     - the egress clock never stops
     - egress clock ran
   * - default, 18
     - ``u_egress_hold`` count-down condition stuck at 1
     - the hold wraps around, so the egress clock stops only one cycle in
       16 while idle
     - egress clock ran
   * - default, 91
     - ``u_canceller_hold`` count-down by zero
     - the canceller clock never stops once a reset has ended
     - canceller clock ran
   * - default, 98
     - ``canceller_active`` inverted after delay stages 0 to 2
     - the canceller clock also runs while no bin is in the loop. Its
       activity drops while the first bins of a pass are in stages 0 to 2,
       and the hold keeps the gate open through them.
     - canceller clock ran
   * - default, 102
     - ``transform_active`` with the valid bit of delay stage 0 inverted
     - the transform clock also runs while stage 0 holds an idle entry of
       transform kind, and stops at the edge at which a lone group moves
       from stage 0 to stage 1, before the datapath holds it
     - transform clock ran (also 225 cycles in which it stopped)
   * - seed 2, 16
     - ``u_egress_hold`` count-down condition inverted
     - the hold stays at 3, so the egress clock never stops
     - egress clock ran
   * - seed 2, 26
     - bit 0 of the kind stuck at 0 as it enters delay stage 9
     - a squaring group in stage 9 counts as a transform group, so the
       squarer loses edge E9 and the transform clock gains one
     - transform clock ran (also 96 cycles in which the squarer stopped)
   * - seed 2, 90
     - ``label_valid`` stuck at 1 in the egress hold's activity
     - the egress clock never stops
     - egress clock ran
   * - seed 3, 90
     - the slice kind test of delay stage 2 inverted in ``canceller_active``
     - the canceller clock runs for groups of other kinds in stage 2
     - canceller clock ran
   * - seed 3, 94
     - bit 1 of the egress hold's next count stuck at 1
     - the hold counts 3, 2, 3 and never reaches zero, so the egress
       clock never stops
     - egress clock ran

The other survivors of seeds 2 and 3 cannot be caught at the ports by a
rule that the specification or the interface states:

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Why no test at the ports catches it
   * - seed 2, 13
     - positive saturation value of the quarter scaling inverted, lane 2
       real part of the transform
     - The saturation needs two members at +32,767 and two at -32,768 in
       one group. A received sample reaches only +32,512, the first IFFT
       pass reads half its inputs as zero, and the specification bounds
       every pass by its largest input and the exact transform (Table
       scaling), so no pass is expected to form +32,767. This rests on
       that reasoning, not on a proof or a search.
   * - seed 2, 15
     - ``bank_write_enable`` set in reset
     - The banks are written while the core is in reset. A core reset
       empties both slots, and every bank word that a later pass reads is
       written first by a load or an earlier pass.
   * - seed 2, 20
     - read enable of bank 0 stuck at 1
     - The bank also reads in cycles in which no lane selects it, and the
       lane register's value is used only in cycles in which its bank was
       read.
   * - seed 2, 28
     - ``last_slot`` set to slot 1 at every issue
     - Slot 0 then wins a tie, where both slots become ready in the same
       cycle after slot 0 issued last. That changes only the cycles at
       which later beats leave, and a probe found no such tie in any run.
   * - seed 2, 93
     - spectrum memory 0 read during slot 1's slices as well
     - The extra reads are never used. The spectrum assertion of the RTL
       catches it in 3 of the 12 runs by hand (``make assertion-mutants``).
   * - seed 2, 105
     - the incoming copy bit written by every first beat
     - It changes STATUS bits 12 and 13 only while the slot holds no
       incoming symbol, and the interface does not define them then.
   * - seed 3, 24
     - ``start_allowed[1]`` stuck at 1
     - A first beat for a slot whose incoming symbol has not taken over
       never reaches the head of the skid buffer. The incoming symbol's 32
       data beats load only after the slot's final slice issues, and the
       other slot's symbol needs 35 more beats, so the next first beat for
       the slot comes at least 67 cycles after that issue. The final slice
       hands the slot over 63 cycles after its issue. A probe found no
       such beat in any run.
   * - seed 3, 109
     - ``ahb_hrdata`` loaded in every cycle and not only at the acknowledge
     - ``ahb_hrdata`` then changes during the wait states of a transfer,
       where AHB-Lite leaves it undefined. The interface states no more.

Limits of the bench
-------------------

The loading run fails in sign-off's gate-level simulation on the
synthesized and the final netlist, from every start, and both items are
listed in ``signoff/pending`` as faults of the tool. Verilator factors the
term ``!core_rst_n & test_mode`` out of the mapped test-mode reset muxes
and evaluates it only at time 0. With ``test_mode`` high from the start,
the term stays 1, so ``core_rst`` and the core-in-reset mark never fall
and every AHB-Lite transfer ends with ERROR. The netlists are equivalent
to the RTL with ``test_mode`` at 1, the same build passes with
``-fno-dfg``, and the own check ``own-test-mode-netlist`` runs the loading
run on both netlists in the four-state simulator and passes. The run
record ``runs/gatesim_test_mode.rst`` holds the trace. Because of these
two items, a whole sign-off run ends SIGNOFF OPEN and not PASS. Every
other run keeps ``test_mode`` at 0 from the start, where the stale term is
right, so none of them depends on this fault.

The bench sees only the ports, so some rules are checked by their effect
alone. It cannot tell whether a table access was held off by a slice when
``fab_rst_n`` cut it, so the fabric reset run issues the access during a
final slice and repeats it at eight delays. The engine's behavior when a
source drops ``sample_valid`` before its beat is taken is not exercised,
because the source always holds its beats.

The clipped-symbol counter ECO
------------------------------

The ECO layouts of release 1.2 are verified on a patched copy of the
frozen sources, since ``rtl/``, ``tb/`` and ``tests/cases/`` stay as
released. ``make eco-source-clip`` copies them with the model to
``build/clip_count/src`` and applies the patches of ``eco/clip_count/`` in
name order: the cases, the model, the RTL and the bench. The copy's own
``design.json`` names the patched files, and the bench reads the cases
beside its own folder. ``make signoff-bench-clip`` runs the twelve runs on
it, as CI does, and ``make model-test-clip`` its model tests.

The bench checks CLIPPED_SYMBOLS inside the existing runs, against the
model. Each case's symbols file carries the model's clip flag in bit 5,
and the bench refuses a case whose flags disagree with its samples. The
new case ``clipping`` (16 symbols on the workload's tables) clips only at
-128, only at +127, only in a prefix beat, in each lane, several times in
one symbol, and not at all.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds for the count
   * - every run
     - the count at each idle counter check
   * - ``test=loading``
     - streams the clipping case, and writes 0 and all ones to 0x014 at a
       count of 16, which must not change it
   * - ``test=malformed``
     - stray beats and abandoned symbols carry clipped samples, and only
       whole clipped symbols may count
   * - ``test=core_reset``, ``test=fabric_reset``
     - stream the clipping case; a core reset clears the count, a fabric
       reset keeps it, also at the first reads after each reset
   * - ``test=registers``
     - 0x014 is read-only, and 0x018 and 0x01C end with ERROR
   * - ``test=random``, seeds 1 and 2
     - reads while the count moves, each between the clipped symbols
       decided when the read was queued and those taken by its end

Coverage of the patched copy is 914 of 914 lines and 359 of 359 branches.
Sign-off's mutant draw catches 28 of 30 overall and 18 of 20 in control
logic, and puts none in the new logic, so 29 mutants of the new logic
were run by hand as well: 26 were caught, and the other 3 change nothing
that the ports show. Six planted faults, in ``eco/clip_count/faults/``,
stand in the configuration ``hurley_ssbi_clip`` as ``[[fault]]`` entries,
and sign-off's faults check shows the bench catching each.

.. list-table::
   :header-rows: 1

   * - Fault
     - First run that fails
   * - every clipped beat counted
     - ``test=loading``: 0x014 read 0x0a, expected 0x04
   * - -128 missed
     - ``test=loading``: read 0x0c, expected 0x10
   * - prefix beats left out
     - ``test=loading``: read 0x0d, expected 0x10
   * - an abandoned clipped symbol counted
     - ``test=malformed``: read 0x0b, expected 0x0a
   * - a restart keeps the abandoned beats' mark
     - ``test=malformed``: read 0x12, expected 0x0f
   * - the count cleared by ``fab_rst_n``
     - ``test=fabric_reset``: read 0x09, expected 0x12

The bench has limits here. The highest count in any run is 20, so only
the model tests reach the wrap at 2^16, and a counter of 5 to 15 bits
would pass the bench. The lower bound of a read while the count moves is
loose by up to a symbol's processing time. The bench's own rule for stray
beats and abandoned symbols is not compared with the model's stream
function on the bench's input, and only the fabric reset run would catch
a count cleared by ``fab_rst_n``. The clipping case's spikes are not
realistic signals; about 640 of its 1,008 labels differ from what was
sent, though they equal what the model computes. The four-state bench was
not run on the patched copy; the gate-level runs are sign-off's.

The compact derivative ``hurley_ssbi_compact`` runs the same patched copy
and bench. Its sign-off gave 100% of lines and branches and caught 93.3%
of the mutants overall and 90% in control logic, the figures of
``hurley_ssbi_clip``. Its configuration does not list the six planted
faults, which run at level ``hurley_ssbi_clip`` on the same sources.

Own sign-off checks
-------------------

The sign-off command judges the bench, the netlists, timing and the
layout. The targets that it does not measure are covered by short scripts
in ``signoff/checks/``. You run them all with ``make own-checks``, and
``make signoff`` runs them after the whole sign-off run. Each check prints
its progress and ends with a line such as ``slvt-share PASS: ...`` or
``... FAIL: ...``. It exits non-zero on a failure, on a missing or
unreadable input and on a time-out (15 minutes for a check, 5 for each
simulation). ``own-checks`` closes with ``N passed, N failed``. A failing
check that ``signoff/pending`` lists under ``own-NAME`` counts as a known
miss, and a listed check that passes fails until its row is removed.

The checks read the final layout (``build/layout/final.odb`` and
``final.v``) and the chains that the stitch reported. You point them at
another stage with ``OWN_STAGE``, for example
``make own-checks OWN_STAGE=detail_place OWN_SIGNOFF_TIMING=`` for the
placed design timed by the router.

``make own-checks-1g2`` runs the same checks on the 1.2 GHz grade's layout
in ``build/1g2``, with its own sign-off run's paths and design rule
markers, and ``make signoff`` runs them for both grades. The window check
takes the same 15 windows over the SRAMs, which stand in the same places.
On the grade's layout all ten passed (run ``grade_1g2``): SLVT 3.12%, loop
latency 10 cycles, utilization 62.56%, scan_out slack +248.0 ps, the worst
of the 100 paths at 45.6 ps.

``make own-checks-compact`` runs them on the compact derivative with two
more. ``spare-cells`` runs the floorplan check's ``spares`` item on the
final database (every group complete, fixed, untouchable, tied, unloaded
and at its floorplan place, every standard cell within 20 um of a group),
and ``handoff-read`` reads the derivative's hand-off views back. The
scan-shift check leaves the spare flops out of its count, since they
stand on no chain, and the window check takes every window of the
derivative that sign-off's draw left out (``--undrawn``). On the
derivative's fourth layout all twelve passed (run ``compact_fourth``),
the window check over 44 windows; on its third, the window check failed
on GATE.S.1 at a bare row edge (``runs/compact.rst``).

The window check cuts each window with 1 um of layout around it. The rows
hold taps about 25 um apart, so a window between tap columns has no tap
in reach and shows a latch-up marker (ACTIVE.LUP.1) over its whole area.
Its 15 windows over the SRAMs hold no row cells, so this does not bite
there. Run the script with ``--margin 10`` for windows elsewhere, as
``runs/grade_1g2.rst`` does.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 24 16

   * - Check
     - Target and script
     - Limit
     - Figure
     - Run
   * - scan shift
     - ``own-scan-shift``, ``scan_shift.py``
     - every chain returns the pattern after exactly its length in
       ``chains.txt``
     - 8 chains, 4,288 flops (five of 600, two of 601, one of 86)
     - final netlist, run ``signoff_closure``
   * - test mode from reset
     - ``own-test-mode-netlist``, ``test_mode_netlist.py``
     - the loading run passes on the synthesized and the final netlist
       from every start
     - 10 of 10 runs pass, 5 starts on each netlist
     - synthesized and final netlist, run ``gatesim_test_mode``
   * - four-state resets
     - ``own-reset-unknown``, ``reset_unknown.py``
     - no unknown value on ``sample_ready``, ``decision_valid``,
       ``decision_start``, ``ahb_hreadyout``, ``ahb_hresp``
     - none over 22,588 edges in six runs
     - RTL and final netlist
   * - SLVT share
     - ``own-slvt-share``, ``slvt_share.py``
     - at most 28% of cells
     - 0.00% (0 of 26,804 cells)
     - final netlist, run ``signoff_closure``
   * - loop latency
     - ``own-loop-latency``, ``loop_latency.py``
     - at most 11 cycles
     - 10 in the RTL, 10 measured
     - RTL, integration run ``workload``
   * - utilization
     - ``own-utilization``, ``utilization.tcl``
     - reported, 54% at the floorplan
     - 61.82% (54.01% at the floorplan)
     - final layout, run ``signoff_closure``
   * - pin sides
     - ``own-pin-sides``, ``pin_sides.tcl``
     - none east or west, sample and decision pins south, the rest north,
       order of ``flow/pin_order.txt``
     - 170 pins in place
     - final layout
   * - fan-out registers
     - ``own-fanout-paths``, ``fanout_paths.py``
     - none of the 100 worst setup paths starts at one
     - none, 297 registers listed, 100th path at 111.0 ps
     - run ``signoff_closure``, func at SS
   * - slack to ``scan_out``
     - ``own-scan-out-slack``, ``scan_out_slack.py``
     - at least 0 in func mode at SS
     - 331.2 ps (``scan_out[2]``)
     - run ``signoff_closure``, func at SS
   * - design rule windows outside the draw
     - ``own-window-drc``, ``window_drc.py``
     - no marker of the kit's deck beyond the 15 stock rules that
       sign-off lists, in the 15 windows that its draw never reaches
     - none in 15 windows
     - final GDS, run ``drc_windows``

The timing figures rest on the macros' typical-only views, so they are
estimates. The block is one flat level, so flat timing across a hierarchy
is the sign-off run's own timing of the whole layout, and no own script
repeats it.

The scan shift holds ``scan_en``, ``test_mode`` and both resets high and
runs both clocks in phase at 10 ns. It shifts a pseudo-random pattern into
every chain for the longest chain plus 256 cycles, from unknown flop
values, and finds each delay at which ``scan_out`` repeats ``scan_in``.
That delay must be exactly the chain's length, with the pattern inverted
when the length is odd, because every SDFH stage has only a QN output. The
LVT and SLVT cells are simulated with the kit's RVT models, which have the
same function, so the script renames the masters in a copy of the netlist
under ``build/own-checks``.

The test-mode check stands in for sign-off's gate-level loading run,
which the simulator fault above stops. It runs the bench's loading run in
the four-state simulator on copies of both netlists with the kit's cell
models and the cells' timing off. Each netlist runs from unknown flops,
from flop tables started at all ones, and from three random draws of
them. A run passes on a single ``BENCH PASS`` line, exit status 0 and the
bench's line that ``sample_ready`` rose after the release.

The four-state reset runs start from unknown values with both resets low.
The other domain's reset is released first and the one under test last
(``core``, ``fabric``, or both together). From that release on, the five
control outputs are sampled at every edge of their clock, through two
register reads, a symbol in and out, the same reset pulsed again with a
symbol in flight and a read pending, and one more symbol. Note that only
the netlist runs catch a clock gate that stays closed in reset (R6 of the
design review), because the RTL's flops take the unknown edges of such a
gated clock as real edges.

The fan-out registers are named once, as patterns in
``signoff/checks/fanout_registers.txt``. Each pattern must match a register
of the netlist, so a renamed register makes the check fail. The worst
setup path to each endpoint is taken from the whole sign-off run
(``build/signoff-full/timing/func/SS/sta.tsv``). Where that run has not
timed the layout yet, the router times it with the functional constraints,
on the flow's extracted parasitics with propagated clocks for a routed
stage, or on placement estimates with ideal clocks for a placed one. The
slack to ``scan_out`` comes from the same paths, and every one of the eight
outputs must have one.

Each check was seen to fail on a bad input made by hand under
``build/own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - a copy of the netlist in which one flop's scan input skips the flop
       before it
     - chain 4 returned the pattern after 597 edges, inverted
   * - test mode from reset
     - a copy of the synthesized netlist whose inverter of ``core_rst_n``
       into the test-mode muxes has its input tied low
     - ``sample_ready`` still low 110 cycles after the release, in all
       five runs of that netlist
   * - four-state resets
     - a netlist synthesized from RTL whose ``clock_gate`` does not open in
       reset
     - ``sample_ready`` and ``decision_valid`` unknown after every reset
       and no symbol out, in all three netlist runs
   * - SLVT share
     - every LVT master renamed to SLVT, and a line that is not Verilog
     - 100% SLVT, and the line reported as unreadable
   * - loop latency
     - a log giving 12 cycles, a log without the figure, and
       ``LOOP_LATENCY`` = 12 in a copy of the top
     - each fails
   * - utilization
     - a missing database
     - fails
   * - pin sides
     - two south pins swapped, and ``decision_start`` moved to the east
       edge
     - out of order, and off its side
   * - fan-out registers
     - the placed design before timing repair, timed by the router
     - 4 of the 100 worst paths start at ``transform_stage[1]``
   * - slack to ``scan_out``
     - ``scan_out[3]`` set to -12 ps, ``scan_out[7]`` left out, and the
       table cut before its closing line
     - each fails

A time-out of 2 s stopped the four-state check with a FAIL line.

The saturating count ECO
------------------------

The level ``hurley_ssbi_compact_sat`` runs on its own patched copy,
``build/clip_saturate/src``, which takes the patches of
``eco/clip_count/`` and then those of ``eco/clip_saturate/``
(``make eco-source-sat-compact``). Its bench is the counter's, with the
checks of CLIPPED_SYMBOLS changed where a write now clears the count, and
these added:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks of the count
   * - ``test=loading``
     - a write of all ones at a count of 16 reads back 0, then a write of 0
   * - ``test=registers``
     - a clear of a count of 5, then counting again from 0; 17 accesses
       that must keep the count, each followed by a read (writes to
       CONTROL, STATUS, SYMBOLS_IN, SYMBOLS_OUT, INPUT_ERRORS, 0x414 and
       0x814, a read of 0x014, an IDLE transfer and another slave's write,
       which end OKAY, and byte, halfword and doubleword writes to 0x014
       and writes to 0x015, 0x016, 0x018 and 0x01C, which end with ERROR);
       a clear while a clipped symbol waits at beat 12 (it counts after
       the clear, leaving 1) and while a counted symbol is still being
       processed (0); the collision sweep below
   * - ``test=fabric_reset``
     - a clear in the first cycle after a fabric reset, and a read in the
       second, which must return 0; ``fab_rst_n`` alone keeps the count
   * - ``test=core_reset``
     - ``core_rst_n`` clears the count

The collision sweep hits the core_clk edge where the register bank takes a
clearing write and a count pulse together, from the ports alone. Reads and
writes of a register are taken on the same edge for the same issue time,
and a read returns the count before that edge. Each trial starts from a
core reset, counts one clipped symbol, holds a second one before its last
beat, aligns both clocks, and releases that beat N core_clk cycles after a
fixed time at which it issues one access. Each offset runs twice, once
with a read and once with a write. The first offset where the read no
longer sees the second count is the collision: there the write must leave
0, and one offset later 1. At 1.0 GHz it is offset 8 of 0 to 10, and the
bench prints the hit. It fails if no read flips, if offset 0 already
misses the count, or if any trial takes its last beat or its access on
another edge. The sweep finds the same edge at other core_clk periods
(offset 9 at 0.833 ns, 6 at 1.1 ns).

Two runs reach 65,535, which the bench's runs never do:

- A unit test of the stacked copy's register bank
  (``eco/clip_saturate/register_bank_saturate_tb.sv``,
  ``make unit-saturate-sat-compact``) drives the count pulse every cycle
  and counts from 0 to 65,535 in 245,502 cycles, in under a second. It
  checks the hold at 65,535, clears at many counts and data, the clear
  against a pulse on each edge from three before to two after, accesses
  that must not clear (register writes to indices 0 to 4, reads of index
  5, table reads and writes of word 5), and the reset. CI runs it.
- A long bench run (``+test=clip_saturate_long``, ``make
  bench-long-sat-compact``) counts real clipped symbols from 0, with no
  preset, back to back at two iterations, with every decision label
  checked. It reads the count at 1,000, 16,384, 32,768, 49,152 and 65,534
  and every 4,096 symbols while traffic runs, then checks four more
  symbols at 65,535, a clear at the top and 16 more symbols (12 counted).
  It takes 65,554 symbols and 54.35 million core_clk cycles, 760 s on the
  15-core machine with one simulator thread. It is outside CI and the
  design file's runs, and runs as the level's own check ``long-count``.

The model tests follow the new function (148 pass): the hold at 65,535 by
real steps from 0, clears at several counts, the collision at 0, 7 and
65,535 with pulses on the edges either side, writes to every other
register and to table words that keep the count, writes that the front
end refuses, and each reset alone.

Sign-off's whole run of the level (run ``eco_saturate_second``) passes
the bench (12 runs), coverage at 100% of lines and branches, and catches
28 of 30 mutants overall (93.3%) and 18 of 20 in control logic (90%). Its
draw put one mutant in the new logic, ``clipped_clear`` stuck at 0, which
``test=fabric_reset`` caught; the saturation term drew none, and the unit
test and the long run stand in for it. The faults check catches all 14
planted faults of the level:

.. list-table::
   :header-rows: 1

   * - Fault
     - What it breaks
     - Caught by
   * - ``clip_saturate_wraps``
     - the count wraps to 0 after 65,535
     - the unit test (also the long run)
   * - ``clip_saturate_clear_ignored``
     - a write to 0x014 leaves the count
     - ``test=loading``: read 0x10, expected 0
   * - ``clip_saturate_collision_counts``
     - the symbol counted at the clear's edge is kept, leaving 1
     - ``test=registers``: 1 after a clear at offset 8
   * - ``clip_saturate_other_write_clears``
     - every register write clears the count
     - ``test=loading``: read 0x02, expected 0x04
   * - ``clip_saturate_read_clears``
     - a read of 0x014 clears the count
     - ``test=loading``: read 0x0c, expected 0x10
   * - ``clip_saturate_table_write_clears``
     - a table write to word 5 clears the count
     - ``test=loading``: read 0x0c, expected 0x10
   * - ``spare_map_wrong_bit``
     - the spare map feeds bit 14 where bit 15 belongs, so the layout
       holds at 32,767
     - ``equiv``: 16 counter registers' next states differ
   * - ``spare_scan_buffer_left``
     - the pulse register's scan buffer stays on the net that the gated
       pulse takes over
     - the ECO's final stage, which stops on the changed scan source
   * - ``clip_count_beats``, ``clip_high_end_only``,
       ``clip_data_beats_only``
     - the counter's faults in the ingress
     - ``test=loading``
   * - ``clip_abandoned_counted``, ``clip_restart_keeps_mark``
     - the counter's faults on abandoned and restarted symbols
     - ``test=malformed``
   * - ``clip_cleared_by_fabric_reset``
     - ``fab_rst_n`` clears the count
     - ``test=fabric_reset``

Because sign-off's draw put only one mutant in the new logic, 46 mutants
of the lines that the saturating patch adds or changes were also run by
hand on the stacked copy. They cover ``CLIPPED_SYMBOLS_INDEX``, the
assignment of ``clipped_clear``, the clear condition, the count condition
and the value that reset and clear load. Every operand was held at 0 and
at 1, ``&`` and ``|`` were swapped, as were ``==`` and ``!=``, each
condition was negated, and each bit of ``3'd5`` and ``16'hffff`` was
inverted. A dropped term is the same as holding its partner at 1 in an AND,
or at 0 in an OR, so it was run only once. Each mutant ran the unit test
(``make unit-saturate-sat-compact``) and the copy's 12 bench runs
(``make bench-patched-sat-compact``), with the file restored after each.
The unit test caught all 46, so there are no survivors. The bench caught
28 of them. The 18 that it misses all change the top of the count. Two of
them drop the saturation term and wrap, and 16 of them hold the count at
the inverted constant, from 65,534 (bit 0) down to 32,767 (bit 15). None of
the 18 is equivalent, because each one changes what 0x014 returns at or
near the top. No bench run reaches 65,535, so sign-off's mutant check
would keep any of these as a survivor if its draw landed there. The unit
test in CI and the long run are the checks that cover this logic.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Mutant
     - Unit test, first failing check
     - Bench, first failing run
   * - ``CLIPPED_SYMBOLS_INDEX`` bit 0 inverted (index 4)
     - register write to index 4 keeps the count at 65535 (read 0)
     - ``test=loading``: read 0x10, expected 0
   * - ``CLIPPED_SYMBOLS_INDEX`` bit 1 inverted (index 7)
     - write to index 5 clears 65,535 (read 65535)
     - ``test=loading``: read 0x10, expected 0
   * - ``CLIPPED_SYMBOLS_INDEX`` bit 2 inverted (index 1)
     - register write to index 1 keeps the count at 65535 (read 0)
     - ``test=loading``: read 0x10, expected 0
   * - ``register_write`` at 0 in ``clipped_clear``
     - write to index 5 clears 65,535 (read 65535)
     - ``test=loading``: read 0x10, expected 0
   * - ``register_write`` at 1 (dropped)
     - count 1000 (read 0)
     - ``test=loading``: read 0x0c, expected 0x10
   * - index compare at 0
     - write to index 5 clears 65,535 (read 65535)
     - ``test=loading``: read 0x10, expected 0
   * - index compare at 1 (dropped)
     - register write to index 0 keeps the count at 65535 (read 0)
     - ``test=loading``: read 0x02, expected 0x04
   * - ``register_index`` at 0, and at all ones
     - write to index 5 clears 65,535 (read 65535)
     - ``test=loading``: read 0x10, expected 0
   * - ``&`` to ``|`` in ``clipped_clear``
     - count 1000 (read 0)
     - ``test=loading``: read 0x02, expected 0x04
   * - ``==`` to ``!=`` in ``clipped_clear``
     - register write to index 0 keeps the count at 65535 (read 0)
     - ``test=loading``: read 0x02, expected 0x04
   * - ``clipped_clear`` negated
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - ``rst`` at 0 in the clear condition (dropped)
     - count 0 after reset (read unknown)
     - ``test=core_reset``: read 0x0c, expected 0x07
   * - ``rst`` at 1 in the clear condition
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - ``clipped_clear`` at 0 in the clear condition (dropped)
     - write to index 5 clears 65,535 (read 65535)
     - ``test=loading``: read 0x10, expected 0
   * - ``clipped_clear`` at 1 in the clear condition
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - ``|`` to ``&`` in the clear condition
     - count 0 after reset (read unknown)
     - ``test=loading``: read 0x10, expected 0
   * - clear condition negated
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - ``symbol_clipped_q`` at 0 in the count condition
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - ``symbol_clipped_q`` at 1 (dropped)
     - count 0 after reset (read 4)
     - ``test=workload``: read 0x79, expected 0
   * - saturation term at 0
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - saturation term at 1 (dropped), and ``clipped_symbols`` at 0 inside
       it, which both wrap
     - count holds at 65,535 after one more pulse (read 0)
     - passes
   * - ``clipped_symbols`` at all ones inside the saturation term
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - ``&`` to ``|`` in the count condition
     - count 0 after reset (read 4)
     - ``test=workload``: read 0x79, expected 0
   * - ``!=`` to ``==`` in the count condition
     - count 1000 (read 0)
     - ``test=loading``: read 0, expected 0x04
   * - count condition negated
     - count 0 after reset (read 4)
     - ``test=workload``: read 0x79, expected 0
   * - ``16'hffff`` bit 0 to bit 12 inverted (13 mutants)
     - count 65535 (read 65,534 down to 61,439)
     - passes
   * - ``16'hffff`` bit 13 inverted
     - count 60344 (read 57,343)
     - passes
   * - ``16'hffff`` bit 14 inverted
     - count 52152 (read 49,151)
     - passes
   * - ``16'hffff`` bit 15 inverted
     - count 35768 (read 32,767)
     - passes
   * - reset and clear value 1, 0x8000 or 0xffff (3 mutants)
     - count 0 after reset (read the value)
     - ``test=workload``: read the value, expected 0

All six faults of the clipped-symbol counter carry over, since none
concerns the wrap or a write to 0x014. Five change only the ingress, and
apply as they were with the copy's path. The fabric reset fault's hunk in
the register bank is written again on the new clear condition.

The ECO's layout is proved equal to the patched RTL by the equivalence
checker (``make eco-equivalence-sat-compact``) and by sign-off's equiv and
rtl checks, with ``scan_en`` at 0. Its scan side is held by the final
stage's comparison of every scan flop's clock, scan enable and scan source
with the start (4,349 flops), and by the own scan shift check.

The limits: the bench reaches 65,535 only in the long run, which does not
run on a netlist, so 18 of the 46 hand mutants pass the bench's runs, and
sign-off's mutant check would keep such a mutant as a survivor if its draw
landed there; a clear that meets a count pulse at 65,535 is checked in
the unit test alone; and the sweep's same-edge hit rests on the equal
timing of reads and writes in the register bank, which the unit test
checks directly.
