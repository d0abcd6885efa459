Fencing the south and north bands
=================================

The first placement left most of the register interface outside the north
band and part of the decision egress halfway up the datapath band. Both
face ports, so fencing their units into their bands might have shortened
the port paths. A trial put the units of the south and north bands into
placement regions for global placement, and left the other bands as
guides.

On the first netlist the trial was judged at global placement. The fenced
units stayed wholly inside their bands, but the core_clk slack fell from
+70.6 ps to +20.3 ps, and the worst output port path from +161.8 ps to
+131.2 ps. Only the sample inputs gained (+148.9 ps to +157.0 ps).

On the second netlist the same trial went through detailed placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Guides only
     - South and north fenced
   * - core_clk WNS
     - +16.7 ps
     - +53.2 ps
   * - sample inputs, worst slack
     - +129.6 ps
     - +102.2 ps
   * - decision outputs, worst slack
     - +173.1 ps
     - +171.1 ps
   * - scan outputs, worst slack
     - +365.2 ps
     - +358.4 ps
   * - south, north units in their band
     - 48%, 39%
     - 100%, 100%
   * - global placement wire length
     - 114,381 um
     - 116,365 um

Here the fences raised the core_clk slack, but the worst path without them
is a squarer adder whose first stage was pulled towards the working memory
register that feeds it, not a port path::

   core_clk 16.7  u_working_memory/lane_sample[32]/QN -> u_squarer/pair_real[15]/D
                  SDFHx1 QN driving 5 loads and 9.2 fF (101 ps), then 15 full adders

Every port path got worse or stayed, which is what the fences were for, and
the wire length grew. The two netlists disagree on the internal slack by
more than the fences change it, so that figure is noise of the placement.
The bands stay guides. The squarer path is left to timing repair after the
clock tree, where upsizing the register fixes most of its 101 ps.
