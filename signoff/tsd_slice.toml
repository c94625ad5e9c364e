include = "signoff/tsd_slice.limits.toml"
design = "designs/tsd_slice.json"
patience = 3

[files]
synth = "build/flow-slice/results/asap7/tsd_slice/base/1_synth.v"
def = "build/flow-slice/results/asap7/tsd_slice/base/6_final.def"
gds = "build/flow-slice/results/asap7/tsd_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tsd_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsd_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout"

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

[[allow]]
what = "unread_input"
names = ["ack_data[5]", "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]"]
reason = "slice and epoch fields of the two acknowledgment records: the top routes each record by its slice and drops stale epochs, so the slice reads only entry and count (Acknowledgment record)"
