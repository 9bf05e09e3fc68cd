`timescale 1ns/1ps

module tigress_tmu_tb;
  import tmu_tb_bench_pkg::*;

  tmu_tb_if port ();

  // CLOCKS
  // Both clocks are made here and copied into the interface. Driven from the
  // class through the virtual interface, they made Verilator evaluate the
  // partitions' gated clocks wrongly, so every bin took a phantom update.
  logic mclk = 1'b0;
  logic hclk = 1'b0;
  real period_ns = 8.695;
  int seed = 1;
  int period_ps;
  real hclk_offset_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    period_ps = int'(period_ns * 1000.0);
    hclk_offset_ns = 4.0 + ((seed * 7919) % 1600) / 100.0;
    fork
      begin
        #(3.0);
        forever begin
          mclk = 1'b1;
          #((period_ps / 2) / 1000.0);
          mclk = 1'b0;
          #((period_ps - period_ps / 2) / 1000.0);
        end
      end
      begin
        #(hclk_offset_ns);
        forever begin
          hclk = 1'b1;
          #(10.0);
          hclk = 1'b0;
          #(10.0);
        end
      end
    join
  end

  always @(mclk) port.mclk = mclk;
  always @(hclk) port.hclk = hclk;

  // DUT INPUTS
  // Every input pin is driven from a copy of its interface member. Verilator
  // evaluated gates fed only by members that the class writes at time zero
  // and never again, so the reset gating of a netlist kept its initial value.
  // The copies are made by waiting processes, because an always block with
  // the member in its event list is turned into the same kind of gate.
  logic mrst_n = 1'b1;
  logic hrst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  logic [3:0] drv_valid = '0;
  logic [3:0] cmp_valid = '0;
  logic [63:0] drv_data [4] = '{default: '0};
  logic [63:0] cmp_data [4] = '{default: '0};
  logic run_start = 1'b0;
  logic run_stop = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  initial forever @(port.mrst_n) mrst_n = port.mrst_n;
  initial forever @(port.hrst_n) hrst_n = port.hrst_n;
  initial forever @(port.test_mode) test_mode = port.test_mode;
  initial forever @(port.scan_en) scan_en = port.scan_en;
  initial forever @(port.scan_in) scan_in = port.scan_in;
  initial forever @(port.drv_valid) drv_valid = port.drv_valid;
  initial forever @(port.cmp_valid) cmp_valid = port.cmp_valid;
  initial forever @(port.run_start) run_start = port.run_start;
  initial forever @(port.run_stop) run_stop = port.run_stop;
  initial forever @(port.ahb_hsel) ahb_hsel = port.ahb_hsel;
  initial forever @(port.ahb_haddr) ahb_haddr = port.ahb_haddr;
  initial forever @(port.ahb_htrans) ahb_htrans = port.ahb_htrans;
  initial forever @(port.ahb_hwrite) ahb_hwrite = port.ahb_hwrite;
  initial forever @(port.ahb_hsize) ahb_hsize = port.ahb_hsize;
  initial forever @(port.ahb_hwdata) ahb_hwdata = port.ahb_hwdata;

  for (genvar g = 0; g < 4; g++) begin : g_stream
    initial forever @(port.drv_data[g]) drv_data[g] = port.drv_data[g];
    initial forever @(port.cmp_data[g]) cmp_data[g] = port.cmp_data[g];
  end

  // BUS READY
  // The override is sampled on the falling hclk edge, so that the loop from
  // ahb_hreadyout back to ahb_hready reads no interface member. Verilator
  // would otherwise re-trigger that loop through the virtual interface, and
  // the NBA region would not converge.
  wire hclk_line = hclk;
  wire override_line = port.hready_override;
  wire forced_line = port.hready_forced;
  logic override_held = 1'b0;
  logic forced_held = 1'b1;

  always @(negedge hclk_line) begin
    override_held <= override_line;
    forced_held <= forced_line;
  end

  // INTERCONNECT
  // ahb_hready follows this slave only in the data phase of a transfer that
  // selected it, and the default slave, which is always ready, otherwise.
  // The select register is reset by hrst_n like the rest of the bus, so
  // ahb_hready is high in reset and in the first cycle after it.
  logic data_select = 1'b0;

  // DUT OUTPUTS
  wire [34:0] scan_out;
  wire [3:0] drv_ready;
  wire [3:0] cmp_ready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire hready = override_held ? forced_held : (data_select ? hreadyout : 1'b1);

  always @(posedge hclk_line or negedge hrst_n) begin
    if (!hrst_n) data_select <= 1'b0;
    else if (hready) data_select <= ahb_hsel;
  end

  always @(drv_ready) for (int g = 0; g < 4; g++) port.drv_ready[g] = drv_ready[g];
  always @(cmp_ready) for (int g = 0; g < 4; g++) port.cmp_ready[g] = cmp_ready[g];
  always @(hreadyout) port.ahb_hreadyout = hreadyout;
  always @(hready) port.ahb_hready = hready;
  always @(hresp) port.ahb_hresp = hresp;
  always @(hrdata) port.ahb_hrdata = hrdata;
  always @(irq) port.irq = irq;

  tigress_tmu dut (
    .mclk          (mclk),
    .hclk          (hclk),
    .mrst_n        (mrst_n),
    .hrst_n        (hrst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .drv0_valid    (drv_valid[0]),
    .drv0_data     (drv_data[0]),
    .drv0_ready    (drv_ready[0]),
    .cmp0_valid    (cmp_valid[0]),
    .cmp0_data     (cmp_data[0]),
    .cmp0_ready    (cmp_ready[0]),
    .drv1_valid    (drv_valid[1]),
    .drv1_data     (drv_data[1]),
    .drv1_ready    (drv_ready[1]),
    .cmp1_valid    (cmp_valid[1]),
    .cmp1_data     (cmp_data[1]),
    .cmp1_ready    (cmp_ready[1]),
    .drv2_valid    (drv_valid[2]),
    .drv2_data     (drv_data[2]),
    .drv2_ready    (drv_ready[2]),
    .cmp2_valid    (cmp_valid[2]),
    .cmp2_data     (cmp_data[2]),
    .cmp2_ready    (cmp_ready[2]),
    .drv3_valid    (drv_valid[3]),
    .drv3_data     (drv_data[3]),
    .drv3_ready    (drv_ready[3]),
    .cmp3_valid    (cmp_valid[3]),
    .cmp3_data     (cmp_data[3]),
    .cmp3_ready    (cmp_ready[3]),
    .run_start     (run_start),
    .run_stop      (run_stop),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .irq           (irq)
  );

  tmu_bench bench;

  initial begin
    bench = new(port);
    bench.main();
  end
endmodule
