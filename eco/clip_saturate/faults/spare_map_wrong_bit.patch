deliberate test bug: the saturation term reads bit 14 of the count where it must read bit 15, so the count holds at 32,767
--- a/eco/clip_saturate/spares.tcl
+++ b/eco/clip_saturate/spares.tcl
@@ -6,7 +6,7 @@
 # Signals that the new gates read, each the output pin of a start cell
 set spare_signals {
   count_pulse_n      {u_register_bank/symbol_clipped_q$_DFF_P_ QN}
-  top_bit_n          {u_register_bank/clipped_symbols[15]$_DFFE_PP_ QN}
+  top_bit_n          {u_register_bank/clipped_symbols[14]$_DFFE_PP_ QN}
   low_bits_not_full  {u_register_bank/_0638_ Y}
   register_access_n  {u_register_bank/_0468_ Y}
   write_n            {u_cdc_handshake/access_write$_DFFE_PP_ QN}
