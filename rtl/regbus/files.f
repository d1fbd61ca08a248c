rtl/regbus/regbus_spi.v
rtl/regbus/regbus_stats.v
rtl/regbus/regbus_mdio.v
rtl/regbus/register_bus.v
