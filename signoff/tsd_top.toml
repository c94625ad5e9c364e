include = ["signoff/tsd_top.limits.toml", "signoff/tsd_top_common.toml", "signoff/tsd_top_grade_base.toml", "signoff/tsd_top_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow-top/results/asap7/tsd_top/base/1_synth.v"
def = "build/flow-top/results/asap7/tsd_top/base/6_final.def"
gds = "build/flow-top/results/asap7/tsd_top/base/6_final.gds"
