module jtag_host (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  realtime half_period = 25ns;

  localparam int SHIFT_IR = 0;
  localparam int SHIFT_DR = 1;
  localparam int PULSE_TRST = 2;
  localparam int RESET_BY_TMS = 3;
  localparam int ENTER_SHIFT_DR = 4;

  // requests are served by one process, in order
  int          request_kind[$];
  int          request_bits[$];
  logic [63:0] request_data[$];
  logic [63:0] reply;
  int          issued = 0;
  int          served = 0;
  event        requested;
  event        answered;

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_period);
    tdo_value = tdo;
    tck = 1'b1;
    #(half_period);
    tck = 1'b0;
  endtask

  initial begin
    int kind, bits;
    logic [63:0] data;
    logic bit_out;
    logic [4:0] path;
    int path_length;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    forever begin
      if (request_kind.size() == 0)
        @(requested);
      kind = request_kind.pop_front();
      bits = request_bits.pop_front();
      data = request_data.pop_front();
      reply = '0;
      if (kind == PULSE_TRST) begin
        trst_n = 1'b0;
        #(4 * half_period);
        trst_n = 1'b1;
        step(1'b0, 1'b0, bit_out);
      end else begin
        // tms path from Run-Test/Idle into Shift-IR or Shift-DR, or five ones to Test-Logic-Reset
        path = (kind == SHIFT_IR) ? 5'b00011 : (kind == RESET_BY_TMS) ? 5'b11111 : 5'b00001;
        path_length = (kind == SHIFT_IR) ? 4 : (kind == RESET_BY_TMS) ? 5 : 3;
        for (int k = 0; k < path_length; k++)
          step(path[k], 1'b0, bit_out);
        if (kind == RESET_BY_TMS) begin
          step(1'b0, 1'b0, bit_out);
        end else begin
          for (int i = 0; i < bits; i++) begin
            step(kind != ENTER_SHIFT_DR && i == bits - 1, data[i], bit_out);
            reply[i] = bit_out;
          end
          if (kind != ENTER_SHIFT_DR) begin
            step(1'b1, 1'b0, bit_out);
            step(1'b0, 1'b0, bit_out);
          end
        end
      end
      served++;
      ->answered;
    end
  end

  task automatic request(int kind, int bits, logic [63:0] data, output logic [63:0] out);
    int ticket = issued;
    issued++;
    request_kind.push_back(kind);
    request_bits.push_back(bits);
    request_data.push_back(data);
    ->requested;
    while (served <= ticket)
      @(answered);
    out = reply;
  endtask

  task automatic pulse_trst();
    logic [63:0] out;
    request(PULSE_TRST, 0, '0, out);
  endtask

  // five ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_by_tms();
    logic [63:0] out;
    request(RESET_BY_TMS, 0, '0, out);
  endtask

  // from Run-Test/Idle into Shift-DR, shifting bits and staying there
  task automatic enter_shift_dr(int bits, logic [63:0] data_in);
    logic [63:0] out;
    request(ENTER_SHIFT_DR, bits, data_in, out);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    request(SHIFT_IR, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    request(SHIFT_DR, bits, data_in, data_out);
  endtask

endmodule
