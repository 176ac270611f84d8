[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
# the kit's behavioural core, wrapped so that a bench run can stick one read
# data bit of a named macro during BIST (+sram_fault); without that argument
# the model is the kit's
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_256x48_model.sv"]

# pad views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["u_pad_line_clk/pad", "u_pad_line_fp/pad", "g_line_data*.u_pad_line_a_data/pad", "g_line_data*.u_pad_line_b_data/pad", "u_pad_spi_miso/pad", "g_scan*.u_pad_scan_out/pad"]
reason = "the 8 pF board load is above the output pad's max_capacitance at the slow and typical corners (2.6 and 4.5 pF), while its delay tables reach 30 pF, so the pad pin is held to the tables' range"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and each scan_out pad is driven by test_mode AND the chain's last flop, so it is constant in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the next"

# each core supply pad feeds the ring on its own side through its own link
# (flow/pdn.tcl), and each source is the centre of one link, as the pdn
# stage reports it in supply_links.tsv
[power]
sources.VDD = [["TopMetal2", 316.89, 1320.00], ["TopMetal2", 920.00, 1602.54], ["TopMetal2", 1603.11, 1080.00], ["TopMetal2", 840.00, 317.58]]
sources.VSS = [["TopMetal2", 330.39, 1080.00], ["TopMetal1", 1000.00, 1589.04], ["TopMetal2", 1589.61, 1000.00], ["TopMetal1", 1000.00, 331.08]]

# clock domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_reset.u_armed", "u_core.u_spi_port.request_toggle_reg", "u_core.u_spi_port.held_addr[*]_reg", "u_core.u_spi_port.held_data[*]_reg", "u_core.u_spi_port.held_write_reg"]
reason = "spi_sck runs only during an access, so the SPI port's reset cannot be synchronized; rst_n reaches the arming flop and the held request directly, and those only change while spi_csn is high or at an spi_sck edge of a later access"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_egress_fifo.rd_running_reg", "u_core.u_egress_fifo.wr_running_reg", "u_core.u_spi_port.ready_shift[2]_reg"]
reason = "the chip reset is asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.datapath_hold_reg"]
to = ["u_core.u_bus_datapath_reset_sync.stage1_reg", "u_core.u_bus_datapath_reset_sync.stage2_reg"]
reason = "the datapath hold reaches the bus domain only at its reset synchronizer, which releases it on bus_clk. Its assertion clears the bus side's datapath at any phase, and no register outside the datapath reset samples those flops through logic, since bus_in and line_out take each event into a flop of the datapath reset before its toggle. In the core domain the assertion is launched by core_clk, and the lookup outputs that reach registers of the chip reset pass a mask that rises on the same edge; with the mask held, what the clear arcs still reach of the chip reset meets setup and hold (make reset-assert-timing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bus_in.overflow_toggle_reg", "u_core.u_bus_in.realign_toggle_reg", "u_core.u_egress_fifo.rd_gray[*]_reg", "u_core.u_egress_fifo.wr_gray[*]_reg", "u_core.u_ingress_fifo.rd_gray[*]_reg", "u_core.u_ingress_fifo.wr_gray[*]_reg", "u_core.u_line_out.aligned_reg", "u_core.u_line_out.realign_toggle_reg", "u_core.u_line_out.underrun_toggle_reg", "u_core.u_spi_port.request_toggle_reg"]
reason = "Gray-coded FIFO pointers, event toggles and the line-aligned status level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_fifo.memory[*].word[*]_reg", "u_core.u_egress_fifo.memory[*].word[*]_reg", "u_core.u_spi_port.held_addr[*]_reg", "u_core.u_spi_port.held_data[*]_reg", "u_core.u_spi_port.held_write_reg"]
reason = "FIFO words are read only after the Gray write pointer has passed its synchronizer, and the held SPI request only after its toggle has"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.reg_rdata[*]_reg"]
to = ["u_core.u_spi_port.miso_out_reg", "u_core.u_spi_port.read_shift[*]_reg"]
reason = "held read data: the core writes it within a few core cycles of the request at spi_sck edge 7, and the SPI port loads it at edge 15, at least seven spi_sck periods later"

# the gating checks bound into the locked bench: every gated flop changes
# only on a rising edge of its clock and only when its group's enable was
# high, and every gate passes exactly the enabled edges
[[extra_bench]]
top = "craterlet_tb"
files = ["tb/craterlet_tb.sv", "tb/gating_checks.sv"]
plusargs = ["+test=requests", "+test=bist"]

# the datapath reset asserted at each 100 ps step of a bus period, with the
# FIFOs' leaf of its net reached before or after bus_in and line_out: no
# event toggle may change
[[extra_bench]]
top = "datapath_reset_tb"
files = ["tb/datapath_reset_tb.sv"]
plusargs = ["+skew_ns=0.3 +order=fifo_first", "+skew_ns=1.0 +order=fifo_first", "+skew_ns=1.0 +order=unit_first"]

# rst_n at three points of a running March test, then both banks read as
# unused, BIST passing again and a committed map checked on the line bus
[[extra_bench]]
top = "bist_reset_tb"
files = ["tb/bist_reset_tb.sv"]
plusargs = ["+reset_delay_ns=400 +reset_cycles=20", "+reset_delay_ns=3100 +reset_cycles=37", "+reset_delay_ns=7900 +reset_cycles=60"]
