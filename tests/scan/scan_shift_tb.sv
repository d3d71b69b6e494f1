`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int TAIL = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] smp_i = '0;
  logic [15:0] res_data;
  logic res_clk, res_valid, spi_miso, irq, tdo;

  int length [CHAINS];
  int longest;
  int errors = 0;
  int unknown = 0;
  int compared [CHAINS];

  mazzano dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .smp_clk  (1'b0),
    .smp_valid(1'b0),
    .smp_first(1'b0),
    .smp_i    (smp_i),
    .smp_q    (8'h00),
    .res_clk  (res_clk),
    .res_valid(res_valid),
    .res_data (res_data),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .irq      (irq),
    .tck      (1'b0),
    .tms      (1'b1),
    .tdi      (1'b0),
    .tdo      (tdo),
    .trst_n   (1'b0),
    .test_mode(1'b1),
    .scan_en  (1'b1)
  );

  always #(PERIOD / 2) clk = ~clk;

  // pattern: 0011 repeated, then a walking one placed by chain
  function automatic logic pattern(int chain, int cycle);
    int phase = cycle % 48;
    if (phase < 32)
      return logic'(((cycle + chain) >> 1) & 1);
    return logic'(phase - 32 == 2 * chain + 1);
  endfunction

  initial begin
    string name;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k]) || length[k] < 1) begin
        $fatal(1, "SCAN ERROR no length for chain %0d", k);
      end
      if (length[k] > longest)
        longest = length[k];
      compared[k] = 0;
    end

    // reset, then shift
    // inputs change a quarter period before the rising edge, so that
    // falling-edge flops at a chain head see them settled
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      #(PERIOD * 5 / 8);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          compared[k]++;
          if ($isunknown(res_data[k])) begin
            unknown++;
            errors++;
            if (unknown <= 10)
              $display("SCAN ERROR chain %0d cycle %0d output is %b", k, cycle, res_data[k]);
          end else if (res_data[k] !== pattern(k, cycle - length[k])) begin
            errors++;
            if (errors - unknown <= 10)
              $display("SCAN ERROR chain %0d cycle %0d output %b expected %b", k, cycle, res_data[k],
                       pattern(k, cycle - length[k]));
          end
        end
      end
      #(PERIOD / 8);
      for (int k = 0; k < CHAINS; k++)
        smp_i[k] = pattern(k, cycle);
      @(posedge clk);
    end

    for (int k = 0; k < CHAINS; k++)
      $display("SCAN chain %0d length %0d compared %0d", k, length[k], compared[k]);
    if (errors == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $error("SCAN FAIL %0d mismatches, %0d unknown", errors, unknown);
    $finish;
  end

endmodule
