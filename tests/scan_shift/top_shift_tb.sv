`timescale 1ns/1ps

module top_shift_tb;

  localparam int CHAINS = 35;
  localparam int LONGEST = 520;

  `include "shift_check.svh"

  // SHIFT MODE
  // Both clock ports carry the shift clock and every functional input is
  // held, so only the chains move.
  tigress_tmu dut (
    .mclk (shift_clock), .hclk (shift_clock), .mrst_n (1'b1), .hrst_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .drv0_valid (1'b0), .drv0_data (64'd0), .drv0_ready (), .cmp0_valid (1'b0), .cmp0_data (64'd0), .cmp0_ready (),
    .drv1_valid (1'b0), .drv1_data (64'd0), .drv1_ready (), .cmp1_valid (1'b0), .cmp1_data (64'd0), .cmp1_ready (),
    .drv2_valid (1'b0), .drv2_data (64'd0), .drv2_ready (), .cmp2_valid (1'b0), .cmp2_data (64'd0), .cmp2_ready (),
    .drv3_valid (1'b0), .drv3_data (64'd0), .drv3_ready (), .cmp3_valid (1'b0), .cmp3_data (64'd0), .cmp3_ready (),
    .run_start (1'b0), .run_stop (1'b0),
    .ahb_hsel (1'b0), .ahb_haddr (16'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0), .ahb_hsize (3'd2),
    .ahb_hwdata (32'd0), .ahb_hready (1'b1), .ahb_hreadyout (), .ahb_hresp (), .ahb_hrdata (), .irq ()
  );

endmodule
