Whole sign-off at closure
=========================

``make final`` and the whole sign-off command with ``--record`` ran on
commit d5889ad, in the working build folder: the layout of commit c02c137
(``closure_hold_drop.rst``), with the RTL's clock-rule assertions, which
leave the synthesized netlist byte for byte the same. The own checks
followed, and ``make own-window-drc`` once it was added in commit 3030eff.
The run wrote its figures to ``runs/signoff.csv``, so later runs are
compared with them::

   SIGNOFF OPEN hurley_ssbi (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 9 passed, 0 failed
   window-drc PASS: 15 windows outside sign-off's draw, no marker beyond the 15 stock rules

The one open check is the gate-level loading run with ``test_mode`` high
from reset. ``signoff/pending`` lists its two items as faults of the
simulator, and ``runs/gatesim_test_mode.rst`` gives the trace. The own
check ``test-mode-netlist`` stands in for them and passed::

   OPEN  gatesim      22 of 24 items passed, 650 s
         fail synth/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns: sample_ready still low 110 cycles after core_rst_n rose in test mode
         fail final/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns: sample_ready still low 110 cycles after core_rst_n rose in test mode
   test-mode-netlist PASS: 10 loading runs with test_mode high from the start passed (synth, final)

Timing, worst item of each check::

   pass setup/func/SS: 0.081018 ns (at least 0), u_squarer/field_real[30]$_DFF_P_/QN to u_squarer/square_real[61]$_DFF_P_/D
   pass hold/func/FF: 0.012089 ns (at least 0), u_transform_datapath/u_butterfly/sum_imag[16]$_DFF_P_/QN to u_transform_datapath/u_butterfly/half_imag[2][14]$_DFF_P_/SI
   pass output_setup/func/SS: 0.17753 ns (at least 0), u_port_reset_sync/second_stage$_DFF_PN0_/QN to decision_valid
   pass setup/shift/SS: 0.81032 ns (at least 0), u_ahb_slave/request_index[2]$_DFFE_PP_/QN to u_cdc_handshake/access_index[2]$_DFFE_PP_/D
   pass hold/shift/FF: 0.012089 ns (at least 0), u_transform_datapath/u_butterfly/sum_imag[16]$_DFF_P_/QN to u_transform_datapath/u_butterfly/half_imag[2][14]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk: 0.0086058 ns (at most 0.05), u_sample_ingress/entry[0][11]$_DFFE_PP_/CLK at 0.2164, mean 0.2078; 0 of 150 port registers over

Electrical, power and drop::

   pass slew/func/SS: 0 pins over; worst hold2400/Y 0.2481 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst u_canceller/u_equalizer_multiplier/_3791_/Y 3.579 fF (at most 23.04)
   pass total: 41.23 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.0856 % (at most 3), 7.6 mV at u_working_memory/u_bank1/u_macro (4.72, 152.16)
   pass drop/VSS: 0.982 % (at most 3), 6.87 mV at u_working_memory/u_bank2/u_macro (37.508, 124.08)

Decks, connectivity, function and goals::

   pass deck: ran 258 rules
   note: the deck ran on 36 of the die's 110 windows; --seed draws others
   note: 28997 markers lie in 15 rules that stock blocks break too, and are not judged
   pass opens: 0 of 29601 signal nets open
   pass rules: 0 violations
   pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   pass die_area_um2: 8916 (at most 8917)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_clean_freeze
     - signoff_closure
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF OPEN, 27 passed, gatesim open (two listed items)
   * - setup at SS, func (ps)
     - 80.0
     - 81.0
   * - hold at FF (ps)
     - 6.3
     - 12.1
   * - port skew, core_clk (ps)
     - 7.7
     - 8.6
   * - static drop, VDD and VSS (%)
     - 2.14 and 2.11
     - 1.09 and 0.98
   * - power at TT (mW)
     - 41.2
     - 41.2
   * - placed cells
     - 26,141
     - 26,804
   * - utilization after routing (%)
     - 61.2
     - 61.8
   * - own checks
     - 8 of 8
     - 10 of 10

Hand-off views of this layout
-----------------------------

``make handoff handoff-read`` then built the views from the same layout
and read them back in fresh sessions::

   read-handoff PASS: 10 sessions, 10 warnings, no error

The warnings are those that ``runs/handoff_read.rst`` explains: the 18
kit cells without a LEF master, marked dont-use in the five flat sessions,
and the four idle ``ahb_hrdata`` outputs without a timing group in each of
the five views. The reference registers of the port budgets are
``u_bank_addressing/delay_line[7][10]$_DFF_P_`` for core_clk and
``u_ahb_slave/ahb_hrdata[19]$_SDFFE_PP0P_`` for fab_clk. The clock
insertion delays (``clocks.txt``)::

   # hurley_ssbi clock insertion delay in ps from the clock pin, functional mode, derates of the constraints
   clock    corner sinks       pins  earliest      mean    latest
   core_clk SS   registers   4214     163.3     181.6     223.5
   core_clk SS   macros        12     174.7     200.1     224.2
   fab_clk  SS   registers     88      52.1      56.8      61.6
   core_clk TT   registers   4214     119.4     135.1     160.9
   core_clk TT   macros        12     128.2     145.4     161.6
   fab_clk  TT   registers     88      39.0      42.4      46.0
   core_clk FF   registers   4214      94.3     108.5     125.4
   core_clk FF   macros        12     101.8     114.2     126.0
   fab_clk  FF   registers     88      31.4      34.2      37.2

The port slack of the block read flat and of the cell views against the
cell budgets (``port_slack.txt``, in ps)::

   mode  corner check          block_ps   cell_ps  cell-block_ps
   func  SS     input_setup       111.5     111.5           +0.0
   func  SS     input_hold         36.4      36.4           +0.0
   func  SS     output_setup      152.0     146.9           -5.1
   func  SS     output_hold        63.7      58.6           -5.1
   func  TT     input_setup       230.8     230.8           +0.0
   func  TT     input_hold         21.1      21.1           +0.0
   func  TT     output_setup      261.5     257.6           -3.9
   func  TT     output_hold        38.8      35.2           -3.6
   func  FF     input_setup       292.4     292.4           +0.0
   func  FF     input_hold         12.2      12.2           +0.0
   func  FF     output_setup      325.8     322.6           -3.2
   func  FF     output_hold        24.6      21.7           -2.9
   shift SS     input_setup      4561.5    4561.5           +0.0
   shift SS     input_hold         36.4      36.4           +0.0
   shift SS     output_setup     4650.6    4645.5           -5.1
   shift SS     output_hold        63.7      58.6           -5.1
   shift FF     input_setup      4742.4    4742.4           +0.0
   shift FF     input_hold         12.2      12.2           +0.0
   shift FF     output_setup     4806.2    4803.1           -3.1
   shift FF     output_hold        24.6      21.7           -2.9

The worst input hold at FF is ``sample_data[26]``, which must stay stable
until 88.7 ps after the core_clk edge at the engine's pin and may change
from 100.9 ps on.

Not checked or estimated: the SRAMs have typical views only, which serve
SS and FF with the derate of the constraints, and their power is their
Liberty power at the workload plus the specification's figure. The SRAMs
are black boxes in the deck and the connectivity trace, which extracts no
device. The gate-level loading run in test mode is judged by the own check
alone.
