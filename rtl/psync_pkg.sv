package psync_pkg;

  // sizing, 3 to 5; a build for a bench at another value defines CORRELATORS (make CORRELATORS=N)
`ifdef CORRELATORS
  localparam int CORRELATORS = `CORRELATORS;
`else
  localparam int CORRELATORS = 3;
`endif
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

  // partition history words, one 2P macro pair: 256 up to 8 slaves, 512 above
  /* verilator lint_off UNUSEDPARAM */
  // the depths choose the macros only in a build that defines CORRELATORS
  localparam int HISTORY_DEPTH = 2 ** HISTORY_ADDRESS_BITS;
  /* verilator lint_on UNUSEDPARAM */
  localparam int HISTORY_INDEX_BITS = HISTORY_ADDRESS_BITS + 1;

  // combiner history: network slaves x 8 epochs
  localparam int EPOCHS = 8;
  localparam int EPOCH_BITS = $clog2(EPOCHS);
  localparam int ID_BITS = $clog2(NETWORK_SLAVES);
  localparam int COMBINER_ADDRESS_BITS = ID_BITS + EPOCH_BITS;
  /* verilator lint_off UNUSEDPARAM */
  localparam int COMBINER_DEPTH = 2 ** COMBINER_ADDRESS_BITS;
  /* verilator lint_on UNUSEDPARAM */
  localparam int COMBINER_INDEX_BITS = COMBINER_ADDRESS_BITS + 2;

  // partition indices and widths
  localparam int SLAVE_BITS = $clog2(SLAVES);
  localparam int DUMP_BITS = $clog2(HISTORY_DUMPS);
  localparam int RECORD_BITS = 6 * MANTISSA_BITS + EXPONENT_BITS;
  localparam int STAMP_BITS = 17;
  localparam int SNAPSHOT_BITS = 2 * STAMP_BITS + 3 + 7 + 16;

  // gold code
  localparam logic [CODE_STAGES-1:0] G1_START = 14'h3FFF;
  localparam logic [13:0] LAST_CHIP = 14'(CODE_LENGTH - 1);

  // chip 10229 is the inverted parity of these seed bits, since g2 is linear in its seed and g1[13] is 1 there
  localparam logic [CODE_STAGES-1:0] LAST_CHIP_SEED_MASK = 14'h3E62;

  // register reset values
  localparam logic [31:0] CODE_BASE_RESET = 32'h2762_7627;
  localparam logic [15:0] SLOT_LENGTH_RESET = 16'd260;
  localparam logic [8:0] SLOT_COUNT_RESET = 9'd256;
  localparam logic [3:0] STEP_RESET = 4'd8;
  localparam logic [3:0] RQ_SHIFT_RESET = 4'd4;

endpackage
