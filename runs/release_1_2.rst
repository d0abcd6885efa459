Release 1.2
===========

Release 1.2 is commit 5f19ed3, tagged ``v1.2`` with the own check fix
below at commit 32b666f, with four levels: the 1.0 GHz block
``hurley_ssbi`` and the 1.2 GHz grade ``hurley_ssbi_1g2`` as released in
1.1, and their ECO layouts with the clipped-symbol counter,
``hurley_ssbi_clip`` and ``hurley_ssbi_1g2_clip``. It was cloned afresh
into a new checkout beside the working one, with ``build`` a link to an
empty build folder outside the checkout, on the 15-core machine with four
threads for each tool.

``make signoff`` synthesized both grades and both patched copies, built
each layout to the GDS and the hand-off views, and ran the whole sign-off
and the ten own checks of each level, one level after the other, and for
each ECO level its equivalence proof, its hand-off read and the
comparison of its abstract. It took 127 minutes 17 seconds and exited
with 2 at the last step but three, the own window check of
``hurley_ssbi_1g2_clip``. Between the own checks and the hand-off read of
``hurley_ssbi_clip``, the equivalence checker proved its ECO netlist equal
to the patched RTL (exit status 0). The checker's lines for both ECO
levels are kept in ``tools/logs/run_records.rst``. The other result lines
of the run::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_clip (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   own-checks: 10 passed, 0 failed
   read-handoff PASS: 10 sessions, 10 warnings, no error
   compare-lef PASS: build/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_1g2_clip (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults
   window-drc: window 4,21: 951 markers, 9 outside the stock rules ['LIG.SDT.S.8', 'V1.S.4']
   own-checks: 9 passed, 1 failed

Window 4,21 lies at the north edge, where the released grade already
holds these markers. Sign-off lists both rules as stock on the 1.0 GHz
block, whose draw reached that edge, but the grade's own draws did not,
so the check took them as new. Commit 32b666f gives the check the 1.0 GHz
block's stock rules beside a level's own, and changes nothing that is
built. The clone was brought to that commit, and the steps that the stop
had left were run in the same build folder::

   window-drc: window 4,21: 951 markers, 0 outside the stock rules
   window-drc PASS: 73 windows outside sign-off's draw, no marker beyond the 15 stock rules
   read-handoff PASS: 10 sessions, 10 warnings, no error
   compare-lef PASS: build/1g2/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages

Between the window check and the hand-off read, the equivalence checker
proved the ECO netlist of ``hurley_ssbi_1g2_clip`` equal to the patched
RTL (exit status 0). The other nine own checks of that level had passed in
the make run, so its own checks pass 10 of 10. A whole ``make signoff`` of
commit 32b666f from a fresh clone was not run.

The own window check took the 15 windows over the SRAMs for the grades,
and 80 and 73 windows for the ECO levels (the 15 and every window that
holds an ECO cell or a wire of a rerouted net), 12 and 16 of them cut
again with 10 um for their latch-up markers. ``hurley_ssbi_1g2_clip`` has no planted
faults of its own; the six of the counter stand in ``hurley_ssbi_clip``.

``signoff run signoff/LEVEL.toml -j 4 -v --release`` then ran the release
bars on the same build, each level into ``BUILD/signoff-release``, while
the own checks of a later level ran. Each exited with 1::

   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_1g2 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_clip (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL hurley_ssbi_1g2_clip (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults

They took 13 minutes 15 seconds, 11 minutes 41 seconds, 14 minutes
58 seconds and 12 minutes 2 seconds, in the order above.
No level is therefore signed off. The one open item in each is the
gate-level loading run with ``test_mode`` high from reset, on the
synthesized and the final netlist, listed in ``signoff/pending`` with
reasons that start with ``tool:`` (``runs/gatesim_test_mode.rst``,
``runs/eco_clip_count.rst``). The release went on from these routed
databases, with the items listed.

Rebuild against release 1.1
---------------------------

The frozen levels rebuilt byte-identical to release 1.1. The GDS files
hold the time at which they were written, so they are compared without
their BGNLIB and BGNSTR times (``flow/gds_checksum.py``); every other
byte is equal. SHA-256, first 16 digits, release 1.1 and release 1.2:

.. list-table::
   :header-rows: 1

   * - File
     - 1.0 GHz block
     - 1.2 GHz grade
   * - synthesized netlist
     - b244cabc5b72f1e0, equal
     - 27d575c4d9ee4b6a, equal
   * - ``final.def``
     - dd584c7d09415d77, equal
     - 803eb204ab284327, equal
   * - ``final.v``
     - ba29576ca59e3b8d, equal
     - 45fd4d0f215a74e6, equal
   * - ``final_physical.v``
     - ac8a09ae8ae014d8, equal
     - a21bc4160bc4b9ec, equal
   * - ``final.gds`` without times
     - 21f58952c37eeafd, equal
     - ceb77f58eaa2cf89, equal

Every sign-off figure of the four levels equals that of the run it
repeats, but the simulation time of the bench: the 94 figures of each
grade those of release 1.1, and the 99 of each ECO level those of the
run ``eco_clip_count``. The ECO layouts rebuilt byte-identical to those
of that run too (``final.def`` 120b2d01bd0c75f1, ``final.v``
08e63737c864dadc for the 1.0 GHz ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hurley_ssbi``
     - ``hurley_ssbi_1g2``
     - ``hurley_ssbi_clip``
     - ``hurley_ssbi_1g2_clip``
   * - Setup, func SS (ps)
     - +81.0
     - +27.5
     - +74.2
     - +7.5
   * - Hold, func FF (ps)
     - +12.1
     - +12.4
     - +12.1
     - +12.35
   * - Setup, shift SS (ps)
     - +810.3
     - +647.7
     - +807.3
     - +647.7
   * - Port skew (ps)
     - 8.6
     - 6.6
     - 8.4
     - 6.3
   * - Power, workload at TT (mW)
     - 41.2
     - 49.6
     - 41.3
     - 49.6
   * - Drop, VDD (%)
     - 1.09
     - 1.30
     - 1.09
     - 1.30
   * - Placed cells
     - 26,804
     - 26,849
     - 27,150
     - 27,142
   * - Utilization (%)
     - 61.8
     - 62.6
     - 62.2
     - 62.9
   * - Cells added, removed, moved
     -
     -
     - 435, 89, 0
     - 381, 88, 0
