include = "signoff/aec_900_respin.limits.toml"
name = "aec_900_respin"

# Release 1.6: a full-mask respin of the 900 MHz grade in release 1.4's
# outline, with release 1.4's pins, macro places, power grid and spare plan,
# and release 1.5's function. Its copy of the RTL and testbench stands under
# build/aec_900_respin/src: release 1.5's copy with a design file of its own
# (grade900_respin/design.patch), at the grade's periods, so the bench and the
# power workload run at 1.111 ns. The layout's folder is a variable, so that
# a trial build (grade900_respin/respin.mk) can be judged with -D build=....
design = "build/aec_900_respin/src/design.json"

# cfg_clk is divided from the source of clk outside the block, and its
# rising edges coincide with rising edges of clk.
related_clocks = [["clk", "cfg_clk"]]

[vars]
build = "build/aec_900_respin"

[files]
synth = "$build/synth/aec_synth.v"
def = "$build/final/aec_final.def"
gds = "$build/final/aec_final.gds"

# Feed points for the IR analysis: the chip's bumps on a 50 um pitch per rail,
# VDD and VSS interleaved 25 um apart, in two rows 50 um apart, each on a
# 16 um pad that feeds the M9 straps of its rail under it at four points
# (scripts/ir_sources.py on the final DEF).
[power]
sources.VDD = [["M9", 22.36, 8.69], ["M9", 22.36, 12.69], ["M9", 22.36, 16.69], ["M9", 22.36, 20.69], ["M9", 76.36, 8.69], ["M9", 76.36, 12.69], ["M9", 76.36, 16.69], ["M9", 76.36, 20.69], ["M9", 119.56, 8.69], ["M9", 119.56, 12.69], ["M9", 119.56, 16.69], ["M9", 119.56, 20.69], ["M9", 130.36, 8.69], ["M9", 130.36, 12.69], ["M9", 130.36, 16.69], ["M9", 130.36, 20.69], ["M9", 173.56, 8.69], ["M9", 173.56, 12.69], ["M9", 173.56, 16.69], ["M9", 173.56, 20.69], ["M9", 227.56, 8.69], ["M9", 227.56, 12.69], ["M9", 227.56, 16.69], ["M9", 227.56, 20.69], ["M9", 270.76, 8.69], ["M9", 270.76, 12.69], ["M9", 270.76, 16.69], ["M9", 270.76, 20.69], ["M9", 281.56, 8.69], ["M9", 281.56, 12.69], ["M9", 281.56, 16.69], ["M9", 281.56, 20.69], ["M9", 43.96, 58.69], ["M9", 43.96, 62.69], ["M9", 43.96, 66.69], ["M9", 43.96, 70.69], ["M9", 54.76, 58.69], ["M9", 54.76, 62.69], ["M9", 54.76, 66.69], ["M9", 54.76, 70.69], ["M9", 97.96, 58.69], ["M9", 97.96, 62.69], ["M9", 97.96, 66.69], ["M9", 97.96, 70.69], ["M9", 151.96, 58.69], ["M9", 151.96, 62.69], ["M9", 151.96, 66.69], ["M9", 151.96, 70.69], ["M9", 195.16, 58.69], ["M9", 195.16, 62.69], ["M9", 195.16, 66.69], ["M9", 195.16, 70.69], ["M9", 205.96, 58.69], ["M9", 205.96, 62.69], ["M9", 205.96, 66.69], ["M9", 205.96, 70.69], ["M9", 249.16, 58.69], ["M9", 249.16, 62.69], ["M9", 249.16, 66.69], ["M9", 249.16, 70.69], ["M9", 292.36, 58.69], ["M9", 292.36, 62.69], ["M9", 292.36, 66.69], ["M9", 292.36, 70.69], ["M9", 303.16, 58.69], ["M9", 303.16, 62.69], ["M9", 303.16, 66.69], ["M9", 303.16, 70.69]]
sources.VSS = [["M9", 49.36, 8.69], ["M9", 49.36, 12.69], ["M9", 49.36, 16.69], ["M9", 49.36, 20.69], ["M9", 92.56, 8.69], ["M9", 92.56, 12.69], ["M9", 92.56, 16.69], ["M9", 92.56, 20.69], ["M9", 103.36, 8.69], ["M9", 103.36, 12.69], ["M9", 103.36, 16.69], ["M9", 103.36, 20.69], ["M9", 146.56, 8.69], ["M9", 146.56, 12.69], ["M9", 146.56, 16.69], ["M9", 146.56, 20.69], ["M9", 157.36, 8.69], ["M9", 157.36, 12.69], ["M9", 157.36, 16.69], ["M9", 157.36, 20.69], ["M9", 200.56, 8.69], ["M9", 200.56, 12.69], ["M9", 200.56, 16.69], ["M9", 200.56, 20.69], ["M9", 243.76, 8.69], ["M9", 243.76, 12.69], ["M9", 243.76, 16.69], ["M9", 243.76, 20.69], ["M9", 254.56, 8.69], ["M9", 254.56, 12.69], ["M9", 254.56, 16.69], ["M9", 254.56, 20.69], ["M9", 297.76, 8.69], ["M9", 297.76, 12.69], ["M9", 297.76, 16.69], ["M9", 297.76, 20.69], ["M9", 27.76, 58.69], ["M9", 27.76, 62.69], ["M9", 27.76, 66.69], ["M9", 27.76, 70.69], ["M9", 70.96, 58.69], ["M9", 70.96, 62.69], ["M9", 70.96, 66.69], ["M9", 70.96, 70.69], ["M9", 81.76, 58.69], ["M9", 81.76, 62.69], ["M9", 81.76, 66.69], ["M9", 81.76, 70.69], ["M9", 124.96, 58.69], ["M9", 124.96, 62.69], ["M9", 124.96, 66.69], ["M9", 124.96, 70.69], ["M9", 168.16, 58.69], ["M9", 168.16, 62.69], ["M9", 168.16, 66.69], ["M9", 168.16, 70.69], ["M9", 178.96, 58.69], ["M9", 178.96, 62.69], ["M9", 178.96, 66.69], ["M9", 178.96, 70.69], ["M9", 222.16, 58.69], ["M9", 222.16, 62.69], ["M9", 222.16, 66.69], ["M9", 222.16, 70.69], ["M9", 232.96, 58.69], ["M9", 232.96, 62.69], ["M9", 232.96, 66.69], ["M9", 232.96, 70.69], ["M9", 276.16, 58.69], ["M9", 276.16, 62.69], ["M9", 276.16, 66.69], ["M9", 276.16, 70.69]]

# The functional constraints take the grade's periods from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111", CONFIG_PERIOD_PS = "2222" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Inputs that the specification leaves unread: byte address bits 1:0 of both
# AXI4-Lite channels, write data above the widest register field (WIDTH[11:0])
# with the strobes of those bytes, and bits 27:25 of every syntax slot, which
# no element kind uses.
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the interface ignores byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
         "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
         "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
         "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field reaches above bit 11, so bytes 2 and 3 of a write are never stored"

[[allow]]
what = "unread_input"
names = ["syn_data[25]", "syn_data[26]", "syn_data[27]", "syn_data[57]", "syn_data[58]", "syn_data[59]",
         "syn_data[89]", "syn_data[90]", "syn_data[91]", "syn_data[121]", "syn_data[122]", "syn_data[123]",
         "syn_data[153]", "syn_data[154]", "syn_data[155]", "syn_data[185]", "syn_data[186]", "syn_data[187]",
         "syn_data[217]", "syn_data[218]", "syn_data[219]", "syn_data[249]", "syn_data[250]", "syn_data[251]"]
reason = "bits 27:25 of each 32-bit syntax slot belong to no field of any element kind and are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
stages = 2
reason = "each reset port is sampled by two flops of aec_reset_sync in its own clock domain; the second is the warning, which holds the port handshakes at 0, and a third flop after it drives the internal reset one cycle later"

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
input_ns = [0.0, 0.277]
output_ns = [0.0, 0.277]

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

# Goals of the respin (specification, section Release 1.6, a respin of the
# 900 MHz grade): setup at SS keeps 30 ps for the respin's own metal-only
# changes; the standard cells' power on the workload at TT and the cell area
# stay at most release 1.5's (11.38 mW, 9,273.7 um2). The clock skew, the
# port hold reference and the hold buffers are the project's own measures
# (make grade900-respin-clock-report, grade900-respin-port-hold,
# grade900-respin-hold-report).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "standard_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 11.38

[[goal]]
figure = "cell_area_um2"
max = 9273.7
