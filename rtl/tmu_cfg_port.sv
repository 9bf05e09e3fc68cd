// Configuration bus registers at one partition boundary.
module tmu_cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  // MASTER
  input  logic        send,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        error,
  output logic [31:0] rdata,

  // PARTITION
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata
);

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= send;
      if (send) begin
        cfg_write <= write;
        cfg_addr <= addr;
        cfg_wdata <= wdata;
      end
    end
  end

  // ACKNOWLEDGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      error <= 1'b0;
    end else begin
      ack <= cfg_ack;
      error <= cfg_error;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= cfg_rdata;
  end

endmodule
