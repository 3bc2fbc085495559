# Setup repair before the clock tree

# Repair setup only
# Hold waits for the tree, since clocks are still ideal here.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# Connect the repair buffers to the rails
global_connect
