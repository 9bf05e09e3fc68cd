// Four-entry capture FIFO of one group, head always in slot 0.
module tmu_capture_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        selected,         // capture on for this group and log not full
  input  logic        fails_only,
  input  logic        flush,

  // CHECKED RESULT
  input  logic        result_valid,
  input  logic        result_fail,
  input  logic [41:0] result_entry,

  // LOG WRITER
  input  logic        pop,
  output logic        not_empty,
  output logic [41:0] head,
  output logic        overflow
);

  logic [3:0]       slot_valid;
  logic [3:0][41:0] slot_data;
  logic [3:0]       kept_valid;
  logic [3:0]       load;
  logic             push;
  logic             accept;

  // PUSH
  // A full FIFO still takes a result in a cycle in which its head leaves.
  assign push = result_valid & selected & (result_fail | ~fails_only);
  assign accept = push & (~slot_valid[3] | pop);
  assign overflow = push & slot_valid[3] & ~pop;

  // SLOTS
  // The entries move down by one slot on a pop, and a new entry goes to the
  // first slot left free.
  assign kept_valid = pop ? {1'b0, slot_valid[3:1]} : slot_valid;
  assign load = {4{accept}} & ~kept_valid & {kept_valid[2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (flush) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= kept_valid | load;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load[i]) begin
        slot_data[i] <= result_entry;
      end else if (pop) begin
        slot_data[i] <= slot_data[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[3]) begin
      slot_data[3] <= result_entry;
    end
  end

  assign not_empty = slot_valid[0];
  assign head = slot_data[0];

  // FIFO CHECKS
  pop_only_when_filled: assert property (@(posedge clk) !(pop && !slot_valid[0]));
  slots_filled_in_order: assert property (@(posedge clk) (slot_valid & (slot_valid + 4'd1)) == 4'd0);

endmodule
