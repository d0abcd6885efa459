Release 1.4, first attempt
==========================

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
-----

Commit 5f86bc7 was cloned afresh into a new checkout beside the working
one, with ``build`` a link to an empty folder outside the checkout. The
run used the 15-core machine with four threads for each tool and four
sign-off jobs. It ran with an empty environment but for the search path,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a ``HOME`` in an empty
folder.

make signoff
------------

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
---------------------------------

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
--------------------------------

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
---------------------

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
---------------------------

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
----------------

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
-----------------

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

Still open
----------

- Release 1.4 itself: an uninterrupted ``make signoff`` of the six levels
  from a fresh clone of 52e2ba1 or later, the six ``--release`` runs,
  README figures from that run, and the tag ``v1.4``. The measured time
  leaves little margin in a six-hour window.
- The control mutants of ``hurley_ssbi_compact_sat`` read 85% or 90% as
  mutant 102's analysis finishes in time or not.
- The gate-level test-mode items of every level (tool).
- The rest of the README's open list.
