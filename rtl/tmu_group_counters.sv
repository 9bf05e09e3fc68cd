// Missing-edge and unmatched-compare counters, one of each per pin.
module tmu_group_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        missing,
  input  logic [2:0]  missing_pin,
  input  logic        unmatched,
  input  logic [2:0]  unmatched_pin,
  input  logic [3:0]  read_index,
  output logic [15:0] read_value
);

  logic [15:0] counter [16];        // missing edges of pins 0 to 7, then unmatched compares

  // COUNTERS
  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic hit;
    logic counter_full;

    if (index < 8) begin : g_missing
      assign hit = missing & (missing_pin == 3'(index));
    end else begin : g_unmatched
      assign hit = unmatched & (unmatched_pin == 3'(index - 8));
    end

    assign counter_full = &counter[index];

    // The clear of a new run takes the same edge as its first count.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= {15'd0, hit};
      end else if (hit & ~counter_full) begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

  // READ PORT
  assign read_value = counter[read_index];

endmodule
