// Capture control and log writer for the two log macros.
module tmu_log_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_clear,

  // CAPTURE REGISTER
  input  logic             capture_write,
  input  logic [3:0]       capture_data,
  output logic [3:0]       capture_value,
  output logic             capturing,
  output logic             full,
  output logic             idle,
  output logic [9:0]       count,
  output logic [3:0]       overflow,
  output logic             full_event,
  output logic             overflow_event,

  // GROUP FIFOS
  output logic [3:0]       group_selected,
  output logic             fails_only,
  output logic             flush,
  input  logic [3:0]       fifo_not_empty,
  input  logic [3:0][41:0] fifo_head,
  input  logic [3:0]       fifo_overflow,
  output logic [3:0]       fifo_pop,

  // LOG READ
  input  logic             log_read,
  input  logic [8:0]       log_read_entry,
  input  logic             log_read_word,
  output logic [31:0]      log_low_data,
  output logic [31:0]      log_high_data,

  // LOG MACROS
  output logic             low_enable,
  output logic             high_enable,
  output logic             log_write,
  output logic [8:0]       log_addr,
  output logic [31:0]      low_wdata,
  output logic [31:0]      high_wdata,
  input  logic [31:0]      low_rdata,
  input  logic [31:0]      high_rdata
);

  logic        enable;
  logic [1:0]  group;
  logic        restart;
  logic [19:0] timestamp;
  logic [1:0]  last_group;
  logic [1:0]  write_group;
  logic [41:0] entry;

  // CAPTURE REGISTER
  assign restart = capture_write & capture_data[0] & ~enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      group <= 2'd0;
      fails_only <= 1'b0;
    end else if (capture_write) begin
      enable <= capture_data[0];
      group <= capture_data[2:1];
      fails_only <= capture_data[3];
    end
  end

  assign capture_value = {fails_only, group, enable};

  for (genvar g = 0; g < 4; g++) begin : g_select
    assign group_selected[g] = enable & group == 2'(g) & ~full;
  end

  // LOG STATE
  // A restart also empties the FIFOs, so a new log holds only results taken
  // after its enable.
  assign full = count[9];
  assign capturing = enable & ~full;
  assign idle = (~enable & ~|fifo_not_empty) | full;
  assign full_event = log_write & count[8:0] == 9'h1FF;
  assign flush = full_event | restart;
  assign overflow_event = |fifo_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      overflow <= '0;
    end else if (restart) begin
      count <= '0;
      overflow <= '0;
    end else begin
      count <= count + 10'(log_write);
      overflow <= overflow | fifo_overflow;
    end
  end

  // TIMESTAMP
  // Reloaded when the run's first result reaches the checks, so that entries
  // of the previous run written before then keep their own time base. The
  // value 10 is the distance from the start pin to the first possible write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else if (run_clear) begin
      timestamp <= 20'd10;
    end else begin
      timestamp <= timestamp + 20'd1;
    end
  end

  // ROUND ROBIN
  always_comb begin
    write_group = last_group;
    for (int k = 4; k >= 1; k--) begin
      if (fifo_not_empty[2'(last_group + 2'(k))]) begin
        write_group = 2'(last_group + 2'(k));
      end
    end
  end

  assign log_write = |fifo_not_empty;

  for (genvar g = 0; g < 4; g++) begin : g_pop
    assign fifo_pop[g] = log_write & write_group == 2'(g);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= 2'd0;
    end else if (log_write) begin
      last_group <= write_group;
    end
  end

  // MACRO PORTS
  // The head of the granted FIFO goes to the macros without a register, so
  // the write is taken the cycle after the FIFO write.
  assign entry = fifo_head[write_group];
  assign low_wdata = entry[41:10];
  assign high_wdata = {timestamp, entry[9:3], write_group, entry[2:0]};
  assign log_addr = log_write ? count[8:0] : log_read_entry;
  assign low_enable = log_write | (log_read & ~log_read_word);
  assign high_enable = log_write | (log_read & log_read_word);

  // Macro outputs go straight into flops, since the macro's clock-to-output
  // leaves no room for logic in that cycle.
  always_ff @(posedge clk) begin
    log_low_data <= low_rdata;
    log_high_data <= high_rdata;
  end

  // WRITER CHECKS
  read_only_when_idle: assert property (@(posedge clk) !(log_read && (log_write || !idle)));
  no_write_when_full: assert property (@(posedge clk) !(log_write && full));

endmodule
