module clk_rst (
  input  logic clk_pad,
  input  logic rst_n_pad,
  input  logic smp_clk_pad,
  input  logic spi_sclk_pad,
  input  logic test_mode,
  input  logic smp_clk_en,
  input  logic core_clk_en,
  output logic clk,
  output logic core_clk,
  output logic clk_res,
  output logic smp_clk,
  output logic spi_sclk,
  output logic rst_n,
  output logic rst_res_n,
  output logic rst_smp_n,
  output logic rst_spi_n
);

  logic res_div_q;
  logic res_div_clk;
  logic smp_clk_muxed;
  logic smp_gate_enable;
  logic rst_sync_n;
  logic rst_res_sync_n;
  logic rst_smp_sync_n;
  logic rst_spi_sync_n;
  logic core_reset_open;

  assign clk = clk_pad;

  // core reset. every reset bypass is a kit mux, as the clock muxes are, so
  // that synthesis cannot merge the pad reset into the synchronised tree
  sync2 u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n_pad),
    .d    (1'b1),
    .q    (rst_sync_n)
  );

  clk_mux u_rst_mux (
    .clk_func   (rst_sync_n),
    .clk_test   (rst_n_pad),
    .select_test(test_mode),
    .clk_out    (rst_n)
  );

  // core gate, open from rst_n to the first edge after it together with the
  // reset flags of the units behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_open <= 1'b1;
    end else begin
      core_reset_open <= 1'b0;
    end
  end

  // the enable is formed from register outputs only and must not be
  // registered here, because the gates below open one edge after their terms
  clk_gate u_core_gate (
    .clk        (clk),
    .enable     (core_clk_en | core_reset_open),
    .test_enable(test_mode),
    .gclk       (core_clk)
  );

  // result clock, clk divided by two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_div_q <= 1'b0;
    end else begin
      res_div_q <= ~res_div_q;
    end
  end

  // the divided clock is defined on this buffer's output
  sg13g2_buf_4 u_res_buf (
    .A(res_div_q),
    .X(res_div_clk)
  );

  clk_mux u_res_mux (
    .clk_func   (res_div_clk),
    .clk_test   (clk),
    .select_test(test_mode),
    .clk_out    (clk_res)
  );

  sync2 u_rst_res_sync (
    .clk  (clk_res),
    .rst_n(rst_n_pad),
    .d    (1'b1),
    .q    (rst_res_sync_n)
  );

  clk_mux u_rst_res_mux (
    .clk_func   (rst_res_sync_n),
    .clk_test   (rst_n_pad),
    .select_test(test_mode),
    .clk_out    (rst_res_n)
  );

  // sample clock
  clk_mux u_smp_mux (
    .clk_func   (smp_clk_pad),
    .clk_test   (clk),
    .select_test(test_mode),
    .clk_out    (smp_clk_muxed)
  );

  // reset and gate enable are taken from the ungated clock so that they
  // still move while the gate is closed
  sync2 u_rst_smp_sync (
    .clk  (smp_clk_muxed),
    .rst_n(rst_n_pad),
    .d    (1'b1),
    .q    (rst_smp_sync_n)
  );

  clk_mux u_rst_smp_mux (
    .clk_func   (rst_smp_sync_n),
    .clk_test   (rst_n_pad),
    .select_test(test_mode),
    .clk_out    (rst_smp_n)
  );

  sync2 u_smp_en_sync (
    .clk  (smp_clk_muxed),
    .rst_n(rst_smp_n),
    .d    (smp_clk_en),
    .q    (smp_gate_enable)
  );

  clk_gate u_smp_gate (
    .clk        (smp_clk_muxed),
    .enable     (smp_gate_enable),
    .test_enable(test_mode),
    .gclk       (smp_clk)
  );

  // spi clock
  clk_mux u_spi_mux (
    .clk_func   (spi_sclk_pad),
    .clk_test   (clk),
    .select_test(test_mode),
    .clk_out    (spi_sclk)
  );

  sync2 u_rst_spi_sync (
    .clk  (spi_sclk),
    .rst_n(rst_n_pad),
    .d    (1'b1),
    .q    (rst_spi_sync_n)
  );

  clk_mux u_rst_spi_mux (
    .clk_func   (rst_spi_sync_n),
    .clk_test   (rst_n_pad),
    .select_test(test_mode),
    .clk_out    (rst_spi_n)
  );

endmodule
