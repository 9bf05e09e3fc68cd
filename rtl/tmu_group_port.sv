// Group bus port of one group, in front of its partition and limit check.
module tmu_group_port #(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_rst_n,

  // GROUP BUS
  input  logic        bus_strobe,
  input  logic [1:0]  bus_group,
  input  logic [1:0]  bus_target,
  input  logic [9:0]  bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        return_ack,
  output logic        return_error,
  output logic [31:0] return_data,

  // LIMIT CHECK
  output logic [2:0]  word_pin,
  output logic        limit_write,
  output logic [31:0] write_data,
  output logic        read_fail,
  input  logic [31:0] read_data,

  // PARTITION
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata
);

  localparam logic [1:0] TARGET_WINDOW = 2'd0;
  localparam logic [1:0] TARGET_LIMIT = 2'd1;
  localparam logic [1:0] TARGET_FAIL = 2'd2;

  logic        take;
  logic        window;
  logic        local_valid;
  logic [1:0]  request_target;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  // REQUEST STAGE
  // No request reaches a partition leaving reset: mrst_n resets the top with
  // the partitions, which are ready three edges after its release, and the
  // bridge takes its first access six edges after it at the earliest. The
  // request feeds the partition's request register, which drives its
  // deskew macros, so it clears from the edge reset.
  assign take = bus_strobe & bus_group == GROUP;
  assign window = bus_target == TARGET_WINDOW;

  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      cfg_req <= 1'b0;
      local_valid <= 1'b0;
      request_target <= TARGET_WINDOW;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      cfg_req <= take & window;
      local_valid <= take & ~window;
      if (take) begin
        request_target <= bus_target;
        request_write <= bus_write;
        request_addr <= bus_addr;
        request_wdata <= bus_wdata;
      end
    end
  end

  assign cfg_write = request_write;
  assign cfg_addr = request_addr;
  assign cfg_wdata = request_wdata;

  // LIMIT CHECK ACCESS
  assign word_pin = request_addr[2:0];
  assign limit_write = local_valid & request_write & request_target == TARGET_LIMIT;
  assign write_data = request_wdata;
  assign read_fail = request_target == TARGET_FAIL;

  // RETURN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_ack <= 1'b0;
      return_error <= 1'b0;
      return_data <= '0;
    end else begin
      return_ack <= cfg_ack | local_valid;
      return_error <= cfg_ack & cfg_error;
      if (cfg_ack) begin
        return_data <= cfg_rdata;
      end else if (local_valid & ~request_write) begin
        return_data <= read_data;
      end else begin
        return_data <= '0;
      end
    end
  end

  // PORT CHECKS
  one_answer: assert property (@(posedge clk) !(cfg_ack && local_valid));

endmodule
