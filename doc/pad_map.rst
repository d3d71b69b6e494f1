Pad map
=======

The chip sits in a ring of 71 pads of the kit's I/O library: 18 on the north
side, 8 on the south, 22 on the east and 23 on the west. Each side holds one
I/O supply pair (IOVDD and IOVSS). The north and south sides hold two core
VDD and two core VSS pads each, and the east and west sides one of each. Every
pad carries a 70 um bond pad on its outer edge, and an I/O filler stands
between every two neighbours, since some supply pads break the kit's rules
where they abut another pad.

The order counts from the west end of the north and south sides and from the
south end of the east and west sides, starting at 1. Pads are spaced evenly
between the corner cells.

Scan shares the sample and result pads. Chain k takes its input from
``smp_i[k]`` and drives ``res_data[k]`` through a multiplexer in front of the
pad, which selects the chain while ``scan_en`` is high.

================= ===== ===== =================== ================
Pad               Side  Order Cell                Signal
================= ===== ===== =================== ================
u_pad_tck         north 1     sg13g2_IOPadIn      ``tck``
u_pad_tms         north 2     sg13g2_IOPadIn      ``tms``
u_pad_tdi         north 3     sg13g2_IOPadIn      ``tdi``
u_pad_tdo         north 4     sg13g2_IOPadOut16mA ``tdo``
u_pad_vdd_n0      north 5     sg13g2_IOPadVdd     VDD (core)
u_pad_vss_n0      north 6     sg13g2_IOPadVss     VSS (core)
u_pad_trst_n      north 7     sg13g2_IOPadIn      ``trst_n``
u_pad_test_mode   north 8     sg13g2_IOPadIn      ``test_mode``
u_pad_iovdd_n     north 9     sg13g2_IOPadIOVdd   IOVDD
u_pad_iovss_n     north 10    sg13g2_IOPadIOVss   IOVSS
u_pad_scan_en     north 11    sg13g2_IOPadIn      ``scan_en``
u_pad_spi_sclk    north 12    sg13g2_IOPadIn      ``spi_sclk``
u_pad_vdd_n1      north 13    sg13g2_IOPadVdd     VDD (core)
u_pad_vss_n1      north 14    sg13g2_IOPadVss     VSS (core)
u_pad_spi_cs_n    north 15    sg13g2_IOPadIn      ``spi_cs_n``
u_pad_spi_mosi    north 16    sg13g2_IOPadIn      ``spi_mosi``
u_pad_spi_miso    north 17    sg13g2_IOPadOut16mA ``spi_miso``
u_pad_irq         north 18    sg13g2_IOPadOut16mA ``irq``
u_pad_rst_n       south 1     sg13g2_IOPadIn      ``rst_n``
u_pad_vdd_s0      south 2     sg13g2_IOPadVdd     VDD (core)
u_pad_vss_s0      south 3     sg13g2_IOPadVss     VSS (core)
u_pad_iovdd_s     south 4     sg13g2_IOPadIOVdd   IOVDD
u_pad_clk         south 5     sg13g2_IOPadIn      ``clk``
u_pad_iovss_s     south 6     sg13g2_IOPadIOVss   IOVSS
u_pad_vdd_s1      south 7     sg13g2_IOPadVdd     VDD (core)
u_pad_vss_s1      south 8     sg13g2_IOPadVss     VSS (core)
u_pad_res_data_0  east  1     sg13g2_IOPadOut16mA ``res_data[0]``
u_pad_res_data_1  east  2     sg13g2_IOPadOut16mA ``res_data[1]``
u_pad_res_data_2  east  3     sg13g2_IOPadOut16mA ``res_data[2]``
u_pad_res_data_3  east  4     sg13g2_IOPadOut16mA ``res_data[3]``
u_pad_res_data_4  east  5     sg13g2_IOPadOut16mA ``res_data[4]``
u_pad_res_data_5  east  6     sg13g2_IOPadOut16mA ``res_data[5]``
u_pad_res_data_6  east  7     sg13g2_IOPadOut16mA ``res_data[6]``
u_pad_res_data_7  east  8     sg13g2_IOPadOut16mA ``res_data[7]``
u_pad_iovdd_e     east  9     sg13g2_IOPadIOVdd   IOVDD
u_pad_vdd_e       east  10    sg13g2_IOPadVdd     VDD (core)
u_pad_res_clk     east  11    sg13g2_IOPadOut30mA ``res_clk``
u_pad_res_valid   east  12    sg13g2_IOPadOut16mA ``res_valid``
u_pad_vss_e       east  13    sg13g2_IOPadVss     VSS (core)
u_pad_iovss_e     east  14    sg13g2_IOPadIOVss   IOVSS
u_pad_res_data_8  east  15    sg13g2_IOPadOut16mA ``res_data[8]``
u_pad_res_data_9  east  16    sg13g2_IOPadOut16mA ``res_data[9]``
u_pad_res_data_10 east  17    sg13g2_IOPadOut16mA ``res_data[10]``
u_pad_res_data_11 east  18    sg13g2_IOPadOut16mA ``res_data[11]``
u_pad_res_data_12 east  19    sg13g2_IOPadOut16mA ``res_data[12]``
u_pad_res_data_13 east  20    sg13g2_IOPadOut16mA ``res_data[13]``
u_pad_res_data_14 east  21    sg13g2_IOPadOut16mA ``res_data[14]``
u_pad_res_data_15 east  22    sg13g2_IOPadOut16mA ``res_data[15]``
u_pad_smp_q_0     west  1     sg13g2_IOPadIn      ``smp_q[0]``
u_pad_smp_q_1     west  2     sg13g2_IOPadIn      ``smp_q[1]``
u_pad_smp_q_2     west  3     sg13g2_IOPadIn      ``smp_q[2]``
u_pad_smp_q_3     west  4     sg13g2_IOPadIn      ``smp_q[3]``
u_pad_smp_q_4     west  5     sg13g2_IOPadIn      ``smp_q[4]``
u_pad_smp_q_5     west  6     sg13g2_IOPadIn      ``smp_q[5]``
u_pad_smp_q_6     west  7     sg13g2_IOPadIn      ``smp_q[6]``
u_pad_smp_q_7     west  8     sg13g2_IOPadIn      ``smp_q[7]``
u_pad_iovdd_w     west  9     sg13g2_IOPadIOVdd   IOVDD
u_pad_vdd_w       west  10    sg13g2_IOPadVdd     VDD (core)
u_pad_smp_clk     west  11    sg13g2_IOPadIn      ``smp_clk``
u_pad_smp_valid   west  12    sg13g2_IOPadIn      ``smp_valid``
u_pad_smp_first   west  13    sg13g2_IOPadIn      ``smp_first``
u_pad_vss_w       west  14    sg13g2_IOPadVss     VSS (core)
u_pad_iovss_w     west  15    sg13g2_IOPadIOVss   IOVSS
u_pad_smp_i_0     west  16    sg13g2_IOPadIn      ``smp_i[0]``
u_pad_smp_i_1     west  17    sg13g2_IOPadIn      ``smp_i[1]``
u_pad_smp_i_2     west  18    sg13g2_IOPadIn      ``smp_i[2]``
u_pad_smp_i_3     west  19    sg13g2_IOPadIn      ``smp_i[3]``
u_pad_smp_i_4     west  20    sg13g2_IOPadIn      ``smp_i[4]``
u_pad_smp_i_5     west  21    sg13g2_IOPadIn      ``smp_i[5]``
u_pad_smp_i_6     west  22    sg13g2_IOPadIn      ``smp_i[6]``
u_pad_smp_i_7     west  23    sg13g2_IOPadIn      ``smp_i[7]``
================= ===== ===== =================== ================
