rtl/lib/tsd_clock_gate.v
rtl/lib/tsd_sram_256x64.v
rtl/slice/tsd_slice_clear.v
rtl/slice/tsd_slice_input_queue.v
rtl/slice/tsd_slice_pending_entry.v
rtl/slice/tsd_slice_pending_table.v
rtl/slice/tsd_slice_accept.v
rtl/slice/tsd_slice_plru.v
rtl/slice/tsd_slice_lookup.v
rtl/slice/tsd_slice_multicast.v
rtl/slice/tsd_slice_completion.v
rtl/slice/tsd_slice_ring_node.v
rtl/slice/tsd_slice.v
