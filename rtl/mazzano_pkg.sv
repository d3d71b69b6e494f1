package mazzano_pkg;

  localparam int CHANNELS = 4;
  localparam int NUM_SF = 6;
  localparam int BANKS = 4;

endpackage
