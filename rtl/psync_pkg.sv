package psync_pkg;

  // sizing
  localparam int CORRELATORS = 4;
  localparam int SLAVES = 2 * CORRELATORS;
  localparam int PARTITIONS = 4;
  localparam int NETWORK_SLAVES = PARTITIONS * SLAVES;

  // code
  localparam int CODE_LENGTH = 10230;
  localparam int CODE_STAGES = 14;

  // dump record layout
  localparam int MANTISSA_BITS = 10;
  localparam int EXPONENT_BITS = 4;
  localparam int ACCUMULATOR_BITS = 24;

  // partition history: slaves x 32 dumps
  localparam int HISTORY_DUMPS = 32;
  localparam int HISTORY_ADDRESS_BITS = $clog2(SLAVES * HISTORY_DUMPS);

  // combiner history: network slaves x 8 epochs
  localparam int EPOCHS = 8;

  // register reset values
  localparam logic [31:0] CODE_BASE_RESET = 32'h2762_7627;
  localparam logic [15:0] SLOT_LENGTH_RESET = 16'd260;
  localparam logic [8:0] SLOT_COUNT_RESET = 9'd256;

endpackage
