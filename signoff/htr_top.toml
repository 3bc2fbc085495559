# Ongara-HTR top
include = "signoff/htr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/htr_top/results/ihp-sg13g2/htr_top/base/1_2_yosys.v"
odb = "build/htr_top/results/ihp-sg13g2/htr_top/base/6_final.odb"
gds = "build/htr_top/results/ihp-sg13g2/htr_top/base/6_final.gds"

# One SDC serves both modes, which it tells apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/htr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htr_top.sdc"]

# Memories inside the slices
# The models add, to the kit's behaviour, a cell that the bist run can hold
# stuck, so that the bench can give memory BIST a faulty SRAM.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/htr_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/htr_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/htr_sram_models.sv"]

# Hardened slice, with the views of its own build
[[macro]]
name = "htr_slice"
lef = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/htr_slice.lef"
gds = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/6_final.gds"
lib = { slow = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/htr_slice_slow.lib", typical = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/htr_slice_typ.lib", fast = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/htr_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
modes = ["func"]
reason = "host reset pin, asserted asynchronously and released by its two-flop synchronizer on hclk"

# The synchronizers pass their pins straight through in scan test, and the
# tester holds both resets high while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_n", "hrst_n"]
modes = ["shift"]
reason = "test_mode selects the raw reset pin, which is static during shift"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_host.state*"]
to = ["u_reg_core.u_request_sync.*"]
reason = "the host request is a level of the four-phase handshake, resampled on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack*"]
to = ["u_reg_host.u_ack_sync.*"]
reason = "the core acknowledge is a level of the four-phase handshake, resampled on hclk"

# Register port words
[[crossing]]
scheme = "qualified"
from = ["u_reg_host.hold_we*", "u_reg_host.hold_addr*", "u_reg_host.hold_wdata*"]
reason = "loaded only while the port is idle and held until the acknowledge returns, and captured by the core once its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata*"]
reason = "held while the acknowledge is high, and loaded by the host side once its synchronized acknowledge rises"

# Power on the full-load run
# The supply enters at six taps per rail on the TopMetal2 ring, each above
# one of the rail's TopMetal1 trunks. The points below are printed by
# scripts/power_taps.tcl from the grid of the routable outline, the one that
# is routed and signed off (TOP_OUTLINE=routable).
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["TopMetal2", 566.02, 6.18], ["TopMetal2", 1277.70, 6.18], ["TopMetal2", 1989.38, 6.18], ["TopMetal2", 566.02, 3369.36], ["TopMetal2", 1277.70, 3369.36], ["TopMetal2", 1989.38, 3369.36]]
sources.VSS = [["TopMetal2", 593.59, 18.18], ["TopMetal2", 1305.27, 18.18], ["TopMetal2", 2016.95, 18.18], ["TopMetal2", 593.59, 3357.36], ["TopMetal2", 1305.27, 3357.36], ["TopMetal2", 2016.95, 3357.36]]
