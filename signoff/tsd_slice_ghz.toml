# tsd_slice in the 1 GHz grade, core_clk at 1.000 ns (plan, section Derivative: 1 GHz grade), laid out
# as the flow variant ghz. The grade's settings in each mode's vars are those of flow/grades.mk (grade ghz).
include = ["signoff/tsd_slice_ghz.limits.toml", "signoff/tsd_slice_common.toml"]
design = "designs/tsd_slice_ghz.json"
patience = 3

[files]
synth = "build/flow-slice/results/asap7/tsd_slice/ghz/1_synth.v"
def = "build/flow-slice/results/asap7/tsd_slice/ghz/6_final.def"
gds = "build/flow-slice/results/asap7/tsd_slice/ghz/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsd_slice.sdc"]
vars = { TSD_CORE_PERIOD_PS = "1000", TSD_SLICE_INPUT_PS = "700", TSD_SLICE_SCAN_INPUT_PS = "800", TSD_SLICE_OUTPUT_PS = "700" }

[[mode]]
name = "shift"
sdc = ["constraints/tsd_slice.sdc"]
vars = { TSD_CORE_PERIOD_PS = "1000", TSD_SLICE_INPUT_PS = "700", TSD_SLICE_SCAN_INPUT_PS = "800", TSD_SLICE_OUTPUT_PS = "700" }

# The slice's links at its own ports, which the top's bench cannot see, at the grade's period
[[extra_bench]]
top = "tsd_slice_tb"
files = ["tb/tsd_slice_tb.sv"]
plusargs = ["+test=links +period_ns=1.0"]
timescale = "1ns/1ps"

# Partition budgets of the grade, one set for all eight copies, by direction and for the scan inputs
# (Partition budgets, 1 GHz grade)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
