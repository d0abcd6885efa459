hurley-ssbi implementation guide
================================

The engine is laid out as a strip five times taller than it is wide. Copies
of it abut on the east and west long edges, so those edges carry no pins.
Samples enter and decisions leave on the south edge, which faces the lane
spine, and the AHB-Lite port, the clocks, the resets and the scan ports lie
on the north edge. Between them the strip is cut into five bands that follow
the data flow: the ingress and egress at the south, the transform datapath,
the working banks with their crossbars, the canceller with its tables, and
the register interface at the north.

The flow through placement is a set of scripts in ``flow/`` that the router
runs as plain OpenROAD Tcl. The commands that start the router stand in
``tools/tools.mk``. You build the placed design with ``make place``, and you
hold it to its targets with ``make floorplan-check``.

Outline
-------

The outline follows from the area of the synthesized netlist at the
floorplan, cells and macros over the core area. The die keeps a height of
exactly five times its width, and the core sits 0.54 um inside the long
edges and 1.08 um inside the short ones, which leaves four rows for the
pin escapes. The 1.0 GHz block's outline was frozen at RTL freeze, from
the netlist of that commit at 54%. The compact derivative's outline is
derived in its own section below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 1.0 GHz block
     - Compact derivative
   * - standard cells at the floorplan
     - 3,357.2 um2
     - 3,372.7 um2
   * - macros, four ``fakeregfile_64x64`` and four ``fakeram7_64x28``
     - 1,287.4 um2
     - 1,287.4 um2
   * - core, sites by rows
     - 762 by 774, 41.148 x 208.98 um
     - 696 by 708, 37.584 x 191.16 um
   * - core area
     - 8,599.1 um2
     - 7,184.6 um2
   * - die
     - 42.228 x 211.14 um, 8,916.0 um2
     - 38.664 x 193.32 um, 7,474.5 um2
   * - utilization at the floorplan
     - 54.0%
     - 64.9%

With the core width w, the core area is w (5 (w + 1.08) - 2.16). Without
a frozen width, the floorplan script solves this for the area that the
utilization setting asks, rounds w to whole sites and the core height down
to whole rows. ``frozen_die_width`` in the settings fixes the width
instead, as both levels do.

Bands
-----

Each band is as tall as its cells need at 55% density, plus the area of its
macros with their keep-outs and hold-buffer strips. The banks band is set
by its macro columns instead: two 28 um banks, a 0.54 um halo above and
below, and up to eight rows for each macro to bring its pins onto the M4
tracks. The height that is left is shared among the other bands in
proportion to their need, so every band ends up at about 52% before scan
and repair.

.. list-table::
   :header-rows: 1

   * - Band
     - Units
     - Cells (um2)
     - Macros (um2)
     - From (um)
     - To (um)
     - Density
   * - south
     - ``u_sample_ingress``, ``u_decision_egress`` and their clock gates
     - 354.3
     - 0
     - 1.08
     - 17.28
     - 53.1%
   * - datapath
     - ``u_transform_datapath``, ``u_squarer`` and their clock gates
     - 1,980.3
     - 0
     - 17.28
     - 108.54
     - 52.7%
   * - banks
     - ``u_working_memory``, ``u_bank_addressing``, ``u_pass_scheduler``
     - 407.4
     - 1,408.1
     - 108.54
     - 169.83
     - 36.6%
   * - canceller
     - ``u_canceller`` and its clock gate
     - 478.3
     - 465.2
     - 169.83
     - 203.58
     - 51.8%
   * - north
     - ``u_ahb_slave``, ``u_cdc_handshake``, ``u_register_bank``,
       ``u_reset_control``, ``u_port_reset_sync``
     - 136.0
     - 0
     - 203.58
     - 210.06
     - 51.0%

The figures are those of the frozen netlist's floorplan (``bands.txt``).

Synthesis names flops after their unit but leaves most gates anonymous. The
floorplan script therefore gives each unnamed gate the unit of the nearest
named cell that it drives, and sums the area of each band from that. The
band table in ``flow/settings/floorplan.tcl`` lists the units by the first
part of their instance name. A unit that no band names is reported and
spread with the glue logic.

The bands guide the floorplan and are not fenced. The placer keeps 80% to
84% of the cell area of the datapath, banks and canceller units inside
their bands (``make layout-report``). The ingress and egress leave the
south band altogether, the decision FIFO for the banks' centre channel
beside the canceller that writes it. The register interface keeps 30% in
its band and spreads into the canceller band, because the control
registers fan out along the whole strip and the north band is only 24
rows tall. Fencing the south and north units was tried on two
netlists, and it made no port path faster, as the run records in ``runs/``
show.

Macros
------

The macros are found by their master, which the LEF marks as a block, and
given a place by the pattern of their instance name. Each stands flush with
the core edge. Both masters have every signal pin on their west edge, so
the west column is mirrored (MY) and the east column stays R0, and all pins
face the centre channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Band
     - Edge
     - Orientation
   * - ``u_bank0``, ``u_bank1`` (south to north)
     - banks
     - west
     - MY
   * - ``u_bank2``, ``u_bank3``
     - banks
     - east
     - R0
   * - ``u_spectrum0``, ``u_spectrum1``
     - canceller
     - west
     - MY
   * - ``u_equalizer``, ``u_channel``
     - canceller
     - east
     - R0

Each column is centred in its band, and each macro moves up by whole rows
until its M4 pins lie on the M4 tracks. Rows are cut 1.08 um from the pin
edge and 0.54 um above and below each macro.

In front of the pins a soft blockage keeps global placement free for the
hold buffers that the macro inputs need after the clock tree, about five
buffers an input. Its width is the buffer area of the inputs at 60% over
the pin edge:

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs
     - Pin edge
     - Strip width
   * - ``fakeregfile_64x64``
     - 142
     - 28 um
     - 142 x 5 x 0.0729 / (28 x 0.6) = 3.08, so 3.132 um
   * - ``fakeram7_64x28``
     - 36
     - 6 um
     - 36 x 5 x 0.0729 / (6 x 0.6) = 3.65, so 3.672 um

Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row piece and
at most 25 um apart inside longer ones, so no cell lies more than about
20 um from a tap in its own row, within the kit's 30 um. The short rows
beside the macros get their own end taps.

Pins
----

``flow/pin_order.txt`` gives the order of the pins on both short edges from
west to east, and the hand-off uses the same file. The floorplan script
spreads the pins of each edge evenly across the core width, on M5 tracks,
and stops if the file misses a port or names one twice.

On the south edge the sample port comes first, sample 0 at the west, and
the decision port follows. On the north edge the AHB-Lite write data and
address run from the west, the clocks and resets stand near the centre, and
the read data runs to the east. The scan ports of chain i stand above the
column that chain i covers (see Scan), so each chain starts and ends close
to its pins.

Power grid
----------

The grid is fed at its M9 straps, which are the block's supply pins and run
the height of the strip. Two pairs stand at a pitch of half the die width,
so abutting strips continue the same M9 grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS gap (um)
     - Pitch (um)
   * - M1, M2
     - followpin rails
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.40
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.40
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.80
   * - M8
     - horizontal
     - 1.600
     - 1.000
     - 5.40
   * - M9 (pins)
     - vertical
     - 1.600
     - 1.000
     - 21.114 (half the die width)
   * - M5 over the macros
     - vertical
     - 0.120
     - 0.420
     - 2.16
   * - M6 over the macros
     - horizontal
     - 0.288
     - 0.252
     - 2.16

The core's M5 straps cross the macros and reach their M4 supply bars. Over
each macro a grid of its own adds M5 and M6 straps at 2.16 um, which feed
every bar of a bank from three or four points and join the core's M7
straps. Signals keep about two thirds of the M5 and M6 tracks over the
macros. V6 cuts
stand 0.078 um apart, because the DRC deck wants 45 nm between them, and V8
cuts 0.114 um apart. The gap between M8 and M9 straps of 1 um is the
spacing that wires of their width and length need.

Sign-off reads the drop at the power of its workload. Each bank draws
about 6.8 mW there and each 64x28 table 1.4 mW, because sign-off adds the
specification's macro power (1.2 mW a bank, 0.6 mW a table) to the power
that the macros' Liberty views give at the workload's activity. Together
the macros draw 32.7 mW of the block's 41.2 mW. With the first grid, which
had one M5 strap of each net across a bank and M8 at 10.8 um, sign-off
read 15.0 mV (2.14%) on VDD at bank 1 and 2.11% on VSS, in run
``signoff_clean_freeze``. A bank's 9.7 mA then came down one M7 strap and
one or two M5 straps, through single V4 cuts into its bars.

This guide first gave 0.4% by hand and 0.94% from the router's analysis.
Both took the specification's macro powers alone, and the router's
analysis took the power of the placed design at SS, 22.8 mW. The macro
power makes most of the gap. The routed layout's grid, solved with
sign-off's power for every instance and the kit's sheet resistances, gives
2.05% on VDD, and 0.83% with the specification's macro powers put back.
The rest is the cells' power, placed at SS in the router's analysis and
simulated at TT in sign-off's. Both analyses feed the grid at the M9 pins.
The resistance that the flow gives M8 and M9 (the extraction rules'
8.4 ohm/um at minimum width, 0.34 ohm a square against sign-off's 0.40)
lowers the result by 0.04 points.

The macro straps and the halved M8 pitch bring the drop to 7.6 mV (1.09%)
on VDD at bank 1 and 6.9 mV (0.98%) on VSS at bank 2, in run
``closure_hold_drop``. The limit is 3%, which the block shares with the
chip's M8 and M9 grid above it. The power rests on the macros' typical
views and the specification's macro powers, so these figures are
estimates. ``make layout-report`` gives the router's estimate at
placement with the same macro powers.

Signals route on M2 to M7, the clock on M4 to M7. M8 and M9 carry supply
only.

Scan
----

After the grid, every ``DFFHQN`` flop is replaced by the ``SDFH`` scan flop
of the same drive, with its name, nets and place kept and SE on
``scan_en``. The scan flops have only a QN output, so the chains invert at
every stage. The flops of the reset synchronizers are
``DFFASRHQN`` cells with an asynchronous reset and no scan twin in the kit,
so they stay plain. ``test_mode`` bypasses them.

After global placement the flops are stitched by location into eight
chains. The clock that reaches a flop's clock pin sets its domain: chains 0
to 6 hold the core_clk flops and chain 7 the fab_clk flops. The core_clk
flops are cut into seven columns of equal count from west to east. Each
chain runs down the west half of its column from the north and back up the
east half, so it starts and ends near the north edge. A flop that captures
a signal from the other clock, which is a synchronizer's first stage, is
moved off the end of its chain. The tie that the RTL drives onto each
``scan_out`` is removed, and the last flop's output drives the port.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - core_clk
     - 597 or 598
   * - 7
     - fab_clk
     - 86

Placement
---------

Global placement is driven by timing and routability, with one site of
padding on each side of a cell and a target density of 0.70, just above
what the padded cells fill. After stitching, an incremental global
placement takes the chains into account. Design repair then fixes slew,
capacitance and fanout, which also builds the buffer tree of ``scan_en``,
and detailed placement legalizes. SLVT cells, scan flops and clock gates
are kept out of placement, so that SLVT stays for timing repair after the
clock tree. Timing at this point uses ideal clocks at the slow corner
(``ss``, 0.63 V, 100 C) with the functional constraints.

Clock tree
----------

The clock tree stage first puts a buffer on every port that switches, so
that the integrating level sees one cell behind each pin. Placement leaves
the ports bare, and ``buffer_ports`` leaves out ``scan_en`` and
``test_mode``, which case analysis holds, so those two get a buffer of
their own. Constant outputs and unread inputs get none.

Both clocks get a tree of LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``,
with a ``BUFx12`` at the root), so that the tree's delay moves with the
registers' over the corners. Clock wires are estimated with the resistance
and capacitance of M5, where the trunk runs, because the platform's clock
figure of 51 ohm/um is close to M2's and overstates the delay. Clock nets
route on M4 to M7.

The skew is bounded at 25 ps. Sign-off holds every register on a port path
to within 30 ps of the mean clock arrival, and a spread of 25 ps keeps each
register within 12.5 ps of it, which leaves the rest for the route and the
corners. Without a bound the tree builder spends skew on data paths. The
router's option for the bound stands in ``tools/hooks/clock_tree.tcl``.

The trunk nets, those that reach no register, get the rule
``clock_trunk`` with twice the spacing at the least width. A wider clock
wire would not keep its rule, because the width tables of M2 to M7 make the
router taper it.

The SRAM clock pins are taken off their nets before the tree is built, or
the tree builder would give the macros a tree of their own, clocked well
before the flops. Afterwards each macro hangs on the branch above the
nearest leaf buffer of the tree that its net now heads: the four banks on
the free-running core_clk tree, and the four 64x28 tables on the tree
behind the canceller's clock gate. Each macro gets a ``BUFx12`` of its own
at that level, because a bank's two clock pins load a buffer with 50 fF, as
much as a hundred flops do. The macros then see as many levels as the
flops.

Every clock must reach its registers through a tree. A clock whose port
still drives registers straight after the tree builder, as a clock of a few
registers can, gets a ``BUFx4`` by ``insert_buffer -net``. Both clocks here
got trees from the builder. The stage also stops unless ``scan_en`` reaches
its scan enables through a buffer tree with no net driving more than 64
loads. Placement's repair builds that tree.

Finally the stage sets ``::clock_tree_built`` and reads the constraints
again, so that the port budgets count from the mean clock arrival at the
registers from then on.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Tree buffers
     - Latency (ps)
     - Skew (ps)
   * - core_clk
     - 4,206
     - 238, and 8 for the macros
     - 214.4 to 221.6
     - 7.3
   * - fab_clk
     - 88
     - 7
     - 68.3 to 69.3
     - 1.0

The figures are the tree builder's, at SS with placement parasitics. With
the 5% derates of the constraints the timer puts the core_clk flops between
225 and 240 ps and the macro pins between 236 and 256 ps.

Timing repair
-------------

Timing is repaired at two corners in one session: setup at SS (0.63 V,
100 C) and hold at FF (0.77 V, 0 C), with hold checked at SS too. The
macros have only a typical view, which serves both corners with the 10%
derate of the constraints. Once both corners are loaded, every stage reads
the constraints again, so that the port budgets count from a register that
stands near the mean clock arrival at both corners. Sign-off picks that
register for each corner, and with the slow corner alone the flow read the
hold of the sample inputs at FF 4 ps better than sign-off did.

The repair fixes slew, capacitance and fanout first, then setup with LVT
cells alone. SLVT cells come in only where LVT falls short, in a second
pass, and the stage stops if they pass 28% of the cells. On this netlist
LVT met setup with 59 ps to spare, so the design holds no SLVT cell.

Hold is repaired with LVT buffers to a margin of 15 ps. Most of the 2,026
hold buffers serve the SRAM inputs, which need 50 ps of hold, and they take
the strips that the floorplan left in front of the macro pins. A last round
of slew repair sizes up any hold buffer that drives a wide macro net too
slowly at the slow corner, and hold is repaired again after it.

The setup margin of 10 ps and the hold margin of 15 ps cover the step from
placement estimates to extracted wires. On this design setup gained 8 ps
over that step, and hold at FF lost up to 13 ps on the sample inputs, whose
registers the routed clock reaches later than the estimate did. The routed
repair pads those ends.

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for the clock, and M8
and M9 carry the supply alone. Each layer keeps a quarter of its tracks
back for detailed routing. The stage writes ``report/congestion.rpt`` and
``report/global_route.rpt`` and times both corners on the global routes.

Detailed routing starts only from global routes with no overflow and a
setup slack at SS of -15 ps or better, which the routed repair can still
make up. It runs on eight threads, with seed 1, on the guides that global
routing left in the database. The stage saves the database and the DEF
before it extracts the wires, because extraction drops the router's
patches. It then extracts with the platform's rules, writes
``detail_route.spef`` and times both corners.

ASAP7 has no antenna rules. Neither the technology LEF nor the cell LEFs
give antenna areas, so no diodes are inserted and the antenna check has
nothing to judge.

Routed repair
-------------

The ``eco`` stage reads the routed database and its SPEF. Where setup at
SS lies under 5 ps, hold at either corner under 12 ps, or a pin breaks a slew or
capacitance limit, it repairs that inside an incremental global route,
legalizes, and routes the changed nets again in detail. Hold repair there
pads only the ends that miss, which keeps the change small. Otherwise the
stage saves the database unchanged. The setup margin of 5 ps covers the
difference between the flow's extraction and sign-off's, which was under
1 ps of hold and 7 ps of setup on the first routed layout. Hold keeps 12 ps,
because a block timed flat at the chip level reads its hold 4 to 6 ps worse
than alone, and sign-off must see at least 10 ps at FF on every path.

Fill and final database
-----------------------

Filler cells (``FILLER`` and ``FILLERxp5``) fill every gap in the rows,
and the taps stay. Decap cells are left out, because decaps placed after
routing can come too close to the wires. ``global_connect`` joins the
fillers' rails, and the supply check runs again. The stage writes
``final.odb``, ``final.def``, ``final.v`` without taps and fillers, and
``final_physical.v`` with them and with the supplies.

GDS
---

``flow/gds.py`` merges the GDS with KLayout. It reads ``final.def`` with the
platform's layer map (``asap7.lyt``) and then reads the kit's cell layouts,
LVT and SLVT, over the cell abstracts of the same names, so the cells stay
instances. Every LEF is named by its full path, because the technology's
own LEF paths count from the DEF's folder and a DEF read from elsewhere
would lose its vias with a warning only. The SRAM macros have no GDS, so
they stay as their LEF abstracts, outline and pins, which sign-off treats
as black boxes. The merge stops if a standard cell has no layout.

The platform's map puts pin shapes on datatype 251 and their labels on
datatype 2 of each metal. The copy of pin shapes from datatype 16 to 20
that sky130 blocks need does not apply here.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff``, and the
integration guide describes each file for the chip team. The views follow
the final database, so they change with every layout.

The parasitics are extracted once, since the kit has one set of
extraction rules, and copied for SS, TT and FF. The hand-off constraints
are the project's own without ``set_driving_cell`` and without the
sign-off helper. A session that loads SS, TT and FF together lets the
helper pick each clock's reference register, the register nearest the
mean arrival at all three corners, and writes its clock pin into the
constraints as the ``-reference_pin`` of every port delay. It reads the
project's constraints beside the driver-free shared ones, because a driver
on the clock port would put every arrival 23 ps later than the views see
it.

Each timing view is then written in a session of its own for each mode
and corner, func at SS, TT and FF and shift at SS and FF, which reads its
own corner's libraries alone. With several corners loaded, the fast view
would take the slow clock-to-output and hide hold misses at the top. The
same session writes the port budgets of the block as a cell, with the
reference register's arrival folded into each number, and the functional
sessions measure each clock's insertion delay into ``clocks.txt``. The
slow functional session also writes the abstract and the pin list.

``make handoff-read`` reads the views back in fresh sessions, as
``runs/handoff_read.rst`` records.

The 1.2 GHz grade
-----------------

The grade ``hurley_ssbi_1g2`` runs core_clk at 833 ps with the frozen
RTL, the pins, the pin order, the outline, the bands and the macro places
of the 1.0 GHz block. The 1.0 GHz block stays as released and rebuilds
byte-identical. ``GRADE=1g2``, or a target's ``-1g2`` form such as ``make
place-1g2``, builds the grade in ``build/1g2``:

- ``constraints/hurley_ssbi_1g2.grade.sdc`` gives the period, which the
  unchanged mode files follow: the functional clock, the bounds of the
  core reset and of the crossings into core_clk, and half the period for
  the core scan ports and test inputs. The sample, decision and AHB-Lite
  budgets stay at 450 ps and 1.1 ns, as the specification gives them in
  ns. The 1.0 GHz block reads ``constraints/hurley_ssbi.grade.sdc``.
- ``signoff/hurley_ssbi_1g2.toml`` holds the grade's limits, files and
  modes beside the entries that both grades share, and runs the workload
  for power at 833 ps.
- ``flow/settings/hurley_ssbi_1g2.tcl`` follows each settings file and
  changes only what differs: the SLVT fillers and the routed hold margin.
- Synthesis maps the grade to LVT and SLVT at high effort
  (``tools/tools.mk``).

Plan, from the 1.0 GHz layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make unit-report`` times a routed database at SS by unit, and gives the
SLVT share of each. Timed at 833 ps with the router's extraction, the
1.0 GHz layout had 430 of 9,418 setup endpoints below zero, the worst at
-99.3 ps: 223 in the transform datapath (the products of the three
twiddle lanes and the butterfly sums), 101 in the canceller (the
equalizer multiplier, the targets and the channel products), 99 in the
squarer, 5 in the egress and 2 on port paths (``runs/grade_1g2.rst``).
These are the multiply and add trees of the datapath. The control, the
banks' addressing and the register port kept their margins. The plan for
each class:

- Synthesis at the new period. Synthesis builds each chain of sums and
  products as one tree of adders with one carry network, and picks the
  partial products, the tree and the network by the timing of each bit;
  no option names a form. So the products and trees are re-mapped by
  synthesizing at 833 ps, with the library and the threshold flavours
  given, not by a different adder map. With LVT alone its estimate
  missed by 99 ps. With LVT and SLVT it missed by 33 to 40 ps, at 16 to
  18% SLVT and 4% fewer cells. Its worst path in each trial was the port
  reset synchronizer's path to ``decision_valid``, which it charges with
  the clock tree's delay, since before the tree the output budget counts
  from the ideal edge. That path had +177.5 ps in sign-off at 1.0 GHz.
- SLVT budget. The specification allows 28% of the cells, about 7,500 of
  27,000. Synthesis spends it on the paths above: of its 3,808 SLVT cells,
  2,002 are in the transform datapath, 834 in the squarer and 779 in the
  canceller, 22%, 19% and 23% of those units, and under 7% elsewhere.
  Timing-driven placement and the repair before the tree keep SLVT out of
  what they size, and after the tree the repair takes LVT first and SLVT
  only where LVT falls short. The budget is then spent where the paths
  are, and leakage and hold stay those of LVT elsewhere.
- Sizing and the port registers' clock arrival. The port budgets count
  from the mean clock arrival at the registers, so the tree's insertion
  delay cancels on port paths once it is built. The output path from the
  port reset synchronizer has two gates. Sign-off's +177.5 ps at
  1.0 GHz less 167 ps leaves about 10 ps at 833 ps, and the router read
  -15.5 ps on the 1.0 GHz layout, so its gates are sized up or made SLVT
  in synthesis, where its estimate already marks it worst. The ingress registers sit behind their clock gate, so
  the sample inputs gain setup and lose hold as at 1.0 GHz.
- Placement. The multipliers of the transform lie in its band between
  the ingress and the banks, and the equalizer and channel multipliers in
  the canceller band beside their tables. Every endpoint below zero is a
  register inside its unit or one of the two output ports above, none a
  macro pin, so no macro moves for them: the floorplan and macro places stay those of 1.0.
- Hold at FF. Flops, clock buffers and hold buffers stay LVT. SLVT data
  cells shorten some short paths too, so hold is repaired as at 1.0 GHz
  (15 ps before routing), and the routed repair aims at 14 ps, 2 ps more
  than for the 1.0 GHz block, for the 10 ps that the chip keeps.

Each run was judged at placement and at global route, and the paths read
before the next.

Result
~~~~~~

The first layout met the plan (``runs/grade_1g2.rst``). Placement left
1,275 of the SLVT cells of synthesis; after the tree the LVT repair alone
reached +19.2 ps at SS, so the SLVT step never ran. Global routing had no
overflow and +14.0 ps; the routed design +23.3 ps in the router and
+27.5 ps in sign-off, with 839 SLVT cells (3.12%): 414 in the transform
datapath, 212 in the squarer, 208 in the canceller and 5 at the top. The
first sign-off read 10.8 ps of hold at FF on a scan path into the
squarer, which the routed hold margin of 14 ps took to 12.4 ps. The port
reset synchronizer's output path kept 96.4 ps, since synthesis made its
gates SLVT.

The clipped-symbol counter ECO
------------------------------

Release 1.2 adds one read-only register to the released layouts of both
grades: CLIPPED_SYMBOLS, a 16-bit count of the symbols that held a sample
at either end of the 8-bit range (``doc/interface.rst`` gives its
function). The change comes after the RTL freeze, so it is made as an ECO
on each grade's routed database. The frozen RTL, testbench, cases,
constraints and flow stay as released, and the 1.0 GHz block and the
grade rebuild byte-identical. The ECO layouts are ``hurley_ssbi_clip``
and ``hurley_ssbi_1g2_clip``.

Register offset
~~~~~~~~~~~~~~~

The count could be read at the new offset 0x014 or in bits [31:16] of
INPUT_ERRORS. The read path from the core to ``ahb_hrdata`` is 28 bits
wide, since no register or table word has bits 31 to 28, and those four
outputs are tied low. A 16-bit count in bits [31:16] would need four more
bits in each of the three read data registers (``access_read_data``,
``acknowledge_read_data`` and ``ahb_hrdata``), twelve flops in three units
on both sides of the clock crossing, and would turn four tied outputs into
driven ones. At 0x014 the count uses bits [15:0] of the read path as the
other counters do. The front end's decode takes index 5 as well as 0 to 4
(one compare constant), and the register bank's read select gets one more
input. 0x014 is therefore the smaller change, and no port, crossing or
tied output changes.

Where the count is kept
~~~~~~~~~~~~~~~~~~~~~~~

The ingress sits in the south band (its cells lie between 54 and 162 um
from the south edge, most near 60 um), and the register bank in the north
band (157 to 201 um). The count is kept in the register bank, beside the
other three counters, and the ingress sends one pulse up the strip for
each clipped symbol, about 110 um. Sixteen count bits from the ingress
would need sixteen such wires through the transform and bank bands,
where routing is busiest, and a 16-bit count in the ingress would sit on
its gated clock. With the pulse, one net crosses the strip, registered
at both ends as the ingress's other event pulses are (``symbol_accepted``
and ``input_error``).

Logic added and changed
~~~~~~~~~~~~~~~~~~~~~~~

In the ingress (``rtl/sample_ingress.sv``):

- A detector on the head beat of the skid buffer, which flags a beat
  with any of its four samples at 0x80 or 0x7F.
- A flag ``open_clipped`` for the open symbol. The start beat sets it to
  its own detector output, and each later prefix and data beat of the
  symbol that leaves the buffer ORs its output in. A restart therefore
  clears what the abandoned beats set, and dropped beats never reach it.
- A pulse register ``symbol_clipped``, high for one cycle when the last
  data beat is granted and the flag or that beat is clipped.
- The clock gate enable ``busy`` also holds the ingress clock while the
  pulse is high. Without it the gate could close with the pulse set, and
  the register bank would count it in every cycle until the next beat.

In the register bank (``rtl/register_bank.sv``): the pulse is registered
again (``symbol_clipped_q``), a 16-bit counter ``clipped_symbols`` counts
it with the core reset, and the read select returns it at index 5 while
INPUT_ERRORS moves from the default arm to index 4. In the front end
(``rtl/ahb_slave.sv``) the register decode takes offsets up to 0x014. The
top joins the pulse from the ingress to the register bank.

The patch adds 19 flops: ``open_clipped``, ``symbol_clipped``,
``symbol_clipped_q`` and the 16 count bits. It changes the next state of
18 existing flops and one clock gate: ``access_read_data[15:0]``, the
front end's ``state[1]`` and ``ahb_hresp`` (an access to 0x014 now goes
to the core, not to an ERROR response), and the enable of
``u_ingress_gate``. Every other register keeps its function, and the
equivalence run below proves that.

Deriving the ECO netlist
~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the ECO netlist is the routed
database with the changed logic cones of a resynthesized netlist joined
to it:

1. The patched RTL is synthesized with the grade's frozen script and
   settings. This netlist is sign-off's reference for the ``equiv``
   check.
2. The equivalence checker compares it with the grade's frozen
   synthesized netlist, register by register. It names the new
   registers, and the points whose logic differs.
3. ``flow/eco_cones.py`` takes as endpoints the data pins of the new
   registers, every register pin or clock gate enable that a new
   register reaches through logic, and the points that differ. It copies
   each endpoint's fan-in cone from the patched netlist, down to
   registers, macros, ports and tie cells, and writes an edit list. The
   leaves are joined to the routed database by instance and pin name,
   which synthesis keeps for every register, and inputs at the output of
   their port buffer, so that no port pin takes a second load.
   Gate and net names differ between the netlists, so every copied gate
   is new and is named with the prefix ``clip_``.
4. The ECO stage disconnects the old driver of each changed pin, connects
   the copied cone, and removes the cells that are left driving nothing.
   Repair buffers of the old cones go with them. A port buffer or a
   register is never removed.
5. The equivalence checker proves the ECO layout's netlist equal to the
   patched RTL (``make eco-equivalence-clip``), and sign-off proves it
   against the patched synthesized netlist and the patched RTL, so a
   missed endpoint fails both.

The cones are larger than the hand-drawn change, because a copied cone
does not reuse gates of the database that compute the same function. A
trial synthesis of the patched RTL at 1.0 GHz gave 415 cone cells: 156 in
the register bank (the whole read select of bits [15:0], the counter and
its reset), 26 in the ingress, 28 in the front end, 3 in the clock gate
and 202 that synthesis placed in no unit (the skid buffer's head select,
the detector and the reset inverters). The old cones of the 18 changed
flops and the gate enable go.

Estimate: 434 new cells (415 cone cells and 19 flops), about 200 removed,
and up to 40 buffers that repair adds for hold and slew. The ECO
removed 89 cells in the event (``runs/eco_clip_count.rst``), because
most of the old read select also serves bits [27:16] and stays. The sign-off
configurations set ``cells_added`` to at most twice 470, 940, and
``cells_moved`` to 0. The grade's cones come from its own synthesis and
are of the same size.

Clock, reset and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new registers take the clocks and resets of the registers beside
them, so no clock gate, tree buffer or reset path is added:

- ``open_clipped`` and ``symbol_clipped`` are clocked by the ingress
  clock behind ``u_ingress_gate``, the other 17 by core_clk. Each new
  flop is joined to the clock tree leaf of the nearest flop that shares
  its clock in the patched netlist, and no leaf takes more than four new
  sinks, so that no leaf grows much past the loads that the tree was
  built for. Clock gates are never taken as neighbours, because their
  clock pins sit about 115 ps ahead of the flops in the tree. The scan
  enable comes from the same neighbour. Sign-off's clock slew and skew
  checks judge the new loads.
- Their resets are synchronous, from the re-registered core reset
  (``u_reset_control``) as for the ingress and register bank flops, and
  the copied cones bring their own two inverters off that register's
  output, so the reset gains a small branch, timed as a data path like
  the rest. In test mode the core reset and the clock gates act as for
  every other core flop, because no test-mode logic is touched.

Scan
~~~~

The new flops are scan flops of the same drive, as the layout's scan swap
makes them, with ``SE`` on the scan enable net. The two ingress flops are
stitched into the core_clk chain of the nearest ingress register and the
17 register bank flops into the chain of the nearest register bank flop,
each group in one run after that register, ordered by distance. No chain
then ends on a synchronizer's first stage, and the fab_clk chain is
unchanged. The stage writes the new chain lengths, which the hand-off's
``scan_chains.txt`` gives.

Placement, routing and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage, ``flow/functional_eco.tcl``, starts from the grade's final
database:

1. Remove the fill.
2. Apply the edit list, and remove the dead cells.
3. Place each new gate at the mean of the cells that it drives, and each
   new flop at the mean of all that it joins, repeated until the new
   cells settle, then legalize with every start cell locked, so that only
   new cells move, into free sites near that point. A copied gate is
   weaker than the database's drivers, so it stands beside its loads and
   the database's driver takes the long wire. The stage stops if any
   start cell moved.
4. Stitch the scan chains and join the clocks as above.
5. Route incrementally: the router's global route on the changed nets,
   their old wires removed, then detailed routing.
6. Repair slew, capacitance, setup and hold on the extracted wires with
   the grade's routed margins, the start cells held untouched and locked,
   and route the nets that it changes. The stage stops again if any
   start cell moved.
7. Fill, join the supplies, write the database, DEF, netlists, chains and
   parasitics, and stream the GDS.

The stage's inputs are the grade's final database, the patched synthesized
netlist and the edit list, so it reruns only when one of them changes.

Result
~~~~~~

Both ECO layouts routed with no violation (``runs/eco_clip_count.rst``).
The 1.0 GHz ECO added 435 cells and removed 89, and keeps +74.2 ps of
setup at SS and +12.1 ps of hold at FF in sign-off. The 1.2 GHz ECO added
381 and removed 88, and keeps +7.5 ps and +12.35 ps. No start cell moved
in either. The 1.2 GHz grade's first ECO layout missed by 113 ps on the
copied enable logic of the ingress clock gate, until the copied gates
were placed beside their loads.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/hurley_ssbi_clip.toml`` and ``signoff/hurley_ssbi_1g2_clip.toml``
include each grade's locked limits and name the patched copy's design
file. Their ``[frozen]`` table starts at the grade's final DEF and keeps
the ports, pins, pin order, outline and placement: no start cell moves,
and each cell that the ECO removes is listed under ``except`` with its
reason. ``equiv`` compares the ECO netlist with the patched synthesized
netlist and ``rtl`` with the patched RTL. ``make signoff`` signs off both
grades and both ECO layouts, one at a time, and runs the own checks on all
four.

The compact derivative
----------------------

The chip places 320 engines, so every square micrometre of the strip
counts 320 times. The compact derivative ``hurley_ssbi_compact`` carries
the function of ``hurley_ssbi_clip`` at 1.0 GHz in a strip of at most
7,500 um2, 16% below the block's 8,916 um2, and adds spare cells so that a
later fix can be made in metal alone. It is a new base layout, not an
ECO: the patched sources of ``eco/clip_count`` are synthesized whole, and
placed and routed from the floorplan. The four released levels stay as
they are and rebuild byte-identical. ``GRADE=compact``, or a target's
``-compact`` form such as ``make place-compact``, builds it in
``build/compact``, after copying the patched sources.

Synthesis
~~~~~~~~~

The derivative takes the patched copy's synthesized netlist at the
1.0 GHz setting as it is (LVT, medium effort, ``build/clip_count/synth``):
23,700 cells, 4,313 of them registers, 3,372.7 um2 of cells. The 1.0 GHz
block met setup with 81 ps on the same constraints and a near-equal
netlist, and the shorter strip shortens the lengthwise wires, so a
synthesis of its own would only cost area. ``signoff/hurley_ssbi_compact.toml``
names that netlist and the patched copy's design file.

Outline
~~~~~~~

The area at the floorplan is 4,660.1 um2 (the cells above and the
macros' 1,287.4 um2). At the customary 65% for a strip whose routing at
placement used a sixth of the tracks, the core needs 7,169 um2. In a 1:5
strip the die is as many rows tall as it is sites wide, and the core,
eight rows shorter, must have an even number of rows, so that its top row
is flipped as in the block. With 709 rows the top row stood unflipped, and
a half-site filler beside an ``AO32x1`` there broke the deck's GATE.S.1 at
the core's top edge (``runs/compact.rst``). The widest such strip within
7,500 um2 is 716 sites, since 718 give 7,516.3 um2. So the die is
38.664 x 193.32 um (7,474.5 um2), the core 37.584 x 191.16 um (708 rows,
7,184.6 um2), and the floorplan starts at 64.9%.
``flow/settings/hurley_ssbi_compact.tcl`` fixes the width, which the
floorplan check holds to the setting of 65% within half a point.

Bare row edges. The even row count was not the whole cause: the cells'
gates end up to 1.5 nm apart from one master to another, and on any row
side that no other row abuts (the core's top and bottom, and the rows cut
around the macros) a single gate that ends short of both neighbours' gates
breaks GATE.S.1 in the same way. The derivative keeps each such edge, one
row high (10 edges, 175.8 um of rows, 0.7% of the core), for taps and
fillers, whose gates all end alike: hard placement blockages hold the
other cells off from the floorplan on, and the final stage takes them off
before the fill. The floorplan check ``edge-rows`` holds it.

Bands
~~~~~

The bands keep the block's order, which the pins and the data flow set:
samples in and decisions out at the south, the transform above them,
the working banks above the transform, the canceller with its tables, and
the register interface at the north.

The banks band is set by its macro columns, two 28 um banks on each edge
with their keep-outs and rows to bring their pins onto the M4 tracks. The
tracks repeat every eight rows, and the block left each macro eight, which
left 4 um of empty rows in its banks band. The derivative leaves four
(``macro_align_rows``), so its banks band is 59.13 um tall. The north band
holds the register interface and the buffers of 108 pins, which filled 23
rows to 80% after routing in the first layout, so it gets 31 rows. The
rest of the core, 123.66 um, is shared by the cells of the other bands
alone (``band_share cells``): the canceller's tables keep their
footprint, and every other band ends at the same cell density. A share of
the whole need, as in the block, would shrink the tables' rows too and
leave the canceller at 74%.

.. list-table::
   :header-rows: 1

   * - Band
     - Cells (um2)
     - Macros (um2)
     - From (um)
     - To (um)
     - Height, block (um)
     - Density
   * - south
     - 362.7
     - 0
     - 1.08
     - 15.39
     - 14.31, 16.20
     - 67.4%
   * - datapath
     - 1,976.9
     - 0
     - 15.39
     - 93.42
     - 78.03, 91.26
     - 67.4%
   * - banks
     - 403.3
     - 1,408.1
     - 93.42
     - 152.55
     - 59.13, 61.29
     - 49.5%
   * - canceller
     - 481.1
     - 465.2
     - 152.55
     - 183.87
     - 31.32, 33.75
     - 67.6%
   * - north
     - 147.8
     - 0
     - 183.87
     - 192.24
     - 8.37, 6.48
     - 47.0%

The density counts the units' cells over the band's rows less the macro
footprints, keep-outs and hold-buffer strips. The bands size the strip but
are not fences, and the placer spreads the cells to an even density over
the core, so after placement every band but the banks stands at 71 to
73%. The units do not all stay in their bands. As in the block, the
ingress and egress leave the south band: 2,027 of their 2,227 cells lie
above the datapath, most of the decision FIFO in the banks' centre channel
beside the canceller that writes it. That channel is 70% full after
placement and 74% after routing. The floorplan check holds every band to
75% of its free area after placement, where the block's limit is 70%,
because the derivative starts at 67%, and scan flops, taps, spares and
placement's repair add about five points. No limit holds the bands after
routing, where they stand at 74 to 79% (``runs/compact.rst``).

Macros
~~~~~~

The macros keep their bands, edges and orientations, flush with the core
edge and with their pins to the centre. Each column is centred in its band
and moved up by rows until the pins lie on the M4 tracks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Channel to the facing column (um)
   * - ``u_bank0``, ``u_bank1``
     - 0.540, 95.04 and 123.12
     - 20.86 between the banks, 12.44 free of keep-outs and strips (block 16.0)
   * - ``u_bank2``, ``u_bank3``
     - 29.764, 95.04 and 123.12
     -
   * - ``u_spectrum0``, ``u_spectrum1``
     - 0.540, 162.00 and 168.48
     - 8.32 between the tables, 6.16 free of keep-outs
   * - ``u_equalizer``, ``u_channel``
     - 23.494, 162.00 and 168.48
     -

Between the tables the two columns' hold-buffer strips, 3.67 um each,
overlap by 1.18 um, so the whole channel is kept for hold buffers. The
four tables' 144 inputs need up to 720 buffers at five an input, 52.5 um2,
or 74 um2 with the placer's padding of one site on each side, which would
fill the channel's 76.9 um2. The first layout needed 134 there, and any
more go above and below the tables. Staggering the two columns to give
each pin edge a full-width channel would take 17 um of height from the
datapath band for a channel that holds hold buffers alone, so the columns
face each other as in the block.

Pins
~~~~

The pin order, the edges and the layer stay those of the block
(``flow/pin_order.txt``), spread evenly across the narrower core on M5
tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch (um)
     - M5 tracks a pin
     - Block pitch (um)
   * - south
     - 62
     - 0.606
     - 12.6
     - 0.664
   * - north
     - 108
     - 0.348
     - 7.2
     - 0.381

Each pin is 0.024 um wide on a 0.048 um track, so at least six free tracks
stand between neighbours on the north edge.

Power grid
~~~~~~~~~~

The grid keeps the block's layers, widths and pitches, which the cell rows
and the banks' supply bars set rather than the strip's width: M5 and M6 at
5.4 um and M7 at 10.8 um from the core edge, M8 at 5.4 um, and M5 and M6
straps at 2.16 um over every macro. On the narrower core the M7 straps
stand at 2.54, 13.34, 24.14 and 34.94 um, so each bank and each table has
an M7 pair over it, as in the block. The two M9 pin pairs stand half the
die width apart, 19.332 um, so abutting derivatives continue one M9 grid
at that pitch, which the chip must present.

The drop is set by the banks, which draw 6.8 mW each through their M4
bars and keep the block's places relative to the edges. The router's
estimate at placement, with sign-off's macro powers, gave 1.11% on VDD
and 1.31% on VSS on the block, whose sign-off read 1.09% and 0.98%, and
1.05% and 1.21% on the derivative. Sign-off's figure for the derivative,
and the chip's share of the 3% that follows from it, stand in the
integration guide. The block and the derivative have different M9
pitches, so they cannot share a row.

Utilization at each stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The block grew from 54.0% at the floorplan to 59.3% after placement and
61.8% after routing (10% and 14% of its floorplan area). At the same
growth the derivative reaches about 71% after placement, 73% after the
clock tree and its repair, and 74% after routing. The own check
``utilization`` gives the final figure, and ``runs/compact.rst`` each
stage's, with taps and spares.

Congestion
~~~~~~~~~~

Congestion rises where the banks' centre channel meets the datapath. The
transform's lengthwise buses, the four banks' 64-bit words, cross the
boundary between the datapath and the banks on the vertical layers, and
the core is 8.5% narrower, so that cut has 8.5% fewer tracks for the same
wires. The decision FIFO, which placement puts in the same channel, adds
its own wires. The bank pins, 206 signals each on a 28 um edge in M4, and
the tables' shared channel are the other two places to watch. The
hold-buffer strips keep the pin fronts free of logic, global routing keeps
a quarter of every layer's tracks, and placement is driven by
routability.

Each run is judged at global route before any detailed routing: no
overflow, first-route overflow and the tightest area against the block's
(1,296 tracks on 556 edges, 86% at the tightest), and setup at SS with
scan flops, clock gates, OCV and uncertainty of -15 ps or better, the
flow's own gate for detailed routing.

Spare cells
~~~~~~~~~~~

The derivative carries 21 groups of spare cells, 315 cells (about 1.2% of
the placed cells), for fixes in metal alone. Each group holds a tie cell
and the gates that a fix of this design would most likely need:

.. list-table::
   :header-rows: 1

   * - Cells
     - For
   * - two ``SDFHx1`` scan flops
     - a register bit, which a chain can take
   * - ``AND2x2``, ``OR2x2``, two ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``OAI21x1``
     - a control term
   * - ``AO22x1`` and two ``INVx2``
     - a select, inverted or not
   * - ``XOR2x1``
     - a counter bit or its enable
   * - ``BUFx2``
     - a repeater or a hold delay
   * - ``TIELOx1``
     - the tie of every input of the group

The groups stand at places given as fractions of the core. Two columns,
at a quarter and three quarters of the width, run through the south and
datapath bands in rows 19.1 um apart. In the banks band the macros push
those groups into the centre channel. One pair stands in the gap between
the banks and the tables, one group at the top of the channel between the
tables, and one pair in the north band. The floorplan puts each group on
the nearest free rows, clear of macros, keep-outs, strips and taps, so no
standard cell lies more than 20 um, across plus along the strip, from a
group's centre (18.9 um at the farthest).

Every input of a spare is tied low by its group's tie cell, and its
outputs are open. The floorplan places the groups, fixes them (FIRM) and
marks them untouchable before global placement, so that placement flows
round them and no repair sizes, moves or removes them. Scan stitching
leaves them out, and the flow's constraint check leaves out their pins as
long as they stay on their group's tie net, since the spare flops have no
clock. The spare flops are scan flops with the clock, data, scan input and
scan enable tied low. Sign-off's equivalence, structure, placement,
constrained, clock and timing checks pass with them, so they stay scan
flops. The floorplan check (``spares``) holds every group complete, fixed,
untouchable, tied and unloaded at its floorplan place, and the reach of
every cell to 20 um. The hand-off lists every spare with its master and
place (``spare_cells.txt``). Placed cells are given with and without the
spares, which do not count toward the specification's size estimate.

Result
~~~~~~

The fourth layout is the derivative's (``runs/compact.rst``). Its sign-off
reads setup +76.0 ps at SS and hold +13.4 ps at FF, a drop of 1.03% on
each rail, 41.2 mW on the workload, 0% SLVT, and 27,133 placed cells,
26,818 without the spares. It ends SIGNOFF OPEN on the gate-level
test-mode items alone. Utilization was 66.1% at the floorplan with taps
and spares, 71.5% after placement, 72.2% after the clock tree and 74.5%
after routing, as planned. The first layout read 10.8 ps of hold at FF in
sign-off against the router's 12.2, so the derivative's routed hold repair
aims at 14 ps, 2 ps more than the block's. The second layout's own window
check found the top-row fault that set the even row count, and the third
layout's found the same fault above a table macro's keep-out, which set
the bare row edges.

Make and CI
~~~~~~~~~~~

``make signoff`` signs off the four released levels and then the
derivative, one at a time. The derivative's own window check runs the
kit's deck on every window that sign-off's draw leaves out, so that every
window of the new layout goes through the deck: the die has 4 by 20
windows of about 9.7 um, and sign-off draws 36. ``make handoff-compact`` and
``make handoff-read-compact`` build and read its views.

CI adds the derivative's placement, the proof of its placed netlist
against the patched RTL, ``signoff run --early`` on it and the floorplan
check. Its synthesis is the patched copy's, which CI already builds for
that copy's equivalence proof.

The saturating count ECO
------------------------

Release 1.4 changes CLIPPED_SYMBOLS on the compact derivative alone: the
count holds at 65,535, and a register write to 0x014 clears it
(``doc/interface.rst``). The derivative's base layers are already ordered,
so the change is made in metal from its spare cells, on its final
database as release 1.3 left it. The level is ``hurley_ssbi_compact_sat``.
Its sources are the counter's patched copy with the patch set
``eco/clip_saturate/`` on top, and the RTL change is four lines in
``register_bank.sv``: a clear strobe for a write to index 5, a saturation
term in the count enable, and the clear beside the reset. A clear wins
over a clipped symbol counted on the same core_clk edge.

Gates of the change
~~~~~~~~~~~~~~~~~~~

Synthesis gave the counter a next-state cone of 64 gates that no other
logic shares. Each bit's gate reads the count pulse
``symbol_clipped_q`` (in inverted form) and the core reset from the reset
buffers, once in true form at three pins and at fourteen pins inverted.
The carry chain already forms NAND of bits 14 to 0 (the net driven by
``u_register_bank/_0638_``). The change therefore needs no new count
logic. It gates the pulse with the count being full, and gates the
reset with the clear:

- ``count_step_n = ~pulse | (bits 14..0 all one & bit 15)``, one OAI21
  on the carry net, bit 15's QN and the pulse, through one inverter.
- ``clear = register_write & (index == 5)``, from the register bank's
  register-access term and the access registers of the clock crossing
  (``access_write``, ``access_index[2:0]``), in a NOR2, an OR2 and a NAND2.
- ``count_reset_n = reset_n & ~clear`` in an AO22 with a BUFx2 to drive
  its fifteen loads, and an INVx2 for the three true-sense pins.

All eight gates come from spare group 20 at (26.8 to 30.4, 184.4 to
184.9) um, the group nearest the counter (x 30.7 to 37.8 um, y 177.7 to
180.9 um) and the access registers (x 26.4 to 28.0 um, y 176.9 to
179.3 um). The spare flops, the XOR2, the AND2, one NAND2 and the AO21 of
that group stay tied.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Reads
     - Drives
     - Farthest pin (um)
   * - ``spare_20_11``
     - INVx2
     - pulse, true sense
     - ``symbol_clipped_q`` QN
     - the OAI21
     - 39.7
   * - ``spare_20_04``
     - OAI21x1
     - gated pulse, inverted
     - carry net, bit 15 QN, the inverter
     - the cone's seven pulse pins, on the pulse's old net
     - 14.7
   * - ``spare_20_09``
     - NOR2x1
     - ``register_write``
     - register access term, ``access_write`` QN
     - the NAND2
     - 12.7
   * - ``spare_20_06``
     - OR2x2
     - ``~(index[2] & index[0])``
     - ``access_index[2]`` and ``[0]`` QN
     - the AO22
     - 10.0
   * - ``spare_20_07``
     - NAND2x1
     - ``~(register_write & ~index[1])``
     - the NOR2, ``access_index[1]`` QN
     - the AO22
     - 9.7
   * - ``spare_20_03``
     - AO22x1
     - ``reset_n & ~clear``
     - ``rebuffer744`` twice, the OR2 and the NAND2
     - the BUFx2
     - 18.8
   * - ``spare_20_13``
     - BUFx2
     - counter reset, inverted
     - the AO22
     - fourteen cone pins and the INVx2
     - 12.6
   * - ``spare_20_12``
     - INVx2
     - counter reset, true sense
     - the BUFx2
     - three cone pins
     - 9.8

The distances are Manhattan, cell origin to cell origin, from the
derivative's final DEF. The 39.7 um one is the pulse register's output,
which stands in the ingress band at (20.5, 154.2) um: the gated pulse
must reach the whole cone, so the OAI21 takes over the pulse's old net,
whose wiring to the cone's seven pins stays, and the register and its
scan buffer (``hold3596``) move to a new net that runs to the inverter.
The map is written by hand in ``eco/clip_saturate/spares.tcl``. The stage
finds the counter's cone, its pulse and reset inputs by tracing the
database, checks each named signal's start registers, and stops on any
spare that is not tied or not of the expected master.

Masks
~~~~~

Every cell pin is on M1 and is reached through V1 from M2, so the least
that a new connection can change is V1, M2, V2 and M3. The plan keeps the
change to those four masks:

- New nets and the branches of nets that gain a pin are routed on M2 and
  M3 only, in a scratch database in which every other net's wiring is
  held as special wiring. Each branch starts at a pin placed on the old
  net's own M2 or M3 wiring, the point nearest the new pin.
- A pin that leaves a net takes its V1, and the net's wiring that served
  only that pin is removed up to the first junction, kept pin or wire
  above M3. Wiring above M3 stays as it is, and the M3 segment under a
  kept V3 via stays, so that the via keeps its metal. What stays of such
  a branch is a dead end of the old wiring.
- M1 and every layer from V3 up, and every base layer, stay as released.

The pulse's old net keeps its trunk from the pulse register, about 30 um
on M4 to M6 from (22.2, 154.5) to (31.7, 175.7) um, as a dead end, since
its lower layers alone may change. That wire raises the net's capacitance
from 6.55 to 8.19 fF, which the OAI21 drives in 80.7 ps at SS. The route
also frees one neighbour, ``u_register_bank/_0211_``, whose wiring lies on
M2 and M3: the first route left an end-of-line fault on M2 between it and
the gated pulse at (33.09, 179.15) um, and the router could not move a
held wire.

Each further mask needs a run that shows that these four cannot route
or close the change. The hand-off's mask report (``flow/mask_diff.py``)
compares the two GDS files layer by layer, and fails on any base layer
that differs or any layer outside the plan.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

At SS the new paths are short against 1.0 ns. The longest is the
saturation term: the count's carry chain to ``_0638_`` (about eight gate
levels, as today), 14 um of M2 and M3 to the OAI21, 13 um back over the
pulse's old wiring, and the cone's two or three levels to the D pins,
about 0.75 ns of logic and wire in all. The clear path runs from the
access registers through the register-access OR4, three spare gates, the
BUFx2 and two cone levels, about 0.35 ns. No new path reaches a port or
another clock, so the port budgets and the skew do not change.

At FF the shortest new path is bit 15's QN through the OAI21 and three
cone gates, about 45 ps, and the clear path has six gates. Both lie well
above the 10 ps hold target, so no hold buffer is planned. If one were
needed, the spare BUFx2 of groups 18 and 19, and a detour on M2 or M3,
are the only means: no cell is added or resized.

Router against sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The ECO is judged on the router's extraction and timing at each step, and
closed on sign-off's. The two differ in two ways on the derivative's
layouts (``runs/compact.rst``). The router's extraction reads hold up to
2.1 ps above sign-off's at endpoints below 16 ps, on every path. On the
paths from ports, the router also counts the input budgets from a
reference register that it picks before any parasitics are read, with
both corners loaded, and that pick was 2.4 ps late on the third layout
(0.4 ps on the fourth). Together they made the third layout's step from
14.1 ps in the router to 10.2 ps in sign-off.

No new path of this change starts or ends at a port, so only the
extraction term applies to it: a new path needs 12 ps of hold in the
router to keep 10 ps in sign-off. Its sign-off figures decide, and the
worst hold of the design stays where it was, on a scan path inside the
core, which the change does not touch.

Reach
~~~~~

The mapping is proved by the equivalence checker against the patched RTL
(``make eco-equivalence-sat-compact``) and by sign-off, both with
``scan_en`` at 0. The scan side of the change is held by the final
stage, which compares every scan flop's clock, scan enable and the
register behind its scan input with the start and stops on any change,
and by the own scan shift check. The ECO starts only from release 1.3's
DEF, whose checksum ``eco/clip_saturate/start.sha256`` holds. The bench
hits the cycle where a clear meets a counted symbol, a unit test of the
register bank reaches 65,535 in 245,502 cycles, and a long bench run
counts real clipped symbols from 0 past 65,535 (``doc/verification.rst``).

Result
~~~~~~

The ECO closed on the first plan of gates and masks, after the changes
to the wiring steps that ``runs/eco_clip_saturate.rst`` records. Sign-off
reads the design as before the change: +76.0 ps of setup at SS and
+13.4 ps of hold at FF, 1.03% of drop on each rail and 41.2 mW. The new
paths read +220.2 ps of setup at SS and +63.2 ps of hold at FF in the
router. The change adds 155 um of wire on M2 and M3 and 151 vias, and
touches 20 nets.

The ECO runs as five make steps in ``build/compact/clip_saturate/layout``,
each again only when the content of its inputs changes:

.. list-table::
   :header-rows: 1

   * - Step
     - Does
     - Saves
   * - ``spare_edit``
     - checks the start DEF's checksum, the map's cells and signals, and
       makes the connections
     - ``spare_edit.def``, ``spare_edit.txt`` (the pins that each net lost
       and gained), ``spare_scan.txt``, ``spare_properties.txt``
   * - ``spare_trim``
     - removes the old wiring of the pins that left their nets, up to M3,
       and picks where each extended net's branch joins its wiring: the
       node nearest the new pins, and on a tie the higher layer, then the
       lower x and y; it runs again under four other string-hash seeds
       and stops if any file differs
     - ``spare_trim.def``, ``spare_anchors.txt``
   * - ``spare_route``
     - routes the new nets and branches on M2 and M3 in a scratch database
       that holds every other net's wiring as special wiring
     - ``spare_route.def``
   * - ``spare_splice``
     - adds the routed wiring to the trimmed DEF
     - ``spare_splice.def``, ``rerouted_nets.txt``
   * - ``final``
     - reads the spliced DEF, checks the wiring and the scan connections,
       writes the netlists, the spare list and the router's timing
     - ``final.odb``, ``final.def``, ``final.v``, ``spares.txt``

Each step takes a few seconds, and the whole ECO to its GDS about a
minute.

Running the flow
----------------

Each stage reads the database of the stage before and saves its own
database and DEF under ``build/layout``. A stage runs again only when the
content of one of its inputs changes: its script, its settings, the common
set-up, the constraints or the database before it. The hashes stand in a
``.sum`` file for each stage, which is rewritten only when they change.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage or step
     - Saves
   * - ``floorplan``
     - outline, bands, macros, strips, pins, taps
     - ``floorplan.odb``, ``bands.txt``, ``pins.txt``
   * - ``grid``
     - power grid
     - ``grid.odb``
   * - ``scan-swap``
     - scan flops
     - ``scan_swap.odb``
   * - ``global-place``
     - first global placement
     - ``global_place.odb``
   * - ``scan-stitch``
     - chains
     - ``scan_stitch.odb``, ``chains.txt``
   * - ``place``
     - incremental placement, repair, legalization
     - ``detail_place.odb``, ``detail_place.def``, ``detail_place.v``
   * - ``layout-report``
     - timing, worst paths, congestion, drop
     - ``report/``
   * - ``layout-picture``
     - picture from the DEF
     - ``placement.png``
   * - ``flow-checks``, ``floorplan-check``
     - checks of the placed design
     -
   * - ``clock-tree``
     - port buffers, clock trees, macro clock pins
     - ``clock_tree.odb``
   * - ``repair-timing``
     - setup and hold repair at SS and FF
     - ``repair_timing.odb``
   * - ``global-route``
     - global routing, congestion
     - ``global_route.odb``
   * - ``route``
     - detailed routing, extraction
     - ``detail_route.odb``, ``detail_route.spef``
   * - ``eco``
     - routed repair
     - ``eco.odb``, ``eco.spef``
   * - ``final``
     - fill, netlists, GDS and the hand-off views
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
   * - ``gds``
     - GDS alone
     - ``final.gds``
   * - ``handoff`` (``views``)
     - hand-off views
     - ``build/handoff/``
   * - ``handoff-read``
     - integrator's read of the views
     - ``build/handoff-read/``
   * - ``route-picture``
     - picture of the routed design
     - ``layout.png``

The netlist is ``build/synth/hurley_ssbi.v`` and the constraints are the
functional ones. You can point the flow at another netlist with
``make place LAYOUT_NETLIST=...``, or build in another folder with
``LAYOUT_DIR=...``. Every stage prints its run time. The flow through
placement takes about half a minute, the back end to the final database
about a minute more, and the GDS and the views two minutes.

``make signoff-full`` runs the whole sign-off on ``final.def`` and
``final.gds``, which takes about twenty minutes. Run it alone.

Checks
------

The flow stops on an SDC line that matches nothing, on an endpoint left
unconstrained (a scan input that is not stitched yet excepted), on a macro
outside the core, off the manufacturing grid or over another, and on a
supply pin that is not on its net or a supply net that does not reach the
grid. ``make flow-checks`` repeats these on the placed design.

``make floorplan-check`` holds the placed design and the flow's settings to
the floorplan and scan targets, and prints one line for each:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - utilization
     - the floorplan held 54% within 0.5 points, and the setting is 54%
   * - outline
     - the die is five times as tall as it is wide
   * - bands
     - the bands tile the core and none holds more than 70% of its free
       area in cells
   * - keepouts
     - no cell lies in a macro halo, and every macro has its hold-buffer
       strip
   * - pins
     - every signal pin is on the north or south edge, in the order of
       ``flow/pin_order.txt``
   * - macros
     - every macro is flush with its edge, faces the centre, lies in its
       band and overlaps none
   * - chains
     - eight chains (seven core_clk, one fab_clk) run from ``scan_in`` to
       ``scan_out``, each within one clock domain, with its first and last
       flop within 50 um of the north edge, and every scan flop is on one
   * - layers
     - signals are limited to M2 to M7, in the database and the settings,
       and the supply pins are on M9
   * - spares
     - where a level has spare cells: every group complete, fixed,
       untouchable, tied and unloaded at its floorplan place, and every
       standard cell within the level's reach of a group; on a spare-cell
       ECO, each spare that its map uses fixed at its place with no input
       left open or tied, and the rest as before
   * - edge-rows
     - where a level keeps its bare row edges for fillers: no cell but a
       tap or a filler stands on a row side that no other row abuts
