# The part of the top's sign-off configuration that every layout of the top
# shares (tsd_top.toml, tsd_top_eco1.toml, tsd_top_compact.toml and the 1 GHz
# grade's tsd_top_ghz.toml): the SRAM, inserted scan, own faults, structure
# and crossing lists. The slice's views and the modes with the grade's
# settings stand in a file for each grade (tsd_top_grade_base.toml,
# tsd_top_grade_ghz.toml), and the power feed points in a file for each outline.

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]



[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout"

# The epoch across core-domain resets with a fabric reset inside them
[[extra_bench]]
top = "tsd_epoch_tb"
files = ["tests/tsd_epoch_tb.sv"]
plusargs = ["+test=epoch", "+test=epoch +verilator+rand+reset+2 +verilator+seed+11"]
timescale = "1ns/1ps"

# Own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/fourstate_dir_ready.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"

[[fault]]
patch = "tests/faults/fourstate_hreadyout.patch"
command = "make fourstate"
says = "FOURSTATE FAIL"

[[fault]]
patch = "tests/faults/epoch_fabric_level.patch"
command = "make epoch-bench"
says = "BENCH FAIL"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["mc0_data[82]", "mc0_data[83]", "mc0_data[84]", "mc0_data[85]", "mc0_data[86]", "mc0_data[87]", "mc0_data[88]", "mc0_data[89]", "mc0_data[90]", "mc0_data[91]", "mc0_data[92]", "mc0_data[93]", "mc0_data[94]", "mc0_data[95]", "mc0_data[96]", "mc0_data[97]", "mc0_data[98]", "mc0_data[99]", "mc0_data[100]", "mc0_data[101]", "mc0_data[102]", "mc0_data[103]", "mc0_data[104]", "mc0_data[105]", "mc0_data[106]", "mc0_data[107]", "mc0_data[108]", "mc0_data[109]", "mc0_data[110]", "mc0_data[111]", "mc0_data[112]", "mc0_data[113]", "mc0_data[114]", "mc0_data[115]", "mc0_data[116]", "mc0_data[117]", "mc0_data[118]", "mc0_data[119]", "mc0_data[120]", "mc0_data[121]", "mc0_data[122]", "mc0_data[123]", "mc0_data[124]", "mc0_data[125]", "mc0_data[126]", "mc0_data[127]",
         "mc1_data[82]", "mc1_data[83]", "mc1_data[84]", "mc1_data[85]", "mc1_data[86]", "mc1_data[87]", "mc1_data[88]", "mc1_data[89]", "mc1_data[90]", "mc1_data[91]", "mc1_data[92]", "mc1_data[93]", "mc1_data[94]", "mc1_data[95]", "mc1_data[96]", "mc1_data[97]", "mc1_data[98]", "mc1_data[99]", "mc1_data[100]", "mc1_data[101]", "mc1_data[102]", "mc1_data[103]", "mc1_data[104]", "mc1_data[105]", "mc1_data[106]", "mc1_data[107]", "mc1_data[108]", "mc1_data[109]", "mc1_data[110]", "mc1_data[111]", "mc1_data[112]", "mc1_data[113]", "mc1_data[114]", "mc1_data[115]", "mc1_data[116]", "mc1_data[117]", "mc1_data[118]", "mc1_data[119]", "mc1_data[120]", "mc1_data[121]", "mc1_data[122]", "mc1_data[123]", "mc1_data[124]", "mc1_data[125]", "mc1_data[126]", "mc1_data[127]"]
reason = "bits 127 to 82 of the multicast word are reserved and driven as zero (interface, Multicast word)"

[[allow]]
what = "unread_input"
names = ["req0_data[93]", "req0_data[94]", "req0_data[95]", "req0_data[96]", "req0_data[97]", "req0_data[98]", "req0_data[99]", "req0_data[100]", "req0_data[101]", "req0_data[102]", "req0_data[103]", "req0_data[104]", "req0_data[105]", "req0_data[106]", "req0_data[107]", "req0_data[108]", "req0_data[109]", "req0_data[110]", "req0_data[111]", "req0_data[112]", "req0_data[113]", "req0_data[114]", "req0_data[115]", "req0_data[116]", "req0_data[117]", "req0_data[118]", "req0_data[119]", "req0_data[120]", "req0_data[121]", "req0_data[122]", "req0_data[123]", "req0_data[124]", "req0_data[125]", "req0_data[126]", "req0_data[127]",
         "req1_data[93]", "req1_data[94]", "req1_data[95]", "req1_data[96]", "req1_data[97]", "req1_data[98]", "req1_data[99]", "req1_data[100]", "req1_data[101]", "req1_data[102]", "req1_data[103]", "req1_data[104]", "req1_data[105]", "req1_data[106]", "req1_data[107]", "req1_data[108]", "req1_data[109]", "req1_data[110]", "req1_data[111]", "req1_data[112]", "req1_data[113]", "req1_data[114]", "req1_data[115]", "req1_data[116]", "req1_data[117]", "req1_data[118]", "req1_data[119]", "req1_data[120]", "req1_data[121]", "req1_data[122]", "req1_data[123]", "req1_data[124]", "req1_data[125]", "req1_data[126]", "req1_data[127]"]
reason = "bits 127 to 93 of the request word are reserved and ignored on input (interface, Request word)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hprot", "ahb_hmastlock", "ahb_hburst", "ahb_htrans[0]"]
reason = "the slave decodes ahb_haddr[11:0] alone, ignores ahb_hprot and ahb_hmastlock, serves bursts beat by beat and tells a transfer by ahb_htrans[1] (interface, Registers)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage"]
reason = "the core reset is asserted asynchronously and reaches only its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.u_sync.first_stage"]
reason = "the fabric reset is asserted asynchronously and reaches only its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.acknowledge", "u_reset_control.core_state_n", "u_fab_reset_sync.fanout_stage"]
reason = "request and acknowledge of the four-phase register crossing, the core domain's reset state for the AHB slave and the fabric domain's reset for the epoch, each a level into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_write", "u_crossing.held_index", "u_crossing.held_data"]
reason = "the held access loads only while request and the synchronized acknowledge are low, and the core samples it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_data"]
reason = "the read data loads with the completion, as the acknowledge rises, and the fabric samples it only after the synchronized acknowledge"
