module chan #(parameter int CH = 0) (
  input  logic        clk, rst_n, test_mode,
  input  logic        core_srst,
  input  logic        chan_en,
  input  logic [5:0]  sf_en,
  input  logic        restart_all,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic [15:0] frame_count,
  output logic [5:0]  win_ready,
  output logic [15:0] win_end_frame,
  output logic [5:0]  det_down,
  output logic [5:0]  acc_valid,
  input  logic        ring_rd,
  input  logic [9:0]  ring_addr,
  output logic [63:0] ring_q,
  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  input  logic [63:0] acc_wdata,
  output logic [63:0] acc_q,
  input  logic        det_valid,
  input  logic [2:0]  det_sf,
  input  logic [11:0] det_bin,
  input  logic [7:0]  det_level,
  input  logic [7:0]  det_mean,
  input  logic        det_odd,
  input  logic        det_conj,
  input  logic [15:0] det_start_frame,
  input  logic [3:0]  cfg_r,
  input  logic [7:0]  cfg_t,
  input  logic [4:0]  cfg_td,
  input  logic [7:0]  cfg_timeout,
  output logic        ev_valid,
  output logic [63:0] ev_data,
  output logic        active,
  input  logic        bist_en, bist_men, bist_wen, bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  localparam logic [15:0] GRID = 16'(256 * CH);

  // enable edge, restart and soft reset
  logic chan_en_q;
  logic enable_rise;
  logic wake;
  logic writer_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_en_q <= 1'b0;
    end else begin
      chan_en_q <= chan_en;
    end
  end

  assign enable_rise  = chan_en & ~chan_en_q;
  assign wake         = core_srst | restart_all | (chan_en ^ chan_en_q);
  assign writer_clear = core_srst | restart_all | ~chan_en;

  // ring side clock
  logic ring_active;
  logic ring_active_q;
  logic ring_clk;
  logic wr_pending;
  logic frame_done;

  assign ring_active = (word_valid & chan_en) | frame_done | wr_pending | ring_rd | bist_en | wake;

  // the extra cycle lets the pin register take DOUT after a read and lets
  // the ready pulse fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_active_q <= 1'b0;
    end else begin
      ring_active_q <= ring_active;
    end
  end
  logic reset_open;

  // gates stay open while reset is applied, so that registers behind them take
  // their reset values also where a simulator sees no edge on the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end


  clk_gate u_ring_gate (
    .clk        (clk),
    .enable     (ring_active | ring_active_q | reset_open),
    .test_enable(test_mode),
    .gclk       (ring_clk)
  );

  // write buffer, one lane a sample
  logic       armed;
  logic       accept;
  logic       held;
  logic [1:0] lane;
  logic [4:0] load;

  assign lane       = frame_count[1:0];
  assign accept     = word_valid & ~writer_clear & (armed | lane == 2'd0);
  assign frame_done = held & (lane != 2'd3);

  // lane 0 has one register for even and one for odd words, because the first
  // sample of the next word can arrive before the finished word is written
  assign load[0] = accept & (lane == 2'd0) & ~frame_count[2];
  assign load[1] = accept & (lane == 2'd1);
  assign load[2] = accept & (lane == 2'd2);
  assign load[3] = accept & (lane == 2'd3);
  assign load[4] = accept & (lane == 2'd0) & frame_count[2];

  logic [15:0] sample [5];

  for (genvar k = 0; k < 5; k++) begin : g_lane
    logic        lane_clk;
    logic [15:0] value;

    clk_gate u_gate (
      .clk        (ring_clk),
      .enable     (load[k] | reset_open),
      .test_enable(test_mode),
      .gclk       (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= word_data;
      end
    end

    assign sample[k] = value;
  end

  // window ends at this frame count
  logic [5:0] grid_match;

  for (genvar s = 0; s < 6; s++) begin : g_grid
    localparam int HALF_BITS = s + 6;

    assign grid_match[s] = frame_count[HALF_BITS-1:0] == GRID[HALF_BITS-1:0];
  end

  // ring writer
  logic [9:0]  fill;
  logic        filled;
  logic        fill_done;
  logic        opened;
  logic [9:0]  wr_addr;
  logic [5:0]  wr_mask;
  logic        do_write;
  logic [63:0] buffer;

  assign fill_done = filled | (fill == 10'd1023);
  assign do_write  = wr_pending & ~ring_rd & ~bist_en & ~writer_clear;
  assign buffer    = {sample[3], sample[2], sample[1], wr_addr[0] ? sample[4] : sample[0]};

  // the word is written only after the frame count leaves 4w+3, because a cut
  // frame repeats its count and replaces the lane 3 sample
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      held          <= 1'b0;
      fill          <= '0;
      filled        <= 1'b0;
      opened        <= 1'b0;
      wr_pending    <= 1'b0;
      wr_addr       <= '0;
      wr_mask       <= '0;
      win_end_frame <= '0;
      win_ready     <= '0;
    end else if (writer_clear) begin
      armed      <= 1'b0;
      held       <= 1'b0;
      fill       <= '0;
      filled     <= 1'b0;
      opened     <= 1'b0;
      wr_pending <= 1'b0;
      win_ready  <= '0;
    end else begin
      win_ready <= '0;
      if (accept) begin
        armed <= 1'b1;
      end
      if (accept && lane == 2'd3) begin
        held    <= 1'b1;
        wr_addr <= frame_count[11:2];
      end
      if (frame_done) begin
        held          <= 1'b0;
        wr_pending    <= 1'b1;
        wr_mask       <= grid_match & sf_en & {6{fill_done}};
        win_end_frame <= frame_count;
        filled        <= fill_done;
        if (!filled) begin
          fill <= fill + 10'd1;
        end
      end else if (do_write) begin
        wr_pending <= 1'b0;
        win_ready  <= wr_mask;
        if (wr_mask != '0) begin
          opened <= 1'b1;
        end
      end
    end
  end

  // ring sram and its pin register
  logic [63:0] ring_dout;

  sram_ring u_ring (
    .clk      (ring_clk),
    .men      (ring_rd | do_write),
    .wen      (do_write),
    .ren      (ring_rd),
    .addr     (ring_rd ? ring_addr : wr_addr),
    .din      (buffer),
    .dout     (ring_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else begin
      ring_q <= ring_dout;
    end
  end

  // accumulator side clock
  logic acc_active;
  logic acc_active_q;
  logic acc_clk;
  logic det_busy;

  assign acc_active = acc_req | bist_en | det_busy | wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_active_q <= 1'b0;
    end else begin
      acc_active_q <= acc_active;
    end
  end

  clk_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_active | acc_active_q | reset_open),
    .test_enable(test_mode),
    .gclk       (acc_clk)
  );

  // either side clocked, for the core gate
  assign active = ring_active | ring_active_q | acc_active | acc_active_q;

  // accumulator sram and its pin register
  logic [63:0] acc_dout;

  sram_ring u_acc (
    .clk      (acc_clk),
    .men      (acc_req),
    .wen      (acc_we),
    .ren      (~acc_we),
    .addr     (acc_addr),
    .din      (acc_wdata),
    .dout     (acc_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else begin
      acc_q <= acc_dout;
    end
  end

  // detector
  chan_det #(.CH(CH)) u_det (
    .clk            (acc_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (core_srst | restart_all | enable_rise),
    .enable         (chan_en),
    .opened         (opened),
    .sf_en          (sf_en),
    .det_valid      (det_valid),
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
    .busy           (det_busy),
    .det_down       (det_down),
    .acc_valid      (acc_valid),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data)
  );

endmodule
