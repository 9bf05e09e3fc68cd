// AHB-Lite slave front end, address decode and response registers.
module tmu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mclk_in_reset,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // BRIDGE
  output logic        request,
  output logic [15:2] request_addr,
  output logic        request_write,
  input  logic        reply_valid,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  logic        new_transfer;
  logic        phase_valid;
  logic [15:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;

  logic        register_hit;
  logic        limit_hit;
  logic        fail_hit;
  logic        window_hit;
  logic        log_hit;
  logic        read_only;
  logic        rejected;
  logic        error_first;
  logic        error_start;
  logic        reply_ok;

  // ADDRESS PHASE
  assign new_transfer = hsel & hready & (htrans == HTRANS_NONSEQ | htrans == HTRANS_SEQ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= new_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (new_transfer) begin
      addr_q <= haddr;
      write_q <= hwrite;
      size_q <= hsize;
    end
  end

  // DECODE
  assign register_hit = addr_q[15:5] == 11'd0 & addr_q[4:2] != 3'd7;
  assign limit_hit = addr_q[15:7] == 9'h002;
  assign fail_hit = addr_q[15:7] == 9'h004;
  assign window_hit = addr_q[15:12] >= 4'h1 & addr_q[15:12] <= 4'h4;
  assign log_hit = addr_q[15:12] == 4'h8;
  assign read_only = (register_hit & (addr_q[4:2] == 3'd0 | addr_q[4:2] == 3'd2)) | fail_hit | log_hit;

  assign rejected = size_q != HSIZE_WORD
                  | addr_q[1:0] != 2'b00
                  | ~(register_hit | limit_hit | fail_hit | window_hit | log_hit)
                  | (write_q & read_only)
                  | mclk_in_reset;

  assign request = phase_valid & ~rejected;
  assign request_addr = addr_q[15:2];
  assign request_write = write_q;

  // RESPONSE
  // hreadyout is high in reset, as AHB-Lite requires of every slave.
  assign error_first = hresp & ~hreadyout;
  assign error_start = (phase_valid & rejected) | (reply_valid & reply_error);
  assign reply_ok = reply_valid & ~reply_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hreadyout <= ~new_transfer & (hreadyout | reply_ok | error_first);
      hresp <= error_start | error_first;
      hrdata <= (reply_ok & ~write_q) ? reply_data : 32'd0;
    end
  end

endmodule
