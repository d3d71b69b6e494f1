`timescale 1ns/1ps

module mazzano_tb;

  import mazzano_pkg::CHANNELS;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_SF_EN       = 7'h02;
  localparam logic [6:0] REG_DET_L       = 7'h03;
  localparam logic [6:0] REG_DET_R       = 7'h04;
  localparam logic [6:0] REG_DET_T       = 7'h05;
  localparam logic [6:0] REG_DET_TD      = 7'h06;
  localparam logic [6:0] REG_DET_TIMEOUT = 7'h07;
  localparam logic [6:0] REG_STATUS      = 7'h08;
  localparam logic [6:0] REG_EV_COUNT    = 7'h09;
  localparam logic [6:0] REG_EV_DATA     = 7'h0A;
  localparam logic [6:0] REG_DROPPED     = 7'h0B;
  localparam logic [6:0] REG_FRAME       = 7'h0C;
  localparam logic [6:0] REG_MISSED      = 7'h0D;
  localparam logic [6:0] REG_DONE        = 7'h0E;
  localparam logic [6:0] REG_SF12_CYC    = 7'h0F;
  localparam logic [6:0] REG_BUSY_LO     = 7'h10;
  localparam logic [6:0] REG_BUSY_HI     = 7'h11;
  localparam logic [6:0] REG_TIME_LO     = 7'h12;
  localparam logic [6:0] REG_TIME_HI     = 7'h13;
  localparam logic [6:0] REG_CNT_CLR     = 7'h14;

  localparam logic [15:0] CTRL_CORE_SRST = 16'h0100;
  localparam logic [15:0] CTRL_SMP_SRST  = 16'h0200;
  localparam logic [15:0] CTRL_RES_SRST  = 16'h0400;
  localparam logic [15:0] CTRL_RES_EN    = 16'h1000;
  localparam logic [15:0] CTRL_SPI_EV_EN = 16'h2000;
  localparam logic [15:0] CTRL_IRQ_EN    = 16'h4000;

  localparam logic [31:0] IDCODE = 32'h14D4_3001;

  localparam logic [15:0] ALL_CHANNELS = 16'((1 << CHANNELS) - 1);

  // frame pace in eighths of a smp_clk cycle: the fastest rate, and 125 kS/s at 32 MHz
  localparam int PACE_FAST = 8 * CHANNELS;
  localparam int PACE_RATED = 8 * 256;

  // a frame every 2 us at idle, so that the sample handshake after an enable ends between two frames
  localparam int PACE_IDLE = 8 * 64;

  // with every channel disabled the core gate is closed from 4,200 cycles after rst_n or the last
  // frame, from 64 cycles after the last disable once the scheduler has nothing left (15 quiet
  // cycles), and from 29,200 cycles after the ready frame of an SF12 window in the engine
  localparam int GATE_CLOSE_CYCLES = 4200;
  localparam int DISABLE_CLOSE_CYCLES = 64;
  localparam int SF12_CLOSE_CYCLES = 29200;

  logic        clk;
  logic        rst_n;
  logic        smp_clk;
  logic        smp_valid;
  logic        smp_first;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        res_clk;
  logic        res_valid;
  logic [15:0] res_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;

  mazzano dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  spi_host spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  jtag_host jtag (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  sample_source #(.CHANNELS(CHANNELS)) source (
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  logic    armed;
  realtime clk_period;

  result_monitor result (
    .res_clk    (res_clk),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .armed      (armed),
    .clk_period (clk_period)
  );

  // clocks
  initial begin
    real period_ns;
    clk_period = 10ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period = period_ns * 1ns;
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    forever #15.625ns smp_clk = ~smp_clk;
  end

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    armed = 1'b0;
  end

  // checker
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $realtime);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s: seen %h, expected %h", what, seen, expected));
  endfunction

  task automatic finish_run();
    errors += result.errors;
    $display("checks %0d, errors %0d, result port events %0d", checks, errors, result.events.size());
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      // one $error at the end, so that a run reports every mismatch before it stops
      $display("BENCH FAIL");
      $error("%0d of %0d checks failed", errors, checks);
    end
    $finish;
  endtask

  // watchdog, in simulated microseconds
  longint watchdog_us = 4000;

  initial begin
    #1us;
    while ($realtime < watchdog_us * 1us)
      #10us;
    fail($sformatf("watchdog after %0d us", watchdog_us));
    finish_run();
  end

  // resets
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  realtime released;

  task automatic chip_reset();
    armed = 1'b0;
    rst_n = 1'b0;
    clocks(20);
    rst_n = 1'b1;
    released = $realtime;
    clocks(10);
    armed = 1'b1;
  endtask

  task automatic wait_cycles_after(realtime from, int cycles);
    realtime deadline = from + cycles * clk_period;
    if (deadline > $realtime)
      #(deadline - $realtime);
  endtask

  // marks where the core gate must be closed, for a probe on core_clk outside sign-off, because
  // the gate changes nothing at the ports that the bench sees
  bit core_gate_closed = 1'b0;

  // registers
  task automatic reg_write(logic [6:0] address, logic [15:0] data);
    spi.write(address, data);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] expected, string what = "");
    logic [15:0] data;
    reg_read(address, data);
    expect_equal($sformatf("register %02h %s", address, what), 64'(data), 64'(expected));
  endtask

  task automatic read_counter(logic [6:0] address_lo, output logic [31:0] value);
    logic [15:0] low, high;
    reg_read(address_lo, low);
    reg_read(address_lo + 7'd1, high);
    value = {high, low};
  endtask

  // events through SPI
  logic [63:0] spi_events[$];

  task automatic spi_drain();
    logic [15:0] count, word;
    logic [63:0] event_words;
    reg_read(REG_EV_COUNT, count);
    for (int k = 0; k < int'(count); k++) begin
      for (int w = 0; w < 4; w++) begin
        reg_read(REG_EV_DATA, word);
        event_words[16 * w +: 16] = word;
      end
      spi_events.push_back(event_words);
    end
  endtask

  // cases written by the generator
  logic [63:0] case_words[0:4095];
  int          case_frames;
  logic [15:0] case_chan_en;
  logic [5:0]  case_sf_en;
  logic [15:0] case_windows;
  logic [15:0] case_detector[5];
  logic [32:0] case_checksum[8];
  logic [63:0] expected_events[$];
  logic [63:0] expected_meta[$];
  logic [63:0] case_actions[$];

  task automatic load_case(string name);
    int position, packets, events, actions, payloads;
    string path = {"tests/cases/bench/", name, ".hex"};
    for (int k = 0; k < 4096; k++)
      case_words[k] = '0;
    $readmemh(path, case_words);
    if (case_words[0][63:48] != 16'h4D43) begin
      fail({"case file not readable: ", path});
      finish_run();
    end
    packets = int'(case_words[0][47:32]);
    events = int'(case_words[0][31:16]);
    actions = int'(case_words[0][15:0]);
    case_frames = int'(case_words[1][63:32]);
    case_chan_en = 16'(case_words[1][31:24]);
    case_sf_en = case_words[1][21:16];
    case_windows = case_words[1][15:0];
    for (int d = 0; d < 5; d++)
      case_detector[d] = 16'(case_words[2][63 - 8 * d -: 8]);

    source.clear_scene();
    for (int c = 0; c < 8; c++) begin
      source.set_noise(c, int'(case_words[3 + c][47:32]), case_words[3 + c][31:0]);
      case_checksum[c] = case_words[11 + c][32:0];
    end
    position = 19;
    for (int p = 0; p < packets; p++) begin
      source.add_packet(int'(case_words[position][63:56]), int'(case_words[position][55:48]),
                        longint'(case_words[position][31:0]), int'($signed(case_words[position][47:32])),
                        int'(case_words[position + 1][63:48]), int'(case_words[position + 1][47:40]),
                        int'(case_words[position + 1][31:16]), int'(case_words[position + 1][15:0]));
      payloads = int'(case_words[position + 1][39:32]);
      for (int k = 0; k < payloads; k++)
        source.add_payload(int'(case_words[position + 2][63 - 16 * k -: 16]));
      position += 3;
    end
    expected_events.delete();
    expected_meta.delete();
    for (int e = 0; e < events; e++) begin
      expected_meta.push_back(case_words[position]);
      expected_events.push_back(case_words[position + 1]);
      position += 2;
    end
    case_actions.delete();
    source.period_frame.delete();
    source.period_value.delete();
    source.cut_frame.delete();
    source.hold_frame.delete();
    for (int a = 0; a < actions; a++) begin
      case_actions.push_back(case_words[position + a]);
      if (case_words[position + a][31:24] == 8'd3)
        source.schedule_period(longint'(case_words[position + a][63:32]), int'(case_words[position + a][15:0]));
      if (case_words[position + a][31:24] == 8'd10)
        source.cut_frame.push_back(longint'(case_words[position + a][63:32]));
      if (case_words[position + a][31:24] == 8'd12)
        source.hold_frame.push_back(longint'(case_words[position + a][63:32]));
    end
    source.restart_stream();
  endtask

  task automatic configure_detector();
    reg_write(REG_SF_EN, 16'(case_sf_en));
    reg_write(REG_DET_L, case_detector[0]);
    reg_write(REG_DET_R, case_detector[1]);
    reg_write(REG_DET_T, case_detector[2]);
    reg_write(REG_DET_TD, case_detector[3]);
    reg_write(REG_DET_TIMEOUT, case_detector[4]);
  endtask

  function automatic void check_checksums();
    for (int c = 0; c < CHANNELS; c++)
      if (case_checksum[c][32])
        expect_equal($sformatf("stimulus checksum of channel %0d against the generator", c),
                   64'(source.checksum[c]), 64'(case_checksum[c][31:0]));
  endfunction

  // the queue's order across channels and SFs depends on the schedule, so events are compared
  // in order within each channel and SF, and both consumers must agree in full order
  function automatic void select_events(longint after_frame, longint up_to_frame, ref logic [63:0] chosen[$]);
    chosen.delete();
    foreach (expected_events[e])
      if (longint'(expected_meta[e][63:32]) > after_frame && longint'(expected_meta[e][63:32]) <= up_to_frame)
        chosen.push_back(expected_events[e]);
  endfunction

  function automatic void compare_events(string consumer, logic [63:0] seen[$], logic [63:0] expected[$]);
    logic [63:0] wanted[$];
    logic [63:0] got[$];
    int keys = 8 * CHANNELS;
    expect_equal({consumer, " event count"}, 64'(seen.size()), 64'(expected.size()));
    for (int key = 0; key < keys; key++) begin
      wanted = expected.find(x) with (x[13:8] == 6'(key));
      got = seen.find(x) with (x[13:8] == 6'(key));
      for (int e = 0; e < wanted.size() || e < got.size(); e++) begin
        if (e >= got.size())
          fail($sformatf("%s: channel %0d SF%0d event %0d missing, expected %h", consumer, key >> 3,
                         (key & 7) + 7, e, wanted[e]));
        else if (e >= wanted.size())
          fail($sformatf("%s: channel %0d SF%0d unexpected event %h", consumer, key >> 3, (key & 7) + 7,
                         got[e]));
        else
          expect_equal($sformatf("%s channel %0d SF%0d event %0d", consumer, key >> 3, (key & 7) + 7, e),
                       got[e], wanted[e]);
      end
    end
  endfunction

  // with a single SF the queue order is the model's order
  function automatic void compare_in_order(string consumer, logic [63:0] seen[$], logic [63:0] expected[$]);
    expect_equal({consumer, " event count"}, 64'(seen.size()), 64'(expected.size()));
    if (seen.size() != expected.size())
      for (int e = 0; e < seen.size() || e < expected.size(); e++)
        $display("  %s %0d: seen %h expected %h", consumer, e, e < seen.size() ? seen[e] : 64'h0,
                 e < expected.size() ? expected[e] : 64'h0);
    foreach (seen[e])
      if (e < expected.size())
        expect_equal($sformatf("%s event %0d", consumer, e), seen[e], expected[e]);
  endfunction

  function automatic void compare_consumers();
    expect_equal("events on SPI and on the result port", 64'(spi_events.size()), 64'(result.events.size()));
    foreach (spi_events[e])
      if (e < result.events.size())
        expect_equal($sformatf("event %0d on SPI and on the result port", e), spi_events[e], result.events[e]);
  endfunction

  // scene runner: feeds the case's frames, applies its actions at their frames, drains SPI on irq
  int next_action;
  logic [15:0] consumers;

  task automatic run_case(longint until_frame = -1, bit read_spi = 1'b1);
    if (until_frame < 0)
      until_frame = case_frames;
    source.stop_at = until_frame;
    source.start(source.pace);
    while (source.running) begin
      if (next_action < case_actions.size() && source.frame_index >= longint'(case_actions[next_action][63:32])
          && longint'(case_actions[next_action][63:32]) < until_frame) begin
        apply_action(case_actions[next_action]);
        next_action++;
      end else if (read_spi && irq === 1'b1) begin
        spi_drain();
      end else begin
        @(posedge smp_clk);
      end
    end
    source.stop_at = -1;
    #1us;
    reg_expect(REG_FRAME, 16'(until_frame), "frames counted when the source stops");
  endtask

  logic [31:0] busy_start, time_start;

  task automatic apply_action(logic [63:0] word);
    logic [15:0] value = word[15:0];
    logic [31:0] busy, elapsed;
    logic [15:0] cycles;
    case (word[31:24])
      8'd1: begin
        case_chan_en = value & ALL_CHANNELS;
        reg_write(REG_CTRL, case_chan_en | consumers);
      end
      8'd2: core_reset();
      8'd3: ;
      8'd4: begin
        reg_write(REG_CNT_CLR, 16'h0000);
        $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
      end
      8'd5: begin
        read_counter(REG_BUSY_LO, busy);
        read_counter(REG_TIME_LO, elapsed);
        $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
        reg_read(REG_SF12_CYC, cycles);
        checks++;
        if (elapsed == 0 || busy == 0 || cycles == 0)
          fail($sformatf("engine counters BUSY %0d TIME %0d SF12_CYC %0d", busy, elapsed, cycles));
        else begin
          $display("engine busy %0d of %0d cycles", busy, elapsed);
          $display("FIGURE sf12_window_cycles %0d", cycles);
          $display("FIGURE engine_load_pct %0.2f", 100.0 * real'(busy) / real'(elapsed));
        end
      end
      8'd6: ;
      8'd7: sample_reset();
      8'd8: mbist_run(int'(value));
      8'd9: spi_frame_reset();
      8'd10: ;
      8'd11: reg_write(REG_SF_EN, value);
      8'd12: begin
        source.wait_hold();
        case_chan_en = value & ALL_CHANNELS;
        reg_write(REG_CTRL, case_chan_en | consumers);
        #1us;
        source.holding = 1'b0;
      end
      default: fail($sformatf("unknown case action %h", word));
    endcase
  endtask

  task automatic drain_engine(int microseconds);
    #(microseconds * 1us);
    spi_drain();
    #2us;
  endtask

  task automatic start_case(string name, logic [15:0] consumer_bits = CTRL_RES_EN | CTRL_SPI_EV_EN | CTRL_IRQ_EN);
    load_case(name);
    chip_reset();
    result.flush();
    spi_events.delete();
    next_action = 0;
    consumers = consumer_bits;
    configure_detector();
    reg_write(REG_CTRL, case_chan_en | consumers);

    // enabling the first channel runs the sample handshake, which ends within 12 smp_clk cycles
    #1us;
  endtask

  task automatic finish_case(string name, int drain_us, bit check_done = 1'b1);
    drain_engine(drain_us);
    check_checksums();
    reg_expect(REG_MISSED, 16'h0000, {name, " missed windows"});
    if (check_done)
      reg_expect(REG_DONE, case_windows, {name, " windows done"});
    compare_events({name, " SPI"}, spi_events, expected_events);
    compare_events({name, " result port"}, result.events, expected_events);
    compare_consumers();
  endtask

  // test bodies
  // registers, SPI framing and the TAP
  task automatic check_rw(logic [6:0] address, logic [15:0] mask, logic [15:0] reset_value);
    logic [15:0] patterns[4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    foreach (patterns[k]) begin
      reg_write(address, patterns[k]);
      reg_expect(address, patterns[k] & mask, $sformatf("after writing %h", patterns[k]));
    end
    reg_write(address, reset_value);
  endtask

  task automatic check_read_only(logic [6:0] address, logic [15:0] expected);
    reg_write(address, 16'hFFFF);
    reg_expect(address, expected, "after a write to a read-only register");
  endtask

  task automatic check_tap();
    logic [3:0] captured;
    logic [63:0] out;

    jtag.pulse_trst();
    jtag.shift_dr(32, 64'h0, out);
    expect_equal("IDCODE after trst_n", out[31:0], 64'(IDCODE));

    jtag.shift_ir(4'b1111, captured);
    expect_equal("IR capture", 64'(captured), 64'h1);
    jtag.shift_dr(40, 64'h00_8F3C_A5E1, out);
    expect_equal("BYPASS delays by one bit and captures 0", out[39:0], {64'h00_8F3C_A5E1, 1'b0} & 64'hFF_FFFF_FFFF);

    jtag.shift_ir(4'b0110, captured);
    jtag.shift_dr(16, 64'h0000_9C35, out);
    expect_equal("unused instruction acts as BYPASS", out[15:0], 64'h0000_386A);

    jtag.shift_ir(4'b0001, captured);
    jtag.shift_dr(32, 64'h0, out);
    expect_equal("IDCODE through IR", out[31:0], 64'(IDCODE));

    jtag.shift_ir(4'b1111, captured);
    jtag.reset_by_tms();
    jtag.shift_dr(32, 64'h0, out);
    expect_equal("IDCODE after Test-Logic-Reset by TMS", out[31:0], 64'(IDCODE));
  endtask

  task automatic test_regs();
    logic [15:0] data, ctrl_mask;
    logic [31:0] raw, time_first, time_second, busy;
    logic [63:0] frame_bits;
    realtime read_first, read_second;
    longint elapsed;

    watchdog_us = 2500;
    chip_reset();
    check_tap();

    // reset values
    reg_expect(REG_ID, 16'h4D43, "ID");
    reg_expect(REG_CTRL, 16'h0000, "CTRL reset");
    reg_expect(REG_SF_EN, 16'h003F, "SF_EN reset");
    reg_expect(REG_DET_L, 16'd3, "DET_L reset");
    reg_expect(REG_DET_R, 16'd4, "DET_R reset");
    reg_expect(REG_DET_T, 16'd24, "DET_T reset");
    reg_expect(REG_DET_TD, 16'd10, "DET_TD reset");
    reg_expect(REG_DET_TIMEOUT, 16'd40, "DET_TIMEOUT reset");
    reg_expect(REG_STATUS, 16'h0000, "STATUS reset");
    reg_expect(REG_EV_COUNT, 16'h0000, "EV_COUNT reset");
    reg_expect(REG_EV_DATA, 16'h0000, "EV_DATA with an empty queue");
    reg_expect(REG_DROPPED, 16'h0000, "DROPPED reset");
    reg_expect(REG_FRAME, 16'h0000, "FRAME reset");
    reg_expect(REG_MISSED, 16'h0000, "MISSED reset");
    reg_expect(REG_DONE, 16'h0000, "DONE reset");
    reg_expect(REG_SF12_CYC, 16'h0000, "SF12_CYC reset");
    read_counter(REG_BUSY_LO, busy);
    expect_equal("BUSY after reset", 64'(busy), 64'h0);

    // read and write
    ctrl_mask = ALL_CHANNELS | CTRL_CORE_SRST | CTRL_SMP_SRST | CTRL_RES_SRST | CTRL_RES_EN | CTRL_SPI_EV_EN
              | CTRL_IRQ_EN;
    check_rw(REG_CTRL, ctrl_mask, 16'h0000);
    check_rw(REG_SF_EN, 16'h003F, 16'h003F);
    check_rw(REG_DET_L, 16'h0007, 16'd3);
    check_rw(REG_DET_R, 16'h000F, 16'd4);
    check_rw(REG_DET_T, 16'h00FF, 16'd24);
    check_rw(REG_DET_TD, 16'h001F, 16'd10);
    check_rw(REG_DET_TIMEOUT, 16'h00FF, 16'd40);

    // read-only
    check_read_only(REG_ID, 16'h4D43);
    check_read_only(REG_STATUS, 16'h0000);
    check_read_only(REG_EV_COUNT, 16'h0000);
    check_read_only(REG_FRAME, 16'h0000);
    check_read_only(REG_SF12_CYC, 16'h0000);

    // status follows the enables and the core soft reset
    reg_write(REG_CTRL, 16'h0005 & ALL_CHANNELS);
    reg_expect(REG_STATUS, 16'h0005 & ALL_CHANNELS, "channels running");
    reg_write(REG_CTRL, (16'h0005 & ALL_CHANNELS) | CTRL_CORE_SRST);
    reg_expect(REG_STATUS, 16'h0000, "no channel runs in core soft reset");
    reg_write(REG_CTRL, 16'h0000);

    // frames of the wrong length are discarded, miso is low outside the data
    spi.frame(31, {33'h0, REG_DET_T, 8'h00, 16'h0077} >> 1, frame_bits);
    reg_expect(REG_DET_T, 16'd24, "after a 31-bit write frame");
    spi.frame(33, {31'h0, 1'b0, REG_DET_T, 8'h00, 16'h0077, 1'b0}, frame_bits);
    reg_expect(REG_DET_T, 16'd24, "after a 33-bit write frame");
    spi.frame(32, {32'h0, 1'b1, REG_ID, 8'h00, 16'h0000}, frame_bits);
    expect_equal("miso outside the data bits of a read", frame_bits, 64'h0000_4D43);

    // time counter follows the core clock from its last clear
    reg_write(REG_CNT_CLR, 16'h0001);
    read_first = $realtime;
    read_counter(REG_TIME_LO, time_first);
    #20us;
    read_second = $realtime;
    read_counter(REG_TIME_LO, time_second);
    elapsed = longint'((read_second - read_first) / clk_period);
    checks++;
    if (longint'(time_second - time_first) < elapsed - 8 || longint'(time_second - time_first) > elapsed + 8)
      fail($sformatf("TIME advanced %0d in %0d core cycles", time_second - time_first, elapsed));
    if (time_first > 32'd2000)
      fail($sformatf("TIME %0d shortly after CNT_CLR", time_first));
    reg_write(REG_CNT_CLR, 16'h0000);
    read_counter(REG_TIME_LO, time_first);
    checks++;
    if (time_first > 32'd2000)
      fail($sformatf("TIME %0d shortly after a second CNT_CLR", time_first));

    // frames, with words that the receiver must drop
    reg_write(REG_CTRL, 16'h0001);
    source.clear_scene();
    source.restart_stream();
    #1us;
    for (int k = 0; k <= CHANNELS; k++)
      source.send_loose(1'b0, 16'h1111 * 16'(k + 1));
    clocks(40);
    reg_expect(REG_FRAME, 16'd0, "after words with no smp_first since the sample handshake");
    source.extra_words = 2;
    source.stop_at = 40;
    source.start(8 * (CHANNELS + 3));
    source.wait_frame(40);
    source.stop();
    source.stop_at = -1;
    source.extra_words = 0;
    clocks(50);
    reg_expect(REG_FRAME, 16'd40, "frames counted");

    // every channel disabled inside a frame: enabling one resets the sample side, so the rest of
    // that frame is dropped and numbering restarts at the next smp_first
    source.send_loose(1'b1, 16'h0101);
    source.send_loose(1'b0, 16'h0202);
    clocks(20);
    reg_write(REG_CTRL, 16'h0000);
    #1us;
    reg_write(REG_CTRL, 16'h0001);
    #1us;
    for (int k = 2; k < CHANNELS; k++)
      source.send_loose(1'b0, 16'h0303);
    clocks(40);
    reg_expect(REG_FRAME, 16'd40, "after the rest of a frame cut by disabling every channel");

    // windows done and missed: four channels of SF7 fed faster than the engine can serve them
    reg_write(REG_SF_EN, 16'h0001);
    reg_write(REG_CTRL, ALL_CHANNELS);
    source.start(PACE_FAST);
    source.wait_frame(4096 + 640);
    source.stop();
    #20us;
    reg_read(REG_DONE, data);
    checks++;
    if (data == 0)
      fail("DONE did not count");
    reg_read(REG_MISSED, data);
    checks++;
    if (data == 0)
      fail("MISSED did not count with the engine overloaded");
    read_counter(REG_BUSY_LO, busy);
    read_counter(REG_TIME_LO, time_first);
    checks++;
    if (busy == 0 || busy > time_first)
      fail($sformatf("BUSY %0d against TIME %0d", busy, time_first));
    reg_write(REG_MISSED, 16'h1234);
    reg_expect(REG_MISSED, 16'h0000, "MISSED after any write");
    reg_write(REG_DONE, 16'h0000);
    reg_expect(REG_DONE, 16'h0000, "DONE after any write");
    reg_write(REG_CTRL, 16'h0000);
    read_counter(REG_BUSY_LO, busy);
    expect_equal("BUSY after a write to CTRL", 64'(busy), 64'h0);
    checks++;
    if (irq !== 1'b0)
      fail("irq without events");
  endtask

  // idle: every channel disabled while the front end keeps sending, measured with the core gate closed
  task automatic test_idle();
    logic [31:0] busy;
    realtime start_time;
    watchdog_us = 600;
    chip_reset();
    source.clear_scene();
    source.set_noise(0, 40, 32'h1234_5678);
    source.restart_stream();

    // after rst_n the sample clock runs only for its handshake, so no frame is taken from a source that starts later
    #1us;
    source.start(PACE_RATED);
    wait_cycles_after(released, GATE_CLOSE_CYCLES);
    core_gate_closed = 1'b1;
    start_time = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(start_time / 1ns));
    fork
      #200us;
      forever begin
        @(posedge clk);
        if (irq !== 1'b0 || res_valid !== 1'b0) begin
          fail("irq or res_valid while idle");
          break;
        end
      end
    join_any
    disable fork;
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    source.stop();
    reg_expect(REG_FRAME, 16'h0000, "no frame taken with every channel disabled");
    reg_expect(REG_STATUS, 16'h0000, "idle status");
    reg_expect(REG_EV_COUNT, 16'h0000, "no events while idle");
    read_counter(REG_BUSY_LO, busy);
    expect_equal("engine busy while idle", 64'(busy), 64'h0);
    expect_equal("result port events while idle", 64'(result.events.size()), 64'h0);
  endtask

  // soft resets and MBIST, applied by case actions while the source keeps sending
  // the source sends a word in every cycle once the reset holds the channels, so that words also
  // arrive in the first cycle after the release, and the case schedule slows it again later
  task automatic core_reset();
    logic [15:0] status, frame_before, frame_after;
    reg_write(REG_CTRL, case_chan_en | consumers | CTRL_CORE_SRST);
    source.set_pace(PACE_FAST);
    reg_read(REG_STATUS, status);
    expect_equal("no channel runs in core soft reset", 64'(status[4:0]), 64'h0);
    reg_read(REG_FRAME, frame_before);
    reg_read(REG_FRAME, frame_after);
    checks++;
    if (frame_after == frame_before)
      fail("frame counter stopped in core soft reset");
    reg_write(REG_CTRL, case_chan_en | consumers);
  endtask

  task automatic sample_reset();
    logic [15:0] frame_before, frame_after;
    reg_write(REG_CTRL, case_chan_en | consumers | CTRL_SMP_SRST);
    source.set_pace(PACE_FAST);
    reg_read(REG_FRAME, frame_before);
    #2us;
    reg_read(REG_FRAME, frame_after);
    expect_equal("frames counted in sample soft reset", 64'(frame_after), 64'(frame_before));
    reg_write(REG_CTRL, case_chan_en | consumers);
    #2us;
    source.stop();
    clocks(40);
    reg_read(REG_FRAME, frame_after);
    checks++;
    if (frame_after == frame_before)
      fail("no frame counted after the sample soft reset ended");

    // the chip dropped frames, so the stream goes on from the chip's own frame count
    source.frame_index = longint'(frame_after);
    source.start(source.pace);
  endtask

  task automatic spi_frame_reset();
    logic [63:0] rx;
    logic [15:0] data;
    spi.frame(20, {32'h0, 1'b0, REG_DET_T, 8'h00, 16'h00AB} >> 12, rx);
    reg_expect(REG_DET_T, case_detector[2], "after a write frame cut by spi_cs_n");
    spi.frame(12, {32'h0, 1'b1, REG_SF_EN, 8'h00, 16'h0000} >> 20, rx);
    reg_expect(REG_ID, 16'h4D43, "first frame after a read cut by spi_cs_n");
  endtask

  task automatic tap_reset();
    logic [63:0] out;
    logic [3:0] captured;
    jtag.shift_ir(4'b1111, captured);
    jtag.enter_shift_dr(10, 64'h3FF);
    jtag.pulse_trst();
    jtag.shift_dr(32, 64'h0, out);
    expect_equal("IDCODE in the first shift after trst_n", out[31:0], 64'(IDCODE));
  endtask

  task automatic mbist_shift(logic [15:0] control, output logic [15:0] status);
    logic [63:0] out;
    logic [3:0] captured;
    jtag.shift_ir(4'b1000, captured);
    jtag.shift_dr(16, 64'(control), out);
    status = out[15:0];
  endtask

  // kind 1 runs to the end, kind 2 is aborted by trst_n, kind 3 by the abort bit and kind 4 through TMS
  task automatic mbist_run(int kind);
    logic [15:0] status, chip_status;
    realtime started;
    mbist_shift(16'h0000, status);
    mbist_shift(16'h0001, status);
    started = $realtime;
    reg_read(REG_STATUS, chip_status);
    expect_equal("STATUS while MBIST holds the core", 64'(chip_status[4:0]), 64'h10);

    if (kind == 1) begin
      do begin
        #10us;
        mbist_shift(16'h0001, status);
      end while (!status[1] && $realtime - started < 400us);
      expect_equal("MBIST status at the end of a test", 64'(status), 64'h0002);
      checks++;
      if ($realtime - started > 10_500 * clk_period + 25us)
        fail($sformatf("MBIST took %0t", $realtime - started));
      mbist_shift(16'h0000, status);
    end else begin
      #5us;
      mbist_shift(16'h0001, status);
      expect_equal("MBIST status while a test runs", 64'(status), 64'h0001);
      if (kind == 2)
        jtag.pulse_trst();
      else if (kind == 4)
        jtag.reset_by_tms();
      else
        mbist_shift(16'h0003, status);
      #2us;
      mbist_shift(16'h0000, status);
      expect_equal("MBIST status after an abort", 64'(status), 64'h0000);
    end
    reg_read(REG_STATUS, chip_status);
    expect_equal("STATUS after MBIST", 64'(chip_status[4:0]), 64'(case_chan_en[3:0]));
  endtask

  // runs
  task automatic test_workload();
    watchdog_us = 8000;
    start_case("workload");
    run_case();
    finish_case("workload", 100);
  endtask

  task automatic test_detect(string name);
    logic [15:0] cycles;
    start_case(name);
    run_case();
    finish_case(name, 100);
    if (name == "detect_high") begin
      reg_read(REG_SF12_CYC, cycles);
      checks++;
      if (cycles == 0)
        fail("no SF12 window measured");
    end
  endtask

  function automatic longint phase_end(int index);
    int seen = 0;
    foreach (case_actions[a])
      if (case_actions[a][31:24] == 8'd6) begin
        if (seen == index)
          return longint'(case_actions[a][63:32]);
        seen++;
      end
    fail("case has too few phases");
    return 0;
  endfunction

  // a CTRL write is applied within 6 clk cycles of spi_cs_n rising, and irq follows within one more
  task automatic irq_follows(logic [15:0] ctrl, logic level);
    logic [63:0] rx;
    int ticket = spi.issued;
    int cycles = 0;
    fork
      spi.frame(32, {32'h0, 1'b0, REG_CTRL, 8'h00, ctrl}, rx, 1'b1);
    join_none
    while (spi.served <= ticket)
      @(spi.answered);
    fork
      spi.end_frame();
    join_none
    @(posedge spi_cs_n);
    while (irq !== level && cycles < 40) begin
      @(posedge clk);
      cycles++;
    end
    checks++;
    if (cycles > 7)
      fail($sformatf("irq reached %b %0d clk cycles after spi_cs_n rose", level, cycles));
    #1us;
  endtask

  task automatic test_overflow();
    logic [63:0] rx;
    logic [63:0] wanted[$];
    logic [63:0] first[$];
    logic [15:0] status;
    longint ends[3];
    int received;
    watchdog_us = 3000;
    start_case("overflow", CTRL_SPI_EV_EN | CTRL_IRQ_EN);
    foreach (ends[k])
      ends[k] = phase_end(k);

    // SPI consumer alone, not read until the queue has overflowed
    run_case(ends[0], 1'b0);
    #80us;
    select_events(0, ends[0], wanted);
    reg_expect(REG_EV_COUNT, 16'd16, "SPI only, full queue");
    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060, "SPI only, full queue");
    reg_expect(REG_DROPPED, 16'(wanted.size() - 16), "SPI only");
    expect_equal("irq with events waiting", 64'(irq), 64'h1);
    irq_follows(case_chan_en | CTRL_SPI_EV_EN, 1'b0);
    clocks(20);
    expect_equal("irq with irq_en clear", 64'(irq), 64'h0);
    irq_follows(case_chan_en | CTRL_SPI_EV_EN | CTRL_IRQ_EN, 1'b1);
    first = wanted[0:15];

    // a read of EV_DATA cut short after its address still pops word 0
    spi.frame(12, {32'h0, 1'b1, REG_EV_DATA, 8'h00, 16'h0000} >> 20, rx);
    reg_expect(REG_EV_COUNT, 16'd16, "with an event partly read");
    for (int w = 1; w < 4; w++)
      reg_expect(REG_EV_DATA, first[0][16 * w +: 16], $sformatf("word %0d after a cut read of word 0", w));
    reg_expect(REG_EV_COUNT, 16'd15, "after the rest of a cut event");
    spi_drain();
    compare_in_order("SPI only after the cut read", spi_events, first[1:15]);
    reg_expect(REG_EV_COUNT, 16'd0, "SPI only, drained");
    expect_equal("irq with no event waiting", 64'(irq), 64'h0);
    reg_expect(REG_STATUS, ALL_CHANNELS, "SPI only, drained");
    reg_write(REG_DROPPED, 16'h0000);
    reg_expect(REG_DROPPED, 16'd0, "after clearing");
    expect_equal("result port events while disabled", 64'(result.events.size()), 64'h0);

    // result port alone keeps up
    consumers = CTRL_RES_EN;
    reg_write(REG_CTRL, case_chan_en | consumers);
    run_case(ends[1], 1'b0);
    #80us;
    select_events(ends[0], ends[1], wanted);
    compare_in_order("result port only", result.events, wanted);
    reg_expect(REG_DROPPED, 16'd0, "result port only");
    reg_expect(REG_EV_COUNT, 16'd0, "result port only");

    // both, with SPI not read: the result port gets the same sixteen
    result.flush();
    spi_events.delete();
    consumers = CTRL_RES_EN | CTRL_SPI_EV_EN | CTRL_IRQ_EN;
    reg_write(REG_CTRL, case_chan_en | consumers);
    run_case(ends[2], 1'b0);
    #80us;
    select_events(ends[1], ends[2], wanted);
    first = wanted[0:15];
    reg_expect(REG_EV_COUNT, 16'd16, "both consumers, full queue");
    reg_expect(REG_DROPPED, 16'(wanted.size() - 16), "both consumers");
    compare_in_order("result port with SPI full", result.events, first);
    spi_drain();
    compare_in_order("SPI with the result port", spi_events, first);
    reg_expect(REG_STATUS, ALL_CHANNELS, "both consumers, drained");
    reg_expect(REG_MISSED, 16'h0000, "overflow missed windows");
  endtask

  // the write lands within 6 clk cycles of spi_cs_n rising, while the port sends an event
  task automatic cut_result_event(logic [15:0] ctrl);
    logic [63:0] rx;
    int ticket = spi.issued;
    fork
      spi.frame(32, {32'h0, 1'b0, REG_CTRL, 8'h00, ctrl}, rx, 1'b1);
    join_none
    while (spi.served <= ticket)
      @(spi.answered);
    @(posedge res_clk iff res_valid === 1'b1);
    spi.end_frame();
  endtask

  // events from the cut one on may be lost while the port is off, the rest arrive in order
  function automatic void compare_with_gap(string consumer, logic [63:0] seen[$], logic [63:0] expected[$], int gap);
    int lost = expected.size() - seen.size();
    checks++;
    if (lost < 1 || lost > 3 || gap > seen.size()) begin
      fail($sformatf("%s: %0d events seen of %0d, cut after %0d", consumer, seen.size(), expected.size(), gap));
      return;
    end
    foreach (seen[e])
      expect_equal($sformatf("%s event %0d", consumer, e), seen[e], expected[e < gap ? e : e + lost]);
  endfunction

  task automatic test_result();
    logic [63:0] wanted[$];
    logic [63:0] tail[$];
    longint ends[3];
    int kept;
    int resumed;
    watchdog_us = 3000;
    start_case("result");
    foreach (ends[k])
      ends[k] = phase_end(k);

    run_case(ends[0]);
    drain_engine(80);
    select_events(0, ends[0], wanted);
    compare_in_order("result port", result.events, wanted);
    compare_in_order("SPI", spi_events, wanted);

    // result soft reset while an event is on the port
    source.start(source.pace);
    result.allow_cut = 1'b1;
    cut_result_event(case_chan_en | consumers | CTRL_RES_SRST);
    clocks(12);
    kept = result.events.size();
    run_case(ends[1]);
    drain_engine(40);
    expect_equal("events sent in result soft reset", 64'(result.events.size()), 64'(kept));
    reg_write(REG_CTRL, case_chan_en | consumers);

    // res_en cleared while an event is on the port, and set again at once
    source.start(source.pace);
    cut_result_event(case_chan_en | (consumers & ~CTRL_RES_EN));
    clocks(12);
    resumed = result.events.size();
    reg_write(REG_CTRL, case_chan_en | consumers);
    run_case(ends[2]);
    drain_engine(40);
    result.allow_cut = 1'b0;

    select_events(0, ends[2], wanted);
    compare_in_order("SPI across the result soft reset", spi_events, wanted);
    select_events(ends[1], ends[2], tail);
    wanted = wanted[0:kept - 1];
    foreach (tail[e])
      wanted.push_back(tail[e]);
    compare_with_gap("result port across its soft reset and res_en", result.events, wanted, resumed);
    expect_equal("events cut on the result port", 64'(result.cut_events), 64'd2);
    reg_expect(REG_MISSED, 16'h0000, "result missed windows");
  endtask

  task automatic test_resets();
    logic [15:0] data;
    logic [31:0] counter;
    watchdog_us = 6000;
    start_case("resets");
    fork
      run_case();
      begin
        source.wait_frame(case_frames / 2);
        tap_reset();
      end
    join
    finish_case("resets", 40, 1'b0);

    // rst_n in mid-traffic, then an SPI frame that starts in the next cycle
    source.start(PACE_FAST);
    #5us;
    @(posedge clk);
    rst_n = 1'b0;
    repeat (6) begin
      @(negedge clk);
      checks++;
      if (res_clk !== 1'b0 || irq !== 1'b0 || res_valid !== 1'b0)
        fail("res_clk, irq or res_valid not low while rst_n is asserted");
    end
    @(posedge clk);
    rst_n = 1'b1;

    // a frame whose spi_cs_n falls in the first cycle is received whole or ignored whole
    @(posedge clk);
    reg_write(REG_DET_T, 16'h005A);
    reg_read(REG_DET_T, data);
    checks++;
    if (data !== 16'h005A && data !== 16'd24)
      fail($sformatf("DET_T %h after a write in the first cycle after rst_n", data));

    // one from 40 ns on is received
    @(posedge clk);
    rst_n = 1'b0;
    clocks(4);
    rst_n = 1'b1;
    #40ns;
    reg_expect(REG_ID, 16'h4D43, "frame 40 ns after rst_n");
    reg_expect(REG_CTRL, 16'h0000, "CTRL after rst_n");
    reg_expect(REG_FRAME, 16'h0000, "FRAME after rst_n with every channel disabled");
    reg_expect(REG_EV_COUNT, 16'h0000, "EV_COUNT after rst_n");
    reg_expect(REG_STATUS, 16'h0000, "STATUS after rst_n");
    reg_expect(REG_DET_T, 16'd24, "DET_T after rst_n");
    read_counter(REG_BUSY_LO, counter);
    expect_equal("BUSY after rst_n", 64'(counter), 64'h0);
    source.stop();
    reg_write(REG_CTRL, 16'h0001);
    #1us;
    source.frame_index = 0;
    source.stop_at = 100;
    source.start(PACE_FAST);
    source.wait_frame(100);
    source.stop();
    source.stop_at = -1;
    clocks(40);
    reg_expect(REG_FRAME, 16'd100, "frames counted after rst_n");
  endtask

  task automatic test_timeout();
    watchdog_us = 3000;
    start_case("timeout");
    run_case();
    finish_case("timeout", 80);
  endtask

  task automatic test_deferred();
    watchdog_us = 2000;
    start_case("deferred");
    run_case();
    finish_case("deferred", 40);
  endtask

  // wake: channel 1 enabled from idle with an access in the first frame the bus allows after the
  // write, then disabled while its first SF12 window runs
  task automatic test_wake();
    logic [63:0] rx;
    logic [15:0] status, done_before, cycles;
    logic [31:0] busy, busy_later;
    longint idle_frame, ready_frame, stop_frame, elapsed, expected;
    realtime disabled, last_frame_time, ready_time;
    int ticket;
    bit read_done;
    watchdog_us = 1500;
    start_case("wake");
    idle_frame = phase_end(0);
    ready_frame = phase_end(1);
    stop_frame = phase_end(2);

    // the source pauses until the scheduler's frame period counter has filled, so that the cycle
    // after the disable is clocked only by the terms of the disable itself. It then streams on under
    // frame numbers that hold no packet and reach no case action.
    fork
      begin
        source.wait_frame(idle_frame);
        last_frame_time = $realtime;
      end
    join_none
    run_case(idle_frame);
    wait_cycles_after(last_frame_time, GATE_CLOSE_CYCLES);
    reg_write(REG_CTRL, consumers);
    disabled = $realtime;
    wait_cycles_after(disabled, DISABLE_CLOSE_CYCLES);
    core_gate_closed = 1'b1;
    #1us;
    source.frame_index = -1_000_000;
    source.start(PACE_IDLE);
    reg_expect(REG_FRAME, 16'(idle_frame), "at idle");
    reg_expect(REG_STATUS, 16'h0000, "at idle");

    // the enabling write ends as a frame starts on the port, and the read follows 100 ns later
    ticket = spi.issued;
    fork
      spi.frame(32, {32'h0, 1'b0, REG_CTRL, 8'h00, case_chan_en | consumers}, rx, 1'b1);
    join_none
    while (spi.served <= ticket)
      @(spi.answered);
    @(posedge smp_clk iff (smp_valid === 1'b1 && smp_first === 1'b1));
    read_done = 1'b0;
    fork
      begin
        spi.read(REG_STATUS, status);
        read_done = 1'b1;
      end
    join_none
    core_gate_closed = 1'b0;
    spi.end_frame();

    // that frame is dropped, and the next one, the first after the sample handshake, takes the
    // frame count of the idle
    source.frame_index = idle_frame;
    wait (read_done);
    expect_equal("STATUS read in the first frame after the enable from idle", 64'(status), 64'(case_chan_en));

    // the SF7 windows end from F0 + 4,096 on, and the SF12 window is in the engine at the stop
    fork
      begin
        source.wait_frame(ready_frame);
        ready_time = $realtime;
      end
    join_none
    run_case(stop_frame);
    reg_read(REG_DONE, done_before);
    expect_equal("windows done before the disable", 64'(done_before), 64'(case_windows));

    // the last channel disabled while the SF12 window runs, and the source streams on
    ticket = spi.issued;
    fork
      spi.frame(32, {32'h0, 1'b0, REG_CTRL, 8'h00, consumers}, rx, 1'b1);
    join_none
    while (spi.served <= ticket)
      @(spi.answered);
    disabled = $realtime;
    spi.end_frame();
    #1us;
    source.frame_index = -1_000_000;
    source.start(PACE_IDLE);
    reg_expect(REG_STATUS, 16'h0000, "after the last disable");
    reg_expect(REG_MISSED, 16'h0000, "wake missed windows");

    // the window runs to its end and counts in DONE, its result is ignored, and the gate closes
    wait_cycles_after(ready_time, SF12_CLOSE_CYCLES);
    core_gate_closed = 1'b1;
    spi_drain();
    reg_expect(REG_DONE, done_before + 16'd1, "after the SF12 window of a disabled channel");
    reg_read(REG_SF12_CYC, cycles);
    checks++;
    if (cycles < 16'd28672 || cycles > 16'd28992)
      fail($sformatf("SF12_CYC %0d after the SF12 window of a disabled channel", cycles));

    // the disabling write cleared BUSY, which then counts the rest of the window, that is its length
    // less the cycles from its last word at the port to the write, plus the cycles before it started
    read_counter(REG_BUSY_LO, busy);
    elapsed = longint'((disabled - ready_time) / clk_period);
    expected = longint'(cycles) - elapsed;
    $display("wake: BUSY %0d after the disable, SF12_CYC %0d, %0d cycles from the ready frame to the write", busy,
             cycles, elapsed);
    checks++;
    if (longint'(busy) < expected - 8 || longint'(busy) > expected + 100)
      fail($sformatf("BUSY %0d after the disable, expected %0d and the window's start latency", busy, expected));
    reg_expect(REG_FRAME, 16'(stop_frame), "frames at idle after the last disable");
    read_counter(REG_BUSY_LO, busy_later);
    expect_equal("BUSY read again at idle", 64'(busy_later), 64'(busy));
    compare_events("wake SPI", spi_events, expected_events);
    compare_events("wake result port", result.events, expected_events);
    compare_consumers();
  endtask

  task automatic test_mbist();
    watchdog_us = 6000;
    start_case("mbist");
    run_case();
    finish_case("mbist", 40, 1'b0);
    tap_reset();
  endtask

  string test = "regs";

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s, %0d channels, clk period %0t", test, CHANNELS, clk_period);
    #1ns;
    jtag.pulse_trst();
  end

  initial begin
    #1ns;
    if (test == "regs") begin
      test_regs();
      finish_run();
    end
    if (test == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    #1ns;
    if (test == "workload") begin
      test_workload();
      finish_run();
    end
    if (test == "detect_low") begin
      watchdog_us = 5000;
      test_detect("detect_low");
      finish_run();
    end
    if (test == "detect_high") begin
      watchdog_us = 9000;
      test_detect("detect_high");
      finish_run();
    end
  end

  initial begin
    #1ns;
    if (test == "overflow") begin
      test_overflow();
      finish_run();
    end
    if (test == "result") begin
      test_result();
      finish_run();
    end
  end

  initial begin
    #1ns;
    if (test == "resets") begin
      test_resets();
      finish_run();
    end
    if (test == "mbist") begin
      test_mbist();
      finish_run();
    end
    if (test == "timeout") begin
      test_timeout();
      finish_run();
    end
    if (test == "deferred") begin
      test_deferred();
      finish_run();
    end
    if (test == "wake") begin
      test_wake();
      finish_run();
    end
  end

  initial begin
    #2ns;
    if (!(test inside {"regs", "idle", "workload", "detect_low", "detect_high", "overflow", "result", "resets",
                       "mbist", "timeout", "deferred", "wake"})) begin
      fail({"unknown test ", test});
      finish_run();
    end
  end

endmodule
