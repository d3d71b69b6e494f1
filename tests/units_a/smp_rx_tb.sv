`timescale 1ns/1ps

module smp_rx_tb;

  parameter int CHANNELS = 4;

  logic clk = 1'b0;
  logic smp_clk_raw = 1'b0;
  logic rst_pad_n = 1'b0;
  logic rst_n;
  logic rst_smp_n;
  logic rst_n_force = 1'b1;
  logic rst_smp_force = 1'b1;
  logic test_mode = 1'b0;
  logic smp_srst = 1'b0;
  logic run_smp = 1'b1;

  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        smp_busy;
  logic        word_valid;
  logic [2:0]  word_chan;
  logic [15:0] word_data;
  logic [15:0] frame_count;
  logic        frame_tick;
  logic        restart_all;

  always #5 clk = ~clk;
  always #15.625 smp_clk_raw = ~smp_clk_raw;

  // reset synchronisers and sample clock gate as in the clock block
  logic [1:0] rst_sync;
  logic [1:0] rst_smp_sync;
  logic [1:0] run_sync;
  logic       smp_clk;

  always_ff @(posedge clk or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      rst_sync <= '0;
    end else begin
      rst_sync <= {rst_sync[0], 1'b1};
    end
  end

  always_ff @(posedge smp_clk_raw or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      rst_smp_sync <= '0;
      run_sync     <= '0;
    end else begin
      rst_smp_sync <= {rst_smp_sync[0], 1'b1};
      run_sync     <= {run_sync[0], run_smp | smp_busy};
    end
  end

  assign rst_n     = rst_sync[1] & rst_n_force;
  assign rst_smp_n = rst_smp_sync[1] & rst_smp_force;

  clk_gate u_smp_gate (
    .clk        (smp_clk_raw),
    .enable     (run_sync[1]),
    .test_enable(test_mode),
    .gclk       (smp_clk)
  );

  smp_rx #(.CHANNELS(CHANNELS)) dut (.*);

  // source: whole frames, channel in the low nibble of I, frame number above
  int unsigned sent_frame = 0;

  task automatic send_frame(int gap);
    for (int c = 0; c < CHANNELS; c++) begin
      @(negedge smp_clk_raw);
      smp_valid = 1'b1;
      smp_first = (c == 0);
      smp_i = {sent_frame[3:0], 4'(c)};
      smp_q = sent_frame[11:4];
    end
    @(negedge smp_clk_raw);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    repeat (gap) @(negedge smp_clk_raw);
    sent_frame++;
  endtask

  // checker
  int unsigned words = 0;
  int unsigned restarts = 0;
  int unsigned errors = 0;
  int unsigned frames_since_rst = 0;
  int          last_frame = -1;
  int          last_chan = CHANNELS - 1;
  logic        after_restart = 1'b1;

  always @(posedge clk) begin
    if (restart_all) begin
      restarts++;
      after_restart = 1'b1;
    end
    if (word_valid) begin
      automatic int frame = {word_data[15:8], word_data[7:4]};
      automatic int chan = word_data[3:0];
      words++;
      if (chan != word_chan) begin
        $display("ERROR %0t: word of channel %0d labelled %0d", $time, chan, word_chan);
        errors++;
      end
      if (after_restart) begin
        if (chan != 0 || frame <= last_frame) begin
          $display("ERROR %0t: first word after a restart is frame %0d channel %0d (last frame %0d)",
                   $time, frame, chan, last_frame);
          errors++;
        end
      end else if (last_chan == CHANNELS - 1) begin
        if (chan != 0 || frame != last_frame + 1) begin
          $display("ERROR %0t: frame %0d channel %0d follows a complete frame %0d", $time, frame, chan, last_frame);
          errors++;
        end
      end else if (chan != last_chan + 1 || frame != last_frame) begin
        $display("ERROR %0t: frame %0d channel %0d follows frame %0d channel %0d", $time, frame, chan,
                 last_frame, last_chan);
        errors++;
      end
      if (frame_count != 16'(frames_since_rst)) begin
        $display("ERROR %0t: frame_count %0d, expected %0d", $time, frame_count, frames_since_rst);
        errors++;
      end
      if (frame_tick != (word_chan == CHANNELS - 1)) begin
        $display("ERROR %0t: frame_tick %0b with channel %0d", $time, frame_tick, word_chan);
        errors++;
      end
      if (word_chan == CHANNELS - 1) begin
        frames_since_rst++;
      end
      last_frame = frame;
      last_chan = chan;
      after_restart = 1'b0;
    end else if (frame_tick) begin
      $display("ERROR %0t: frame_tick without a word", $time);
      errors++;
    end
    if (smp_busy && word_valid) begin
      $display("ERROR %0t: word delivered during the reset handshake", $time);
      errors++;
    end
  end

  always @(negedge rst_n) begin
    frames_since_rst = 0;
  end

  task automatic traffic(int frames);
    repeat (frames) send_frame($urandom_range(0, 5));
  endtask

  task automatic expect_restarts(int count, string what);
    if (restarts != count) begin
      $display("ERROR: %s gave %0d restarts in all, expected %0d", what, restarts, count);
      errors++;
    end
  endtask

  initial begin
    int unsigned words_before;

    #100;
    rst_pad_n = 1'b1;
    traffic(200);
    expect_restarts(1, "power-on reset");
    words_before = words;
    if (words < 190 * CHANNELS) begin
      $display("ERROR: only %0d words after 200 frames", words);
      errors++;
    end

    // soft reset in the middle of a frame, a word in the first cycle after it
    fork
      traffic(60);
      begin
        repeat (300) @(posedge clk);
        @(negedge smp_clk_raw);
        @(negedge smp_clk_raw);
        @(posedge clk);
        smp_srst <= 1'b1;
        repeat (40) @(posedge clk);
        smp_srst <= 1'b0;
      end
    join
    expect_restarts(2, "soft reset");

    // sample-side reset alone
    fork
      traffic(60);
      begin
        repeat (333) @(posedge clk);
        #3;
        rst_smp_force = 1'b0;
        repeat (5) @(posedge smp_clk_raw);
        @(negedge smp_clk_raw);
        rst_smp_force = 1'b1;
      end
    join
    expect_restarts(3, "sample-side reset");

    // core-side reset alone, and the frame counter restarts from 0
    fork
      traffic(60);
      begin
        repeat (411) @(posedge clk);
        #2;
        rst_n_force = 1'b0;
        repeat (7) @(posedge clk);
        #1;
        rst_n_force = 1'b1;
      end
    join
    expect_restarts(4, "core-side reset");

    // sample clock stopped in mid-frame, then a wake-up soft reset
    fork
      begin
        send_frame(2);
        @(negedge smp_clk_raw);
        smp_valid = 1'b1;
        smp_first = 1'b1;
        smp_i = {sent_frame[3:0], 4'd0};
        smp_q = sent_frame[11:4];
        run_smp = 1'b0;
        @(negedge smp_clk_raw);
        smp_first = 1'b0;
        smp_i = {sent_frame[3:0], 4'd1};
        @(negedge smp_clk_raw);
        smp_valid = 1'b0;
        sent_frame++;
        repeat (200) @(negedge smp_clk_raw);
        traffic(3);
      end
      begin
        repeat (900) @(posedge clk);
        run_smp <= 1'b1;
        smp_srst <= 1'b1;
        @(posedge clk);
        smp_srst <= 1'b0;
      end
    join
    traffic(40);
    expect_restarts(5, "clock stop");

    // both resets at once
    fork
      traffic(40);
      begin
        repeat (250) @(posedge clk);
        rst_pad_n = 1'b0;
        #40;
        rst_pad_n = 1'b1;
      end
    join
    repeat (50) @(posedge clk);
    traffic(5);
    repeat (50) @(posedge clk);
    expect_restarts(6, "chip reset");

    if (last_frame != int'(sent_frame - 1) || last_chan != CHANNELS - 1) begin
      $display("ERROR: last word frame %0d channel %0d, last sent frame %0d", last_frame, last_chan, sent_frame - 1);
      errors++;
    end
    $display("smp_rx_tb: %0d words, %0d frames sent, %0d restarts, %0d errors", words, sent_frame, restarts, errors);
    if (errors != 0) begin
      $error("smp_rx_tb FAILED");
    end else begin
      $display("PASS smp_rx_tb");
    end
    $finish;
  end

endmodule
