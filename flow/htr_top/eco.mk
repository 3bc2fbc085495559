# Ongara-HTR top: repair stage on the routed database

# No top signal crosses a slice since the port strip replaced the port
# registers, so repair_design runs again: on the fifth pass's routed top it
# took the pins over their slew or load limit from 412 and 115 to 5 and 4 on
# the stage's own extraction. Clock nets are split and overloaded drivers
# upsized in place as before.
export ECO_ROUNDS = 2
export ECO_REPAIR_DESIGN = 1
export ECO_MAX_FANOUT = 8
export ECO_SETUP_MARGIN = 0.05

# Design repair keeps a fifth of each limit in hand, since the routes of the
# changed nets put 57 slew pins back over the limit in the fifth pass, and a
# second round repairs what the first one's routes left.
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
