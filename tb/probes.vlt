`verilator_config

// reset and buffer state read by the testbench through hierarchical probes
public_flat_rd -module "tap_top" -var "core_rst"
public_flat_rd -module "tap_top" -var "tx_rst"
public_flat_rd -module "tap_top" -var "sram_rst"
public_flat_rd -module "tap_top" -var "rx_rst"
public_flat_rd -module "buffer_reserve" -var "available_q"
public_flat_rd -module "tap_top" -var "header_valid"
public_flat_rd -module "tap_top" -var "header_take"

// merge decision, buffer readers, free list and reservations, read by the model cases
public_flat_rd -module "tap_top" -var "core_clk"
public_flat_rd -module "tap_top" -var "now_merge"
public_flat_rd -module "tap_top" -var "descriptor_valid"
public_flat_rd -module "tap_top" -var "descriptor_port"
public_flat_rd -module "tap_top" -var "descriptor_code"
public_flat_rd -module "tap_top" -var "release_valid"
public_flat_rd -module "tap_top" -var "release_capture"
public_flat_rd -module "tap_top" -var "flush"
public_flat_rd -module "tap_top" -var "flush_merge"
public_flat_rd -module "ordered_merge" -var "phase_q"
public_flat_rd -module "ordered_merge" -var "port_q"
public_flat_rd -module "ordered_merge" -var "valid_q"
public_flat_rd -module "ordered_merge" -var "status_q"
public_flat_rd -module "ordered_merge" -var "head_stamp"
public_flat_rd -module "ordered_merge" -var "request_q"
public_flat_rd -module "ordered_merge" -var "flight_q"
public_flat_rd -module "ordered_merge" -var "arrival_q"
public_flat_rd -module "ordered_merge" -var "verdict_q"
public_flat_rd -module "ordered_merge" -var "last_released_q"
public_flat_rd -module "ordered_merge" -var "clamp"
public_flat_rd -module "ordered_merge" -var "kept"
public_flat_rd -module "shared_buffer" -var "release_q"
public_flat_rd -module "shared_buffer" -var "phase_q"
public_flat_rd -module "shared_buffer" -var "link_request_q"
public_flat_rd -module "shared_buffer" -var "monitor_free"
public_flat_rd -module "shared_buffer" -var "capture_free"
public_flat_rd -module "shared_buffer" -var "monitor_free_cell"
public_flat_rd -module "shared_buffer" -var "capture_free_cell"
public_flat_rd -module "shared_buffer" -var "monitor_beat_read"
public_flat_rd -module "shared_buffer" -var "capture_beat_read"
public_flat_rd -module "shared_buffer" -var "monitor_beat_address"
public_flat_rd -module "shared_buffer" -var "capture_beat_address"
public_flat_rd -module "buffer_reader" -var "walk_q"
public_flat_rd -module "buffer_reader" -var "passed_q"
public_flat_rd -module "buffer_queue" -var "request_q"
public_flat_rd -module "buffer_queue" -var "read_q"
public_flat_rd -module "buffer_reserve" -var "monitor_q"
public_flat_rd -module "buffer_reserve" -var "capture_q"
public_flat_rd -module "buffer_reserve" -var "merge_q"
public_flat_rd -module "buffer_free_list" -var "fresh_q"
public_flat_rd -module "buffer_free_list" -var "read_q"
public_flat_rd -module "buffer_free_list" -var "count_q"
public_flat_rd -module "buffer_free_list" -var "inflight_q"
public_flat_rd -module "buffer_free_list" -var "queued_q"
public_flat_rd -module "buffer_free_list" -var "front_q"
public_flat_rd -module "buffer_free_list" -var "push_q"
public_flat_rd -module "buffer_copy" -var "done_q"
public_flat_rd -module "buffer_copy" -var "size_q"
public_flat_rd -module "buffer_copy" -var "finish_q"
public_flat_rd -module "buffer_copy" -var "link_q"
public_flat_rd -module "buffer_copy" -var "stage1_q"
public_flat_rd -module "buffer_copy" -var "stage2_q"
public_flat_rd -module "buffer_copy" -var "write_q"
public_flat_rd -module "buffer_copy" -var "descriptor_q"
public_flat_rd -module "ingress_rx" -var "capture_q"
public_flat_rd -module "ingress_rx" -var "store_head"
public_flat_rd -module "ingress_rx" -var "write_enable"
public_flat_rd -module "ingress_rx" -var "write_code"
public_flat_rd -module "ecc_ram" -var "mem"

// voted copies in distributed RAM and the cell scan, read by faults_ram_copies
public_flat_rd -module "ingress_ring_copy" -var "mem"
public_flat_rd -module "ingress_ring_copy" -var "mem_high"
public_flat_rd -module "buffer_cells" -var "mem"
public_flat_rd -module "buffer_copy" -var "cells_address"

// hooks: a damaged prefetched free list word, and held reader handshakes
public_flat_rw -module "buffer_free_list" -var "slots"
public_flat_rd -module "tap_top" -var "egress_valid"
public_flat_rd -module "tap_top" -var "egress_ready"
public_flat_rd -module "shared_buffer" -var "monitor_queue_ready"
public_flat_rd -module "shared_buffer" -var "capture_queue_ready"
forceable -module "tap_top" -var "egress_valid"
forceable -module "tap_top" -var "egress_ready"
forceable -module "shared_buffer" -var "monitor_queue_ready"
forceable -module "shared_buffer" -var "capture_queue_ready"

// double-bit injection: write ports of the ECC RAMs, the ingress and egress fifo
// words, and the buffer data scrub position
public_flat_rd -module "ecc_ram" -var "write_enable"
public_flat_rd -module "ecc_ram" -var "write_address"
public_flat_rd -module "ecc_ram" -var "write_code"
public_flat_rd -module "ecc_ram" -var "scrub_address_q"
public_flat_rd -module "ecc_ram_2c" -var "write_enable"
public_flat_rd -module "ecc_ram_2c" -var "write_address"
public_flat_rd -module "ecc_ram_2c" -var "write_code"
public_flat_rd -module "ecc_ram_2c" -var "mem"

// upsets in the reset synchronizers and the power-up counters
public_flat_rw -module "reset_sync" -var "por_chain"
public_flat_rw -module "reset_sync" -var "request_sync"
public_flat_rw -module "reset_sync" -var "domain_reset"
public_flat_rd -module "reset_sync" -var "rst"
public_flat_rd -module "reset_sync" -var "rst_por"
public_flat_rw -module "power_on_reset" -var "count"

// sram_clk status as the lookup client sees it, which labels the header edge trials
public_flat_rd -module "lookup_client" -var "status_synced"

// key record words, read to find the bank a frame fills and written only where
// no fault hook is registered
public_flat_rw -module "ingress_key" -var "key_mem"
public_flat_rd -module "regbus_stats" -var "slot_q"

// stage boundaries timed by admission_worst
public_flat_rd -module "tap_top" -var "ticket_valid"
public_flat_rd -module "tap_top" -var "copy_command"
public_flat_rd -module "tap_top" -var "beat_valid_seen"
public_flat_rd -module "tap_top" -var "beat_ready"
public_flat_rd -module "tap_top" -var "beat_last"
public_flat_rd -module "ingress_port" -var "commit_gray"

// loss of PLL lock, written by the power-up scenarios
public_flat_rw -module "clocks" -var "locked"
public_flat_rw -module "clocks" -var "edges"
