`timescale 1ns/1ps

module tmu_limit_check_tb;

  localparam int unsigned COUNT_MAX = (1 << 24) - 1;
  localparam int unsigned OVERRUN = 500;        // failing results sent past COUNT_MAX
  localparam logic [31:0] LIMIT_RESET = 32'hFFFF0000;
  localparam logic [2:0] SATURATING_PIN = 3'd5;
  localparam logic [2:0] PASSING_PIN = 3'd2;
  localparam logic [2:0] COUNTED_PIN = 3'd7;
  localparam int unsigned COUNTED_FAILS = 24;   // third pin, before the run clear
  localparam int unsigned RESTART_FAILS = 5;    // third pin, after it
  localparam int PRINTED_MISMATCHES = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run_clear = 1'b0;
  logic        res_valid = 1'b0;
  logic [40:0] res_data = '0;
  logic [2:0]  word_pin = '0;
  logic        limit_write = 1'b0;
  logic [31:0] write_data = '0;
  logic        read_fail = 1'b0;
  logic [31:0] read_data;

  always #4.348 clk = ~clk;

  tmu_limit_check dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .run_clear    (run_clear),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .word_pin     (word_pin),
    .limit_write  (limit_write),
    .write_data   (write_data),
    .read_fail    (read_fail),
    .read_data    (read_data),
    .result_valid (),
    .result_fail  (),
    .result_entry (),
    .fail_event   ()
  );

  // BENCH MODEL
  logic [31:0] model_limit [8];
  int unsigned model_fail [8];
  int unsigned saturation;
  logic        held_valid;
  logic [40:0] held_data;
  longint unsigned cycles;
  int unsigned mismatches;
  int unsigned errors;

  function automatic logic fails(logic [40:0] data);
    logic [15:0] delay;
    logic [31:0] word;
    delay = data[23:8];
    word = model_limit[data[2:0]];
    return data[40] || delay < word[15:0] || delay > word[31:16];
  endfunction

  // One clock cycle. Inputs change at the falling edge, so the model first
  // takes the rising edge just passed and then compares the read data
  // against the word that word_pin and read_fail select.
  task automatic cycle();
    logic [31:0] expected;
    @(negedge clk);
    cycles++;

    if (run_clear) begin
      model_fail = '{default: 0};
    end else if (held_valid && fails(held_data)) begin
      if (model_fail[held_data[2:0]] < saturation) begin
        model_fail[held_data[2:0]]++;
      end
    end
    if (limit_write) begin
      model_limit[word_pin] = write_data;
    end
    held_valid = res_valid;
    held_data = res_data;

    expected = read_fail ? model_fail[word_pin] : model_limit[word_pin];
    if (read_data !== expected) begin
      mismatches++;
      if (mismatches <= PRINTED_MISMATCHES) begin
        $display("FAIL cycle %0d: %s, expected %0d (0x%08h)", cycles,
                 reading(word_pin, read_fail, read_data), expected, expected);
      end
    end

    res_valid = 1'b0;
    limit_write = 1'b0;
    run_clear = 1'b0;
  endtask

  // STIMULUS
  task automatic send(logic [2:0] pin, logic [15:0] delay, logic range);
    res_valid = 1'b1;
    res_data = {range, 16'($urandom), delay, 4'($urandom), 1'($urandom), pin};
  endtask

  task automatic select(logic [2:0] pin, logic counter);
    word_pin = pin;
    read_fail = counter;
  endtask

  task automatic write_limit(logic [2:0] pin, logic [15:0] high, logic [15:0] low);
    word_pin = pin;
    read_fail = 1'b0;
    limit_write = 1'b1;
    write_data = {high, low};
    cycle();
  endtask

  // Failing result as {range, delay}. The range flag comes with a delay
  // inside the limits, so it fails on the flag alone. The pin's low and high
  // must leave room below and above them.
  function automatic logic [16:0] failing(logic [2:0] pin);
    logic [31:0] word;
    word = model_limit[pin];
    case ($urandom_range(4))
      0: return {1'b0, word[15:0] - 16'd1};
      1: return {1'b0, word[31:16] + 16'd1};
      2: return {1'b0, 16'($urandom_range(word[15:0] - 1))};
      3: return {1'b0, 16'($urandom_range(16'hFFFF, word[31:16] + 1))};
      default: return {1'b1, passing(pin)};
    endcase
  endfunction

  function automatic logic [15:0] passing(logic [2:0] pin);
    logic [31:0] word;
    word = model_limit[pin];
    case ($urandom_range(3))
      0: return word[15:0];
      1: return word[31:16];
      default: return 16'($urandom_range(word[31:16], word[15:0]));
    endcase
  endfunction

  // CHECKS
  function automatic string reading(logic [2:0] pin, logic counter, logic [31:0] value);
    if (counter) begin
      return $sformatf("FAIL of pin %0d reads %0d", pin, value);
    end
    return $sformatf("LIMIT of pin %0d reads 0x%08h", pin, value);
  endfunction

  task automatic expect_value(string name, logic [2:0] pin, logic counter, logic [31:0] value);
    select(pin, counter);
    cycle();
    if (read_data === value) begin
      $display("PASS %s: %s", name, reading(pin, counter, read_data));
    end else begin
      errors++;
      $display("FAIL %s: %s, expected %0d (0x%08h)", name, reading(pin, counter, read_data), value, value);
    end
  endtask

  task automatic phase_result(string name, int unsigned mismatches_before, longint unsigned cycles_before);
    if (mismatches == mismatches_before) begin
      $display("PASS %s: read data matched the model in %0d cycles", name, cycles - cycles_before);
    end else begin
      errors++;
      $display("FAIL %s: %0d of %0d cycles read other than the model", name,
               mismatches - mismatches_before, cycles - cycles_before);
    end
  endtask

  initial begin
    int unsigned mismatches_before;
    longint unsigned cycles_before;
    int unsigned saturating_sent;
    int unsigned counted_fails;
    int unsigned saturated_reads;
    logic [16:0] bad;
    logic [2:0] pin;

    if (!$value$plusargs("expect_saturation=%d", saturation)) begin
      saturation = COUNT_MAX;
    end
    model_limit = '{default: LIMIT_RESET};
    model_fail = '{default: 0};
    held_valid = 1'b0;
    held_data = '0;
    cycles = 0;
    mismatches = 0;
    errors = 0;

    // RESET
    // The gates are open during reset, so the clock edges clear the words
    // and counters even without a falling edge of rst_n.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int p = 0; p < 8; p++) begin
      expect_value("reset", 3'(p), 1'b0, LIMIT_RESET);
    end
    for (int p = 0; p < 8; p++) begin
      expect_value("reset", 3'(p), 1'b1, 0);
    end

    // LIMIT WORDS
    write_limit(SATURATING_PIN, 16'h2000, 16'h1000);
    write_limit(PASSING_PIN, 16'hF000, 16'h0100);
    write_limit(COUNTED_PIN, 16'h0800, 16'h0400);
    expect_value("limit write", SATURATING_PIN, 1'b0, 32'h20001000);
    expect_value("limit write", PASSING_PIN, 1'b0, 32'hF0000100);
    expect_value("limit write", COUNTED_PIN, 1'b0, 32'h08000400);
    expect_value("limit write", 3'd0, 1'b0, LIMIT_RESET);

    // MIXED TRAFFIC
    // Every pin takes results, and only the saturating and the counted pin
    // get failing ones. The read select walks over all eight counters.
    mismatches_before = mismatches;
    cycles_before = cycles;
    saturating_sent = 0;
    counted_fails = 0;
    for (int i = 0; i < 4000; i++) begin
      select(3'(i), 1'b1);
      case ($urandom_range(9))
        0, 1, 2: begin
          bad = failing(SATURATING_PIN);
          send(SATURATING_PIN, bad[15:0], bad[16]);
          saturating_sent++;
        end
        3, 4: send(PASSING_PIN, passing(PASSING_PIN), 1'b0);
        5: begin
          if (counted_fails < COUNTED_FAILS && $urandom_range(7) == 0) begin
            bad = failing(COUNTED_PIN);
            send(COUNTED_PIN, bad[15:0], bad[16]);
            counted_fails++;
          end else begin
            send(COUNTED_PIN, passing(COUNTED_PIN), 1'b0);
          end
        end
        6, 7: begin
          pin = 3'($urandom_range(7));
          if (pin != SATURATING_PIN && pin != PASSING_PIN && pin != COUNTED_PIN) begin
            send(pin, 16'($urandom), 1'b0);
          end
        end
        default: ;
      endcase
      cycle();
    end
    cycle();
    cycle();
    phase_result("mixed traffic", mismatches_before, cycles_before);
    expect_value("mixed traffic", SATURATING_PIN, 1'b1, saturating_sent);
    expect_value("mixed traffic", PASSING_PIN, 1'b1, 0);
    expect_value("mixed traffic", COUNTED_PIN, 1'b1, counted_fails);

    // SATURATION
    // One failing result every cycle until the counter has gone OVERRUN
    // results past its maximum.
    mismatches_before = mismatches;
    cycles_before = cycles;
    saturated_reads = 0;
    select(SATURATING_PIN, 1'b1);
    while (saturating_sent < COUNT_MAX + OVERRUN) begin
      bad = failing(SATURATING_PIN);
      send(SATURATING_PIN, bad[15:0], bad[16]);
      saturating_sent++;
      cycle();
      if (read_data == COUNT_MAX) begin
        saturated_reads++;
      end
    end
    cycle();
    cycle();
    phase_result("saturation", mismatches_before, cycles_before);
    if (saturated_reads == OVERRUN) begin
      $display("PASS saturation: FAIL of pin %0d read %0d in the last %0d cycles of traffic",
               SATURATING_PIN, COUNT_MAX, saturated_reads);
    end else begin
      errors++;
      $display("FAIL saturation: FAIL of pin %0d read %0d in %0d cycles of traffic, expected %0d",
               SATURATING_PIN, COUNT_MAX, saturated_reads, OVERRUN);
    end
    expect_value("saturation", SATURATING_PIN, 1'b1, saturation);
    expect_value("saturation", PASSING_PIN, 1'b1, 0);
    expect_value("saturation", COUNTED_PIN, 1'b1, counted_fails);
    for (int p = 0; p < 8; p++) begin
      if (3'(p) != SATURATING_PIN && 3'(p) != COUNTED_PIN) begin
        expect_value("saturation", 3'(p), 1'b1, 0);
      end
    end

    // RUN CLEAR
    // The last result before the clear is checked at the edge ahead of it
    // and the first after it at the edge behind it, as at a run start.
    mismatches_before = mismatches;
    cycles_before = cycles;
    bad = failing(COUNTED_PIN);
    send(COUNTED_PIN, bad[15:0], bad[16]);
    counted_fails++;
    select(COUNTED_PIN, 1'b1);
    cycle();
    cycle();
    if (read_data === counted_fails) begin
      $display("PASS run clear: result checked at the edge before the clear counted, pin %0d reads %0d",
               COUNTED_PIN, read_data);
    end else begin
      errors++;
      $display("FAIL run clear: pin %0d reads %0d before the clear, expected %0d", COUNTED_PIN,
               read_data, counted_fails);
    end

    run_clear = 1'b1;
    bad = failing(SATURATING_PIN);
    send(SATURATING_PIN, bad[15:0], bad[16]);
    select(SATURATING_PIN, 1'b1);
    cycle();
    if (read_data === 0) begin
      $display("PASS run clear: saturated pin %0d reads 0 after the clear edge", SATURATING_PIN);
    end else begin
      errors++;
      $display("FAIL run clear: saturated pin %0d reads %0d after the clear edge, expected 0",
               SATURATING_PIN, read_data);
    end
    cycle();
    if (read_data === 1) begin
      $display("PASS run clear: result checked at the edge after the clear counts from zero");
    end else begin
      errors++;
      $display("FAIL run clear: pin %0d reads %0d after one failing result, expected 1",
               SATURATING_PIN, read_data);
    end

    for (int p = 0; p < 8; p++) begin
      if (3'(p) != SATURATING_PIN) begin
        expect_value("run clear", 3'(p), 1'b1, 0);
      end
    end

    saturating_sent = 1;
    counted_fails = 0;
    for (int i = 0; i < 200; i++) begin
      select(3'(i), 1'b1);
      case ($urandom_range(3))
        0: begin
          bad = failing(SATURATING_PIN);
          send(SATURATING_PIN, bad[15:0], bad[16]);
          saturating_sent++;
        end
        1: send(PASSING_PIN, passing(PASSING_PIN), 1'b0);
        2: begin
          if (counted_fails < RESTART_FAILS) begin
            bad = failing(COUNTED_PIN);
            send(COUNTED_PIN, bad[15:0], bad[16]);
            counted_fails++;
          end
        end
        default: ;
      endcase
      cycle();
    end
    cycle();
    cycle();
    phase_result("run clear", mismatches_before, cycles_before);
    expect_value("run clear", SATURATING_PIN, 1'b1, saturating_sent);
    expect_value("run clear", PASSING_PIN, 1'b1, 0);
    expect_value("run clear", COUNTED_PIN, 1'b1, counted_fails);
    expect_value("run clear", SATURATING_PIN, 1'b0, 32'h20001000);
    expect_value("run clear", PASSING_PIN, 1'b0, 32'hF0000100);
    expect_value("run clear", COUNTED_PIN, 1'b0, 32'h08000400);

    // VERDICT
    if (mismatches > 0 && errors == 0) begin
      errors++;
    end
    if (errors > 0) begin
      $fatal(1, "FAIL tmu_limit_check_tb: %0d checks failed, %0d cycles read other than the model",
             errors, mismatches);
    end
    $display("PASS tmu_limit_check_tb: %0d cycles, saturation expected at %0d", cycles, saturation);
    $finish;
  end

endmodule
