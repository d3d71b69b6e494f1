module mazzano (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic       smp_valid,
  input  logic       smp_first,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  output logic       res_clk,
  output logic       res_valid,
  output logic [15:0] res_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  logic       core_clk;
  logic       core_rst_n;
  logic       core_smp_clk;
  logic       core_smp_valid;
  logic       core_smp_first;
  logic [7:0] core_smp_i;
  logic [7:0] core_smp_q;
  logic       core_res_clk;
  logic       core_res_valid;
  logic [15:0] core_res_data;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_irq;
  logic       core_tck;
  logic       core_tms;
  logic       core_tdi;
  logic       core_tdo;
  logic       core_trst_n;
  logic       core_test_mode;
  logic       core_scan_en;

  // input pads
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(core_smp_clk));
  sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(core_smp_valid));
  sg13g2_IOPadIn u_pad_smp_first (.pad(smp_first), .p2c(core_smp_first));
  sg13g2_IOPadIn u_pad_smp_i_0 (.pad(smp_i[0]), .p2c(core_smp_i[0]));
  sg13g2_IOPadIn u_pad_smp_i_1 (.pad(smp_i[1]), .p2c(core_smp_i[1]));
  sg13g2_IOPadIn u_pad_smp_i_2 (.pad(smp_i[2]), .p2c(core_smp_i[2]));
  sg13g2_IOPadIn u_pad_smp_i_3 (.pad(smp_i[3]), .p2c(core_smp_i[3]));
  sg13g2_IOPadIn u_pad_smp_i_4 (.pad(smp_i[4]), .p2c(core_smp_i[4]));
  sg13g2_IOPadIn u_pad_smp_i_5 (.pad(smp_i[5]), .p2c(core_smp_i[5]));
  sg13g2_IOPadIn u_pad_smp_i_6 (.pad(smp_i[6]), .p2c(core_smp_i[6]));
  sg13g2_IOPadIn u_pad_smp_i_7 (.pad(smp_i[7]), .p2c(core_smp_i[7]));
  sg13g2_IOPadIn u_pad_smp_q_0 (.pad(smp_q[0]), .p2c(core_smp_q[0]));
  sg13g2_IOPadIn u_pad_smp_q_1 (.pad(smp_q[1]), .p2c(core_smp_q[1]));
  sg13g2_IOPadIn u_pad_smp_q_2 (.pad(smp_q[2]), .p2c(core_smp_q[2]));
  sg13g2_IOPadIn u_pad_smp_q_3 (.pad(smp_q[3]), .p2c(core_smp_q[3]));
  sg13g2_IOPadIn u_pad_smp_q_4 (.pad(smp_q[4]), .p2c(core_smp_q[4]));
  sg13g2_IOPadIn u_pad_smp_q_5 (.pad(smp_q[5]), .p2c(core_smp_q[5]));
  sg13g2_IOPadIn u_pad_smp_q_6 (.pad(smp_q[6]), .p2c(core_smp_q[6]));
  sg13g2_IOPadIn u_pad_smp_q_7 (.pad(smp_q[7]), .p2c(core_smp_q[7]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // output pads
  sg13g2_IOPadOut30mA u_pad_res_clk (.pad(res_clk), .c2p(core_res_clk));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(core_res_valid));
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(core_res_data[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(core_res_data[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(core_res_data[2]));
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(core_res_data[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(core_res_data[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(core_res_data[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(core_res_data[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(core_res_data[7]));
  sg13g2_IOPadOut16mA u_pad_res_data_8 (.pad(res_data[8]), .c2p(core_res_data[8]));
  sg13g2_IOPadOut16mA u_pad_res_data_9 (.pad(res_data[9]), .c2p(core_res_data[9]));
  sg13g2_IOPadOut16mA u_pad_res_data_10 (.pad(res_data[10]), .c2p(core_res_data[10]));
  sg13g2_IOPadOut16mA u_pad_res_data_11 (.pad(res_data[11]), .c2p(core_res_data[11]));
  sg13g2_IOPadOut16mA u_pad_res_data_12 (.pad(res_data[12]), .c2p(core_res_data[12]));
  sg13g2_IOPadOut16mA u_pad_res_data_13 (.pad(res_data[13]), .c2p(core_res_data[13]));
  sg13g2_IOPadOut16mA u_pad_res_data_14 (.pad(res_data[14]), .c2p(core_res_data[14]));
  sg13g2_IOPadOut16mA u_pad_res_data_15 (.pad(res_data[15]), .c2p(core_res_data[15]));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(core_tdo));

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();

  // i/o supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  mazzano_core u_core (
    .clk_pad     (core_clk),
    .rst_n_pad   (core_rst_n),
    .smp_clk_pad (core_smp_clk),
    .smp_valid   (core_smp_valid),
    .smp_first   (core_smp_first),
    .smp_i       (core_smp_i),
    .smp_q       (core_smp_q),
    .res_clk     (core_res_clk),
    .res_valid   (core_res_valid),
    .res_data    (core_res_data),
    .spi_sclk_pad(core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .irq         (core_irq),
    .tck         (core_tck),
    .tms         (core_tms),
    .tdi         (core_tdi),
    .tdo         (core_tdo),
    .trst_n      (core_trst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en)
  );

endmodule
