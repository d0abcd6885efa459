RTL freeze
==========

The RTL is frozen at commit f9ea996 ("Give each transform lane its own
copy of the stage and twiddle position"). Later RTL changes need a reason
from a report, a review or a failing test, and a new outline check.

Synthesis of the frozen RTL, in the clean-checkout run of ``make signoff``
recorded in ``signoff_clean_freeze.rst``, gave 23,575 cells, 4,294 of them
registers, and 4,575.5 um2, and its estimate of the layout met the clock of
1,000 ps with 3 ps to spare.

The floorplan stage sizes the core for 54% utilization of the standard
cells and the eight macros, in a die of aspect ratio 1:5, with margins of
0.54 um at the sides and 1.08 um at the ends. The core width is rounded to
a whole number of 0.054 um sites and the core height down to whole rows of
0.27 um::

   netlist: 3357.2 um2 of cells (1.0 outside the bands), 1287.4 um2 in 8 macros
   outline: die 42.228 x 211.140 um, core 41.148 x 208.980 um, utilization 54.0%

.. list-table::
   :header-rows: 1

   * - Outline to be fixed
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 42.228
     - 211.140
     - 8,916.0
   * - core
     - 41.148
     - 208.980
     - 8,599.1

The die width is fixed at 42.228 um in the floorplan settings
(``frozen_die_width``), so a later netlist keeps this outline and its
utilization follows the cells instead.
