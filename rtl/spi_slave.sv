module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_spi_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic        read_frame;
  logic [15:0] shift_out;
  logic [6:0]  hold_addr;
  logic [15:0] hold_data;
  logic        write_toggle;
  logic        read_toggle;
  logic        long_frame;
  logic        cs_high;
  logic        bus_ready;
  logic        write_sync;
  logic        read_sync;
  logic        write_seen;
  logic        read_seen;
  logic        read_capture;
  logic        read_data_clk;
  logic [15:0] read_data;
  logic        sclk_inverted;
  logic        out_clk;

  // the frame logic is held in reset between frames, but not in test mode
  // where spi_cs_n is a free scan input. rst_spi_n is released only by
  // spi_sclk edges, so the frame logic takes the core domain's bus_ready
  // instead, which rises while spi_cs_n is high and lets the first frame
  // after rst_n through
  assign frame_rst_n = test_mode ? rst_spi_n : (bus_ready & ~spi_cs_n);

  // receive shift
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= '0;
      shift_in   <= '0;
      read_frame <= 1'b0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        read_frame <= spi_mosi;
      end
    end
  end

  // address, data and request toggles, kept across spi_cs_n high
  always_ff @(posedge spi_sclk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      hold_addr    <= '0;
      hold_data    <= '0;
      write_toggle <= 1'b0;
      read_toggle  <= 1'b0;
      long_frame   <= 1'b0;
    end else begin
      if (bit_count == 6'd7) begin
        hold_addr <= {shift_in[5:0], spi_mosi};
        if (read_frame) begin
          read_toggle <= ~read_toggle;
        end
      end
      if (bit_count == 6'd31 && !read_frame) begin
        hold_data    <= {shift_in, spi_mosi};
        write_toggle <= ~write_toggle;
      end
      if (bit_count == 6'd0) begin
        long_frame <= 1'b0;
      end else if (bit_count >= 6'd32) begin
        long_frame <= 1'b1;
      end
    end
  end

  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_data;

  // transmit on falling edges, bit 15 ahead of rising edge 17. in test mode
  // the mux passes the clock itself, so that every scanned register shifts on
  // the rising edge
  assign sclk_inverted = ~spi_sclk;

  clk_mux u_out_clk_mux (
    .clk_func   (sclk_inverted),
    .clk_test   (spi_sclk),
    .select_test(test_mode),
    .clk_out    (out_clk)
  );

  always_ff @(posedge out_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (bit_count == 6'd16 && read_frame) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // requests into the core domain
  sync2 u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_high)
  );

  sync2 u_write_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_toggle),
    .q    (write_sync)
  );

  sync2 u_read_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_toggle),
    .q    (read_sync)
  );

  // a write is applied only once the frame has ended, so that a frame
  // longer than 32 bits can still be thrown away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready    <= 1'b0;
      write_seen   <= 1'b0;
      read_seen    <= 1'b0;
      reg_wr       <= 1'b0;
      reg_rd       <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      bus_ready    <= bus_ready | cs_high;
      reg_wr       <= 1'b0;
      reg_rd       <= read_sync ^ read_seen;
      read_seen    <= read_sync;
      read_capture <= reg_rd;
      if (cs_high && (write_sync ^ write_seen)) begin
        write_seen <= write_sync;
        reg_wr     <= ~long_frame;
      end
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

  // read data, held until the next read
  clk_gate u_read_gate (
    .clk        (clk),
    .enable     (read_capture | reset_open),
    .test_enable(test_mode),
    .gclk       (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= reg_rdata;
    end
  end

endmodule
