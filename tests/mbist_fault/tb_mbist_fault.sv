module tb_mbist_fault;

  localparam int CHANNELS = 4;
  localparam int TEST_CYCLES_MAX = 10500;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        tdo;
  logic        mbist_start;
  logic        mbist_abort;
  logic [15:0] status;
  logic        hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [CHANNELS*64-1:0] ring_q;
  logic [CHANNELS*64-1:0] acc_q;
  logic [4*32-1:0]        bank_q;

  // fault: a cell of one memory that always reads as fault_value
  int          fault_memory = -1;
  int          fault_address = 0;
  int          fault_bit = 0;
  int          fault_value = 0;
  string       abort_mode = "none";
  logic [9:0]  read_address;
  logic        read_pending;

  int          errors = 0;
  int          cycle = 0;
  int          hold_rise;
  int          hold_fall;
  int          enable_rise;
  int          enable_fall;
  int          first_access;
  int          last_access;
  int          reads;
  int          writes;
  logic        hold_seen;
  logic        enable_seen;

  tap u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_abort (mbist_abort),
    .mbist_status(status)
  );

  mbist #(.CHANNELS(CHANNELS)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .trst_n   (trst_n),
    .start_tck(mbist_start),
    .abort_tck(mbist_abort),
    .status   (status),
    .hold     (hold),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm),
    .ring_q   (ring_q),
    .acc_q    (acc_q),
    .bank_q   (bank_q)
  );

  always #5 clk = ~clk;

  // address of the read whose data leaves the memories in this cycle
  always @(posedge clk) begin
    read_pending <= bist_men & bist_ren;
    read_address <= bist_addr;
  end

  function automatic logic [63:0] faulty(input int memory, input logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (memory == fault_memory && read_pending && read_address == 10'(fault_address)) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

  // twelve memories with their read registers at the pins, functional ports idle
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [63:0] ring_dout;
    logic [63:0] acc_dout;

    sram_ring u_ring (
      .clk      (clk),
      .men      (1'b0),
      .wen      (1'b0),
      .ren      (1'b0),
      .addr     (10'd0),
      .din      (64'd0),
      .dout     (ring_dout),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_bm  (bist_bm)
    );

    sram_ring u_acc (
      .clk      (clk),
      .men      (1'b0),
      .wen      (1'b0),
      .ren      (1'b0),
      .addr     (10'd0),
      .din      (64'd0),
      .dout     (acc_dout),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_bm  (bist_bm)
    );

    always @(posedge clk) begin
      ring_q[channel*64 +: 64] <= faulty(channel, ring_dout);
      acc_q[channel*64 +: 64]  <= faulty(4 + channel, acc_dout);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [31:0] bank_dout;

    sram_bank u_bank (
      .clk        (clk),
      .rd_men     (1'b0),
      .rd_addr    (10'd0),
      .rd_data    (bank_dout),
      .wr_men     (1'b0),
      .wr_addr    (10'd0),
      .wr_data    (32'd0),
      .bist_en    (bist_en),
      .bist_rd_men(bist_men & bist_ren),
      .bist_wr_men(bist_men & bist_wen),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din[31:0]),
      .bist_bm    (bist_bm[31:0])
    );

    always @(posedge clk) begin
      bank_q[bank*32 +: 32] <= 32'(faulty(8 + bank, {32'd0, bank_dout}));
    end
  end

  // order of hold, BIST_EN and the accesses, counted in clk edges
  always @(posedge clk) begin
    cycle++;
    if (hold && !hold_seen) begin
      hold_rise = cycle;
    end
    if (!hold && hold_seen) begin
      hold_fall = cycle;
    end
    if (bist_en && !enable_seen) begin
      enable_rise = cycle;
      if (!hold) begin
        $error("BIST_EN raised without hold");
        errors++;
      end
    end
    if (!bist_en && enable_seen) begin
      enable_fall = cycle;
    end
    if (bist_men) begin
      if (!bist_en) begin
        $error("access with BIST_EN low");
        errors++;
      end
      if (first_access == 0) begin
        first_access = cycle;
      end
      last_access = cycle;
      reads  += bist_ren;
      writes += bist_wen;
    end
    hold_seen   = hold;
    enable_seen = bist_en;
  end

  `include "jtag_host.svh"

  task automatic clear_record();
    hold_rise    = 0;
    hold_fall    = 0;
    enable_rise  = 0;
    enable_fall  = 0;
    first_access = 0;
    last_access  = 0;
    reads        = 0;
    writes       = 0;
  endtask

  task automatic check_order(input bit complete);
    if (enable_rise - hold_rise < 3 || first_access - enable_rise < 3) begin
      $error("entry: hold %0d, BIST_EN %0d, first access %0d", hold_rise, enable_rise, first_access);
      errors++;
    end
    if (enable_fall - last_access < 3 || hold_fall - enable_fall < 3) begin
      $error("exit: last access %0d, BIST_EN low %0d, release %0d", last_access, enable_fall, hold_fall);
      errors++;
    end
    if (complete && (reads != 5 * 1024 || writes != 5 * 1024)) begin
      $error("%0d reads and %0d writes, expected 5120 each", reads, writes);
      errors++;
    end
  endtask

  task automatic mbist_control(input logic start, input logic abort, output logic [15:0] captured);
    logic [63:0] bits;
    jtag_shift_dr({62'd0, abort, start}, 16, bits);
    captured = bits[15:0];
  endtask

  task automatic wait_idle(output logic [15:0] captured);
    do begin
      #5us;
      mbist_control(1'b1, 1'b0, captured);
    end while (captured[0]);
  endtask

  task automatic start_test();
    logic [15:0] captured;
    logic [3:0]  ir;
    jtag_reset();
    jtag_shift_ir(4'b1000, ir);
    mbist_control(1'b0, 1'b0, captured);
    clear_record();
    mbist_control(1'b1, 1'b0, captured);
  endtask

  task automatic run_complete(input logic [11:0] expected_map);
    logic [15:0] captured;
    start_test();
    wait_idle(captured);
    $display("status %h after a complete test, fail map %b", captured, captured[15:4]);
    if (captured !== {expected_map, 1'b0, expected_map != 0, 1'b1, 1'b0}) begin
      $error("status %h, expected fail map %b and done", captured, expected_map);
      errors++;
    end
    if (hold_fall - hold_rise > TEST_CYCLES_MAX) begin
      $error("test took %0d cycles", hold_fall - hold_rise);
      errors++;
    end
    check_order(1'b1);
  endtask

  task automatic run_aborted();
    logic [15:0] captured;
    start_test();
    #40us;
    if (abort_mode == "bit") begin
      mbist_control(1'b1, 1'b1, captured);
    end else if (abort_mode == "trst") begin
      trst_n = 1'b0;
      #200;
      trst_n = 1'b1;
    end else begin
      logic unused;
      repeat (5) jtag_clock(1'b1, 1'b0, unused);
    end
    #2us;
    if (abort_mode != "bit") begin
      logic [3:0] ir;
      jtag_reset();
      jtag_shift_ir(4'b1000, ir);
    end
    mbist_control(1'b0, 1'b0, captured);
    $display("status %h after a %s abort", captured, abort_mode);
    if (captured !== 16'h0000) begin
      $error("status %h after an abort", captured);
      errors++;
    end
    check_order(1'b0);
  endtask

  initial begin
    logic [15:0] captured;
    logic [3:0]  ir;
    logic [11:0] expected_map;

    void'($value$plusargs("fault_memory=%d", fault_memory));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("abort=%s", abort_mode));
    expected_map = (fault_memory >= 0) ? 12'(1 << fault_memory) : 12'd0;

    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // a start bit left at 1 across rst_n starts nothing
    jtag_reset();
    jtag_shift_ir(4'b1000, ir);
    mbist_control(1'b1, 1'b0, captured);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    #2us;
    if (hold !== 1'b0 || status[0] !== 1'b0) begin
      $error("a start bit held across rst_n started a test");
      errors++;
    end

    if (abort_mode != "none") begin
      run_aborted();
      fault_memory = -1;
      expected_map = '0;
    end
    if (fault_memory >= 0) begin
      $display("stuck-at-%0d cell in memory %0d, address %0d, bit %0d",
               fault_value, fault_memory, fault_address, fault_bit);
    end
    run_complete(expected_map);

    if (errors != 0) begin
      $error("mbist test failed with %0d errors", errors);
    end else begin
      $display("PASS tb_mbist_fault");
    end
    $finish;
  end

endmodule
