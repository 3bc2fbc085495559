# Ongara-HTR slice: repair stage on the routed database

# A round extracts, repairs and routes again; the fanout limit is the kit's
# Liberty default, which sign-off holds clock nets to as well.
#
# On the fifth pass's slice one round left setup at -0.048 ns on the stage's
# own extraction and -0.105 ns at sign-off, through a record load enable that
# placement had strung into six one-drive buffers, and nine SRAM inputs over
# their slew limit once the changed nets were routed. So the stage now keeps
# a fifth of each slew and load limit in hand, aims setup 0.1 ns above zero,
# and runs a second round on what the first one's routes left.
export ECO_ROUNDS = 2
export ECO_REPAIR_DESIGN = 1
export ECO_MAX_FANOUT = 8
export ECO_SETUP_MARGIN = 0.1
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
