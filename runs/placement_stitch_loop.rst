Scan stitching that did not end
===============================

One run stopped in scan stitching, which kept a core at full load for 30
minutes until it was ended. The stage normally takes 2 s.

The only loop in the stage that can run on was the one that moved a
synchronizer's first stage off the end of a chain. It swapped the last two
flops of the chain until the last one did not capture a signal from the
other clock. With two first stages last, as the handshake's two
synchronizers can be when they sit side by side at the north edge, it
swapped them back and forth for ever.

The stage now ends each chain on the last flop that is not a first stage,
and stops with an error if a chain has none. It reports the flops that it
passed over. The floorplan check now also fails a chain that ends on a
first stage, and was seen to fail when a first stage was moved to the end
of chain 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - scan stitching run time
     - over 1,800 s, ended by hand
     - 2.2 s
   * - chains ending on a first stage
     - not reached
     - 0

The netlist of the failed run was replaced by the next synthesis before it
could be kept, so the exact pair of flops was not confirmed.
