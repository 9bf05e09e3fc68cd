// Top level of tigress-tmu with four pin-group partitions.
module tigress_tmu (
  input  logic        mclk,
  input  logic        hclk,
  input  logic        mrst_n,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [34:0] scan_in,
  output logic [34:0] scan_out,

  // STREAMS
  input  logic        drv0_valid,
  input  logic [63:0] drv0_data,
  output logic        drv0_ready,
  input  logic        cmp0_valid,
  input  logic [63:0] cmp0_data,
  output logic        cmp0_ready,
  input  logic        drv1_valid,
  input  logic [63:0] drv1_data,
  output logic        drv1_ready,
  input  logic        cmp1_valid,
  input  logic [63:0] cmp1_data,
  output logic        cmp1_ready,
  input  logic        drv2_valid,
  input  logic [63:0] drv2_data,
  output logic        drv2_ready,
  input  logic        cmp2_valid,
  input  logic [63:0] cmp2_data,
  output logic        cmp2_ready,
  input  logic        drv3_valid,
  input  logic [63:0] drv3_data,
  output logic        drv3_ready,
  input  logic        cmp3_valid,
  input  logic [63:0] cmp3_data,
  output logic        cmp3_ready,

  // RUN CONTROL
  input  logic        run_start,
  input  logic        run_stop,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        irq
);

  // RESETS
  logic mclk_rst_n;
  logic mclk_edge_rst_n;

  // RUN CONTROL
  logic [3:0] group_run_start;
  logic [3:0] group_run_stop;
  logic       running;
  logic       run_clear;

  // PARTITION PORTS
  logic [3:0]        group_cfg_req;
  logic [3:0]        group_cfg_write;
  logic [3:0][9:0]   group_cfg_addr;
  logic [3:0][31:0]  group_cfg_wdata;
  logic [3:0]        group_cfg_ack;
  logic [3:0]        group_cfg_error;
  logic [3:0][31:0]  group_cfg_rdata;
  logic [3:0]        group_res_valid;
  logic [3:0][40:0]  group_res_data;

  // HCLK SIDE
  logic        hclk_reset_flag;
  logic        mclk_in_reset;
  logic        request;
  logic [15:2] request_addr;
  logic        request_write;
  logic        reply_valid;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        request_toggle;
  logic [15:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  // MCLK SIDE
  logic        mclk_reset_flag;
  logic        ack_toggle;
  logic        result_error;
  logic [31:0] result_data;
  logic        access_start;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        done_error;
  logic [31:0] done_data;

  // REGISTERS
  logic              capture_write;
  logic              irq_status_write;
  logic              irq_mask_write;
  logic              deskew_addr_write;
  logic [2:0]        irq_status;
  logic [2:0]        irq_mask;
  logic [10:0]       deskew_addr;
  logic [1:0]        deskew_group;
  logic [8:0]        deskew_word;
  logic              deskew_advance;

  // GROUP BUS
  logic              bus_strobe;
  logic [1:0]        bus_group;
  logic [1:0]        bus_target;
  logic [9:0]        bus_addr;
  logic [3:0]        port_ack;
  logic [3:0]        port_error;
  logic [3:0][31:0]  port_data;
  logic [1:0]        side_ack;           // {east, west}
  logic [1:0]        side_error;
  logic [1:0][31:0]  side_data;

  // CAPTURE PATH
  logic [3:0]        result_valid;
  logic [3:0]        result_fail;
  logic [3:0][41:0]  result_entry;
  logic [3:0]        fail_event;
  logic [3:0]        group_selected;
  logic              fails_only;
  logic [3:0]        fifo_valid;
  logic [3:0][41:0]  fifo_head;
  logic [1:0]        side_valid;         // {east, west}
  logic [1:0]        side_second;
  logic [1:0][41:0]  side_head;
  logic [1:0]        side_fail;
  logic [3:0]        capture_value;
  logic              capturing;
  logic              log_full;
  logic              writer_idle;
  logic [9:0]        log_count;
  logic              full_event;
  logic              log_read;
  logic [31:0]       log_low_data;
  logic [31:0]       log_high_data;
  logic              low_enable;
  logic              high_enable;
  logic              log_write;
  logic [8:0]        log_addr;
  logic [31:0]       low_wdata;
  logic [31:0]       high_wdata;
  logic [31:0]       low_rdata;
  logic [31:0]       high_rdata;

  // RESET SYNCHRONISER
  // hrst_n needs none. AHB-Lite releases HRESETn synchronously to HCLK, and
  // the slave must take a transfer in the first cycle after the release.
  tmu_reset_sync u_mclk_reset_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .test_mode (test_mode),
    .rst_n_out (mclk_rst_n),
    .rst_n_edge (mclk_edge_rst_n)
  );

  // PARTITIONS
  tmu_group u_group0 (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[6:0]),
    .scan_out  (scan_out[6:0]),
    .drv_valid (drv0_valid),
    .drv_data  (drv0_data),
    .drv_ready (drv0_ready),
    .cmp_valid (cmp0_valid),
    .cmp_data  (cmp0_data),
    .cmp_ready (cmp0_ready),
    .run_start (group_run_start[0]),
    .run_stop  (group_run_stop[0]),
    .cfg_req   (group_cfg_req[0]),
    .cfg_write (group_cfg_write[0]),
    .cfg_addr  (group_cfg_addr[0]),
    .cfg_wdata (group_cfg_wdata[0]),
    .cfg_ack   (group_cfg_ack[0]),
    .cfg_error (group_cfg_error[0]),
    .cfg_rdata (group_cfg_rdata[0]),
    .res_valid (group_res_valid[0]),
    .res_data  (group_res_data[0])
  );

  tmu_group u_group1 (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:7]),
    .scan_out  (scan_out[13:7]),
    .drv_valid (drv1_valid),
    .drv_data  (drv1_data),
    .drv_ready (drv1_ready),
    .cmp_valid (cmp1_valid),
    .cmp_data  (cmp1_data),
    .cmp_ready (cmp1_ready),
    .run_start (group_run_start[1]),
    .run_stop  (group_run_stop[1]),
    .cfg_req   (group_cfg_req[1]),
    .cfg_write (group_cfg_write[1]),
    .cfg_addr  (group_cfg_addr[1]),
    .cfg_wdata (group_cfg_wdata[1]),
    .cfg_ack   (group_cfg_ack[1]),
    .cfg_error (group_cfg_error[1]),
    .cfg_rdata (group_cfg_rdata[1]),
    .res_valid (group_res_valid[1]),
    .res_data  (group_res_data[1])
  );

  tmu_group u_group2 (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[20:14]),
    .scan_out  (scan_out[20:14]),
    .drv_valid (drv2_valid),
    .drv_data  (drv2_data),
    .drv_ready (drv2_ready),
    .cmp_valid (cmp2_valid),
    .cmp_data  (cmp2_data),
    .cmp_ready (cmp2_ready),
    .run_start (group_run_start[2]),
    .run_stop  (group_run_stop[2]),
    .cfg_req   (group_cfg_req[2]),
    .cfg_write (group_cfg_write[2]),
    .cfg_addr  (group_cfg_addr[2]),
    .cfg_wdata (group_cfg_wdata[2]),
    .cfg_ack   (group_cfg_ack[2]),
    .cfg_error (group_cfg_error[2]),
    .cfg_rdata (group_cfg_rdata[2]),
    .res_valid (group_res_valid[2]),
    .res_data  (group_res_data[2])
  );

  tmu_group u_group3 (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[27:21]),
    .scan_out  (scan_out[27:21]),
    .drv_valid (drv3_valid),
    .drv_data  (drv3_data),
    .drv_ready (drv3_ready),
    .cmp_valid (cmp3_valid),
    .cmp_data  (cmp3_data),
    .cmp_ready (cmp3_ready),
    .run_start (group_run_start[3]),
    .run_stop  (group_run_stop[3]),
    .cfg_req   (group_cfg_req[3]),
    .cfg_write (group_cfg_write[3]),
    .cfg_addr  (group_cfg_addr[3]),
    .cfg_wdata (group_cfg_wdata[3]),
    .cfg_ack   (group_cfg_ack[3]),
    .cfg_error (group_cfg_error[3]),
    .cfg_rdata (group_cfg_rdata[3]),
    .res_valid (group_res_valid[3]),
    .res_data  (group_res_data[3])
  );

  // The chains of the top's own flops are stitched in by the scan flow.
  assign scan_out[34:28] = '0;

  // RUN CONTROL
  tmu_run_control u_run_control (
    .clk             (mclk),
    .rst_n           (mclk_rst_n),
    .run_start       (run_start),
    .run_stop        (run_stop),
    .group_run_start (group_run_start),
    .group_run_stop  (group_run_stop),
    .running         (running),
    .run_clear       (run_clear)
  );

  // AHB SLAVE AND BRIDGE
  tmu_ahb_slave u_ahb_slave (
    .clk           (hclk),
    .rst_n         (hrst_n),
    .mclk_in_reset (mclk_in_reset),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .reply_valid   (reply_valid),
    .reply_error   (reply_error),
    .reply_data    (reply_data)
  );

  tmu_bridge_hclk u_bridge_hclk (
    .clk             (hclk),
    .rst_n           (hrst_n),
    .in_reset        (hclk_reset_flag),
    .mclk_in_reset   (mclk_in_reset),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (ahb_hwdata),
    .reply_valid     (reply_valid),
    .reply_error     (reply_error),
    .reply_data      (reply_data),
    .request_toggle  (request_toggle),
    .held_addr       (held_addr),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .mclk_reset_flag (mclk_reset_flag),
    .ack_toggle      (ack_toggle),
    .result_error    (result_error),
    .result_data     (result_data)
  );

  tmu_bridge_mclk u_bridge_mclk (
    .clk             (mclk),
    .rst_n           (mclk_rst_n),
    .edge_rst_n      (mclk_edge_rst_n),
    .in_reset        (mclk_reset_flag),
    .hclk_reset_flag (hclk_reset_flag),
    .request_toggle  (request_toggle),
    .held_addr       (held_addr),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .ack_toggle      (ack_toggle),
    .result_error    (result_error),
    .result_data     (result_data),
    .access_start    (access_start),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .done_error      (done_error),
    .done_data       (done_data)
  );

  // REGISTER FILE
  tmu_register_file u_register_file (
    .clk               (mclk),
    .rst_n             (mclk_rst_n),
    .access_start      (access_start),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_done       (access_done),
    .done_error        (done_error),
    .done_data         (done_data),
    .capture_value     (capture_value),
    .running           (running),
    .capturing         (capturing),
    .full              (log_full),
    .writer_idle       (writer_idle),
    .count             (log_count),
    .irq_status        (irq_status),
    .irq_mask          (irq_mask),
    .deskew_addr       (deskew_addr),
    .capture_write     (capture_write),
    .irq_status_write  (irq_status_write),
    .irq_mask_write    (irq_mask_write),
    .deskew_addr_write (deskew_addr_write),
    .deskew_group      (deskew_group),
    .deskew_word       (deskew_word),
    .deskew_advance    (deskew_advance),
    .bus_strobe        (bus_strobe),
    .bus_group         (bus_group),
    .bus_target        (bus_target),
    .bus_addr          (bus_addr),
    .return_ack        (side_ack),
    .return_error      (side_error),
    .return_data       (side_data),
    .log_read          (log_read),
    .log_low_data      (log_low_data),
    .log_high_data     (log_high_data)
  );

  tmu_deskew_loader u_deskew_loader (
    .clk         (mclk),
    .rst_n       (mclk_rst_n),
    .write       (deskew_addr_write),
    .write_data  (access_wdata[10:0]),
    .advance     (deskew_advance),
    .deskew_addr (deskew_addr),
    .group       (deskew_group),
    .word        (deskew_word)
  );

  tmu_interrupt u_interrupt (
    .mclk         (mclk),
    .mclk_rst_n   (mclk_rst_n),
    .hclk         (hclk),
    .hclk_rst_n   (hrst_n),
    .status_write (irq_status_write),
    .mask_write   (irq_mask_write),
    .write_data   ({access_wdata[2], access_wdata[0]}),
    .full_event   (full_event),
    .fail_event   (|side_fail),
    .status_word  (irq_status),
    .mask_word    (irq_mask),
    .irq          (irq)
  );

  // GROUP UNITS
  // Everything under g_group[g] is placed in the north strip above
  // partition g.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [2:0]  word_pin;
    logic        limit_write;
    logic [31:0] write_data;
    logic        read_fail;
    logic [31:0] read_data;

    tmu_group_port #(
      .GROUP (2'(g))
    ) u_group_port (
      .clk          (mclk),
      .rst_n        (mclk_rst_n),
      .edge_rst_n   (mclk_edge_rst_n),
      .bus_strobe   (bus_strobe),
      .bus_group    (bus_group),
      .bus_target   (bus_target),
      .bus_addr     (bus_addr),
      .bus_write    (access_write),
      .bus_wdata    (access_wdata),
      .return_ack   (port_ack[g]),
      .return_error (port_error[g]),
      .return_data  (port_data[g]),
      .word_pin     (word_pin),
      .limit_write  (limit_write),
      .write_data   (write_data),
      .read_fail    (read_fail),
      .read_data    (read_data),
      .cfg_req      (group_cfg_req[g]),
      .cfg_write    (group_cfg_write[g]),
      .cfg_addr     (group_cfg_addr[g]),
      .cfg_wdata    (group_cfg_wdata[g]),
      .cfg_ack      (group_cfg_ack[g]),
      .cfg_error    (group_cfg_error[g]),
      .cfg_rdata    (group_cfg_rdata[g])
    );

    tmu_limit_check u_limit_check (
      .clk          (mclk),
      .rst_n        (mclk_rst_n),
      .scan_en      (scan_en),
      .run_clear    (run_clear),
      .res_valid    (group_res_valid[g]),
      .res_data     (group_res_data[g]),
      .word_pin     (word_pin),
      .limit_write  (limit_write),
      .write_data   (write_data),
      .read_fail    (read_fail),
      .read_data    (read_data),
      .result_valid (result_valid[g]),
      .result_fail  (result_fail[g]),
      .result_entry (result_entry[g]),
      .fail_event   (fail_event[g])
    );

    tmu_capture_fifo u_capture_fifo (
      .clk          (mclk),
      .rst_n        (mclk_rst_n),
      .selected     (group_selected[g]),
      .fails_only   (fails_only),
      .result_valid (result_valid[g]),
      .result_fail  (result_fail[g]),
      .result_entry (result_entry[g]),
      .head_valid   (fifo_valid[g]),
      .head         (fifo_head[g])
    );
  end

  // MERGE STAGES
  // u_merge_west stands above partition 1 and u_merge_east above partition
  // 2, so that one return and one FIFO head cross each side of the log
  // macros.
  tmu_merge u_merge_west (
    .clk          (mclk),
    .rst_n        (mclk_rst_n),
    .edge_rst_n   (mclk_edge_rst_n),
    .group_ack    (port_ack[1:0]),
    .group_error  (port_error[1:0]),
    .group_data   (port_data[1:0]),
    .return_ack   (side_ack[0]),
    .return_error (side_error[0]),
    .return_data  (side_data[0]),
    .fifo_valid   (fifo_valid[1:0]),
    .fifo_head    (fifo_head[1:0]),
    .head_valid   (side_valid[0]),
    .head_second  (side_second[0]),
    .head         (side_head[0]),
    .group_fail   (fail_event[1:0]),
    .fail         (side_fail[0])
  );

  tmu_merge u_merge_east (
    .clk          (mclk),
    .rst_n        (mclk_rst_n),
    .edge_rst_n   (mclk_edge_rst_n),
    .group_ack    (port_ack[3:2]),
    .group_error  (port_error[3:2]),
    .group_data   (port_data[3:2]),
    .return_ack   (side_ack[1]),
    .return_error (side_error[1]),
    .return_data  (side_data[1]),
    .fifo_valid   (fifo_valid[3:2]),
    .fifo_head    (fifo_head[3:2]),
    .head_valid   (side_valid[1]),
    .head_second  (side_second[1]),
    .head         (side_head[1]),
    .group_fail   (fail_event[3:2]),
    .fail         (side_fail[1])
  );

  // CAPTURE LOG
  tmu_log_writer u_log_writer (
    .clk            (mclk),
    .rst_n          (mclk_rst_n),
    .edge_rst_n     (mclk_edge_rst_n),
    .run_clear      (run_clear),
    .capture_write  (capture_write),
    .capture_data   (access_wdata[3:0]),
    .capture_value  (capture_value),
    .capturing      (capturing),
    .full           (log_full),
    .idle           (writer_idle),
    .count          (log_count),
    .full_event     (full_event),
    .group_selected (group_selected),
    .fails_only     (fails_only),
    .side_valid     (side_valid),
    .side_second    (side_second),
    .side_head      (side_head),
    .log_read       (log_read),
    .log_read_entry (access_addr[11:3]),
    .log_read_word  (access_addr[2]),
    .log_low_data   (log_low_data),
    .log_high_data  (log_high_data),
    .low_enable     (low_enable),
    .high_enable    (high_enable),
    .log_write      (log_write),
    .log_addr       (log_addr),
    .low_wdata      (low_wdata),
    .high_wdata     (high_wdata),
    .low_rdata      (low_rdata),
    .high_rdata     (high_rdata)
  );

  tmu_sram_1p512x32 u_log_low (
    .clk        (mclk),
    .enable     (low_enable),
    .write      (log_write),
    .addr       (log_addr),
    .write_data (low_wdata),
    .read_data  (low_rdata)
  );

  tmu_sram_1p512x32 u_log_high (
    .clk        (mclk),
    .enable     (high_enable),
    .write      (log_write),
    .addr       (log_addr),
    .write_data (high_wdata),
    .read_data  (high_rdata)
  );

  // PARTITION READY
  // Every partition is ready before the first access after a reset reaches
  // it. A request taken at the first edge of an mclk reset reaches cfg_req
  // once ready is low, and the partition, then in reset, drops it.
  request_when_ready: assert property (@(posedge mclk) disable iff (!mclk_rst_n)
    (group_cfg_req & ~{drv3_ready, drv2_ready, drv1_ready, drv0_ready}) == 4'd0);

endmodule
