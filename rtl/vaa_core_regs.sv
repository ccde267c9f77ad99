// Core-side registers, counters and the coefficient access path
//
// A register access is decoded and answered in the cycle that the handshake
// presents it. A coefficient access is passed to the pipeline only while RUN
// is 0 and the block is idle, and is answered when the pipeline acknowledges
// it. Every other case ends with an error and changes nothing.
module vaa_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // access from the handshake
  input  logic        access,
  input  logic [9:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        reply,
  output logic [31:0] reply_rdata,
  output logic        reply_error,

  // status
  input  logic        word_written,
  input  logic        det_accepted,
  input  logic [1:0]  half_complete,
  input  logic        last_half,
  input  logic        reading,
  input  logic        busy,
  input  logic        snap_done,
  input  logic        snap_done_overrun,
  input  logic [7:0]  snap_done_tag,

  // configuration
  output logic        run,
  output logic [9:0]  phase_scale,

  // coefficient access
  output logic        coef_req,
  output logic        coef_write,
  output logic [7:0]  coef_index,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata
);

  // word addresses (byte address / 4)
  localparam logic [9:0] ADDR_CTRL          = 10'h000;
  localparam logic [9:0] ADDR_STATUS        = 10'h001;
  localparam logic [9:0] ADDR_PHASE_SCALE   = 10'h002;
  localparam logic [9:0] ADDR_DET_COUNT     = 10'h004;
  localparam logic [9:0] ADDR_SNAP_COUNT    = 10'h005;
  localparam logic [9:0] ADDR_OVERRUN_COUNT = 10'h006;
  localparam logic [9:0] ADDR_OVERRUN_TAG   = 10'h007;
  localparam logic [9:0] ADDR_WORD_COUNT    = 10'h008;

  logic [9:0]  phase_scale_reg;
  logic [31:0] det_count;
  logic [31:0] snap_count;
  logic [31:0] overrun_count;
  logic [7:0]  overrun_tag;
  logic [31:0] word_count;
  logic        snapshot_overrun;

  logic        idle;
  logic        coef_space;
  logic        coef_allowed;
  logic        coef_start;
  logic        local_reply;
  logic        known;
  logic        writable;
  logic        error;
  logic        reg_write;
  logic [31:0] reg_rdata;

  assign idle = !reading && !busy;

  // decode
  always_comb begin
    known     = 1'b1;
    writable  = 1'b0;
    reg_rdata = '0;
    case (access_addr)
      ADDR_CTRL: begin
        writable  = 1'b1;
        reg_rdata = {31'd0, run};
      end
      ADDR_STATUS:        reg_rdata = {28'd0, last_half, half_complete, idle};
      ADDR_PHASE_SCALE: begin
        writable  = 1'b1;
        reg_rdata = {22'd0, phase_scale_reg};
      end
      ADDR_DET_COUNT:     reg_rdata = det_count;
      ADDR_SNAP_COUNT:    reg_rdata = snap_count;
      ADDR_OVERRUN_COUNT: reg_rdata = overrun_count;
      ADDR_OVERRUN_TAG:   reg_rdata = {24'd0, overrun_tag};
      ADDR_WORD_COUNT:    reg_rdata = word_count;
      default:            known = 1'b0;
    endcase
  end

  assign coef_space   = access_addr[9:8] == 2'b01;
  assign coef_allowed = !run && idle;
  assign coef_start   = access && coef_space && coef_allowed;
  assign local_reply  = access && !coef_start;

  assign error     = coef_space ? !coef_allowed : !known || (access_write && !writable);
  assign reg_write = access && access_write && !coef_space && known && writable;

  // reply, read data 0 on writes and errors
  assign reply       = local_reply || coef_ack;
  assign reply_error = local_reply && error;

  always_comb begin
    if (coef_ack) begin
      reply_rdata = access_write ? '0 : coef_rdata;
    end else if (access_write || error) begin
      reply_rdata = '0;
    end else begin
      reply_rdata = reg_rdata;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run             <= 1'b0;
      phase_scale_reg <= 10'd4;
    end else if (reg_write && access_addr == ADDR_CTRL) begin
      run <= access_wdata[0];
    end else if (reg_write && access_addr == ADDR_PHASE_SCALE) begin
      phase_scale_reg <= access_wdata[9:0];
    end
  end

  // The pipeline needs PHASE_SCALE static while a snapshot is in flight, so a
  // new value reaches it only while the block is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_scale <= 10'd4;
    end else if (idle) begin
      phase_scale <= phase_scale_reg;
    end
  end

  // counters
  assign snapshot_overrun = snap_done && snap_done_overrun;

  vaa_counter u_det_count (
    .clk   (clk),
    .rst_n (rst_n),
    .count (det_accepted),
    .value (det_count)
  );

  vaa_counter u_snap_count (
    .clk   (clk),
    .rst_n (rst_n),
    .count (snap_done),
    .value (snap_count)
  );

  vaa_counter u_overrun_count (
    .clk   (clk),
    .rst_n (rst_n),
    .count (snapshot_overrun),
    .value (overrun_count)
  );

  vaa_counter u_word_count (
    .clk   (clk),
    .rst_n (rst_n),
    .count (word_written),
    .value (word_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_tag <= '0;
    end else if (snapshot_overrun) begin
      overrun_tag <= snap_done_tag;
    end
  end

  // coefficient access, fields held by the handshake until the reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
    end else begin
      coef_req <= coef_start;
    end
  end

  assign coef_write = access_write;
  assign coef_index = access_addr[7:0];
  assign coef_wdata = access_wdata;

endmodule
