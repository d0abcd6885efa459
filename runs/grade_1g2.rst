The 1.2 GHz grade: plan, first layout and sign-off
==================================================

Run ``grade_1g2`` built the 1.2 GHz grade, ``hurley_ssbi_1g2``, at commits
c8bce44 and 8cf82b0 and the working changes that followed them on
2026-12-22. It made the same frozen RTL, with the same pins, pin order,
outline, bands and macro places as release 1.0, with core_clk at 833 ps.
Each step ran on the 15-core machine with four threads for each tool.

Set-up
------

The grade's setting, ``constraints/hurley_ssbi_1g2.grade.sdc``, gives the
core_clk period of 833 ps. The mode files read it and follow it with the
functional clock, the bounds of the core reset and of the crossings into
core_clk, and the budgets of the core scan ports and test inputs, at half
the period. The port budgets of samples, decisions and AHB-Lite stay in ns
(450 ps and 1.1 ns), as the grade's limits give them. The 1.0 GHz block
reads ``constraints/hurley_ssbi.grade.sdc`` (1000 ps) in the same way.

After the change, the 1.0 GHz block was rebuilt from synthesis to the
final database. The synthesized netlist, the final DEF and the final
netlist came out byte-identical to those of release 1.0.

Before: the 1.0 GHz layout at 833 ps
------------------------------------

``make unit-report-1g2 UNITS_DB=build/layout/eco.odb
UNITS_SPEF=build/layout/eco.spef`` timed the routed 1.0 GHz layout at SS
with the grade's constraints and the router's extraction. Of 9,418 setup
endpoints, 430 lay below zero, with the worst at -99.3 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints below zero
     - Worst (ps)
   * - ``u_transform_datapath`` (twiddle multiplier lanes 1 to 3, butterfly sums)
     - 223
     - -92.4
   * - ``u_canceller`` (equalizer multiplier, targets, channel products)
     - 101
     - -86.7
   * - ``u_squarer`` (squares, pair sums, power)
     - 99
     - -99.3
   * - ``u_decision_egress``
     - 5
     - -67.3
   * - top (repair buffers on port paths)
     - 2
     - -15.5

Every other unit kept at least 6.5 ps (the ingress clock gate). The
register words with the most misses were ``u_squarer/square_imag`` (34),
``square_real`` (24) and ``power`` (21), then the four products of each
twiddle lane and of the equalizer multiplier (10 to 16 each).

Synthesis trials
----------------

Synthesis was run four times at 833 ps with ``tools/synthesize.tcl``,
its effort and threshold flavours changed by hand, and judged by its own
estimate of the layout and the worst paths of its estimate
report:

.. list-table::
   :header-rows: 1

   * - Flavours, effort
     - Cells
     - SLVT
     - Estimated miss (ps)
     - Worst register path (ps)
   * - LVT, medium
     - 24,681
     - 0%
     - 99
     - -19.1
   * - LVT and SLVT, medium
     - 23,807
     - 17.8%
     - 40
     - -8.9
   * - LVT, high
     - 24,657
     - 0%
     - 73
     - -56.9
   * - LVT and SLVT, high
     - 23,263
     - 16.4%
     - 33
     - -30.6

In each trial the estimate's worst path ran from the port reset
synchronizer ``u_port_reset_sync/second_stage`` through two gates to
``decision_valid`` or ``sample_ready``. Before the tree is built the
output budget counts from the ideal clock edge, so the estimate charges
that path with the clock tree's delay; after the tree the budget counts
from the mean arrival at the registers, and sign-off read +177.5 ps on it
at 1.0 GHz. The register paths are the twiddle and butterfly products.
The grade takes LVT and SLVT at high effort: the fewest cells, and SLVT
at 16.4% of the synthesized cells, inside the specification's 28%.

Layout
------

The flow ran from the floorplan to the final database in about 40 s.
Timing-driven placement keeps SLVT out of the cells that it sizes, so the
3,808 SLVT cells of synthesis fell to 1,419 after global placement and
1,275 after detailed placement. After the tree, setup read -46.7 ps at SS
with estimated wires; repair with LVT cells alone reached +19.2 ps, so
the SLVT step of the repair did not run. 1,911 hold buffers and 311
setup buffers went in. Global routing had no overflow and +14.0 ps;
detailed routing no violation and +23.3 ps with extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - SLVT
   * - clock tree
     - -46.7
     - -28.5
     - 26,128
     -
   * - repair
     - +19.2
     - +14.5
     - 26,777
     - 3.13%
   * - global route
     - +14.0
     - +1.9
     - 26,777
     - 3.13%
   * - detailed route
     - +23.3
     - +5.5
     - 26,777
     - 3.13%
   * - routed repair
     - +23.3
     - +14.1
     - 26,820
     - 3.13%

Two changes followed from the first whole sign-off run below:

- The final stage stopped on SLVT cells without fillers of their own
  (DPL-0050). The grade's settings add the SLVT fillers.
- That run read 10.8 ps of hold at FF, on a scan path from
  ``u_working_memory/bank_write_sample[56]`` into
  ``u_squarer/square_imag[109]/SI``, against the router's 12.1 ps. The
  grade's routed repair now aims at 14 ps, not 12; it put in 43 hold
  buffers for 69 endpoints.

Sign-off
--------

The first whole run, ``signoff run signoff/hurley_ssbi_1g2.toml``, ended
SIGNOFF FAIL: power and ir failed because the workload ran core_clk at the
bench's default of 1 ns against the grade's 833 ps, and record had no row
for the grade. The grade's configuration now passes ``+period_ns=0.833``
to the workload, and sign-off holds that to the SDC's period within 1%.

The second whole run, with ``--record``, on the layout with the hold
margin of 14 ps, took 10 minutes 12 seconds::

   SIGNOFF OPEN hurley_ssbi_1g2 (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.027542 ns (at least 0), u_transform_datapath/u_butterfly/half_real[0][0]$_DFF_P_/QN to u_transform_datapath/u_butterfly/sum_real[16]$_DFF_P_/D
   pass hold/func/FF: 0.012448 ns (at least 0), u_working_memory/bank_write_sample[33]$_DFF_P_/QN to u_squarer/intensity_delay[52]$_DFF_P_/SI
   pass total: 49.58 mW on the run test=workload +period_ns=0.833, mode func, corner TT
   pass drop/VDD: 1.2961 % (at most 3), 9.07 mV at u_working_memory/u_bank1/u_macro (4.72, 152.16)
   pass drop/VSS: 1.1751 % (at most 3), 8.23 mV at u_working_memory/u_bank2/u_macro (37.508, 124.08)

The open check is gatesim, on the same two items as release 1.0, the
loading run with ``test_mode`` high from reset on both netlists. The
simulator's fault that ``runs/gatesim_test_mode.rst`` traces shows here
too, and ``signoff/pending`` lists both items of the grade with the same
``tool:`` reasons. The worst output path, from the port reset
synchronizer to ``decision_valid``, kept 96.4 ps at SS. The run wrote the
grade's rows into ``runs/signoff.csv``; the 1.0 GHz rows did not change.

``make own-checks-1g2`` passed all ten own checks on the grade's layout:
scan shift through 8 chains and 4,288 flops, reset unknowns on the RTL and
the netlist, the test-mode loading run on both netlists from five starts,
SLVT 3.12% (839 of 26,849 cells), loop latency 10 cycles, utilization
62.56%, pin sides, none of the 100 worst setup paths from a fan-out
register, scan_out slack +248.0 ps, and the kit's deck on the 15 windows
over the SRAMs.

Sign-off's design rule draw took 36 windows of the grade's layout, 33 of
them among those it took for the 1.0 GHz layout. The 59 windows that
neither that draw nor the own check reached were run through the own
check's script once, by hand, as recorded below.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (release 1.0)
     - 1.2 GHz (this run)
   * - core_clk period (ps)
     - 1,000
     - 833
   * - Setup, func SS (ps)
     - +81.0
     - +27.5
   * - Hold, func FF (ps)
     - +12.1
     - +12.4
   * - Setup, shift SS (ps)
     - +810.3
     - +647.7
   * - Port skew, core_clk (ps)
     - 8.6
     - 6.6
   * - Worst output path, port reset synchronizer to decision_valid (ps)
     - +177.5
     - +96.4
   * - Power, workload at TT (mW)
     - 41.2
     - 49.6
   * - Drop, VDD and VSS (%)
     - 1.09 and 0.98
     - 1.30 and 1.18
   * - Synthesized cells, SLVT
     - 23,567, 0%
     - 23,263, 16.4%
   * - Placed cells, SLVT
     - 26,804, 0%
     - 26,849, 3.12%
   * - Utilization after routing (%)
     - 61.8
     - 62.6
   * - Die (um), macros, pins
     - 42.228 x 211.14
     - the same, byte for byte in the DEF

Bench at the grade's period
---------------------------

``make bench-at-grade-1g2`` ran the locked testbench's twelve entries on
the RTL with core_clk at 833 ps (the first period given wins over the one
that the runner adds from ``design.json``). All twelve passed, so no
bench fault shows at 833 ps. ``make latency-table-1g2
LATENCY_LOGS=build/1g2/bench/at-grade`` gave the same cycle counts as at
1 ns: interval 510, 829 and 1,148 cycles at one to three iterations, a
lone symbol's latency 655, 1,064 and 1,473, first in to first out 1,037.
The register wait states stayed at 5 to 8 fab_clk cycles; table reads
took 6 to 27 (19 at 1 ns) and table writes 6 to 46 (52), within the
bound of 60. The target fails as it should with no period to read
(``make bench-at-grade GRADE_SDC=/dev/null`` stops with "no core_clk
period"), and the mode constraints stop when no grade setting was read
(synthesis printed "no grade setting read ahead of the functional
constraints" before it was given one).

Design rule windows beyond the draw
-----------------------------------

The own check's script ran once by hand on the 59 windows of the grade's
layout that neither sign-off's draw nor the own check's 15 windows
reached (``signoff/checks/window_drc.py`` with those windows, the
grade's GDS and the stock rules of the grade's sign-off run; 27 minutes
on four jobs). It ended FAIL, with 36 markers in three rules outside the
stock rules that this run's draw had met::

   window-drc FAIL: 36 markers in 3 rules outside the stock ones: ACTIVE.LUP.1 (18), LIG.SDT.S.8 (6), V1.S.4 (12)

- 47 windows had no marker beyond the stock rules.
- LIG.SDT.S.8 and V1.S.4 lay in windows 3,20, 3,21 and 4,21 at the north
  edge. Sign-off's own drc runs on the 1.0 GHz layout met both rules there
  (6 and 12 markers in its default draw) and counted them as rules that
  stock blocks break too, not judged. The grade's draw did not reach that
  corner, so its list of stock rules lacked them.
- ACTIVE.LUP.1 gave two markers, each over the whole window, in windows
  1,0, 1,1, 1,3, 1,6 to 1,9, 2,13 and 2,16. The rows hold taps at
  x = 0.54, 25.49 and 41.58 um, and none of these windows holds a tap
  within its 1 um margin (counted from the DEF for five of them; windows
  with a tap had no such marker). The check cuts each window out with
  that margin, so it can't judge latch-up spacing where no tap is in
  reach. This is a weakness of the own check, listed here: it does not
  bite on its 15 windows over the SRAMs, which hold no cells of the rows,
  and those windows were not judged for latch-up by this run either way.

The own check's script then took a ``--margin`` option (1 um by default,
as before), and the twelve windows that had shown markers were run again
with 10 um of layout around each, so that every row in reach holds a tap,
and with the stock rules of both grades' sign-off runs (13 minutes on
eight jobs)::

   window-drc: windows cut with 10 um of layout around them
   window-drc PASS: 12 windows outside sign-off's draw, no marker beyond the 15 stock rules

Each window lost exactly its two ACTIVE.LUP.1 markers, and its other
markers stayed as they were. With the 36 windows of sign-off's draw, the
15 of the own check and the 47 clean ones above, every one of the 110
windows of the grade's layout has now been through the kit's deck once
with no marker outside the stock rules; the 59 by hand are not part of
``make signoff``. ``make own-window-drc-1g2`` with the default margin
still passed its 15 windows afterwards.
