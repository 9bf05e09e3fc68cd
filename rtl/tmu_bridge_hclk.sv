// hclk side of the clock-domain bridge.
module tmu_bridge_hclk (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_reset,
  output logic        mclk_in_reset,

  // SLAVE
  input  logic        request,
  input  logic [15:2] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        reply_valid,
  output logic        reply_error,
  output logic [31:0] reply_data,

  // CROSSING TO MCLK
  output logic        request_toggle,
  output logic [15:2] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,

  // CROSSING FROM MCLK
  input  logic        mclk_reset_flag,
  input  logic        ack_toggle,
  input  logic        result_error,
  input  logic [31:0] result_data
);

  logic ack_sync;
  logic ack_level;
  logic waiting;

  // OWN RESET FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // MCLK RESET VIEW
  // Two flops against three on the acknowledge path, so the mclk reset is
  // seen no later than the acknowledge toggle that it clears. The view has
  // no hclk reset, so a transfer in the first cycle after an hclk reset
  // already sees the mclk side as it is.
  tmu_sync #(
    .RESET_VALUE (1'b1)
  ) u_mclk_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (mclk_reset_flag),
    .data_out (mclk_in_reset)
  );

  // ACKNOWLEDGE
  tmu_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= ack_sync;
    end
  end

  // REQUEST
  // The toggle is held at the mclk side's reset value while that side is in
  // reset, so that no old request is taken again after the mclk reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else begin
      request_toggle <= ~mclk_in_reset & (request_toggle ^ request);
      waiting <= request | (waiting & ~reply_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      held_addr <= request_addr;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  // REPLY
  assign reply_valid = waiting & (mclk_in_reset | ack_level == request_toggle);
  assign reply_error = mclk_in_reset | result_error;
  assign reply_data = result_data;

  // HANDSHAKE CHECKS
  request_when_idle: assert property (@(posedge clk) disable iff (in_reset) !(request && waiting));
  request_while_mclk_up: assert property (@(posedge clk) disable iff (in_reset) !(request && mclk_in_reset));
  toggles_agree_when_idle: assert property (@(posedge clk) disable iff (in_reset) waiting || mclk_in_reset || ack_level == request_toggle);

endmodule
