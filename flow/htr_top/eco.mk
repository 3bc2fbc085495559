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
# The top's rounds are judged on their extraction alone.
export ECO_GLOBAL_CHECKS = 0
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
#   the slow corner get a chain of delay cells on their clock pin (sign-off
#   allows 0.5 ns; the event formatter's were 1.10 ns early). In a trial one
#   sg13g2_dlygate4sd3_1 moved them 0.636 ns at the slow corner, to 0.443 ns
#   before the mean; a sg13g2_dlygate4sd1_1 after it adds about 0.3 ns.
# - A register clock pin on a branch net of the tree (one that also drives
#   clock buffers) gets a clock buffer beside it when it is more than 200 um
#   from the net's driver or over 0.19 ns of slew at the slow corner
#   (sign-off allows 150 ps at typical, where the worst pin, 620 um from its
#   level-3 buffer, read 192 ps against 242 ps slow). Leaf nets are left
#   alone unless a register pin on them lies far from the driver: with a
#   leaf reach of 550 um the ninth
#   pass's trial buffered the reply stage's track_en registers, which stand
#   beside their slices on one leaf net of 1,660 um (172 ps at typical), and
#   six memory BIST registers, and another BIST register then read 181 ps
#   (the ninth-pass run record). With a reach of 650 um (ECO_CLOCK_LEAF_REACH
#   = 650) every register pin of a leaf net with a pin beyond it gets a
#   buffer of its own: only the track_en net has one (1,660 um), and the
#   ninth pass's sixth trial with it passed sign-off's clocks, electrical and
#   slack checks (no clock pin over 150 ps at typical, setup +0.136 ns, hold
#   +0.030 ns).
# The stage runs two rounds, since routing the first round's changes put
# another reply register over its load limit in the first trial.
export ECO_ELECTRICAL_STAGE = 1
export ECO_ELECTRICAL_ROUNDS = 2
export ECO_MACRO_CLOCK_PINS = u_slice*/clk
export ECO_MACRO_HOLD_UNCERTAINTY = 0.20
export ECO_ALIGN_CLOCK = clk
export ECO_ALIGN_LIMIT = 0.35
export ECO_ALIGN_CELL = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export ECO_ALIGN_DELAYS = 0.636 0.3
# The scan chains' ports count, since sign-off holds the registers at them
# to the limit too. The test mode and scan enable reach every register and
# stay out. A group of registers takes as many cells of the list as bring
# their estimated delays at the slow corner (ECO_ALIGN_DELAYS, one a cell,
# measured in a trial) nearest to how early it is.
export ECO_ALIGN_EXCLUDE = clk hclk rst_n hrst_n test_mode scan_en
# The slew limit at the slow corner for register clock pins, on branch and
# leaf nets alike, in every round of the stage. Sign-off allows 150 ps at
# the typical corner; 0.17 ns at the slow corner is about 135 ps there, at
# the ratio of 192 to 242 ps measured on the eighth pass.
export ECO_CLOCK_PIN_SLEW = 0.17
export ECO_CLOCK_PIN_REACH = 200
export ECO_CLOCK_LEAF_REACH = 650
# The stage reads the constraints again after each extraction and after
# its clock steps, so that the port budgets count from the register that is
# nearest the mean clock arrival on the extraction, as at sign-off. Read
# only at the start of the session, before any parasitics, they counted
# from a register chosen on the unloaded tree: on views written from the
# fifteenth-pass flow's placed slice, that register's early arrival at the
# tree stage read 4.09 ns with parasitics against 3.54 ns for the register
# chosen on them, so paths from the inputs were timed 0.55 ns late. On the
# fifteenth pass's top the stage read hold met while sign-off read
# -0.107 ns from scan_in[13] to the event store's first scan register.
export ECO_REREAD_CONSTRAINTS = 1
# Loads within 3% of their limit count as over it: on the fifteenth pass's
# top two pins that the stage left under 300 fF read 303.3 and 302.1 fF at
# sign-off.
export ECO_LOAD_MARGIN = 3
# Each round keeps a diode or a driver within 25 um of each slice input and
# of each gate that a slice drives.
export ECO_MACRO_DIODES = 1
export ECO_MACRO_DIODE_REACH = 25
