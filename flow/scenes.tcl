# Slow and fast scenes

source $flow_dir/settings/corners.tcl

# Read the fast libraries beside the slow ones
foreach lib $fast_libs {
  read_liberty $lib
}

# Time both corners in the functional mode
set mode [get_name [get_modes]]
define_scene ss -mode $mode -liberty $slow_libs
define_scene ff -mode $mode -liberty [concat $fast_libs $macro_libs]
puts "corners: ss and ff in mode $mode"

# Read the constraints again, so that the port budgets count from a register that stands near the mean
# clock arrival at both corners, as sign-off picks one for each corner
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  read_constraints
}

# Setup slack at the slow corner, hold slack at the fast one, and the share of SLVT cells, as stage figures
proc timing_figures {} {
  set figures [list \
    setup_ss_ps [format %.1f [worst_slack -max -scene ss]] \
    tns_ss_ps [format %.1f [total_negative_slack -max -scene ss]] \
    hold_ff_ps [format %.1f [worst_slack -min -scene ff]] \
    hold_tns_ff_ps [format %.1f [total_negative_slack -min -scene ff]] \
    hold_ss_ps [format %.1f [worst_slack -min -scene ss]] \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations [sta::max_capacitance_violation_count]]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set path [lindex [find_timing_paths -path_group $clock -scene ss -path_delay max] 0]
    lappend figures setup_ss_${clock}_ps [format %.1f [get_property $path slack]]
  }
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  lappend figures cells $cells cell_area_um2 [format %.1f $area] slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
  return $figures
}

# Add figures to those of a saved stage, such as slack from wires extracted after the save
proc append_figures {stage figures} {
  set file [open $::layout_dir/$stage.figures a]
  foreach {key value} $figures {
    puts $file "$key $value"
  }
  close $file
}
