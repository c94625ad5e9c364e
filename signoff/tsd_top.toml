include = "signoff/tsd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow-top/results/asap7/tsd_top/base/1_synth.v"
def = "build/flow-top/results/asap7/tsd_top/base/6_final.def"
gds = "build/flow-top/results/asap7/tsd_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[macro]]
name = "tsd_slice"
lef = "build/views/tsd_slice.lef"
gds = "build/flow-slice/results/asap7/tsd_slice/base/6_final.gds"
lib = { slow = "build/views/tsd_slice_slow.lib", typical = "build/views/tsd_slice_typ.lib", fast = "build/views/tsd_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tsd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsd_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout"

# Own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/fourstate_dir_ready.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"
