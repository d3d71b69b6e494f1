Pad map
=======

The chip sits in a ring of 71 pads of the kit's I/O library on a die of
3,477.6 um square. Every pad cell is 80 um wide and 180 um deep and carries a
70 um bond pad on its outer edge. The bond pads stand 70 um inside the die
edge, which is left to the seal ring. The pads of a side are spread evenly over
the 2,837.6 um between its corner cells. An I/O filler is placed between
neighbouring pads, because some supply pads break the kit's rules where they
abut another pad.

The order counts from the west end of the north and south sides and from the
south end of the east and west sides, starting at 1. Bond pad centres are given
in die coordinates, with the origin at the south-west corner of the die, as
placed in the routed layout of sign-off 5. Side, order and cell of every row
are compared with the placed layout by the flow's floorplan check
(``make flow-check``).

================= ===== ===== =================== ================ =========== ===========
Instance          Side  Order Cell                Signal           Bond x (um) Bond y (um)
================= ===== ===== =================== ================ =========== ===========
u_pad_tck         north 1     sg13g2_IOPadIn      ``tck``          398         3,372
u_pad_tms         north 2     sg13g2_IOPadIn      ``tms``          556         3,372
u_pad_tdi         north 3     sg13g2_IOPadIn      ``tdi``          714         3,372
u_pad_tdo         north 4     sg13g2_IOPadOut16mA ``tdo``          871         3,372
u_pad_vdd_n0      north 5     sg13g2_IOPadVdd     VDD              1,029       3,372
u_pad_vss_n0      north 6     sg13g2_IOPadVss     VSS              1,187       3,372
u_pad_trst_n      north 7     sg13g2_IOPadIn      ``trst_n``       1,344       3,372
u_pad_test_mode   north 8     sg13g2_IOPadIn      ``test_mode``    1,502       3,372
u_pad_iovdd_n     north 9     sg13g2_IOPadIOVdd   IOVDD            1,659       3,372
u_pad_iovss_n     north 10    sg13g2_IOPadIOVss   IOVSS            1,817       3,372
u_pad_scan_en     north 11    sg13g2_IOPadIn      ``scan_en``      1,975       3,372
u_pad_spi_sclk    north 12    sg13g2_IOPadIn      ``spi_sclk``     2,132       3,372
u_pad_vdd_n1      north 13    sg13g2_IOPadVdd     VDD              2,290       3,372
u_pad_vss_n1      north 14    sg13g2_IOPadVss     VSS              2,448       3,372
u_pad_spi_cs_n    north 15    sg13g2_IOPadIn      ``spi_cs_n``     2,605       3,372
u_pad_spi_mosi    north 16    sg13g2_IOPadIn      ``spi_mosi``     2,763       3,372
u_pad_spi_miso    north 17    sg13g2_IOPadOut16mA ``spi_miso``     2,921       3,372
u_pad_irq         north 18    sg13g2_IOPadOut16mA ``irq``          3,078       3,372
u_pad_rst_n       south 1     sg13g2_IOPadIn      ``rst_n``        497         105
u_pad_vdd_s0      south 2     sg13g2_IOPadVdd     VDD              852         105
u_pad_vss_s0      south 3     sg13g2_IOPadVss     VSS              1,206       105
u_pad_iovdd_s     south 4     sg13g2_IOPadIOVdd   IOVDD            1,561       105
u_pad_clk         south 5     sg13g2_IOPadIn      ``clk``          1,916       105
u_pad_iovss_s     south 6     sg13g2_IOPadIOVss   IOVSS            2,270       105
u_pad_vdd_s1      south 7     sg13g2_IOPadVdd     VDD              2,625       105
u_pad_vss_s1      south 8     sg13g2_IOPadVss     VSS              2,980       105
u_pad_res_data_0  east  1     sg13g2_IOPadOut16mA ``res_data[0]``  3,372       384
u_pad_res_data_1  east  2     sg13g2_IOPadOut16mA ``res_data[1]``  3,372       513
u_pad_res_data_2  east  3     sg13g2_IOPadOut16mA ``res_data[2]``  3,372       642
u_pad_res_data_3  east  4     sg13g2_IOPadOut16mA ``res_data[3]``  3,372       771
u_pad_res_data_4  east  5     sg13g2_IOPadOut16mA ``res_data[4]``  3,372       900
u_pad_res_data_5  east  6     sg13g2_IOPadOut16mA ``res_data[5]``  3,372       1,029
u_pad_res_data_6  east  7     sg13g2_IOPadOut16mA ``res_data[6]``  3,372       1,158
u_pad_res_data_7  east  8     sg13g2_IOPadOut16mA ``res_data[7]``  3,372       1,287
u_pad_iovdd_e     east  9     sg13g2_IOPadIOVdd   IOVDD            3,372       1,416
u_pad_vdd_e       east  10    sg13g2_IOPadVdd     VDD              3,372       1,545
u_pad_res_clk     east  11    sg13g2_IOPadOut30mA ``res_clk``      3,372       1,674
u_pad_res_valid   east  12    sg13g2_IOPadOut16mA ``res_valid``    3,372       1,803
u_pad_vss_e       east  13    sg13g2_IOPadVss     VSS              3,372       1,932
u_pad_iovss_e     east  14    sg13g2_IOPadIOVss   IOVSS            3,372       2,061
u_pad_res_data_8  east  15    sg13g2_IOPadOut16mA ``res_data[8]``  3,372       2,190
u_pad_res_data_9  east  16    sg13g2_IOPadOut16mA ``res_data[9]``  3,372       2,319
u_pad_res_data_10 east  17    sg13g2_IOPadOut16mA ``res_data[10]`` 3,372       2,448
u_pad_res_data_11 east  18    sg13g2_IOPadOut16mA ``res_data[11]`` 3,372       2,577
u_pad_res_data_12 east  19    sg13g2_IOPadOut16mA ``res_data[12]`` 3,372       2,706
u_pad_res_data_13 east  20    sg13g2_IOPadOut16mA ``res_data[13]`` 3,372       2,835
u_pad_res_data_14 east  21    sg13g2_IOPadOut16mA ``res_data[14]`` 3,372       2,964
u_pad_res_data_15 east  22    sg13g2_IOPadOut16mA ``res_data[15]`` 3,372       3,093
u_pad_smp_q_0     west  1     sg13g2_IOPadIn      ``smp_q[0]``     105         381
u_pad_smp_q_1     west  2     sg13g2_IOPadIn      ``smp_q[1]``     105         505
u_pad_smp_q_2     west  3     sg13g2_IOPadIn      ``smp_q[2]``     105         628
u_pad_smp_q_3     west  4     sg13g2_IOPadIn      ``smp_q[3]``     105         751
u_pad_smp_q_4     west  5     sg13g2_IOPadIn      ``smp_q[4]``     105         875
u_pad_smp_q_5     west  6     sg13g2_IOPadIn      ``smp_q[5]``     105         998
u_pad_smp_q_6     west  7     sg13g2_IOPadIn      ``smp_q[6]``     105         1,121
u_pad_smp_q_7     west  8     sg13g2_IOPadIn      ``smp_q[7]``     105         1,245
u_pad_iovdd_w     west  9     sg13g2_IOPadIOVdd   IOVDD            105         1,368
u_pad_vdd_w       west  10    sg13g2_IOPadVdd     VDD              105         1,492
u_pad_smp_clk     west  11    sg13g2_IOPadIn      ``smp_clk``      105         1,615
u_pad_smp_valid   west  12    sg13g2_IOPadIn      ``smp_valid``    105         1,738
u_pad_smp_first   west  13    sg13g2_IOPadIn      ``smp_first``    105         1,862
u_pad_vss_w       west  14    sg13g2_IOPadVss     VSS              105         1,985
u_pad_iovss_w     west  15    sg13g2_IOPadIOVss   IOVSS            105         2,108
u_pad_smp_i_0     west  16    sg13g2_IOPadIn      ``smp_i[0]``     105         2,232
u_pad_smp_i_1     west  17    sg13g2_IOPadIn      ``smp_i[1]``     105         2,355
u_pad_smp_i_2     west  18    sg13g2_IOPadIn      ``smp_i[2]``     105         2,479
u_pad_smp_i_3     west  19    sg13g2_IOPadIn      ``smp_i[3]``     105         2,602
u_pad_smp_i_4     west  20    sg13g2_IOPadIn      ``smp_i[4]``     105         2,725
u_pad_smp_i_5     west  21    sg13g2_IOPadIn      ``smp_i[5]``     105         2,849
u_pad_smp_i_6     west  22    sg13g2_IOPadIn      ``smp_i[6]``     105         2,972
u_pad_smp_i_7     west  23    sg13g2_IOPadIn      ``smp_i[7]``     105         3,095
================= ===== ===== =================== ================ =========== ===========

Pads by side
------------

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Total
     - Bond pad pitch (um)
   * - north
     - 12
     - 2
     - 2
     - 1
     - 1
     - 18
     - 157.6
   * - south
     - 2
     - 2
     - 2
     - 1
     - 1
     - 8
     - 354.7
   * - east
     - 18
     - 1
     - 1
     - 1
     - 1
     - 22
     - 129.0
   * - west
     - 19
     - 1
     - 1
     - 1
     - 1
     - 23
     - 123.4
   * - all
     - 51
     - 6
     - 6
     - 4
     - 4
     - 71
     -

The 51 signal pads are 30 ``sg13g2_IOPadIn``, 20 ``sg13g2_IOPadOut16mA`` and
one ``sg13g2_IOPadOut30mA`` (``res_clk``). The core supply uses
``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and the I/O supply
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The VDD and VSS pads feed the
core ring, and the I/O supply runs around the ring through the abutting pad
cells.

Scan pins
---------

Scan shares the sample and result pads. Chain k takes its input from
``smp_i[k]`` and drives ``res_data[k]`` through a multiplexer in front of the
pad, which selects the chain while ``scan_en`` is high, also outside test mode.
``test_mode`` and ``scan_en`` must therefore be held low on a board in
functional use.
