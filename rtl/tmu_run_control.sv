// Run start and stop registers, the top's run state and the group run stages.
module tmu_run_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_start,
  input  logic       run_stop,
  output logic [3:0] group_run_start,
  output logic [3:0] group_run_stop,
  output logic       running,
  output logic       run_clear        // one cycle, clears the fail counters at t+9
);

  logic       start_q;
  logic       stop_q;
  logic [7:0] start_delay;

  // PIN REGISTERS
  // A stop that comes with a start is dropped here, so no later stage sees both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      start_q <= run_start;
      stop_q <= run_stop & ~run_start;
    end
  end

  // RUN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start_q | (running & ~stop_q);
    end
  end

  // GROUP STAGES
  // The four copies carry the same value and are kept apart so that each can
  // be placed next to its partition.
  for (genvar g = 0; g < 4; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_run_start[g] <= 1'b0;
        group_run_stop[g] <= 1'b0;
      end else begin
        group_run_start[g] <= start_q;
        group_run_stop[g] <= stop_q;
      end
    end
  end

  // FIRST RESULT OF THE RUN
  // The run's first result reaches the limit checks nine edges after the
  // start pin is sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[6:0], start_q};
    end
  end

  assign run_clear = start_delay[7];

endmodule
