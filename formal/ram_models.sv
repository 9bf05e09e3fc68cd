// Behavioural models of the kit SRAMs for the formal proofs.

// Single-port RAM: a write or a read takes the rising edge, and the output
// holds between reads. A read and a write at one edge leave the output
// undefined.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [256];
  logic [31:0] stored_word;
  logic [31:0] undefined_word;          // left undriven, so any value at any cycle

  assign stored_word = memory[A_ADDR];

  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_WEN) begin
      memory[A_ADDR] <= (stored_word & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN & A_REN) begin
      A_DOUT <= A_WEN ? undefined_word : stored_word;
    end
  end

  // The BIST port is not modelled.
  always_comb assert (!A_BIST_EN);

endmodule

// Two-port RAM: port A reads and port B writes, both on the clock of port A,
// as the partition uses them.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] stored_word;
  logic [31:0] write_word;
  logic [31:0] undefined_word;          // left undriven, so any value at any cycle

  assign stored_word = memory[A_ADDR];
  assign write_word = memory[B_ADDR];

  // A read of the word that port B writes at the same edge is undefined.
  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      A_DOUT <= (B_MEN & B_WEN & A_ADDR == B_ADDR) ? undefined_word : stored_word;
    end
    if (B_MEN & B_WEN) begin
      memory[B_ADDR] <= (write_word & ~B_BM) | (B_DIN & B_BM);
    end
  end

  assign B_DOUT = '0;

  // Only these uses are modelled.
  always_comb begin
    assert (!(A_MEN & A_WEN) && !(B_MEN & B_REN));
    assert (!A_BIST_EN && !B_BIST_EN);
  end

endmodule
