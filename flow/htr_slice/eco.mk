# Ongara-HTR slice: repair stage on the routed database

# A round extracts, repairs, and routes the nets that it changed. The slice
# has two full rounds, and a stage that only resizes follows them. In the sixth pass a
# second round stopped in repair_design on a net whose global route missed a
# pin of the first round's repair (RSZ-0074); later rounds now estimate the
# changed nets from placement, and in the eighth pass the second round took
# setup from -0.048 to -0.003 ns on the stage's extraction (-0.060 ns at
# sign-off) and the slew pins to none. In the sixth pass, the first round
# with slew and load margins of 20% and a 0.1 ns setup margin ended at
# -0.084 ns on its extraction against -0.048 ns without them. The fanout
# limit is the kit's Liberty default, which sign-off holds clock nets to.
export ECO_ROUNDS = 2
export ECO_REPAIR_DESIGN = 1
export ECO_MAX_FANOUT = 8
export ECO_SETUP_MARGIN = 0.05
# A round judges its changed nets on their global routes, and repairs again,
# up to twice before it routes them in detail.
export ECO_GLOBAL_CHECKS = 2
# A sizing stage follows, with a margin for the 57 ps between the stage's
# extraction and sign-off's after the eighth pass's two rounds.
export ECO_SIZING_MARGIN = 0.12
# Each round keeps a diode or a driver within 25 um of each memory input
# and of each gate that a memory drives.
export ECO_MACRO_DIODES = 1
export ECO_MACRO_DIODE_REACH = 25
# Setup repair removes no buffers: removing one between two nets that the
# global-routing repair had split around the memories' diodes stopped the
# stage on GRT-0013 (a net not in the global router's structures).
export ECO_SKIP_BUFFER_REMOVAL = 1
# An electrical stage follows the sizing stage, on its extraction alone:
# it repairs loads and slews (the sizing stage's routing left five memory
# inputs at 0.5964 ns against the memories' 0.5952 ns, and sign-off failed
# on them), then hold, and sizes for setup on what that changed. The slice
# has no clock steps (no ECO_ALIGN_CLOCK) and one round.
export ECO_ELECTRICAL_STAGE = 1
export ECO_ELECTRICAL_ROUNDS = 1
