// Shared sizes and record fields of tigress-tmu.
package tmu_pkg;

  // SIZING
  localparam int TMU_BINS = 8;
  localparam int BIN_INDEX_BITS = 4;

  // RECORD FIELDS
  localparam int RECORD_BITS = 64;
  localparam int PIN_MSB = 63;
  localparam int PIN_LSB = 59;
  localparam int POLARITY_BIT = 58;
  localparam int TSET_MSB = 57;
  localparam int TSET_LSB = 54;
  localparam int VECTOR_MSB = 53;
  localparam int VECTOR_LSB = 38;
  localparam int TIME_MSB = 37;
  localparam int TIME_BITS = 38;
  localparam int DESKEW_BITS = 32;

  // RESULT FIELDS
  localparam int RESULT_BITS = 41;
  localparam int RESULT_RANGE_BIT = 40;
  localparam int RESULT_VECTOR_LSB = 24;
  localparam int RESULT_DELAY_LSB = 8;
  localparam int RESULT_TSET_LSB = 4;
  localparam int RESULT_POLARITY_BIT = 3;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_BITS = 10;

  // RUN TIMING
  localparam int DRAIN_LIMIT = 1024;

endpackage
