include = "signoff/mazzano.limits.toml"
name = "mazzano-eco3"
# revision 3, the ECO on release 1.3's routed layout; every entry below the
# frozen table repeats release 1.2's configuration
design = "eco/design3.json"
# as release 1.2's
patience = 8

[frozen]
start = "build/eco/flow/8_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the ECO's own bounds, from the estimate of the revision 3 ECO plan
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 70

[vars]
workload = "test=workload"
# power is averaged over the run's measured window, which each run prints
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/eco3/synth/mazzano.v"
def = "build/eco3/flow/9_final.def"
gds = "build/eco3/flow/9_final.gds"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_res_clk/pad", "u_pad_res_valid/pad", "u_pad_res_data_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad"]
reason = "every output drives the 10 pF board load, above the output pads' own capacitance limits (0.66 to 2.6 pF) but within their delay tables"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside reset, asserted asynchronously and released through a two-stage synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "test mode bypasses the reset synchronisers, so the pad reset reaches every register and is timed to clk"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_core.u_mbist.u_trst_sync*"]
reason = "outside pin; a test reset aborts MBIST through a clk synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset of the TAP, asserted and released with tck stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_rx.wr_gray*", "u_core.u_smp_rx.rd_gray*", "u_core.u_smp_rx.wr_req", "u_core.u_smp_rx.wr_ack", "u_core.u_smp_rx.clear_req"]
reason = "sample FIFO Gray pointers and the two-sided reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_rx.g_entry*"]
reason = "sample FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_rst_sync.q"]
to = ["u_core.u_smp_rx.g_entry*"]
reason = "the FIFO entries take the core-side reset, and no entry is clocked until the reset handshake after it has ended"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.smp_clk_en_q"]
reason = "sample clock gate enable, taken into the ungated sample clock"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_cs_sync*"]
reason = "outside pin; the end of an SPI frame releases a pending register write"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "clears the SPI frame logic, which mode 0 only clocks while spi_cs_n is low and settled"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.bus_ready"]
reason = "bus_ready releases the SPI frame clear once after rst_n and rises only while spi_cs_n is high, which holds the clear on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle"]
reason = "SPI handshake toggles for register writes and reads"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_addr*", "u_core.u_spi.hold_data*", "u_core.u_spi.long_frame"]
reason = "SPI address, data and frame length, held while the handshake toggle crosses"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_data*"]
to = ["u_core.u_spi.shift_out*"]
reason = "read data settles in clk registers at least eight SPI clocks before the shift register loads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_start", "u_core.u_tap.mbist_abort"]
reason = "MBIST start and abort levels from the TAP"

[[crossing]]
scheme = "other"
from = ["u_core.u_mbist.*"]
to = ["u_core.u_tap.dr_shift*"]
reason = "the MBIST status moves only at the start and end of a test, and the TAP captures it when the host polls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_i[3]", "smp_i[4]", "smp_i[5]", "smp_i[6]", "smp_i[7]", "res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]"]
stage = "layout"
reason = "eight scan chains are stitched after the floorplan, with scan inputs on the sample pads and scan outputs muxed onto the result pads"

[[timing.offset]]
name = ["u_core.u_regs.irq*"]
reason = "the irq register is clocked ahead of the leaves from a point up its branch, because its pad takes 4.5 ns into the board's 10 pF and the output must settle within one clk period; in sign-off 9 it arrives 1.02 ns ahead of the register mean at the slow corner (3.57 against 4.59 ns), which the clocks check fails without this entry, while the result clock's divider register, listed here before, passed without one"
