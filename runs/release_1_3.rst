Release 1.3
===========

Release 1.3 is commit 10c40ec, with five levels: the four of release 1.2
(``hurley_ssbi``, ``hurley_ssbi_1g2``, ``hurley_ssbi_clip`` and
``hurley_ssbi_1g2_clip``) and the compact derivative
``hurley_ssbi_compact``, the function of ``hurley_ssbi_clip`` at 1.0 GHz
in a strip of 7,474.5 um2 with 315 spare cells. Tag ``v1.3`` stands on
the commit that adds this record; the commits between change only the
records and documents (``git diff 10c40ec v1.3 --stat`` lists
``README.md``, ``doc/``, ``runs/`` and ``tools/logs/`` alone). It was cloned afresh into a new
checkout beside the working one, with ``build`` a link to an empty build
folder outside the checkout, on the 15-core machine with four threads for
each tool, and run with an empty environment but for the search path.

make signoff
------------

``make signoff`` synthesized both grades and both patched copies, built
each layout to the GDS and the hand-off views, and ran the whole sign-off
and the own checks of each level, one level after the other, and for each
ECO level its equivalence proof, its hand-off read and the comparison of
its abstract, and for the derivative its hand-off read. It ran as one
uninterrupted run from 15:51 and took 191 minutes 17 seconds (11,477 s), to 19:02, with exit status 0.
Its sign-off runs waited for the ``--release`` runs below where they met;
it was not stopped or resumed. The result lines::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed
   SIGNOFF OPEN hurley_ssbi_clip (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, levels
   own-checks: 10 passed, 0 failed
   read-handoff PASS: 10 sessions, 10 warnings, no error
   compare-lef PASS: build/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_1g2_clip (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed
   read-handoff PASS: 10 sessions, 10 warnings, no error
   compare-lef PASS: build/1g2/clip_count/handoff/hurley_ssbi.lef has the same outline, pins and blockages
   SIGNOFF OPEN hurley_ssbi_compact (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   window-drc PASS: 44 windows outside sign-off's draw, no marker beyond the 15 stock rules
   read-handoff PASS: 10 sessions, 10 warnings, no error
   own-checks: 12 passed, 0 failed

The ``--release`` runs of the earlier levels ran beside it, one at a time
and never beside another sign-off run, and lengthened it. This run does
not measure ``make signoff`` alone, and this record gives no time for it.
Release 1.4 measures it in a run with nothing beside it
(``runs/release_1_4.rst``).

Between the own checks and the hand-off read of each ECO level, the
equivalence checker proved its ECO netlist equal to the patched RTL
(exit status 0); its lines are kept in ``tools/logs/run_records.rst``.
The own window check took 15 windows over the SRAMs at each grade, 80 and
73 windows at the ECO levels, and the 44 windows of the derivative that
sign-off's draw left out. At the derivative, the ``record`` check passed
17 of 17 within its tolerance, against the rows of ``runs/signoff.csv``
in the clone, which were still those of the run ``compact_third`` (setup
0.085496 and hold 0.010232 ns, against 0.07598 and 0.013354 measured);
the run ``compact_fourth`` wrote its rows after commit 10c40ec.

signoff run --release
---------------------

``signoff run signoff/LEVEL.toml -j 4 -v --release`` then ran the release
bars on the same build, each level into ``BUILD/signoff-release``, while
``make signoff`` ran the own checks of a later level (the last one after
it). Each exited with 1::

   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_1g2 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_clip (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL hurley_ssbi_1g2_clip (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hurley_ssbi_compact (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

They took 11 minutes 48 seconds, 12 minutes 53 seconds, 17 minutes
21 seconds, 15 minutes 50 seconds and 14 minutes 17 seconds, in the
order above. No level is
therefore signed off. The one open item in each is the gate-level
loading run with ``test_mode`` high from reset, on the synthesized and
the final netlist, listed in ``signoff/pending`` with reasons that start
with ``tool:`` (``runs/gatesim_test_mode.rst``, ``runs/eco_clip_count.rst``,
``runs/compact.rst``). These runs are the check tried again with the
sign-off command of this machine (1.6d) on every level, and it failed
the same way on each. The release went on from these routed databases,
with the items listed.

Rebuild against release 1.2
---------------------------

The four released levels rebuilt byte-identical to release 1.2. The GDS
files are compared without their BGNLIB and BGNSTR times
(``flow/gds_checksum.py``). SHA-256, first 16 digits, equal in both
releases:

.. list-table::
   :header-rows: 1

   * - File
     - ``hurley_ssbi``
     - ``hurley_ssbi_1g2``
     - ``hurley_ssbi_clip``
     - ``hurley_ssbi_1g2_clip``
   * - synthesized netlist
     - b244cabc5b72f1e0
     - 27d575c4d9ee4b6a
     - 9b601e53a1263e7b
     - 9aa820aee46fb58d
   * - ``final.def``
     - dd584c7d09415d77
     - 803eb204ab284327
     - 120b2d01bd0c75f1
     - e35b3736ab1065fc
   * - ``final.v``
     - ba29576ca59e3b8d
     - 45fd4d0f215a74e6
     - 08e63737c864dadc
     - ccef20653ea12736
   * - ``final_physical.v``
     - ac8a09ae8ae014d8
     - a21bc4160bc4b9ec
     - fce907018da09317
     - d6a37a5970e1a39d
   * - ``final.gds`` without times
     - 21f58952c37eeafd
     - ceb77f58eaa2cf89
     - 930b181289f02797
     - f38c8438c1f361c0

Every figure of the four levels' whole sign-off runs equals that of
release 1.2 (94 figures at each grade, 99 at each ECO level), but the
simulation time of the bench (``rtl_simulation_s``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hurley_ssbi``
     - ``hurley_ssbi_1g2``
     - ``hurley_ssbi_clip``
     - ``hurley_ssbi_1g2_clip``
     - ``hurley_ssbi_compact``
   * - Setup, func SS (ps)
     - +81.0
     - +27.5
     - +74.2
     - +7.5
     - +76.0
   * - Hold, func FF (ps)
     - +12.1
     - +12.4
     - +12.1
     - +12.35
     - +13.4
   * - Setup, shift SS (ps)
     - +810.3
     - +647.7
     - +807.3
     - +647.7
     - +810.0
   * - Port skew (ps)
     - 8.6
     - 6.6
     - 8.4
     - 6.3
     - 8.6
   * - Power, workload at TT (mW)
     - 41.2
     - 49.6
     - 41.3
     - 49.6
     - 41.2
   * - Drop, VDD (%)
     - 1.09
     - 1.30
     - 1.09
     - 1.30
     - 1.03
   * - Placed cells
     - 26,804
     - 26,849
     - 27,150
     - 27,142
     - 27,133
   * - Utilization (%)
     - 61.8
     - 62.6
     - 62.2
     - 62.9
     - 74.5

The derivative
--------------

The derivative rebuilt byte-identical to its fourth layout (run
``compact_fourth``, commit 38d1be2), and every figure of its whole
sign-off equals that run's but the simulation time of the bench:
``final.def`` cce2be97aec30111, ``final.v`` f428fd295fa8c224,
``final_physical.v`` fcf7b75313507326, ``final.gds`` without times
0891745606793f0c. ``runs/compact.rst`` gives its plan, layouts and
figures.

Still open
----------

- The gate-level test-mode items of every level (tool).
- The bare row edges are kept for fillers in the derivative alone.
- The rest of the README's open list.
