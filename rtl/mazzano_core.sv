module mazzano_core
  import mazzano_pkg::*;
(
  input  logic        clk_pad,
  input  logic        rst_n_pad,
  input  logic        smp_clk_pad,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  output logic        res_clk,
  output logic        res_valid,
  output logic [15:0] res_data,
  input  logic        spi_sclk_pad,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // clocks and resets
  logic clk;
  logic core_clk;
  logic core_clk_en;
  logic clk_res;
  logic smp_clk;
  logic spi_sclk;
  logic rst_n;
  logic rst_res_n;
  logic rst_smp_n;
  logic rst_spi_n;
  logic smp_clk_en;
  logic smp_clk_en_q;

  // register file outputs
  logic [CHANNELS-1:0] chan_en;
  logic        ctrl_core_srst;
  logic        smp_srst;
  logic        res_srst;
  logic        ctrl_res_en;
  logic        spi_ev_en;
  logic        irq_en;
  logic [5:0]  sf_en;
  logic [2:0]  cfg_l;
  logic [3:0]  cfg_r;
  logic [7:0]  cfg_t;
  logic [4:0]  cfg_td;
  logic [7:0]  cfg_timeout;

  // register bus
  logic        reg_wr;
  logic        reg_rd;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  // sample words
  logic        smp_busy;
  logic        word_valid;
  logic [2:0]  word_chan;
  logic [15:0] word_data;
  logic [15:0] frame_count;
  logic        frame_tick;
  logic        restart_all;

  // channels
  logic [CHANNELS*6-1:0]  win_ready;
  logic [CHANNELS*16-1:0] win_end_frame;
  logic [CHANNELS*6-1:0]  det_down;
  logic [CHANNELS*6-1:0]  acc_valid;
  logic [CHANNELS*64-1:0] ring_q;
  logic [CHANNELS*64-1:0] acc_q;
  logic [CHANNELS-1:0]    chan_ev_valid;
  logic [CHANNELS*64-1:0] chan_ev_data;
  logic [CHANNELS-1:0]    chan_active;

  // scheduler to engine
  logic        eng_start;
  logic [2:0]  eng_chan;
  logic [2:0]  eng_sf;
  logic [9:0]  eng_ring_word;
  logic        eng_odd;
  logic        eng_conj;
  logic        eng_accumulate;
  logic        eng_acc_valid;
  logic [15:0] eng_start_frame;
  logic        eng_busy;
  logic        missed_pulse;
  logic        done_pulse;
  logic        sched_active;

  // engine to channels
  logic [CHANNELS-1:0] ring_rd;
  logic [9:0]          ring_addr;
  logic [CHANNELS-1:0] acc_req;
  logic                acc_we;
  logic [9:0]          acc_addr;
  logic [63:0]         acc_wdata;
  logic [CHANNELS-1:0] det_valid;
  logic [2:0]          det_sf;
  logic [11:0]         det_bin;
  logic [7:0]          det_level;
  logic [7:0]          det_mean;
  logic                det_odd;
  logic                det_conj;
  logic [15:0]         det_start_frame;
  logic [15:0]         sf12_cycles;
  logic                eng_active;

  // event queue
  logic        ev_valid;
  logic [63:0] ev_data;
  logic        spi_pop;
  logic [15:0] spi_word;
  logic [4:0]  spi_count;
  logic        res_take;
  logic        res_avail;
  logic [63:0] res_event;
  logic        queue_full;
  logic        dropped_pulse;
  logic        res_en;

  // test
  logic        mbist_start;
  logic        mbist_abort;
  logic [15:0] mbist_status;
  logic        mbist_hold;
  logic        mbist_hold_q;
  logic        mbist_end;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [4*32-1:0] bank_q;

  logic core_srst;
  logic chan_any_q;
  logic smp_wake;

  clk_rst u_clk_rst (
    .clk_pad     (clk_pad),
    .rst_n_pad   (rst_n_pad),
    .smp_clk_pad (smp_clk_pad),
    .spi_sclk_pad(spi_sclk_pad),
    .test_mode   (test_mode),
    .smp_clk_en  (smp_clk_en_q),
    .core_clk_en (core_clk_en),
    .clk         (clk),
    .core_clk    (core_clk),
    .clk_res     (clk_res),
    .smp_clk     (smp_clk),
    .spi_sclk    (spi_sclk),
    .rst_n       (rst_n),
    .rst_res_n   (rst_res_n),
    .rst_smp_n   (rst_smp_n),
    .rst_spi_n   (rst_spi_n)
  );

  // core clock while a channel is enabled or a unit behind the gate has work left
  assign core_clk_en = (|chan_en) | (|chan_active) | sched_active | eng_active;

  assign smp_clk_en = (|chan_en) | smp_busy;

  // registered, because its synchroniser into the sample clock must see a single flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_clk_en_q <= 1'b0;
    end else begin
      smp_clk_en_q <= smp_clk_en;
    end
  end

  assign core_srst = ctrl_core_srst | mbist_hold;

  // mbist end restarts the channels as after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_hold_q <= 1'b0;
    end else begin
      mbist_hold_q <= mbist_hold;
    end
  end

  assign mbist_end = mbist_hold_q & ~mbist_hold;

  assign res_en = ctrl_res_en & ~res_srst;

  // the sample clock stops when the last channel is disabled, possibly inside a frame,
  // so enabling the first channel again resets the sample side and numbering restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_any_q <= 1'b0;
    end else begin
      chan_any_q <= |chan_en;
    end
  end

  assign smp_wake = (|chan_en) & ~chan_any_q;

  // sample port
  smp_rx #(.CHANNELS(CHANNELS)) u_smp_rx (
    .smp_clk    (smp_clk),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .smp_srst   (smp_srst | smp_wake),
    .smp_busy   (smp_busy),
    .word_valid (word_valid),
    .word_chan  (word_chan),
    .word_data  (word_data),
    .frame_count(frame_count),
    .frame_tick (frame_tick),
    .restart_all(restart_all)
  );

  // channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    chan #(.CH(c)) u_chan (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .core_srst      (core_srst),
      .chan_en        (chan_en[c]),
      .sf_en          (sf_en),
      .restart_all    (restart_all | mbist_end),
      .word_valid     (word_valid & (word_chan == 3'(c))),
      .word_data      (word_data),
      .frame_count    (frame_count),
      .win_ready      (win_ready[c*6 +: 6]),
      .win_end_frame  (win_end_frame[c*16 +: 16]),
      .det_down       (det_down[c*6 +: 6]),
      .acc_valid      (acc_valid[c*6 +: 6]),
      .ring_rd        (ring_rd[c]),
      .ring_addr      (ring_addr),
      .ring_q         (ring_q[c*64 +: 64]),
      .acc_req        (acc_req[c]),
      .acc_we         (acc_we),
      .acc_addr       (acc_addr),
      .acc_wdata      (acc_wdata),
      .acc_q          (acc_q[c*64 +: 64]),
      .det_valid      (det_valid[c]),
      .det_sf         (det_sf),
      .det_bin        (det_bin),
      .det_level      (det_level),
      .det_mean       (det_mean),
      .det_odd        (det_odd),
      .det_conj       (det_conj),
      .det_start_frame(det_start_frame),
      .cfg_r          (cfg_r),
      .cfg_t          (cfg_t),
      .cfg_td         (cfg_td),
      .cfg_timeout    (cfg_timeout),
      .ev_valid       (chan_ev_valid[c]),
      .ev_data        (chan_ev_data[c*64 +: 64]),
      .active         (chan_active[c]),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_din       (bist_din),
      .bist_bm        (bist_bm)
    );
  end

  // one detector reports per window, so the channels' events never meet
  always_comb begin
    ev_valid = 1'b0;
    ev_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      ev_valid = ev_valid | chan_ev_valid[c];
      ev_data = ev_data | (chan_ev_data[c*64 +: 64] & {64{chan_ev_valid[c]}});
    end
  end

  // scheduler
  sched #(.CHANNELS(CHANNELS)) u_sched (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_srst      (core_srst),
    .restart        (restart_all),
    .frame_count    (frame_count),
    .frame_tick     (frame_tick),
    .chan_en        (chan_en),
    .sf12_en        (sf_en[5]),
    .win_ready      (win_ready),
    .win_end_frame  (win_end_frame),
    .det_down       (det_down),
    .acc_valid      (acc_valid),
    .eng_start      (eng_start),
    .eng_chan       (eng_chan),
    .eng_sf         (eng_sf),
    .eng_ring_word  (eng_ring_word),
    .eng_odd        (eng_odd),
    .eng_conj       (eng_conj),
    .eng_accumulate (eng_accumulate),
    .eng_acc_valid  (eng_acc_valid),
    .eng_start_frame(eng_start_frame),
    .eng_busy       (eng_busy),
    .missed_pulse   (missed_pulse),
    .done_pulse     (done_pulse),
    .active         (sched_active)
  );

  // engine
  eng_top #(.CHANNELS(CHANNELS)) u_eng (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .core_srst       (core_srst),
    .start           (eng_start),
    .start_chan      (eng_chan),
    .start_sf        (eng_sf),
    .start_ring_word (eng_ring_word),
    .start_odd       (eng_odd),
    .start_conj      (eng_conj),
    .start_accumulate(eng_accumulate),
    .start_acc_valid (eng_acc_valid),
    .start_frame     (eng_start_frame),
    .cfg_l           (cfg_l),
    .busy            (eng_busy),
    .ring_rd         (ring_rd),
    .ring_addr       (ring_addr),
    .ring_q          (ring_q),
    .acc_req         (acc_req),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_q           (acc_q),
    .det_valid       (det_valid),
    .det_sf          (det_sf),
    .det_bin         (det_bin),
    .det_level       (det_level),
    .det_mean        (det_mean),
    .det_odd         (det_odd),
    .det_conj        (det_conj),
    .det_start_frame (det_start_frame),
    .sf12_cycles     (sf12_cycles),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_bm         (bist_bm),
    .bank_q          (bank_q),
    .active          (eng_active)
  );

  // event queue and result port
  evq u_evq (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .spi_en       (spi_ev_en),
    .res_en       (res_en),
    .spi_pop      (spi_pop),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .res_take     (res_take),
    .res_avail    (res_avail),
    .res_event    (res_event),
    .full         (queue_full),
    .dropped_pulse(dropped_pulse)
  );

  res_tx u_res_tx (
    .clk      (clk),
    .clk_res  (clk_res),
    .rst_res_n(rst_res_n),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .res_en   (res_en),
    .res_avail(res_avail),
    .res_event(res_event),
    .res_take (res_take),
    .res_valid(res_valid),
    .res_data (res_data)
  );

  assign res_clk = clk_res;

  // host interface
  spi_slave u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_spi_n(rst_spi_n),
    .test_mode(test_mode),
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_wr   (reg_wr),
    .reg_rd   (reg_rd),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .chan_en      (chan_en),
    .core_srst    (ctrl_core_srst),
    .smp_srst     (smp_srst),
    .res_srst     (res_srst),
    .res_en       (ctrl_res_en),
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
    .mbist_active (mbist_hold),
    .irq          (irq)
  );

  // test access
  tap u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_abort (mbist_abort),
    .mbist_status(mbist_status)
  );

  mbist #(.CHANNELS(CHANNELS)) u_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .trst_n   (trst_n),
    .start_tck(mbist_start),
    .abort_tck(mbist_abort),
    .status   (mbist_status),
    .hold     (mbist_hold),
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

endmodule
