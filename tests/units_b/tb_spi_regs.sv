module tb_spi_regs;

  logic        clk_pad = 1'b0;
  logic        rst_n_pad;
  logic        sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        clk;
  logic        spi_sclk;
  logic        rst_n;
  logic        rst_spi_n;

  logic        reg_wr;
  logic        reg_rd;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [3:0]  chan_en;
  logic        core_srst;
  logic        smp_srst;
  logic        res_srst;
  logic        res_en;
  logic        spi_ev_en;
  logic        irq_en;
  logic [5:0]  sf_en;
  logic [2:0]  cfg_l;
  logic [3:0]  cfg_r;
  logic [7:0]  cfg_t;
  logic [4:0]  cfg_td;
  logic [7:0]  cfg_timeout;
  logic        spi_pop;
  logic [15:0] spi_word;
  logic [4:0]  spi_count;
  logic        queue_full;
  logic        dropped_pulse;
  logic        missed_pulse = 1'b0;
  logic        done_pulse = 1'b0;
  logic        eng_busy = 1'b0;
  logic [15:0] sf12_cycles = 16'h1234;
  logic [15:0] frame_count = 16'hBEEF;
  logic        mbist_active = 1'b0;
  logic        irq;

  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        res_avail;
  logic [63:0] res_event;

  logic [63:0] events [$];
  int          errors = 0;
  logic [15:0] value;
  logic [15:0] low;
  logic [15:0] high;

  clk_rst u_clk_rst (
    .clk_pad     (clk_pad),
    .rst_n_pad   (rst_n_pad),
    .smp_clk_pad (1'b0),
    .spi_sclk_pad(sclk),
    .test_mode   (1'b0),
    .smp_clk_en  (1'b0),
    .clk         (clk),
    .clk_res     (),
    .smp_clk     (),
    .spi_sclk    (spi_sclk),
    .rst_n       (rst_n),
    .rst_res_n   (),
    .rst_smp_n   (),
    .rst_spi_n   (rst_spi_n)
  );

  spi_slave u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_spi_n(rst_spi_n),
    .test_mode(1'b0),
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_wr   (reg_wr),
    .reg_rd   (reg_rd),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  regs #(.CHANNELS(4)) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .chan_en      (chan_en),
    .core_srst    (core_srst),
    .smp_srst     (smp_srst),
    .res_srst     (res_srst),
    .res_en       (res_en),
    .spi_ev_en    (spi_ev_en),
    .irq_en       (irq_en),
    .sf_en        (sf_en),
    .cfg_l        (cfg_l),
    .cfg_r        (cfg_r),
    .cfg_t        (cfg_t),
    .cfg_td       (cfg_td),
    .cfg_timeout  (cfg_timeout),
    .spi_pop      (spi_pop),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .queue_full   (queue_full),
    .dropped_pulse(dropped_pulse),
    .missed_pulse (missed_pulse),
    .done_pulse   (done_pulse),
    .eng_busy     (eng_busy),
    .sf12_cycles  (sf12_cycles),
    .frame_count  (frame_count),
    .mbist_active (mbist_active),
    .irq          (irq)
  );

  evq u_evq (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .spi_en       (spi_ev_en),
    .res_en       (1'b0),
    .spi_pop      (spi_pop),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .res_take     (1'b0),
    .res_avail    (res_avail),
    .res_event    (res_event),
    .full         (queue_full),
    .dropped_pulse(dropped_pulse)
  );

  always #5 clk_pad = ~clk_pad;

  // spi host, mode 0 at 10 MHz, not aligned to clk
  task automatic spi_frame(input logic [31:0] frame, input int bits, output logic [15:0] data);
    data = '0;
    #3.3;
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[31 - index];
      #50;
      sclk = 1'b1;
      if (index >= 16 && index < 32) begin
        data[31 - index] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        $error("miso %b at bit %0d", spi_miso, index + 1);
        errors++;
      end
      #50;
      sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame({1'b0, addr, 8'h00, data}, 32, unused);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
    spi_frame({1'b1, addr, 8'h00, 16'h0000}, 32, data);
  endtask

  task automatic check_read(input logic [6:0] addr, input logic [15:0] expected, input string name);
    logic [15:0] data;
    spi_read(addr, data);
    if (data !== expected) begin
      $error("%s (0x%02h) read %h, expected %h", name, addr, data, expected);
      errors++;
    end
  endtask

  task automatic push_event(input logic [63:0] data);
    @(negedge clk);
    ev_valid = 1'b1;
    ev_data  = data;
    if (spi_ev_en && !queue_full) begin
      events.push_back(data);
    end
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  // a hardware pulse in the very cycle that a write clears the counter
  task automatic write_against_pulse(input logic [6:0] addr);
    fork
      spi_write(addr, 16'h0000);
      begin
        @(posedge reg_wr);
        @(negedge clk);
        missed_pulse = 1'b1;
        done_pulse = 1'b1;
        @(negedge clk);
        missed_pulse = 1'b0;
        done_pulse = 1'b0;
      end
    join
  endtask

  initial begin
    #1;
    rst_n_pad = 1'b0;
    #100;
    rst_n_pad = 1'b1;
    #96.7;

    // the first frame after reset is received
    spi_write(7'h01, 16'h7000);
    check_read(7'h01, 16'h7000, "CTRL written by the first frame");
    spi_write(7'h01, 16'h0000);

    // identity and reset values
    check_read(7'h00, 16'h4D43, "ID");
    check_read(7'h02, 16'h003F, "SF_EN");
    check_read(7'h03, 16'h0003, "DET_L");
    check_read(7'h04, 16'h0004, "DET_R");
    check_read(7'h05, 16'h0018, "DET_T");
    check_read(7'h06, 16'h000A, "DET_TD");
    check_read(7'h07, 16'h0028, "DET_TIMEOUT");
    check_read(7'h08, 16'h0000, "STATUS");
    check_read(7'h0C, 16'hBEEF, "FRAME");
    check_read(7'h0F, 16'h1234, "SF12_CYC");
    check_read(7'h15, 16'h0000, "unused address");

    // read and write back, fields only
    spi_write(7'h01, 16'hFFFF);
    check_read(7'h01, 16'h770F, "CTRL");
    if (chan_en !== 4'hF || !core_srst || !smp_srst || !res_srst || !res_en || !spi_ev_en || !irq_en) begin
      $error("CTRL outputs wrong");
      errors++;
    end
    check_read(7'h08, 16'h0000, "STATUS in core soft reset");
    spi_write(7'h01, 16'h0005);
    check_read(7'h08, 16'h0005, "STATUS running");
    spi_write(7'h02, 16'hFF2A);
    check_read(7'h02, 16'h002A, "SF_EN");
    spi_write(7'h03, 16'hFFF5);
    check_read(7'h03, 16'h0005, "DET_L");
    spi_write(7'h04, 16'hFF09);
    check_read(7'h04, 16'h0009, "DET_R");
    spi_write(7'h05, 16'hFFA5);
    check_read(7'h05, 16'h00A5, "DET_T");
    spi_write(7'h06, 16'hFFF3);
    check_read(7'h06, 16'h0013, "DET_TD");
    spi_write(7'h07, 16'hFF77);
    check_read(7'h07, 16'h0077, "DET_TIMEOUT");
    if (sf_en !== 6'h2A || cfg_l !== 3'd5 || cfg_r !== 4'd9 || cfg_t !== 8'hA5 || cfg_td !== 5'h13 || cfg_timeout !== 8'h77) begin
      $error("configuration outputs wrong");
      errors++;
    end
    spi_write(7'h00, 16'h1111);
    check_read(7'h00, 16'h4D43, "ID after a write");

    // frames of the wrong length are thrown away
    begin
      logic [15:0] unused;
      spi_frame({1'b0, 7'h05, 8'h00, 16'h0011}, 31, unused);
      check_read(7'h05, 16'h00A5, "DET_T after a 31-bit frame");
      spi_frame({1'b0, 7'h05, 8'h00, 16'h0022}, 33, unused);
      check_read(7'h05, 16'h00A5, "DET_T after a 33-bit frame");
      spi_frame({1'b0, 7'h05, 8'h00, 16'h0033}, 9, unused);
      check_read(7'h05, 16'h00A5, "DET_T after a 9-bit frame");
      spi_write(7'h05, 16'h0042);
      check_read(7'h05, 16'h0042, "DET_T");
    end

    // events for the host
    spi_write(7'h01, 16'h6000);
    check_read(7'h09, 16'h0000, "EV_COUNT empty");
    check_read(7'h0A, 16'h0000, "EV_DATA empty");
    for (int index = 0; index < 3; index++) begin
      push_event({$urandom(), $urandom()});
    end
    @(negedge clk);
    @(negedge clk);
    if (irq !== 1'b1) begin
      $error("irq low with events waiting");
      errors++;
    end
    check_read(7'h09, 16'h0003, "EV_COUNT");
    check_read(7'h08, 16'h0020, "STATUS events");
    while (events.size() != 0) begin
      for (int word = 0; word < 4; word++) begin
        check_read(7'h0A, events[0][word*16 +: 16], "EV_DATA");
      end
      void'(events.pop_front());
    end
    check_read(7'h09, 16'h0000, "EV_COUNT drained");
    if (irq !== 1'b0) begin
      $error("irq high with no events");
      errors++;
    end

    // overflow
    for (int index = 0; index < 18; index++) begin
      push_event({$urandom(), $urandom()});
    end
    check_read(7'h09, 16'h0010, "EV_COUNT full");
    check_read(7'h08, 16'h0060, "STATUS full");
    check_read(7'h0B, 16'h0002, "DROPPED");
    spi_write(7'h0B, 16'h1234);
    check_read(7'h0B, 16'h0000, "DROPPED cleared");
    check_read(7'h0A, events[0][15:0], "EV_DATA after overflow");
    spi_write(7'h01, 16'h0000);
    check_read(7'h09, 16'h0000, "EV_COUNT with SPI events off");
    events.delete();

    // event counters
    repeat (5) begin
      @(negedge clk);
      missed_pulse = 1'b1;
      @(negedge clk);
      missed_pulse = 1'b0;
      done_pulse = 1'b1;
      @(negedge clk);
      done_pulse = 1'b0;
    end
    check_read(7'h0D, 16'h0005, "MISSED");
    check_read(7'h0E, 16'h0005, "DONE");
    write_against_pulse(7'h0D);
    check_read(7'h0D, 16'h0000, "MISSED cleared against a pulse");
    check_read(7'h0E, 16'h0006, "DONE");
    write_against_pulse(7'h0E);
    check_read(7'h0E, 16'h0000, "DONE cleared against a pulse");
    check_read(7'h0D, 16'h0001, "MISSED");
    @(negedge clk);
    done_pulse = 1'b1;
    repeat (70000) @(negedge clk);
    done_pulse = 1'b0;
    check_read(7'h0E, 16'hFFFF, "DONE saturated");

    // busy and time counters with their snapshots
    spi_write(7'h14, 16'h0000);
    @(negedge clk);
    eng_busy = 1'b1;
    repeat (1000) @(negedge clk);
    eng_busy = 1'b0;
    check_read(7'h10, 16'd1000, "BUSY_LO");
    check_read(7'h11, 16'h0000, "BUSY_HI");
    spi_read(7'h12, low);
    spi_read(7'h13, high);
    if (high !== 16'd0 || low < 16'd1300 || low > 16'd2500) begin
      $error("TIME %h_%h", high, low);
      errors++;
    end
    eng_busy = 1'b1;
    repeat (70000) @(negedge clk);
    eng_busy = 1'b0;
    spi_read(7'h10, low);
    spi_read(7'h11, high);
    if ({high, low} !== 32'd71000) begin
      $error("BUSY %h_%h, expected %0d", high, low, 71000);
      errors++;
    end
    spi_write(7'h14, 16'h0000);
    check_read(7'h10, 16'h0000, "BUSY_LO after CNT_CLR");
    spi_read(7'h12, low);
    if (low > 16'd700) begin
      $error("TIME_LO %0d after CNT_CLR", low);
      errors++;
    end

    // the frame logic is reset by spi_cs_n in mid-frame
    begin
      logic [15:0] unused;
      spi_frame({1'b0, 7'h07, 8'h00, 16'h0055}, 20, unused);
      spi_write(7'h07, 16'h0066);
      check_read(7'h07, 16'h0066, "DET_TIMEOUT after a cut frame");
    end

    // pad reset in mid-frame: the cut frame writes nothing
    fork
      begin
        logic [15:0] unused;
        spi_frame({1'b0, 7'h07, 8'h00, 16'h0011}, 32, unused);
      end
      begin
        #1500;
        rst_n_pad = 1'b0;
        #50;
        rst_n_pad = 1'b1;
      end
    join
    check_read(7'h07, 16'h0028, "DET_TIMEOUT after a reset in mid-frame");
    spi_write(7'h07, 16'h0013);
    check_read(7'h07, 16'h0013, "DET_TIMEOUT");

    // after rst_n, spi_cs_n held high for 40 ns: the frame is received at
    // every phase of clk, and a frame that starts within 10 ns writes nothing
    for (int phase = 0; phase < 4; phase++) begin
      logic [15:0] unused;
      #(3.7 + 2.5 * phase);
      rst_n_pad = 1'b0;
      #50;
      rst_n_pad = 1'b1;
      #(40 - 3.3);
      check_read(7'h00, 16'h4D43, $sformatf("ID in the first frame 40 ns after rst_n, phase %0d", phase));

      rst_n_pad = 1'b0;
      #50;
      rst_n_pad = 1'b1;
      #(2.5 * phase);
      spi_frame({1'b0, 7'h07, 8'h00, 16'h0011}, 32, unused);
      check_read(7'h07, 16'h0028, $sformatf("DET_TIMEOUT after a frame %0.1f ns after rst_n", 3.3 + 2.5 * phase));
    end

    if (errors != 0) begin
      $error("spi and register test failed with %0d errors", errors);
    end else begin
      $display("PASS tb_spi_regs");
    end
    $finish;
  end

endmodule
