`timescale 1ns/1ps

module group_shift_tb;

  localparam int CHAINS = 7;
  localparam int LONGEST = 500;
  localparam int CYCLES = LONGEST + 300;

  logic mclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

  always #20.0 mclk = ~mclk;

  // SHIFT MODE
  // Every functional input is held, so only the chains move.
  tmu_group dut (
    .mclk (mclk), .mrst_n (1'b1), .scan_en (1'b1), .test_mode (1'b1),
    .scan_in (scan_in), .scan_out (scan_out),
    .drv_valid (1'b0), .drv_data (64'd0), .drv_ready (),
    .cmp_valid (1'b0), .cmp_data (64'd0), .cmp_ready (),
    .run_start (1'b0), .run_stop (1'b0),
    .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr (10'd0), .cfg_wdata (32'd0),
    .cfg_ack (), .cfg_error (), .cfg_rdata (),
    .res_valid (), .res_data ()
  );

  // The input changes half a period after the rising edge, and the output
  // is sampled just before the next one.
  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge mclk);
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      @(posedge mclk);
      #19.0;
      seen[cycle] = scan_out;
    end

    // Each chain must show its input again after exactly one lag of at most
    // LONGEST cycles, over the last 300 cycles.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag_found;
      lag_found = -1;
      for (int lag = 1; lag <= LONGEST; lag++) begin
        bit same;
        same = 1'b1;
        for (int cycle = LONGEST; cycle < CYCLES; cycle++)
          if (seen[cycle][chain] !== sent[cycle - lag + 1][chain]) same = 1'b0;
        if (same) begin
          if (lag_found >= 0) failures++;
          lag_found = lag;
        end
      end
      if (lag_found < 0) begin
        $display("SCAN FAIL chain %0d shows no shifted copy of its input", chain);
        failures++;
      end else begin
        $display("chain %0d shifts through %0d flops", chain, lag_found);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
