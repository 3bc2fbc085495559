# Top after global routing

# Antenna margin
# The stock repair leaves no antenna violation on the global routes, but in
# the second pass 66 came back on the detailed routes. Their 140 diodes sent
# the detailed router round again, and that run did not end (over 35 minutes
# on one thread in one iteration). A margin of 30% on the ratio here leaves
# room for the detours that detailed routing takes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
