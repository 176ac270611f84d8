# the SPI clock pad's core side is cut, so no register sees spi_clk
set block [ord::get_db_block]
set pad_input ""
foreach iterm [[[$block findBTerm spi_sck] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_input [[$iterm getInst] findITerm p2c]
    }
}
if {$pad_input eq "" || [$pad_input getNet] eq "NULL"} {
    error "no spi_sck pad with a core-side net"
}
puts "cut [[$pad_input getNet] getName] from [[$pad_input getInst] getName]/p2c"
$pad_input disconnect
write_db $::env(CUT_OUTPUT)
