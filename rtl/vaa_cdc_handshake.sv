// Four-phase request and acknowledge between pclk and clk_core
//
// The APB side raises the request with the address and write data already
// held, and the core raises the acknowledge with the read data held. Each
// level crosses through a two-flop synchronizer, and the held fields stay
// stable while their level is up. A reset clears only the levels, so an
// access that the other side has already taken finishes with its own fields.
module vaa_cdc_handshake (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB side
  input  logic        start,
  input  logic [9:0]  start_addr,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        busy,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_error,

  // core side
  output logic        access,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        reply,
  input  logic [31:0] reply_rdata,
  input  logic        reply_error
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        in_progress;
  logic        abandoned;
  logic        field_clk;
  logic        reply_clk;

  // APB side: request level and held fields
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  vaa_clock_gate u_field_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    access_addr  <= start_addr;
    access_write <= start_write;
    access_wdata <= start_wdata;
  end

  vaa_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign busy = request || acknowledge_seen;
  assign done = request && acknowledge_seen;

  // core side: acknowledge level and held reply
  vaa_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign access = request_seen && !acknowledge && !in_progress;

  // An APB reset can drop the request while a coefficient access is still
  // running. Such an access finishes without an acknowledge, so that a
  // request raised after that reset never takes its reply.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_progress <= 1'b0;
      abandoned   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      in_progress <= (in_progress || access) && !reply;
      abandoned   <= in_progress && !reply && (abandoned || !request_seen);
      if (acknowledge) begin
        acknowledge <= request_seen;
      end else begin
        acknowledge <= reply && request_seen && !abandoned;
      end
    end
  end

  vaa_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    done_rdata <= reply_rdata;
    done_error <= reply_error;
  end

endmodule
