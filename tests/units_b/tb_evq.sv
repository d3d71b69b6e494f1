module tb_evq;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        spi_en = 1'b0;
  logic        res_en = 1'b0;
  logic        spi_pop = 1'b0;
  logic        res_take = 1'b0;
  logic [15:0] spi_word;
  logic [4:0]  spi_count;
  logic        res_avail;
  logic [63:0] res_event;
  logic        full;
  logic        dropped_pulse;

  logic [15:0] spi_model [$];
  logic [63:0] res_model [$];
  int          errors = 0;
  int          written = 0;
  int          dropped = 0;
  int          spi_words_read = 0;
  int          res_events_taken = 0;
  int          spi_busy_pct = 50;
  int          res_busy_pct = 50;
  int          event_pct = 30;

  evq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .spi_en       (spi_en),
    .res_en       (res_en),
    .spi_pop      (spi_pop),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .res_take     (res_take),
    .res_avail    (res_avail),
    .res_event    (res_event),
    .full         (full),
    .dropped_pulse(dropped_pulse)
  );

  always #5 clk = ~clk;

  function automatic int spi_events();
    return (spi_model.size() + 3) / 4;
  endfunction

  // reference model, stepped on every rising edge before the design updates
  always @(posedge clk) begin
    if (rst_n) begin
      bit model_full;
      model_full = (spi_en && spi_events() == 16) || (res_en && res_model.size() == 16);

      if (full !== model_full) begin
        $error("full %b, model %b", full, model_full);
        errors++;
      end
      if (spi_count !== (spi_en ? 5'(spi_events()) : 5'd0)) begin
        $error("spi_count %0d, model %0d", spi_count, spi_events());
        errors++;
      end
      if (res_avail !== (res_en && res_model.size() != 0)) begin
        $error("res_avail %b, model size %0d", res_avail, res_model.size());
        errors++;
      end
      if (dropped_pulse !== (ev_valid && model_full)) begin
        $error("dropped_pulse %b", dropped_pulse);
        errors++;
      end

      if (spi_en && spi_model.size() != 0) begin
        if (spi_word !== spi_model[0]) begin
          $error("spi_word %h, model %h", spi_word, spi_model[0]);
          errors++;
        end
      end else if (spi_word !== 16'd0) begin
        $error("spi_word %h while empty", spi_word);
        errors++;
      end
      if (res_en && res_model.size() != 0 && res_event !== res_model[0]) begin
        $error("res_event %h, model %h", res_event, res_model[0]);
        errors++;
      end

      if (spi_pop && spi_en && spi_model.size() != 0) begin
        void'(spi_model.pop_front());
        spi_words_read++;
      end
      if (res_take && res_en && res_model.size() != 0) begin
        void'(res_model.pop_front());
        res_events_taken++;
      end

      if (ev_valid && model_full) begin
        dropped++;
      end
      if (!spi_en) begin
        spi_model.delete();
      end
      if (!res_en) begin
        res_model.delete();
      end
      if (ev_valid && !model_full) begin
        written++;
        if (spi_en) begin
          for (int word = 0; word < 4; word++) begin
            spi_model.push_back(ev_data[word*16 +: 16]);
          end
        end
        if (res_en) begin
          res_model.push_back(ev_data);
        end
      end
    end
  end

  // stimulus
  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      ev_valid = ($urandom_range(99) < event_pct);
      ev_data  = {$urandom(), $urandom()};
      spi_pop  = ($urandom_range(99) < spi_busy_pct);
      res_take = ($urandom_range(99) < res_busy_pct);
    end
    @(negedge clk);
    ev_valid = 1'b0;
    spi_pop  = 1'b0;
    res_take = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // both consumers fast
    spi_en = 1'b1;
    res_en = 1'b1;
    spi_busy_pct = 90;
    res_busy_pct = 40;
    run_cycles(2000);

    // slow consumers fill the queue and drop
    spi_busy_pct = 5;
    res_busy_pct = 2;
    event_pct = 60;
    run_cycles(2000);

    // one consumer disabled, the other stalled
    res_en = 1'b0;
    spi_busy_pct = 0;
    run_cycles(200);
    spi_busy_pct = 100;
    run_cycles(200);
    spi_en = 1'b0;
    res_en = 1'b1;
    res_busy_pct = 0;
    run_cycles(200);
    res_busy_pct = 30;
    run_cycles(500);

    // no consumer: nothing is ever full
    spi_en = 1'b0;
    res_en = 1'b0;
    run_cycles(100);

    // enables toggling at random
    for (int round = 0; round < 40; round++) begin
      spi_en = $urandom_range(1);
      res_en = $urandom_range(1);
      spi_busy_pct = $urandom_range(100);
      res_busy_pct = $urandom_range(60);
      event_pct = $urandom_range(80);
      run_cycles(150);
    end

    // reset in mid-traffic, then an event in the first cycle after it
    spi_en = 1'b1;
    res_en = 1'b1;
    fork
      run_cycles(100);
      begin
        repeat (50) @(negedge clk);
        rst_n = 1'b0;
        spi_model.delete();
        res_model.delete();
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    $display("evq: %0d written, %0d dropped, %0d spi words, %0d result events, %0d errors",
             written, dropped, spi_words_read, res_events_taken, errors);
    if (errors != 0 || dropped == 0 || spi_words_read < 1000 || res_events_taken < 500) begin
      $error("evq test failed");
    end else begin
      $display("PASS tb_evq");
    end
    $finish;
  end

endmodule
