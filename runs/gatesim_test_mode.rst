Gate-level loading run with test_mode high from reset
=====================================================

The loading run now raises ``test_mode`` at time 0, before the first clock
edge, and holds it through the first reset. It then requires
``sample_ready`` to rise within 110 core_clk cycles of the release and the
register reads that follow to end OKAY. The RTL passes in two and four
states. On both netlists, sign-off's gate-level simulation fails the run
from every start. The cause is the simulator, not the netlist.

Runs
----

Both netlists were built by ``make synth`` and ``make final`` from the
frozen RTL (commit f9ea996) with the bench of commit 4a481e4, and
sign-off's gate-level check was run on them::

   signoff run signoff/hurley_ssbi.toml --only gatesim --out build/signoff-gatesim

   FAIL  gatesim      22 of 24 items passed, 81 s
         fail synth/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns:
              sample_ready still low 110 cycles after core_rst_n rose in test mode
         fail final/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns:
              sample_ready still low 110 cycles after core_rst_n rose in test mode

Every register read and table write after that ends with ERROR, because
the core-in-reset mark stays set as well.

Trace
-----

The trace was taken on a copy of the bench that prints the reset path of
the synthesized netlist at every clock edge, built with the simulator
command that sign-off's ``.cmd`` file gives, seed 1. ``muxD`` is the D
input of ``core_rst`` (the mapped ``test_mode ? core_rst_n : second_stage``,
inverted), and ``markD`` the D input of the first stage of
``u_reset_control/u_mark_sync``::

   time    rst_n tm  second_stage_n  muxD  core_rst  markD  mark  sample_ready
   15.500  0     1   1               1     1         1      1 1   0
   16.500  1     1   1               1     1         1      1 1   0
   18.500  1     1   0               1     1         1      1 1   0
   21.500  1     1   0               1     1         1      1 1   0

With ``test_mode`` and ``core_rst_n`` both high, ``muxD`` must be 0. The
same netlist and bench built with ``-fno-dfg`` added to the command give::

   16.650  1     1   1               0     1         1      1 1   0
   18.500  1     1   0               0     0         0      1 1   0
   19.500  1     1   0               0     0         0      0 1   1

and the run passes from seeds 1, 2 and 3.

Cause
-----

Synthesis maps each of the three test-mode muxes of the reset
synchronizers (``u_core_reset_sync``, ``u_fab_reset_sync`` and
``u_port_reset_sync``) to an OA222 with inverters on ``test_mode`` and
``core_rst_n``::

   core_rst D = (!test_mode | !core_rst_n) & (test_mode | !second_stage) & (!core_rst_n | !second_stage)

This is the RTL's function, and it reduces to ``!core_rst_n`` when
``test_mode`` is 1. The simulator's data-flow optimization factors the
shared term ``!core_rst_n & test_mode`` out of the three cells into a
variable of its own. In the generated C++, that variable and one more
built on it are assigned only in the settle code that runs at time 0, and
never in the code that runs after an event. A scan of the generated
sources finds exactly these two terms in each netlist's build and none in
the build with ``-fno-dfg`` (names shortened)::

   synth  VdfgRegularize_0_3    = (~core_rst_n) & test_mode
          VdfgRegularize_0_5004 = (~core_rst_n) & VdfgRegularize_0_3
   final  VdfgRegularize_0_3    = (~core_rst_n) & test_mode
          VdfgRegularize_0_5152 = (~core_rst_n) & VdfgRegularize_0_3

At time 0 the term is 1 in the loading run, so ``core_rst`` and the
core-in-reset mark stay asserted for the whole run. In every other run
``test_mode`` is 0 from the start, the term is 0 from the start, and the
stale value is right. The earlier loading run raised ``test_mode`` only
after the release, when the term is 0 as well.

The following rules out the other explanations:

- The netlist is not at fault. The equivalence check proves the placed
  (``detail_place.v``) and the final netlist equal to the RTL with
  ``test_mode`` held at 1, as well as at 0, with ``scan_en`` at 0
  (``make equivalence EQUIV_NETLIST=build/layout/final.v EQUIV_TEST_MODE=1
  EQUIV_DIR=build/equivalence-test-mode``, which proved them equal again on
  the layout of commit c02c137). The
  four-state simulator runs the loading run on both netlists with the
  kit's cell models and passes from unknown flops, from all ones and from
  three random draws.
- The two-state start is not the cause. The run fails the same way from
  all four starts, and passes from the same three seeds once the
  optimization is off.

Two changes to the bench were tried and undone. Driving the two pins
through continuous assignments left the same term in the settle code,
because the simulator substitutes the assignments. Copying them with
event-controlled processes made every run fail on both netlists. A design
or synthesis change was not made, because the netlist is right and the
frozen RTL must not change to suit a simulator. Two small test cases with
the same OA222 term did not reproduce the fault, so it is not reduced to
a smaller design here.

What followed
-------------

The case stays in the bench. Both failing items are listed in
``signoff/pending`` as faults of the tool, so a whole sign-off run now ends
SIGNOFF OPEN and not PASS. The own check ``own-test-mode-netlist`` stands
in for them. It runs the loading run on the synthesized and the final
netlist with the kit's cell models and the cells' timing off, from unknown
flops, all ones and three random draws, and needs a single ``BENCH PASS``
and the release line in every log. On a copy of the synthesized netlist
whose inverter of ``core_rst_n`` into the test-mode muxes has its input
tied low, it fails all five runs of that netlist with the bench's own
message.

.. list-table::
   :header-rows: 1

   * - Check
     - Loading run with test_mode after the reset (signoff_clean_freeze)
     - Loading run with test_mode from time 0 (this run)
   * - bench on the RTL, two states
     - pass
     - pass
   * - sign-off gatesim, synthesized netlist, loading run
     - pass from 4 starts, test mode from reset untested
     - fail from 4 starts, listed as a tool fault
   * - sign-off gatesim, final netlist, loading run
     - pass from 4 starts, test mode from reset untested
     - fail from 4 starts, listed as a tool fault
   * - sign-off gatesim, other 11 runs on both netlists
     - pass
     - pass
   * - ``-fno-dfg`` build, synthesized netlist, seeds 1 to 3
     - not run
     - pass
   * - ``own-test-mode-netlist``, both netlists, 5 starts each
     - not present
     - 10 of 10 pass
   * - equivalence with ``test_mode`` at 1, placed and final netlist
     - not run
     - equivalent
   * - coverage and mutants (``--only lock,design,bench,coverage,mutants``)
     - pass, 28 of 30 and 17 of 20 mutants caught
     - pass, the same figures and the same five survivors
   * - ``--only design,bench,gatesim``
     - pass
     - SIGNOFF PARTIAL, gatesim OPEN with the two listed items

Not run: the whole sign-off command and the other own checks, since
neither the design nor the layout changed. The equivalence check with
``test_mode`` at 1 was run on the placed and the final netlist, not on
the synthesized one. The trace copy of the bench reaches into the netlist
by the names that sign-off's flattening gives, so it is not kept in the
project.

Run again with sign-off 1.6d
----------------------------

``signoff run signoff/hurley_ssbi.toml --only gatesim`` was run again on
2026-12-23 with sign-off 1.6d, on the 1.0 GHz block's final layout as
rebuilt byte-identical to release 1.2. It passed 22 of 24 items and failed
the same two, with the same symptom from every start::

   fail synth/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns: sample_ready still low 110 cycles after core_rst_n rose in test mode
   fail final/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns: sample_ready still low 110 cycles after core_rst_n rose in test mode

The rows of ``signoff/pending`` stay. The compact derivative's builds
show the same settle-only term (``runs/compact.rst``).

Run again on all six levels
---------------------------

On 2026-12-25 the check was run once more with sign-off 1.6d and the
simulator of ``tools/README.rst``, on the builds of release 1.4
(``runs/release_1_4.rst``) of all six levels, in a clone of commit
d0be34d, whose sources of the design, bench and layout equal those of
87054a8::

   signoff run signoff/LEVEL.toml --only gatesim -j 4 --out build/retry_gatesim/LEVEL

Every level passed 22 of 24 items in 143 to 167 s and failed the same two
from seeds 1, 2 and 3 and all ones, with the same message::

   fail synth/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns: sample_ready still low 110 cycles after core_rst_n rose in test mode
   fail final/test=loading: fails from seed1, seed2, seed3, ones: BENCH FAIL at 125.000 ns: sample_ready still low 110 cycles after core_rst_n rose in test mode

The rows of ``signoff/pending`` stay. Not run here: the own check
``own-test-mode-netlist`` and the rest of the sign-off, since no netlist
changed since release 1.4.
