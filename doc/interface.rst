hurley-ssbi interface
=====================

This document gives everything that is seen at the engine's ports and
registers, to the level of detail that you need to verify the block or to
integrate it. The processing itself, the number formats and the reset
structure are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - engine clock, 1.0 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 400 MHz, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - engine reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - north
     - fabric reset (HRESETn), active low, released synchronously
   * - ``sample_valid``
     - in
     - 1
     - core_clk
     - south
     - a sample beat is offered
   * - ``sample_ready``
     - out
     - 1
     - core_clk
     - south
     - the engine takes the beat in this cycle if ``sample_valid`` is high
   * - ``sample_data``
     - in
     - 32
     - core_clk
     - south
     - four signed 8-bit samples, sample 0 in bits [7:0]
   * - ``sample_start``
     - in
     - 1
     - core_clk
     - south
     - first beat of a symbol
   * - ``decision_valid``
     - out
     - 1
     - core_clk
     - south
     - a decision beat is offered
   * - ``decision_ready``
     - in
     - 1
     - core_clk
     - south
     - the receiver takes the beat in this cycle if ``decision_valid`` is
       high
   * - ``decision_data``
     - out
     - 24
     - core_clk
     - south
     - four 6-bit labels, bins 4j to 4j + 3 of beat j, bin 4j in bits
       [5:0]
   * - ``decision_start``
     - out
     - 1
     - core_clk
     - south
     - beat 0 of a symbol
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``
     - in
     -
     - fab_clk
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fab_clk
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - north
     - chain inputs; chains 0 to 6 on core_clk, chain 7 on fab_clk
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - north
     - chain outputs, tied low in the RTL

Both streaming ports use a valid and ready handshake. A beat transfers in a
cycle in which both are high, and a beat is accepted in the cycle in which
it transfers. The engine never makes ``sample_ready`` depend on
``sample_valid`` in the same cycle, and ``decision_valid``, once high,
stays high with the same data until the beat is taken.

The source must not wait for ``sample_ready`` before it raises
``sample_valid``. After a core reset, ``sample_ready`` rises only in the
cycle after the first ``sample_valid``, because the ingress clock runs
only while ``sample_valid`` is high, a beat is held or the core is in
reset.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are supported. Any other size,
an unaligned address or an address outside the map below ends with a
two-cycle ERROR response, with no wait state before it, and no effect. Every OKAY transfer to a register
or table takes wait states while it crosses to the core_clk domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - read/write
     - 0x0000_0002
     - [1:0] ITERATIONS, 1 to 3 (a write of 0 stores 1); [4] COPY_SELECT,
       the bit-loading copy for new symbols (0 = A, 1 = B)
   * - 0x004
     - STATUS
     - read
     - 0
     - [0] slot 0 busy; [1] slot 1 busy; [4] copy in use by slot 0;
       [5] copy in use by slot 1; [8] slot 0 has an incoming symbol;
       [9] slot 1 has an incoming symbol; [12] copy of slot 0's incoming
       symbol; [13] copy of slot 1's incoming symbol. A slot is busy, or
       has an incoming symbol, from the cycle in which the symbol's first
       beat leaves the skid buffer. [4] and [5] are valid while their slot
       is busy, and [12] and [13] while it has an incoming symbol.
       Otherwise their value is not defined.
   * - 0x008
     - SYMBOLS_IN
     - read
     - 0
     - [15:0] symbols whose first beat was accepted, modulo 2^16
   * - 0x00C
     - SYMBOLS_OUT
     - read
     - 0
     - [15:0] symbols whose last decision beat was taken, modulo 2^16
   * - 0x010
     - INPUT_ERRORS
     - read
     - 0
     - [15:0] abandoned symbols and dropped beats, modulo 2^16
   * - 0x014
     - CLIPPED_SYMBOLS
     - read (a write clears it at ``hurley_ssbi_compact_sat``)
     - 0
     - [15:0] whole symbols with a sample at -128 or +127, modulo 2^16,
       or held at 65,535 at ``hurley_ssbi_compact_sat`` (levels with the
       counter only, see Clipped symbols)
   * - 0x400 to 0x4FC
     - EQUALIZER[k]
     - read/write
     - not reset
     - word k of ``u_equalizer``: [11:0] C I, [23:12] C Q,
       [25:24] code copy A, [27:26] code copy B
   * - 0x800 to 0x8FC
     - CHANNEL[k]
     - read/write
     - not reset
     - word k of ``u_channel``: [11:0] H I, [23:12] H Q, [27:24] stored
       and unused

Bits not named read as zero and are ignored on writes. A write to a
read-only register ends OKAY and changes nothing. Each counter takes a
pulse registered at its event and once more in the register bank.
SYMBOLS_IN and SYMBOLS_OUT can be read with the new value 3 core_clk
cycles after the transfer of the beat that they count, and INPUT_ERRORS
3 cycles after the counted beat leaves the skid buffer. A table word is
always written whole, so to change one bit-loading copy you must write the
other copy and the coefficient back with their current values.

Clipped symbols
---------------

CLIPPED_SYMBOLS at 0x014 counts clipped symbols for the chip's gain
control. It is present in the ECO layouts of release 1.2
(``hurley_ssbi_clip`` and ``hurley_ssbi_1g2_clip``), in the compact
derivative (``hurley_ssbi_compact``) and in the derivative's ECO
``hurley_ssbi_compact_sat``. In the layouts of release 1.1 that offset is
unmapped and ends with ERROR, and at every level 0x018 to 0x3FC end with
ERROR.

A symbol is clipped when at least one of its 136 samples, the eight of the
cyclic prefix included, is -128 (0x80) or +127 (0x7F). The count goes up
by one for each clipped symbol, never per beat or per sample, when the
symbol's last beat leaves the ingress for the working memory, and the new
value can be read 3 core_clk cycles later. Only whole symbols count, the
ones that reach the working memory, so you can take the clipped share of
the symbols that the engine processed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a symbol that a new first beat abandons
     - Not counted, whatever its beats held. INPUT_ERRORS counts it. The
       new symbol is judged on its own beats from its first beat on.
   * - beats dropped while no symbol is open
     - Not counted.
   * - a symbol whose beats wait in the skid buffer for load room
     - Counted once its last beat is written.
   * - back-to-back symbols
     - Each is judged and counted alone. A clipped sample never carries
       over to the next symbol.
   * - ``core_rst_n`` falls during a symbol
     - The symbol is lost and not counted, and the count is 0 after the
       reset.
   * - ``fab_rst_n`` alone
     - The count is kept, and a symbol in progress is counted as usual.

The levels differ at the top of the count and on a write to 0x014.
``hurley_ssbi_clip``, ``hurley_ssbi_1g2_clip`` and ``hurley_ssbi_compact``
wrap and ignore writes. ``hurley_ssbi_compact_sat`` holds the count at
65,535 and clears it on a write. You can then read it as the number of
clipped symbols since the last clear or core reset, where 65,535 means
that many or more.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - ``hurley_ssbi_clip``, ``hurley_ssbi_1g2_clip``,
       ``hurley_ssbi_compact``
     - ``hurley_ssbi_compact_sat``
   * - count at 65,535 and one more clipped symbol
     - The count wraps to 0.
     - The count stays at 65,535.
   * - write to 0x014
     - Ends OKAY and changes nothing.
     - Ends OKAY and clears the count to 0, whatever the write data.
   * - write to 0x014 in the core_clk cycle in which a clipped symbol is
       counted
     - Ends OKAY, and the symbol is counted.
     - Ends OKAY. The clear wins, that symbol is never counted, and the
       count is 0 afterwards.
   * - write to any other register or to a table word
     - The count is unchanged.
     - The count is unchanged, and a clipped symbol counted in the same
       cycle is counted.
   * - byte or halfword write to 0x014, or a write to 0x015 to 0x017
     - ERROR, with no effect.
     - ERROR, with no effect. The count is not cleared.
   * - write to 0x014 that ``fab_rst_n`` cuts
     - No effect on the count.
     - The count may or may not be cleared, as for any abandoned write.
   * - ``fab_rst_n`` alone at a count of 65,535
     - The count is kept.
     - The count is kept and stays at 65,535.

At ``hurley_ssbi_compact_sat`` the register bank clears the count at the
core_clk edge at which it takes the write, before the OKAY response, so a
read issued after that response returns only the symbols counted since
the clear. That edge falls somewhere in the write's wait states, so a
clipped symbol whose last beat leaves the ingress during the write may be
counted before the clear, lost with it, or counted after it. A write that
ends with ERROR because of a core reset never reaches the register, so it
does not clear the count. A symbol counted between the read and the
clearing write is in neither read.

A read while the count moves, and an access in the first cycle after each
reset, behave as for the other counters below.

Register access outcomes
------------------------

The front end serves one transfer at a time. A transfer to a register or a
table crosses to the core_clk domain and back, and the core handles the
accesses in the order of the transfers, so a read always returns the value
left by every earlier write. With both clocks at their functional periods
you can expect these wait states, and no transfer that ends OKAY takes
more than the bound:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
     - Bound
   * - register read or write
     - 5
     - 9
   * - register access right behind another transfer
     - 7, while the handshake returns to zero
     - 9
   * - register access in the first cycles after a reset
     - 8, while the front end holds its request low
     - 9
   * - table read or write, memory free
     - 6 or 7
     - 60
   * - table access right behind another transfer or after a reset
     - up to 10
     - 60
   * - table access while slices read that memory
     - up to 60 (126 core_clk cycles of slices)
     - 60

The bounds follow from the handshake. The request to the core rises at most
four fab_clk edges after the address phase, which is the case behind
another transfer and during the hold-off after a reset. The core raises its
acknowledge at most 5 core_clk cycles after the request rises for a
register, and at most 134 for a table, of which up to 126 are the two
slices that may hold the memory. The front end catches the acknowledge at
the first fab_clk edge after it, at most 3 edges after the request for a
register and 54 for a table, sees it through its synchronizer at the next
edge and ends the data phase at the edge after that. A register access
therefore takes at most 4 + 3 + 2 = 9 wait states and a table access at
most 4 + 54 + 2 = 60. In silicon, a synchronizer stage that settles late
can add one edge, which the bounds leave out.

Where a transfer meets other activity, the outcomes are these.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONTROL write while a symbol's first beat is accepted
     - The new value is in force in the core_clk domain before the OKAY
       response. A symbol whose first beat is accepted after the response
       uses it, and one accepted during the transfer may use either value.
   * - counter or STATUS read while the counted events occur
     - The value at some core_clk cycle between the start of the transfer
       and its response.
   * - table access while slices read the same memory
     - The access waits for a cycle in which no slice reads that memory. A
       read returns the word as stored then. A write takes effect at the
       next slice that reads the word.

Each reset alone has these outcomes at the register port. The effect on the
rest of the engine is given in the specification.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``core_rst_n`` falls while a transfer is pending
     - Within three fab_clk cycles the front end starts a two-cycle ERROR
       response, so the transfer ends within five, unless the core had
       already answered it, in which case it may end OKAY. A write that
       ends with ERROR may have reached a table, but never a register.
   * - transfer while ``core_rst_n`` is low
     - ERROR, with no effect.
   * - first transfers after ``core_rst_n`` rises
     - A transfer whose address phase comes within five fab_clk cycles of
       the rise may end with ERROR and has no effect then. Every later one
       ends OKAY, and the registers show their reset values.
   * - ``fab_rst_n`` falls while a transfer is pending
     - The master abandons the transfer. A write may or may not take
       effect, and a table access that had not started is cancelled. The
       core_clk domain keeps its registers, counters, tables and symbols.
   * - transfer in the first cycle after ``fab_rst_n`` rises
     - Taken, and answered correctly, after 8 or 9 wait states for a
       register.
   * - write and read in the first two cycles after ``fab_rst_n`` rises
     - Both end OKAY, and the read returns the written value.
   * - a table access held off by slices when ``fab_rst_n`` pulses
     - The access is cancelled or, if it had started, finishes in the
       memory without an answer. The next transfer gets its own answer.
