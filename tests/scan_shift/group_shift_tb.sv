`timescale 1ns/1ps

module group_shift_tb;

  localparam int CHAINS = 7;
  localparam int LONGEST = 500;

  `include "shift_check.svh"

  // SHIFT MODE
  // Every functional input is held, so only the chains move.
  tmu_group dut (
    .mclk (shift_clock), .mrst_n (1'b1), .scan_en (1'b1), .test_mode (1'b1),
    .scan_in (scan_in), .scan_out (scan_out),
    .drv_valid (1'b0), .drv_data (64'd0), .drv_ready (),
    .cmp_valid (1'b0), .cmp_data (64'd0), .cmp_ready (),
    .run_start (1'b0), .run_stop (1'b0),
    .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr (10'd0), .cfg_wdata (32'd0),
    .cfg_ack (), .cfg_error (), .cfg_rdata (),
    .res_valid (), .res_data ()
  );

endmodule
