Routed layout of the netlist with lane copies
============================================

The RTL gave each transform lane its own copy of the stage and twiddle
position, and synthesis then gave 23,575 cells with 4,294 registers. The
same flow took the new netlist to the final database, and two things in
the back end changed on the way.

First, the routed repair stage found one end under its hold margin of 5 ps
at FF (3.8 ps, a scan input of ``u_decision_egress``), but the router's
hold repair also pads the ends that meet the margin narrowly, and it put in
378 buffers and resized 131 cells for it::

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
       final |     131 |     378 |            0 |    +0.6% |   9.194 |   0.000 | u_decision_egress\/store\[17\]\[7\]$_DFFE_PP_/SI

On a routed database each of these costs a net routed again, so the routed
repair now pads only the ends that miss, by the router's own option in
``tools/hooks/eco.tcl``. The same repair then took two buffers.

Second, sign-off's slack run on that layout passed, but with 1.2 ps of hold
at FF on a sample input, where the flow had read 5.2 ps::

   pass hold/func/FF: 0.001187 ns (at least 0), sample_data[4] to u_sample_ingress/entry[0][4]$_DFFE_PP_/D

The port budgets count from the register nearest the mean clock arrival.
The flow read the constraints with the slow corner alone, so it took a
register near the slow corner's mean, while sign-off takes one for each
corner. At FF the flow's reference stood 4 ps later than sign-off's. Each
stage now reads the constraints again once both corners are loaded. The
flow then read 0.4 ps on the routed layout, within a picosecond of
sign-off, and the routed repair padded the 26 ends under 5 ps with 14
buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Padding all near ends
     - Missing ends only
     - Reference at both corners
   * - hold buffers added by the routed repair
     - 378, and 131 cells resized
     - 2
     - 14
   * - hold at FF after routing, flow (ps)
     - 3.8
     - 3.8
     - 0.4
   * - hold at FF after the routed repair, flow (ps)
     - 9.2
     - 5.2
     - 6.2
   * - hold at FF, sign-off (ps)
     -
     - 1.2
     - 6.3
   * - router violations after the routed repair
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - detailed placement
     - 7.3
     -
     -
     -
     -
     - 3,816.1
   * - clock tree
     - 5.1
     - 30.5
     - -33.7
     -
     -
     - 3,819.2
   * - timing repair
     - 19.2
     - 59.3
     - 10.1
     -
     -
     - 3,921.1
   * - global route
     - 7.2
     - 57.2
     - -4.0
     - 0
     -
     - 3,921.1
   * - detailed route (8 threads)
     - 12.3
     - 66.4
     - 0.4
     - 0
     - 0
     - 3,921.1
   * - routed repair
     - 10.7
     - 66.4
     - 6.2
     -
     - 0
     - 3,922.1
   * - fill
     - 3.6
     -
     -
     -
     -
     -

Not checked by the flow: shift-mode timing, which only sign-off times.
