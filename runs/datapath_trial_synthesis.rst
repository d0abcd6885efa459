Trial synthesis of the datapath units
=====================================

Each datapath unit was synthesized alone to check its pipeline against the
1.0 GHz clock before integration. The runs used the block's own synthesis
settings (SS corner, LVT cells, every register kept) with a 1,000 ps clock,
30 ps of setup uncertainty and a 5% late derate. Inputs arrived 150 ps after
the clock, as from the lane register, and outputs were due at half the
period. The same units were then built for an 800 ps clock, which leaves a
fifth of the period for the wires of the placed strip, and for a 500 ps
clock, whose miss gives the deepest stage of the fastest build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 1,000 ps
     - Registers
     - Area (um2)
     - Planned cells
     - 800 ps clock
     - Deepest stage, fastest build
   * - ``transform_datapath``
     - 8,962
     - 1,363
     - 1,271
     - 22,000
     - met, 9,860 cells
     - 580 ps, twiddle products
   * - ``squarer``
     - 4,652
     - 847
     - 656
     - 5,000
     - met, 4,876 cells
     - 485 ps, squares
   * - ``canceller``
     - 3,356 and 4 macros
     - 534
     - 476 and 301 of macros
     - 7,000
     - missed by 0.3 ps, 3,667 cells
     - 568 ps, equalizer products

At 1,000 ps every unit met its clock, and synthesis spent the spare time on
area, so its latest paths there end close to the period. The deepest stage
is the one that forms the four 16x12 products of a complex multiplier. It
takes about 580 ps in the fastest build, against the 800 ps that a stage may
use. The exact sum of the products in the next stage, the rounding stages
and the butterfly adds are all shallower.

A split of the 12-bit factor into two 6-bit halves was tried before the
units were written. The eight half products of a complex multiplier took
about 670 ps in the fastest build, against 650 ps for one whole 16x12
product, so the multipliers use whole products. No stage had to be
rebalanced, and the canceller's miss of 0.3 ps at 800 ps lies within the
noise of the estimate.

The datapath comes to about 17,000 cells against the 34,000 planned.

Not checked
-----------

These runs had no floorplan, so the long wires of the lane buses are only
estimated. Hold, scan and the fast corner were not looked at. The 64x28
macros have a typical timing view alone, so the canceller's memory paths
are estimates.
