include = "signoff/mazzano.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mazzano.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_i[3]", "smp_i[4]", "smp_i[5]", "smp_i[6]", "smp_i[7]", "res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]"]
stage = "layout"
reason = "eight scan chains are stitched after the floorplan, with scan inputs on the sample pads and scan outputs muxed onto the result pads"
