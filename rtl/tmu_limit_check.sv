// Result input register, limit words, limit check and fail counters of one group.
module tmu_limit_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_clear,

  // PARTITION RESULTS
  input  logic        res_valid,
  input  logic [40:0] res_data,

  // GROUP PORT
  input  logic [2:0]  word_pin,
  input  logic        limit_write,
  input  logic [31:0] write_data,
  input  logic        read_fail,
  output logic [31:0] read_data,

  // CHECKED RESULT
  output logic        result_valid,
  output logic        result_fail,
  output logic [41:0] result_entry,     // {vector, delay, fail, range, tset, polarity, pin}
  output logic        fail_event
);

  logic             res_valid_q;
  logic [40:0]      res_data_q;
  logic [7:0][31:0] limit;
  logic [7:0][23:0] fail_count;
  logic [31:0]      limit_now;
  logic [15:0]      delay;
  logic [2:0]       pin;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data_q <= res_data;
  end

  // LIMIT WORDS
  // One gate serves the whole table and each word has its own write
  // enable. The words' flops stand interleaved across the check's bit
  // slices, where a clock tree for each word would cross all the others.
  // The gate is open during reset. A reset held low from power-up has no
  // falling edge, so in simulation a word is cleared only by a clock edge.
  logic limit_clk;

  tmu_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  for (genvar p = 0; p < 8; p++) begin : g_limit
    logic        write_word;
    logic [31:0] word;

    assign write_word = limit_write & word_pin == 3'(p);

    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'hFFFF0000;
      end else if (write_word) begin
        word <= write_data;
      end
    end

    assign limit[p] = word;
  end

  // CHECK
  assign delay = res_data_q[23:8];
  assign pin = res_data_q[2:0];
  assign limit_now = limit[pin];
  assign result_fail = res_data_q[40] | delay < limit_now[15:0] | delay > limit_now[31:16];
  assign result_valid = res_valid_q;
  assign result_entry = {res_data_q[39:8], result_fail, res_data_q[40], res_data_q[7:0]};

  // FAIL COUNTERS
  // No result is checked at the clear edge t+9: the previous run's last is
  // checked at t+8 and the new run's first at t+10.
  for (genvar p = 0; p < 8; p++) begin : g_fail
    logic        hit;
    logic        counter_clk;
    logic [23:0] counter;

    assign hit = res_valid_q & result_fail & pin == 3'(p);

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (run_clear | hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter <= '0;
      end else if (run_clear) begin
        counter <= '0;
      end else if (hit & counter != 24'hFFFFFF) begin
        counter <= counter + 24'd1;
      end
    end

    assign fail_count[p] = counter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_event <= 1'b0;
    end else begin
      fail_event <= res_valid_q & result_fail;
    end
  end

  // REGISTER READ
  assign read_data = read_fail ? {8'd0, fail_count[word_pin]} : limit[word_pin];

endmodule
