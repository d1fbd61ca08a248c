rtl/egress/egress_port.v
rtl/egress/egress_fabric.v
rtl/egress/egress_write.v
rtl/egress/egress_transmit.v
rtl/egress/egress_receive.v
rtl/egress/egress_count_cross.v
