# The compact outline of tsd_top (plan, section Spine): release 1.1's top with
# a narrower spine, the same slice and the same netlist. The limits are the
# locked ones of tsd_top, and the rest of the configuration is the top's
# shared part with this outline's own power feed points.
include = ["signoff/tsd_top.limits.toml", "signoff/tsd_top_common.toml", "signoff/tsd_top_grade_base.toml", "signoff/tsd_top_compact_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow-top/results/asap7/tsd_top/compact/1_synth.v"
def = "build/flow-top/results/asap7/tsd_top/compact/6_final.def"
gds = "build/flow-top/results/asap7/tsd_top/compact/6_final.gds"

# The outline's own targets: a die no larger than the chosen outline's
# bounding box (472.512 by 452.52 um at an 88.896 um spine, 213,821.13 um2,
# rounded up), setup slack no worse than release 1.1's (128.578 ps) less 2%
# of the 1176 ps period, and hold slack of at least 7.2 ps, the tolerance of
# the top's timing model check.
[[goal]]
figure = "die_area_um2"
max = 213821.14

[[goal]]
figure = "setup_slack_ns"
min = 0.105058

[[goal]]
figure = "hold_slack_ns"
min = 0.0072
