# The part of the slice's sign-off configuration that both speed grades share (tsd_slice.toml, release
# 1.2's grade, and tsd_slice_ghz.toml): the SRAM, inserted scan and the structure list. Design file,
# modes with the grade's settings, the link bench and the partition budgets stand in each grade's file.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout"

[[allow]]
what = "unread_input"
names = ["ack_data[5]", "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]"]
reason = "slice and epoch fields of the two acknowledgment records: the top routes each record by its slice and drops stale epochs, so the slice reads only entry and count (Acknowledgment record)"
