// Bypass of the drives whose store write a compare cannot read yet.
module tmu_pair_bypass #(
  parameter int ENTRY_BITS = 53
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [8:0]            compare_slot_stage1,
  input  logic                  compare_valid,
  input  logic [8:0]            compare_slot,

  input  logic                  drive_valid,
  input  logic [8:0]            drive_slot,
  input  logic [ENTRY_BITS-1:0] drive_entry,
  input  logic                  pair_valid,
  input  logic [8:0]            pair_slot,
  input  logic [ENTRY_BITS-1:0] pair_entry,

  output logic                  select_store,
  output logic [ENTRY_BITS-1:0] bypass_entry
);

  logic                  history_valid;
  logic [8:0]            history_slot;
  logic [ENTRY_BITS-1:0] history_entry;
  logic                  match_drive;
  logic                  match_pair;
  logic                  match_history;

  // WRITE HISTORY
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_slot <= pair_slot;
    history_entry <= pair_entry;
  end

  // YOUNGEST DRIVE TO THE SLOT
  // A store write taken at the edge of the compare's read, or later, is not
  // seen by that read. Those are the three drives before the compare, which
  // one edge ahead of the pair stage sit in the drive stage 2 register, the
  // pair register and the history register. The youngest matching one is
  // copied here, so the pair stage only chooses between store and bypass.
  assign match_drive = drive_valid & (drive_slot == compare_slot_stage1);
  assign match_pair = pair_valid & (pair_slot == compare_slot_stage1);
  assign match_history = history_valid & (history_slot == compare_slot_stage1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_store <= 1'b0;
    end else begin
      select_store <= ~(match_drive | match_pair | match_history);
    end
  end

  always_ff @(posedge clk) begin
    if (match_drive) begin
      bypass_entry <= drive_entry;
    end else if (match_pair) begin
      bypass_entry <= pair_entry;
    end else begin
      bypass_entry <= history_entry;
    end
  end

  // Drives accepted one and two edges before the compare must win over the
  // store. The entries are compared with === because a deskew entry that
  // was never written is unknown in four-state simulation.
  always @(posedge clk) begin
    if (compare_valid && pair_valid && pair_slot == compare_slot) begin
      assert (!select_store && bypass_entry === pair_entry);
    end
    if (compare_valid && history_valid && history_slot == compare_slot && !(pair_valid && pair_slot == compare_slot)) begin
      assert (!select_store && bypass_entry === history_entry);
    end
  end

endmodule
