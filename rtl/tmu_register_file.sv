// Register file, LIMIT table and access sequencer of the mclk domain.
module tmu_register_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ACCESS
  input  logic              access_start,
  input  logic [15:2]       access_addr,
  input  logic              access_write,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic              done_error,
  output logic [31:0]       done_data,

  // REGISTERS
  input  logic [3:0]        capture_value,
  input  logic              running,
  input  logic              capturing,
  input  logic              full,
  input  logic              writer_idle,
  input  logic [9:0]        count,
  input  logic [3:0]        overflow,
  input  logic [2:0]        irq_status,
  input  logic [2:0]        irq_mask,
  input  logic [10:0]       deskew_addr,
  input  logic [31:0][15:0] fail_count,
  output logic [31:0][31:0] limit,
  output logic              capture_write,
  output logic              irq_status_write,
  output logic              irq_mask_write,
  output logic              deskew_addr_write,

  // CONFIGURATION BUS
  input  logic [1:0]        deskew_group,
  input  logic [8:0]        deskew_word,
  output logic              deskew_advance,
  input  logic [3:0]        group_ready,
  output logic [3:0]        cfg_send,
  output logic [9:0]        cfg_addr,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0]        cfg_error,
  input  logic [3:0][31:0]  cfg_rdata,

  // LOG READ
  output logic              log_read,
  input  logic [31:0]       log_low_data,
  input  logic [31:0]       log_high_data
);

  localparam logic [31:0] ID_VALUE = {24'h746D01, 8'(tmu_pkg::TMU_BINS)};

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CAPTURE = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd3;
  localparam logic [2:0] REG_IRQ_MASK = 3'd4;
  localparam logic [2:0] REG_DESKEW_ADDR = 3'd5;
  localparam logic [2:0] REG_DESKEW_DATA = 3'd6;

  logic        is_log;
  logic        is_window;
  logic        is_local;
  logic        is_limit;
  logic        is_fail;
  logic        is_register;
  logic [2:0]  register_index;
  logic [4:0]  pin;
  logic        is_deskew_data;
  logic        is_cfg;
  logic [1:0]  window_group;
  logic [1:0]  cfg_group;
  logic        target_ready;
  logic        error_now;
  logic        local_write;
  logic        limit_write;
  logic        limit_clk;
  logic [31:0] register_data;
  logic [31:0] local_data;
  logic        cfg_wait;
  logic        log_wait;
  logic        log_ready;
  logic        local_done;
  logic        cfg_done;

  // DECODE
  // The hclk side answers unmapped addresses itself, so only the bits that
  // tell the mapped regions apart are decoded here.
  assign is_log = access_addr[15];
  assign is_window = ~access_addr[15] & access_addr[14:12] != 3'd0;
  assign is_local = ~access_addr[15] & access_addr[14:12] == 3'd0;
  assign is_limit = is_local & access_addr[8];
  assign is_fail = is_local & access_addr[9];
  assign is_register = is_local & ~access_addr[9] & ~access_addr[8];
  assign register_index = access_addr[4:2];
  assign pin = access_addr[6:2];
  assign is_deskew_data = is_register & register_index == REG_DESKEW_DATA;
  assign is_cfg = is_window | is_deskew_data;

  assign window_group = access_addr[13:12] - 2'd1;
  assign cfg_group = is_window ? window_group : deskew_group;
  assign cfg_addr = is_window ? access_addr[11:2] : {1'b0, deskew_word};
  assign target_ready = group_ready[cfg_group];
  assign error_now = (is_cfg & ~target_ready) | (is_log & ~writer_idle);

  // LOCAL WRITES
  assign local_write = access_start & access_write & is_local;
  assign capture_write = local_write & is_register & register_index == REG_CAPTURE;
  assign irq_status_write = local_write & is_register & register_index == REG_IRQ_STATUS;
  assign irq_mask_write = local_write & is_register & register_index == REG_IRQ_MASK;
  assign deskew_addr_write = local_write & is_register & register_index == REG_DESKEW_ADDR;
  assign limit_write = local_write & is_limit;

  // LIMIT TABLE
  // The gate is open during reset. A reset held low from power-up has no
  // falling edge, so in simulation the table is cleared only by a clock edge.
  tmu_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  for (genvar p = 0; p < 32; p++) begin : g_limit
    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit[p] <= 32'hFFFF0000;
      end else if (limit_write & pin == 5'(p)) begin
        limit[p] <= access_wdata;
      end
    end
  end

  // LOCAL READS
  always_comb begin
    case (register_index)
      REG_ID:          register_data = ID_VALUE;
      REG_CAPTURE:     register_data = {28'd0, capture_value};
      REG_STATUS:      register_data = {12'd0, overflow, 2'd0, count, writer_idle, full, capturing, running};
      REG_IRQ_STATUS:  register_data = {29'd0, irq_status};
      REG_IRQ_MASK:    register_data = {29'd0, irq_mask};
      REG_DESKEW_ADDR: register_data = {21'd0, deskew_addr};
      default:         register_data = 32'd0;
    endcase
  end

  assign local_data = is_limit ? limit[pin] : is_fail ? {16'd0, fail_count[pin]} : register_data;

  // SEQUENCE
  // A local access ends in its decode cycle. A group access waits for the
  // partition, and a log read takes the macro cycle and its output flops.
  assign cfg_send[0] = access_start & is_cfg & target_ready & cfg_group == 2'd0;
  assign cfg_send[1] = access_start & is_cfg & target_ready & cfg_group == 2'd1;
  assign cfg_send[2] = access_start & is_cfg & target_ready & cfg_group == 2'd2;
  assign cfg_send[3] = access_start & is_cfg & target_ready & cfg_group == 2'd3;
  assign log_read = access_start & is_log & writer_idle;
  assign local_done = access_start & (error_now | (~is_cfg & ~is_log));
  assign cfg_done = cfg_wait & cfg_ack[cfg_group];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wait <= 1'b0;
      log_wait <= 1'b0;
      log_ready <= 1'b0;
    end else begin
      cfg_wait <= |cfg_send | (cfg_wait & ~cfg_done);
      log_wait <= log_read;
      log_ready <= log_wait;
    end
  end

  assign access_done = local_done | cfg_done | log_ready;
  assign done_error = local_done ? error_now : cfg_done & cfg_error[cfg_group];
  assign deskew_advance = cfg_done & is_deskew_data & ~cfg_error[cfg_group];

  always_comb begin
    if (cfg_wait) begin
      done_data = cfg_rdata[cfg_group];
    end else if (log_ready) begin
      done_data = access_addr[2] ? log_high_data : log_low_data;
    end else begin
      done_data = local_data;
    end
  end

  // SEQUENCE CHECKS
  one_group_request: assert property (@(posedge clk) (cfg_send & (cfg_send - 4'd1)) == 4'd0);
  ack_only_when_waiting: assert property (@(posedge clk) !(|cfg_ack && !cfg_wait));

endmodule
