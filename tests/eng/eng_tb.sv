module eng_tb;

  localparam int CHANNELS = 4;
  localparam int SF12_BUDGET = 29000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic                   core_srst = 1'b0;
  logic                   start = 1'b0;
  logic [2:0]             start_chan = '0;
  logic [2:0]             start_sf = '0;
  logic [9:0]             start_ring_word = '0;
  logic                   start_odd = 1'b0;
  logic                   start_conj = 1'b0;
  logic                   start_accumulate = 1'b0;
  logic                   start_acc_valid = 1'b0;
  logic [15:0]            start_frame = '0;
  logic [2:0]             cfg_l = '0;
  logic                   busy;
  logic [CHANNELS-1:0]    ring_rd;
  logic [9:0]             ring_addr;
  logic [CHANNELS*64-1:0] ring_q;
  logic [CHANNELS-1:0]    acc_req;
  logic                   acc_we;
  logic [9:0]             acc_addr;
  logic [63:0]            acc_wdata;
  logic [CHANNELS*64-1:0] acc_q;
  logic [CHANNELS-1:0]    det_valid;
  logic [2:0]             det_sf;
  logic [11:0]            det_bin;
  logic [7:0]             det_level;
  logic [7:0]             det_mean;
  logic                   det_odd;
  logic                   det_conj;
  logic [15:0]            det_start_frame;
  logic [15:0]            sf12_cycles;
  logic                   bist_en = 1'b0;
  logic                   bist_men = 1'b0;
  logic                   bist_wen = 1'b0;
  logic                   bist_ren = 1'b0;
  logic [9:0]             bist_addr = '0;
  logic [63:0]            bist_din = '0;
  logic [63:0]            bist_bm = '0;
  logic [4*32-1:0]        bank_q;

  eng_top #(.CHANNELS(CHANNELS)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .core_srst       (core_srst),
    .start           (start),
    .start_chan      (start_chan),
    .start_sf        (start_sf),
    .start_ring_word (start_ring_word),
    .start_odd       (start_odd),
    .start_conj      (start_conj),
    .start_accumulate(start_accumulate),
    .start_acc_valid (start_acc_valid),
    .start_frame     (start_frame),
    .cfg_l           (cfg_l),
    .busy            (busy),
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
    .bank_q          (bank_q)
  );

  int unsigned cycle = 0;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0s", message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus changes 1 ns after the rising edge and outputs are sampled on the falling
  // edge, so that the result does not depend on how a simulator orders the gated clock

  // channel side, ring and accumulator with the pin register two cycles after the request
  // the pin register carries noise in every other cycle, so that a late or early capture fails
  logic [63:0]         ring_mem [CHANNELS][1024];
  logic [63:0]         acc_mem [CHANNELS][1024];
  logic [CHANNELS-1:0] ring_taken = '0;
  logic [63:0]         ring_dout [CHANNELS];
  logic [CHANNELS-1:0] ring_ready = '0;
  logic [CHANNELS-1:0] acc_taken = '0;
  logic [63:0]         acc_dout [CHANNELS];
  logic [CHANNELS-1:0] acc_ready = '0;
  int unsigned         ring_reads = 0;
  int unsigned         acc_reads = 0;
  int unsigned         acc_writes = 0;
  int unsigned         last_acc_write = 0;

  always @(negedge clk) begin
    ring_taken <= ring_rd;
    ring_ready <= ring_taken;
    acc_taken <= acc_req & {CHANNELS{!acc_we}};
    acc_ready <= acc_taken;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ring_rd[c]) begin
        ring_dout[c] <= ring_mem[c][ring_addr];
      end
      if (acc_req[c] && !acc_we) begin
        acc_dout[c] <= acc_mem[c][acc_addr];
      end
      ring_q[64 * c +: 64] <= ring_ready[c] ? ring_dout[c] : {$urandom, $urandom};
      acc_q[64 * c +: 64] <= acc_ready[c] ? acc_dout[c] : {$urandom, $urandom};
      if (acc_req[c] && acc_we) begin
        acc_mem[c][acc_addr] <= acc_wdata;
      end
    end
    if (ring_rd != '0) begin
      ring_reads <= ring_reads + 1;
    end
    if (acc_req != '0) begin
      if (acc_we) begin
        acc_writes <= acc_writes + 1;
        last_acc_write <= cycle;
      end else begin
        acc_reads <= acc_reads + 1;
      end
    end
    if (rst_n && ($countones(ring_rd) > 1 || $countones(acc_req) > 1 || $countones(det_valid) > 1)) begin
      fail($sformatf("more than one channel addressed in cycle %0d", cycle));
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // case data
  logic [63:0] ring_words [1024];
  logic [63:0] acc_in [512];
  logic [63:0] acc_out [512];
  logic [31:0] out_words [4096];
  int          case_chan;
  int          case_ring_word;
  int          case_sf;
  int          case_odd;
  int          case_conj;
  int          case_accumulate;
  int          case_acc_valid;
  int          case_level_shift;
  logic [15:0] case_frame;
  logic [11:0] want_bin;
  logic [7:0]  want_level;
  logic [7:0]  want_mean;
  int          ring_count;
  int          acc_in_count;
  int          acc_out_count;
  int          out_count;

  task automatic read_case(input string path);
    int              fd;
    int              code;
    logic [8*16-1:0] keyword;
    logic [8*256-1:0] rest;
    logic [15:0]     re;
    logic [15:0]     im;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    case_chan = 0;
    case_ring_word = 0;
    ring_count = 0;
    acc_in_count = 0;
    acc_out_count = 0;
    out_count = 0;
    forever begin
      code = $fscanf(fd, "%s", keyword);
      if (code != 1) begin
        break;
      end
      if (keyword == "//") begin
        code = $fgets(rest, fd);
      end else if (keyword == "setup") begin
        code = $fscanf(fd, "%d %h", case_chan, case_ring_word);
      end else if (keyword == "window") begin
        code = $fscanf(fd, "%d %d %d %d %d %d %h", case_sf, case_odd, case_conj, case_accumulate,
                       case_acc_valid, case_level_shift, case_frame);
      end else if (keyword == "ring") begin
        code = $fscanf(fd, "%h", ring_words[ring_count]);
        ring_count++;
      end else if (keyword == "acc_in") begin
        code = $fscanf(fd, "%h", acc_in[acc_in_count]);
        acc_in_count++;
      end else if (keyword == "acc_out") begin
        code = $fscanf(fd, "%h", acc_out[acc_out_count]);
        acc_out_count++;
      end else if (keyword == "out") begin
        code = $fscanf(fd, "%h %h", re, im);
        out_words[out_count] = {im, re};
        out_count++;
      end else if (keyword == "result") begin
        code = $fscanf(fd, "%h %h %h", want_bin, want_level, want_mean);
      end else begin
        $fatal(1, "%s: unknown line %s", path, keyword);
      end
    end
    $fclose(fd);
    if (out_count != (1 << case_sf) || ring_count != (1 << case_sf) / 4) begin
      $fatal(1, "%s: %0d outputs and %0d ring words for SF%0d", path, out_count, ring_count, case_sf);
    end
  endtask

  function automatic int acc_base(int sf);
    return 1024 - (1 << (sf - 2)) & 1023;
  endfunction

  // last-pass outputs, checked at the multiplier's output register
  int out_errors = 0;
  int out_seen = 0;

  always @(negedge clk) begin
    if (u_dut.pipe[6].valid && u_dut.pipe[6].kind == 2'd3) begin
      out_seen <= out_seen + 1;
      if ({u_dut.product_im, u_dut.product_re} !== out_words[u_dut.pipe[6].point]) begin
        if (out_errors < 5) begin
          $display("  output %0d: got %h want %h", u_dut.pipe[6].point,
                   {u_dut.product_im, u_dut.product_re}, out_words[u_dut.pipe[6].point]);
        end
        out_errors <= out_errors + 1;
      end
    end
  end

  int unsigned started_at;

  // without immediate the start pulse waits for the next cycle
  task automatic start_window(input bit immediate);
    if (!immediate) begin
      next_cycle();
    end
    started_at = cycle;
    start = 1'b1;
    start_chan = 3'(case_chan);
    start_sf = 3'(case_sf - 7);
    start_ring_word = 10'(case_ring_word);
    start_odd = case_odd[0];
    start_conj = case_conj[0];
    start_accumulate = case_accumulate[0];
    start_acc_valid = case_acc_valid[0];
    start_frame = case_frame;
    cfg_l = 3'(case_level_shift);
    next_cycle();
    start = 1'b0;
    start_sf = 3'(case_sf - 6);
    cfg_l = 3'(case_level_shift + 1);
  endtask

  task automatic fill_memories();
    int size;
    size = 1 << case_sf;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 1024; w++) begin
        ring_mem[c][w] = {$urandom, $urandom};
        acc_mem[c][w] = {$urandom, $urandom};
      end
    end
    for (int w = 0; w < size / 4; w++) begin
      ring_mem[case_chan][(case_ring_word + w) % 1024] = ring_words[w];
    end
    for (int w = 0; w < acc_in_count; w++) begin
      acc_mem[case_chan][acc_base(case_sf) + w] = acc_in[w];
    end
  endtask

  logic [63:0] untouched [CHANNELS][1024];

  function automatic bit acc_changed(int c);
    for (int w = 0; w < 1024; w++) begin
      if (acc_mem[c][w] !== untouched[c][w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_case(input string path, input bit immediate);
    int unsigned window_cycles;
    int          fails;
    int          timeout;
    read_case(path);
    fill_memories();
    untouched = acc_mem;
    fails = errors;
    out_errors = 0;
    out_seen = 0;
    ring_reads = 0;
    acc_reads = 0;
    acc_writes = 0;

    start_window(immediate);
    timeout = 0;
    do begin
      @(negedge clk);
      timeout++;
      if (timeout > 40000) begin
        $fatal(1, "%s: no result", path);
      end
    end while (det_valid == '0);
    window_cycles = last_acc_write - started_at;

    // result fields
    if (det_valid != CHANNELS'(1) << case_chan || det_sf != 3'(case_sf - 7) || det_bin != want_bin
        || det_level != want_level || det_mean != want_mean || det_odd != case_odd[0]
        || det_conj != case_conj[0] || det_start_frame != case_frame) begin
      fail($sformatf("%s: result chan %b sf %0d bin %h level %h mean %h odd %b conj %b frame %h, want bin %h level %h mean %h",
             path, det_valid, det_sf, det_bin, det_level, det_mean, det_odd, det_conj, det_start_frame,
             want_bin, want_level, want_mean));
    end
    @(negedge clk);
    if (busy || det_valid != '0) begin
      fail($sformatf("%s: busy or result held after the result pulse", path));
    end

    // outputs, accumulator words and access counts
    if (out_errors != 0 || out_seen != (1 << case_sf)) begin
      fail($sformatf("%s: %0d of %0d last-pass outputs differ", path, out_errors, out_seen));
    end
    if (ring_reads != (1 << case_sf) / 4) begin
      fail($sformatf("%s: %0d ring reads", path, ring_reads));
    end
    if (case_accumulate != 0) begin
      for (int w = 0; w < acc_out_count; w++) begin
        if (acc_mem[case_chan][acc_base(case_sf) + w] !== acc_out[w]) begin
          fail($sformatf("%s: accumulator word %0d is %h, want %h", path, w, acc_mem[case_chan][acc_base(case_sf) + w],
                 acc_out[w]));
          break;
        end
      end
      if (acc_writes != acc_out_count || acc_reads != (case_acc_valid != 0 ? acc_out_count : 0)) begin
        fail($sformatf("%s: %0d accumulator reads and %0d writes", path, acc_reads, acc_writes));
      end
    end else if (acc_writes != 0 || acc_reads != 0 || acc_changed(case_chan)) begin
      fail($sformatf("%s: accumulator touched in a window without accumulation", path));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != case_chan && acc_changed(c)) begin
        fail($sformatf("%s: accumulator of channel %0d written", path, c));
      end
    end

    if (case_sf == 12) begin
      if (case_accumulate != 0 && sf12_cycles != 16'(window_cycles)) begin
        fail($sformatf("%s: sf12_cycles %0d, last accumulator write after %0d cycles", path, sf12_cycles, window_cycles));
      end
      if (sf12_cycles >= SF12_BUDGET) begin
        fail($sformatf("%s: SF12 window takes %0d cycles", path, sf12_cycles));
      end
    end
    $display("%s %s: SF%0d bin %h level %h mean %h, %0d cycles to the last accumulator write",
             errors == fails ? "ok  " : "FAIL", path, case_sf, det_bin, det_level, det_mean,
             case_accumulate != 0 ? window_cycles : 0);
  endtask

  // bank test port: write through port B, read back through port A at the pin registers
  task automatic bist_check();
    logic [31:0] pattern;
    next_cycle();
    bist_en = 1'b1;
    repeat (2) next_cycle();
    for (int a = 0; a < 4; a++) begin
      pattern = 32'h5a00_0000 + 32'(a * 32'h0001_0203);
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 10'(a * 257);
      bist_din = {32'hffff_ffff, pattern};
      bist_bm = '1;
      next_cycle();
    end
    bist_wen = 1'b0;
    for (int a = 0; a < 4; a++) begin
      pattern = 32'h5a00_0000 + 32'(a * 32'h0001_0203);
      bist_men = 1'b1;
      bist_ren = 1'b1;
      bist_addr = 10'(a * 257);
      next_cycle();
      bist_men = 1'b0;
      bist_ren = 1'b0;
      next_cycle();
      @(negedge clk);
      if (bank_q !== {4{pattern}}) begin
        fail($sformatf("bank test read of row %0d gave %h", a * 257, bank_q));
      end
    end
    repeat (2) next_cycle();
    bist_en = 1'b0;
    repeat (2) next_cycle();
    $display("%s bank test port", errors == 0 ? "ok  " : "FAIL");
  endtask

  // a window cut by a reset, with the next window started by the caller in the first cycle after it
  task automatic cut_window(input string path, input bit soft_reset);
    read_case(path);
    fill_memories();
    start_window(1'b0);
    repeat (1500) next_cycle();
    if (soft_reset) begin
      core_srst = 1'b1;
      next_cycle();
      core_srst = 1'b0;
    end else begin
      rst_n = 1'b0;
      repeat (3) next_cycle();
      if (busy || ring_rd != '0 || acc_req != '0 || det_valid != '0) begin
        fail($sformatf("%s: engine active in reset", path));
      end
      rst_n = 1'b1;
    end
  endtask

  initial begin
    string list;
    string paths [$];
    int    fd;
    logic [8*256-1:0] line;
    string text;

    if (!$value$plusargs("cases=%s", list)) begin
      list = "tests/cases/eng/list.txt";
    end
    fd = $fopen(list, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", list);
    end
    while ($fgets(line, fd) != 0) begin
      text = "";
      for (int i = 255; i >= 0; i--) begin
        if (line[8 * i +: 8] > 8'h20) begin
          text = {text, string'(line[8 * i +: 8])};
        end
      end
      if (text.len() != 0 && text.substr(0, 1) != "//") begin
        paths.push_back(text);
      end
    end
    $fclose(fd);

    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    bist_check();

    foreach (paths[i]) begin
      run_case(paths[i], 1'b0);
    end

    cut_window(paths[paths.size() - 1], 1'b1);
    run_case(paths[0], 1'b1);
    cut_window(paths[paths.size() - 1], 1'b0);
    run_case(paths[1], 1'b1);

    if (errors != 0) begin
      $fatal(1, "FAIL eng_tb: %0d errors", errors);
    end
    $display("PASS eng_tb: %0d windows", paths.size() + 2);
    $finish;
  end

endmodule
