rtl/ingress/ingress_stage.v
rtl/ingress/ingress_add.v
rtl/ingress/ingress_crc.v
rtl/ingress/ingress_capture.v
rtl/ingress/ingress_key.v
rtl/ingress/ingress_rx.v
rtl/ingress/ingress_ring_copy.v
rtl/ingress/ingress_ring.v
rtl/ingress/ingress_reader.v
rtl/ingress/ingress_events.v
rtl/ingress/ingress_port.v
