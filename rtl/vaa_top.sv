// Virtual-array assembler, top level
module vaa_top #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,

  // cube write stream
  input  logic        cw_valid,
  input  logic [10:0] cw_addr,
  input  logic [63:0] cw_data,

  // detections
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [15:0] det_data,

  // snapshots
  output logic        snap_tvalid,
  input  logic        snap_tready,
  output logic [63:0] snap_tdata,
  output logic        snap_tlast,
  output logic [7:0]  snap_tuser,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             rst_n;
  logic             prst_n;
  logic             core_ready;

  logic [3:0]       write_request;
  logic [8:0]       write_row;
  logic [63:0]      write_data;
  logic             word_written;
  logic [1:0]       half_complete;
  logic [1:0]       pass_start;
  logic             last_half;

  logic [3:0]       read_request;
  logic [8:0]       read_row;
  logic [3:0][63:0] read_data;
  logic             det_accepted;

  logic             stage_write;
  logic [5:0]       stage_addr;
  logic [63:0]      stage_data;
  logic             release_valid;
  logic [2:0]       release_slot;
  logic [7:0]       release_tag;
  logic [5:0]       release_doppler;
  logic             release_overrun;
  logic             release_done;
  logic             reading;

  logic             feed_valid;
  logic [63:0]      feed_data;
  logic [2:0]       feed_word;
  logic [5:0]       feed_doppler;
  logic [7:0]       feed_tag;
  logic             feed_overrun;
  logic             feed_take;

  logic             run;
  logic [9:0]       phase_scale;
  logic             pipe_busy;
  logic             snap_done;
  logic             snap_done_overrun;
  logic [7:0]       snap_done_tag;
  logic             coef_req;
  logic             coef_write;
  logic [7:0]       coef_index;
  logic [31:0]      coef_wdata;
  logic             coef_ack;
  logic [31:0]      coef_rdata;

  logic             start;
  logic [9:0]       start_addr;
  logic             start_write;
  logic [31:0]      start_wdata;
  logic             busy;
  logic             done;
  logic [31:0]      done_rdata;
  logic             done_error;
  logic             access;
  logic [9:0]       access_addr;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             reply;
  logic [31:0]      reply_rdata;
  logic             reply_error;

  // The flow stitches the chains into the netlist, so the RTL leaves them
  // open.
  assign scan_out = '0;

  // resets
  vaa_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  vaa_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_port_n (presetn),
    .test_mode  (test_mode),
    .rst_n      (prst_n)
  );

  // Assumed ready while the APB side itself is in reset, so that an access
  // at the first edge after an APB reset alone is forwarded.
  vaa_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (rst_n),
    .sync_out (core_ready)
  );

  // cube
  vaa_cube_writer u_writer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .cw_valid      (cw_valid),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .write_request (write_request),
    .write_row     (write_row),
    .write_data    (write_data),
    .word_written  (word_written),
    .half_complete (half_complete),
    .pass_start    (pass_start),
    .last_half     (last_half)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vaa_bank_port u_bank (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .write_request (write_request[b]),
      .write_row     (write_row),
      .write_data    (write_data),
      .read_request  (read_request[b]),
      .read_row      (read_row),
      .read_data     (read_data[b])
    );
  end

  // gather and staging
  vaa_gather u_gather (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .port_rst_n      (rst_core_n),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_data        (det_data),
    .det_accepted    (det_accepted),
    .write_request   (write_request),
    .half_complete   (half_complete),
    .pass_start      (pass_start),
    .read_request    (read_request),
    .read_row        (read_row),
    .read_data       (read_data),
    .stage_write     (stage_write),
    .stage_addr      (stage_addr),
    .stage_data      (stage_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_tag     (release_tag),
    .release_doppler (release_doppler),
    .release_overrun (release_overrun),
    .release_done    (release_done)
  );

  vaa_staging u_staging (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .run             (run),
    .stage_write     (stage_write),
    .stage_addr      (stage_addr),
    .stage_data      (stage_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_tag     (release_tag),
    .release_doppler (release_doppler),
    .release_overrun (release_overrun),
    .release_done    (release_done),
    .reading         (reading),
    .feed_valid      (feed_valid),
    .feed_data       (feed_data),
    .feed_word       (feed_word),
    .feed_doppler    (feed_doppler),
    .feed_tag        (feed_tag),
    .feed_overrun    (feed_overrun),
    .feed_take       (feed_take)
  );

  // snapshot pipeline
  vaa_snapshot_pipe #(
    .LANES (LANES)
  ) u_pipe (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .port_rst_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .feed_valid        (feed_valid),
    .feed_data         (feed_data),
    .feed_word         (feed_word),
    .feed_doppler      (feed_doppler),
    .feed_tag          (feed_tag),
    .feed_overrun      (feed_overrun),
    .feed_take         (feed_take),
    .phase_scale       (phase_scale),
    .busy              (pipe_busy),
    .snap_done         (snap_done),
    .snap_done_overrun (snap_done_overrun),
    .snap_done_tag     (snap_done_tag),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata),
    .snap_tvalid       (snap_tvalid),
    .snap_tready       (snap_tready),
    .snap_tdata        (snap_tdata),
    .snap_tlast        (snap_tlast),
    .snap_tuser        (snap_tuser)
  );

  // registers
  vaa_apb_regs u_apb (
    .pclk        (pclk),
    .rst_n       (prst_n),
    .port_rst_n  (presetn),
    .core_ready  (core_ready),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .start       (start),
    .start_addr  (start_addr),
    .start_write (start_write),
    .start_wdata (start_wdata),
    .busy        (busy),
    .done        (done),
    .done_rdata  (done_rdata),
    .done_error  (done_error)
  );

  vaa_cdc_handshake u_cdc (
    .pclk         (pclk),
    .prst_n       (prst_n),
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_addr   (start_addr),
    .start_write  (start_write),
    .start_wdata  (start_wdata),
    .busy         (busy),
    .done         (done),
    .done_rdata   (done_rdata),
    .done_error   (done_error),
    .access       (access),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .reply        (reply),
    .reply_rdata  (reply_rdata),
    .reply_error  (reply_error)
  );

  vaa_core_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .access            (access),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .reply             (reply),
    .reply_rdata       (reply_rdata),
    .reply_error       (reply_error),
    .word_written      (word_written),
    .det_accepted      (det_accepted),
    .half_complete     (half_complete),
    .last_half         (last_half),
    .reading           (reading),
    .busy              (pipe_busy),
    .snap_done         (snap_done),
    .snap_done_overrun (snap_done_overrun),
    .snap_done_tag     (snap_done_tag),
    .run               (run),
    .phase_scale       (phase_scale),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata)
  );

endmodule
