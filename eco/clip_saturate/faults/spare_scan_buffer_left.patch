deliberate test bug: the pulse register's scan buffer stays on the pulse's old net, which the gated pulse drives, so the scan chain shifts the gated pulse
--- a/flow/spare_edit.tcl
+++ b/flow/spare_edit.tcl
@@ -223,7 +223,7 @@
   $split setSigType SIGNAL
   lappend created [$split getName]
   foreach iterm [$net getITerms] {
-    if {![dict exists $cone_pins [pin_name $iterm]]} {
+    if {![dict exists $cone_pins [pin_name $iterm]] && ![string match hold* [[$iterm getInst] getName]]} {
       note_removal $iterm
       move_pin $iterm $split
       lappend added [list [$split getName] $iterm]
