module regs #(
  parameter int CHANNELS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                reg_wr,
  input  logic                reg_rd,
  input  logic [6:0]          reg_addr,
  input  logic [15:0]         reg_wdata,
  output logic [15:0]         reg_rdata,
  output logic [CHANNELS-1:0] chan_en,
  output logic                core_srst,
  output logic                smp_srst,
  output logic                res_srst,
  output logic                res_en,
  output logic                spi_ev_en,
  output logic                irq_en,
  output logic [5:0]          sf_en,
  output logic [2:0]          cfg_l,
  output logic [3:0]          cfg_r,
  output logic [7:0]          cfg_t,
  output logic [4:0]          cfg_td,
  output logic [7:0]          cfg_timeout,
  output logic                spi_pop,
  input  logic [15:0]         spi_word,
  input  logic [4:0]          spi_count,
  input  logic                queue_full,
  input  logic                dropped_pulse,
  input  logic                missed_pulse,
  input  logic                done_pulse,
  input  logic                eng_busy,
  input  logic [15:0]         sf12_cycles,
  input  logic [15:0]         frame_count,
  input  logic                mbist_active,
  output logic                irq
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_SF_EN       = 7'h02;
  localparam logic [6:0] ADDR_DET_L       = 7'h03;
  localparam logic [6:0] ADDR_DET_R       = 7'h04;
  localparam logic [6:0] ADDR_DET_T       = 7'h05;
  localparam logic [6:0] ADDR_DET_TD      = 7'h06;
  localparam logic [6:0] ADDR_DET_TIMEOUT = 7'h07;
  localparam logic [6:0] ADDR_STATUS      = 7'h08;
  localparam logic [6:0] ADDR_EV_COUNT    = 7'h09;
  localparam logic [6:0] ADDR_EV_DATA     = 7'h0A;
  localparam logic [6:0] ADDR_DROPPED     = 7'h0B;
  localparam logic [6:0] ADDR_FRAME       = 7'h0C;
  localparam logic [6:0] ADDR_MISSED      = 7'h0D;
  localparam logic [6:0] ADDR_DONE        = 7'h0E;
  localparam logic [6:0] ADDR_SF12_CYC    = 7'h0F;
  localparam logic [6:0] ADDR_BUSY_LO     = 7'h10;
  localparam logic [6:0] ADDR_BUSY_HI     = 7'h11;
  localparam logic [6:0] ADDR_TIME_LO     = 7'h12;
  localparam logic [6:0] ADDR_TIME_HI     = 7'h13;
  localparam logic [6:0] ADDR_CNT_CLR     = 7'h14;

  logic        config_clk;
  logic        config_write;
  logic [15:0] ctrl_value;
  logic [CHANNELS-1:0] running;

  logic        clear_dropped;
  logic        clear_missed;
  logic        clear_done;
  logic        clear_counters;
  logic        event_clk;
  logic [15:0] dropped_count;
  logic [15:0] missed_count;
  logic [15:0] done_count;

  logic        busy_clk;
  logic        time_clk;
  logic        time_mid_clk;
  logic        time_high_clk;
  logic [15:0] busy_low;
  logic [15:0] busy_top;
  logic        busy_carry;
  logic        busy_full;
  logic        busy_step;
  logic [15:0] time_low;
  logic [15:0] time_low_next;
  logic [3:0]  time_low_0;
  logic [3:0]  time_low_1;
  logic [7:0]  time_low_2;
  logic [15:0] time_top;
  logic        time_carry;
  logic        time_full;

  logic        read_clk;
  logic        snapshot_busy;
  logic        snapshot_time;
  logic [15:0] busy_high;
  logic [15:0] time_high;
  logic [15:0] read_value;

  // configuration, clocked only on writes
  assign config_write = reg_wr & (reg_addr >= ADDR_CTRL) & (reg_addr <= ADDR_DET_TIMEOUT);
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


  clk_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write | reset_open),
    .test_enable(test_mode),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_en     <= '0;
      core_srst   <= 1'b0;
      smp_srst    <= 1'b0;
      res_srst    <= 1'b0;
      res_en      <= 1'b0;
      spi_ev_en   <= 1'b0;
      irq_en      <= 1'b0;
      sf_en       <= 6'h3F;
      cfg_l       <= 3'd3;
      cfg_r       <= 4'd4;
      cfg_t       <= 8'd24;
      cfg_td      <= 5'd10;
      cfg_timeout <= 8'd40;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_CTRL: begin
          chan_en   <= reg_wdata[CHANNELS-1:0];
          core_srst <= reg_wdata[8];
          smp_srst  <= reg_wdata[9];
          res_srst  <= reg_wdata[10];
          res_en    <= reg_wdata[12];
          spi_ev_en <= reg_wdata[13];
          irq_en    <= reg_wdata[14];
        end
        ADDR_SF_EN: begin
          sf_en <= reg_wdata[5:0];
        end
        ADDR_DET_L: begin
          cfg_l <= reg_wdata[2:0];
        end
        ADDR_DET_R: begin
          cfg_r <= reg_wdata[3:0];
        end
        ADDR_DET_T: begin
          cfg_t <= reg_wdata[7:0];
        end
        ADDR_DET_TD: begin
          cfg_td <= reg_wdata[4:0];
        end
        ADDR_DET_TIMEOUT: begin
          cfg_timeout <= reg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    ctrl_value                 = '0;
    ctrl_value[CHANNELS-1:0]   = chan_en;
    ctrl_value[8]              = core_srst;
    ctrl_value[9]              = smp_srst;
    ctrl_value[10]             = res_srst;
    ctrl_value[12]             = res_en;
    ctrl_value[13]             = spi_ev_en;
    ctrl_value[14]             = irq_en;
  end

  assign running = (core_srst || mbist_active) ? '0 : chan_en;

  // event counters, a write of any value clears and wins over a pulse
  assign clear_dropped  = reg_wr & (reg_addr == ADDR_DROPPED);
  assign clear_missed   = reg_wr & (reg_addr == ADDR_MISSED);
  assign clear_done     = reg_wr & (reg_addr == ADDR_DONE);
  assign clear_counters = reg_wr & ((reg_addr == ADDR_CNT_CLR) | (reg_addr == ADDR_CTRL));

  clk_gate u_event_gate (
    .clk        (clk),
    .enable     (dropped_pulse | missed_pulse | done_pulse | clear_dropped | clear_missed | clear_done | reset_open),
    .test_enable(test_mode),
    .gclk       (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      missed_count  <= '0;
      done_count    <= '0;
    end else begin
      if (clear_dropped) begin
        dropped_count <= '0;
      end else if (dropped_pulse && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (clear_missed) begin
        missed_count <= '0;
      end else if (missed_pulse && missed_count != 16'hFFFF) begin
        missed_count <= missed_count + 16'd1;
      end
      if (clear_done) begin
        done_count <= '0;
      end else if (done_pulse && done_count != 16'hFFFF) begin
        done_count <= done_count + 16'd1;
      end
    end
  end

  // engine busy cycles, counted in two halves: the carry into the upper half
  // is registered, so no 32-bit carry chain has to settle in one cycle
  assign busy_step = eng_busy & ~busy_full;

  clk_gate u_busy_gate (
    .clk        (clk),
    .enable     (busy_step | busy_carry | clear_counters | reset_open),
    .test_enable(test_mode),
    .gclk       (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_low <= '0;
      busy_top <= '0;
      busy_carry <= 1'b0;
      busy_full <= 1'b0;
    end else if (clear_counters) begin
      busy_low <= '0;
      busy_top <= '0;
      busy_carry <= 1'b0;
      busy_full <= 1'b0;
    end else begin
      if (busy_step) begin
        busy_low <= busy_low + 16'd1;
      end
      busy_carry <= busy_step & (busy_low == 16'hFFFF);
      if (busy_carry) begin
        busy_top <= busy_top + 16'd1;
      end
      if (busy_step && busy_top == 16'hFFFF && busy_low == 16'hFFFE) begin
        busy_full <= 1'b1;
      end
    end
  end

  // cycles since the last clear, stopped when saturated
  // The count takes the same values in every cycle as one 32-bit counter, but
  // its registers are split over three clock gates by how often they change:
  // bits 3:0 of the low half in every counted cycle, bits 7:4 when bits 3:0
  // are 15, and bits 15:8 with the upper half, the carry and the saturation
  // flag when bits 7:1 are all 1 (bits 7:0 at 254 or 255), while the carry is
  // set, and on a clear. Each gate is open in every cycle in which one of its
  // registers can take a new value, and from rst_n to the first edge after it.
  assign time_low      = {time_low_2, time_low_1, time_low_0};
  assign time_low_next = time_low + 16'd1;

  clk_gate u_time_gate (
    .clk        (clk),
    .enable     (~time_full | clear_counters | reset_open),
    .test_enable(test_mode),
    .gclk       (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_0 <= '0;
    end else if (clear_counters) begin
      time_low_0 <= '0;
    end else if (!time_full) begin
      time_low_0 <= time_low_next[3:0];
    end
  end

  clk_gate u_time_mid_gate (
    .clk        (clk),
    .enable     ((~time_full & (time_low[3:0] == 4'hF)) | clear_counters | reset_open),
    .test_enable(test_mode),
    .gclk       (time_mid_clk)
  );

  always_ff @(posedge time_mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_1 <= '0;
    end else if (clear_counters) begin
      time_low_1 <= '0;
    end else if (!time_full) begin
      time_low_1 <= time_low_next[7:4];
    end
  end

  clk_gate u_time_high_gate (
    .clk        (clk),
    .enable     ((~time_full & (time_low[7:1] == 7'h7F)) | time_carry | clear_counters | reset_open),
    .test_enable(test_mode),
    .gclk       (time_high_clk)
  );

  always_ff @(posedge time_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_2 <= '0;
      time_top <= '0;
      time_carry <= 1'b0;
      time_full <= 1'b0;
    end else if (clear_counters) begin
      time_low_2 <= '0;
      time_top <= '0;
      time_carry <= 1'b0;
      time_full <= 1'b0;
    end else begin
      if (!time_full) begin
        time_low_2 <= time_low_next[15:8];
      end
      time_carry <= ~time_full & (time_low == 16'hFFFF);
      if (time_carry) begin
        time_top <= time_top + 16'd1;
      end
      if (!time_full && time_top == 16'hFFFF && time_low == 16'hFFFE) begin
        time_full <= 1'b1;
      end
    end
  end

  // read port, with the high halves taken together with the low ones
  assign spi_pop       = reg_rd & (reg_addr == ADDR_EV_DATA);
  assign snapshot_busy = reg_rd & (reg_addr == ADDR_BUSY_LO);
  assign snapshot_time = reg_rd & (reg_addr == ADDR_TIME_LO);

  always_comb begin
    case (reg_addr)
      ADDR_ID:          read_value = 16'h4D43;
      ADDR_CTRL:        read_value = ctrl_value;
      ADDR_SF_EN:       read_value = {10'd0, sf_en};
      ADDR_DET_L:       read_value = {13'd0, cfg_l};
      ADDR_DET_R:       read_value = {12'd0, cfg_r};
      ADDR_DET_T:       read_value = {8'd0, cfg_t};
      ADDR_DET_TD:      read_value = {11'd0, cfg_td};
      ADDR_DET_TIMEOUT: read_value = {8'd0, cfg_timeout};
      ADDR_STATUS:      read_value = {9'd0, queue_full, (spi_count != 5'd0), mbist_active, 4'(running)};
      ADDR_EV_COUNT:    read_value = {11'd0, spi_count};
      ADDR_EV_DATA:     read_value = spi_word;
      ADDR_DROPPED:     read_value = dropped_count;
      ADDR_FRAME:       read_value = frame_count;
      ADDR_MISSED:      read_value = missed_count;
      ADDR_DONE:        read_value = done_count;
      ADDR_SF12_CYC:    read_value = sf12_cycles;
      ADDR_BUSY_LO:     read_value = busy_low;
      ADDR_BUSY_HI:     read_value = busy_high;
      ADDR_TIME_LO:     read_value = time_low;
      ADDR_TIME_HI:     read_value = time_high;
      default:          read_value = 16'd0;
    endcase
  end

  clk_gate u_read_gate (
    .clk        (clk),
    .enable     (reg_rd | reset_open),
    .test_enable(test_mode),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      busy_high <= '0;
      time_high <= '0;
    end else begin
      reg_rdata <= read_value;
      if (snapshot_busy) begin
        busy_high <= busy_top + {15'd0, busy_carry};
      end
      if (snapshot_time) begin
        time_high <= time_top + {15'd0, time_carry};
      end
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_en & (spi_count != 5'd0);
    end
  end

endmodule
