Clean-checkout sign-off at RTL freeze
=====================================

``make signoff`` ran from a fresh clone of commit 2d76ba9, which holds the
frozen RTL of commit f9ea996 and the fixed die width, into an empty build
folder. It synthesized the RTL, built the layout stage by stage to the
GDS and the hand-off views, ran the whole sign-off command with every
group in func and shift modes at SS, TT and FF, and then the eight own
checks. It took 12 minutes 24 seconds on a 15-core machine, with
four threads for each tool, and nothing else running::

   SIGNOFF PASS hurley_ssbi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed

Every figure equals that of the earlier whole run on the same RTL
(``route_lane_copies.rst``), because the thread counts are pinned and the
fixed die width gives the outline that the netlist gave before.

Timing, worst item of each check::

   pass setup/func/SS: 0.080027 ns (at least 0), u_squarer/field_real[30]$_DFF_P_/QN to u_squarer/square_real[61]$_DFF_P_/D
   pass hold/func/FF: 0.006306 ns (at least 0), sample_data[31] to u_sample_ingress/entry[0][31]$_DFFE_PP_/D
   pass output_setup/func/SS: 0.18151 ns (at least 0), u_port_reset_sync/second_stage$_DFF_PN0_/QN to decision_valid
   pass setup/shift/SS: 0.81546 ns (at least 0), u_ahb_slave/request_index[2]$_DFFE_PP_/QN to u_cdc_handshake/access_index[2]$_DFFE_PP_/D
   pass hold/shift/FF: 0.006306 ns (at least 0), sample_data[31] to u_sample_ingress/entry[0][31]$_DFFE_PP_/D
   pass port_skew/func/SS/core_clk: 0.007659 ns (at most 0.05), 0 of 150 port registers over
   pass port_skew/func/SS/fab_clk: 0.0004822 ns (at most 0.125), 0 of 73 port registers over

Electrical, power and drop::

   pass slew/func/SS: 0 pins over; worst hold2416/Y 0.2482 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_transform_datapath/twiddle_lane[3].u_multiplier/_3432_/Y 3.284 fF (at most 23.04)
   pass total: 41.16 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 2.1431 % (at most 3), 15 mV at u_working_memory/u_bank1/u_macro (4.72, 152.16)
   pass drop/VSS: 2.1094 % (at most 3), 14.8 mV at u_working_memory/u_bank3/u_macro (37.508, 152.16)

Decks and connectivity::

   pass deck: ran 258 rules
   note: the deck ran on 36 of the die's 110 windows; --seed draws others
   note: 21730 markers lie in 15 rules that stock blocks break too, and are not judged
   pass opens: 0 of 28938 signal nets open
   pass rules: 0 violations
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Own checks::

   scan-shift PASS: 8 chains, 4288 flops, each returned the pattern after exactly its length (86 to 601 edges)
   reset-unknown PASS: 6 runs (RTL and netlist, resets core, fabric, both), no control output unknown over 22588 clock edges
   slvt-share PASS: 0.00% SLVT (0 of 26141 cells), limit 28%
   loop-latency PASS: 10 cycles in the RTL, 10 measured, limit 11
   utilization PASS: 61.21% of the core in cells, taps and macros (54.01% at the floorplan, target 54%)
   pin-sides PASS: 170 pins, none east or west, sample and decision pins south, the rest north, both edges in the order of pin_order.txt
   fanout-paths PASS: none of the 100 worst setup paths (down to 111.3 ps) starts at one of the 297 fan-out registers
   scan-out-slack PASS: worst func-mode setup slack to scan_out at SS 332.1 ps (scan_out[2]), limit 0

Not checked or estimated: the SRAMs have typical views only, which serve
SS and FF with the derate of the constraints, and their power is the
specification's figure. The deck ran on 36 of 110 windows, and the SRAMs
are black boxes in the deck and the connectivity trace, which extracts no
device. Hold at FF has 6.3 ps in hand at a sample input, so the top level
must check the sample port's hold with its own clock arrival.
