create_clock -name core_clk -period 7.5188 [get_ports core_clk]
create_clock -name spi_clk -period 50.0 [get_ports spi_sck]

# spi_cs is not a port of the chip, so the delay must not apply silently
set_input_delay -clock spi_clk -max 22.0 [get_ports {spi_cs spi_mosi}]
