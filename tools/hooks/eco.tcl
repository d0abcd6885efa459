# Router options of the routed repair

# Pad only the ends that miss the hold margin, so that the repair touches as few routed nets as it can
lappend hold_options -hold_missed_only
