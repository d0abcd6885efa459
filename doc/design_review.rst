Design review
=============

The plan of the engine was reviewed before design work by reviewers who
had no part in it and saw only the requirements and the plan. Each finding
below comes with the case that fails, and the plan was corrected before the
RTL was written. A second pass over the plan, also by reading alone, added
the findings S1 to S4. The last column names the test or run in this
repository that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Taking the IFFT as the FFT with conjugated twiddles fails, because
       the radix-4 butterfly's -j is built in. A tone at bin 32 returns at
       bin 96, and bins 1 and 40 give an SSBI estimate on bins 9, 23, 41
       and 55 in place of bin 39.
     - high
     - The engine has only the forward FFT. The slice writes conj(H X),
       and FFT(conj X) = N conj(IFFT X) has the magnitude that the squarer
       needs.
     - model tests ``test_two_tones_beat_only_at_bin_39`` and
       ``test_tone_at_bin_32_returns_to_bin_32``
   * - R2
     - Bit loading sampled at the first beat but stored only in the
       equalizer table changes a symbol's labels when a code is rewritten
       between its first and second slice.
     - medium
     - ``u_equalizer`` holds copies A and B of each code. CONTROL selects
       the copy for new symbols, and each slot keeps its copy for all its
       slices.
     - bench run ``test=rewrite``
   * - R3
     - The kit's bank model is single-port, unmasked and ORs writes, and
       the 64x28 model is empty, so no simulation can run on them. In
       normal traffic one bank sees a read of the word that the other
       slot's masked write changes in the same cycle.
     - medium
     - Own models with the LEF pin names, named in sign-off. A read of a
       word written in the same cycle returns the old word.
     - ``unit-bank-model`` (``fakeregfile_64x64_tb``), gate-level
       simulation in sign-off
   * - R4
     - A short ``core_rst_n`` pulse during an AHB-Lite write drops the
       acknowledge too briefly for fab_clk to see. The core takes the
       still-high request as a new one and writes again, while the
       master gets ERROR, and the stray acknowledge ends the next
       transfer with wrong data.
     - high
     - Each half of the handshake waits after reset for the other side's
       signal to be low. A fab_clk synchronizer of ``core_rst_n`` ends
       pending and new transfers with ERROR.
     - bench run ``test=core_reset_sweep``,
       ``unit-register-interface``
   * - R5
     - With a two-stage synchronizer on ``fab_rst_n``, a write and a read
       in the first two fab_clk cycles after release end OKAY while the
       front end is still in reset.
     - high
     - ``fab_rst_n`` is the fabric's HRESETn, released synchronously, and
       resets the front end directly with a fab_clk input delay.
     - bench run ``test=fabric_reset``
   * - R6
     - A clock gate that is closed during reset leaves a gated unit with
       stale valid bits after a synchronous reset.
     - medium
     - The clock gate wrapper opens when the unit enable or the domain's
       reset is asserted.
     - gate-level simulation from random and all-ones starts in sign-off,
       ``own-reset-unknown``
   * - R7
     - The locked size of 100,000 cells lets synthesis hold 150,000,
       three times the estimate.
     - low
     - None. The lock is a ceiling at twice the estimate, and the planned
       size is corrected from the trial synthesis.
     - cell count by unit in the run table
   * - R8
     - With a one-symbol decision buffer, a long stall leaves both slots in
       step, and the interval settles at 833.5 cycles.
     - high
     - A decision FIFO of 20 beats. A final slice issues when at most 4
       beats are queued or owed, and a blocked slot gives its turn away.
     - bench run ``test=decision_stall``
   * - R9
     - A datapath band of 80 um held 87% density before repair buffers.
     - medium
     - Band heights follow each unit's cell area at about 55% density.
     - floorplan check of instance area per band after global placement
   * - R10
     - A scan chain that ends near the south edge needs about 585 ps to
       reach ``scan_out`` on the north edge, against 470 ps available in
       the functional mode.
     - medium
     - Every chain starts and ends in the north band.
     - floorplan check of chain ends, ``own-scan-out-slack``
   * - S1
     - With the slots in step, the second final slice may issue when 4
       beats are queued while 3 beats of the first are still in the
       pipeline. A port stall then loses up to three beats.
     - high
     - The issue rule counts every beat that an issued final slice still
       owes, in the pipeline or not yet sliced.
     - bench run ``test=decision_stall``,
       ``unit-decision-egress``
   * - S2
     - A first beat accepted during the final slice of the slot's previous
       symbol would change that symbol's bit-loading copy and iteration
       count for its remaining bins.
     - high
     - The incoming symbol's settings are held apart and replace the
       slot's own only after the old symbol's final slice. STATUS shows
       both.
     - bench run ``test=rewrite``
   * - S3
     - After a fabric reset alone, a table access still pending in the
       core acknowledges the next transfer, which is then lost.
     - high
     - The core half cancels an unacknowledged access when the request
       falls. After its reset the front end holds the request low for
       four fab_clk cycles.
     - ``unit-register-interface``, bench run ``test=fabric_reset``
   * - S4
     - The core-in-reset mark, asserted asynchronously, can reach two
       front-end registers on different sides of a fab_clk edge and give
       a one-cycle ERROR.
     - high
     - Two more fab_clk registers carry the mark. The core reset is
       registered once more before it drives synchronous logic and clock
       gates.
     - crossings check in sign-off, ``unit-register-interface``

Not closed by the review: the static IR drop, because the plan gave no
strap pitches. The first full layout pass measures it.

The clipped-symbol counter ECO
------------------------------

The ECO plan in the implementation guide was reviewed twice before its
scripts ran, each time by reading alone, with the requirements, the
specification, the interface guide and the plan. The findings and their
fixes follow. No fault was found in the counting cases (restarts, dropped
beats, beats that wait in the skid buffer, back-to-back symbols, a core
reset in a symbol, each reset alone, the first access after each reset, a
read while the count moves, the clock gate's hold of the pulse), in the
choice of 0x014 and its decode, or in the register names that join the
netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The frozen bench takes 0x014 as an unmapped address and expects
       ERROR, so the patched copy fails run ``test=registers``
       ("unsupported access 8 ended OKAY"), and no run reads the count.
     - high
     - The bench patch moves the unmapped probe to 0x018 and checks
       CLIPPED_SYMBOLS in the existing runs. The unit test of the register
       interface stays on the frozen RTL.
     - every bench run of ``hurley_ssbi_clip``, and the planted faults
   * - E2
     - The routed repair of the frozen flow legalizes with no cell locked,
       and in both grades it had resized and moved hold buffers. The same
       repair in the ECO would move start cells and fail
       ``cells_moved`` = 0.
     - high
     - Both ECO stages hold the start cells untouched during repair, lock
       them around every legalization and stop if any start cell moved.
     - the stages' own stop, sign-off's frozen placement item
   * - E3
     - Copied gates joined to an input port by its name would load 19
       port pins a second time, in front of their port buffers, and
       could leave port buffers driving nothing.
     - medium
     - Inputs are joined at the output of their port buffer, and port
       buffers are never removed.
     - edit list of the ECO run (no port in ``eco_removed.txt``), the
       hand-off abstract compared with release 1.1
   * - E4
     - The new flops' clock neighbours included the clock gates, whose
       clock pins sit about 115 ps ahead of the flops, and nothing bounded
       the sinks added to one leaf (a leaf could grow from 20 to 37
       sinks).
     - medium
     - Neighbours are flops alone, and a leaf takes at most four new
       flops.
     - the ECO stage's leaf report, sign-off's clocks check
   * - E5
     - A clipped symbol that a restart abandons is never counted, although
       SYMBOLS_IN counts it.
     - medium
     - No change. The count is defined on whole symbols, the ones that
       reach the working memory, and the interface guide says so. An
       abandoned symbol is counted in INPUT_ERRORS.
     - bench run ``test=malformed``
   * - E6
     - Every new cell takes the place of fill cells of the start database,
       which the frozen placement check might count as removed.
     - low
     - Checked: sign-off does not count fill, so no entry is needed.
     - frozen check of the ECO runs
   * - E7
     - The plan's estimate of about 200 removed cells is far off (about
       90), and the copied cones bring two reset inverters, against the
       plan's word that no reset path is added.
     - low
     - The plan gives the figures of the ECO run and the reset branch.
     - ``runs/eco_clip_count.rst``
   * - E8
     - The plan repaired only slew, capacitance and hold after routing, so
       a setup miss on a copied path would stand.
     - low
     - The repair covers setup too. The 1.2 GHz ECO needed it: the first
       placement left the copied gates of ``sample_valid`` to the ingress
       clock gate 113 ps short, and placement beside the loads and repair
       brought that path to +5.6 ps in the router.
     - ``runs/eco_clip_count.rst``
   * - E9
     - The interface guide had no CLIPPED_SYMBOLS row for the plan to
       cite.
     - low
     - The guide gives the register and its outcomes.
     - the bench, which is written from it

The compact derivative
----------------------

The plan of the compact derivative in the implementation guide was
reviewed once before the derivative's sign-off, by reading alone, with the
requirements, the specification and the first trial layout's reports. The
outline arithmetic, both pin pitches and the M7 strap places held. The
findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The band table puts the ingress and egress in the south band, but
       placement puts 2,027 of their 2,227 cells above 93.7 um, most of the
       decision FIFO in the banks' centre channel, which is 70% full after
       placement and 74% after routing. The block's guide claimed half to
       three quarters of the south units inside their band, where it has
       none either.
     - medium
     - The guide gives where the units land and the channel's fill. The
       bands remain a guide for the band heights, not fences.
     - ``layout-report`` (share of each band's units inside it) and
       ``runs/compact.rst``
   * - C2
     - After routing the bands stand at 74 to 80% in cells and taps, and
       no check holds them there. The north band of 23 rows with the
       buffers of 108 pins reached 80%.
     - medium
     - The north band gets 31 rows, taken from the banks band, whose
       columns now keep four rows a macro for track alignment instead of
       eight. Placement spreads the cells evenly, so the north band still
       ends at 78.6%. The routed figures of every band are recorded, and
       the floorplan check can run on the final database
       (``CHECK_STAGE=final``), fill left out. No limit holds the routed
       bands.
     - ``runs/compact.rst``
   * - C3
     - The congestion argument misses the tightest place. The first
       routes overflowed 2,001 tracks on 906 edges against the block's
       1,296 on 556, and the tightest area, at 93%, lies where the banks'
       channel meets the datapath. The plan's -50 ps gate contradicts the
       flow's -15 ps for detailed routing. The tables' channel fill
       ignored the padding of one site on each side.
     - medium
     - The guide names the place and judges each run on first-route
       overflow and the tightest area against the block's, with one gate
       of -15 ps. The channel figure counts the padding.
     - ``global_route.log`` of every run, ``runs/compact.rst``
   * - C4
     - The integration guide gives only the block's M9 pins, their
       21.114 um pitch and the chip's share of the drop, which differ for
       the derivative.
     - high
     - The guide gives the derivative's M9 pins, its pitch of 19.332 um,
       its drop from sign-off and the chip's share, and that the block
       and the derivative cannot share a row.
     - sign-off ``ir`` of ``hurley_ssbi_compact``, ``make
       handoff-read-compact``
   * - C5
     - CI proves only the shared synthesized netlist, not the derivative's
       placed netlist with its 315 spares and its own chains.
     - high
     - CI proves the placed netlist equal to the RTL
       (``equivalence-compact``).
     - CI
   * - C6
     - The derivative uses the patched netlist unchanged, so the gate-level
       loading run in test mode meets the simulator's fault, and
       ``signoff/pending`` had no row for it.
     - medium
     - Rows for ``hurley_ssbi_compact`` with the same reason, once the
       same fault is seen in its logs.
     - sign-off ``gatesim`` of ``hurley_ssbi_compact``
   * - C7
     - The flow's constraint check left out every pin of a cell named
       ``spare_*``, so a metal fix that wires a spare flop without its
       clock would pass unseen.
     - medium
     - Only pins still on their group's tie net are left out. A spare
       flop whose D was put on ``sample_valid`` stopped the flow's check
       with one unconstrained endpoint.
     - ``make flow-checks-compact``, ``runs/compact.rst``
   * - C8
     - Figures in the plan disagreed with the trial build: the banks'
       corners, the height taken from the free bands, the places of the
       spare groups at the tables and in the north, and the end of the
       block's north band.
     - low
     - The guide takes the figures from the floorplan's own reports.
     - ``bands.txt``, ``spares.txt`` and ``floorplan.log`` of the build
   * - C9
     - The plan read as a proposal in places ("should read", "judged in
       the first whole run").
     - low
     - The guide states the measured results and the decisions.
     - none

The saturating count ECO plan
-----------------------------

The plan of the saturating count ECO in the implementation guide was
reviewed once, by reading and by runs on the ECO's build, before the
level's sign-off, with the requirements, the
specification, the interface guide's section Clipped symbols, the RTL
patch, the spare map and the level's configuration. It was also checked
against the ECO's build: both final netlists and DEF files, the edit
list, the router's timing of the changed logic and the mask report.

Much of the plan held. The eight gates form the patched RTL's clear and
saturation terms with the right senses. ``net744`` and ``net745`` carry
the inverted core reset and ``net747`` the true one. The counter's cone
of 64 gates drives nothing outside the counter. Group 20 is the nearest
group, 11.0 um from the counter against 19.3 um for group 18, and every
distance in the plan's table matches the final DEF.

Only V1, M2, V2 and M3 differ in the GDS. Four masks are the fewest,
because M2 runs across the strip and every new net climbs between rows.
The router reads +220.2 ps of setup at SS and +63.2 ps of hold at FF on
the changed logic. Sign-off's layout checks read +76.0 ps and +13.4 ps
for the whole design, the same as before the change.

The RTL clears at the edge at which the register bank takes the write,
and the clear wins over a pulse at that edge, as the specification says.
A clear cannot meet the end of a core reset, because the core side of
the handshake leaves its arming state only after the front end's mark
has come and gone. If the two did meet, the count would still be 0.
Byte, halfword and unaligned writes end with ERROR at the front end and
never reach the register bank. In the final netlist, every scan flop's
scan input has the same driver as in the start netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The level's [frozen] table lists M1 as a layer that must not
       change. Sign-off counts a layer's vias as part of that layer, and
       the plan's own change adds a VIA12 at every new pin. The item
       ``layer/M1`` therefore fails on every run (20 changes, the first on
       ``_0143_`` at 28.107, 184.761 um). ``signoff/pending`` lists this
       failure as a tool fault. The M1 mask itself is unchanged: both GDS
       files hold 245,996 merged M1 shapes, and no M1 area is added or
       removed.
     - medium
     - Take M1 out of ``layers``, because the mask report already fails
       on any layer outside V1, M2, V2 and M3. Another way is to name the
       20 nets under ``except``, with that reason. Then drop the pending
       row, since the fault is not the command's. The plan should say
       that the mask report, not [frozen], holds the M1 mask.
     - sign-off ``frozen`` of ``hurley_ssbi_compact_sat``, ``own-masks``
   * - T2
     - The proof holds scan_en at 0 and leaves out the scan outputs, so
       it cannot see the scan side of the takeover. ``hold3596`` carries
       the pulse register's QN to the scan input of
       ``u_canceller/code_stage4[1]``. If it had stayed on the taken-over
       net, chain 4 would shift ~(pulse & ~full) instead of QN. The plan's
       Reach names only the proof, sign-off and the bench. The scan shift
       check does fail on such a netlist (chain 4), but only because the
       counter flops start unknown and the unknown passes through the
       OAI21. From known values, the two netlists differ only while all
       sixteen counter bits are one.
     - medium
     - Name the scan shift check in the plan's Reach for this level. Also
       add a check that compares the driver of every scan input and scan
       output, through buffers, between the start and final netlists. A
       second proof of the final netlist against the start's, with
       scan_en and test_mode at 1, would serve too.
     - ``own-scan-shift`` of ``hurley_ssbi_compact_sat`` (passes on the
       ECO's netlist, fails with ``hold3596/A`` on
       ``u_register_bank/_0073_``), and the new comparison
   * - T3
     - The plan says that the bench reaches 65,535 by counting. Only the
       long run does, and it takes 54 million cycles (about 13 minutes).
       It runs on the RTL alone, it is not one of the design file's runs,
       and its wrap fault is judged only in release runs. CI and ``make
       signoff`` therefore never see the count hold at 65,535, and no
       netlist is ever simulated there.
     - medium
     - Add a unit test of the stacked copy's register bank that drives
       the count pulse every cycle. It reaches 65,535 in about 65,600
       cycles and can catch the wrap fault in every run. The plan should
       say that the netlist's saturation rests on the proof alone.
     - new unit test of the stacked register bank, named in a
       ``[[fault]]`` command, and the long run in release runs
   * - T4
     - All ten planted faults patch the RTL. None of them shows that the
       proof or the scan check catches a wrong map, which is the new part
       of this ECO. Two RTL faults that the bench was written to catch
       are not planted either: a clear on any access to 0x014
       (``register_access`` in place of ``register_write``), and a clear
       on a table write to word 5, with the target left out.
     - low
     - Plant two map faults, each built by the ECO's steps from a changed
       map. In one, the OR2 reads ``access_index[1]`` in place of
       ``[0]``, and it must fail ``rtl``. In the other, ``hold3596`` stays
       on the old net, and it must fail the scan shift check. Also plant
       the two RTL faults, which must fail the bench.
     - sign-off ``faults`` of ``hurley_ssbi_compact_sat``
   * - T5
     - The takeover leaves the old pulse net's trunk to the register in
       place, about 30 um on M4 to M6 from (22.2, 154.5) to (31.7, 175.7)
       um. That trunk is now open at the register end and sits on a net
       that an OAI21x1 drives. The net's wire capacitance rose from 6.55
       to 8.19 fF, and its driver is weaker (80.7 ps at SS). A new 38.7 um
       net on M2 and M3 runs beside the trunk through the tables' channel.
       The plan counts only 13 um of the old wiring. The router finds 35
       dead ends in all. ASAP7 has no antenna rules, so the router's 0
       antenna violations and sign-off's N/A say nothing about these dead
       ends. The kit's deck has not yet checked their windows.
     - low
     - Keep the register and ``hold3596`` on the old net, and move the
       seven cone pins to a new net from the OAI21, about 15 um from
       group 20. The inverter then joins the old net near the cone. No
       long dead end remains, and the scan path is not touched. If the
       takeover stays, the plan should give the dead wire and its load,
       and state that every dead end joins its net's driver through the
       same or lower layers, so it is discharged while it is etched.
     - ``spare_final_drc.rpt``, ``spare_timing.rpt``, and the own window
       check on every window that holds a dead end
   * - T6
     - [frozen] keeps neither the netlist nor the logic, and no goal
       bounds ``nets_rerouted`` (20 in the layout run). A change to any
       other net's M2 or M3 wiring therefore passes it. The route already
       frees ``u_register_bank/_0211_``, because of an end-of-line fault on
       M2 at 33.09, 179.15 um, but the plan says that every other net's
       wiring is held. [frozen] cannot hold the chains or the ties of the
       unused spares either.
     - low
     - Add a goal of ``nets_rerouted`` at most 20. The plan should name
       the freed neighbour and the reason, and the checks that hold the
       rest: the scan shift check, and ``own-spare-cells`` with the map.
     - sign-off ``goals`` and ``frozen`` of ``hurley_ssbi_compact_sat``,
       ``own-spare-cells``
   * - T7
     - The ECO starts from ``build/compact/layout/final.odb``, which make
       rebuilds. The mask report compares the ECO with that rebuild, not
       with release 1.3. If a rebuild differed, for example under another
       router version, the ECO would start from masks that were never
       ordered, and every check would still pass. Today the start
       matches the release record (``final.def`` cce2be97aec30111,
       ``final.v`` f428fd295fa8c224, GDS without times
       0891745606793f0c).
     - low
     - Make the first ECO step compare these checksums with the release
       record and stop on any difference.
     - the step's own stop, ``flow/gds_checksum.py``

Each finding was closed as follows, in the layout and runs of
``runs/eco_clip_saturate.rst``:

- T1: M1 is off the [frozen] layers, with the reason in the
  configuration, and the pending row is gone. The own check masks holds
  the merged M1 of the GDS equal to release 1.3's.
- T2: the ECO's final stage compares every scan flop's clock net, scan
  enable net and the register behind its scan input (through buffers and
  inverters) with the start, and stops on any change (4,349 flops). The
  planted fault ``spare_scan_buffer_left`` leaves ``hold3596`` on the
  taken-over net, and the stage stops on it. ``own-scan-shift`` runs on
  the ECO's netlist as well.
- T3: a unit test of the stacked register bank drives the pulse every
  cycle and reaches 65,535 in 245,502 cycles, in under a second. CI runs
  it, and it judges the wrap fault in every sign-off run. The long count
  stays as the own check ``long-count``. The netlist's saturation rests
  on the equivalence proofs.
- T4: two layout faults are planted. ``spare_map_wrong_bit`` makes the
  OAI21 read bit 14's QN in place of bit 15's and must fail ``equiv``,
  and ``spare_scan_buffer_left`` must stop the final stage. The two RTL
  faults ``clip_saturate_read_clears`` and
  ``clip_saturate_table_write_clears`` are planted and caught by the
  bench.
- T5: the takeover stays. Moving the seven cone pins to a new net was the
  first route, and it left an end-of-line fault on M2 against
  ``u_register_bank/_0211_`` that the router could not clear, because the
  pins' old way in was blocked by the trimmed stub. The dead trunk and
  the load that it adds are given in the plan. ASAP7 has no antenna
  rules, and the own window check takes every window that holds a wire
  of a net that the change touched and that sign-off's draw left out.
- T6: a goal bounds ``nets_rerouted`` at 21: eight new nets, nine that
  gain a pin, three that only lose pins and the freed neighbour, which
  the plan now names. The spare ties and the chains are held by
  ``own-spare-cells`` with the map and by the final stage's scan
  comparison.
- T7: the first step of the ECO checks the start DEF's SHA-256 against
  ``eco/clip_saturate/start.sha256``, release 1.3's, and stops on any
  difference.
