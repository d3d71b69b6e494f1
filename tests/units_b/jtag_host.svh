task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #25;
  tck = 1'b1;
  tdo_value = tdo;
  #25;
  tck = 1'b0;
endtask

task automatic jtag_reset();
  logic unused;
  repeat (5) jtag_clock(1'b1, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
endtask

task automatic jtag_shift_ir(input logic [3:0] value, output logic [3:0] captured);
  logic unused;
  jtag_clock(1'b1, 1'b0, unused);
  jtag_clock(1'b1, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
  for (int index = 0; index < 4; index++) begin
    jtag_clock(index == 3, value[index], captured[index]);
  end
  jtag_clock(1'b1, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
endtask

task automatic jtag_shift_dr(input logic [63:0] value, input int bits, output logic [63:0] captured);
  logic unused;
  captured = '0;
  jtag_clock(1'b1, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
  for (int index = 0; index < bits; index++) begin
    jtag_clock(index == bits - 1, value[index], captured[index]);
  end
  jtag_clock(1'b1, 1'b0, unused);
  jtag_clock(1'b0, 1'b0, unused);
endtask
