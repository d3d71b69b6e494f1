module tb_clk_rst;

  logic clk_pad = 1'b0;
  logic smp_clk_pad = 1'b0;
  logic spi_sclk_pad = 1'b0;
  logic spi_run = 1'b0;
  logic rst_n_pad;
  logic test_mode = 1'b0;
  logic smp_clk_en = 1'b0;
  logic clk;
  logic clk_res;
  logic smp_clk;
  logic spi_sclk;
  logic rst_n;
  logic rst_res_n;
  logic rst_smp_n;
  logic rst_spi_n;

  int   errors = 0;
  int   smp_edges = 0;
  int   res_edges = 0;
  int   clk_edges = 0;
  realtime last_res_edge = 0;

  clk_rst dut (
    .clk_pad     (clk_pad),
    .rst_n_pad   (rst_n_pad),
    .smp_clk_pad (smp_clk_pad),
    .spi_sclk_pad(spi_sclk_pad),
    .test_mode   (test_mode),
    .smp_clk_en  (smp_clk_en),
    .clk         (clk),
    .clk_res     (clk_res),
    .smp_clk     (smp_clk),
    .spi_sclk    (spi_sclk),
    .rst_n       (rst_n),
    .rst_res_n   (rst_res_n),
    .rst_smp_n   (rst_smp_n),
    .rst_spi_n   (rst_spi_n)
  );

  always #5 clk_pad = ~clk_pad;
  always #15.625 smp_clk_pad = ~smp_clk_pad;
  always #50 spi_sclk_pad = spi_run & ~spi_sclk_pad;

  always @(posedge smp_clk) smp_edges++;
  always @(posedge clk) clk_edges++;

  // divided clock in phase with every other core edge
  always @(posedge clk_res) begin
    res_edges++;
    if (!test_mode) begin
      if (clk_pad !== 1'b1) begin
        $error("clk_res rises away from a clk rising edge");
        errors++;
      end
      if (last_res_edge != 0 && $realtime - last_res_edge != 20.0) begin
        $error("clk_res period %0t", $realtime - last_res_edge);
        errors++;
      end
    end
    last_res_edge = $realtime;
  end

  task automatic expect_level(string name, logic value, logic expected);
    if (value !== expected) begin
      $error("%s is %b, expected %b", name, value, expected);
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_n_pad = 1'b0;
    #2;
    expect_level("rst_n", rst_n, 1'b0);
    expect_level("rst_res_n", rst_res_n, 1'b0);
    expect_level("rst_smp_n", rst_smp_n, 1'b0);
    expect_level("rst_spi_n", rst_spi_n, 1'b0);
    repeat (3) @(negedge clk_pad);

    // release takes two edges of each domain's own clock
    rst_n_pad = 1'b1;
    @(posedge clk_pad);
    #1 expect_level("rst_n after one edge", rst_n, 1'b0);
    @(posedge clk_pad);
    #1 expect_level("rst_n after two edges", rst_n, 1'b1);
    repeat (2) @(posedge smp_clk_pad);
    #1 expect_level("rst_smp_n", rst_smp_n, 1'b1);
    repeat (4) @(posedge clk_pad);
    expect_level("rst_res_n", rst_res_n, 1'b1);
    expect_level("rst_spi_n before any spi edge", rst_spi_n, 1'b0);
    spi_run = 1'b1;
    repeat (2) @(posedge spi_sclk_pad);
    #1 expect_level("rst_spi_n", rst_spi_n, 1'b1);
    spi_run = 1'b0;

    // sample clock gated until enabled
    smp_edges = 0;
    repeat (20) @(posedge clk_pad);
    if (smp_edges != 0) begin
      $error("smp_clk runs while disabled");
      errors++;
    end
    smp_clk_en = 1'b1;
    repeat (40) @(posedge clk_pad);
    if (smp_edges < 10) begin
      $error("smp_clk gave %0d edges while enabled", smp_edges);
      errors++;
    end
    smp_clk_en = 1'b0;
    repeat (10) @(posedge clk_pad);
    smp_edges = 0;
    repeat (20) @(posedge clk_pad);
    if (smp_edges != 0) begin
      $error("smp_clk runs after disable");
      errors++;
    end

    // reset asserts at once and without a clock
    #2 rst_n_pad = 1'b0;
    #1;
    expect_level("rst_n asynchronous", rst_n, 1'b0);
    expect_level("rst_spi_n asynchronous", rst_spi_n, 1'b0);
    rst_n_pad = 1'b1;
    last_res_edge = 0;
    repeat (4) @(posedge clk_pad);

    // test mode: every clock is clk, resets follow the pad
    test_mode = 1'b1;
    rst_n_pad = 1'b0;
    #1;
    expect_level("rst_n in test mode", rst_n, 1'b0);
    rst_n_pad = 1'b1;
    #1;
    expect_level("rst_n bypass", rst_n, 1'b1);
    expect_level("rst_res_n bypass", rst_res_n, 1'b1);
    expect_level("rst_smp_n bypass", rst_smp_n, 1'b1);
    expect_level("rst_spi_n bypass", rst_spi_n, 1'b1);
    res_edges = 0;
    smp_edges = 0;
    clk_edges = 0;
    repeat (10) @(negedge clk_pad);
    expect_level("clk_res follows clk", clk_res, clk_pad);
    expect_level("smp_clk follows clk", smp_clk, clk_pad);
    expect_level("spi_sclk follows clk", spi_sclk, clk_pad);
    if (res_edges != clk_edges || smp_edges != clk_edges) begin
      $error("test clocks: %0d clk, %0d clk_res, %0d smp_clk edges", clk_edges, res_edges, smp_edges);
      errors++;
    end

    if (errors != 0) begin
      $error("clk_rst test failed");
    end else begin
      $display("PASS tb_clk_rst");
    end
    $finish;
  end

endmodule
