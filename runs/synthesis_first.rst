First synthesis of the whole engine
===================================

The integrated RTL was synthesized with the functional constraints at the SS
corner, LVT cells only, every register kept and each unit kept as a module.
The netlist was then placed by the CI flow (floorplan, grid, scan swap,
global placement, scan stitching, detailed placement) and timed at SS with
ideal clocks and placement parasitics.

Settings compared
-----------------

The first run used the constraints' 5% late derate alone. Synthesis trades
spare time for area and leaves its latest paths just inside the period, so a
second run derated late cell delays by 10% to keep room for the scan flops,
the clock tree and the placed wires. It cost 0.6% of cell area.

.. list-table::
   :header-rows: 1

   * - Synthesis derate
     - Cells
     - Registers
     - Cell area (um2)
     - Estimate slack (ps)
     - SLVT cells
   * - 5%
     - 22,802
     - 4,278
     - 3,284
     - +2
     - 0
   * - 10%
     - 23,085
     - 4,278
     - 3,311
     - +5
     - 0

The 10% run is kept. Placed at 54% utilization it gave 25,832 cells with
scan and repair buffers, a worst setup slack of +16.7 ps on one squarer
path and +65 ps on the next, and no negative total slack. Hold was -11 ps
before any hold repair and with ideal clocks, which the clock tree stage
has to mend. SLVT cells were not needed.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Planned
     - Synthesized
   * - ingress
     - ``u_sample_ingress``
     - 1,500
     - 196
   * - scheduler
     - ``u_pass_scheduler``
     - 2,000
     - 303
   * - addressing
     - ``u_bank_addressing``
     - 2,500
     - 620
   * - working memory
     - ``u_working_memory``
     - 3,000
     - 1,849
   * - transform datapath
     - ``u_transform_datapath``
     - 22,000
     - 9,005
   * - squarer
     - ``u_squarer``
     - 5,000
     - 4,497
   * - canceller
     - ``u_canceller``
     - 7,000
     - 3,241
   * - egress
     - ``u_decision_egress``
     - 2,500
     - 1,985
   * - register interface
     - ``u_ahb_slave``, ``u_register_bank``, ``u_cdc_handshake``
     - 3,000
     - 798
   * - wrappers and top
     - clock gates, holds, reset synchronizers, glue
     - 200
     - 583

The synthesized netlist holds 23,077 logic cells and the eight macros
(1,218 um2), against a planned 50,000 placed cells. Synthesis leaves the
buffering of wide nets, the clock tree and scan to layout, which added
2,700 cells by detailed placement. The transform datapath is under half its
planned size, so the specification's size table needs the placed count of
the first full layout.

Worst paths at synthesis
------------------------

By the layout estimate that synthesis optimises against, the latest paths
are the twiddle products of the transform datapath's complex multipliers:

.. code-block:: text

   u_transform_datapath/twiddle_lane[2].twiddle_imag[3] to
     twiddle_lane[2].u_multiplier/imag_by_imag[26]   arrives 963.9 ps, slack 4.5 ps
   u_transform_datapath/scaled_real[24] to
     twiddle_lane[1].u_multiplier/real_by_real[27]   arrives 966.7 ps, slack 5.7 ps
   decision_ready to u_decision_egress/store_count[4] arrives 907.1 ps, slack 61.8 ps
   u_sample_ingress/count[1] to sample_ready         arrives 181.3 ps, slack 67.5 ps

The synthesis report by fan-out alone shows misses of up to 2 ns on the bank
write masks, whose 32-pin nets synthesis leaves unbuffered for layout. They
are met after placement.

Not checked here: timing after clock tree synthesis, the fast corner, and
any figure that rests on the SRAM macros, whose typical-only views make
those figures estimates.
