Hand-off views and their read as an integrator
==============================================

The hand-off constraints used to source the sign-off helper by an absolute
path, which an integrator does not have, and the hand-off held no
shift-mode views, no clock arrivals and no pin list in edge order. The
views are now built from the layout by ``make handoff``, and ``make
handoff-read`` reads them back in fresh timing sessions that see only
``build/handoff`` and the kit.

What was run
------------

From an empty build folder on the layout of commit 4c2c3b4:

.. list-table::
   :header-rows: 1

   * - Command
     - Output
     - Time
   * - ``make final``
     - ``build/layout``, ``build/handoff``
     - about 2 minutes
   * - ``make handoff``, after removing ``build/handoff`` and
       ``build/views``
     - ``build/handoff``, logs in ``build/views``
     - 22 s
   * - ``make handoff-read``
     - ``build/handoff-read``, with ``port_slack.txt``
     - 5 s, ten sessions
   * - ``make handoff-read HANDOFF_READER="openroad -threads 4
       -no_init -no_splash -exit" HANDOFF_READ_DIR=build/handoff-read-openroad``
     - ``build/handoff-read-openroad``
     - about 20 s
   * - ``signoff run signoff/hurley_ssbi.toml --only slack --out
       build/signoff-handoff``
     - ``build/signoff-handoff``
     - 132 s, 39 of 39 items passed

Each block session reads the kit's technology, cell and SRAM LEFs and the
kit's Liberty of its corner, links ``hurley_ssbi.v``, reads
``spef/hurley_ssbi_CORNER.spef`` and ``sdc/hurley_ssbi.MODE.sdc``, and
times the block flat. Each cell session reads the kit's technology LEF,
``hurley_ssbi.lef`` and the view of its mode and corner, links a wrapper
whose ports reach the engine's pins straight, checks that the abstract,
the view and the netlist have the same 170 signal pins with the same
directions, and times the cell with ``sdc/cell/hurley_ssbi.MODE.CORNER.sdc``.
Both stop on an unconstrained endpoint, apart from the nine idle ports of
the register map and, on the cell, the asynchronous ``core_rst_n``.

Resolving the reference registers
---------------------------------

The generator loads SS, TT and FF in one session and lets the helper pick
each clock's register nearest the mean arrival at all three, as sign-off
does with one corner. The first version read the project's constraints as
they are, with ``set_driving_cell`` on every input, the clock ports
included. That put every clock arrival 23 ps later than the views see it,
because the views are written without port drivers. The generator now
reads the project's mode constraints beside the driver-free shared
constraints of the hand-off:

.. list-table::
   :header-rows: 1

   * - Mean core_clk arrival at the registers (ps)
     - SS
     - TT
     - FF
   * - with the port drivers
     - 203.3
     - 148.1
     - 116.8
   * - without, as the views see it
     - 179.9
     - 133.7
     - 107.4

The registers picked are ``u_working_memory/lane_sample[114]$_DFF_P_`` for
core_clk and ``u_ahb_slave/ahb_hrdata[19]$_SDFFE_PP0P_`` for fab_clk, the
same in both modes.

Timing the cell
---------------

The first cell sessions took the clocks as ideal, and the timer then took
the view's insertion delay off the port arcs, so the shift mode at SS read
its input setup 169.9 ps worse and its output hold 161.2 ps worse than the
block. The cell budgets now propagate the clocks.

The outputs then read 8.7 to 18.8 ps better on the cell than on the block.
The block's report showed 497.4 ps from the clock pin to
``decision_valid`` at SS, and the view's arc gave 473.8 ps, the same
path without the 5% late derate. The inputs matched to 0.1 ps, so the
view's setup and hold checks carry the derates and its clock-to-output and
combinational arcs do not. The cell budgets now derate the view's delay
arcs as the block's cells. What is left on the outputs is the clock
reconvergence credit that the block's own timing gives and a cell cannot.

.. list-table::
   :header-rows: 1

   * - Shift mode at SS, cell minus block (ps)
     - Ideal clocks
     - Propagated
     - Propagated and derated
   * - input setup
     - -169.9
     - 0.0
     - 0.0
   * - input hold
     - +67.4
     - 0.0
     - 0.0
   * - output setup
     - +228.6
     - +18.8
     - -4.9
   * - output hold
     - -161.2
     - +8.7
     - -5.0

Result
------

``make handoff-read`` passed, with ten sessions, ten warnings and no
error. Slack of the port paths, block as read flat and cell as read from
its view, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Input setup, block and cell
     - Input hold
     - Output setup
     - Output hold
   * - func
     - SS
     - 114.5 and 114.5
     - 22.2 and 22.2
     - 154.0 and 148.5
     - 63.7 and 58.7
   * - func
     - TT
     - 233.2 and 233.2
     - 11.8 and 11.8
     - 263.3 and 259.5
     - 38.7 and 35.2
   * - func
     - FF
     - 294.6 and 294.6
     - 5.7 and 5.7
     - 327.1 and 324.0
     - 24.6 and 21.7
   * - shift
     - SS
     - 4,564.5 and 4,564.5
     - 22.2 and 22.2
     - 4,644.1 and 4,639.2
     - 63.7 and 58.7
   * - shift
     - FF
     - 4,744.6 and 4,744.6
     - 5.7 and 5.7
     - 4,802.6 and 4,799.5
     - 24.6 and 21.7

The block as read flat has a setup slack of 66.4 ps at SS (core_clk;
fab_clk 1,071.2 ps) and a hold slack of 5.7 ps at FF, both in the
functional mode. Sign-off's slack run on the same layout read 80.0 ps and
6.3 ps. Sign-off drives the ports, the clock ports included, which moves
the hold by 0.6 ps. The setup differs on the same path
(``u_squarer/field_real[30]`` to ``u_squarer/square_real[61]``), which the
router's timer reads at 66.9 ps with the project's own constraints too,
so the 13.6 ps lie between the two timers and extractions, not in the
hand-off.

Warnings and errors
-------------------

No error. The router's own lines are quoted in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Count
     - Sessions
     - Meaning
   * - 5
     - block
     - 18 cells of the kit's sequential Liberty (the ``DFFHQNH2V2X``
       family and its kin) have no master in the cell LEFs read, so they
       are barred from use. The netlist uses none of them.
   * - 5, one for each view
     - cell
     - the view's four constant read-data pins (``ahb_hrdata[31:28]``)
       have no timing group, so no path passes them. The register map
       ties them low.

The views' own sessions warn once each that the timing model leaves out
path exceptions with ``-through`` or ``-to``. Every such exception of the
constraints lies between two registers inside the block, so no port arc
is affected.

The read with OpenROAD 26Q2
---------------------------

The same script ran once in OpenROAD 26Q2, to see whether an integrator
with the open tool gets the same figures. The cell sessions gave the same
slack in every mode and corner. The block sessions differed in two ways,
and the read failed on the second:

- Output slack read better, at SS by 26.6 ps for setup and 18.8 ps for
  hold. OpenROAD takes the reference register's late arrival for an
  output's setup capture and its early one for hold, where the router's
  timer takes the early one for setup and the late one for hold, with a
  reconvergence credit. Sign-off's output figures (181.5 ps for setup at
  SS) agree with OpenROAD's reading. The cell budgets follow the safer one.
- In the shift mode 6,347 endpoints were unconstrained. With
  ``test_mode`` held at 1 the clock gates' test enables are 1, and
  OpenROAD passes no clock edge through such a gate, so the registers
  behind the gates are untimed. The integration guide says so.

OpenROAD also printed 100 warnings (STA-1212, a timing group from an
output port) on the kit's Liberty and the same five about cells without a
LEF master, and none on the hand-off's files.

Failing on a bad input
----------------------

The read ran once on a copy of ``build/handoff`` with two faults: the
reference register of the functional constraints renamed
(``lane_sample[999]``), and ``decision_start`` renamed in the TT view. It
exited with 1 and 16 failure lines. The three functional block sessions
stopped when ``set_input_delay`` found no reference pin, and the cell
session at TT failed on the pin that the abstract and the view do not
share and stopped where the view's pins differ from the netlist's.

The two generators stopped on faulty inputs too. The constraints
generator, given a copy of the functional constraints that also sources a
file under ``/tmp``, stopped on that line. The views script, given
hand-off constraints with an added ``set_input_transition``, wrote the
Liberty view and then stopped, because the cell budgets have no rule for
that command.

Not checked
-----------

- The GDS is copied, not read. The deck of sign-off reads the layout's GDS.
- No chip-level placement or route was made against the abstract, so the
  abutment of copies and the meeting of a chip M9 grid with the block's
  pins, under the abstract's obstruction of M9, are unchecked.
- The three SPEF files are one extraction, because the kit has one set of
  rules.
- The SRAMs have typical views only, so every figure at SS and FF that
  passes through them is an estimate.
- The cell budgets leave ``core_rst_n`` as a maximum delay from the port
  without the reference register's arrival. On the combinational arc to
  ``decision_valid`` that reads 166.6 ps looser at SS on the cell than on
  the block, which has 194 ps there.
- The figures belong to today's layout. The power grid and the hold repair
  are changing, and the views, the reference registers and these figures
  change with them.
