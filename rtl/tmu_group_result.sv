// Result output register of the partition.
module tmu_group_result
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   result_valid,
  input  logic [RESULT_BITS-1:0] result_data,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= result_valid;
      if (result_valid) begin
        res_data <= result_data;
      end
    end
  end

endmodule
