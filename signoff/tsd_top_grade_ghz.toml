# The top's slice and modes in the 1 GHz grade, core_clk at 1.000 ns: the slice's views of that
# grade, and the grade's core clock period in each mode's vars, as flow/grades.mk gives it.
[[macro]]
name = "tsd_slice"
lef = "build/views-ghz/tsd_slice.lef"
gds = "build/flow-slice/results/asap7/tsd_slice/ghz/6_final.gds"
lib = { slow = "build/views-ghz/tsd_slice_slow.lib", typical = "build/views-ghz/tsd_slice_typ.lib", fast = "build/views-ghz/tsd_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tsd_top.sdc"]
vars = { TSD_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tsd_top.sdc"]
vars = { TSD_CORE_PERIOD_PS = "1000" }
