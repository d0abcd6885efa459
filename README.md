# hurley-ssbi engine

The hurley-ssbi engine is an iterative receive engine for DMT symbols over
a directly detected optical link. It removes signal-signal beat
interference by repeated transforms, slicing and cancellation, at one
symbol every 832 core_clk cycles or better, and hands the decided labels
to the fabric. It is a flat ASAP7 hard macro of 42.228 x 211.14 um with
eight SRAM macros, an AHB-Lite register port on fab_clk and eight scan
chains.

<img src="doc/images/layout_clip.png" alt="Routed layout of hurley_ssbi_clip" height="360">

## Configurations

| Level | What it is |
|---|---|
| `hurley_ssbi` | the 1.0 GHz block, frozen RTL of commit f9ea996, as released in 1.0 and 1.1 |
| `hurley_ssbi_1g2` | the 1.2 GHz grade: the same RTL, pins, outline and macro places at 833 ps |
| `hurley_ssbi_clip` | the 1.0 GHz block with the clipped-symbol counter (CLIPPED_SYMBOLS at 0x014), an ECO on its released layout |
| `hurley_ssbi_1g2_clip` | the same ECO on the 1.2 GHz grade's released layout |

Each level has its configuration in `signoff/`. The ECO levels build from
a patched copy of the frozen sources (`eco/clip_count/`), and their
abstracts equal their grades' in outline, pins and blockages.

## Targets and results

The figures come from the release 1.2 run, a fresh clone of commit
5f19ed3 (tag `v1.2` at 32b666f, which fixes one own check), as
`runs/release_1_2.rst` records; the ECO figures equal those of the run
`eco_clip_count` (`runs/eco_clip_count.rst`).

| Target | Limit | `hurley_ssbi` | `hurley_ssbi_1g2` | `hurley_ssbi_clip` | `hurley_ssbi_1g2_clip` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN, 28 passed | OPEN, 28 passed | OPEN, 29 passed | OPEN, 28 passed |
| Symbol interval and latency (cycles) | 832 and 1,400 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 |
| Setup, func SS (ps) | at least 0 | +81.0 | +27.5 | +74.2 | +7.5 |
| Hold, FF (ps) | at least 10 | +12.1 | +12.4 | +12.1 | +12.35 |
| Static drop, VDD and VSS (%) | at most 3 | 1.09 and 0.98 | 1.30 and 1.18 | 1.09 and 0.98 | 1.30 and 1.18 |
| SLVT share (%) | at most 28 | 0 | 3.1 | 0 | 3.2 |
| Coverage, lines and branches (%) | at least 90 | 100 and 100 | 100 and 100 | 100 and 100 | 100 and 100 |
| Mutants, all and control (%) | 85 and 70 | 93.3 and 85.0 | 93.3 and 85.0 | 93.3 and 90.0 | 93.3 and 90.0 |
| Die (um2) | at most 8,917 | 8,916 | 8,916 | 8,916 | 8,916 |
| Cells moved, cells added | 0, at most 940 | | | 0, 435 | 0, 381 |
| Placed cells | | 26,804 | 26,849 | 27,150 | 27,142 |
| Power on the workload at TT (mW) | | 41.2 | 49.6 | 41.3 | 49.6 |
| Own sign-off checks | all pass | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |

No level is signed off. Every verdict is SIGNOFF OPEN on one check, the
gate-level loading run with `test_mode` high from reset, which fails on
the synthesized and the final netlist of every level through a fault of
the simulator (`runs/gatesim_test_mode.rst`). Its items stand in
`signoff/pending` with `tool:` reasons, and the own check
`test-mode-netlist` passes in their place. `signoff run --release` fails
on them.

## Closed and open

Closed: the full RTL passes the testbench with both goals met; both grades
and both ECO layouts are routed, streamed and pass every other sign-off
check in func and shift modes at SS, TT and FF; the ECO netlists are
proved equal to the patched RTL, no start cell moved, and six planted
faults of the counter are caught by the bench. The frozen layouts rebuild
byte-identical to release 1.1 (`runs/release_1_2.rst`). The hand-off views
of all four levels are built by `make handoff` and read back by `make
handoff-read` (with `-1g2`, `-clip`, `-clip-1g2`), with the cell views
within 0.4 ps of the block.

Open, or resting on estimates (detail in `doc/verification.rst` and
`runs/`):

- the gate-level test-mode items above (tool)
- the SRAMs' typical-only views, so timing at SS and FF, power and drop
  through them are estimates, and the macros' power is the specification's
- the clock-enable mutants that survive sign-off's draw, which the RTL's
  assertions catch by hand (`make assertion-mutants`)
- design rule windows: the own window check covers the 15 over the SRAMs
  and every window that an ECO touched; 59 windows of the 1.2 GHz grade
  were run by hand only (`runs/grade_1g2.rst`)
- the Liberty views carry no derate on their arcs, which the cell
  constraints add
- 26.8k placed cells against the requirements' estimate of about 50k
- the counter's wrap at 2^16 is reached only by the model tests

## Using the repository

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model and unit tests, the testbench with coverage and mutants
under the sign-off command, synthesis, placement, equivalence and the early
sign-off of both grades, and the patched copy's model tests, bench and
synthesized equivalence. It took 7 minutes 13 seconds on a clean checkout
of commit 32b666f.

```
make signoff
```

rebuilds every level from a clean checkout, ECOs included, and signs them
off one at a time with the own checks, the ECO levels with their
equivalence proof, hand-off read and abstract comparison. It took about
two hours and ten minutes for the four levels in the release 1.2 run. Any target takes
a level suffix: `make signoff-clip-1g2`, `make handoff-1g2`. Every stage
runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, Python 3
with pytest, and KLayout's Python module. Synthesis, the router, the
simulator and the equivalence checker, with their versions and the steps
that each runs, are listed in `tools/README.rst`. OpenROAD draws the
layout pictures.

## Documents

- `doc/specification.rst`, `doc/interface.rst`: the design and what its
  ports and registers do
- `doc/design_review.rst`: review findings of the plan and of the ECO plan
- `doc/model.rst`, `doc/verification.rst`, `doc/implementation.rst`
  (floorplan, flow, the grade and the ECO)
- `doc/integration.rst`: for the chip team
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`)
  and a record of each run that decided something
