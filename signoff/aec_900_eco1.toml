include = "signoff/aec_900_eco1.limits.toml"
name = "aec_900_eco1"

# Release 1.5: the metal-only change on release 1.4's base. Its copy of the RTL and
# testbench stands under build/aec_900_eco1/src, the grade's copy with the patches
# of grade900_eco1/.
design = "build/aec_900_eco1/src/design.json"

# cfg_clk is divided from the source of clk outside the block, and its
# rising edges coincide with rising edges of clk.
related_clocks = [["clk", "cfg_clk"]]

# The change keeps release 1.4's base: every cell, tap, decap and filler cell in
# its place with its master, the clock trees, ports, pins and outline. New wiring
# lies on M2 to M4 with its vias, so V4 and the layers above are held. M1 is not
# held, because the check counts a new or removed V1 via as a change of M1
# (trial t1 in runs/eco900.rst).
[frozen]
start = "build/aec_900/final/aec_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.5 changes only V1 to M4 on release 1.4's base"

[files]
synth = "build/aec_900_eco1/synth/aec_synth.v"
def = "build/aec_900_eco1/final/aec_final.def"
gds = "build/aec_900_eco1/final/aec_final.gds"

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

# Goals of the change: no cell added, removed, moved or resized, and at most 1.5
# times the 13 nets that the specification counts as rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19

# The draw of mutants follows each expression's text, so the new lines of the
# CSR may go undrawn. These faults of the change must each fail the bench.
[[fault]]
patch = "tests/faults/csr_dropped_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/csr_state_writable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/csr_id_version.patch"
fails = "bench"
