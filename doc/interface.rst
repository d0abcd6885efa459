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
cycle in which both are high. The engine never makes ``sample_ready`` depend
on ``sample_valid`` in the same cycle, and ``decision_valid``, once high,
stays high with the same data until the beat is taken.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are supported. Any other size,
an unaligned address or an address outside the map below ends with a
two-cycle ERROR response and no effect. Every OKAY transfer to a register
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
       symbol; [13] copy of slot 1's incoming symbol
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

Bits not named read as zero and are ignored on writes. A table word is
always written whole, so to change one bit-loading copy you must write the
other copy and the coefficient back with their current values.
