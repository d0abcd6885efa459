hurley-ssbi integration guide
=============================

The hurley-ssbi engine is a hard macro of 42.228 x 211.14 um, a strip five
times taller than it is wide. The chip places 320 copies of it, 80 for each
lane, side by side in rows along the lane spine. Each copy takes its
samples and returns its decisions on the south edge, which faces the spine,
and takes the AHB-Lite port, the clocks, the resets and the scan ports on
the north edge. The long edges carry no pins, so neighbouring copies abut
on them.

Figures in this guide come from the run ``signoff_closure`` in ``runs/``
unless another run is named. That run is the whole sign-off of the final
layout of commit d5889ad, and the views that ``make handoff`` builds from
the same layout. You rebuild every file named below with ``make handoff``.

Placement in the row
--------------------

You place every copy in orientation R0, at a pitch of exactly 42.228 um,
with its south edge on the spine side. The width is a whole number of
placement sites (782 sites of 0.054 um), and the height a whole number of
rows (782 rows of 0.27 um), so abutted copies keep the site and row grid.

.. list-table::
   :header-rows: 1

   * - Edge
     - What it holds
   * - west and east (long edges)
     - no pins. The core stands 0.54 um inside the edge. The SRAM columns
       stand flush with the core edge on both sides, with keep-outs of
       1.08 um beside them and 0.54 um above and below, and every row ends
       in a tap cell.
   * - south
     - 62 signal pins on M5, the core 1.08 um inside the edge
   * - north
     - 108 signal pins on M5, the core 1.08 um inside the edge

The abstract (``hurley_ssbi.lef``) obstructs every layer from M1 to M9
over the whole outline, so nothing of the chip may cross the block below
M9, and nothing of a neighbour may reach into it. A mirrored copy (MY)
would move its supply pins off the grid described under Supply, so do not
mirror the engine.

Pins
----

``pin_order.txt`` gives the order of the signal pins on each short edge
from west to east, and ``hurley_ssbi.pins`` gives every pin's edge,
direction, centre, layer and width in that order, with the supply pins
after them. Each signal pin is a 0.024 um wide M5 shape that reaches
0.216 um into the block from its edge. The pins of an edge are spread
evenly across the core width.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order from west to east
   * - south
     - ``sample_valid``, ``sample_start``, ``sample_data[0]`` to
       ``sample_data[31]``, ``sample_ready``, ``decision_ready``,
       ``decision_valid``, ``decision_start``, ``decision_data[0]`` to
       ``decision_data[23]``
   * - north
     - ``ahb_hwdata[0:6]``, ``scan_in[0]``, ``scan_out[0]``,
       ``ahb_hwdata[7:20]``, ``scan_in[1]``, ``scan_out[1]``,
       ``ahb_hwdata[21:31]``, ``ahb_hsel``, ``ahb_htrans[0:1]``,
       ``scan_in[2]``, ``scan_out[2]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``,
       ``ahb_hready``, ``ahb_haddr[0:6]``, ``core_clk``, ``core_rst_n``,
       ``scan_in[3]``, ``scan_out[3]``, ``ahb_haddr[7:11]``, ``fab_rst_n``,
       ``fab_clk``, ``scan_in[7]``, ``scan_out[7]``, ``test_mode``,
       ``scan_en``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_in[4]``,
       ``scan_out[4]``, ``ahb_hrdata[0:13]``, ``scan_in[5]``,
       ``scan_out[5]``, ``ahb_hrdata[14:27]``, ``scan_in[6]``,
       ``scan_out[6]``, ``ahb_hrdata[28:31]``

Every port that switches is behind a buffer inside the block. The register
map leaves some ports idle, and no timing arc reaches them: the inputs
``ahb_htrans[0]`` and ``ahb_hwdata[31:28]`` are not read, and the outputs
``ahb_hrdata[31:28]`` are tied low. The ports themselves are described in
the interface document.

Supply
------

The supply pins are four M9 straps, 1.6 um wide, that run from y = 1.071
to y = 210.069 um. Inside the block they feed straps on M8 (horizontal,
5.4 um pitch) down to the rails on M1 and M2. Over the SRAMs, M5 and M6
straps at 2.16 um feed the macros' supply bars.

.. list-table::
   :header-rows: 1

   * - Net
     - x from the west edge (um)
   * - VSS
     - 7.657 to 9.257
   * - VDD
     - 10.257 to 11.857
   * - VSS
     - 28.771 to 30.371
   * - VDD
     - 31.371 to 32.971

The pairs repeat at half the block's width, 21.114 um, so a row of copies
at the 42.228 um pitch presents one M9 grid of that pitch along the whole
row. Your M9 straps must lie on these pins, each at least as wide, and run
the height of the row. Your M8 straps cannot cross the block, because its
own M8 grid lies under the whole outline. Run them between the rows and
join them to your M9 straps there. No chip grid has been built against the
abstract yet, so this connection is unchecked.

The static drop limit of 3% on each rail is shared between the chip's grid
and the block's, because the drops add. With ideal sources on its M9 pins
and the workload power at TT, the block's own grid drops 7.6 mV (1.09%) on
VDD, at bank 1, and 6.9 mV (0.98%) on VSS, at bank 2. Your grid must hold
the drop at the block's M9 pins within the rest, 1.9% on VDD and 2.0% on
VSS, under the current of every copy in the row.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - everything but the AHB-Lite front end
   * - ``fab_clk``
     - 400 MHz, asynchronous to core_clk
     - 100 MHz
     - the AHB-Lite front end and its half of the handshake

Each clock has its own tree inside the block, and the SRAMs hang on the
core_clk tree at the same depth as the registers. Your chip tree must
balance each clock pin of the engine to its insertion delay, which
``clocks.txt`` gives at SS, TT and FF. The times below run from an ideal
edge at the clock pin to the registers' and the SRAMs' clock pins, with
the block's 5% derates, so the earliest time is an early arrival and the
latest a late one. The mean is the mean over the pins of the midpoint of
each pin's early and late arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - core_clk
     - SS
     - 4,214 registers
     - 163.3
     - 181.6
     - 223.5
   * - core_clk
     - SS
     - 12 SRAM clock pins
     - 174.7
     - 200.1
     - 224.2
   * - core_clk
     - TT
     - 4,214 registers
     - 119.4
     - 135.1
     - 160.9
   * - core_clk
     - TT
     - 12 SRAM clock pins
     - 128.2
     - 145.4
     - 161.6
   * - core_clk
     - FF
     - 4,214 registers
     - 94.3
     - 108.5
     - 125.4
   * - core_clk
     - FF
     - 12 SRAM clock pins
     - 101.8
     - 114.2
     - 126.0
   * - fab_clk
     - SS
     - 88 registers
     - 52.1
     - 56.8
     - 61.6
   * - fab_clk
     - TT
     - 88 registers
     - 39.0
     - 42.4
     - 46.0
   * - fab_clk
     - FF
     - 88 registers
     - 31.4
     - 34.2
     - 37.2

The Liberty views carry the same insertion delay as their clock tree
paths, and their port arcs include it. Time the engine with propagated
clocks. With an ideal clock the timer takes the view's insertion delay off
again, and the port arcs then read about 170 ps early at SS.

Resets
------

Both resets are active low. ``core_rst_n`` is asynchronous. It is asserted
at once, and its release is synchronized inside the block to core_clk, and
through a second synchronizer to fab_clk. ``fab_rst_n`` is the fabric's
HRESETn. It must be released synchronously to fab_clk, because it resets
the front end as a synchronous reset with a fab_clk input budget.

At power-up both resets must be asserted while both clocks run, and either
may then be released first. A core released from reset while the front
end has never been reset, or while fab_clk is stopped, may take a request
that no transfer raised. What each reset alone clears, and how a transfer
ends across a reset, is given in the specification and the interface
document.

``core_rst_n`` has no input budget. The constraints bound it by 1 ns from
the port (``set_max_delay -ignore_clock_latency``) and drop its hold
check, and the functional views carry it as setup checks against both
clocks and as a combinational arc to ``sample_ready`` and
``decision_valid``. Constrain the reset net at the chip as an asynchronous
signal in the same way.

Port timing
-----------

The Liberty views hold the port timing of the functional mode at SS, TT
and FF (``lib/hurley_ssbi_SS.lib``, ``_TT``, ``_FF``) and of the shift
mode at SS and FF (``lib/hurley_ssbi_shift_SS.lib``, ``_FF``). Each was
written in a timing session that loaded its own corner alone, from the
hand-off constraints, which drive no port, so no driver delay is counted
into the arcs.

The block was closed to these budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - samples and decisions
     - core_clk
     - 450 and 0
     - 450 and 0
   * - AHB-Lite and ``fab_rst_n``
     - fab_clk
     - 1,100 and 0
     - 1,100 and 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core_clk
     - 500 and 0
     - 500 and 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - fab_clk
     - 1,250 and 0
     - 1,250 and 0
   * - ``scan_en``, ``test_mode``
     - both
     - 500 and 0 on core_clk, 1,250 and 0 on fab_clk, held constant by
       case analysis in each mode, so no path is timed from them. The
       switch of ``scan_en`` before a capture cycle is not timed.
     -
   * - every port, shift mode
     - its clock
     - 5,000 and 0
     - 5,000 and 0

The budgets count from the clock arrival at one register of each clock,
the register nearest the mean arrival of all its registers at SS, TT and
FF. ``sdc/hurley_ssbi.func.sdc`` and ``sdc/hurley_ssbi.shift.sdc`` name
that register's clock pin as the ``-reference_pin`` of every port delay
and give its arrivals in their first comment. The launch or capture of a
budget takes that register's early or late arrival as any clock path
would. An input's max delay and an output's min delay take the late
arrival, and an input's min delay and an output's max delay the early
one.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - SS, early and late (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - ``u_bank_addressing/delay_line[7][10]$_DFF_P_``
     - 168.8 and 195.3
     - 125.6 and 145.2
     - 100.9 and 116.3
   * - fab_clk
     - ``u_ahb_slave/ahb_hrdata[19]$_SDFFE_PP0P_``
     - 52.5 and 61.0
     - 39.4 and 45.5
     - 31.9 and 36.7

To time the engine as a cell you need budgets at its own pins. The files
``sdc/cell/hurley_ssbi.MODE.CORNER.sdc`` give them, with the reference
register's arrival at that corner added to each input delay and taken off
each output delay, so they count from the clock edge at the engine's
clock pin. They also derate the view's delay arcs by the block's 5%,
because the views hold their clock-to-output and combinational delays
without the block's derates, and their setup and hold checks with them.
Timed that way, the cell view gives the block's own port slack within
0.3 ps (``make handoff-read``). The block is timed there without clock
reconvergence credit. Timed with it, a path from a launching register to
an output took the credit of the clock path that this register shares
with the reference register, 2.9 to 5.1 ps at 1.0 GHz and up to 25.6 ps
at 1.2 GHz. No register of the chip shares the block's tree, so that
credit is not yours, and a timing view can't carry it.

The sample port's hold binds at FF. Its worst input, ``sample_data[26]``,
must stay stable until 88.7 ps after the core_clk edge at the engine's pin
(the view's hold check of 80.7 ps and the 8 ps uncertainty). The budget
allows a change from 100.9 ps on, which leaves 12.2 ps. Your spine must
therefore change the samples no earlier than about 89 ps after the edge
that the engine sees at FF, with your own uncertainty on top. Timed flat
inside the chip, the block's hold reads a few ps worse than alone, which
the 12 ps cover.

Two timers read the same ``-reference_pin`` differently on outputs. The
router's timer takes the reference register's early arrival for an
output's setup capture and its late one for hold, as above. OpenROAD 26Q2
takes the late one for setup and the early one for hold, and its output
slack at SS reads 26.6 ps better for setup and 18.8 ps for hold. The cell
budgets follow the first reading, which is the safer one.

Scan
----

Scan is full scan in eight chains, each within one clock domain. Every
chain starts and ends in the north band, at the scan ports above the
column of flops that it covers. ``scan_chains.txt`` lists each chain's
clock, length and first and last flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0, 1, 2, 4, 5
     - ``scan_in[i]``, ``scan_out[i]``
     - core_clk
     - 600 each
   * - 3, 6
     - ``scan_in[i]``, ``scan_out[i]``
     - core_clk
     - 601 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - fab_clk
     - 86

The scan flops have only an inverted output, so every stage inverts. A
chain of odd length (3 and 6 here) returns its input inverted at
``scan_out``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_rst_n``
     - Clocks
   * - functional
     - 0
     - 0
     - as in use
     - 1.0 GHz and 400 MHz
   * - shift
     - 1
     - 1
     - held high
     - 100 MHz each

``test_mode`` opens every clock gate and bypasses the three reset
synchronizers, so that ``core_rst_n`` reaches the synchronous resets and
the gating of ``sample_ready`` and ``decision_valid`` directly. You must
hold ``core_rst_n`` high while the chains shift. Both stages of each reset
synchronizer stay plain flops on no chain. Only the functional and shift
modes are timed, in the views as in sign-off. The capture cycle of a scan
test has no mode and no view of its own.

Views
-----

``make handoff`` builds the views into ``build/handoff`` from the committed
files, and the layout before them where it is not built yet. ``make
handoff-read`` then reads them as an integrator would, in fresh timing
sessions that see only ``build/handoff`` and the kit, and fails on any
error.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hurley_ssbi.gds``
     - layout, with the SRAMs as their abstracts
   * - ``hurley_ssbi.lef``
     - abstract: outline, pins and an obstruction on every layer used
   * - ``lib/hurley_ssbi_SS.lib``, ``_TT``, ``_FF``
     - timing views of the functional mode
   * - ``lib/hurley_ssbi_shift_SS.lib``, ``_FF``
     - timing views of the shift mode
   * - ``hurley_ssbi.v``, ``hurley_ssbi_physical.v``
     - netlist without and with taps, fillers and supplies
   * - ``spef/hurley_ssbi_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so the three files are the same.
   * - ``sdc/hurley_ssbi.func.sdc``, ``.shift.sdc``,
       ``hurley_ssbi.common.sdc``
     - the block's constraints, with the reference registers named and
       without port drivers
   * - ``sdc/cell/hurley_ssbi.MODE.CORNER.sdc``
     - port budgets at the engine's pins for the cell views
   * - ``pin_order.txt``, ``hurley_ssbi.pins``
     - pin order and every pin's place and layer
   * - ``clocks.txt``
     - insertion delay of each clock at SS, TT and FF
   * - ``scan_chains.txt``
     - chains, their clocks, lengths and end flops

To time the engine flat, read the netlist with the kit's cells and the
SRAMs' views, its SPEF and ``sdc/hurley_ssbi.MODE.sdc``. With a timer
based on OpenSTA, the shift mode then leaves the registers behind clock
gates untimed, because such a timer passes no clock edge through a gate
whose test enable is held at 1. The router's timer and the shift views
time them.

Estimates
---------

The SRAM macros have only a typical timing view and no layout. Their view
serves every corner with a 10% derate, so all timing at SS and FF that
passes through an SRAM, and the insertion delay at their clock pins, are
estimates. The GDS holds them as their abstracts. Their power is what
their Liberty view gives at the workload's activity plus the
specification's figure (1.2 mW for each 64x64 bank and 0.6 mW for each
64x28 table), 6.8 mW for each bank and 1.4 mW for each table. The block's
power, 41.2 mW at TT of which 32.7 mW in the macros, and its static drop
are therefore estimates too.

Latencies
---------

The testbench measures these figures on the RTL, with both clocks at their
functional periods, in the run ``bench_latency`` (``runs/bench_latency.rst``,
commit ddcc8c9). ``make latency-table`` writes the table again from the logs
of any bench run. The bench column names the run that measured each figure.
Cycles are core_clk cycles for the streaming ports and fab_clk cycles for
the AHB-Lite port, and a reset's release counts as edge 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
     - Bench run
   * - symbol interval, one iteration
     - 510 cycles
     - 510
     - ``test=iterations``
   * - symbol interval, two iterations
     - 829 cycles
     - 832
     - ``test=workload``
   * - symbol interval, three iterations
     - 1,148 cycles
     - 1,148
     - ``test=iterations``
   * - lone symbol, last input beat to last decision beat, one iteration
     - 655 cycles
     -
     - ``test=iterations``
   * - lone symbol, last input beat to last decision beat, two iterations
     - 1,064 cycles
     - 1,400
     - ``test=workload``
   * - lone symbol, last input beat to last decision beat, three iterations
     - 1,473 cycles
     -
     - ``test=iterations``
   * - first input beat to first decision beat, two iterations
     - 1,037 cycles
     -
     - ``test=workload``
   * - register read, wait states
     - 5 to 8
     - 9
     - ``test=workload``, ``test=core_reset``
   * - register write, wait states
     - 5 to 8
     - 9
     - ``test=iterations``, ``test=fabric_reset``
   * - table read, wait states
     - 6 to 19
     - 60
     - ``test=core_reset``, ``test=fabric_reset``
   * - table write, wait states
     - 6 to 52
     - 60
     - ``test=iterations``, ``test=rewrite``
   * - ``core_rst_n`` release to the first sample beat taken
     - 5 cycles
     -
     - ``test=core_reset``
   * - ``core_rst_n`` release to the first decision beat
     - 1,042 cycles
     -
     - ``test=core_reset``
   * - ``core_rst_n`` release to the first AHB-Lite transfer that ends OKAY
     - 5 fab_clk cycles
     - 6
     - ``test=core_reset``
   * - ``fab_rst_n`` release to the first sample beat taken
     - 1 cycle
     - 1
     - ``test=fabric_reset``
   * - ``fab_rst_n`` release to the first decision beat
     - 1 cycle
     - 1
     - ``test=fabric_reset``
   * - ``fab_rst_n`` release to the first AHB-Lite transfer that ends OKAY
     - 1 fab_clk cycle
     - 1
     - ``test=fabric_reset``

The interval at one and three iterations equals the engine's work for a
symbol, 191 + 319 n cycles for n iterations, since the engine never idles
in steady state. The specification bounds the interval and the latency at
two iterations only. The first decision beat after ``core_rst_n`` belongs
to a symbol that was offered during the reset, so it is its 5 cycles to the
first sample beat plus its first-beat latency. A wait-state bound holds
at the functional clock periods, and it leaves out a synchronizer stage
that settles late in silicon, which can add one fab_clk cycle. The
interface document derives the bounds.

The 1.2 GHz grade
-----------------

The grade ``hurley_ssbi_1g2`` runs core_clk at 833 ps (1.2 GHz) and takes
the same place in the row: the same cell name, outline, pins and pin order,
supply straps and abstract, with the macros where they are in the 1.0 GHz
block. Everything above holds for it but the figures below, which come
from the run ``grade_1g2`` in ``runs/`` (the whole sign-off with
``--record`` of the grade's final layout, and its hand-off views read by
``make handoff-read-1g2``). ``make handoff-1g2`` builds its views in
``build/1g2/handoff/``, with the same file names; its constraints carry
the period at their head.

Budgets. The sample, decision and AHB-Lite budgets are those of the
1.0 GHz block, in ns, since the spine's and the fabric's delays don't
scale with the engine: 450 ps on samples and decisions, 1.1 ns on
AHB-Lite. The core scan ports and ``scan_en`` and ``test_mode`` on
core_clk take half the period, 416.5 ps. fab_clk stays at 400 MHz and
the shift mode at 100 MHz.

Insertion delay, functional mode, from the clock pin, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - core_clk
     - SS
     - 4,214 registers
     - 166.2
     - 184.0
     - 225.4
   * - core_clk
     - SS
     - 12 SRAM clock pins
     - 175.7
     - 201.6
     - 226.1
   * - core_clk
     - TT
     - 4,214 registers
     - 123.6
     - 137.6
     - 165.9
   * - core_clk
     - FF
     - 4,214 registers
     - 98.0
     - 111.0
     - 132.0
   * - fab_clk
     - SS
     - 88 registers
     - 55.4
     - 60.4
     - 65.3
   * - fab_clk
     - FF
     - 88 registers
     - 33.2
     - 36.5
     - 39.7

Port slack of the block timed from its views' netlist, SPEF and
constraints at 833 ps without clock reconvergence credit, worst of each
kind, in ps (``make handoff-read-1g2``). Timed as a cell with the cell
constraints, the views read the same within 0.4 ps. The 14.9 to 19.2 ps
by which the cell views once read the outputs lower was that credit:
``decision_valid`` is launched by the port reset synchronizer, whose
clock path runs with the reference register's for most of the tree, and
took 25.6 ps of credit at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - 74.0
     - 32.3
     - 65.5
     - 59.1
   * - TT
     - 153.2
     - 19.9
     - 143.1
     - 37.7
   * - FF
     - 193.8
     - 12.7
     - 187.8
     - 25.9

The sample port's hold binds at FF here too. Its worst input,
``sample_start``, must stay stable until 90.4 ps after the core_clk edge
at the engine's pin (the view's hold check of 82.4 ps and the 8 ps
uncertainty). The budget allows a change from 103.1 ps on, which leaves
12.7 ps.

Power and drop. On the workload at TT, with core_clk at 833 ps, the grade
draws 49.6 mW, 39.0 mW of it in the macros at the specification's macro
powers scaled with the clock (1.44 mW a bank, 0.72 mW a table). Its own
static drop is 9.1 mV (1.30%) on VDD, at bank 1, and 8.2 mV (1.18%) on
VSS, at bank 2, which leaves 1.7% on VDD and 1.8% on VSS of the 3% to
your grid.

Latencies. The cycle counts are those of the 1.0 GHz block: ``make
bench-at-grade-1g2`` runs every testbench entry with core_clk at 833 ps,
and all twelve pass. The symbol interval at two iterations is 829 cycles
(690.6 ns, 1.448 million symbols a second), a lone symbol's latency 1,064
cycles (886.3 ns), and the first decision beat after ``core_rst_n`` comes
after 1,042 cycles. The register wait states are 5 to 8 fab_clk cycles
again; a table read took 6 to 27 and a table write 6 to 46, within the
bound of 60, as the core's faster clock moves where table accesses meet
the engine's own bank accesses.

The ECO layouts of release 1.2
------------------------------

Release 1.2 adds the CLIPPED_SYMBOLS register (``doc/interface.rst``) to
both grades as an ECO on their released layouts: ``hurley_ssbi_clip`` at
1.0 GHz and ``hurley_ssbi_1g2_clip`` at 1.2 GHz. ``make handoff-clip`` and
``make handoff-clip-1g2`` build their views into
``build/clip_count/handoff/`` and ``build/1g2/clip_count/handoff/``, with
the file names above, and ``make handoff-read-clip`` and ``-1g2`` read
them back.

Each ECO abstract equals its grade's released one in outline, pins and
blockages (``make handoff-compare-clip`` and ``-1g2``), so the chip's
floorplan, pin access and routing need no change, and the supply straps
and their drop share are those of the grade. You must take anew:

- the GDS, both netlists and the SPEF, which hold the new cells and wires
- the Liberty views of both modes and the hand-off constraints, because
  the port timing moved by a few ps, and the clock arrivals
  (``clocks.txt``: the core_clk registers are 4,233, and their mean
  arrival at SS is 182.7 ps at 1.0 GHz)
- ``scan_chains.txt``: the 19 new flops lengthen two core_clk chains, by
  2 and by 17 flops, so their lengths and the parity of their output
  change, and your scan patterns must be generated again
- the register map in your software: CLIPPED_SYMBOLS at 0x014

Figures of the ECO layouts come from the run ``eco_clip_count`` in
``runs/``. At 1.0 GHz the ECO keeps setup +74.2 ps at SS and hold
+12.1 ps at FF, and draws 41.3 mW. At 1.2 GHz it keeps setup +7.5 ps, on
the copied enable logic from ``sample_valid`` to the ingress clock gate,
and hold +12.35 ps, and draws 49.6 mW. The static drop of each grade is
unchanged to two decimals (1.09% and 0.98% at 1.0 GHz, 1.30% and 1.18% at
1.2 GHz).

The compact derivative
----------------------

``hurley_ssbi_compact`` carries the function of ``hurley_ssbi_clip``
(CLIPPED_SYMBOLS included) at 1.0 GHz in a strip of 38.664 x 193.32 um,
16% smaller than the block. ``make handoff-compact`` builds its views in
``build/compact/handoff/`` with the file names above and
``spare_cells.txt``, and ``make handoff-read-compact`` reads them back.
Figures come from the run ``compact_fourth`` in ``runs/compact.rst`` and
the views of its layout.

Placement in the row. You place every copy in R0 at a pitch of exactly
38.664 um (716 sites of 0.054 um), 193.32 um tall (716 rows of 0.27 um),
with its south edge on the spine side. The pins keep the block's order,
edges, layer and depth, spread over the narrower core: 0.606 um apart on
the south edge and 0.348 um on the north edge. The abstract obstructs M1
to M9 over the whole outline, as the block's does.

Supply. The M9 supply pins run from y = 1.071 to y = 192.249 um:

.. list-table::
   :header-rows: 1

   * - Net
     - x from the west edge (um)
   * - VSS
     - 6.766 to 8.366
   * - VDD
     - 9.366 to 10.966
   * - VSS
     - 26.098 to 27.698
   * - VDD
     - 28.698 to 30.298

The pairs repeat every 19.332 um, half the width, so a row of derivatives
presents one M9 grid of that pitch, which your straps must match. The
block's grid has a pitch of 21.114 um, so block and derivative cannot
share a row. The derivative's own grid drops 7.2 mV (1.03%) on VDD, at
bank 0, and 7.2 mV (1.03%) on VSS, at bank 3, with ideal sources on its
M9 pins and the workload power at TT (41.2 mW). Your grid must hold the
drop at its M9 pins within the rest, 1.97% on each rail.

Clocks. Insertion delay, functional mode, from the clock pin, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - core_clk
     - SS
     - 4,233 registers
     - 159.6
     - 179.0
     - 227.2
   * - core_clk
     - SS
     - 12 SRAM clock pins
     - 174.5
     - 200.1
     - 227.9
   * - core_clk
     - TT
     - 4,233 registers
     - 120.2
     - 133.6
     - 168.0
   * - core_clk
     - FF
     - 4,233 registers
     - 95.6
     - 107.8
     - 135.0
   * - fab_clk
     - SS
     - 88 registers
     - 49.8
     - 54.5
     - 59.4
   * - fab_clk
     - FF
     - 88 registers
     - 30.3
     - 33.1
     - 36.0

Port timing. The budgets are the block's: 450 ps on samples and
decisions, 1.1 ns on AHB-Lite. Port slack of the block timed from its
views' netlist, SPEF and constraints, worst of each kind, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - 124.2
     - 28.2
     - 172.1
     - 58.4
   * - TT
     - 241.6
     - 21.5
     - 278.5
     - 35.1
   * - FF
     - 296.8
     - 13.2
     - 339.7
     - 21.2

Every view reads the same as the block within 0.9 ps. The sample port's
hold binds at FF, as in the block.

Scan. The eight chains keep their ports and clocks. Their lengths are in
``scan_chains.txt`` (seven core_clk chains of 603 flops and the fab_clk
chain of 86), and your patterns must be generated for them.

Spare cells. The derivative holds 315 spare cells in 21 groups, for fixes
in metal alone. ``spare_cells.txt`` lists each with its master, the lower
left corner of its place in um and its orientation. Every group holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - ``TIELOx1`` (``spare_NN_tie``)
     - ties every input of the group (net ``spare_NN_low``)
   * - two ``SDFHx1`` scan flops
     - a register bit; clock, data, scan input and scan enable are tied low
   * - ``AND2x2``, ``OR2x2``, two ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``OAI21x1``
     - control terms
   * - ``AO22x1``, two ``INVx2``
     - a select, inverted or not
   * - ``XOR2x1``
     - a counter bit or its enable
   * - ``BUFx2``
     - a repeater or a hold delay

The groups stand in two columns through the south and datapath bands, in
the banks' centre channel, between the banks and the tables, above the
tables' channel and in the north band, so every standard cell lies within
20 um, across plus along the strip, of a group's centre. The spares are
fixed and marked untouchable in the database, and their outputs are open.
To use one, take its input off the tie net, wire it, and keep its
neighbours tied. A spare flop that takes a clock must be placed on a
chain, or be listed as unscanned, before the scan patterns are made
again. The spares do not count toward the requirements' size estimate:
the derivative has 27,133 placed cells, 26,818 without the spares.

The saturating count ECO
------------------------

``hurley_ssbi_compact_sat`` is the compact derivative of release 1.3 with
one change in the register map: CLIPPED_SYMBOLS holds at 65,535 instead of
wrapping, and any write to 0x014 clears it (``doc/interface.rst`` gives
the cases, the clear winning over a symbol counted on the same core_clk
edge). The change is made in metal alone, from eight of the derivative's
spare cells, so the base layers that you have ordered for the derivative
serve it. ``make handoff-sat-compact`` builds its views in
``build/compact/clip_saturate/handoff/`` with the file names above, and
``make handoff-read-sat-compact`` reads them back. Figures come from
release 1.4 (``runs/release_1_4.rst``).

Masks. Four masks differ from release 1.3's GDS: V1, M2, V2 and M3.
``masks.txt`` in the hand-off compares the two GDS files layer by layer,
merged over the whole hierarchy. Every base layer, M1 and every layer
from V3 up are equal.

.. list-table::
   :header-rows: 1

   * - Mask
     - Added (um2)
     - Removed (um2)
   * - V1
     - 0.0100
     - 0.0075
   * - M2
     - 1.1806
     - 0.0289
   * - V2
     - 0.0509
     - 0.0055
   * - M3
     - 1.7286
     - 0.0160

What you keep and what you take anew. The abstract equals the
derivative's in outline, pins and blockages, and the clock arrivals
(``clocks.txt``) and the scan chains (``scan_chains.txt``) are the
derivative's, so your floorplan, pin access, clock balance and scan
patterns stand. Every port's setup and hold slack in every mode and
corner lies within 0.1 ps of the derivative's, and no new path reaches a
port. You must take anew the GDS, both netlists and the SPEF, which hold
the new wiring, and ``spare_cells.txt``, which marks the eight spares that
the change uses. The Liberty views and constraints change only in their
figures below 0.1 ps. Your software must treat CLIPPED_SYMBOLS as a
saturating count that a write clears: read it once per control interval,
and write any value to 0x014 after the read, so that the next read counts
from the clear. A symbol counted between the read and the clearing write
is in neither read.

Spare cells. 307 cells stay spare: 286 gates and flops and the 21 tie
cells. The change uses, all in group 20 at x = 26.8 to 30.4 um and
y = 184.4 to 184.9 um, an INVx2, the OAI21x1, the NOR2x1, the OR2x2, one
NAND2x1, the AO22x1, the BUFx2 and the other INVx2. The group keeps its
two flops, the XOR2x1, the AND2x2, one NAND2x1 and the AO21x1, still tied.
