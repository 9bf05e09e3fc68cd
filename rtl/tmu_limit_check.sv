// Result input register, limit check and fail counters of one group.
module tmu_limit_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run_clear,
  input  logic [7:0][31:0] limit,

  // PARTITION RESULTS
  input  logic             res_valid,
  input  logic [40:0]      res_data,

  // CHECKED RESULT
  output logic             result_valid,
  output logic             result_fail,
  output logic [41:0]      result_entry,     // {vector, delay, fail, range, tset, polarity, pin}
  output logic [7:0][15:0] fail_count
);

  logic        res_valid_q;
  logic [40:0] res_data_q;
  logic [31:0] limit_q;
  logic [15:0] delay;
  logic [2:0]  pin;
  logic        counter_enable;
  logic        counter_clk;

  // INPUT REGISTERS
  // The limit is chosen here by the pin of the result still in the partition's
  // output register, so the check has a full cycle for the compares.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data_q <= res_data;
    limit_q <= limit[res_data[2:0]];
  end

  // CHECK
  assign delay = res_data_q[23:8];
  assign pin = res_data_q[2:0];
  assign result_fail = res_data_q[40] | delay < limit_q[15:0] | delay > limit_q[31:16];
  assign result_valid = res_valid_q;
  assign result_entry = {res_data_q[39:8], result_fail, res_data_q[40], res_data_q[7:0]};

  // FAIL COUNTERS
  // Open during reset, for the same reason as the LIMIT table's gate.
  assign counter_enable = run_clear | (res_valid_q & result_fail) | ~rst_n;

  tmu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // The run's first result is checked at the clear edge and counts from zero.
  for (genvar p = 0; p < 8; p++) begin : g_pin
    logic hit;

    assign hit = res_valid_q & result_fail & pin == 3'(p);

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_count[p] <= '0;
      end else if (run_clear) begin
        fail_count[p] <= {15'd0, hit};
      end else if (hit & fail_count[p] != 16'hFFFF) begin
        fail_count[p] <= fail_count[p] + 16'd1;
      end
    end
  end

endmodule
