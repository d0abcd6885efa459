The compact derivative
======================

Runs ``compact_first``, ``compact_second``, ``compact_third`` and
``compact_fourth`` laid out ``hurley_ssbi_compact``, the function of ``hurley_ssbi_clip`` at 1.0 GHz in
a strip of at most 7,500 um2 with 21 groups of spare cells, on
2026-12-23, from the plan of commit 37efcdf on, with four threads for
each tool and eight for detailed routing. The first two stood in a die of
38.718 x 193.59 um (7,495.4 um2), the third and fourth in one of
38.664 x 193.32 um (7,474.5 um2). The
implementation guide, section The compact derivative, gives the plan, and
the design review its findings C1 to C9.

Result
------

The fourth layout, of commit 38d1be2, is the derivative's; the release
1.3 run rebuilt it byte-identical from a fresh clone
(``runs/release_1_3.rst``). Its whole sign-off, with ``--record``,
ended::

   pass setup/func/SS: 0.07598 ns (at least 0), u_transform_datapath/twiddle_lane[1].twiddle_real[3]$_DFF_P_/QN to u_transform_datapath/twiddle_lane[1].u_multiplier/real_by_real[27]$_DFF_P_/D
   pass hold/func/FF: 0.013354 ns (at least 0), u_squarer/intensity_delay[50]$_DFF_P_/QN to u_transform_datapath/scaled_imag[5]$_DFF_P_/SI
   pass drop/VDD: 1.0294 % (at most 3), 7.21 mV at u_working_memory/u_bank0/u_macro (4.72, 108.96)
   pass drop/VSS: 1.0273 % (at most 3), 7.19 mV at u_working_memory/u_bank3/u_macro (33.944, 137.04)
   SIGNOFF OPEN hurley_ssbi_compact (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF keeps 13.4 ps, on a scan input inside the core. The third
layout's binding path, ``sample_data`` into the ingress registers behind
their clock gate, read 10.2 ps in sign-off against the router's 14.1 ps;
the fourth layout's own port check (``handoff-read``) gives the
figures of that port kind. The step between the router and sign-off on
that path was not explained in the third layout, and was not looked at
again in the fourth.

The open item is the gate-level loading run with ``test_mode`` high from
reset, on the synthesized and the final netlist, with the symptom of the
other levels (``sample_ready still low 110 cycles after core_rst_n rose
in test mode``). In the fourth layout's run, as in the third's, the
simulator's generated code for both netlists assigns the term
``~core_rst_n & test_mode``
(``VdfgRegularize_h3c88b5b3_0_3``) only in its settle code
(``Vbench_hurley_ssbi_tb__0__Slow.cpp``), as in every other level
(``gatesim_test_mode.rst``), so both items stand in ``signoff/pending``
with the same reason, and ``own-test-mode-netlist`` passes in their
place. ``record`` compares nothing in a run with ``--record``, which
wrote the level's rows into ``signoff.csv``.

Plan against each stage
-----------------------

Utilization counts cells, taps and macros over the core, from the own
check ``utilization`` run on each stage's database. The floorplan's own
figure, 64.7%, counts the netlist alone, before taps and spares.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan
     - First layout
     - Second layout
     - Third layout
     - Fourth layout
   * - floorplan
     - 64.7% (netlist)
     - 65.9%
     - 65.9%
     - 66.1%
     - 66.1%
   * - placement
     - about 71%
     - 71.3%, setup +61.3 ps at SS
     - 71.3%, +67.2 ps
     - 71.5%, +80.4 ps
     - 71.5%, +71.2 ps
   * - clock tree
     - about 73% with its repair
     - 72.1%
     - 72.1%
     - 72.2%
     - 72.2%
   * - timing repair
     -
     - 74.3%
     - 74.4%
     - 74.1%
     - 74.5%
   * - global route
     - no overflow, -15 ps or better
     - no overflow, +56.8 ps; first routes 2,001 tracks over on 906 edges, tightest 93%
     - no overflow, +68.0 ps; 2,590 on 1,041, 92%
     - no overflow, +72.4 ps; 2,993 on 1,190, 92%
     - no overflow, +58.6 ps; 2,495 on 1,000 (tightest not read)
   * - detailed route and routed repair
     - about 74%
     - 74.3%, 0 violations, router +58.0 ps and +12.2 ps
     - 74.4%, 0 violations, +73.5 and +14.1 ps
     - 74.2%, 0 violations, +77.8 and +14.1 ps
     - 74.5%, 0 violations, +68.2 and +14.1 ps
   * - sign-off
     - setup 0 or more, hold 10 ps or more
     - +70.4 ps, +10.8 ps
     - +84.2 ps, +11.0 ps
     - +85.5 ps, +10.2 ps
     - +76.0 ps, +13.4 ps

The block reached 54.6%, 59.4%, 60.0% and 61.8% at the same four stages,
and its first routes overflowed 1,296 tracks on 556 edges, 86% at the
tightest. Every layout of the derivative routed without overflow after
two or three extra rounds of global routing. The tightest area lies where the
banks' centre channel meets the datapath (around 15 to 23 um across and
79 to 82 um up).

After placement every band but the banks stands at 71 to 73% in cells,
taps and spares, and after routing at 71 to 80% (third layout: south
74.2%, datapath 75.8%, banks 57.7%, canceller 71.0%, north 79.9%). The
block's bands stood at 58 to 62% after routing. As in the block, the
ingress and egress leave the south band, most of the decision FIFO for
the banks' centre channel.

The worst setup paths at placement and after routing are the twiddle
multipliers of the transform, the squarer's square and the equalizer
multiplier, all inside their units, and none of the 100 worst in
sign-off starts at a fan-out register (own check ``fanout-paths``). In the
first layout the worst port path, ``decision_ready`` into the egress
count, kept +72 ps at placement, and in the later ones no port path is
among the ten worst.

Failed runs, causes and fixes
-----------------------------

First layout. Its sign-off read 10.8 ps of hold at FF, on ``sample_data``
into the ingress registers behind their clock gate, against the router's
12.2 ps, and the bands after routing reached 80% in the north band of 23
rows, which holds the buffers of the 108 north pins. The review's finding
C2 asked for rows there. The second layout gives the north band 31 rows
from the banks band, whose columns keep four rows a macro for track
alignment instead of eight, and aims the routed hold repair at 14 ps. Its
placement then left one net of the scan enable's tree with 65 loads,
which stopped the clock tree stage against the limit of 64, so
placement's repair is bounded at a fanout of 64. Setup rose to +84.2 ps
and hold to 11.0 ps in sign-off. The north band still ends at 78.6%,
because the placer spreads the cells to an even density over the core.

Second layout. Its own window check, which ran the kit's deck on the 44
windows that sign-off's draw left out, failed on window 1,19 at the north
edge::

   window-drc: window 1,19: 1036 markers, 35 outside the stock rules ['ACTIVE.LUP.1', 'GATE.S.1']

Cut again with 10 um of layout around it, the window still held 33
GATE.S.1 markers, in three columns at x = 10.62, 10.95 and 16.78 um in the
core's top row, each where a half-site filler (``FILLERxp5``) abuts an
``AO32x1``. The same pair abuts 770 times in the other rows without a
marker. The core had 709 rows, so its top row stood unflipped, where the
block's 774 rows end on a flipped row. The third layout takes a die of
716 sites (38.664 x 193.32 um), whose core has 708 rows, and its top row
is flipped again. Sign-off's own draw never reached that window, so only
the own check saw the fault.

Third layout. Its own window check still fails, on window 1,18 below the
north band::

   window-drc: window 1,18: 1102 markers, 11 outside the stock rules ['GATE.S.1']
   window-drc FAIL: 11 markers in 1 rules outside the stock ones: GATE.S.1 (11)

The markers stand in one column at x = 10.24 um, y = 175.2 to 175.5 um,
in row 645, the first row above the keep-out of the table macro
``u_canceller/u_spectrum1/u_macro``, whose rows below are cut. The other
ten own checks and the spare check pass (11 of 12), the hand-off read
included.

Cause. The deck's GATE.S.1 takes the projected space between gates below
100 nm, leaves out the 34 nm of the regular pitch, and reports the rest.
Row 645 holds a ``BUFx2``, a half-site filler and an ``INVx3`` there, each
with its gate, so the gates stand at the regular pitch. But the cells'
gates end up to 1.5 nm apart from one master to another: read from the
kit's layouts, the filler's gate runs from -5 to 275 nm in its own frame,
and the ``BUFx2``'s and ``INVx3``'s to 275.5 nm. Where rows abut, the gates
of two rows merge and the ends are hidden. Row 645 is flipped, so the
cells' upper ends face its lower side, where no row continues over the
macro's keep-out. There the filler's shorter gate does not shield the
two longer ones from each other, and the deck reads the 88 nm between
them. The rule alone, run on the whole GDS (gates and fins only, 49 s),
found this one column and nothing else in the derivative, and nothing in
any of the four released levels. The second layout's top-row fault was the
same effect at the core's top edge.

Fix. Each row side that no other row abuts (the core's top and bottom, and
the rows cut around the macros: 10 edges, 175.8 um of rows) gets hard
placement blockages one row high, between the taps and end caps that stand
there, from the floorplan on; the final stage takes them off before the
fill, so that only taps and fillers, whose gates all end alike, stand on a
bare edge (setting ``edge_fill_rows``, used by the derivative alone). A
first try that left those rows empty bared the next rows' gate ends
instead, and the rule found 121 markers over 13 columns; with the rows
filled it finds none. The floorplan check ``edge-rows`` holds the rule:
no cell but a tap or a filler on a bare edge.

Fourth layout. The same floorplan with the bare edges kept for taps and
fillers, which take 0.3 points of utilization from the cells. Sign-off
reads +76.0 ps of setup at SS and +13.4 ps of hold at FF. ``make
own-checks-compact`` passed 12 of 12 in 25 minutes::

   window-drc PASS: 44 windows outside sign-off's draw, no marker beyond the 15 stock rules
   read-handoff PASS: 10 sessions, 10 warnings, no error
   utilization PASS: 74.53% of the core in cells, taps and macros (64.86% at the floorplan)
   fanout-paths PASS: none of the 100 worst setup paths (down to 105.9 ps) starts at one of the 297 fan-out registers
   own-checks: 12 passed, 0 failed

The other eight: scan-shift (8 chains, 4,307 flops), reset-unknown,
test-mode-netlist, slvt-share (0%), loop-latency (10 cycles), pin-sides,
scan-out-slack (+307.9 ps) and spare-cells (18.8 um reach). The hand-off
read gives the sample port's hold at FF as 13.2 ps, the view and the
block alike, where the third layout read 11.0 ps.

The hand-off read of the second layout failed on one figure: the shift
view at SS reads the input setup of ``sample_valid`` 7.5 ps below the
block's own timing (4,584.9 against 4,592.4 ps). The view's setup arc for
that pin is 192.0 ps in shift mode and 184.5 ps in the functional view,
which equals the block's path into ``u_sample_ingress/count[1]``. Every
other arc of the shift view equals the functional view's. The block's
timing gives the same path with the case analysis of the shift mode
removed, and the clock gate's enable keeps 4,727 ps, so neither explains
the step. The view is pessimistic there, by 7.5 ps at 4,585 ps of slack
in the 100 MHz shift mode. The third layout's views read every figure
within 0.9 ps of the block, so no row stands for it.

Rebuilt later, the second layout's shift views were read port by port
(the hand-off read of release 1.4 compares every port). The per-port read
fails on them, at -7.5 ps (shift SS) and -4.3 ps (shift FF) on
``sample_valid`` alone. Both constraint tables of that arc are offset by
a constant 7.55 ps at every slew point, and the offset comes from one
endpoint, ``u_sample_ingress/count[1]``: with that endpoint's D check
disabled, the arc equals the functional view's. It follows ``scan_en``
held at 1 on that flop's SE. Writing the view again with SE at 0 on that
one pin removes it, while ``test_mode`` and ``core_rst_n`` have no
effect. The view session's own timer reads the path alike in both modes,
so the offset is added by the timing model writer under that case
analysis. Why it is added there was not found. The third and fourth
layouts have the same endpoint and path shape and read 0.0 ps.

The router's hold step on the sample inputs
-------------------------------------------

The third layout's routed repair stage read 14.3 ps of hold at FF on its
worst sample input (``sample_data[6]`` into
``u_sample_ingress/entry[0][6]``), and sign-off read 10.2 ps on the same
path. The stage's own figure of 14.1 ps is the worst hold of the whole
design, where the repair stopped. Both timers read the same constraint
files, with 8 ps of hold uncertainty, derates of 0.95 and 1.05 on cells
and nets, a minimum input delay of 0 from the reference register's clock
pin, the BUFx4 driver and propagated clocks. They differ in the register
that the port budgets count from, and in the parasitics.

.. list-table:: Worst sample input of the third layout at FF (ps)
   :header-rows: 1

   * - Figure
     - Router, routed repair stage
     - Sign-off
   * - Libraries in the session
     - SS and FF scenes
     - FF alone
   * - Parasitics
     - the flow's extraction
     - its own
   * - Reference register
     - ``u_transform_datapath/scaled_imag[51]``
     - ``u_squarer/result[43]``
   * - Its early clock latency, where the input launches
     - 109.27
     - 108.26
   * - Port to D
     - 46.58
     - 45.56
   * - Data arrival
     - 155.84
     - 153.82
   * - Capture clock latency
     - 128.28
     - 130.46
   * - Uncertainty, library hold
     - 8.0, 5.28
     - 8.0, 5.13
   * - Required time
     - 141.56
     - 143.59
   * - Slack
     - 14.28
     - 10.23

Every back-end stage reads the constraints, and with them picks each
clock's reference register, before it reads any parasitics. The stage
picks with the SS and FF scenes loaded, on clock nets that carry only
their pin loads. The mean FF arrival of the core_clk registers is 75.9 ps
there, and 115.5 ps once the SPEF is read. The register that the stage
picks, ``scaled_imag[51]``, stands 2.6 ps after the FF mean on the
extracted wires, so every sample input launches its hold check about
2.4 ps late. Sign-off picks its register at FF alone after reading its
own SPEF. The rest of the step is the extraction: net resistance agrees
within 1%, but sign-off's extractor gives some nets more capacitance and
others less (21.1 against 19.6 fF of wire on the core_clk trunk), so the
capture clock at the ingress registers arrives 2.2 ps later and the data
1.0 ps sooner.

One factor was changed at a time in the router's own timer:

.. list-table:: Hold at FF of the worst sample input (ps)
   :header-rows: 1

   * - Session
     - Third layout, ``sample_data[6]``
     - Fourth layout, ``sample_data[17]``
   * - Routed repair stage as built (SS and FF, constraints before the SPEF, the flow's SPEF)
     - 14.28
     - 14.66
   * - SS and FF, constraints read again after the SPEF
     - 12.44
     - 15.66
   * - FF alone, constraints after the flow's SPEF
     - 11.90
     - 14.33
   * - FF alone, constraints after sign-off's SPEF
     - 10.26
     - 13.65
   * - Sign-off
     - 10.23
     - 13.70

The third layout's 4.05 ps are 2.38 ps of reference register, 1.64 ps of
extraction and 0.03 ps between the two timers. The fourth layout shows
the same mechanism. Its register (``result[64]``) stands only 0.4 ps after
the FF mean, so the step is 0.96 ps. Sign-off's 13.4 ps on the fourth
layout is a scan path inside the core (``intensity_delay[50]`` to
``scaled_imag[5]/SI``), which the router reads at 14.4 ps, and all of
that step is extraction.

At endpoints below 16 ps, sign-off's extraction reads hold up to 2.1 ps
below the flow's. A port path adds the error of a register picked without
wires: on the third layout, the registers within 0.5 ps of the unwired
mean lie from 2.1 ps before to 4.8 ps after the FF mean once wired. A
change that relies on the router's hold figures must keep 2 ps for
extraction on every path and 5 ps more on port paths, or time the ports
as sign-off does, with the FF libraries alone and the SPEF read before
the constraints, which read within 1.7 ps of sign-off on both layouts.
The flow was not changed: reading parasitics before the constraints in
every back-end stage would change the released layouts. TT, and the same
pick's effect on port setup at SS, were not checked.

Checks seen to fail
-------------------

- The spare-cell check failed on the first trial's places, with the
  farthest cell 25.0 um from a group, and again at 20.4 um, until the
  places were set by band (18.9 um). On a copy of the final database with
  one spare moved by a site and one spare's input taken off its tie, it
  failed with ``spare_05_03 moved or changed``, ``spare_09_06 not fixed
  and untouchable`` and ``spare_09_06/A not tied``.
- The flow's constraint check stopped with ``1 endpoints are
  unconstrained`` when a spare flop's D was put on ``sample_valid``.
- The equivalence proof of the placed netlist failed (not equivalent)
  when a spare XOR's output was put on an input of a register-bank gate.
- The own window check failed on a missing sign-off drc folder.
- The floorplan check ``edge-rows`` failed on the third layout's placed
  database: ``10 bare row edges, 175.8 um, 153 other cells on them``.
- The sign-off wait of ``make signoff-full`` never ended when the sign-off
  command was given on make's command line, since it matched its own make;
  it now skips make processes.

Before and after
----------------

``hurley_ssbi_clip`` is the 1.0 GHz block's ECO layout of release 1.2,
with the same function; its figures are those of that release's run. The
derivative's are the fourth layout's, from its whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hurley_ssbi_clip``
     - ``hurley_ssbi_compact``
   * - die (um)
     - 42.228 x 211.14, 8,916.0 um2
     - 38.664 x 193.32, 7,474.5 um2
   * - core (um2)
     - 8,599.1
     - 7,184.6
   * - utilization at the floorplan, placement, clock tree, routing
     - 54.6, 59.4, 60.0, 62.2%
     - 66.1, 71.5, 72.2, 74.5%
   * - wire length M2 to M7 (um)
     - 25,122, 46,820, 24,238, 34,122, 7,124, 18,320
     - 22,315, 41,898, 21,340, 29,016, 5,347, 13,444
   * - wire length in all, vias
     - 155,746 um, 261,211
     - 133,360 um, 258,099
   * - setup at SS, hold at FF (ps)
     - +74.2, +12.1
     - +76.0, +13.4
   * - static drop, VDD and VSS
     - 1.09% and 0.98%
     - 1.03% and 1.03%
   * - power on the workload at TT (mW)
     - 41.3
     - 41.2
   * - placed cells, without the spares
     - 27,150
     - 27,133, 26,818
   * - SLVT share
     - 0%
     - 0%
   * - spare cells
     - none
     - 315 in 21 groups, 40.1 um2
   * - clock skew, port skew (ps)
     - 17.8, 8.4
     - 19.3, 8.6

Released levels
---------------

The derivative changed shared scripts (floorplan, placement, set-up and
checks), each new branch taken only where a level's settings ask for it.
Rebuilt with the scripts of commit 11c58ee, and again with those of
commit 38d1be2 (the bare row edges), the four released levels came
out byte-identical to the release 1.2 run (SHA-256, first 16 digits; the
GDS without its write times):

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.v``
     - ``final_physical.v``
     - ``final.gds``
   * - ``hurley_ssbi``
     - dd584c7d09415d77
     - ba29576ca59e3b8d
     - ac8a09ae8ae014d8
     - 21f58952c37eeafd
   * - ``hurley_ssbi_1g2``
     - 803eb204ab284327
     - 45fd4d0f215a74e6
     - a21bc4160bc4b9ec
     - ceb77f58eaa2cf89
   * - ``hurley_ssbi_clip``
     - 120b2d01bd0c75f1
     - 08e63737c864dadc
     - fce907018da09317
     - 930b181289f02797
   * - ``hurley_ssbi_1g2_clip``
     - e35b3736ab1065fc
     - ccef20653ea12736
     - d6a37a5970e1a39d
     - f38c8438c1f361c0

Their sign-off was not run again this time, so their sign-off figures
rest on the byte-identical layouts.

Unchecked
---------

- The bare row edges are kept for fillers in the derivative alone. The
  four released levels have such edges too, with other cells on them; the
  gate pitch rule on their whole GDS finds nothing, but a new placement
  of theirs could meet the fault.
- Other rules with the same kind of projected check on bare gate ends
  were not searched for.
- No limit holds the bands after routing.
- The decision FIFO's place in the banks' channel was read from the
  placement, not changed.
- The second layout's shift-view step on ``sample_valid`` is traced to the
  timing model writer under ``scan_en`` at 1 on one endpoint's SE pin, but
  why the writer adds it there was not found.
- The six planted faults of the counter run at level ``hurley_ssbi_clip``
  on the same sources and bench; the derivative's configuration does not
  list them.
