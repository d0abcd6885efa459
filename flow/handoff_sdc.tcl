# Hand-off constraints of one mode

set flow_dir [file dirname [file normalize [info script]]]
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set sdc_dir [file normalize $::env(HANDOFF_DIR)]/sdc
set mode $::env(HANDOFF_MODE)
source $flow_dir/settings/design.tcl
source $flow_dir/settings/corners.tcl
set_thread_count $thread_count

# Load SS, TT and FF together, so that the reference register stands near the mean arrival at all three
foreach lib [concat $slow_libs $typical_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set sta_mode [get_name [get_modes]]
define_scene SS -mode $sta_mode -liberty $slow_libs
define_scene TT -mode $sta_mode -liberty [concat $typical_libs $macro_libs]
define_scene FF -mode $sta_mode -liberty [concat $fast_libs $macro_libs]
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}

# Write the shared constraints without the port drivers, which the integrating level gives
set constraints_dir [file normalize $flow_dir/../constraints]
set file [open $constraints_dir/hurley_ssbi.common.sdc]
set common_text [read $file]
close $file
set common_text [regsub -all -line {^set_driving_cell .*\n} $common_text {}]
set common_text [string map {"# Port drivers and loads" "# Port loads"} $common_text]
if {[string first set_driving_cell $common_text] >= 0} {
  error "handoff-sdc: a port driver is left in the shared constraints"
}
set file [open $sdc_dir/hurley_ssbi.common.sdc w]
puts -nonewline $file $common_text
close $file
puts "handoff-sdc: wrote $sdc_dir/hurley_ssbi.common.sdc"

# Read the project's mode constraints beside those shared ones, with the clock tree built, so that each
# budget finds its reference register with the clock ports undriven as the views see them
set file [open $constraints_dir/hurley_ssbi.$mode.sdc]
set mode_text [read $file]
close $file
set unresolved_sdc $sdc_dir/hurley_ssbi.$mode.unresolved.sdc
set file [open $unresolved_sdc w]
puts -nonewline $file $mode_text
close $file
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
read_sdc $unresolved_sdc
file delete $unresolved_sdc

# Early and late arrival of a register clock pin's rising edge at one corner
proc rising_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff-sdc: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Name a pin as the timer writes it, with the dividers inside a flat instance name escaped
proc sdc_pin_name {pin} {
  set instance [get_full_name [get_property $pin instance]]
  return "[string map {/ \\/} $instance]/[get_property $pin name]"
}

# Resolve the reference register of every clock whose budgets count from its mean arrival
set resolved {}
set notes {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $mode_text] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "handoff-sdc: $clock has no reference register, so its budgets can't be resolved"
  }
  set pin [lindex $words 3]
  dict set resolved $call "\[list -clock $clock -reference_pin \[get_pins {[sdc_pin_name $pin]}\]\]"
  lappend notes "# $clock: [get_full_name $pin]"
  foreach corner {SS TT FF} {
    lassign [rising_arrival $pin $corner] early late
    set mean [mean_clock_arrival $clock $corner]
    lappend notes [format "#   %s: early %.1f ps, late %.1f ps, mean of all registers %.1f ps" $corner $early $late $mean]
    puts [format "handoff-sdc: %s %s at %s, early %.1f ps, late %.1f ps, register mean %.1f ps" \
      $mode $clock $corner $early $late $mean]
  }
}
if {[dict size $resolved] == 0} {
  error "handoff-sdc: the $mode constraints take no budget from a mean clock arrival"
}

# Write the mode's constraints with each reference register named and no helper sourced
set mode_text [string map $resolved $mode_text]
set mode_text [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $mode_text {}]
set mode_text [string map {"# Drivers, loads, derates" "# Loads, derates"} $mode_text]
foreach pattern {at_mean_arrival mean_clock_arrival /opt/} {
  if {[string first $pattern $mode_text] >= 0} {
    error "handoff-sdc: $pattern is left in the $mode constraints"
  }
}
foreach line [split $mode_text \n] {
  if {[regexp {^\s*source\s} $line] && [string first {[file dirname [info script]]} $line] < 0} {
    error "handoff-sdc: the $mode constraints source a file outside the hand-off: $line"
  }
}
# The grade's setting, the core_clk period, goes into the file ahead of the constraints that follow it
set file [open $::env(GRADE_SDC)]
set grade_text [string trimright [read $file]]
close $file
set title [lindex [split $mode_text \n] 0]
set body [join [lrange [split $mode_text \n] 1 end] \n]
set file [open $sdc_dir/hurley_ssbi.$mode.sdc w]
puts $file $title
puts $file ""
puts $file "# Port budgets count from the clock arrival at one register of each clock, the register nearest the"
puts $file "# mean arrival of all registers at SS, TT and FF. A budget's launch or capture takes that register's"
puts $file "# early or late arrival, as for any clock path: input -max and output -min take the late one, input"
puts $file "# -min and output -max the early one. OpenROAD 26Q2 reads the outputs the other way round. Arrivals"
puts $file "# from an ideal edge at the clock port, with the derates of the shared constraints:"
puts $file [join $notes \n]
puts $file ""
puts $file $grade_text
puts -nonewline $file $body
puts $file ""
puts $file "# Clock trees as built"
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "handoff-sdc: wrote $sdc_dir/hurley_ssbi.$mode.sdc"
