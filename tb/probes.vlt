`verilator_config

// reset and buffer state read by the testbench through hierarchical probes
public_flat_rd -module "tap_top" -var "core_rst"
public_flat_rd -module "tap_top" -var "tx_rst"
public_flat_rd -module "tap_top" -var "sram_rst"
public_flat_rd -module "tap_top" -var "rx_rst"
public_flat_rd -module "buffer_reserve" -var "available_q"
public_flat_rd -module "tap_top" -var "header_valid"
public_flat_rd -module "tap_top" -var "header_take"
