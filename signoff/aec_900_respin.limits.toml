# Hilltop-AEC release 1.6: the respin of the 900 MHz grade for power and
# area, with release 1.5's function, outline, pins and macros. The same
# limits as aec_900.limits.toml, for the respin's own configuration
# signoff/aec_900_respin.toml, which includes this file.

kind = "block"
kit = "asap7"
# Planned size 48,000 cells (four engines of about 10,500 and 6,000 shared).
# The setting is a ceiling of twice the planned size.
cells = 96000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
# Macro power for the IR analysis: the specification's figures at 800 MHz,
# scaled by 9/8 with the clock.
macro_mw.fakeregfile_64x64 = 3.375
macro_mw.fakeram7_256x32 = 1.125

# Clocks. Core clock 900 MHz (1,111 ps); configuration clock divided by two
# from the core source as at 800 MHz, so 450 MHz (2,222 ps), synchronous to
# it; scan shift 100 MHz.
# uncertainty_ns = [hold, setup]
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets, counted from the mean clock arrival at the registers. They
# stay those of the 800 MHz block, because the neighbors' timing at our ports
# does not follow our speed grade. Each link's return signal (syn_ready,
# bs_ready) takes that link's budget.
[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: four engines at one bin per cycle, 3.6 Gbin/s at 900 MHz.
# From the line 'FIGURE bins_per_cycle X' of the workload run.
[[goal]]
figure = "bench_bins_per_cycle"
min = 4.0

# Latency: at most 10 cycles from acceptance of a syntax element to its
# first bin's range update, without back-pressure.
# From the lines 'FIGURE latency_max_cycles N': the largest over the runs
# that print it. Only runs that measure the bound as specified print it.
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 10

# Outline: the 800 MHz block's, 318.276 x 79.380 um, so that either grade
# takes the same place on the chip.
[[goal]]
figure = "die_area_um2"
max = 25265
