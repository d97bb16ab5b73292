# Setup repair after placement

# Repair setup only, since hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalize what the repair moved or added
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
