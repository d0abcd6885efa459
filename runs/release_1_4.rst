Release 1.4
===========

Release 1.4 is run ``release_1_4``: one uninterrupted ``make signoff`` of
the six levels from a fresh clone of commit 87054a8 into an empty build
folder, then ``signoff run --release`` on each configuration. The six
levels are the five of release 1.3 and ``hurley_ssbi_compact_sat``, the
saturating count made from the compact derivative's spare cells
(``runs/eco_clip_saturate.rst``). The tag ``v1.4`` stands on the commit
that adds this record. The commits between 87054a8 and it change
documents and records, and in the sign-off configuration only the reason
text of the ``core_rst_n`` crossing, which no check reads.

Two attempts came before it, and each found a fault in make at the sixth
level that the earlier runs of that level, made step by step, had hidden:

- ``release_1_4_second`` (`The second attempt`_): ``make signoff`` from a
  fresh clone of 6243587 ended with the sixth level's faults check at 12
  of 14, because make's own variables reached the planted faults' make
  commands (fixed in 1764176), and with that level's layout different
  from the one signed off before, because a pick in the wiring script
  followed a set's order (fixed in 4adc718).
- ``release_1_4_first`` (`The first attempt`_): ``make signoff`` from a
  fresh clone of 5f86bc7 stopped at the sixth level, whose synthesized
  netlist make had not built (fixed in 52e2ba1).

The release
-----------

Setup
~~~~~

Commit 87054a8 was cloned afresh into a new checkout beside the working
one, on a machine that had been replaced since the second attempt (15
cores, 48 GB), with ``build`` a link to an empty folder outside the
checkout. The run used four threads for each tool and four sign-off jobs.
It ran with an empty environment but for the search path, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and a ``HOME`` in an empty folder. One script
started ``make signoff`` and, once it had ended, the six ``--release``
runs one after another. Beside ``make signoff`` ran only edits of
documents and short reads of its files; the table of the ``--release``
runs gives what ran beside them.

Commit 87054a8 differs from the second attempt's fixes (4adc718) in
records, the README and one line of sign-off input: the fan-out check's
pattern list, which now also names the scheduler's ``pass_valid`` and
``pass_region`` (`The fan-out check`_).

make signoff
~~~~~~~~~~~~

``make signoff`` ran from 22:43:23 to 02:36:11 (3 hours 52 minutes
48 seconds) and ended with exit status 0. The result lines::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_clip (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   window-drc PASS: 80 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_1g2_clip (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults
   window-drc PASS: 73 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/1g2/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_compact (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 44 windows outside sign-off's draw, no marker beyond the 15 stock rules
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   own-checks: 12 passed, 0 failed
   spare-trim: the same files under string-hash seeds 0 to 4
   SIGNOFF OPEN hurley_ssbi_compact_sat (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   window-drc PASS: 5 windows outside sign-off's draw, no marker beyond the 15 stock rules
   bench: test=clip_saturate_long   690.68  BENCH PASS
   own-checks: 14 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/compact/clip_saturate/handoff/hurley_ssbi.lef has the same outline, pins and blockages

The sixth level's whole sign-off, started by make, caught all 14 planted
faults. Its mask report is byte-identical to
``runs/eco_clip_saturate_masks.txt``: V1, M2, V2 and M3 differ, and every
base layer, M1 and V3 up are equal. The equivalence checker's full
verdict lines are kept in ``tools/logs/run_records.rst``.

The time of each level, to the minute, from make's progress lines and
the times of the files that each step wrote:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Minutes
     - Whole sign-off (minutes)
   * - ``hurley_ssbi``
     - 22:43
     - 23:02
     - 19
     - 13.6
   * - ``hurley_ssbi_1g2``
     - 23:02
     - 23:20
     - 18
     - 13.3
   * - ``hurley_ssbi_clip``
     - 23:20
     - 00:17
     - 57
     - 15.8
   * - ``hurley_ssbi_1g2_clip``
     - 00:17
     - 01:13
     - 56
     - 14.3
   * - ``hurley_ssbi_compact``
     - 01:13
     - 01:55
     - 42
     - 14.9
   * - ``hurley_ssbi_compact_sat``
     - 01:55
     - 02:36
     - 41
     - 23.9

Layout to GDS took under two minutes at every level. The rest of each
level is its whole sign-off, its own checks, among which the window
checks of the ECO levels take the most, and at the ECO levels the
equivalence proof and the hand-off read.

Rebuild against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level rebuilt byte-identical to the files that its figures came
from: the five released levels to release 1.3 (the table under `The first
attempt`_), and ``hurley_ssbi_compact_sat`` to ``eco_saturate_second``.
SHA-256, first 16 digits, the GDS without its write times
(``make layout-checksums``):

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.v``
     - ``final_physical.v``
     - GDS
   * - ``hurley_ssbi``
     - dd584c7d09415d77
     - ba29576ca59e3b8d
     - ac8a09ae8ae014d8
     - 21f58952c37eeafd
   * - ``hurley_ssbi_1g2``
     - 803eb204ab284327
     - 45fd4d0f215a74e6
     - a21bc4160bc4b9ec
     - ceb77f58eaa2cf89
   * - ``hurley_ssbi_clip``
     - 120b2d01bd0c75f1
     - 08e63737c864dadc
     - fce907018da09317
     - 930b181289f02797
   * - ``hurley_ssbi_1g2_clip``
     - e35b3736ab1065fc
     - ccef20653ea12736
     - d6a37a5970e1a39d
     - f38c8438c1f361c0
   * - ``hurley_ssbi_compact``
     - cce2be97aec30111
     - f428fd295fa8c224
     - fcf7b75313507326
     - 0891745606793f0c
   * - ``hurley_ssbi_compact_sat``
     - f675e822471f3512
     - a5d36ca0bfdba360
     - 71fee0d2bbe341f6
     - 3227d6fbe41b5be9

The synthesized netlists are b244cabc5b72f1e0 (1.0 GHz), 27d575c4d9ee4b6a
(1.2 GHz), 9b601e53a1263e7b (the patched copy at 1.0 GHz, which the
derivative shares), 9aa820aee46fb58d (the patched copy at 1.2 GHz) and
a901df904cb7eaba (the saturating count), each as recorded before.

Sign-off figures
~~~~~~~~~~~~~~~~

The figures of ``make signoff``'s whole sign-off runs, read from their
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hurley_ssbi``
     - ``_1g2``
     - ``_clip``
     - ``_1g2_clip``
     - ``_compact``
     - ``_compact_sat``
   * - setup, func SS (ps)
     - +81.0
     - +27.5
     - +74.2
     - +7.5
     - +76.0
     - +76.0
   * - hold, func FF (ps)
     - +12.1
     - +12.45
     - +12.1
     - +12.35
     - +13.35
     - +13.35
   * - setup, shift SS (ps)
     - +810.3
     - +647.7
     - +807.3
     - +647.7
     - +810.0
     - +810.0
   * - port skew (ps)
     - 8.6
     - 6.6
     - 8.4
     - 6.3
     - 8.6
     - 8.6
   * - power on the workload at TT (mW)
     - 41.2
     - 49.6
     - 41.3
     - 49.6
     - 41.2
     - 41.2
   * - static drop (%)
     - 1.09
     - 1.30
     - 1.09
     - 1.30
     - 1.03
     - 1.03
   * - placed cells
     - 26,804
     - 26,849
     - 27,150
     - 27,142
     - 27,133
     - 27,133
   * - utilisation (%)
     - 61.8
     - 62.6
     - 62.2
     - 62.9
     - 74.5
     - 74.5
   * - mutants, all and control (%)
     - 93.3 and 85.0
     - 93.3 and 85.0
     - 93.3 and 90.0
     - 93.3 and 90.0
     - 93.3 and 90.0
     - 93.3 and 85.0

Each equals the same level's figure in release 1.3, or for the sixth
level in ``eco_saturate_second``, but the control mutants of
``hurley_ssbi_compact_sat``: 85% (17 of 20), with mutant 102 a survivor
as in both attempts, against 90% in ``eco_saturate_second``. The bar is
70%.

The fan-out check
~~~~~~~~~~~~~~~~~

The fan-out check's pattern list names, since 87054a8, the scheduler's
``pass_valid`` and ``pass_region`` beside ``pass_stage``, ``pass_type``
and ``pass_index``. In ``bank_addressing``, ``pass_valid`` loads the read
enable of each of the four banks and ``pass_region`` the top address bit
of each bank's read address; both also enter the delay line's first
stage. The scheduler's other outputs, ``pass_slot``, ``pass_zero``,
``pass_first``, ``pass_final`` and ``pass_copy``, load one register each,
in the delay line's first stage or among the slicer's issue registers, and
stay off the list. The 15 patterns name 299 registers at every level, and
at every level none of the 100 worst setup paths starts at one of them.
The worst setup path to an endpoint that starts at either new register
lies far below the hundredth:

.. list-table::
   :header-rows: 1

   * - Level
     - 100 worst (ps)
     - ``pass_region``: rank, slack (ps)
     - ``pass_valid``: rank, slack (ps)
   * - ``hurley_ssbi``
     - 81.0 to 111.0
     - 4,314, 773.2
     - 6,677, 856.8
   * - ``hurley_ssbi_1g2``
     - 27.5 to 45.6
     - 4,291, 613.6
     - 7,009, 695.6
   * - ``hurley_ssbi_clip``
     - 74.2 to 107.0
     - 4,386, 774.2
     - 6,819, 856.8
   * - ``hurley_ssbi_1g2_clip``
     - 7.5 to 44.6
     - 4,344, 611.5
     - 7,123, 695.5
   * - ``hurley_ssbi_compact``
     - 76.0 to 105.9
     - 4,299, 759.9
     - 6,298, 851.6
   * - ``hurley_ssbi_compact_sat``
     - 76.0 to 105.9
     - 4,299, 759.9
     - 6,300, 851.6

No layout changed for it.

signoff run --release
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml -j 4 -v --release`` then ran on each of
the six configurations, one at a time, each into its own folder under
``build/release``, on the clone as ``make signoff`` had left it. Each
exited with 1::

   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_1g2 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_clip (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL hurley_ssbi_1g2_clip (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact_sat (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Time
     - Beside it
   * - ``hurley_ssbi``
     - 02:36:25
     - 13 min 51 s
     - CI on a clean clone of f3c941b (02:41:00 to 02:52:27), and
       ``signoff run --only lock`` on the working checkout (under a second)
   * - ``hurley_ssbi_1g2``
     - 02:50:16
     - 13 min 29 s
     - CI, to 02:52:27
   * - ``hurley_ssbi_clip``
     - 03:03:45
     - 16 min 47 s
     - nothing
   * - ``hurley_ssbi_1g2_clip``
     - 03:20:32
     - 13 min 52 s
     - nothing
   * - ``hurley_ssbi_compact``
     - 03:34:24
     - 14 min 40 s
     - nothing
   * - ``hurley_ssbi_compact_sat``
     - 03:49:04
     - 25 min 53 s
     - nothing

The six took 1 hour 38 minutes 32 seconds. At every level the one failing
check is ``gatesim``, with the same two items as in release 1.3 and both
attempts: the loading run with ``test_mode`` high from reset, on the
synthesized and on the final netlist (``synth/test=loading`` and
``final/test=loading``, each ``sample_ready still low 110 cycles after
core_rst_n``). ``signoff/pending`` lists them with reasons that start with
``tool:``. The simulator's generated code in each of the six runs'
gate-level build folders holds the settle-only term
``VdfgRegularize_h3c88b5b3_0_3`` that ``runs/gatesim_test_mode.rst``
traces. The own check ``test-mode-netlist`` passed at every level in
``make signoff``.

``record`` passed 17 of 17 at every level, against ``runs/signoff.csv``.
The sixth level's run caught all 14 planted faults. Every figure of each
``--release`` run (94 at the three levels without an ECO, 99 at the
three ECO levels) equals that of the same level's whole sign-off in
``make signoff``, but the bench's simulation time.

Time of the release
~~~~~~~~~~~~~~~~~~~

Measured here:

- ``make signoff`` of the six levels: 3 hours 52 minutes 48 seconds,
  with nothing beside it;
- the six ``--release`` runs: 1 hour 38 minutes 32 seconds, the first two
  partly beside CI.

Together 5 hours 31 minutes 34 seconds from the start of ``make signoff``
to the end of the last ``--release`` run, against about 5 hours 6
minutes in the second attempt, whose make run stopped at the sixth level.
No change to shorten the release was made.

Still open
~~~~~~~~~~

- The gate-level test-mode items of every level (tool).
- The control mutants of ``hurley_ssbi_compact_sat`` read 85% here and in
  both attempts, and 90% in ``eco_saturate_second``, as mutant 102's
  proof settles in time or not. The bar is 70%.
- The rest of the README's open list.

The second attempt
------------------

Setup
~~~~~

Commit 6243587 was cloned afresh into a new checkout beside the working
one, with ``build`` a link to an empty folder outside the checkout. The
run used the 15-core machine with four threads for each tool and four
sign-off jobs. It ran with an empty environment but for the search path,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a ``HOME`` in an empty
folder. One script started ``make signoff`` and, once it had ended, the
six ``--release`` runs one after another. Nothing else ran on the machine
during ``make signoff``; the checks of the two fixes ran beside the
``--release`` runs, as given below.

make signoff
~~~~~~~~~~~~

``make signoff`` ran from 07:21:59 to 10:36:07 (3 hours 14 minutes
8 seconds) and ended with exit status 2 at the sixth level's whole
sign-off. The result lines::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_clip (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   window-drc PASS: 80 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_1g2_clip (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults
   window-drc PASS: 73 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/1g2/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_compact (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 44 windows outside sign-off's draw, no marker beyond the 15 stock rules
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   own-checks: 12 passed, 0 failed
   SIGNOFF FAIL hurley_ssbi_compact_sat (not signed off): 29 passed; failed: faults; open: gatesim; not applicable: antenna, rebuilt, levels

The equivalence checker's full verdict lines are kept in
``tools/logs/run_records.rst``. The time of each level, from the files
that each step wrote:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Minutes
     - Where the time went
   * - ``hurley_ssbi``
     - 07:21:59
     - 07:40:40
     - 18.7
     - layout to GDS 1.4, sign-off 13.4, own checks 3.5
   * - ``hurley_ssbi_1g2``
     - 07:40:40
     - 07:59:17
     - 18.6
     - layout 1.1, sign-off 14.3, own checks 3.1
   * - ``hurley_ssbi_clip``
     - 07:59:17
     - 08:50:28
     - 51.2
     - ECO layout 0.6, sign-off 15.2, own checks 34 (80 windows), equivalence
       and hand-off read
   * - ``hurley_ssbi_1g2_clip``
     - 08:50:28
     - 09:42:49
     - 52.4
     - ECO layout 0.8, sign-off 13.3, own checks 37 (73 windows), equivalence
       and hand-off read
   * - ``hurley_ssbi_compact``
     - 09:42:49
     - 10:18:25
     - 35.6
     - layout 1.3, sign-off 12.8, own checks and hand-off read 21.5
       (44 windows)
   * - ``hurley_ssbi_compact_sat``
     - 10:18:25
     - 10:36:07
     - 17.7
     - ECO steps 0.7, synthesis, sign-off 16.8 (failed); the rest not run

The own checks and the equivalence proof of an ECO level overlap in time,
so their minutes are not given apart.

The sixth level's faults check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``faults`` check passed 12 of 14. The two planted faults that
rebuild the layout with make failed to run::

   error spare_map_wrong_bit: the fault's build failed, which is no catch (...): make[3]: *** No rule to make target 'final-sat-compact'.  Stop.
   error spare_scan_buffer_left: the command fails without the fault: make[3]: *** No rule to make target 'final-sat-compact'.  Stop.

The cause: ``make signoff`` starts each level's sign-off from a make
called with ``GRADE=compact ECO=sat`` on its command line. Make passes
such variables on to every command in the environment and in
``MAKEFLAGS``, so the planted faults' ``make final-sat-compact`` ran with
``ECO`` already set, and the Makefile defines the ``-sat`` and
``-compact`` target rules only where ``GRADE`` and ``ECO`` are empty.
Reproduced with ``make -n``, both set gave the same error; ``GRADE``
alone did too, and ``ECO`` alone stopped on a missing level
``hurley_ssbi_sat``. The level's earlier sign-off runs had been started from a shell,
where neither is set, and so had the first attempt's ``--release`` run,
which caught all 14.

The fix, 1764176, starts every sign-off run that make makes through
``env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GRADE -u ECO``. To check it,
``signoff run --only faults`` ran on the clone's build with
``GRADE=compact``, ``ECO=sat``, ``MAKELEVEL=2`` and ``MAKEFLAGS`` holding
both, through that prefix, beside the ``--release`` runs::

   PASS  faults       14 of 14 items passed, 536 s
        pass spare_map_wrong_bit: caught by equiv:registers: 16 of 4314 registers' next states differ from the synthesised netlist: ...
        pass spare_scan_buffer_left: the command exited with 2 and printed 'scan flops changed their clock, scan enable or scan source'

The sixth level's layout
~~~~~~~~~~~~~~~~~~~~~~~~

The sixth level's layout was not the one signed off before. Its
``final.def`` read 40da092018b11267 against f675e822471f3512 in
``eco_saturate_second`` and in the first attempt, and its GDS without
times 5a58a44debcc138c against 3227d6fbe41b5be9; ``final.v`` and
``final_physical.v`` were equal (a5d36ca0bfdba360, 71fee0d2bbe341f6).
The spare-cell steps' inputs and first files were equal, down to
``spare_trim.def``. ``spare_anchors.txt`` differed in two of its nine
lines: the branches of nets ``_0143_`` and ``_0881_`` were to join their
old wiring on M2 where the earlier builds had M3, at the same point. The
router then routed those branches otherwise.

The cause is in the trim script. It picks the node of a net's wiring
nearest the new pins with ``min`` over a list made from a set of
(layer, point) nodes. Where a via joins M2 and M3, both nodes lie at the
same distance, and the first in the set's order wins. Python orders such
a set by string hashes that change from run to run. Run by hand on this
clone's ``spare_edit.def`` under string-hash seeds 0 to 7, the old script
gave the earlier anchors under seeds 0 and 1 and this run's under 2 to 7.

The fix, 4adc718, breaks a tie by a fixed rule: the higher layer, then
the lower x, then the lower y. Under seeds 0 to 7, 11 and 99 it gives the
earlier anchors (d5d36281c937) and the earlier ``spare_trim.def`` every
time. The make step now runs the trim again under seeds 1 to 4 and stops
if any of its three files differs from the seed 0 run. That check was run
on the same inputs with the old script and stopped::

   spare-trim: spare_anchors.txt differs under string-hash seed 2

and with the new one passed::

   spare-trim: the same files under string-hash seeds 0 to 4

The splice step was run by hand under four seeds on the first attempt's
files and gave its files unchanged each time. The other five levels'
layouts, made by other scripts, rebuilt byte-identical in three builds.

The different layout passed every check of sign-off that reads a layout,
with figures equal to ``eco_saturate_second``'s to the digits that the
README gives: setup +76.0 ps at SS, hold +13.35 ps at FF, drop 1.03%,
41.2 mW, 27,133 placed cells. The differences: wire length 133,514.5 um
against 133,515.2, M2 22,377.8 um against 22,377.1, M3 41,989.9 um
against 41,991.4, 258,251 vias against 258,247, hold at SS +35.22 ps
against +35.25, and core_clk's clock arrival within 0.003 ps. The
control mutants read 85%, as in the first attempt.

signoff run --release
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml -j 4 -v --release`` then ran on each of
the six configurations, one at a time, each into its own folder under
``build/release``, on the clone as ``make signoff`` had left it. Each
exited with 1::

   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_1g2 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_clip (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL hurley_ssbi_1g2_clip (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact_sat (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Time
     - Beside it
   * - ``hurley_ssbi``
     - 10:36:21
     - 12 min 31 s
     - nothing
   * - ``hurley_ssbi_1g2``
     - 10:48:52
     - 12 min 21 s
     - nothing
   * - ``hurley_ssbi_clip``
     - 11:01:13
     - 17 min 42 s
     - the faults check of the make fix, 11:08:25 to 11:17:21
   * - ``hurley_ssbi_1g2_clip``
     - 11:18:55
     - 14 min 28 s
     - the trim script's seed runs, a few seconds each
   * - ``hurley_ssbi_compact``
     - 11:33:23
     - 13 min 37 s
     - nothing
   * - ``hurley_ssbi_compact_sat``
     - 11:47:00
     - 24 min 35 s
     - nothing

The six took 1 hour 35 minutes 14 seconds. At every level the one failing
check is ``gatesim``, with the same two items as in release 1.3 and the
first attempt: the loading run with ``test_mode`` high from reset, on the
synthesized and on the final netlist (``synth/test=loading`` and
``final/test=loading``, each ``sample_ready still low 110 cycles after
core_rst_n``). ``signoff/pending`` lists them with reasons that start with
``tool:``. The simulator's generated code in each of the six runs'
gate-level build folders holds the settle-only term
``VdfgRegularize_h3c88b5b3_0_3`` that ``runs/gatesim_test_mode.rst``
traces. The own check ``test-mode-netlist`` passed at every level.

The sixth level's ``--release`` run, started from a shell, caught all 14
planted faults, and ``record`` passed 17 of 17. It signed off the
layout that ``make signoff`` had made (``final.def`` 40da092018b11267).
Every figure of each ``--release`` run equals that of the same level's
whole sign-off in ``make signoff``, but the bench's simulation time.

Rebuild against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five released levels rebuilt byte-identical to release 1.3, with the
same checksums as in the first attempt (the table under `The first
attempt`_): synthesized netlist, ``final.def``, ``final.v``,
``final_physical.v`` and GDS without its times. At each, the 15 figures
that ``runs/signoff.csv`` records equal the whole sign-off's to the digits
recorded, and at ``hurley_ssbi`` all 94 figures equal those of the working
build's whole sign-off but the bench's simulation time. The figure table
of the first attempt holds for these five levels unchanged.

After the fixes, in the same clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the ``--release`` runs had ended, the clone was moved to 4adc718
(``git pull``: both fixes and a line of documentation) and ``make
signoff-sat-compact`` ran from 12:11:40 to 12:50:33 (38 minutes
53 seconds) with exit status 0, with nothing beside it. The trim step
ran again, as its script had changed, and passed its seed check; the
anchors went back to the earlier ones and the later steps rebuilt the
earlier layout::

   spare-trim: the same files under string-hash seeds 0 to 4
   SIGNOFF OPEN hurley_ssbi_compact_sat (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   window-drc PASS: 5 windows outside sign-off's draw, no marker beyond the 15 stock rules
   bench: test=clip_saturate_long   680.45  BENCH PASS
   own-checks: 14 passed, 0 failed
   Verdict: EQUIVALENT (exit 0)
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/compact/clip_saturate/handoff/hurley_ssbi.lef has the same outline, pins and blockages

The whole sign-off, started by make, caught all 14 planted faults. The
level's files equal those of ``eco_saturate_second``: ``final.def``
f675e822471f3512, ``final.v`` a5d36ca0bfdba360, ``final_physical.v``
71fee0d2bbe341f6, GDS without times 3227d6fbe41b5be9; the synthesized
netlist is a901df904cb7eaba. The mask report is byte-identical to
``runs/eco_clip_saturate_masks.txt``: V1, M2, V2 and M3 differ, and every
base layer, M1 and V3 up are equal. Every one of the 99 figures equals
``eco_saturate_second``'s but two: the bench's simulation time, and the
control mutants at 85% (17 of 20) against 90%, with mutant 102 a
survivor as in the first attempt.

This run is not part of a release: it ran on a clone that had already
been built, after a change to make and to the wiring script.

Time of a release
~~~~~~~~~~~~~~~~~

Measured here, with nothing else running:

- ``make signoff`` to the end of the sixth level's sign-off: 3 hours
  14 minutes 8 seconds;
- the sixth level's remaining steps: about 16 minutes (own checks from
  12:34:47, the long run 680 s, equivalence and hand-off read to
  12:50:33);
- the six ``--release`` runs: 1 hour 35 minutes 14 seconds.

Together about 5 hours 6 minutes, against about 5 hours 51 minutes in the
first attempt. The difference lies mostly in the own window checks of
the ECO levels and in the sign-off runs, which took 12 to 25 minutes
here against 14 to 26.

Left open by the attempt
~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.4 itself: an uninterrupted ``make signoff`` of the six levels
  from a fresh clone of 4adc718 or later, the six ``--release`` runs,
  README figures from that run, and the tag ``v1.4``.
- The control mutants of ``hurley_ssbi_compact_sat`` read 85% in every
  run of both attempts and 90% in ``eco_saturate_second``, as mutant
  102's proof settles in time or not.
- The gate-level test-mode items of every level (tool).
- The rest of the README's open list.

The first attempt
-----------------

Run ``release_1_4_first`` was to be release 1.4: one uninterrupted
``make signoff`` of the six levels from a fresh clone, then ``signoff run
--release`` on each configuration. The six levels are the five of release
1.3 and ``hurley_ssbi_compact_sat``, the saturating count made from the
compact derivative's spare cells (``runs/eco_clip_saturate.rst``).

It is not a release. ``make signoff`` stopped at the sixth level, whose
whole sign-off failed because make had not built the level's synthesized
netlist. The fix is commit 52e2ba1, which came after the clone. There is
no tag ``v1.4``. Release 1.4 needs a new uninterrupted ``make signoff``
from a fresh clone of 52e2ba1 or later, then the six ``--release`` runs.

This record gives what the attempt measured. The first five levels
rebuilt byte-identical to release 1.3, with equal sign-off figures and all
their own checks passing. The layout of the sixth equals that of its run
``eco_saturate_second``.

Setup
~~~~~

Commit 5f86bc7 was cloned afresh into a new checkout beside the working
one, with ``build`` a link to an empty folder outside the checkout. The
run used the 15-core machine with four threads for each tool and four
sign-off jobs. It ran with an empty environment but for the search path,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a ``HOME`` in an empty
folder.

make signoff
~~~~~~~~~~~~

``make signoff`` ran from 01:29:18 to 05:07:13 (3 hours 37 minutes
55 seconds), with nothing else running on the machine. It ended with exit
status 2 at the sixth level. The result lines::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_clip (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   window-drc PASS: 80 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_1g2_clip (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults
   window-drc PASS: 73 windows outside sign-off's draw, no marker beyond the 15 stock rules
   own-checks: 10 passed, 0 failed
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/1g2/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_compact (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 44 windows outside sign-off's draw, no marker beyond the 15 stock rules
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   own-checks: 12 passed, 0 failed
   SIGNOFF FAIL hurley_ssbi_compact_sat (not signed off): 26 passed; failed: gatesim, size, equiv, faults, record; not applicable: antenna, rebuilt, levels

Between each ECO level's own checks and its hand-off read, the
equivalence checker proved the ECO netlist equal to the patched RTL (exit
status 0). Its verdict lines are kept in ``tools/logs/run_records.rst``.

The time of each level, from the files that each step wrote:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Minutes
     - Where the time went
   * - ``hurley_ssbi``
     - 01:29:18
     - 01:49:34
     - 20.3
     - layout to GDS 1.5, sign-off 15, own checks 3.5
   * - ``hurley_ssbi_1g2``
     - 01:49:34
     - 02:07:30
     - 17.9
     - layout 1, sign-off 14, own checks 3
   * - ``hurley_ssbi_clip``
     - 02:07:30
     - 03:03:26
     - 55.9
     - ECO layout 0.6, sign-off 16, own checks 21 (80 windows), equivalence,
       hand-off views and their read 18
   * - ``hurley_ssbi_1g2_clip``
     - 03:03:26
     - 04:01:15
     - 57.8
     - ECO layout 0.7, sign-off 15, own checks 21 (73 windows), equivalence,
       hand-off views and their read 21
   * - ``hurley_ssbi_compact``
     - 04:01:15
     - 04:46:42
     - 45.5
     - layout 1, sign-off 18, own checks and hand-off read 27 (44 windows)
   * - ``hurley_ssbi_compact_sat``
     - 04:46:42
     - 05:07:13
     - 20.5
     - ECO steps 0.2, sign-off 20 (failed); the rest not run

The sixth level's sign-off failed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``size`` and ``equiv`` checks failed with ``files.synth: there
is no file build/compact/clip_saturate/synth/hurley_ssbi.v``. The
gate-level runs of the synthesized netlist, the planted faults that need
it, and the ``record`` check's ``synth_cells`` failed on the same missing
file. Everything that reads the layout passed: frozen 19 of 19, routing,
slack, electrical, drc, lvs, goals.

The cause is a missing prerequisite in make. ``signoff-full`` depended on
``final`` alone. At every other level the layout reads the synthesized
netlist, so building ``final`` built it too. The spare-cell ECO starts
from the derivative's final database and never reads a netlist, so nothing
built the level's own synthesized netlist. In the earlier session's build
folder, the CI step ``eco-synth-equivalence-sat-compact`` had built it,
which hid the gap. Commit 52e2ba1 adds ``$(SYNTH_NETLIST)`` to the
prerequisites of ``signoff-full`` at every level. At each level it is the
file that the configuration names as ``files.synth``.

After the fix, in the same clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone was moved to 52e2ba1 (``git pull``, a change to
``signoff/signoff.mk`` alone). ``make synth-sat-compact`` then built the
netlist in 6 s. The rest of the level's make steps ran from 05:29:42 for
20 minutes 36 seconds, with exit status 0: own checks, ECO equivalence,
hand-off read, abstract comparison and mask report. They ran beside the
``--release`` runs below, so their times are not those of a run alone.

::

   own-checks: 14 passed, 0 failed
   window-drc PASS: 5 windows outside sign-off's draw, no marker beyond the 15 stock rules
   long-count: bench: test=clip_saturate_long   840.89  BENCH PASS
   read-handoff PASS: 10 sessions, 10 warnings, no error, 168 ports within 1.0 ps of the block, 3 steps by rule folded-latency
   compare-lef PASS: build/compact/clip_saturate/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   Verdict: EQUIVALENT (exit 0)

The mask report is byte-identical to ``runs/eco_clip_saturate_masks.txt``.
It lists V1, M2, V2 and M3 as differing, and every base layer, M1 and V3
up as equal.

signoff run --release
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml -j 4 -v --release`` then ran on each of
the six configurations, one at a time, each into its own folder under
``build/release``. The sixth ran on the same clone after the fix above, so
it found the level's synthesized netlist. Each exited with 1::

   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_1g2 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_clip (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL hurley_ssbi_1g2_clip (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact_sat (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - Time
     - Beside it
   * - ``hurley_ssbi``
     - 05:07:22
     - 14 min 34 s
     - nothing
   * - ``hurley_ssbi_1g2``
     - 05:21:56
     - 15 min 42 s
     - the sixth level's make steps from 05:29:42
   * - ``hurley_ssbi_clip``
     - 05:37:38
     - 21 min 30 s
     - the same, to 05:50:18
   * - ``hurley_ssbi_1g2_clip``
     - 05:59:08
     - 17 min 19 s
     - nothing
   * - ``hurley_ssbi_compact``
     - 06:16:27
     - 17 min 46 s
     - nothing
   * - ``hurley_ssbi_compact_sat``
     - 06:34:13
     - 26 min 1 s
     - nothing

At every level the one failing check is ``gatesim``, with the same two
items: the loading run with ``test_mode`` high from reset, on the
synthesized and on the final netlist (``synth/test=loading`` and
``final/test=loading``). ``signoff/pending`` lists them with reasons that
start with ``tool:``. The simulator's generated code in each of the six
runs' gate-level build folders holds the term
``VdfgRegularize_h3c88b5b3_0_3``, the settle-only term of
``~core_rst_n & test_mode`` that ``runs/gatesim_test_mode.rst`` traces.
That is the check tried again with sign-off 1.6d; it failed the same way.
The own check ``test-mode-netlist`` passed at every level. At the sixth
level, ``record`` passed 17 of 17 against the rows of
``runs/signoff.csv``, and ``faults`` caught all 14 planted faults.

Every figure of each ``--release`` run equals that of the same level's
whole sign-off in ``make signoff``, but the bench's simulation time. At
the sixth level the comparison is with ``eco_saturate_second``.

Rebuild against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five released levels rebuilt byte-identical to release 1.3. The GDS
files are compared without their BGNLIB and BGNSTR times
(``flow/gds_checksum.py``). SHA-256, first 16 digits, equal in both:

.. list-table::
   :header-rows: 1

   * - File
     - ``hurley_ssbi``
     - ``hurley_ssbi_1g2``
     - ``hurley_ssbi_clip``
     - ``hurley_ssbi_1g2_clip``
     - ``hurley_ssbi_compact``
   * - synthesized netlist
     - b244cabc5b72f1e0
     - 27d575c4d9ee4b6a
     - 9b601e53a1263e7b
     - 9aa820aee46fb58d
     - 9b601e53a1263e7b
   * - ``final.def``
     - dd584c7d09415d77
     - 803eb204ab284327
     - 120b2d01bd0c75f1
     - e35b3736ab1065fc
     - cce2be97aec30111
   * - ``final.v``
     - ba29576ca59e3b8d
     - 45fd4d0f215a74e6
     - 08e63737c864dadc
     - ccef20653ea12736
     - f428fd295fa8c224
   * - ``final_physical.v``
     - ac8a09ae8ae014d8
     - a21bc4160bc4b9ec
     - fce907018da09317
     - d6a37a5970e1a39d
     - fcf7b75313507326
   * - ``final.gds`` without times
     - 21f58952c37eeafd
     - ceb77f58eaa2cf89
     - 930b181289f02797
     - f38c8438c1f361c0
     - 0891745606793f0c

The sixth level's files equal those of its run ``eco_saturate_second``:
``final.def`` f675e822471f3512, ``final.v`` a5d36ca0bfdba360,
``final_physical.v`` 71fee0d2bbe341f6, ``final.gds`` without times
3227d6fbe41b5be9.

Sign-off figures
~~~~~~~~~~~~~~~~

At each of the five released levels, every figure that
``runs/signoff.csv`` records (15 a level) equals the whole sign-off run's
figure of ``make signoff`` to the digits recorded. At ``hurley_ssbi``, all
94 figures of the run were also compared with those of the rebuild's
whole sign-off in the earlier session: all are equal but the bench's
simulation time (``rtl_simulation_s``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hurley_ssbi``
     - ``hurley_ssbi_1g2``
     - ``hurley_ssbi_clip``
     - ``hurley_ssbi_1g2_clip``
     - ``hurley_ssbi_compact``
     - ``hurley_ssbi_compact_sat``
   * - Setup, func SS (ps)
     - +81.0
     - +27.5
     - +74.2
     - +7.5
     - +76.0
     - +76.0
   * - Hold, func FF (ps)
     - +12.1
     - +12.4
     - +12.1
     - +12.35
     - +13.4
     - +13.4
   * - Setup, shift SS (ps)
     - +810.3
     - +647.7
     - +807.3
     - +647.7
     - +810.0
     - +810.0
   * - Port skew (ps)
     - 8.6
     - 6.6
     - 8.4
     - 6.3
     - 8.6
     - 8.6
   * - Power, workload at TT (mW)
     - 41.2
     - 49.6
     - 41.3
     - 49.6
     - 41.2
     - 41.2
   * - Drop, VDD (%)
     - 1.09
     - 1.30
     - 1.09
     - 1.30
     - 1.03
     - 1.03
   * - Placed cells
     - 26,804
     - 26,849
     - 27,150
     - 27,142
     - 27,133
     - 27,133
   * - Utilization (%)
     - 61.8
     - 62.6
     - 62.2
     - 62.9
     - 74.5
     - 74.5

At ``hurley_ssbi_compact_sat``, the 99 figures of its ``--release`` run
equal those of ``eco_saturate_second``, with two exceptions: the bench's
simulation time, and the control mutants at 85% (17 of 20) against 90%.
Mutant 102 (``bank_addressing.sv:269``, bit 14 of ``delay_line[i]``
inverted in ``transform_active``) was set aside in ``eco_saturate_second``.
Here it stayed a survivor, in the failed whole run and in the
``--release`` run alike. At ``hurley_ssbi_compact``, in both of its runs
here, sign-off proved the same mutant equivalent and drew mutant 112 in
its place. The RTL around that line is the same at both levels. The
survivor is read as the proof left undecided, which sign-off's mutants
check counts as a survivor after about a minute. Its cause was not traced
further. The bar is 70%.

Time of a release
~~~~~~~~~~~~~~~~~

Measured here, a release of the six levels takes:

- ``make signoff``: 3 hours 37 minutes 55 seconds to the end of the sixth
  level's sign-off, with nothing beside it;
- the sixth level's remaining steps: 20 minutes 36 seconds, beside two
  ``--release`` runs;
- the six ``--release`` runs: 1 hour 52 minutes 52 seconds, two of them
  beside those steps.

Together that is about 5 hours 51 minutes, which leaves under ten minutes
of a six-hour window. Sign-off runs took 14 to 26 minutes here, against 15
to 17 minutes for the same levels in the earlier session. No change to
shorten the release was made or tried in this attempt.

Left open by the attempt
~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.4 itself: an uninterrupted ``make signoff`` of the six levels
  from a fresh clone of 52e2ba1 or later, the six ``--release`` runs,
  README figures from that run, and the tag ``v1.4``. The measured time
  leaves little margin in a six-hour window.
- The control mutants of ``hurley_ssbi_compact_sat`` read 85% or 90% as
  mutant 102's analysis finishes in time or not.
- The gate-level test-mode items of every level (tool).
- The rest of the README's open list.
