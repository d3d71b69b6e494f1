`timescale 1ns/1ps

module tb_mbist_netlist;

  localparam real CLK_PERIOD = 10.0;
  localparam int MEMORIES = 12;
  localparam int TEST_CYCLES_MAX = 10500;
  localparam logic [31:0] IDCODE = 32'h14D4_3001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        tdo;
  logic        res_clk;
  logic        res_valid;
  logic [15:0] res_data;
  logic        spi_miso;
  logic        irq;

  // memory index as in the fail map: rings 0 to 3, accumulators 4 to 7, banks 8 to 11
  int          fault_address [MEMORIES] = '{0, 517, 1023, 300, 1, 700, 0, 1022, 300, 64, 999, 1023};
  int          fault_bit [MEMORIES]     = '{0, 40, 63, 17, 8, 55, 63, 31, 5, 16, 0, 31};
  logic        fault_value [MEMORIES]   = '{1, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0};
  int          fault_memory = -1;

  logic [11:0] fault_mask = 12'hFFF;
  int          clean = 1;
  int          errors = 0;
  int          runs = 0;

  mazzano dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .smp_clk  (1'b0),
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
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // a stuck cell is written back half a cycle after every core clock edge,
  // so that a write into it never reaches the next read. The memories'
  // clocks have no delay in this simulation, so the write of an edge is
  // complete by then.
  always @(negedge clk) begin
    if (fault_memory >= 0) begin
      stick_cell(fault_memory, fault_address[fault_memory], fault_bit[fault_memory], fault_value[fault_memory]);
    end
  end

  task automatic stick_cell(int memory, int address, int bit_index, logic value);
    case (memory)
      0:  dut.\u_core.g_chan[0].u_chan.u_ring.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      1:  dut.\u_core.g_chan[1].u_chan.u_ring.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      2:  dut.\u_core.g_chan[2].u_chan.u_ring.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      3:  dut.\u_core.g_chan[3].u_chan.u_ring.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      4:  dut.\u_core.g_chan[0].u_chan.u_acc.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      5:  dut.\u_core.g_chan[1].u_chan.u_acc.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      6:  dut.\u_core.g_chan[2].u_chan.u_acc.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      7:  dut.\u_core.g_chan[3].u_chan.u_acc.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
      8:  dut.\u_core.u_eng.g_bank[0].u_bank.u_mem .i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      9:  dut.\u_core.u_eng.g_bank[1].u_bank.u_mem .i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      10: dut.\u_core.u_eng.g_bank[2].u_bank.u_mem .i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      11: dut.\u_core.u_eng.g_bank[3].u_bank.u_mem .i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
      default: $fatal(1, "MBIST ERROR no memory %0d", memory);
    endcase
  endtask

  `include "jtag_host.svh"

  task automatic expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      $display("MBIST ERROR %s: %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  task automatic mbist_control(input logic start, input logic abort, output logic [15:0] status);
    logic [63:0] bits;
    jtag_shift_dr({62'd0, abort, start}, 16, bits);
    status = bits[15:0];
  endtask

  task automatic check_idcode();
    logic [63:0] bits;
    logic [3:0]  ir;
    logic        unused;

    // selected by trst_n
    jtag_clock(1'b0, 1'b0, unused);
    jtag_shift_dr(64'd0, 32, bits);
    expect_value("IDCODE after trst_n", bits[31:0], IDCODE);

    // loaded as an instruction, with the capture value shifted out
    jtag_shift_ir(IR_IDCODE, ir);
    expect_value("IR capture", 32'(ir), 32'(4'b0001));
    jtag_shift_dr(64'd0, 32, bits);
    expect_value("IDCODE through IR", bits[31:0], IDCODE);
    $display("MBIST IDCODE %h", bits[31:0]);
  endtask

  // one complete test, started through the TAP and polled until idle
  task automatic run_test(int memory);
    logic [11:0] expected_map;
    logic [15:0] status;
    logic [3:0]  ir;
    realtime     started;
    realtime     finished;
    string       name;

    fault_memory = memory;
    expected_map = (memory >= 0) ? 12'(1 << memory) : 12'd0;
    name = (memory >= 0) ? $sformatf("memory %0d stuck-at-%0d at address %0d bit %0d", memory,
                                     fault_value[memory], fault_address[memory], fault_bit[memory])
                         : "no fault";

    jtag_reset();
    jtag_shift_ir(IR_MBIST, ir);
    mbist_control(1'b0, 1'b0, status);
    expect_value({name, ": running before the start"}, 32'(status[0]), 32'd0);
    mbist_control(1'b1, 1'b0, status);
    started = $realtime;
    do begin
      #5us;
      mbist_control(1'b1, 1'b0, status);
    end while (status[0] === 1'b1 && $realtime - started < 3 * TEST_CYCLES_MAX * CLK_PERIOD * 1ns);
    finished = $realtime;

    // read once more, so that a capture taken while the status changed is not judged
    mbist_control(1'b0, 1'b0, status);
    $display("MBIST %s: status %h, fail map %b, done after %0.1f us", name, status, status[15:4],
             (finished - started) / 1us);
    expect_value({name, ": status"}, 32'(status), 32'({expected_map, 1'b0, expected_map != 12'd0, 1'b1, 1'b0}));
    if (finished - started > TEST_CYCLES_MAX * CLK_PERIOD * 1ns + 7us) begin
      $display("MBIST ERROR %s: test took %0.1f us", name, (finished - started) / 1us);
      errors++;
    end
    runs++;
    fault_memory = -1;
  endtask

  initial begin
    void'($value$plusargs("fault_mask=%h", fault_mask));
    void'($value$plusargs("clean=%d", clean));

    repeat (4) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);

    check_idcode();
    if (clean != 0) begin
      run_test(-1);
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (fault_mask[memory]) begin
        run_test(memory);
      end
    end

    if (runs == 0) begin
      $display("MBIST ERROR no test selected");
      errors++;
    end
    if (errors == 0) begin
      $display("MBIST PASS %0d tests", runs);
    end else begin
      $error("MBIST FAIL %0d errors in %0d tests", errors, runs);
    end
    $finish;
  end

endmodule
