// Staging SRAM port and the word feed to the snapshot pipeline
//
// Gather writes always win the single port, and the pipeline's reads take
// the free cycles. Only one read is outstanding at a time: the next read is
// issued once the previous word is taken, in the same cycle at the earliest,
// so the read register and a one-word skid never overflow. The first read of
// a snapshot waits until its slot is filled and CTRL.RUN is set, and the
// other seven follow without a check.
module vaa_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        run,

  // gather writes
  input  logic        stage_write,
  input  logic [5:0]  stage_addr,
  input  logic [63:0] stage_data,

  // oldest slot
  input  logic        release_valid,
  input  logic [2:0]  release_slot,
  input  logic [7:0]  release_tag,
  input  logic [5:0]  release_doppler,
  input  logic        release_overrun,
  output logic        release_done,
  output logic        reading,

  // feed to the pipeline
  output logic        feed_valid,
  output logic [63:0] feed_data,
  output logic [2:0]  feed_word,
  output logic [5:0]  feed_doppler,
  output logic [7:0]  feed_tag,
  output logic        feed_overrun,
  input  logic        feed_take
);

  logic        taken;
  logic        read_issue;
  logic [2:0]  next_word;
  logic        outstanding;
  logic [2:0]  word_q;
  logic        read1_valid;
  logic        read2_valid;
  logic        read_valid;

  logic        enable_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic        wdata_clk;
  logic [63:0] macro_rdata;
  logic [63:0] read_q;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_clk;

  // read issue
  assign taken = feed_valid && feed_take;

  always_comb begin
    if (stage_write) begin
      read_issue = 1'b0;
    end else if (next_word != 3'd0) begin
      read_issue = !outstanding || taken;
    end else begin
      read_issue = !outstanding && release_valid && run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word   <= '0;
      outstanding <= 1'b0;
      word_q      <= '0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      if (read_issue) begin
        next_word <= next_word + 3'd1;
        word_q    <= next_word;
      end
      outstanding <= read_issue || (outstanding && !taken);
      read1_valid <= read_issue;
      read2_valid <= read1_valid;
      read_valid  <= read2_valid;
    end
  end

  assign reading      = outstanding || next_word != 3'd0;
  assign release_done = taken && word_q == 3'd7;

  // macro input registers, the gather write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= stage_write || read_issue;
      write_q  <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      addr_q <= stage_addr;
    end else if (read_issue) begin
      addr_q <= {release_slot, next_word};
    end
  end

  vaa_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= stage_data;
  end

  vaa_sram_64x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable_q),
    .write     (write_q),
    .addr      (addr_q),
    .wdata     (wdata_q),
    .mask      ({64{1'b1}}),
    .rdata     (macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_q <= macro_rdata;
  end

  // skid for a word that the pipeline does not take at once
  vaa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (read_valid || skid_valid) && !taken;
    end
  end

  // feed
  assign feed_valid   = read_valid || skid_valid;
  assign feed_data    = skid_valid ? skid_data : read_q;
  assign feed_word    = word_q;
  assign feed_doppler = release_doppler;
  assign feed_tag     = release_tag;
  assign feed_overrun = release_overrun;

endmodule
