The clipped-symbol counter ECO on both grades
=============================================

Run ``eco_clip_count`` made the CLIPPED_SYMBOLS register of release 1.2 as
an ECO on the final databases of the 1.0 GHz block and of the 1.2 GHz
grade, from commits e624d07 (the plan) to 3dca146 and the working changes
that followed, on 2026-12-23, with four threads for each tool and eight
for detailed routing. The frozen RTL, bench, cases, constraints and stage
scripts stayed as released.

Derivation
----------

Synthesis of the patched copy with each grade's frozen settings, and the
register-by-register run of that netlist against the grade's frozen
synthesized netlist, named the same change in both grades. The
difference run ended without a proof, as intended, because the new
registers have no partner in the frozen netlist. Its report named two
points that differ, the data inputs of ``u_ahb_slave/state[1]`` and
``u_ahb_slave/ahb_hresp``, 18 registers of the patched netlist without a
partner (``u_sample_ingress/symbol_clipped``,
``u_sample_ingress/open_clipped``, ``u_register_bank/clipped_symbols[0]``
and 15 more), and 17 points that rest on those registers and were not
compared in full. The checker's lines are kept in
``tools/logs/run_records.rst``.

``flow/eco_cones.py`` then took 38 endpoints: the 19 new registers' data
pins, ``access_read_data[15:0]`` and the enable of ``u_ingress_gate``,
which the new registers reach, and the two points that differ. The
difference run is only a guide, and the proofs come after the layout.

Plan against the ECO
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - 1.0 GHz ECO
     - 1.2 GHz ECO
   * - new flops
     - 19
     - 19
     - 19
   * - copied cone cells
     - 415 (1.0 GHz trial)
     - 415
     - 359
   * - cells added, repair included (sign-off)
     - about 470, goal at most 940
     - 435
     - 381
   * - cells removed (old cones)
     - about 200
     - 89
     - 88
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets rerouted (sign-off)
     -
     - 894
     - 822
   * - placed cells, before and after
     -
     - 26,804 and 27,150
     - 26,849 and 27,142

The removed cells are fewer than planned because most of the old read
select also serves bits [27:16] and stays. Each grade's removed cells
stand in its configuration's ``[frozen]`` ``except`` list, as the stage
lists them in ``layout/report/eco_removed.txt``. Wire length grew by
11,900 um (8.3%) at 1.0 GHz and 11,000 um at 1.2 GHz, most of it on M5 to
M7, where the copied read select and the pulse up the strip run.

Runs that failed or changed the stage
-------------------------------------

- The first edit stopped on two bracket faults in the script, and then on
  a destroyed start cell that the script still read, before any layout
  was changed. Fixed in the script.
- Timing the routed edit in the same session and reading the database
  again stopped with ORD-0047, so the stage became two: the edit, placed
  and routed, and the repair and final database.
- The chain trace stopped after 172 flops of chain 0: repair had put
  inverters, some shared with the logic, between a flop and the next
  scan input. The trace follows buffers and inverters since.
- The first 1.2 GHz layout placed each copied gate at the mean of all the
  cells that it joins. An INVx1 then drove 10.4 fF on the path from
  ``sample_valid`` to the ingress clock gate's enable, which missed by
  113.2 ps at SS after routing, and repair did not mend a gating check.
  Copied gates now stand at the mean of their loads, and the path met
  (+5.6 ps in the router, +7.5 ps in sign-off).
- The first 1.0 GHz layout put 9 new flops on one clock leaf (31 sinks).
  Leaves take at most four new flops since, and clock gates are no longer
  taken as neighbours.
- The own window check timed out after 15 minutes on the 84 windows of
  the 1.0 GHz ECO with four jobs, and with eight jobs and 50 minutes it
  found ACTIVE.LUP.1 markers in 12 windows (2 each), where no tap lies
  within the 1 um cut. Cut with 10 um, all 12 were clean. The check now
  cuts a window again with 10 um when its only new markers are of that
  rule.

Sign-off
--------

Both configurations ran whole, with ``--record``::

   SIGNOFF OPEN hurley_ssbi_clip (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL hurley_ssbi_1g2_clip (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record

The 1.2 GHz run came before its gate-level items were listed. In both,
the only failing items are the loading run with ``test_mode`` high from
reset, on the synthesized and the final netlist, with the symptom of the
frozen levels (``sample_ready still low 110 cycles after core_rst_n rose
in test mode``). A scan of each build's generated code finds the same
term that the frozen builds hold, ``~core_rst_n & test_mode``, assigned
only in the settle code (``__VdfgRegularize_h3c88b5b3_0_3``), in all four
ECO builds and in the 1.0 GHz final build. The 1.0 GHz ECO's final
netlist, built with ``-fno-dfg`` added to sign-off's command, passes the
loading run from seeds 1, 2 and 3. The four items are listed in
``signoff/pending`` with ``tool:`` reasons, and ``own-test-mode-netlist``
passes on both ECO layouts.

Other items of the runs::

   PASS  frozen       6 of 6 items passed      note: placement: frozen.except allows 89 changes
   PASS  equiv        6 of 6 items passed      4314 of 4314 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed      3688 of 4314 registers' next states proved equal to the RTL, the rest on 64 random runs
   PASS  faults       6 of 6 items passed      (1.0 GHz configuration)
   PASS  goals        5 of 5 items passed

``make eco-equivalence-clip`` and ``-1g2`` proved both ECO netlists
equal to the patched RTL with ``scan_en`` and ``test_mode`` at 0. The
own checks passed 10 of 10 on the 1.0 GHz ECO once the window check cut
its latch-up windows wider, and nine of nine run so far on the 1.2 GHz ECO
(its window check runs in ``make signoff``). ``make handoff-read-clip``
and ``-1g2`` read the views back with the cell view within 0.4 ps of the
block, and ``make handoff-compare-clip`` and ``-1g2`` found each ECO
abstract equal to its grade's in outline, pins and blockages.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 1.0 and 1.1
     - 1.0 GHz ECO
     - 1.2 GHz, release 1.1
     - 1.2 GHz ECO
   * - setup, func SS (ps)
     - +81.0
     - +74.2
     - +27.5
     - +7.5
   * - hold, FF (ps)
     - +12.1
     - +12.1
     - +12.4
     - +12.35
   * - static drop, VDD and VSS (%)
     - 1.09 and 0.98
     - 1.09 and 0.98
     - 1.30 and 1.18
     - 1.30 and 1.18
   * - power at TT (mW)
     - 41.2
     - 41.3
     - 49.6
     - 49.6
   * - utilization (%)
     - 61.8
     - 62.2
     - 62.6
     - 62.9
   * - placed cells
     - 26,804
     - 27,150
     - 26,849
     - 27,142
   * - SLVT (%)
     - 0
     - 0
     - 3.12
     - 3.20
   * - scan chains (flops)
     - 600 to 601, and 86
     - chains 1 and 6 at 602 and 618
     - 600 to 601, and 86
     - chains 2 and 6 at 602 and 618

The worst paths of the new registers at SS were the counter's carry,
from ``clipped_symbols[0]`` to ``clipped_symbols[13]`` or ``[14]``, at
+313.6 ps (1.0 GHz) and +78.6 ps (1.2 GHz) in the router, and their worst
hold at FF was +14.0 and +14.8 ps. The 1.2 GHz block's worst setup path
after the ECO is the copied enable logic from ``sample_valid`` to the
ingress clock gate.

Not checked here: the four-state bench on the patched copy, and mutant
draws other than sign-off's default.
