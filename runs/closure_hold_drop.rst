Hold margin and static drop at closure
======================================

Run ``closure_hold_drop`` took commit c02c137 from the grid stage to the
final database, and then ran ``signoff run --only
slack,electrical,power,ir,routing`` on it. The baseline is the whole
sign-off run ``signoff_clean_freeze`` at commit 2d76ba9.

Hold at FF
----------

Sign-off read 6.3 ps of hold at FF from ``sample_data[31]`` to
``u_sample_ingress/entry[0][31]``. The port budgets count from the
register nearest the mean clock arrival, which the clock reached at
109.6 ps. The ingress registers sit behind the ingress clock gate and two
more buffer levels, and the clock reached them at 129.5 ps, 20 ps later.
The data path held only the port buffer (``BUFx2``, 17 ps) and the enable
mux (``AO32x1``, 22 ps)::

   0.1096 ^ u_working_memory/bank_write_sample[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1275 v input1951/Y (BUFx2_ASAP7_75t_L)
   0.1492 v u_sample_ingress/_155_/Y (AO32x1_ASAP7_75t_L)
   0.1295 ^ u_sample_ingress/entry[0][31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.0063   slack (MET)

The step from the flow's extraction to sign-off's was 0.1 ps on that
path, so it did not set the margin. The step from placement estimates to
routed wires did: the repair before routing left 14.9 ps at FF, and the
routed clock then reached the ingress registers later, which left 1.7 ps.
The routed repair padded only the ends under its 5 ps margin.

The repair before routing now aims at 15 ps and the routed repair at 12 ps.
After routing, 54 ends lay under 12 ps, and the routed repair put in 23
buffers for them, on the sample inputs ahead of the port buffer
(``hold4038`` on ``sample_data[28]``, for example)::

   [INFO RSZ-0046] Found 54 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers. The
constraints did not change.

Static drop
-----------

Sign-off read 15.0 mV (2.14%) on VDD at ``u_working_memory/u_bank1`` and
2.11% on VSS. Each bank draws 6.8 mW at the workload, its Liberty power
plus the specification's 1.2 mW. The currents that sign-off's analysis
wrote show a bank's 9.7 mA coming down a single M7 strap at x = 3.2 um,
then through one or two M5 straps and single V4 cuts into its 18 bars.

To find the cause, the routed layout's grid was rebuilt with each variant
and solved by the router's grid analysis, with sign-off's power for every
instance and the kit's sheet resistances. The baseline gave 2.05% on VDD
and 2.24% on VSS there, against sign-off's 2.14% and 2.11%. With the
specification's macro powers in place of sign-off's, it gave 0.83% on VDD
and 0.86% on VSS, and with the flow's resistance of M8 and M9 (0.34 and
0.36 ohm a square, against sign-off's 0.40) 2.01% and 2.17%. The macro
power therefore makes most of the gap to the implementation guide's
earlier 0.4% by hand and 0.94% from the router, and the rest is the cells'
power, which the router took from the placed design at SS.

An earlier solve of the same kind gave 0.60% with the specification's
macro powers. It ran on sign-off's own copy of the database, whose
escaped instance names matched only 3,283 of the 26,148 instances, so
the macros drew no power there. It was run again on the flow's database,
where every instance matched, and the figures above are those.

.. list-table::
   :header-rows: 1

   * - Grid variant
     - VDD (%)
     - VSS (%)
   * - first grid
     - 2.05
     - 2.24
   * - four M9 pairs instead of two
     - 1.87
     - 1.79
   * - M7 and M8 at 5.4 um
     - 1.45
     - 1.43
   * - M5 and M6 straps at 1.08 um over the macros
     - 1.47
     - 1.19
   * - M5 at 1.08 um over the macros, M8 at 5.4 um
     - 1.35
     - 1.39
   * - M5 and M6 at 2.16 um over the macros, M8 at 5.4 um
     - 0.96
     - 1.10
   * - M5 and M6 at 1.08 um over the macros, M8 at 5.4 um
     - 0.77
     - 0.79

The M9 pins stay at two pairs, since the chip's grid meets them. M8 carries
no signal, so its pitch costs no track. The 2.16 um macro straps leave about
two thirds of the M5 and M6 tracks over the macros for signals, where 1.08
um would leave about a third for 0.2% more. The layout took the 2.16 um
straps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_clean_freeze
     - closure_hold_drop
   * - hold at FF, sign-off (ps)
     - 6.3
     - 12.1
   * - worst hold path at FF
     - ``sample_data[31]`` to ``u_sample_ingress/entry[0][31]``
     - ``u_butterfly/sum_imag[16]`` to ``half_imag[2][14]`` (scan input)
   * - hold on the sample inputs at FF (ps)
     - 6.3
     - 12.7
   * - setup at SS, sign-off (ps)
     - 80.0
     - 81.0
   * - hold buffers
     - 1,363
     - 2,026
   * - static drop, VDD (%)
     - 2.14 (15.0 mV at bank 1)
     - 1.09 (7.6 mV at bank 1)
   * - static drop, VSS (%)
     - 2.11
     - 0.98 (6.9 mV at bank 2)
   * - power (mW)
     - 41.2
     - 41.2
   * - SLVT share (%)
     - 0
     - 0
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

The slack, electrical, power, drop and routing checks passed. The whole
sign-off run on this layout is recorded with the release.
