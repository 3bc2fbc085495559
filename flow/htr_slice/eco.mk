# Ongara-HTR slice: repair stage on the routed database

# A round extracts, repairs, and routes the nets that it changed. The slice
# has one: in the sixth pass a second round stopped in repair_design on a net
# whose global route missed a pin of the first round's repair (RSZ-0074),
# and the first round with slew and load margins of 20% and a 0.1 ns setup
# margin ended at -0.084 ns on its extraction against -0.048 ns without
# them. The fanout limit is the kit's Liberty default, which sign-off holds
# clock nets to.
export ECO_ROUNDS = 2
export ECO_REPAIR_DESIGN = 1
export ECO_MAX_FANOUT = 8
export ECO_SETUP_MARGIN = 0.05
