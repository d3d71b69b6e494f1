`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 2000;

  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic res_clk, res_valid, spi_miso, irq, tdo;
  logic [15:0] res_data;

  int first_unknown [string];
  int unknown [string];
  int errors = 0;
  int res_clk_edges = 0;

  mazzano dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .smp_clk  (smp_clk),
    .smp_valid(1'b0),
    .smp_first(1'b0),
    .smp_i    (8'h00),
    .smp_q    (8'h00),
    .res_clk  (res_clk),
    .res_valid(res_valid),
    .res_data (res_data),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .irq      (irq),
    .tck      (tck),
    .tms      (1'b1),
    .tdi      (1'b0),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0)
  );

  always #5.0 clk = ~clk;
  always #15.625 smp_clk = ~smp_clk;
  always #25.0 tck = ~tck;

  always @(posedge res_clk)
    res_clk_edges++;

  task automatic note(string name, logic unknown_now, int cycle);
    if (!unknown_now)
      return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown[name]++;
    errors++;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #3 rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // outputs are sampled mid-cycle, away from the edges that move them
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      #4;
      note("res_clk", $isunknown(res_clk), cycle);
      note("res_valid", $isunknown(res_valid), cycle);
      note("irq", $isunknown(irq), cycle);
      note("spi_miso", $isunknown(spi_miso), cycle);
      note("tdo", $isunknown(tdo), cycle);
      if (res_valid !== 1'b1)
        note("res_data", $isunknown(res_data), cycle);
      @(posedge clk);
    end

    foreach (unknown[name])
      $display("XCHECK ERROR %s unknown in %0d of %0d cycles, first %0d cycles after the check began",
               name, unknown[name], CHECK_CYCLES, first_unknown[name]);
    $display("XCHECK res_clk rose %0d times", res_clk_edges);
    if (errors == 0)
      $display("XCHECK PASS res_clk res_valid res_data irq spi_miso tdo known for %0d cycles after reset", CHECK_CYCLES);
    else
      $error("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
