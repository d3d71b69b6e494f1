module tb_tap;

  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        tdo;
  logic        mbist_start;
  logic        mbist_abort;
  logic [15:0] mbist_status = 16'hA5C3;

  int          errors = 0;
  logic [3:0]  ir_captured;
  logic [63:0] dr_captured;
  logic        unused;

  tap dut (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_abort (mbist_abort),
    .mbist_status(mbist_status)
  );

  `include "jtag_host.svh"

  // tdo moves only on falling edges, and is 0 outside the shift states
  always @(tdo) begin
    if (tck !== 1'b0 && trst_n === 1'b1) begin
      $error("tdo changed with tck high");
      errors++;
    end
  end

  always @(negedge tck) begin
    #1;
    if (dut.state != dut.SHIFT_DR && dut.state != dut.SHIFT_IR && tdo !== 1'b0) begin
      $error("tdo %b outside a shift state", tdo);
      errors++;
    end
  end

  task automatic expect_value(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      $error("%s: %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  initial begin
    #1;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    expect_value("abort after trst_n", mbist_abort, 1'b1);
    jtag_clock(1'b0, 1'b0, unused);

    // idcode is selected after reset
    jtag_shift_dr(64'h0, 32, dr_captured);
    expect_value("IDCODE", dr_captured[31:0], 32'h14D4_3001);

    // instruction capture is 0001
    jtag_shift_ir(4'b1111, ir_captured);
    expect_value("IR capture", ir_captured, 4'b0001);

    // bypass: one bit of delay, captures 0
    jtag_shift_dr(64'hDEAD_BEEF_0123_4567, 40, dr_captured);
    expect_value("BYPASS", dr_captured[39:0], {40'hEF_0123_4567, 1'b0} & 41'hFF_FFFF_FFFF);

    // unused codes act as bypass
    for (int code = 0; code < 16; code++) begin
      if (code != 1 && code != 8) begin
        jtag_shift_ir(4'(code), ir_captured);
        jtag_shift_dr(64'h3, 3, dr_captured);
        expect_value($sformatf("code %0d as bypass", code), dr_captured[2:0], 3'b110);
      end
    end

    // mbist register: capture status, update start and abort
    jtag_shift_ir(4'b1000, ir_captured);
    jtag_shift_dr(64'h0001, 16, dr_captured);
    expect_value("MBIST capture", dr_captured[15:0], 16'hA5C3);
    expect_value("start", mbist_start, 1'b1);
    expect_value("abort", mbist_abort, 1'b0);
    mbist_status = 16'h0F0F;
    jtag_shift_dr(64'h0002, 16, dr_captured);
    expect_value("MBIST capture", dr_captured[15:0], 16'h0F0F);
    expect_value("start", mbist_start, 1'b0);
    expect_value("abort", mbist_abort, 1'b1);
    jtag_shift_dr(64'hFFF1, 16, dr_captured);
    expect_value("start", mbist_start, 1'b1);
    expect_value("abort", mbist_abort, 1'b0);

    // other registers leave the mbist bits alone
    jtag_shift_ir(4'b0001, ir_captured);
    jtag_shift_dr(64'h0, 32, dr_captured);
    expect_value("IDCODE again", dr_captured[31:0], 32'h14D4_3001);
    expect_value("start kept", mbist_start, 1'b1);

    // pause states keep the shift register
    jtag_shift_ir(4'b1000, ir_captured);
    begin
      logic [15:0] bits;
      jtag_clock(1'b1, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      for (int index = 0; index < 8; index++) begin
        jtag_clock(index == 7, 1'b0, bits[index]);
      end
      jtag_clock(1'b0, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      jtag_clock(1'b1, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      for (int index = 8; index < 16; index++) begin
        jtag_clock(index == 15, 1'b0, bits[index]);
      end
      jtag_clock(1'b1, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      expect_value("capture across pause", bits, 16'h0F0F);
      expect_value("start cleared", mbist_start, 1'b0);
    end

    // five clocks with tms high reset the tap from any state
    jtag_shift_dr(64'h0001, 16, dr_captured);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    repeat (5) jtag_clock(1'b1, 1'b0, unused);
    #1;
    expect_value("state after tms reset", dut.state, dut.TEST_LOGIC_RESET);
    expect_value("start after tms reset", mbist_start, 1'b0);
    expect_value("abort after tms reset", mbist_abort, 1'b1);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_shift_dr(64'h0, 32, dr_captured);
    expect_value("IDCODE after tms reset", dr_captured[31:0], 32'h14D4_3001);

    // trst_n in the middle of a shift, then an access on the first edge
    jtag_shift_ir(4'b1000, ir_captured);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b1, unused);
    #10;
    trst_n = 1'b0;
    #10;
    expect_value("state in trst", dut.state, dut.TEST_LOGIC_RESET);
    expect_value("tdo in trst", tdo, 1'b0);
    repeat (2) jtag_clock(1'b0, 1'b1, unused);
    expect_value("state held by trst", dut.state, dut.TEST_LOGIC_RESET);
    trst_n = 1'b1;
    jtag_clock(1'b0, 1'b0, unused);
    jtag_shift_dr(64'h0, 32, dr_captured);
    expect_value("IDCODE after trst", dr_captured[31:0], 32'h14D4_3001);

    if (errors != 0) begin
      $error("tap test failed with %0d errors", errors);
    end else begin
      $display("PASS tb_tap");
    end
    $finish;
  end

endmodule
