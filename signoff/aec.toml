include = "signoff/aec.limits.toml"
design = "design.json"

# cfg_clk is divided from the source of clk outside the block, and its
# rising edges coincide with rising edges of clk.
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/aec/synth/aec_synth.v"
def = "build/aec/final/aec_final.def"
gds = "build/aec/final/aec_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
stages = 3
reason = "each reset port is sampled by three flops of aec_reset_sync in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets in the modes that the specification leaves open. The scan chains
# still reach scan_in and scan_out in the functional mode, and the functional
# ports still have paths while shifting. Each gets the budget that constraints/
# gives it: a quarter of the period for scan data in the functional mode, and
# the functional budgets, which do not follow the shift period, in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]

[[timing.port]]
name = "syn_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
