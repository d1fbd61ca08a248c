rtl/lookup/flow_lookup.v
rtl/lookup/lookup_client.v
rtl/lookup/lookup_engine.v
rtl/lookup/lookup_decoder.v
rtl/lookup/lookup_check_bits.v
rtl/lookup/lookup_request_ram.v
rtl/lookup/lookup_event_cross.v
rtl/lookup/lookup_select.v
rtl/lookup/zbt_io.v
