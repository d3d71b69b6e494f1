module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  realtime half_period = 50ns;

  // one process shifts every frame, so callers only queue a request and wait for its reply
  int          request_bits[$];
  logic [63:0] request_data[$];
  bit          request_open[$];
  logic [63:0] reply;
  int          issued = 0;
  int          served = 0;
  bit          close_request = 1'b0;
  event        requested;
  event        answered;
  event        closing;

  initial begin
    int bits;
    logic [63:0] tx;
    bit keep_open;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    forever begin
      if (request_bits.size() == 0)
        @(requested);
      bits = request_bits.pop_front();
      tx = request_data.pop_front();
      keep_open = request_open.pop_front();
      reply = '0;

      // mode 0: mosi changes while sclk is low, miso is sampled just before each rising edge
      cs_n = 1'b0;
      for (int i = bits - 1; i >= 0; i--) begin
        mosi = tx[i];
        #(half_period);
        reply[i] = miso;
        sclk = 1'b1;
        #(half_period);
        sclk = 1'b0;
      end
      mosi = 1'b0;
      if (keep_open) begin
        served++;
        ->answered;
        if (!close_request)
          @(closing);
        close_request = 1'b0;
      end else begin
        #(half_period);
      end
      cs_n = 1'b1;
      #(2 * half_period);
      if (!keep_open) begin
        served++;
        ->answered;
      end
    end
  end

  task automatic frame(input int bits, input logic [63:0] tx, output logic [63:0] rx, input bit keep_open = 1'b0);
    int ticket = issued;
    issued++;
    request_bits.push_back(bits);
    request_data.push_back(tx);
    request_open.push_back(keep_open);
    ->requested;
    while (served <= ticket)
      @(answered);
    rx = reply;
  endtask

  // a frame left open: the write is applied when end_frame raises spi_cs_n
  task automatic end_frame();
    close_request = 1'b1;
    ->closing;
    #(4 * half_period);
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [63:0] rx;
    frame(32, {32'h0, 1'b0, address, 8'h00, data}, rx);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    logic [63:0] rx;
    frame(32, {32'h0, 1'b1, address, 8'h00, 16'h0000}, rx);
    data = rx[15:0];
  endtask

endmodule
