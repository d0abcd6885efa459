hurley-ssbi engine specification
================================

The hurley-ssbi engine receives discrete multitone (DMT) symbols from a
direct-detection single-sideband receiver, removes the signal-signal beat
interference (SSBI) by decision feedback, and returns one 6-bit label for
each of bins 0 to 63. It is closed as one flat ASAP7 hard macro (level
``hurley_ssbi``) at 1.0 GHz, and 320 copies of it are placed in rows on the
chip, 80 for each lane. A second grade of the same RTL, pins and outline
(level ``hurley_ssbi_1g2``) runs core_clk at 1.2 GHz, with the same port
budgets in ns, so that the chip can deal its symbols to fewer engines. This document is the specification that the RTL,
the reference model and the testbench are written from. The port and
register view is in the interface document, and the floorplan and flow are
described in the implementation guide.

Processing
----------

A symbol arrives as 34 beats of four 8-bit real samples. Sample 0 of a beat
is ``sample_data[7:0]``. The first beat carries ``sample_start``. Beats 0 and
1 are the cyclic prefix and are dropped, and beats 2 to 33 carry samples
0 to 127 of the symbol.

Each symbol then passes through the shared transform engine and the
canceller as a sequence of passes over the working memory:

.. list-table::
   :header-rows: 1

   * - Step
     - Passes
     - Cycles each
     - Cycles
   * - FFT of the received samples
     - 4
     - 32
     - 128
   * - first slice: store Y, equalize, slice, remodulate
     - 1
     - 63
     - 63
   * - each iteration: IFFT, the last pass squares
     - 4
     - 32
     - 128
   * - each iteration: FFT
     - 4
     - 32
     - 128
   * - each iteration: subtract, equalize, slice, remodulate
     - 1
     - 63
     - 63

A transform pass moves 128 samples at four samples a cycle
(``ENGINE_LANES`` = 4). A 128-point radix-4/2 transform takes three radix-4
passes and one radix-2 pass. The engine has only the forward transform. The
IFFT of a remodulated spectrum X is taken as the FFT of conj(X), which the
slice writes, because FFT(conj X) = N conj(IFFT X) and the squarer discards
the outer conjugate. A slice pass handles one bin a cycle, bins 1 to 63.

At two iterations a symbol takes 128 + 63 + 2 x 319 = 829 engine cycles, so
the required interval of 832 cycles leaves 3 cycles a symbol. The engine
must never idle in steady state. With ``ENGINE_LANES`` = 2 a transform
would take 256 cycles, and five of them exceed the interval, so 4 is the
only value in the accepted range of 2 to 4 that meets the throughput.

The iteration count is programmable from 1 to 3 and is 2 after reset.

Two symbols in flight
~~~~~~~~~~~~~~~~~~~~~

Two symbols are in flight, in slots 0 and 1. Symbol n goes to slot n mod 2.
The scheduler alternates passes between the slots, so that each pass of one
slot hides the write-back of the other slot's previous pass. It decides the
next pass before the current one ends and issues it in the next cycle. When
one slot is blocked (empty, still loading, waiting for its own write-back,
or holding a final slice that may not issue yet), its turn goes to the
other slot. A slot that follows its own pass waits until that pass has
written its last result, which costs L cycles.

A pass issues one group or one bin a cycle, and the next pass issues in the
cycle after its last one, so in steady state the engine never idles. With a
source that never waits, the two slots take their symbols almost together
and then finish them in pairs, a short gap followed by a long one. The
interval is therefore the mean over an even number of consecutive symbols in
steady state. The last symbol of a stream runs alone and finishes early, so
it is left out.

Symbols leave in the order in which they arrived. A final slice of the
younger symbol waits until the final slice of the older one has issued,
even when a smaller iteration count would let it finish first.

Loading
~~~~~~~

The final slice of a slot writes no samples back, so during it the slot's
other region is free, and the ingress loads the slot's next symbol there. An
empty slot has both regions free. A load writes one beat (four samples, one
to each bank) in a cycle in which no pass writes; it is held back in other
cycles, and the ingress's two-beat skid buffer then deasserts
``sample_ready``. A symbol is complete, and its slot may issue its first
FFT pass, once the write of its last beat has been issued. A slot takes
load beats from the cycle after its final slice issues, or at once when it
is empty.

A slot is busy from the cycle in which its symbol's first beat leaves the
skid buffer until that symbol's final slice has issued its last bin. A
first beat that leaves the skid buffer for a busy slot makes an incoming
symbol. A first beat for a slot that already holds an
incoming symbol waits in the skid buffer until the old symbol's final slice
has ended.

The iteration count and the bit-loading copy are sampled when a symbol's
first beat is accepted. They are held for the incoming symbol apart from
those of the symbol that the slot is still working on, and they replace
the slot's own settings only when the old symbol's final slice has ended.
The status register shows both.

Malformed input is handled as follows.

* A beat with ``sample_start`` always begins a new symbol. If the previous
  symbol had not received all 34 beats, its beats are discarded, the load
  restarts in the same region, and the input error count is incremented.
  The new symbol takes the abandoned one's place in its slot, so it never
  waits for the slot, even when the abandoned symbol was an incoming one.
  Its start beat and second prefix beat leave the skid buffer as soon as the
  beats ahead of them have left it, and only its data beats wait for the
  load.
* A beat without ``sample_start`` while no symbol is open is dropped and
  counted as an input error.
* A source that stalls (``sample_valid`` low) in mid-symbol only delays the
  symbol. No time-out applies.

Decisions
~~~~~~~~~

The final slice sends its labels to a decision FIFO of 20 beats. A beat
holds four labels: label k of beat j (k = 0 to 3) is the label of bin
4j + k, in ``decision_data[6k+5:6k]``. A symbol gives 16 beats, and beat 0
carries ``decision_start``. The label of bin 0 is always zero.

A final slice issues only when the beats in the FIFO plus the beats that
issued final slices still owe it (those not yet written into the FIFO,
in the pipeline or still to be sliced) are at most 4. Every issued final
slice therefore finds room for its 16 beats, a stalled decision port stalls
the next final slice and never a pass in progress, and a final slice can
follow the other slot's final slice with no idle cycle when the port is
ready.

Clipped symbols
~~~~~~~~~~~~~~~

The levels with the clipped-symbol counter (``hurley_ssbi_clip``,
``hurley_ssbi_1g2_clip``, ``hurley_ssbi_compact`` and
``hurley_ssbi_compact_sat``) count clipped symbols in CLIPPED_SYMBOLS, a
16-bit register at 0x014. A symbol is clipped when any of its 136 samples,
the cyclic prefix included, is -128 or +127. The ingress marks the open
symbol from its first beat on and sends one pulse to the register bank
when the symbol's last beat leaves for the working memory. A symbol that a
new first beat abandons, and beats dropped while no symbol is open, are
never counted.

At ``hurley_ssbi_clip``, ``hurley_ssbi_1g2_clip`` and
``hurley_ssbi_compact`` the count wraps at 2^16 and ignores writes. At
``hurley_ssbi_compact_sat`` it holds at 65,535, and a register write to
0x014 clears it to 0 whatever the data. A write to another register or a
table word leaves it as it is, and so does a write that the front end ends
with ERROR. When the register bank takes the clearing write at the same
core_clk edge at which a clipped symbol's pulse would raise the count, the
clear wins, that symbol is not counted, and the count is 0 afterwards. At
every level ``core_rst_n`` clears the count and ``fab_rst_n`` alone keeps
it. The interface document gives the outcome of each case at the ports in
its section Clipped symbols.

Latency
~~~~~~~

With nothing else in flight, each pass waits for the write-back of the
previous one. The latency from the last input beat to the last decision
beat at two iterations is therefore about
20 x (32 + L) + 3 x (63 + L) cycles plus the load and egress tails, with
the loop latency L = 10: 1,059 cycles plus about 10, against the limit of
1,400 cycles. The testbench measures it.

Number formats
--------------

Samples are 16-bit complex values in two's complement, I in bits [15:0] and
Q in bits [31:16] of a 32-bit word. Coefficients and twiddle factors are
12-bit signed. Every scaling point rounds half to even and saturates to its
output width, and the RTL is bit-exact against the reference model.

The notation rs(v, k, w) means v / 2^k rounded to the nearest integer, ties
to the even one, then saturated to the range of a w-bit signed number. It
applies separately to the real and imaginary parts of a complex value. Where
w is left out it is 16.

Input
~~~~~

Received sample m (m = 0 to 127, a signed 8-bit value s) enters as
x[m] = (256 s, 0).

Transform passes
~~~~~~~~~~~~~~~~

The working array x[0..127] is transformed in place, as seen from the
indices; the pass reads one region and writes the other (see Working
memory). Pass s = 0, 1, 2 is a radix-4 decimation-in-frequency pass with
stride S = 32, 8, 2. It forms groups of the four indices b, b + S, b + 2S
and b + 3S for every b with (b mod 4S) < S. With a = x[b], c = x[b + 2S],
p = x[b + S] and q = x[b + 3S]::

   t0 = a + c        t1 = a - c
   t2 = p + q        t3 = p - q
   u0 = t0 + t2      u2 = t0 - t2
   u1 = t1 - j t3    u3 = t1 + j t3
   v_m = rs(u_m, 2)
   x[b + m S] = rs(v_m * T[e_m], 10)          (m = 0 to 3)

where e_m = m (b mod S) 4^s, and T[e] is the twiddle factor
exp(-j 2 pi e / 128) in 12-bit signed format with 10 fractional bits::

   T[e] = (round(1024 cos(2 pi e / 128)), round(-1024 sin(2 pi e / 128)))

rounded half to even. T[0] = (1024, 0), so an output with e_m = 0 is v_m
unchanged. The passes form only 64 distinct exponents, and the twiddle
table holds only those. Any other index reads as zero. The complex product
is formed exactly (re = vr Tr - vi Ti, im = vr Ti + vi Tr) and rounded
once.

Pass 3 is a radix-2 pass over the pairs (2q, 2q + 1)::

   x[2q]     = rs(a + b, 1)
   x[2q + 1] = rs(a - b, 1)

After pass 3, position p holds bin rev(p), where p = 32 d3 + 8 d2 + 2 d1 + d0
(d3, d2, d1 from 0 to 3, d0 from 0 to 1) and rev(p) = d3 + 4 d2 + 16 d1 +
64 d0. The last pass writes each result to the address of its bin, so the
output region is in natural order. The scaling gives the transform a gain
of 1/128: FFT(x)[k] = (1/128) sum x[n] exp(-j 2 pi n k / 128), up to
rounding.

Squarer
~~~~~~~

On the last pass of an IFFT, each radix-2 result y is replaced by its
magnitude squared, as a real value::

   s = rs(yr^2 + yi^2, 8),  written as (s, 0)

The shift of 8 matches the input scaling of 256, so that the squared field
is in the units of the received intensity.

Slice
~~~~~

A slice pass handles bins k = 1 to 63, one a cycle. F[k] is the value that
the preceding FFT left at position k. C[k] is the equalizer coefficient,
12-bit complex with 6 fractional bits, and H[k] is the channel coefficient,
12-bit complex. The bit-loading code b[k] (0 to 3) is taken from the copy,
A or B, that the symbol sampled at its first beat.

The first slice stores the received spectrum::

   Y[k] = rs(F[k], 2, 14)        stored in the slot's spectrum memory
   Z[k] = 4 Y[k]

Later slices subtract the SSBI estimate::

   Z[k] = sat16(4 Y[k] - F[k])

Every slice then equalizes, slices and remodulates::

   E[k] = rs(Z[k] * C[k], 6)

For code b = 0 the decision d and the label are zero. For b from 1 to 3
each axis has L = 2^b levels, and for the real and imaginary parts of E
separately::

   i = clamp(floor(E / 2048) + L/2, 0, L - 1)
   level = 2 i - (L - 1)
   gray = i xor (i >> 1)

The label is (gray_I << b) | gray_Q, so 2, 4 or 6 bits for codes 1, 2 and
3, and d = (level_I, level_Q). The decision levels lie at odd multiples of
1024 in E.

The remodulated value is exact and needs no rounding, since
\|re\| and \|im\| <= 7 (2047 + 2048) < 2^15::

   X[k] = H[k] * d = (Hr dI - Hi dQ, Hr dQ + Hi dI)

A slice other than the final one writes conj(X[k]) = (Xr, -Xi) to position
k of the slot's other region. The final slice writes nothing and emits the
label of each bin.

The first pass of an IFFT reads positions 0 and 64 to 127 as zero, because
the slice writes only bins 1 to 63.

Table scaling
~~~~~~~~~~~~~

The table words follow from the received signal. Apart from a constant, let
the intensity in ADC steps be r[n] = \|A + f[n]\|^2, with a real carrier A
and the field f[n] = sum G[k] d[k] exp(j 2 pi n k / 128) over bins 1 to 63,
both in square-root ADC steps. The FFT then gives
F[k] = 256 (A G[k] d[k] + B[k]), where B[k] is the transform (gain 1/128)
of \|f\|^2 and is the beating term that the iterations remove.

The IFFT of a slice's output has the magnitude of
(1/128) sum X[k] exp(j 2 pi n k / 128). The estimate matches B[k] when this
field is 256 f[n], because the squarer divides by 256 and the input is
scaled by 256. That fixes the channel word at::

   H[k] = 2^15 G[k]

The carrier's linear term then lands on the slicer grid (E = 1024 d) when::

   C[k] = 2^23 / (A H[k])

The 12-bit words therefore bound G[k] to at most 1/16 and A \|H[k]\| to at
least about 4,100. An 8-bit input with an AC level of 12 to 24 steps rms and
a carrier-to-signal power ratio of 14 to 19 dB needs an equalizer gain of
about 7 to 32 across a channel with 6 dB of roll-off. That is why C[k] has
6 fractional bits and not 10, which would limit the gain to 2.

Not every scaling point can saturate. A radix-4 or radix-2 result is never
larger in magnitude than the largest input of its pass, so the transform
stays within range except at exactly full scale. For a real input, bins 1
to 63 of the FFT are at most 2^16 / pi (about 20,900) in magnitude, so
Y[k] never saturates. The squarer and E[k] do saturate in use.

Z[k] never saturates either. The bound holds for the real and the
imaginary part alike:

* A part of bin k (1 to 63) of the exact transform, with gain 1/128, is
  largest when each sample sits at the end of its range that the cosine
  (or sine) of bin k favors. The input lies between -32,768 and 32,512,
  which gives at most 20,776. The squared field lies between 0 and
  2^15 - 1, because it is a rounded magnitude squared, which gives at most
  10,428.
* The fixed-point transform stays within 68 of the exact one in magnitude.
  A radix-4 pass adds at most 18.6 through its twiddle factors, which lie
  within 0.59 of 1024 exp(-j 2 pi e / 128) and act on values of at most
  2^15, and 3.4 through its two roundings and two saturations at full
  scale. The radix-2 pass adds 1.8.
* A part of F[k] on the first slice is therefore at most 20,844, and so is
  a part of 4 Y[k]. On a later slice a part of F[k] is at most 10,496.

A part of 4 Y[k] - F[k] is then at most 31,340, below 2^15 - 1. The
saturation of Z[k] stays in the RTL, as at every scaling point, but no
input reaches it. It would take a squared field that swings in both signs,
which the squarer cannot give.

Working memory
--------------

Four banks (``u_bank0`` to ``u_bank3``, ``fakeregfile_64x64``, one read and
one write port) hold the working set of both slots. Bits [31:0] of a word
belong to slot 0 and bits [63:32] to slot 1, and each write uses the
half-word mask of its slot. A word address is {region, row[4:0]}, and each
slot has two regions of 128 samples.

Sample n of a region lies in bank B(n) at row n[6:2], with::

   B(n)[0] = n0 ^ n2 ^ n3 ^ n5 ^ n6
   B(n)[1] = n1 ^ n4 ^ n6

This puts the four samples of every radix-4 group (strides 32, 8 and 2),
every radix-2 pair of pairs (4q to 4q + 3), every input beat, and the four
bins that the last pass writes in one cycle into four different banks. A
unit test checks the mapping exhaustively.

A pass reads one region and writes the other. A bank read of the word
that a masked write changes in the same cycle returns the old word, and the
other slot's half is never disturbed. The bank model writes each bit whose
``wmask_in`` bit is high, and it holds ``rdata_out`` in every cycle in which
``ren_in`` is low. A slice reads and writes only the bank of its bin.

Transform loop
--------------

Every pass type has the same loop latency L = 10 cycles, counted from the
clock edge at which a bank captures a read address to the edge at which a
bank captures the write of the result. The limit is 11. Equal latency lets
passes follow each other back to back with no write-port conflict. A pass
type whose own pipeline is shorter is padded to L.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - the bank captures the read address
   * - E1
     - lane register, after the bank-to-lane crossbar
   * - E2 to E8
     - the compute unit (transform datapath, squarer or canceller), whose
       output register is E8
   * - E9
     - write register, after the lane-to-bank crossbar
   * - E10
     - the bank captures the write

The canceller takes its issue at E0 beside the read address, and lane 0 of
the lane register at E1. The pass-control registers that fan out across
the lanes are kept once for each lane or bank: ``lane_bank`` and
``pass_mode_lane_*`` at the bank-to-lane crossbar, ``read_address`` and
``read_enable`` on the read side, and ``pass_write_*`` and
``pass_mode_bank_*`` on the write side. The stage and twiddle position
(``transform_stage``, ``transform_position``) go to the transform datapath
with one copy for each lane, because with one shared copy placed timing put
``transform_stage`` at the start of 4 of the 100 worst setup paths (the fan-out check of the verification
guide, on the placed design).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
   * - ``u_bank0`` to ``u_bank3``
     - ``fakeregfile_64x64``
     - working set of both slots
   * - ``u_spectrum0``, ``u_spectrum1``
     - ``fakeram7_64x28``
     - received spectrum Y of slot 0 and slot 1, bins 1 to 63, 14-bit I in
       bits [13:0] and Q in bits [27:14]
   * - ``u_equalizer``
     - ``fakeram7_64x28``
     - C[k] I in [11:0] and Q in [23:12], code copy A in [25:24], copy B
       in [27:26]
   * - ``u_channel``
     - ``fakeram7_64x28``
     - H[k] I in [11:0] and Q in [23:12]; bits [27:24] are stored and
       read back but unused

Each 64x28 memory has a single port. A slice reads ``u_equalizer`` and
``u_channel`` once for each bin. A table access from the AHB-Lite port waits
for a cycle in which no slice reads that memory, which is at most two slices
(126 cycles) away. The access then takes two more cycles, so the canceller
answers a table request at most 128 core_clk cycles after it is raised. A
request that falls before the access starts is dropped, and one that falls
later completes in the memory without an answer. A coefficient write takes
effect at the next slice that reads the word, so a symbol whose slices
overlap a write may use either value in each of its slices. The bit-loading
copy in use by a slot is never changed by the hardware. Software writes a
copy that STATUS shows in no busy slot and no incoming symbol, and then
switches the selection. After a switch, the old copy stays in use until
STATUS no longer shows it.

The kit's simulation models of both macros do not match their LEF pins, so
the project has its own models with the LEF pin names, which sign-off
uses. The macros have no GDS and only a typical timing view, so every
figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Domain
   * - core_clk
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - all but the AHB-Lite front end
   * - fab_clk
     - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite front end and its half of the handshake

The two clocks are asynchronous. The register handshake needs core_clk to
run at least as fast as fab_clk: the acknowledge of an access that
``fab_rst_n`` cuts must reach the front end before its next request
rises. An AHB-Lite transfer to a register or a
table crosses by a four-phase request and acknowledge handshake through
two-stage synchronizers. Address, direction and write data are held while
the request is high, and read data while the acknowledge is high. The
control registers lie in the core_clk domain, so the datapath reads them
without a crossing.

Both resets are active low. ``fab_rst_n`` is the fabric's HRESETn, released
synchronously to fab_clk, and it resets the front end directly as a
synchronous reset. ``core_rst_n`` is asynchronous and has three reset
synchronizers. The first, ``u_core_reset_sync``, releases it in the
core_clk domain, and its output is registered once more before it drives
synchronous resets and clock-gate enables. The second,
``u_fab_reset_sync``, asserted asynchronously, marks the core as in reset
on the fab_clk side, and two further fab_clk registers carry that mark to
the front end, so that the front end sees it change only on its own clock.
The third, ``u_port_reset_sync``, releases it in the core_clk domain once
more and gates ``sample_ready`` and ``decision_valid``, so that both fall
as soon as ``core_rst_n`` falls. The reset synchronizers are the only
registers with an asynchronous reset. In ``test_mode`` they pass their
reset pin through.

At power-up both resets must be asserted while both clocks run, and either
may then be released first. The halves of the handshake hold registers
that only their own domain's reset clears, so a core that leaves reset
while the front end has never been reset, or while fab_clk is stopped, may
wait on or take a request that no transfer raised. Outside reset,
fab_clk may stop between AHB-Lite transfers, and core_clk while no symbol
is in flight and no transfer is pending.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n``
     - both slots, the ingress and its skid buffer, the decision FIFO,
       the control and status registers, the counters, the core half of
       the handshake
     - the contents of the equalizer and channel tables
   * - ``fab_rst_n``
     - the AHB-Lite front end and its half of the handshake
     - everything in the core_clk domain, the symbols in flight among it

While the core_clk domain is in reset, ``sample_ready`` and
``decision_valid`` are low, and the front end ends a pending transfer and
every new one with an ERROR response. A write that ended with ERROR because
of a core reset may already have reached a table, but never a register.

After either reset, each half of the handshake waits for the other side's
signal to be low before it takes a new one. After a core reset the core half
also waits until it has seen the front end's core-in-reset mark rise and fall
again. A short reset can end before the mark reaches the front end, and a
request raised in that time will end with ERROR, so the core must not take
it. The core half cancels an access that it has not yet acknowledged when
the request falls. After its own reset, and again after the mark clears, the
front end keeps the request low for four fab_clk cycles, so that a
cancellation or a late acknowledge has passed both synchronizers before the
first new request. A transfer that the master issues in the first cycle
after ``fab_rst_n`` rises is taken, with wait states.

The modes are func and shift. Scan is full scan, with every register but
the reset synchronizers' replaced by a scan flop. Both stages of each reset
synchronizer stay plain flops, because they have an asynchronous reset and
the kit has no scan flop with one, and ``test_mode`` bypasses them. Eight
chains (``scan_in[7:0]``, ``scan_out[7:0]``) are kept within one clock
domain each: chains 0 to 6 in core_clk's and chain 7 in fab_clk's. They are
stitched by location after the first global placement, and every chain
starts and ends in the north band. No chain ends on a synchronizer's first
stage. The scan ports stand in the RTL with ``scan_out`` tied low. While
the chains shift, ``scan_en`` and ``test_mode`` are high and ``core_rst_n``
is held high, because ``test_mode`` passes it straight to the synchronous
resets and to the gating of ``sample_ready`` and ``decision_valid``.

Each unit has a clock gate (an ICG behind the ``clock_gate`` wrapper) whose
test enable is ``test_mode``. Synchronous resets need clock edges, so the
wrapper opens its gate when the unit enable or the domain's reset is
asserted. The transform datapath and the squarer are enabled while one of
their groups is between issue and write-back, so that their clocks give
edges E0 to E9 of each group (see Transform loop) and no others. The
canceller is enabled while one of its bins is in the loop (edges E0 to E9)
or a table request is pending, and the egress while it has a label, a final
slice, a decision beat to take or a pulse for the SYMBOLS_OUT counter. Both
stay enabled for three cycles after that and after a reset, so that their
input registers empty and the canceller's table port rearms with the
request low. The ingress is enabled while ``sample_valid`` is high or it
holds a beat or a counter pulse.

Size
----

The first estimate of the plan was about 50,000 placed cells. The first
synthesis of the whole engine (run record "First synthesis of the whole
engine") gave 23,077 logic cells and 4,278 registers, and placement with
scan and repair buffers gave 25,832 cells, so the planned size below is
corrected to that synthesis. The function was neither cut nor padded to
reach the estimate. The main differences are the multipliers, which
synthesis builds smaller than the plan assumed, and the control units,
whose state is a few hundred registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - First estimate
     - Planned cells
   * - ingress
     - ``sample_ingress``
     - core
     - 1,500
     - 196
   * - scheduler
     - ``pass_scheduler``
     - core
     - 2,000
     - 303
   * - addressing
     - ``bank_addressing``
     - core
     - 2,500
     - 620
   * - working memory
     - ``working_memory``
     - core
     - 3,000
     - 1,849
   * - transform datapath
     - ``transform_datapath``
     - core
     - 22,000
     - 9,005
   * - squarer
     - ``squarer``
     - core
     - 5,000
     - 4,497
   * - canceller
     - ``canceller``
     - core
     - 7,000
     - 3,241
   * - egress
     - ``decision_egress``
     - core
     - 2,500
     - 1,985
   * - register interface
     - ``ahb_slave``, ``register_bank``, ``cdc_handshake``
     - fab, core
     - 3,000
     - 798
   * - wrappers and top
     - ``sync_bit``, ``reset_sync``, ``clock_gate``, ``bank_ram``,
       ``coefficient_ram``, ``hurley_ssbi``
     - both
     - 200
     - 583

The planned total is about 23,000 synthesized cells and 26,000 placed
cells before the clock tree. The locked ceiling of the sign-off limits
(100,000 cells, of which synthesis may hold 1.5 times) is unchanged.
