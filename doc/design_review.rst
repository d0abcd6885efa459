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
