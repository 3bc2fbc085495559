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
# An electrical stage follows the sizing stage and works on its extraction
# alone (the eighth pass's run record gives the figures it starts from):
# - The slices' timing views leave out the on-chip variation of the slice's
#   own clock tree and reset buffers. On the eighth pass the flat timing of
#   both levels read hold at a slice's pins up to 0.116 ns worse than the top
#   did on the views (the reset release into slice 0: +0.06 ns on the views,
#   -0.056 ns flat). The stage repairs hold with a clock uncertainty of
#   0.20 ns at the slices' clock pins in place of the 0.05 ns of the
#   constraints, which covers that and leaves 0.034 ns.
# - Port registers clocked more than 0.35 ns before the mean clock arrival at
#   the slow corner get a delay cell on their clock pin (sign-off allows
#   0.5 ns; the event formatter's were 1.10 ns early; the cell gives about
#   0.7 ns at the slow corner and 0.36 ns at the fast one).
# - Register clock pins over 0.15 ns of slew at the slow corner, or more
#   than 300 um from their net's driver, get a clock buffer among them
#   (sign-off allows 150 ps at typical, where the worst pin read 192 ps, 620
#   um from its driver, while the stage's extraction put it under 0.12 ns).
# The stage runs two rounds, since routing the first round's changes put
# another reply register over its load limit in the first trial.
export ECO_ELECTRICAL_STAGE = 1
export ECO_ELECTRICAL_ROUNDS = 2
export ECO_MACRO_CLOCK_PINS = u_slice*/clk
export ECO_MACRO_HOLD_UNCERTAINTY = 0.20
export ECO_ALIGN_CLOCK = clk
export ECO_ALIGN_LIMIT = 0.35
export ECO_ALIGN_CELL = sg13g2_dlygate4sd3_1
export ECO_ALIGN_EXCLUDE = clk hclk rst_n hrst_n test_mode scan_en scan_in* scan_out*
export ECO_CLOCK_PIN_SLEW = 0.15
export ECO_CLOCK_PIN_REACH = 300
