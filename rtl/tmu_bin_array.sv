// Accumulator bins, bin map and the read snapshot of the partition.
module tmu_bin_array
  import tmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      clear,

  input  logic                      update_valid,
  input  logic [BIN_INDEX_BITS-1:0] update_index,
  input  logic [15:0]               update_delay,

  input  logic                      snapshot_take,
  input  logic                      bin_write,
  input  logic [BIN_INDEX_BITS-1:0] bin_index,
  input  logic [1:0]                bin_word,
  input  logic                      map_write,
  input  logic [3:0]                map_index,
  input  logic [31:0]               write_data,

  output logic [63:0]               bin_map,
  output logic [BIN_INDEX_BITS-1:0] map_value,
  output logic [31:0]               snapshot_word
);

  logic [15:0] minimum [TMU_BINS];
  logic [15:0] maximum [TMU_BINS];
  logic [39:0] sum [TMU_BINS];
  logic [23:0] count [TMU_BINS];
  logic        overflow [TMU_BINS];

  logic [15:0] snapshot_minimum;
  logic [15:0] snapshot_maximum;
  logic [39:0] snapshot_sum;
  logic [23:0] snapshot_count;
  logic        snapshot_overflow;

  // BINS
  for (genvar bin = 0; bin < TMU_BINS; bin++) begin : g_bin
    tmu_bin u_bin (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .clear      (clear),
      .update     (update_valid & (update_index == BIN_INDEX_BITS'(bin))),
      .delay      (update_delay),
      .write      (bin_write & (bin_index == BIN_INDEX_BITS'(bin))),
      .write_word (bin_word),
      .write_data (write_data),
      .minimum    (minimum[bin]),
      .maximum    (maximum[bin]),
      .sum        (sum[bin]),
      .count      (count[bin]),
      .overflow   (overflow[bin])
    );
  end

  // BIN MAP
  for (genvar entry = 0; entry < 16; entry++) begin : g_map
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bin_map[entry*BIN_INDEX_BITS +: BIN_INDEX_BITS] <= BIN_INDEX_BITS'(entry % TMU_BINS);
      end else if (map_write & (map_index == 4'(entry))) begin
        bin_map[entry*BIN_INDEX_BITS +: BIN_INDEX_BITS] <= write_data[BIN_INDEX_BITS-1:0];
      end
    end
  end

  assign map_value = bin_map[{map_index, 2'b00} +: BIN_INDEX_BITS];

  // SNAPSHOT
  // Word 0 of a bin copies the whole bin here, as it stood before the
  // update of the same edge, and words 1 to 3 read the copy.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_minimum <= '0;
      snapshot_maximum <= '0;
      snapshot_sum <= '0;
      snapshot_count <= '0;
      snapshot_overflow <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_minimum <= minimum[bin_index];
      snapshot_maximum <= maximum[bin_index];
      snapshot_sum <= sum[bin_index];
      snapshot_count <= count[bin_index];
      snapshot_overflow <= overflow[bin_index];
    end
  end

  always_comb begin
    case (bin_word)
      2'd0: snapshot_word = {snapshot_overflow, 7'd0, snapshot_count};
      2'd1: snapshot_word = {snapshot_maximum, snapshot_minimum};
      2'd2: snapshot_word = snapshot_sum[31:0];
      default: snapshot_word = {24'd0, snapshot_sum[39:32]};
    endcase
  end

endmodule
