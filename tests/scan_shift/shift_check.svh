  localparam int CYCLES = LONGEST + 300;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

  always #20.0 shift_clock = ~shift_clock;

  // The input changes half a period after the rising edge, and the output
  // is sampled just before the next one.
  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      scan_in = CHAINS'({$urandom, $urandom});
      sent[cycle] = scan_in;
      @(posedge shift_clock);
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
