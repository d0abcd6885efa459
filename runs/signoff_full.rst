Whole sign-off of the routed layout
===================================

The routed layout with the slew fix of the first routed run (``final.def``,
``final.gds``) went through the whole sign-off run, with ``--record``. It
passed every check that applies, so nothing was added to the pending list
and the routed repair stage had nothing to mend::

   SIGNOFF PASS hurley_ssbi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 24 minutes 48 seconds on four cores, with other simulations
on the machine. The lines below are taken from its report.

Timing, at the worst corner of each check::

   pass setup/func/SS: 0.073145 ns (at least 0), u_transform_datapath/twiddle_lane[1].twiddle_real[0]$_DFF_P_/QN
        to u_transform_datapath/twiddle_lane[1].u_multiplier/real_by_real[18]$_DFF_P_/D
   pass hold/func/SS: 0.021936 ns (at least 0), scan_in[4] to u_cdc_handshake/access_write_data[27]$_DFFE_PP_/SI
   pass output_setup/func/SS: 0.16976 ns (at least 0), u_sample_ingress/count[1]$_DFF_P_/QN to sample_ready
   pass port_skew/func/SS/core_clk: 0.0047815 ns (at most 0.05), 0 of 150 port registers over
   pass slew/func/TT: 24.232 ps (at most 60), u_transform_datapath/rounded_imag[58]$_DFF_P_/CLK

Electrical::

   pass slew/func/SS: 0 pins over; worst u_egress_gate/u_cell/SE 0.2612 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_transform_datapath/_2805_/Y 12.16 fF (at most 23.04)

Power and static drop::

   pass total: 41.05 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 2.1503 % (at most 3), 15.1 mV at u_working_memory/u_bank1/u_macro (4.72, 150)
   pass drop/VSS: 2.1161 % (at most 3), 14.8 mV at u_working_memory/u_bank2/u_macro (37.292, 121.92)

Decks and routing::

   pass deck: ran 258 rules
   note: the deck ran on 36 of the die's 110 windows; --seed draws others
   note: 22439 markers lie in 14 rules that stock blocks break too, and are not judged
   pass opens: 0 of 28412 nets open          (lvs)
   pass ports: 0 of 172 ports lack their label on their pin
   pass rules: 0 violations                  (routing)

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, after routing
     - Sign-off
   * - setup slack at SS (ps)
     - 66.2
     - 73.1
   * - hold slack at FF (ps)
     - 7.3
     - 7.0
   * - hold slack at SS (ps)
     - 22.0
     - 21.9
   * - clock skew, core_clk (ps)
     - 8.8 (placement estimate)
     - 12.4
   * - cell area (um2)
     - 3,864.9
     - 3,866.1
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 0%
     -

Among the 100 worst setup paths at SS in the flow's own timing, the
start registers are equalizer words, twiddle values, lane samples, squarer
fields and scaled samples. None starts at a stage select, twiddle address
or mode register.

Not checked or estimated: the drop and the power rest on the macros'
typical views and the macro powers of the specification, and DRC ran on
36 of 110 windows. The SRAMs are black boxes in the DRC and LVS decks.
Hold at FF has 7 ps in hand. Flat timing at the top can read hold inside a
block a few ps worse than the block's own run, so the top must check it.
