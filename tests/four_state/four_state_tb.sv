`timescale 1ns/1ps

module four_state_tb;

  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic mrst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic [34:0] scan_out;
  logic [3:0] drive_ready;
  logic [3:0] compare_ready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  always #4.3475 mclk = ~mclk;
  always #10.0 hclk = ~hclk;

  // Every input is held at a known level and the outputs start unknown.
  tigress_tmu dut (
    .mclk (mclk), .hclk (hclk), .mrst_n (mrst_n), .hrst_n (hrst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (35'd0), .scan_out (scan_out),
    .drv0_valid (1'b0), .drv0_data (64'd0), .drv0_ready (drive_ready[0]),
    .cmp0_valid (1'b0), .cmp0_data (64'd0), .cmp0_ready (compare_ready[0]),
    .drv1_valid (1'b0), .drv1_data (64'd0), .drv1_ready (drive_ready[1]),
    .cmp1_valid (1'b0), .cmp1_data (64'd0), .cmp1_ready (compare_ready[1]),
    .drv2_valid (1'b0), .drv2_data (64'd0), .drv2_ready (drive_ready[2]),
    .cmp2_valid (1'b0), .cmp2_data (64'd0), .cmp2_ready (compare_ready[2]),
    .drv3_valid (1'b0), .drv3_data (64'd0), .drv3_ready (drive_ready[3]),
    .cmp3_valid (1'b0), .cmp3_data (64'd0), .cmp3_ready (compare_ready[3]),
    .run_start (1'b0), .run_stop (1'b0),
    .ahb_hsel (1'b0), .ahb_haddr (16'd0), .ahb_htrans (2'd0), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hwdata (32'd0), .ahb_hready (1'b1),
    .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata), .irq (irq)
  );

  // CHECK AFTER RESET
  // Both resets are released after 40 ns, and the outputs are read 16 hclk
  // periods later, once every synchroniser has settled.
  initial begin
    #40;
    mrst_n = 1'b1;
    hrst_n = 1'b1;
    #320;
    // The reduction XOR is unknown when any bit is. Icarus gives a wrong
    // $isunknown on a concatenation.
    if ((^{drive_ready, compare_ready, hreadyout, hresp, hrdata, irq}) === 1'bx)
      $display("FOUR-STATE FAIL control outputs after reset: ready %b %b hreadyout %b hresp %b irq %b hrdata %h",
               drive_ready, compare_ready, hreadyout, hresp, irq, hrdata);
    else
      $display("FOUR-STATE PASS ready %b %b hreadyout %b hresp %b irq %b", drive_ready, compare_ready, hreadyout,
               hresp, irq);
    $finish;
  end

endmodule
