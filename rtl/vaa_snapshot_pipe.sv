// Snapshot pipeline: rotator, sample buffer, calibration lanes, output
//
// Words taken from the staging SRAM are rotated into one bank of the
// sample buffer while the other bank is broadcast to the lanes together
// with the matrix coefficients. Lane l computes rows l, l+LANES, ... one
// row every 16 cycles, and the output stage packs two rows into a beat. A
// refused beat stalls the whole pipeline for one cycle, one cycle later.
module vaa_snapshot_pipe #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        feed_valid,
  input  logic [63:0] feed_data,
  input  logic [2:0]  feed_word,
  input  logic [5:0]  feed_doppler,
  input  logic [7:0]  feed_tag,
  input  logic        feed_overrun,
  output logic        feed_take,

  input  logic [9:0]  phase_scale,

  output logic        busy,
  output logic        snap_done,
  output logic        snap_done_overrun,
  output logic [7:0]  snap_done_tag,

  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_index,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,

  output logic        snap_tvalid,
  input  logic        snap_tready,
  output logic [63:0] snap_tdata,
  output logic        snap_tlast,
  output logic [7:0]  snap_tuser
);

  localparam int GROUP_BITS = $clog2(16 / LANES);

  logic        stall;
  logic        refuse;
  logic        room;
  logic        take;

  logic        write_valid;
  logic [3:0]  write_index;
  logic [31:0] write_sample;

  logic        issue;
  logic [GROUP_BITS - 1:0] issue_group;
  logic [3:0]  issue_column;

  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [31:0] sample;
  logic [LANES * 32 - 1:0] coef;

  logic [LANES - 1:0]      lane_fresh;
  logic [LANES * 32 - 1:0] results;

  logic        release_bank;
  logic [7:0]  out_tag;
  logic        out_overrun;
  logic        holding;

  assign take = feed_valid && feed_take;
  assign busy = holding || snap_tvalid;

  vaa_rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .room         (room),
    .feed_valid   (feed_valid),
    .feed_data    (feed_data),
    .feed_word    (feed_word),
    .feed_doppler (feed_doppler),
    .feed_take    (feed_take),
    .phase_scale  (phase_scale),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_sample (write_sample)
  );

  vaa_sample_buffer #(
    .LANES (LANES)
  ) u_sample_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .take         (take),
    .feed_word    (feed_word),
    .feed_tag     (feed_tag),
    .feed_overrun (feed_overrun),
    .room         (room),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_sample (write_sample),
    .issue        (issue),
    .issue_group  (issue_group),
    .issue_column (issue_column),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample       (sample),
    .release_bank (release_bank),
    .out_tag      (out_tag),
    .out_overrun  (out_overrun),
    .holding      (holding)
  );

  vaa_coef_store #(
    .LANES (LANES)
  ) u_coef_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .issue        (issue),
    .issue_group  (issue_group),
    .issue_column (issue_column),
    .take         (sample_valid && !stall),
    .coef         (coef),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_index   (coef_index),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vaa_cal_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .refuse       (refuse),
      .in_valid     (sample_valid),
      .in_first     (sample_first),
      .in_last      (sample_last),
      .in_sample    (sample),
      .in_coef      (coef[l * 32 +: 32]),
      .result_fresh (lane_fresh[l]),
      .result       (results[l * 32 +: 32])
    );
  end

  vaa_out_stage #(
    .LANES (LANES)
  ) u_out_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .results_fresh     (lane_fresh[0]),
    .results           (results),
    .tag               (out_tag),
    .overrun           (out_overrun),
    .release_bank      (release_bank),
    .stall             (stall),
    .refuse            (refuse),
    .snap_done         (snap_done),
    .snap_done_overrun (snap_done_overrun),
    .snap_done_tag     (snap_done_tag),
    .snap_tvalid       (snap_tvalid),
    .snap_tready       (snap_tready),
    .snap_tdata        (snap_tdata),
    .snap_tlast        (snap_tlast),
    .snap_tuser        (snap_tuser)
  );

endmodule
