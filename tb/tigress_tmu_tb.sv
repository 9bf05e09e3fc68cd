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

  // DUT OUTPUTS
  wire [34:0] scan_out;
  wire [3:0] drv_ready;
  wire [3:0] cmp_ready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire hready = override_held ? forced_held : hreadyout;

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
    .mrst_n        (port.mrst_n),
    .hrst_n        (port.hrst_n),
    .scan_en       (port.scan_en),
    .test_mode     (port.test_mode),
    .scan_in       (port.scan_in),
    .scan_out      (scan_out),
    .drv0_valid    (port.drv_valid[0]),
    .drv0_data     (port.drv_data[0]),
    .drv0_ready    (drv_ready[0]),
    .cmp0_valid    (port.cmp_valid[0]),
    .cmp0_data     (port.cmp_data[0]),
    .cmp0_ready    (cmp_ready[0]),
    .drv1_valid    (port.drv_valid[1]),
    .drv1_data     (port.drv_data[1]),
    .drv1_ready    (drv_ready[1]),
    .cmp1_valid    (port.cmp_valid[1]),
    .cmp1_data     (port.cmp_data[1]),
    .cmp1_ready    (cmp_ready[1]),
    .drv2_valid    (port.drv_valid[2]),
    .drv2_data     (port.drv_data[2]),
    .drv2_ready    (drv_ready[2]),
    .cmp2_valid    (port.cmp_valid[2]),
    .cmp2_data     (port.cmp_data[2]),
    .cmp2_ready    (cmp_ready[2]),
    .drv3_valid    (port.drv_valid[3]),
    .drv3_data     (port.drv_data[3]),
    .drv3_ready    (drv_ready[3]),
    .cmp3_valid    (port.cmp_valid[3]),
    .cmp3_data     (port.cmp_data[3]),
    .cmp3_ready    (cmp_ready[3]),
    .run_start     (port.run_start),
    .run_stop      (port.run_stop),
    .ahb_hsel      (port.ahb_hsel),
    .ahb_haddr     (port.ahb_haddr),
    .ahb_htrans    (port.ahb_htrans),
    .ahb_hwrite    (port.ahb_hwrite),
    .ahb_hsize     (port.ahb_hsize),
    .ahb_hwdata    (port.ahb_hwdata),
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
