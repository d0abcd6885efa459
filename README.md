# hurley-ssbi engine

The hurley-ssbi engine is an iterative receive engine for DMT symbols over
a directly detected optical link. It removes signal-signal beat
interference by repeated transforms, slicing and cancellation, at one
symbol every 832 core_clk cycles or better, and hands the decided labels
to the fabric. It is a flat ASAP7 hard macro of 42.228 x 211.14 um with
eight SRAM macros, an AHB-Lite register port on fab_clk and eight scan
chains. A compact derivative carries the same function in a strip of
38.664 x 193.32 um, with spare cells.

<img src="doc/images/floorplan.png" alt="Floorplans of hurley_ssbi and hurley_ssbi_compact at one scale: bands, macros, hold-buffer strips, pins, M9 straps and spare groups" height="360">

The picture shows both floorplans at one scale, from their final DEFs
(`make floorplan-picture`).

## Configurations

| Level | What it is |
|---|---|
| `hurley_ssbi` | the 1.0 GHz block, frozen RTL of commit f9ea996, as released in 1.0 and 1.1 |
| `hurley_ssbi_1g2` | the 1.2 GHz grade: the same RTL, pins, outline and macro places at 833 ps |
| `hurley_ssbi_clip` | the 1.0 GHz block with the clipped-symbol counter (CLIPPED_SYMBOLS at 0x014), an ECO on its released layout |
| `hurley_ssbi_1g2_clip` | the same ECO on the 1.2 GHz grade's released layout |
| `hurley_ssbi_compact` | the compact derivative: the function of `hurley_ssbi_clip` at 1.0 GHz, synthesized whole and laid out in a strip of 7,474.5 um2 with 315 spare cells |

Each level has its configuration in `signoff/`. The ECO levels build from
a patched copy of the frozen sources (`eco/clip_count/`), and their
abstracts equal their grades' in outline, pins and blockages.

## Targets and results

The figures of all five levels come from the release 1.3 run, one
uninterrupted `make signoff` of a fresh clone of commit 10c40ec (tag
`v1.3` stands on the commit that adds the record; the commits between
change only records and documents), as
`runs/release_1_3.rst` records. The four released levels rebuilt there
byte-identical to release 1.2 with equal sign-off figures, and the
compact derivative byte-identical to its run `compact_fourth`
(`runs/compact.rst`).

| Target | Limit | `hurley_ssbi` | `hurley_ssbi_1g2` | `hurley_ssbi_clip` | `hurley_ssbi_1g2_clip` | `hurley_ssbi_compact` |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN, 28 passed | OPEN, 28 passed | OPEN, 30 passed | OPEN, 29 passed | OPEN, 28 passed |
| Symbol interval and latency (cycles) | 832 and 1,400 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 |
| Setup, func SS (ps) | at least 0 | +81.0 | +27.5 | +74.2 | +7.5 | +76.0 |
| Hold, FF (ps) | at least 10 | +12.1 | +12.4 | +12.1 | +12.35 | +13.4 |
| Static drop, VDD and VSS (%) | at most 3 | 1.09 and 0.98 | 1.30 and 1.18 | 1.09 and 0.98 | 1.30 and 1.18 | 1.03 and 1.03 |
| SLVT share (%) | at most 28 | 0 | 3.1 | 0 | 3.2 | 0 |
| Coverage, lines and branches (%) | at least 90 | 100 and 100 | 100 and 100 | 100 and 100 | 100 and 100 | 100 and 100 |
| Mutants, all and control (%) | 85 and 70 | 93.3 and 85.0 | 93.3 and 85.0 | 93.3 and 90.0 | 93.3 and 90.0 | 93.3 and 90.0 |
| Die (um2) | at most 8,917; derivative 7,500 | 8,916 | 8,916 | 8,916 | 8,916 | 7,474.5 |
| Cells moved, cells added | 0, at most 940 | | | 0, 435 | 0, 381 | |
| Placed cells | | 26,804 | 26,849 | 27,150 | 27,142 | 27,133 (26,818 without spares) |
| Power on the workload at TT (mW) | | 41.2 | 49.6 | 41.3 | 49.6 | 41.2 |
| Own sign-off checks | all pass | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 12 of 12 |

No level is signed off. Every verdict is SIGNOFF OPEN on one check, the
gate-level loading run with `test_mode` high from reset, which fails on
the synthesized and the final netlist of every level through a fault of
the simulator (`runs/gatesim_test_mode.rst`). Its items stand in
`signoff/pending` with `tool:` reasons, and the own check
`test-mode-netlist` passes in their place. `signoff run --release` fails
on them. The release 1.3 runs tried the check again with sign-off 1.6d
on all five levels, and it failed the same way on each.

## Closed and open

Closed: the full RTL passes the testbench with both goals met; both grades
and both ECO layouts are routed, streamed and pass every other sign-off
check in func and shift modes at SS, TT and FF; the ECO netlists are
proved equal to the patched RTL, no start cell moved, and six planted
faults of the counter are caught by the bench. The frozen layouts rebuild
byte-identical to release 1.1 (`runs/release_1_2.rst`), and all four
released levels to release 1.2 (`runs/release_1_3.rst`). The hand-off views
of the four released levels are built by `make handoff` and read back by
`make handoff-read` (with `-1g2`, `-clip`, `-clip-1g2`), with the cell
views within 0.4 ps of the block.

The compact derivative closes within 7,500 um2 at 1.0 GHz with every
other sign-off check passed, its placed netlist proved equal to the
patched RTL, and 315 spare cells held to their places
(`runs/compact.rst`), and passes all twelve own checks, among them the
kit's design rule deck on every window that sign-off's draw leaves out.
Its bare row edges are kept for taps and fillers, which cured the gate
pitch fault (GATE.S.1) that its third layout showed above a macro's
keep-out. Its hand-off views are built by `make handoff-compact` and read
back by `make handoff-read-compact`.

Open, or resting on estimates (detail in `doc/verification.rst` and
`runs/`):

- the gate-level test-mode items above (tool)
- the bare row edges are kept for fillers in the derivative alone; the
  released levels have other cells on theirs, and the gate pitch rule on
  their whole layouts finds nothing, but a new placement of theirs could
  meet the same fault (`runs/compact.rst`)
- no limit holds the derivative's bands after routing (71 to 80%)
- the derivative's third layout read 10.2 ps of hold at FF on the sample
  inputs against the router's 14.1 ps, a step that is not explained; the
  fourth reads 13.4 ps, 13.2 ps at the sample port
- the SRAMs' typical-only views, so timing at SS and FF, power and drop
  through them are estimates, and the macros' power is the specification's
- the clock-enable mutants that survive sign-off's draw, which the RTL's
  assertions catch by hand (`make assertion-mutants`)
- design rule windows: the own window check covers the 15 over the SRAMs
  and every window that an ECO touched, and every window of the
  derivative that sign-off's draw leaves out; 59 windows of the 1.2 GHz
  grade were run by hand only (`runs/grade_1g2.rst`)
- the Liberty views carry no derate on their arcs, which the cell
  constraints add
- 26.6k to 27.2k placed cells against the requirements' estimate of
  about 50k
- the counter's wrap at 2^16 is reached only by the model tests

## Using the repository

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model and unit tests, the testbench with coverage and mutants
under the sign-off command, synthesis, placement, equivalence and the early
sign-off of both grades, the patched copy's model tests, bench and
synthesized equivalence, and the compact derivative's placement,
equivalence, early sign-off and floorplan check. It took 10 minutes 31 seconds
on a clean checkout of commit 10c40ec.

```
make signoff
```

rebuilds every level from a clean checkout, ECOs and the derivative
included, and signs them off one at a time with the own checks, the ECO
levels with their equivalence proof, hand-off read and abstract
comparison, and the derivative with its hand-off read and spare check. The
five levels took 3 hours 11 minutes in the release 1.3 run, beside the
`signoff run --release` runs of the earlier levels
(`runs/release_1_3.rst`). Any target takes a level
suffix: `make signoff-clip-1g2`, `make handoff-compact`. Every stage runs
again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, Python 3
with pytest, and KLayout's Python module. Synthesis, the router, the
simulator and the equivalence checker, with their versions and the steps
that each runs, are listed in `tools/README.rst`. OpenROAD draws the
layout pictures.

## Documents

- `doc/specification.rst`, `doc/interface.rst`: the design and what its
  ports and registers do
- `doc/design_review.rst`: review findings of the plan, the ECO plan and
  the derivative's plan
- `doc/model.rst`, `doc/verification.rst`, `doc/implementation.rst`
  (floorplan, flow, the grade, the ECO and the compact derivative)
- `doc/integration.rst`: for the chip team
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`)
  and a record of each run that decided something
