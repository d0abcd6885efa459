Release 1.0
===========

Release 1.0 is commit c9714bd. It was cloned afresh into a new folder,
with ``build`` a link to an empty build folder outside the checkout, and
two runs followed, one after the other, on the 15-core machine with four
threads for each tool.

``make signoff`` synthesized the RTL, built the layout stage by stage to
the GDS and the hand-off views, ran the whole sign-off command and the ten
own checks. It took 19 minutes 19 seconds (1,159 s)::

   SIGNOFF OPEN hurley_ssbi (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 10 passed, 0 failed

``signoff run signoff/hurley_ssbi.toml -j 4 -v --release --out
build/signoff-release`` then ran the release bars on the same build. It
took 14 minutes 35 seconds (875 s) and exited with 1::

   FAIL  gatesim      22 of 24 items passed, 693 s
   SIGNOFF FAIL hurley_ssbi (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The release is therefore not signed off. Its one open item is the
gate-level simulation of the loading run with ``test_mode`` high from
reset, on the synthesized and the final netlist. ``signoff/pending`` lists
both items with reasons that start with ``tool:``, because the simulator
keeps a term of the test-mode reset muxes at its value from time 0
(``runs/gatesim_test_mode.rst``). The netlists are proved equal to the RTL
with ``test_mode`` at 1, and the own check ``test-mode-netlist`` passed the
same run on both netlists from five starts each. The release bars allow
no open item, so they fail on it. The release went on from this routed
database, with the item listed.

Every one of the 94 figures of the ``make signoff`` run equals that of run
``signoff_closure`` on the same layout, but the simulation time of the
bench, and the ``record`` check, which compares the run with
``runs/signoff.csv``, passed. The main figures::

   pass setup/func/SS: 0.081018 ns (at least 0), u_squarer/field_real[30]$_DFF_P_/QN to u_squarer/square_real[61]$_DFF_P_/D
   pass hold/func/FF: 0.012089 ns (at least 0), u_transform_datapath/u_butterfly/sum_imag[16]$_DFF_P_/QN to u_transform_datapath/u_butterfly/half_imag[2][14]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk: 0.0086058 ns (at most 0.05), 0 of 150 port registers over
   pass total: 41.23 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.0856 % (at most 3), 7.6 mV at u_working_memory/u_bank1/u_macro (4.72, 152.16)
   pass drop/VSS: 0.982 % (at most 3), 6.87 mV at u_working_memory/u_bank2/u_macro (37.508, 124.08)
   pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   pass die_area_um2: 8916 (at most 8917)

Own checks::

   scan-shift PASS: 8 chains, 4288 flops, each returned the pattern after exactly its length (86 to 601 edges)
   reset-unknown PASS: 6 runs (RTL and netlist, resets core, fabric, both), no control output unknown over 22588 clock edges
   test-mode-netlist PASS: 10 loading runs with test_mode high from the start passed (synth, final)
   slvt-share PASS: 0.00% SLVT (0 of 26804 cells), limit 28%
   loop-latency PASS: 10 cycles in the RTL, 10 measured, limit 11
   utilization PASS: 61.82% of the core in cells, taps and macros (54.01% at the floorplan, target 54%)
   pin-sides PASS: 170 pins, none east or west, sample and decision pins south, the rest north, both edges in the order of pin_order.txt
   fanout-paths PASS: none of the 100 worst setup paths (down to 111.0 ps) starts at one of the 297 fan-out registers
   scan-out-slack PASS: worst func-mode setup slack to scan_out at SS 331.2 ps (scan_out[2]), limit 0
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules

``make handoff-read`` then read the views of the release build back in
fresh sessions and gave the port slack of ``runs/signoff_closure.rst``::

   read-handoff PASS: 10 sessions, 10 warnings, no error

Open at the release, as the README lists: the gate-level test-mode item
above, the SRAMs' typical-only views and estimated power, the
clock-enable mutants that survive sign-off's draw and the seed-2 draw
below its bar, and the 15 design rule windows that sign-off's draw does
not reach, which the own check ``window-drc`` covers.
