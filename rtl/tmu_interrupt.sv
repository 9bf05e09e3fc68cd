// Interrupt status and mask in mclk, interrupt output in hclk.
module tmu_interrupt (
  input  logic       mclk,
  input  logic       mclk_rst_n,
  input  logic       hclk,
  input  logic       hclk_rst_n,

  // REGISTERS
  input  logic       status_write,
  input  logic       mask_write,
  input  logic [1:0] write_data,      // bits 2 and 0 of the written word
  input  logic       full_event,
  input  logic       fail_event,
  output logic [2:0] status_word,     // bit 1 reserved
  output logic [2:0] mask_word,

  output logic       irq
);

  logic [1:0] irq_status;             // {limit fail, log full}
  logic [1:0] irq_mask;
  logic [1:0] cleared;
  logic       irq_level;
  logic       irq_sync;

  // STATUS AND MASK
  // An event in the cycle of a clearing write sets its bit again.
  assign cleared = status_write ? write_data : 2'd0;

  always_ff @(posedge mclk or negedge mclk_rst_n) begin
    if (!mclk_rst_n) begin
      irq_status <= '0;
      irq_mask <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~cleared) | {fail_event, full_event};
      irq_level <= |(irq_status & irq_mask);
      if (mask_write) begin
        irq_mask <= write_data;
      end
    end
  end

  assign status_word = {irq_status[1], 1'b0, irq_status[0]};
  assign mask_word = {irq_mask[1], 1'b0, irq_mask[0]};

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
