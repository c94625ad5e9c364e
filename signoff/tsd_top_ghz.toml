# tsd_top in the 1 GHz grade (plan, section Derivative: 1 GHz grade): the compact outline laid out as the
# flow variant ghz, from the grade's own netlist, with the grade's slice. The limits are the grade's locked
# ones; the rest is the top's shared part, the grade's slice and modes, and this layout's feed points.
include = ["signoff/tsd_top_ghz.limits.toml", "signoff/tsd_top_common.toml", "signoff/tsd_top_grade_ghz.toml", "signoff/tsd_top_ghz_power.toml"]
design = "designs/tsd_top_ghz.json"
patience = 4

# The flow variant; a study of the grade's layout names its own with -D variant=NAME.
[vars]
variant = "ghz"

[files]
synth = "build/flow-top/results/asap7/tsd_top/ghz/1_synth.v"
def = "build/flow-top/results/asap7/tsd_top/$variant/6_final.def"
gds = "build/flow-top/results/asap7/tsd_top/$variant/6_final.gds"

# Hold slack of at least 7.2 ps, the tolerance of the top's timing model check. The die goal is the
# locked limits' outline goal.
[[goal]]
figure = "hold_slack_ns"
min = 0.0072
