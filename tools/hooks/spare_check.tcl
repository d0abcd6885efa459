# Router checks of the spare-cell ECO's wiring

# Count the rule violations without routing, then the opens and dead ends by metal alone. Dead ends are
# listed apart, since the trimmed old wiring ends in them above the masks that the change may touch.
detailed_route -check_only -output_drc $report_dir/spare_final_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
set wiring_faults [check_wiring -verbose]
set drc_text [exec cat $report_dir/spare_final_drc.rpt]
set dead_ends [regexp -all -line {^violation type: DeadEnd} $drc_text]
set same_net_overlaps [regexp -all -line {^violation type: Overlap} $drc_text]
