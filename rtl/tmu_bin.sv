// One accumulator bin behind its own clock gate.
module tmu_bin (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        update,
  input  logic [15:0] delay,
  input  logic        write,
  input  logic [1:0]  write_word,
  input  logic [31:0] write_data,
  output logic [15:0] minimum,
  output logic [15:0] maximum,
  output logic [39:0] sum,
  output logic [23:0] count,
  output logic        overflow
);

  logic        bin_clock;
  logic        count_full;                 // count reads 2^24-1
  logic        next_count_full;
  logic        counted;
  logic        lower;
  logic        higher;
  logic [16:0] low_sum;
  logic [23:0] high_sum;
  logic [39:0] added_sum;
  logic [23:0] next_count;
  logic [15:0] update_minimum;
  logic [15:0] update_maximum;
  logic [39:0] update_sum;
  logic [23:0] update_count;
  logic        update_overflow;
  logic [3:0]  write_select;

  // CLOCK GATE
  // The gate is also open in reset, so the bin takes its reset value even
  // when the reset has been low since power-up.
  tmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (update | clear | write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bin_clock)
  );

  // UPDATE
  // The gate opens only for an update, a write or the clear, and a write
  // never meets an update, so the update terms are qualified by the early
  // write select rather than by the late bin select. During a write every
  // field keeps its value and only the written word is replaced.
  assign counted = ~write & ~count_full;
  assign lower = ~write & (delay < minimum);
  assign higher = ~write & (delay > maximum);

  // The upper 24 bits only ever count up by one, so they are incremented
  // beside the 16-bit add and picked by its carry.
  assign low_sum = {1'b0, sum[15:0]} + {1'b0, delay & {16{counted}}};
  assign high_sum = sum[39:16] + 1'b1;
  assign added_sum = {low_sum[16] ? high_sum : sum[39:16], low_sum[15:0]};
  assign next_count = count + 1'b1;

  // RUN CLEAR
  // The clear takes the edge at which the first compare of the run would
  // reach the bins. That compare met the pair table in its own clear, so it
  // is never matched and the clear never meets an update. The clear is
  // applied after the adder to keep its wide fanout off the sum path.
  always_comb begin
    if (clear) begin
      update_minimum = 16'hFFFF;
      update_maximum = '0;
      update_sum = '0;
      update_count = '0;
      update_overflow = 1'b0;
    end else begin
      update_minimum = lower ? delay : minimum;
      update_maximum = higher ? delay : maximum;
      update_sum = added_sum;
      update_count = counted ? next_count : count;
      update_overflow = overflow | (~write & &count[23:1]);
    end
  end

  // FULL COUNT
  // Kept as a flag beside the count, so the full test does not sit in front
  // of the sum adder.
  always_comb begin
    if (write_select[0]) begin
      next_count_full = &write_data[23:0];
    end else if (clear) begin
      next_count_full = 1'b0;
    end else begin
      next_count_full = count_full | (counted & (count == 24'hFFFFFE));
    end
  end

  // WRITE
  assign write_select = {4{write}} & (4'b0001 << write_word);

  always_ff @(posedge bin_clock or negedge reset_n) begin
    if (!reset_n) begin
      minimum <= 16'hFFFF;
      maximum <= '0;
      sum <= '0;
      count <= '0;
      count_full <= 1'b0;
      overflow <= 1'b0;
    end else begin
      count_full <= next_count_full;
      overflow <= write_select[0] ? write_data[31] : update_overflow;
      count <= write_select[0] ? write_data[23:0] : update_count;
      maximum <= write_select[1] ? write_data[31:16] : update_maximum;
      minimum <= write_select[1] ? write_data[15:0] : update_minimum;
      sum[31:0] <= write_select[2] ? write_data : update_sum[31:0];
      sum[39:32] <= write_select[3] ? write_data[7:0] : update_sum[39:32];
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      assert (!update);
    end
    if (write) begin
      assert (!(update || clear));
    end
  end

endmodule
