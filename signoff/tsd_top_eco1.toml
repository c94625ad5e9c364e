# ECO 1 of tsd_top: input buffers at the mesh pins (plan, section ECO 1).
# The limits are the locked ones of tsd_top, and the rest of the
# configuration is the one that release 1.0's layout was signed off with.
include = ["signoff/tsd_top.limits.toml", "signoff/tsd_top_common.toml", "signoff/tsd_top_grade_base.toml", "signoff/tsd_top_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow-top/results/asap7/tsd_top/base/1_synth.v"
def = "build/flow-top/results/asap7/tsd_top/eco1/6_final.def"
gds = "build/flow-top/results/asap7/tsd_top/eco1/6_final.gds"

# The start is the routed release 1.0 database, rebuilt by the base layout
# (make eco-start shows its DEF equal to release 1.0's). Only buffers may be
# added; no start cell may move. Filler and decap cells, which the ECO takes
# from under the buffers and puts back beside them, are not counted.
[frozen]
start = "build/flow-top/results/asap7/tsd_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# The ECO's own targets (plan, section ECO 1): one buffer a mesh input with
# 70 um or more of port wire, 126 on release 1.0's layout, setup slack no
# worse than release 1.0's (128.578 ps) less the 2% of the 1176 ps period that
# the record check allows (23.52 ps), and hold slack of at least 7.2 ps, the
# tolerance of the top's timing model check (release 1.1 measured 8.454 ps).
[[goal]]
figure = "cells_added"
max = 126

[[goal]]
figure = "setup_slack_ns"
min = 0.105058

[[goal]]
figure = "hold_slack_ns"
min = 0.0072
