module tb_res_tx;

  logic        clk_pad = 1'b0;
  logic        rst_n_pad;
  logic        clk;
  logic        clk_res;
  logic        rst_n;
  logic        rst_res_n;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        res_en = 1'b0;
  logic        res_take;
  logic        res_avail;
  logic [63:0] res_event;
  logic        res_valid;
  logic [15:0] res_data;
  logic        full;
  logic        dropped_pulse;
  logic [15:0] spi_word;
  logic [4:0]  spi_count;

  logic [63:0] expected [$];
  logic [63:0] received;
  int          word_index = 0;
  int          gap = 0;
  int          events_received = 0;
  int          takes = 0;
  int          errors = 0;
  int          event_pct = 10;
  bit          cut = 1'b0;

  clk_rst u_clk_rst (
    .clk_pad     (clk_pad),
    .rst_n_pad   (rst_n_pad),
    .smp_clk_pad (1'b0),
    .spi_sclk_pad(1'b0),
    .test_mode   (1'b0),
    .smp_clk_en  (1'b0),
    .clk         (clk),
    .clk_res     (clk_res),
    .smp_clk     (),
    .spi_sclk    (),
    .rst_n       (rst_n),
    .rst_res_n   (rst_res_n),
    .rst_smp_n   (),
    .rst_spi_n   ()
  );

  evq u_evq (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .spi_en       (1'b0),
    .res_en       (res_en),
    .spi_pop      (1'b0),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .res_take     (res_take),
    .res_avail    (res_avail),
    .res_event    (res_event),
    .full         (full),
    .dropped_pulse(dropped_pulse)
  );

  res_tx dut (
    .clk      (clk),
    .clk_res  (clk_res),
    .rst_res_n(rst_res_n),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .res_en   (res_en),
    .res_avail(res_avail),
    .res_event(res_event),
    .res_take (res_take),
    .res_valid(res_valid),
    .res_data (res_data)
  );

  always #5 clk_pad = ~clk_pad;

  // queued events, in the order the port must send them
  always @(posedge clk) begin
    if (rst_n && res_en && ev_valid && !full) begin
      expected.push_back(ev_data);
    end
    if (rst_n && res_take) begin
      takes++;
    end
  end

  // receiver, sampling like the host on res_clk
  always @(posedge clk_res) begin
    if (res_valid) begin
      if (word_index == 0 && gap == 0 && events_received != 0) begin
        $error("no idle cycle before an event");
        errors++;
      end
      received[word_index*16 +: 16] = res_data;
      word_index++;
      gap = 0;
      if (word_index == 4) begin
        word_index = 0;
        events_received++;
        if (expected.size() == 0) begin
          $error("event %h sent but not queued", received);
          errors++;
        end else begin
          if (received !== expected[0]) begin
            $error("event %h, expected %h", received, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
    end else begin
      if (res_data !== 16'd0) begin
        $error("res_data %h while idle", res_data);
        errors++;
      end
      if (word_index != 0 && !cut) begin
        $error("event cut after %0d words", word_index);
        errors++;
      end
      word_index = 0;
      gap++;
    end
  end

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      ev_valid = ($urandom_range(99) < event_pct);
      ev_data  = {$urandom(), $urandom()};
    end
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic drain();
    while (expected.size() != 0 || word_index != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    #1;
    rst_n_pad = 1'b0;
    repeat (4) @(negedge clk);
    rst_n_pad = 1'b1;
    repeat (6) @(negedge clk);

    // disabled port stays quiet and holds nothing
    run_cycles(100);
    if (res_valid !== 1'b0 || res_avail !== 1'b0) begin
      $error("port active while disabled");
      errors++;
    end

    // enabled in the first cycle after reset release of the divided domain
    res_en = 1'b1;
    run_cycles(3000);
    drain();
    if (takes != events_received) begin
      $error("%0d takes for %0d events", takes, events_received);
      errors++;
    end

    // back to back, queue kept full
    event_pct = 100;
    run_cycles(1000);
    drain();

    // enable dropped in mid-event: port goes idle, nothing is resent
    event_pct = 50;
    fork
      run_cycles(400);
      begin
        repeat (203) @(negedge clk);
        cut = 1'b1;
        res_en = 1'b0;
        expected.delete();
        repeat (4) @(negedge clk);
        if (res_valid !== 1'b0 || res_data !== 16'd0) begin
          $error("port not idle after res_en low");
          errors++;
        end
        res_en = 1'b1;
        repeat (2) @(negedge clk_res);
        cut = 1'b0;
      end
    join
    drain();

    // pad reset in mid-traffic, then the port starts again
    fork
      run_cycles(300);
      begin
        repeat (151) @(negedge clk);
        cut = 1'b1;
        rst_n_pad = 1'b0;
        expected.delete();
        @(negedge clk);
        if (res_valid !== 1'b0 || res_data !== 16'd0) begin
          $error("port not idle in reset");
          errors++;
        end
        rst_n_pad = 1'b1;
        repeat (2) @(negedge clk_res);
        cut = 1'b0;
      end
    join
    drain();

    $display("res_tx: %0d events received, %0d takes, %0d errors", events_received, takes, errors);
    if (errors != 0 || events_received < 500) begin
      $error("res_tx test failed");
    end else begin
      $display("PASS tb_res_tx");
    end
    $finish;
  end

endmodule
