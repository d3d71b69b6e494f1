module result_monitor (
  input logic        res_clk,
  input logic        res_valid,
  input logic [15:0] res_data,
  input logic        armed,
  input realtime     clk_period
);

  logic [63:0] events[$];
  int errors;
  int cut_events;
  bit allow_cut;

  int word_count;
  int idle_count;
  logic [63:0] assembly;
  logic fall_valid;
  logic [15:0] fall_data;
  bit fall_seen;
  realtime last_rise;
  int period_checks;

  initial begin
    errors = 0;
    cut_events = 0;
    allow_cut = 1'b0;
    word_count = 0;
    idle_count = 1;
    assembly = '0;
    fall_seen = 1'b0;
    last_rise = 0;
    period_checks = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL result port: %s at %0t", text, $realtime);
  endfunction

  // the host captures on the rising edge what was launched on the one before
  always @(posedge res_clk) begin
    if (armed) begin
      if (last_rise > 0 && period_checks < 1000) begin
        period_checks++;
        if ($realtime - last_rise < 1.99 * clk_period || $realtime - last_rise > 2.01 * clk_period)
          fail($sformatf("res_clk period %0t", $realtime - last_rise));
      end
      last_rise = $realtime;

      if (fall_seen && (fall_valid !== res_valid || fall_data !== res_data))
        fail("res_valid or res_data changed while res_clk was high or low before the edge");

      if ($isunknown(res_valid))
        fail("res_valid unknown");
      else if (res_valid) begin
        if ($isunknown(res_data))
          fail("res_data unknown while res_valid");
        if (word_count == 0 && idle_count == 0)
          fail("no idle cycle between events");
        assembly[16 * word_count +: 16] = res_data;
        word_count++;
        idle_count = 0;
        if (word_count == 4) begin
          events.push_back(assembly);
          word_count = 0;
        end
      end else begin
        if (res_data !== 16'h0000)
          fail($sformatf("res_data %h while res_valid is low", res_data));
        if (word_count != 0) begin
          if (allow_cut)
            cut_events++;
          else
            fail($sformatf("event cut after %0d words", word_count));
          word_count = 0;
        end
        idle_count++;
      end
    end else begin
      last_rise = 0;
      word_count = 0;
      idle_count = 1;
    end
    fall_seen = 1'b0;
  end

  always @(negedge res_clk) begin
    fall_valid = res_valid;
    fall_data = res_data;
    fall_seen = armed;
  end

  function automatic void flush();
    events.delete();
  endfunction

endmodule
