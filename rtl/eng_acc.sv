module eng_acc #(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [2:0]             chan,
  input  logic [3:0]             sf,
  input  logic                   accumulate,
  input  logic                   acc_valid,
  input  logic [2:0]             level_shift,
  input  logic                   fetch,
  input  logic [11:0]            fetch_point,
  input  logic                   mag_valid,
  input  logic [11:0]            mag_point,
  input  logic [4:0]             mag,
  output logic [CHANNELS-1:0]    acc_req,
  output logic                   acc_we,
  output logic [9:0]             acc_addr,
  output logic [63:0]            acc_wdata,
  input  logic [CHANNELS*64-1:0] acc_q,
  output logic [7:0]             peak_level,
  output logic [11:0]            peak_point,
  output logic [19:0]            total
);

  // spectrum base by SF
  logic [9:0] base;

  assign base = ~(10'h3ff >> (4'd12 - sf));

  // one read and one write every eight outputs, three cycles apart
  logic store;

  assign store = mag_valid && accumulate && (mag_point[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req <= '0;
      acc_we <= 1'b0;
      acc_addr <= '0;
    end else if (clear) begin
      acc_req <= '0;
      acc_we <= 1'b0;
    end else begin
      acc_req <= '0;
      acc_we <= 1'b0;
      if (store) begin
        acc_req <= CHANNELS'(1) << chan;
        acc_we <= 1'b1;
        acc_addr <= base | {1'b0, mag_point[11:3]};
      end else if (fetch && accumulate && acc_valid && (fetch_point[2:0] == 3'd0)) begin
        acc_req <= CHANNELS'(1) << chan;
        acc_addr <= base | {1'b0, fetch_point[11:3]};
      end
    end
  end

  // accumulator word from the channel's pin register, two cycles after the read
  logic [1:0]  fetched;
  logic [63:0] previous;
  logic [63:0] selected;

  always_comb begin
    selected = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan == 3'(c)) begin
        selected = acc_q[64 * c +: 64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
      previous <= '0;
    end else begin
      fetched <= {fetched[0], acc_req != '0 && !acc_we};
      if (fetched[1]) begin
        previous <= selected;
      end
    end
  end

  // acc - (acc >> L) + mag, saturating at 255
  logic [7:0] old_bin;
  logic [8:0] new_bin;
  logic [7:0] value;

  assign old_bin = acc_valid ? previous[8 * mag_point[2:0] +: 8] : 8'd0;
  assign new_bin = {1'b0, old_bin - (old_bin >> level_shift)} + {4'd0, mag};
  assign value = !accumulate ? {3'd0, mag} : (new_bin[8] ? 8'hff : new_bin[7:0]);

  logic        value_valid;
  logic [7:0]  value_q;
  logic [11:0] value_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_q <= '0;
      value_point <= '0;
      acc_wdata <= '0;
    end else begin
      value_valid <= mag_valid && !clear;
      value_q <= value;
      value_point <= mag_point;
      // one constant select per byte lane: Yosys writes a store at a variable offset
      // as a select that starts below bit 0, which Verilator then reads as all zeros
      for (int b = 0; b < 8; b++) begin
        if (mag_valid && (mag_point[2:0] == 3'(b))) begin
          acc_wdata[8 * b +: 8] <= value;
        end
      end
    end
  end

  // peak in output order, the first maximum wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_level <= '0;
      peak_point <= '0;
      total <= '0;
    end else if (value_valid) begin
      if (value_point == 12'd0) begin
        peak_level <= value_q;
        peak_point <= '0;
        total <= {12'd0, value_q};
      end else begin
        if (value_q > peak_level) begin
          peak_level <= value_q;
          peak_point <= value_point;
        end
        total <= total + {12'd0, value_q};
      end
    end
  end

endmodule
