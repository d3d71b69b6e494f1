module smp_rx #(parameter int CHANNELS = 4) (
  input  logic        smp_clk,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_srst,
  output logic        smp_busy,
  output logic        word_valid,
  output logic [2:0]  word_chan,
  output logic [15:0] word_data,
  output logic [15:0] frame_count,
  output logic        frame_tick,
  output logic        restart_all
);

  localparam int DEPTH = 8;
  localparam logic [2:0] LAST_CHAN = 3'(CHANNELS - 1);

  // write side, smp_clk

  logic        in_valid;
  logic        in_first;
  logic [15:0] in_data;

  always_ff @(posedge smp_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= smp_valid;
      in_first <= smp_first;
      in_data  <= {smp_q, smp_i};
    end
  end

  // reset handshake, write end
  logic clear_req;
  logic clear_w;
  logic wr_req;
  logic wr_ack;
  logic wr_hold;

  sync2 u_clear_sync (
    .clk  (smp_clk),
    .rst_n(rst_smp_n),
    .d    (clear_req),
    .q    (clear_w)
  );

  // wr_req comes out of reset high, so a reset of this side alone asks the
  // core side to clear its pointer too
  always_ff @(posedge smp_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_req <= 1'b1;
      wr_ack <= 1'b0;
    end else begin
      wr_req <= wr_req & ~clear_w;
      wr_ack <= clear_w;
    end
  end

  assign wr_hold = clear_w | wr_req;

  // channel numbering
  logic [2:0] next_chan;
  logic       in_frame;
  logic       take;
  logic [2:0] take_chan;

  assign take      = in_valid & ~wr_hold & (in_first | in_frame);
  assign take_chan = in_first ? 3'd0 : next_chan;

  always_ff @(posedge smp_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      next_chan <= '0;
      in_frame  <= 1'b0;
    end else if (wr_hold) begin
      next_chan <= '0;
      in_frame  <= 1'b0;
    end else if (take) begin
      next_chan <= take_chan + 3'd1;
      in_frame  <= (take_chan != LAST_CHAN);
    end
  end

  // fifo pointers
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_w;
  logic       full;
  logic       push;

  for (genvar b = 0; b < 4; b++) begin : g_rd_sync
    sync2 u_sync (
      .clk  (smp_clk),
      .rst_n(rst_smp_n),
      .d    (rd_gray[b]),
      .q    (rd_gray_w[b])
    );
  end

  assign full        = (wr_gray == {~rd_gray_w[3:2], rd_gray_w[1:0]});
  assign push        = take & ~full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge smp_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // fifo storage, one clock gate per entry. The entries take the core-side
  // reset: a write-side reset alone must not wipe words that the read side
  // pops before it sees wr_req, and no entry is clocked until the handshake
  // after a core-side reset has ended.
  logic [18:0] mem [DEPTH];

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

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [18:0] entry;

    clk_gate u_gate (
      .clk        (smp_clk),
      .enable     (push && wr_bin[2:0] == 3'(k)),
      .test_enable(test_mode),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {take_chan, in_data};
      end
    end

    assign mem[k] = entry;
  end

  // read side, clk

  logic [3:0] wr_gray_r;
  logic [3:0] wr_gray_seen;
  logic       ack_r;
  logic       req_r;

  for (genvar b = 0; b < 4; b++) begin : g_wr_sync
    sync2 u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (wr_gray[b]),
      .q    (wr_gray_r[b])
    );
  end

  sync2 u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wr_ack),
    .q    (ack_r)
  );

  sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wr_req),
    .q    (req_r)
  );

  // the pointer takes one stage more than wr_req, so a write side reset is
  // seen no later than the pointer it clears
  // core-side clock gate. Behind it are the seen write pointer, the
  // handshake state, the read pointer, the word and frame strobes, and the
  // word and frame gates. It is open in every cycle in which one of these
  // registers can take a new value: the write pointer seen differing from its
  // synchronizer, the handshake in progress or asked for (smp_srst, or
  // req_r from the sample side), the restart strobe set, a pop, a strobe set,
  // and from rst_n to the first edge after it. The synchronizers stay on clk.
  logic side_clk;
  logic side_enable;
  logic releasing;
  logic idle;
  logic pop;

  assign side_enable = (wr_gray_r != wr_gray_seen)
                     | ~idle
                     | smp_srst
                     | req_r
                     | restart_all
                     | pop
                     | word_valid
                     | frame_tick
                     | reset_open;

  clk_gate u_side_gate (
    .clk        (clk),
    .enable     (side_enable),
    .test_enable(test_mode),
    .gclk       (side_clk)
  );

  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_r;
    end
  end

  // reset handshake, core end
  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_req   <= 1'b1;
      releasing   <= 1'b0;
      restart_all <= 1'b0;
    end else begin
      restart_all <= 1'b0;
      if (clear_req) begin
        if (ack_r && !smp_srst) begin
          clear_req <= 1'b0;
          releasing <= 1'b1;
        end
      end else if (releasing) begin
        if (smp_srst) begin
          clear_req <= 1'b1;
          releasing <= 1'b0;
        end else if (!ack_r) begin
          releasing   <= 1'b0;
          restart_all <= 1'b1;
        end
      end else if (smp_srst || req_r) begin
        clear_req <= 1'b1;
      end
    end
  end

  assign idle     = ~clear_req & ~releasing;
  assign smp_busy = ~idle;

  // read pointer
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [18:0] rd_entry;

  assign pop         = idle & ~smp_srst & ~req_r & (rd_gray != wr_gray_seen);
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_entry    = mem[rd_bin[2:0]];

  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!idle) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // delivered word
  logic word_clk;

  clk_gate u_word_gate (
    .clk        (side_clk),
    .enable     (pop | reset_open),
    .test_enable(test_mode),
    .gclk       (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_chan <= '0;
      word_data <= '0;
    end else begin
      word_chan <= rd_entry[18:16];
      word_data <= rd_entry[15:0];
    end
  end

  always_ff @(posedge side_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      frame_tick <= 1'b0;
    end else begin
      word_valid <= pop;
      frame_tick <= pop && rd_entry[18:16] == LAST_CHAN;
    end
  end

  // frame counter, cleared by rst_n alone
  logic frame_clk;

  clk_gate u_frame_gate (
    .clk        (side_clk),
    .enable     (frame_tick | reset_open),
    .test_enable(test_mode),
    .gclk       (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + {15'd0, frame_tick};
    end
  end

endmodule
