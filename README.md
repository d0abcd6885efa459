# hurley-ssbi engine

The hurley-ssbi engine is an iterative receive engine for DMT symbols over
a directly detected optical link. It removes signal-signal beat
interference by repeated transforms, slicing and cancellation, at one
symbol every 832 core_clk cycles or better, and hands the decided labels
to the fabric. It is closed as a flat ASAP7 hard macro at 1.0 GHz, with
four working-memory register files, two spectrum memories and the
equalizer and channel tables (eight SRAM macros), an AHB-Lite register
port on fab_clk and eight scan chains.

<img src="doc/images/layout.png" alt="Routed layout" height="420">

## Targets and results

Every figure below comes from the run `signoff_clean_freeze` (see
`runs/signoff_clean_freeze.rst`): `make signoff` from a clean checkout of
commit 2d76ba9, which holds the frozen RTL of commit f9ea996. The
command's verdict was SIGNOFF PASS, and the own checks passed.

The design is not signed off at the current commit. Since that run, the
bench's loading run holds `test_mode` high from the first reset, and
sign-off's gate-level simulation fails it on both netlists through a fault
of the simulator, not of the netlist (`runs/gatesim_test_mode.rst`). The
two items stand in `signoff/pending`, so a whole run now ends SIGNOFF
OPEN, and the own check `own-test-mode-netlist` passes in their place.

| Target | Limit | Measured |
|---|---|---|
| Sign-off verdict, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed |
| Symbol interval at two iterations (cycles) | at most 832 | 829 |
| First-symbol latency (cycles) | at most 1,400 | 1,064 |
| Setup slack, core_clk at 1.0 GHz, func SS (ps) | at least 0 | +80.0 |
| Hold slack, worst corner FF (ps) | at least 0 | +6.3 |
| Setup slack, shift SS (ps) | at least 0 | +815.5 |
| Port clock skew, core_clk, func SS (ps) | at most 50 | 7.7 |
| Static drop, VDD (%) | at most 3 | 2.14 |
| Slew and capacitance misses, all corners | 0 | 0 |
| Router violations and deck violations | 0 | 0 and 0 |
| Line and branch coverage (%) | at least 90 | 100 and 100, with the excluded points and their reasons in the verification guide |
| Mutants caught, all and control logic (%) |  | 93.3 and 85.0 |
| SLVT share of cells (%) | at most 28 | 0 |
| Transform loop latency (cycles) | at most 11 | 10 |
| Utilization at floorplan and after routing (%) | 54 at floorplan | 54.0 and 61.2 |
| Die outline (um) | 1:5 strip | 42.228 x 211.14 (8,916 um2) |
| Placed cells, synthesized cells |  | 26,141 and 23,567 |
| Power, workload at TT (mW) |  | 41.2, of which 32.7 in the macros |
| Own sign-off checks | all pass | 8 of 8 pass |

## What is closed and what is open

Closed: the full RTL at its full size passes the testbench against the
reference model with both goals met, coverage and mutants run in CI, the
layout is routed and streamed, and the whole sign-off run in func and
shift modes at SS, TT and FF passes. The own sign-off checks listed in
`doc/verification.rst` pass on the final layout. The RTL is frozen at
commit f9ea996, and the die outline is fixed at 42.228 x 211.14 um
(8,916 um2), with a core of 41.148 x 208.98 um (8,599 um2), as
`runs/rtl_freeze.rst` records.

Open, or resting on estimates:

- The SRAM macros have only typical views, so timing at SS and FF, the
  power and the static drop rest on those views with the derate of the
  constraints and the macro powers of the specification.
- Five mutants that change a unit's clock enable survive sign-off's draw.
  No test at the ports can see them, as `doc/verification.rst` explains.
  The clock rules asserted in the RTL catch them when they are applied by
  hand (`make assertion-mutants`), but sign-off's mutant runs simulate a
  netlist without assertions. At seed 2 the draw stays below its bar over
  all modules, 24 of 30, as `runs/mutants_seeds.rst` records.
- The equivalence check covers functional mode only, with scan held off.
- The two-state gate-level run with `test_mode` high from reset misses the
  release of core_rst_n, as `doc/verification.rst` describes under the
  limits of the bench.
- The design rule deck runs on a sample of the die's windows, and the
  SRAMs are black boxes in the deck and in the connectivity check.
- The cell count is 26,141 placed cells, under the estimate of about
  50,000 in the requirements. The specification's size table holds the
  figures of the first synthesis.

## Using the repository

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model tests, the RTL unit tests, the testbench with coverage
and mutants under the sign-off command, synthesis, the layout through
detailed placement with its checks, the equivalence check of the placed
netlist and the early sign-off run on the placed layout. It takes about
4 minutes in a clean checkout of commit d638c10, with four threads for each tool.

The whole flow, the hand-off views (GDS, LEF, Liberty, netlist, SPEF and
SDC in `build/handoff/`, described in `doc/integration.rst`) and the
sign-off run with the own checks:

```
make signoff
```

This took 12 minutes with four threads for each tool. Every stage saves its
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
