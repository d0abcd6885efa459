# Global placement

source [file join [file dirname [info script]] setup.tcl]
source_settings place
open_stage scan_swap
set_dont_use $place_dont_use

# Place by timing and routability, before the chains exist
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

save_stage global_place
