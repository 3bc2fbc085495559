# Ongara-HTR slice
include = "signoff/htr_slice.limits.toml"
design = "designs/htr_slice.json"
patience = 2

[files]
synth = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/1_2_yosys.v"
odb = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/6_final.odb"
gds = "build/htr_slice/results/ihp-sg13g2/htr_slice/base/6_final.gds"

# One SDC serves both modes, which it tells apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/htr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htr_slice.sdc"]

# Slice boundary
# The top's reset tree takes 30% of the period and the slice the rest, since
# the reset reaches every register in the slice.
[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"

# Every other pin has half the period on each side of the boundary
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Memories from the kit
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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Power on the top's full-load run, where slice 0 stands
[power]
workload = "test=workload"
mode = "func"
