# tsd_slice in release 1.2's grade, core_clk at 1.176 ns. The grade's settings in each mode's vars are
# those of flow/grades.mk (grade base).
include = ["signoff/tsd_slice.limits.toml", "signoff/tsd_slice_common.toml"]
design = "designs/tsd_slice.json"
patience = 3

[files]
synth = "build/flow-slice/results/asap7/tsd_slice/base/1_synth.v"
def = "build/flow-slice/results/asap7/tsd_slice/base/6_final.def"
gds = "build/flow-slice/results/asap7/tsd_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsd_slice.sdc"]
vars = { TSD_CORE_PERIOD_PS = "1176", TSD_SLICE_INPUT_PS = "800", TSD_SLICE_SCAN_INPUT_PS = "800", TSD_SLICE_OUTPUT_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/tsd_slice.sdc"]
vars = { TSD_CORE_PERIOD_PS = "1176", TSD_SLICE_INPUT_PS = "800", TSD_SLICE_SCAN_INPUT_PS = "800", TSD_SLICE_OUTPUT_PS = "800" }

# The slice's links at its own ports, which the top's bench cannot see
[[extra_bench]]
top = "tsd_slice_tb"
files = ["tb/tsd_slice_tb.sv"]
plusargs = ["+test=links"]
timescale = "1ns/1ps"

# Partition budgets, one set for all eight copies (Partition budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
