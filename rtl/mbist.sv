module mbist #(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   trst_n,
  input  logic                   start_tck,
  input  logic                   abort_tck,
  output logic [15:0]            status,
  output logic                   hold,
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [9:0]             bist_addr,
  output logic [63:0]            bist_din,
  output logic [63:0]            bist_bm,
  input  logic [CHANNELS*64-1:0] ring_q,
  input  logic [CHANNELS*64-1:0] acc_q,
  input  logic [4*32-1:0]        bank_q
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    LEAVE,
    RELEASE
  } state_t;

  logic        start_sync;
  logic        abort_sync;
  logic        trst_sync_n;
  logic        sync_ready;
  logic        start_armed;
  logic        start_delayed;
  logic        start_prev;
  logic        start_go;
  logic        abort_go;
  logic        test_clk;

  state_t      state;
  logic [1:0]  wait_count;
  logic [2:0]  element;
  logic [9:0]  address;
  logic        second_op;
  logic        write_value;
  logic        expect_value;
  logic        aborted;
  logic        done;
  logic [11:0] fail_map;

  logic        element_down;
  logic        element_has_read;
  logic        element_has_write;
  logic        element_read_value;
  logic        op_is_read;
  logic        op_last_in_word;
  logic        word_last;
  logic        element_last;

  logic        compare_d1;
  logic        compare_d2;
  logic        expect_d1;
  logic        expect_d2;
  logic [11:0] mismatch;

  // requests from the tap
  sync2 u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_tck),
    .q    (start_sync)
  );

  sync2 u_abort_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (abort_tck),
    .q    (abort_sync)
  );

  sync2 u_trst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (trst_n),
    .q    (trst_sync_n)
  );

  sync2 u_ready_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (sync_ready)
  );

  // a start bit left at 1 across rst_n must be seen at 0 before it counts.
  // the edge is taken one cycle late because start and abort change
  // together in the tap but may leave their synchronisers a cycle apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed   <= 1'b0;
      start_delayed <= 1'b0;
      start_prev    <= 1'b0;
    end else begin
      start_armed   <= start_armed | (sync_ready & ~start_sync);
      start_delayed <= start_sync;
      start_prev    <= start_delayed;
    end
  end

  assign start_go = (state == IDLE) & start_armed & start_delayed & ~start_prev & ~abort_sync & trst_sync_n;
  assign abort_go = (abort_sync | ~trst_sync_n) & ((state == ENTER) | (state == SETTLE) | (state == MARCH));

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

  // the sequencer and the compare logic only run during a test
  clk_gate u_mbist_gate (
    .clk        (clk),
    .enable     (start_go | (state != IDLE) | reset_open),
    .test_enable(test_mode),
    .gclk       (test_clk)
  );

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign element_down       = (element >= 3'd3);
  assign element_has_read   = (element != 3'd0);
  assign element_has_write  = (element != 3'd5);
  assign element_read_value = (element == 3'd2) | (element == 3'd4);
  assign op_is_read         = element_has_read & ~second_op;
  assign op_last_in_word    = ~element_has_read | ~element_has_write | second_op;
  assign word_last          = element_down ? (address == 10'd0) : (address == 10'd1023);
  assign element_last       = (element == 3'd5);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      element      <= '0;
      address      <= '0;
      second_op    <= 1'b0;
      hold         <= 1'b0;
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      write_value  <= 1'b0;
      expect_value <= 1'b0;
      aborted      <= 1'b0;
      done         <= 1'b0;
    end else if (abort_go) begin
      state      <= LEAVE;
      wait_count <= '0;
      aborted    <= 1'b1;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_go) begin
            state      <= ENTER;
            wait_count <= '0;
            hold       <= 1'b1;
            aborted    <= 1'b0;
            done       <= 1'b0;
          end
        end

        // core held idle before the memories change port
        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state      <= SETTLE;
            wait_count <= '0;
            bist_en    <= 1'b1;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state     <= MARCH;
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          bist_men     <= 1'b1;
          bist_ren     <= op_is_read;
          bist_wen     <= ~op_is_read;
          bist_addr    <= address;
          write_value  <= element[0];
          expect_value <= element_read_value;
          if (!op_last_in_word) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!word_last) begin
              address <= element_down ? address - 10'd1 : address + 10'd1;
            end else if (!element_last) begin
              element <= element + 3'd1;
              address <= (element >= 3'd2) ? 10'd1023 : 10'd0;
            end else begin
              state      <= LEAVE;
              wait_count <= '0;
            end
          end
        end

        LEAVE: begin
          bist_men   <= 1'b0;
          bist_wen   <= 1'b0;
          bist_ren   <= 1'b0;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state      <= RELEASE;
            wait_count <= '0;
            bist_en    <= 1'b0;
          end
        end

        default: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= IDLE;
            hold  <= 1'b0;
            done  <= ~aborted;
          end
        end
      endcase
    end
  end

  // read data reaches the pin registers two cycles after the read
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_d1 <= 1'b0;
      compare_d2 <= 1'b0;
      expect_d1  <= 1'b0;
      expect_d2  <= 1'b0;
    end else begin
      compare_d1 <= bist_men & bist_ren;
      compare_d2 <= compare_d1;
      expect_d1  <= expect_value;
      expect_d2  <= expect_d1;
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_compare
    if (memory < CHANNELS) begin : g_channel
      assign mismatch[memory]     = |(ring_q[memory*64 +: 64] ^ {64{expect_d2}});
      assign mismatch[4 + memory] = |(acc_q[memory*64 +: 64] ^ {64{expect_d2}});
    end else begin : g_absent
      assign mismatch[memory]     = 1'b0;
      assign mismatch[4 + memory] = 1'b0;
    end
    assign mismatch[8 + memory] = |(bank_q[memory*32 +: 32] ^ {32{expect_d2}});
  end

  // an aborted test reports no failures
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else if (start_go || abort_go) begin
      fail_map <= '0;
    end else if (compare_d2 && !aborted) begin
      fail_map <= fail_map | mismatch;
    end
  end

  assign bist_din = {64{write_value}};
  assign bist_bm  = {64{1'b1}};
  assign status   = {fail_map, 1'b0, (fail_map != 12'd0), done, (state != IDLE)};

endmodule
