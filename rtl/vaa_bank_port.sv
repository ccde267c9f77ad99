// One cube bank: write-first arbitration, input registers and read register
module vaa_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        write_request,
  input  logic [8:0]  write_row,
  input  logic [63:0] write_data,

  input  logic        read_request,
  input  logic [8:0]  read_row,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  row_q;
  logic [63:0] data_q;
  logic        data_clk;
  logic [63:0] macro_rdata;

  // macro input registers, the stream write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= write_request || read_request;
      write_q  <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      row_q <= write_row;
    end else if (read_request) begin
      row_q <= read_row;
    end
  end

  vaa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  vaa_sram_512x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable_q),
    .write     (write_q),
    .addr      (row_q),
    .wdata     (data_q),
    .rdata     (macro_rdata)
  );

  // The read register loads in every cycle and sits at the macro's pins,
  // because the macro's clock to output leaves about 1.2 ns of the period.
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

endmodule
