// Interrupt status and mask in mclk, interrupt output in hclk.
module tmu_interrupt (
  input  logic       mclk,
  input  logic       mclk_rst_n,
  input  logic       hclk,
  input  logic       hclk_rst_n,

  // REGISTERS
  input  logic       status_write,
  input  logic       mask_write,
  input  logic [2:0] write_data,
  input  logic [2:0] events,          // {limit fail, FIFO overflow, log full}
  output logic [2:0] irq_status,
  output logic [2:0] irq_mask,

  output logic       irq
);

  logic [2:0] cleared;
  logic       irq_level;
  logic       irq_sync;

  // STATUS AND MASK
  // An event in the cycle of a clearing write sets its bit again.
  assign cleared = status_write ? write_data : 3'd0;

  always_ff @(posedge mclk or negedge mclk_rst_n) begin
    if (!mclk_rst_n) begin
      irq_status <= '0;
      irq_mask <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~cleared) | events;
      irq_level <= |(irq_status & irq_mask);
      if (mask_write) begin
        irq_mask <= write_data;
      end
    end
  end

  // OUTPUT
  tmu_sync u_irq_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .data_in  (irq_level),
    .data_out (irq_sync)
  );

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
