First placement of the engine
=============================

The synthesized engine (22,851 cells, 3,288.4 um2, no SLVT) went through
the whole flow to detailed placement with the functional constraints, and
was timed at SS (0.63 V, 100 C) with ideal clocks and placement parasitics.
The netlist carried scan flops and the five unit clock gates.

The outline came out at 41.904 x 209.520 um, 54.05% utilized at the
floorplan and 59.46% after taps, scan and repair. All eight floorplan
checks and the three flow checks passed. Sign-off's early run, made on the
DEF of the next netlist, passed its lock, tap and constraint checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk WNS, TNS
     - +56.3 ps, 0
   * - fab_clk WNS, TNS
     - +1,053.3 ps, 0
   * - worst hold (ideal clocks, before repair)
     - -10.9 ps
   * - global route overflow
     - 0, usage 15.4%
   * - static drop, VDD and VSS (estimate)
     - 0.94%, 1.25% at 22.8 mW
   * - placed cells, area
     - 25,559, 3,745.9 um2
   * - scan flops, chains
     - 4,271 in seven chains of 597 or 598 and one of 86

The worst paths all lie inside the multiplier and squarer pipelines, so
wire does not yet limit the design::

   core_clk  56.3  u_squarer/field_real[1]/QN -> u_squarer/square_real[30]/D
   core_clk  62.5  u_squarer/field_real[18]/QN -> u_squarer/square_real[62]/D
   core_clk  64.3  u_transform_datapath/twiddle_lane[1].twiddle_imag[2]/QN
                   -> u_transform_datapath/twiddle_lane[1].u_multiplier/real_by_imag[26]/D
   core_clk  64.7  u_canceller/u_equalizer_multiplier/real_by_real[0]/QN
                   -> u_canceller/u_equalizer_multiplier/product_real[27]/D
   fab_clk 1053.3  ahb_hsel -> u_ahb_slave/state[1]/D

The tightest global-routing spot, 83% of what detailed routing can fill,
lies at the mouth of the bank channel (24 to 26 um, 114 to 116 um), where
the datapath's read and write buses enter between the banks.

The placer kept 77% to 93% of the south, datapath, banks and canceller
units in their bands, but only 35% of the register interface, which
spreads from the 24-row north band into the canceller band. The bands are
sized by area, and the check holds each under 70% (south 58.5%, datapath
57.3%, banks 44.5%, canceller 52.5%, north 55.8%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
   * - floorplan
     - 2.1
   * - grid
     - 1.6
   * - scan swap
     - 2.4
   * - global placement
     - 9.0
   * - scan stitching
     - 2.2
   * - detailed placement
     - 12.7

Not checked here: hold after the clock tree, the shift mode, routing and
DRC, which later stages own. The drop rests on the slow libraries'
default activity and the specification's macro powers.
