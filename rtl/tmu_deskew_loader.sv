// Deskew table address register with auto-increment.
module tmu_deskew_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [10:0] write_data,
  input  logic        advance,         // DESKEW_DATA access answered OKAY
  output logic [10:0] deskew_addr,
  output logic [1:0]  group,
  output logic [8:0]  word
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_addr <= '0;
    end else if (write) begin
      deskew_addr <= write_data;
    end else if (advance) begin
      deskew_addr[7:0] <= deskew_addr[7:0] + 8'd1;
    end
  end

  assign group = deskew_addr[10:9];
  assign word = deskew_addr[8:0];

endmodule
