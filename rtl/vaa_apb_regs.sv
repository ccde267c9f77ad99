// APB slave on pclk that forwards every access to the core domain
//
// A transfer starts at any edge with psel and penable high and no response
// pending, so a bridge whose setup phase fell inside a reset is still
// answered. The response comes from flops. While the core is seen in reset
// an access ends at once with PSLVERR and is not forwarded.
module vaa_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        core_ready,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake, APB side
  output logic        start,
  output logic [9:0]  start_addr,
  output logic        start_write,
  output logic [31:0] start_wdata,
  input  logic        busy,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic transfer;
  logic refuse;
  logic response_rst_n;

  assign transfer = psel && penable && !busy && !pready;
  assign start    = transfer && core_ready;
  assign refuse   = transfer && !core_ready;

  assign start_addr  = paddr[11:2];
  assign start_write = pwrite;
  assign start_wdata = pwdata;

  // The response flops also clear with the raw presetn, so that the bridge
  // sees no PREADY from the moment its reset is asserted.
  assign response_rst_n = rst_n && port_rst_n;

  always_ff @(posedge pclk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= done || refuse;
      pslverr <= done ? done_error : refuse;
      prdata  <= done ? done_rdata : '0;
    end
  end

endmodule
