# Ongara-HTR top: repair stage on the routed database

# No top signal crosses a slice since the port strip replaced the port
# registers, so repair_design runs again: on the fifth pass's routed top it
# took the pins over their slew or load limit from 412 and 115 to 5 and 4 on
# the stage's own extraction. Clock nets are split and overloaded drivers
# upsized in place as before. A second round and slew and load margins were
# tried in the sixth pass (its run record) and are not used.
export ECO_ROUNDS = 1
export ECO_REPAIR_DESIGN = 1
export ECO_MAX_FANOUT = 8
export ECO_SETUP_MARGIN = 0.05
# A sizing stage follows, as on the slice. On the eighth pass's top the
# full round ended at -0.484 ns on the stage's extraction and at sign-off,
# on fanout chains of one-drive buffers through the event store's read
# select, and the sizing stage took its extraction to +0.144 ns.
export ECO_SIZING_MARGIN = 0.12
