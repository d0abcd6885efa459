# hurley-ssbi engine

The hurley-ssbi engine is an iterative receive engine for DMT symbols over
a directly detected optical link. It removes signal-signal beat
interference by repeated transforms, slicing and cancellation, at one
symbol every 832 core_clk cycles or better, and hands the decided labels
to the fabric. It is a flat ASAP7 hard macro of 42.228 x 211.14 um with
eight SRAM macros, an AHB-Lite register port on fab_clk and eight scan
chains. A compact derivative carries the same function in a strip of
38.664 x 193.32 um, with spare cells, and a metal-only ECO of it makes its
clipped-symbol count saturate and clear on write.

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
| `hurley_ssbi_compact_sat` | the derivative with CLIPPED_SYMBOLS holding at 65,535 and cleared by a write, made from eight of its spare cells in V1, M2, V2 and M3 alone |

Each level has its configuration in `signoff/`. The ECO levels build from
a patched copy of the frozen sources (`eco/clip_count/`, and for the
saturating count `eco/clip_saturate/` on top of it), and their abstracts
equal their grades' in outline, pins and blockages.

## Targets and results

The figures of all six levels come from the release 1.4 run
`release_1_4`, one uninterrupted `make signoff` of a fresh clone of
commit 87054a8 and the six `signoff run --release` runs, as
`runs/release_1_4.rst` records. Tag `v1.4` stands on the commit that adds
the record; the commits between change documents and records, and in the
sign-off configuration only the reason text of one crossing. The five
levels of release 1.3 rebuilt byte-identical to it, and
`hurley_ssbi_compact_sat` to its sign-off run `eco_saturate_second`
(`runs/eco_clip_saturate.rst`), with every figure below equal but that
level's control mutants.

| Target | Limit | `hurley_ssbi` | `hurley_ssbi_1g2` | `hurley_ssbi_clip` | `hurley_ssbi_1g2_clip` | `hurley_ssbi_compact` | `hurley_ssbi_compact_sat` |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN, 28 passed | OPEN, 28 passed | OPEN, 30 passed | OPEN, 29 passed | OPEN, 28 passed | OPEN, 30 passed |
| Symbol interval and latency (cycles) | 832 and 1,400 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 | 829 and 1,064 |
| Setup, func SS (ps) | at least 0 | +81.0 | +27.5 | +74.2 | +7.5 | +76.0 | +76.0 |
| Hold, FF (ps) | at least 10 | +12.1 | +12.4 | +12.1 | +12.35 | +13.4 | +13.4 |
| Static drop, VDD and VSS (%) | at most 3 | 1.09 and 0.98 | 1.30 and 1.18 | 1.09 and 0.98 | 1.30 and 1.18 | 1.03 and 1.03 | 1.03 and 1.03 |
| SLVT share (%) | at most 28 | 0 | 3.1 | 0 | 3.2 | 0 | 0 |
| Coverage, lines and branches (%) | at least 90 | 100 and 100 | 100 and 100 | 100 and 100 | 100 and 100 | 100 and 100 | 100 and 100 |
| Mutants, all and control (%) | 85 and 70 | 93.3 and 85.0 | 93.3 and 85.0 | 93.3 and 90.0 | 93.3 and 90.0 | 93.3 and 90.0 | 93.3 and 85.0 |
| Die (um2) | at most 8,917; derivative 7,500 | 8,916 | 8,916 | 8,916 | 8,916 | 7,474.5 | 7,474.5 |
| Cells moved, cells added | 0, at most 940; saturating count 0, 0 | | | 0, 435 | 0, 381 | | 0, 0 (8 spares used) |
| Placed cells | | 26,804 | 26,849 | 27,150 | 27,142 | 27,133 (26,818 without spares) | 27,133 |
| Power on the workload at TT (mW) | | 41.2 | 49.6 | 41.3 | 49.6 | 41.2 | 41.2 |
| Own sign-off checks | all pass | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 12 of 12 | 14 of 14 |

No level is signed off. Every verdict is SIGNOFF OPEN on one check, the
gate-level loading run with `test_mode` high from reset, which fails on
the synthesized and the final netlist of every level through a fault of
the simulator (`runs/gatesim_test_mode.rst`). Its items stand in
`signoff/pending` with `tool:` reasons, and the own check
`test-mode-netlist` passes in their place. `signoff run --release` fails
on them. The release 1.4 runs tried the check again with sign-off 1.6d
on all six levels, and it failed the same way on each, as it did again
when run alone on the release 1.4 builds of all six levels on 2026-12-25
(`runs/gatesim_test_mode.rst`).

## Closed and open

Closed: the full RTL passes the testbench with both goals met; both grades
and both ECO layouts are routed, streamed and pass every other sign-off
check in func and shift modes at SS, TT and FF; the ECO netlists are
proved equal to the patched RTL, no start cell moved, and six planted
faults of the counter are caught by the bench. The frozen layouts rebuild
byte-identical to release 1.1 (`runs/release_1_2.rst`), all four
released levels to release 1.2 (`runs/release_1_3.rst`), and all six
levels to the runs that their figures came from (`runs/release_1_4.rst`). The hand-off views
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

The saturating count (`hurley_ssbi_compact_sat`) is made in metal from
eight spare cells of the derivative, with no cell added, moved or resized,
the clock tree and scan chains unchanged, and only V1, M2, V2 and M3
differing from release 1.3's GDS (`masks.txt` in its hand-off, from
`flow/mask_diff.py`). Its layout is proved equal to the patched RTL, its
bench hits the edge where a clear meets a counted symbol, a unit test and
a long bench run reach 65,535, and sign-off's faults check catches its 14
planted faults (`runs/eco_clip_saturate.rst`).

Open, or resting on estimates (detail in `doc/verification.rst` and
`runs/`):

- the gate-level test-mode items above (tool)
- the bare row edges are kept for fillers in the derivative alone; the
  released levels have other cells on theirs, and the gate pitch rule on
  their whole layouts finds nothing, but a new placement of theirs could
  meet the same fault (`runs/compact.rst`)
- no limit holds the derivative's bands after routing (71 to 80%)
- the router's hold on port paths counts from a reference register picked
  before any parasitics are read, 2.4 ps late on the derivative's third
  layout, and its extraction reads up to 2.1 ps more hold than sign-off's;
  the flow was not changed (`runs/compact.rst`)
- the control mutants of `hurley_ssbi_compact_sat` read 85% in release
  1.4 and in both attempts before it, and 90% in `eco_saturate_second`,
  as one mutant's proof settles or not (bar 70%;
  `runs/release_1_4.rst`)
- two comments in the locked sources give an old count of the reset
  synchronizers: the RTL's note on `u_port_reset_sync` places it beside
  the south ports, where the floorplan files it in the north band, and
  the common constraints' note on `core_rst_n` names two synchronizers;
  the specification names all three
- the saturating count's old wiring is trimmed on M2 and M3 alone, which
  leaves 35 dead ends above them; sign-off's frozen check can't hold M1,
  because it counts each new VIA12 as M1 wiring, so the mask report holds
  it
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
- the counter's wrap at 2^16 is reached only by the model tests at the
  levels that wrap; at `hurley_ssbi_compact_sat` the hold at 65,535 is
  reached by the register bank's unit test and the bench's long run, both
  on the RTL, and 18 of 46 hand mutants of the new lines pass the
  bench's runs, so sign-off's draw would keep them as survivors

## Using the repository

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model and unit tests, the testbench with coverage and mutants
under the sign-off command, synthesis, placement, equivalence and the early
sign-off of both grades, the patched copy's model tests, bench and
synthesized equivalence, the compact derivative's placement,
equivalence, early sign-off and floorplan check, and the saturating
count's model tests, unit test, bench and synthesized equivalence. It ran
24 steps in 11 minutes 27 seconds on a clean checkout of commit f3c941b,
beside a sign-off run.

```
make signoff
```

rebuilds every level from a clean checkout, ECOs and the derivative
included, and signs them off one at a time with the own checks, the ECO
levels with their equivalence proof, hand-off read and abstract
comparison, the derivative with its hand-off read and spare check, and
the saturating count with its mask report and long run as well. In
release 1.4, with nothing beside it, it took 3 hours 53 minutes
(`runs/release_1_4.rst`). Any target takes a level suffix: `make signoff-clip-1g2`,
`make handoff-compact`, `make signoff-sat-compact`. Every stage runs again
only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, Python 3
with pytest, and KLayout's Python module. Synthesis, the router, the
simulator and the equivalence checker, with their versions and the steps
that each runs, are listed in `tools/README.rst`. OpenROAD draws the
layout pictures.

## Documents

- `doc/specification.rst`, `doc/interface.rst`: the design and what its
  ports and registers do
- `doc/design_review.rst`: review findings of the plan, the ECO plan, the
  derivative's plan and the saturating count's plan
- `doc/model.rst`, `doc/verification.rst`, `doc/implementation.rst`
  (floorplan, flow, the grade, the ECO, the compact derivative and its
  saturating count)
- `doc/integration.rst`: for the chip team
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`)
  and a record of each run that decided something
