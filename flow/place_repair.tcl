# Setup repair after placement

# Repair setup only, since hold waits for the clock tree
# The constraints add the skew budget until the tree is built, so the repair
# aims at no further margin. With the grade's target on top it swapped the
# threshold of 21,131 cells here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# A layout may set a setup target for placement, which a second repair
# reaches on the paths below it alone (options from CCF_PLACE_TARGET_OPTIONS),
# so that the threshold of the other cells stays as the first repair left it
if {[info exists ::env(CCF_PLACE_SETUP_TARGET_PS)] && $::env(CCF_PLACE_SETUP_TARGET_PS) > 0} {
    repair_timing -setup -setup_margin $::env(CCF_PLACE_SETUP_TARGET_PS) -repair_tns 100 \
        {*}$::env(CCF_PLACE_TARGET_OPTIONS)
}

# Legalize what the repair moved or added
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
