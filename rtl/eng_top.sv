module eng_top #(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   core_srst,
  input  logic                   start,
  input  logic [2:0]             start_chan,
  input  logic [2:0]             start_sf,
  input  logic [9:0]             start_ring_word,
  input  logic                   start_odd,
  input  logic                   start_conj,
  input  logic                   start_accumulate,
  input  logic                   start_acc_valid,
  input  logic [15:0]            start_frame,
  input  logic [2:0]             cfg_l,
  output logic                   busy,
  output logic [CHANNELS-1:0]    ring_rd,
  output logic [9:0]             ring_addr,
  input  logic [CHANNELS*64-1:0] ring_q,
  output logic [CHANNELS-1:0]    acc_req,
  output logic                   acc_we,
  output logic [9:0]             acc_addr,
  output logic [63:0]            acc_wdata,
  input  logic [CHANNELS*64-1:0] acc_q,
  output logic [CHANNELS-1:0]    det_valid,
  output logic [2:0]             det_sf,
  output logic [11:0]            det_bin,
  output logic [7:0]             det_level,
  output logic [7:0]             det_mean,
  output logic                   det_odd,
  output logic                   det_conj,
  output logic [15:0]            det_start_frame,
  output logic [15:0]            sf12_cycles,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [9:0]             bist_addr,
  input  logic [63:0]            bist_din,
  input  logic [63:0]            bist_bm,
  output logic [4*32-1:0]        bank_q,
  output logic                   active
);

  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] RADIX2 = 2'd1;
  localparam logic [1:0] RADIX4 = 2'd2;
  localparam logic [1:0] FINAL = 2'd3;

  // stage i of the slot pipeline holds the output position issued i cycles earlier
  localparam int DEPTH = 11;

  // cycles from the last slot of a pass to the first slot of the next, so that the
  // first bank read follows the last bank write of the previous pass
  localparam int PASS_GAP = 6;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic [1:0]  kind;
    logic [2:0]  pass_number;
    logic [11:0] point;
    logic [1:0]  digit;
    logic [1:0]  sum;
  } slot_t;

  // engine clock gate, banks included
  logic gclk;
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


  assign active = busy | start | bist_en;

  clk_gate u_gate (
    .clk        (clk),
    .enable     (active | reset_open),
    .test_enable(test_mode),
    .gclk       (gclk)
  );

  // window descriptor
  logic        launch;
  logic [2:0]  chan;
  logic [2:0]  sf_code;
  logic [3:0]  sf;
  logic [9:0]  ring_base;
  logic        odd;
  logic        conj;
  logic        accumulate;
  logic        acc_valid;
  logic [15:0] frame;
  logic [2:0]  level_shift;
  logic [11:0] last_point;

  assign launch = start && !busy && !core_srst;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chan <= '0;
      sf_code <= '0;
      sf <= 4'd7;
      ring_base <= '0;
      odd <= 1'b0;
      conj <= 1'b0;
      accumulate <= 1'b0;
      acc_valid <= 1'b0;
      frame <= '0;
      level_shift <= '0;
      last_point <= 12'h07f;
    end else if (launch) begin
      chan <= start_chan;
      sf_code <= start_sf;
      sf <= {1'b0, start_sf} + 4'd7;
      ring_base <= start_ring_word;
      odd <= start_odd;
      conj <= start_conj;
      accumulate <= start_accumulate;
      acc_valid <= start_acc_valid;
      frame <= start_frame;
      level_shift <= cfg_l;
      last_point <= 12'hfff >> (3'd5 - start_sf);
    end
  end

  // pass sequence: load, radix-2 on the top bit for odd SF, radix-4 down to digit 0
  logic [1:0]  kind;
  logic [3:0]  position;
  logic [2:0]  pass_number;
  logic [2:0]  wait_count;
  logic        go;
  logic        slot_valid;
  logic        slot_last;
  logic [11:0] slot_point;
  logic [1:0]  slot_digit;
  logic [1:0]  slot_sum;
  logic [11:0] slot_base;
  logic        pass_end;

  assign pass_end = slot_last && (kind != FINAL);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= LOAD;
      position <= '0;
      pass_number <= '0;
      wait_count <= '0;
      go <= 1'b0;
    end else if (core_srst) begin
      wait_count <= '0;
      go <= 1'b0;
    end else if (launch) begin
      kind <= LOAD;
      position <= '0;
      pass_number <= '0;
      go <= 1'b1;
    end else if (pass_end) begin
      pass_number <= pass_number + 3'd1;
      wait_count <= 3'(PASS_GAP - 2);
      go <= 1'b0;
      if (kind == LOAD) begin
        kind <= sf[0] ? RADIX2 : RADIX4;
        position <= sf[0] ? sf - 4'd1 : sf - 4'd2;
      end else if (kind == RADIX2) begin
        kind <= RADIX4;
        position <= sf - 4'd3;
      end else begin
        kind <= (position == 4'd2) ? FINAL : RADIX4;
        position <= position - 4'd2;
      end
    end else begin
      go <= (wait_count == 3'd1);
      if (wait_count != '0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // address generator and bank read ports
  logic [3:0]  rd_men;
  logic [39:0] rd_addr;

  eng_addr u_addr (
    .clk       (gclk),
    .rst_n     (rst_n),
    .clear     (core_srst),
    .go        (go),
    .last_count(last_point),
    .position  (position),
    .radix2    (kind == RADIX2),
    .bank_read (kind != LOAD),
    .slot_valid(slot_valid),
    .slot_last (slot_last),
    .slot_point(slot_point),
    .slot_digit(slot_digit),
    .slot_sum  (slot_sum),
    .slot_base (slot_base),
    .rd_men    (rd_men),
    .rd_addr   (rd_addr)
  );

  slot_t head;
  slot_t pipe [1:DEPTH];

  assign head.valid = slot_valid;
  assign head.last = slot_last && (kind == FINAL);
  assign head.kind = kind;
  assign head.pass_number = pass_number;
  assign head.point = slot_point;
  assign head.digit = slot_digit;
  assign head.sum = slot_sum;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= DEPTH; i++) begin
        pipe[i] <= '0;
      end
    end else if (core_srst) begin
      for (int i = 1; i <= DEPTH; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      pipe[1] <= head;
      for (int i = 2; i <= DEPTH; i++) begin
        pipe[i] <= pipe[i - 1];
      end
    end
  end

  // ring read, one word every four slots of the load pass, issued with the word's first
  // slot so that the sample is registered before the multiplier
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd <= '0;
      ring_addr <= '0;
    end else begin
      ring_rd <= '0;
      if (core_srst) begin
        ring_rd <= '0;
      end else if (go && (kind == LOAD)) begin
        ring_rd <= CHANNELS'(1) << chan;
        ring_addr <= ring_base;
      end else if (slot_valid && (kind == LOAD) && (slot_digit == 2'd3) && !slot_last) begin
        ring_rd <= CHANNELS'(1) << chan;
        ring_addr <= ring_base + slot_point[11:2] + 10'd1;
      end
    end
  end

  logic [63:0] ring_selected;
  logic [63:0] ring_word;

  always_comb begin
    ring_selected = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan == 3'(c)) begin
        ring_selected = ring_q[64 * c +: 64];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word <= '0;
    end else if (pipe[2].valid && (pipe[2].kind == LOAD) && (pipe[2].digit == 2'd0)) begin
      ring_word <= ring_selected;
    end
  end

  // twiddle phase -(k * m * 4096 / size), from the butterfly base
  logic [3:0]  twiddle_shift;
  logic [11:0] twiddle_step;
  logic [11:0] twiddle_phase;

  assign twiddle_shift = (kind == RADIX2) ? 4'd11 - position : 4'd10 - position;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_step <= '0;
      twiddle_phase <= '0;
    end else begin
      twiddle_step <= slot_base << twiddle_shift;
      twiddle_phase <= -(twiddle_step * {10'd0, pipe[1].digit});
    end
  end

  // reference chirp
  logic [11:0] chirp_phase;

  eng_chirp u_chirp (
    .clk      (gclk),
    .rst_n    (rst_n),
    .init     (go && (kind == LOAD)),
    .sf       (sf),
    .conj     (conj),
    .odd      (odd),
    .step     (pipe[1].valid && (pipe[1].kind == LOAD)),
    .point_odd(pipe[1].digit[0]),
    .phase    (chirp_phase)
  );

  logic [20:0] cos_digits;
  logic [20:0] sin_digits;

  eng_table u_table (
    .clk    (gclk),
    .rst_n  (rst_n),
    .phase  ((pipe[2].kind == LOAD) ? chirp_phase : twiddle_phase),
    .cos_digits(cos_digits),
    .sin_digits(sin_digits)
  );

  // The pin registers load every cycle and rely on DOUT holding its value between
  // reads, which lets one read serve the four butterfly outputs.
  logic [31:0] pins [4];
  logic [3:0]  wr_men;
  logic [9:0]  wr_addr;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [31:0] dout;

    sram_bank u_bank (
      .clk        (gclk),
      .rd_men     (rd_men[j]),
      .rd_addr    (rd_addr[10 * j +: 10]),
      .rd_data    (dout),
      .wr_men     (wr_men[j]),
      .wr_addr    (wr_addr),
      .wr_data    ({product_im, product_re}),
      .bist_en    (bist_en),
      .bist_rd_men(bist_men && bist_ren),
      .bist_wr_men(bist_men && bist_wen),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din[31:0]),
      .bist_bm    (bist_bm[31:0])
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pins[j] <= '0;
      end else begin
        pins[j] <= dout;
      end
    end

    assign bank_q[32 * j +: 32] = pins[j];
  end

  // butterfly, which passes the ring sample through in the load pass
  logic signed [16:0] butterfly_re;
  logic signed [16:0] butterfly_im;

  eng_bfly u_bfly (
    .clk      (gclk),
    .rst_n    (rst_n),
    .bank_data({pins[3], pins[2], pins[1], pins[0]}),
    .sample   (ring_word[16 * pipe[3].digit +: 16]),
    .load     (pipe[2].kind == LOAD),
    .radix2   (pipe[2].kind == RADIX2),
    .digit    (pipe[2].digit),
    .sum      (pipe[2].sum),
    .out_re   (butterfly_re),
    .out_im   (butterfly_im)
  );

  eng_cmul u_cmul (
    .clk    (gclk),
    .rst_n  (rst_n),
    .data_re(butterfly_re),
    .data_im(butterfly_im),
    .cos_digits(cos_digits),
    .sin_digits(sin_digits),
    .out_re (product_re),
    .out_im (product_im)
  );

  // in-place write, output k of a butterfly goes to bank (sum + k) mod 4
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_men <= '0;
      wr_addr <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        wr_men[j] <= pipe[5].valid && (pipe[5].kind != FINAL) && (2'(j) == pipe[5].sum + pipe[5].digit) && !core_srst;
      end
      wr_addr <= pipe[5].point[11:2];
    end
  end

  // last pass: log magnitude, accumulate and peak
  logic [4:0]  mag;
  logic [7:0]  peak_level;
  logic [11:0] peak_point;
  logic [19:0] total;

  eng_logmag u_logmag (
    .clk    (gclk),
    .rst_n  (rst_n),
    .data_re(product_re),
    .data_im(product_im),
    .mag    (mag)
  );

  eng_acc #(.CHANNELS(CHANNELS)) u_acc (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (core_srst),
    .chan       (chan),
    .sf         (sf),
    .accumulate (accumulate),
    .acc_valid  (acc_valid),
    .level_shift(level_shift),
    .fetch      (pipe[5].valid && (pipe[5].kind == FINAL)),
    .fetch_point(pipe[5].point),
    .mag_valid  (pipe[9].valid && (pipe[9].kind == FINAL)),
    .mag_point  (pipe[9].point),
    .mag        (mag),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_q      (acc_q),
    .peak_level (peak_level),
    .peak_point (peak_point),
    .total      (total)
  );

  // bin of the peak: digit reversal of its output position
  logic [11:0] reversed;
  logic [11:0] peak_bin;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      reversed[2 * i +: 2] = peak_point[10 - 2 * i +: 2];
    end
  end

  always_comb begin
    if (sf[0]) begin
      peak_bin = ((reversed >> (4'd12 - sf)) & 12'hffe) | {11'd0, (peak_point & (12'd1 << (sf - 4'd1))) != '0};
    end else begin
      peak_bin = reversed >> (4'd12 - sf);
    end
  end

  // window result
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= '0;
      det_sf <= '0;
      det_bin <= '0;
      det_level <= '0;
      det_mean <= '0;
      det_odd <= 1'b0;
      det_conj <= 1'b0;
      det_start_frame <= '0;
    end else begin
      det_valid <= '0;
      if (pipe[DEPTH].valid && pipe[DEPTH].last && !core_srst) begin
        det_valid <= CHANNELS'(1) << chan;
        det_sf <= sf_code;
        det_bin <= peak_bin;
        det_level <= peak_level;
        det_mean <= 8'(total >> sf);
        det_odd <= odd;
        det_conj <= conj;
        det_start_frame <= frame;
      end
    end
  end

  // busy from the cycle after start to the result pulse
  logic [15:0] window_cycles;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      window_cycles <= '0;
      sf12_cycles <= '0;
    end else begin
      if (core_srst || (det_valid != '0)) begin
        busy <= 1'b0;
      end else if (launch) begin
        busy <= 1'b1;
      end
      if (launch) begin
        window_cycles <= 16'd1;
      end else if (busy) begin
        window_cycles <= window_cycles + 16'd1;
      end
      if (pipe[9].valid && pipe[9].last && (sf == 4'd12)) begin
        sf12_cycles <= window_cycles + 16'd1;
      end
    end
  end

  // hazard checks
  logic [2:0]  read_pass;
  logic [2:0]  write_pass;
  logic [2:0]  written_pass;
  logic        written_any;
  logic [12:0] write_count;
  logic [9:0]  load_row [4];
  logic [3:0]  load_seen;
  logic [6:0]  acc_history;
  logic [3:0]  acc_accesses;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pass <= '0;
      write_pass <= '0;
      written_pass <= '0;
      written_any <= 1'b0;
      write_count <= '0;
      load_seen <= '0;
      acc_history <= '0;
      for (int j = 0; j < 4; j++) begin
        load_row[j] <= '0;
      end
    end else begin
      read_pass <= head.pass_number;
      write_pass <= pipe[5].pass_number;
      acc_history <= {acc_history[5:0], acc_req != '0};
      if (launch) begin
        written_any <= 1'b0;
        write_count <= '0;
        load_seen <= '0;
      end else if (wr_men != '0) begin
        if (write_count == {1'b0, last_point}) begin
          written_pass <= write_pass;
          written_any <= 1'b1;
          write_count <= '0;
        end else begin
          write_count <= write_count + 13'd1;
        end
        for (int j = 0; j < 4; j++) begin
          if (wr_men[j] && (write_pass == 3'd0)) begin
            load_seen[j] <= 1'b1;
            load_row[j] <= wr_addr;
          end
        end
      end
    end
  end

  always_comb begin
    acc_accesses = {3'd0, acc_req != '0};
    for (int i = 0; i < 7; i++) begin
      acc_accesses = acc_accesses + {3'd0, acc_history[i]};
    end
  end

  // a pass reads only rows that the previous pass has finished writing
  read_after_write: assert property (@(posedge gclk) disable iff (!rst_n)
    (rd_men != '0) |-> (written_any && (written_pass == read_pass - 3'd1)));

  // rows of one bank are written in rising order during a load pass, so never twice
  for (genvar j = 0; j < 4; j++) begin : g_load_check
    load_row_once: assert property (@(posedge gclk) disable iff (!rst_n)
      (wr_men[j] && (write_pass == 3'd0) && load_seen[j]) |-> (wr_addr > load_row[j]));
  end

  accumulator_rate: assert property (@(posedge gclk) disable iff (!rst_n)
    acc_accesses <= 4'd2);

  start_when_idle: assert property (@(posedge gclk) disable iff (!rst_n)
    start |-> !busy);

endmodule
