rtl/lib/tsd_sync.v
rtl/lib/tsd_reset_sync.v
rtl/top/tsd_credit_counter.v
rtl/top/tsd_credit_return.v
rtl/top/tsd_pick_two.v
rtl/top/tsd_round_robin_two.v
rtl/top/tsd_pair_fifo.v
rtl/top/tsd_request_hash.v
rtl/top/tsd_request_buffer.v
rtl/top/tsd_request_router.v
rtl/top/tsd_dispatch_queue.v
rtl/top/tsd_staging_buffer.v
rtl/top/tsd_slice_link.v
rtl/top/tsd_output_arbiter.v
rtl/top/tsd_ack_router.v
rtl/top/tsd_completion_merge.v
rtl/top/tsd_tracker.v
rtl/top/tsd_link_control.v
rtl/top/tsd_reset_control.v
rtl/top/tsd_crossing.v
rtl/top/tsd_ahb_slave.v
rtl/top/tsd_config_master.v
rtl/top/tsd_register_block.v
rtl/top/tsd_top.v
