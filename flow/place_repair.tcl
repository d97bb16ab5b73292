# Setup repair after placement

# Repair setup only, since hold waits for the clock tree
# The constraints add the skew budget until the tree is built, so the repair
# aims at no further margin. With the grade's target on top it swapped the
# threshold of 21,131 cells here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalize what the repair moved or added
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
