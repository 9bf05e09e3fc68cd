// Port sharing and read registers of the drive and compare deskew tables.
module tmu_group_deskew (
  input  logic        clk,

  input  logic        drive_read,
  input  logic [7:0]  drive_index,
  input  logic        compare_read,
  input  logic [7:0]  compare_index,

  input  logic        drive_access,
  input  logic        compare_access,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [31:0] access_data,

  output logic        drive_enable,
  output logic        drive_write,
  output logic [7:0]  drive_addr,
  output logic [31:0] drive_write_data,
  input  logic [31:0] drive_read_data,
  output logic        compare_enable,
  output logic        compare_write,
  output logic [7:0]  compare_addr,
  output logic [31:0] compare_write_data,
  input  logic [31:0] compare_read_data,

  output logic [31:0] drive_deskew,
  output logic [31:0] compare_deskew
);

  // DRIVE TABLE
  // A configuration access is only let through while no record is in its
  // run, so it never meets a record read.
  assign drive_enable = drive_read | drive_access;
  assign drive_write = drive_access & access_write;
  assign drive_addr = drive_access ? access_index : drive_index;
  assign drive_write_data = access_data;

  // COMPARE TABLE
  assign compare_enable = compare_read | compare_access;
  assign compare_write = compare_access & access_write;
  assign compare_addr = compare_access ? access_index : compare_index;
  assign compare_write_data = access_data;

  // READ REGISTERS
  // Nothing may sit between the macro outputs and these flops.
  always_ff @(posedge clk) begin
    drive_deskew <= drive_read_data;
    compare_deskew <= compare_read_data;
  end

  always @(posedge clk) begin
    if (drive_access) begin
      assert (!drive_read);
    end
    if (compare_access) begin
      assert (!compare_read);
    end
  end

endmodule
