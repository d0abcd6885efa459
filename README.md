# hurley-ssbi engine

The hurley-ssbi engine is an iterative receive engine for DMT symbols over
a directly detected optical link. It removes signal-signal beat
interference by repeated transforms, slicing and cancellation, at one
symbol every 832 core_clk cycles or better, and hands the decided labels
to the fabric. It is closed as a flat ASAP7 hard macro at 1.0 GHz, with
four working-memory register files, two spectrum memories and the
equalizer and channel tables (eight SRAM macros), an AHB-Lite register
port on fab_clk and eight scan chains. A second grade, `hurley_ssbi_1g2`,
closes the same RTL, pins and outline at 1.2 GHz.

<img src="doc/images/layout.png" alt="Routed layout, 1.0 GHz" height="420"> <img src="doc/images/layout_1g2.png" alt="Routed layout, 1.2 GHz grade" height="420">

## Release

Release 1.1 is commit d755374, tagged `v1.1`, with both grades. `make
signoff` and `signoff run --release` for each grade ran on a fresh clone
of it into an empty build folder, as `runs/release_1_1.rst` records. Every
figure of both grades came back equal to the runs below. Neither grade is
signed off: the release bars fail on the one open item below, the same in
both, which is listed in `signoff/pending` as a fault of the tool.
Release 1.0 (commit c9714bd, tagged `v1.0`, `runs/release_1_0.rst`) held
the 1.0 GHz block alone.

## Targets and results

### The 1.0 GHz block

Every figure below comes from the run `release_1_0`
(`runs/release_1_0.rst`): `make signoff` from a clean checkout of commit
c9714bd, whose figures equal those of the run `signoff_closure` on the
same layout, and of release 1.1 (commit d755374). The RTL is that of the freeze at commit f9ea996, with
clock-rule assertions that synthesis ignores.

The verdict is SIGNOFF OPEN, not PASS, and the release run with
`--release` ends SIGNOFF FAIL. The only open check is the
gate-level simulation of the loading run with `test_mode` high from
reset, which fails on both netlists through a fault of the simulator,
not of the netlist (`runs/gatesim_test_mode.rst`). Its two items stand in
`signoff/pending` with reasons that start with `tool:`, and the own check
`test-mode-netlist` runs the same case in the four-state simulator and
passes in their place.

| Target | Limit | Measured |
|---|---|---|
| Sign-off verdict, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, gatesim open on two `tool:` items; `--release` fails on them |
| Symbol interval at two iterations (cycles) | at most 832 | 829 |
| First-symbol latency (cycles) | at most 1,400 | 1,064 |
| Setup slack, core_clk at 1.0 GHz, func SS (ps) | at least 0 | +81.0 |
| Hold slack, worst corner FF (ps) | at least 0, 10 kept for the chip | +12.1 |
| Setup slack, shift SS (ps) | at least 0 | +810.3 |
| Port clock skew, core_clk, func SS (ps) | at most 50 | 8.6 |
| Static drop, VDD and VSS (%) | at most 3 | 1.09 and 0.98 |
| Slew and capacitance misses, all corners | 0 | 0 |
| Router violations and deck violations | 0 | 0 and 0 |
| Line and branch coverage (%) | at least 90 | 100 and 100, with the excluded points and their reasons in the verification guide |
| Mutants caught, all and control logic (%) | at least 85 and 70 | 93.3 and 85.0 |
| SLVT share of cells (%) | at most 28 | 0 |
| Transform loop latency (cycles) | at most 11 | 10 |
| Utilization at floorplan and after routing (%) | 54 at floorplan | 54.0 and 61.8 |
| Die outline (um) | 1:5 strip, at most 8,917 um2 | 42.228 x 211.14 (8,916 um2) |
| Placed cells, synthesized cells |  | 26,804 and 23,567 |
| Power, workload at TT (mW) |  | 41.2, of which 32.7 in the macros |
| Own sign-off checks | all pass | 10 of 10 pass |

The latencies at one and three iterations, the AHB-Lite wait states and
the first transfers after each reset are measured by the testbench and
listed in `doc/integration.rst` (run `bench_latency`).

### The 1.2 GHz grade

Every figure below comes from the run `grade_1g2` (`runs/grade_1g2.rst`):
the whole sign-off of `signoff/hurley_ssbi_1g2.toml` with `--record` and
the own checks, on the grade's layout built from commit 06ca9b6, whose
figures release 1.1 (commit d755374) gave again. The RTL,
pins, pin order, outline and macro places are those of the 1.0 GHz block.
The verdict is SIGNOFF OPEN on the same two gate-level items.

| Target | Limit | Measured |
|---|---|---|
| Sign-off verdict, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed in release 1.1, gatesim open on two `tool:` items; `--release` fails on them |
| Symbol interval, first-symbol latency (cycles) | at most 832 and 1,400 | 829 and 1,064 |
| Setup slack, core_clk at 833 ps, func SS (ps) | at least 0 | +27.5 |
| Hold slack, worst corner FF (ps) | at least 0, 10 kept for the chip | +12.4 |
| Setup slack, shift SS (ps) | at least 0 | +647.7 |
| Port clock skew, core_clk, func SS (ps) | at most 41.65 | 6.6 |
| Static drop, VDD and VSS (%) | at most 3 | 1.30 and 1.18 |
| Slew and capacitance misses; router and deck violations | 0 | 0; 0 and 0 |
| Coverage (%), mutants caught all and control (%) | 90; 85 and 70 | 100 and 100; 93.3 and 85.0 |
| SLVT share of cells (%) | at most 28 | 3.1 (839 of 26,849) |
| Transform loop latency (cycles) | at most 11 | 10 |
| Die outline (um) | the 1.0 GHz outline, at most 8,917 um2 | 42.228 x 211.14 (8,916 um2) |
| Placed cells, synthesized cells |  | 26,849 and 23,263 |
| Power, workload at TT with core_clk at 833 ps (mW) |  | 49.6, of which 39.0 in the macros |
| Own sign-off checks | all pass | 10 of 10 pass |

Both grades side by side (the 1.0 GHz figures from `release_1_0`):

| Figure | 1.0 GHz | 1.2 GHz |
|---|---|---|
| Symbols per second per engine, at 829 cycles | 1.206 million | 1.448 million |
| Power on the workload at TT (mW) | 41.2 | 49.6 |
| Energy per symbol (nJ) | 34.2 | 34.3 |
| SLVT share: transform datapath, squarer, canceller, elsewhere (%) | 0, 0, 0, 0 | 4.6, 4.9, 6.3, 0.1 at most |

## What is closed and what is open

Closed: the full RTL at its full size passes the testbench against the
reference model with both goals met, coverage and mutants run in CI, the
layout is routed and streamed, and every sign-off check but the
gate-level test-mode run passes in func and shift modes at SS, TT and FF, in both grades.
The RTL is frozen at commit f9ea996, and the die outline is fixed at
42.228 x 211.14 um (8,916 um2), with a core of 41.148 x 208.98 um
(8,599 um2), as `runs/rtl_freeze.rst` records. Hold keeps 12.1 ps at FF
and the grid drops 1.09% (`runs/closure_hold_drop.rst`). The hand-off
views are built by `make handoff` and read back as an integrator would
(`runs/handoff_read.rst`).

The 1.2 GHz grade closed on its first layout with the same RTL, pins,
outline and macro places: setup +27.5 ps at SS with 3.1% SLVT cells,
hold +12.4 ps at FF, drop 1.30%, and all ten own checks pass
(`runs/grade_1g2.rst`). The 1.0 GHz block rebuilds byte-identical beside
it. Its hand-off views are built by `make handoff-1g2` and read back by
`make handoff-read-1g2`.

Open, or resting on estimates:

- Sign-off's gate-level run of the loading run with `test_mode` high from
  reset fails on both netlists, from a fault of the simulator that
  `runs/gatesim_test_mode.rst` traces. Both netlists are proved equal to
  the RTL with `test_mode` at 1, and the own check `test-mode-netlist`
  stands in. A whole run ends SIGNOFF OPEN, and `signoff run --release`
  fails on it.
- The SRAM macros have only typical views, so timing at SS and FF, the
  power and the static drop rest on those views with the derate of the
  constraints, and on their Liberty power plus the specification's macro
  powers.
- Five mutants that change a unit's clock enable survive sign-off's draw.
  The clock rules asserted in the RTL catch each of them, and the five
  of the other draws, when they are applied by hand (`make
  assertion-mutants`), but sign-off's mutant runs simulate a netlist
  without assertions. At seed 2 the draw stays below its bar over all
  modules, 24 of 30, with eight survivors that no rule of the
  specification lets a test see, as `runs/mutants_seeds.rst` records.
- Sign-off's design rule draw never reaches the 15 windows over the SRAMs
  in eleven draws, which cover the other 95 (`runs/drc_windows.rst`). The
  own check `window-drc` runs the kit's deck on those 15. The SRAMs are
  black boxes in the deck and in the connectivity check.
- CI proves the placed netlist equal to the RTL with `scan_en` and
  `test_mode` at 0. With `test_mode` at 1 the final netlist was proved
  equal by hand (`make equivalence EQUIV_TEST_MODE=1`), and the shift path
  is checked by the own check `scan-shift` alone.
- The Liberty views hold their clock-to-output and combinational arcs
  without the block's 5% derate, so the cell constraints in the hand-off
  add it (`runs/handoff_read.rst`).
- The cell count is 26,804 placed cells, under the estimate of about
  50,000 in the requirements. The specification's size table holds the
  figures of the first synthesis.
- In the 1.2 GHz grade the same gate-level items are open, on the same
  fault of the simulator, and listed under the grade's name. The
  testbench is locked and runs core_clk at 1 ns in every run but the
  workload for power, which runs it at 833 ps; no bench fault showed at
  833 ps.
- The grade's sign-off draw took 36 design rule windows, the own check
  the 15 over the SRAMs. The other 59 were run by hand through the own
  check's script, not in `make signoff` (`runs/grade_1g2.rst`). They are
  clean once each window is cut with a tap in reach (10 um of layout
  around it, where the own check keeps 1 um) and the stock rules of both
  grades' runs are taken. With the 1 um margin, a window with no tap in
  reach shows a latch-up marker, which is a limit of the own check.
- In the grade's hand-off, the cell view reads output setup 14.9 to
  19.2 ps below the block's own timing (2.9 to 5.1 ps at 1.0 GHz), on the
  safe side; the cause was not traced.

## Using the repository

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model tests, the RTL unit tests, the testbench with coverage
and mutants under the sign-off command, synthesis, the layout through
detailed placement with its checks, the equivalence check of the placed
netlist and the early sign-off run on the placed layout, and then the
synthesis, placement, equivalence and early sign-off of the 1.2 GHz
grade. It took 5 minutes 41 seconds in a clean checkout of commit
06ca9b6 and 6 minutes 55 seconds in one of commit ace2fd3, with four
threads for each tool.

The whole flow, the hand-off views (GDS, LEF, Liberty, netlist, SPEF and
SDC in `build/handoff/`, described in `doc/integration.rst`) and the
sign-off run with the own checks, for the 1.0 GHz block and then for the
1.2 GHz grade (`build/1g2/`):

```
make signoff
```

For both grades this took 36 minutes 47 seconds in the release 1.1 run,
and the 1.0 GHz block alone took 19 minutes 19 seconds in the release 1.0
run, with four threads for each tool. Every stage saves its
database in `build/layout/` and runs again only when the content of its
inputs changes. `make handoff` builds the hand-off views alone, and
`make handoff-read` reads them back in fresh timing sessions as the chip
team would (`runs/handoff_read.rst`).

## Tools

The project needs the `signoff` command, which is its sign-off, and
Python 3 with pytest for the model tests. Synthesis, the router, the
simulator and the equivalence checker, with their versions and the steps
that each runs, are listed in `tools/README.rst`. OpenROAD draws the
layout pictures.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, number
  formats and pass schedule
- `doc/interface.rst`: ports, registers and the outcome of requests that meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/model.rst`, `doc/verification.rst`, `doc/implementation.rst`
- `doc/integration.rst`: placement, pins, supply, clocks, resets, port
  timing, scan and the hand-off views, for the chip team
- `runs/`: the run table (`runs.csv`) and a record of each run
