// Coupling-matrix store in two 64x64 SRAMs
//
// SRAM s holds the rows i with i mod 2 = s, two coefficients a word: row
// 4m+s in bits 31:0 and row 4m+2+s in bits 63:32 of the word at {m, j}. The
// read register at the macro never stops, and the read issued just before a
// stall is seen cannot be recalled, so up to two items that the lanes have
// not taken wait in a two-entry skid. Register-block accesses use the same
// port registers while the array is idle.
module vaa_coef_store #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        issue,
  input  logic [$clog2(16 / LANES) - 1:0] issue_group,
  input  logic [3:0]  issue_column,
  input  logic        take,
  output logic [LANES * 32 - 1:0] coef,

  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_index,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata
);

  // SRAM port registers
  logic [1:0]  sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        mask_low;
  logic        mask_high;
  logic        access_bank;
  logic        access_half;
  logic [2:0]  access_ack;
  logic        item_read;
  logic        item_data;
  logic        read_data;

  logic [5:0]  issue_addr;

  // Row i = LANES * group + lane, so m = i[3:2]
  if (LANES == 2) begin : g_addr_two
    assign issue_addr = {issue_group[2:1], issue_column};
  end else begin : g_addr_four
    assign issue_addr = {issue_group, issue_column};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
      access_ack <= '0;
      item_read <= 1'b0;
      item_data <= 1'b0;
      read_data <= 1'b0;
    end else begin
      sram_enable[0] <= issue || (coef_req && !coef_index[4]);
      sram_enable[1] <= issue || (coef_req && coef_index[4]);
      sram_write <= coef_req && coef_write;
      access_ack <= {access_ack[1:0], coef_req};
      item_read <= issue;
      item_data <= item_read;
      read_data <= (|sram_enable) && !sram_write;
    end
  end

  logic port_clk;

  vaa_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (issue || coef_req),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (coef_req) begin
      sram_addr <= {coef_index[7:6], coef_index[3:0]};
      access_bank <= coef_index[4];
      access_half <= coef_index[5];
    end else begin
      sram_addr <= issue_addr;
    end
  end

  logic write_clk;

  vaa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (coef_req && coef_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_wdata <= coef_wdata;
    mask_low <= !coef_index[5];
    mask_high <= coef_index[5];
  end

  // SRAMs with their read registers
  logic [63:0] sram_rdata [2];
  logic [63:0] read_word [2];

  logic read_clk;

  vaa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_data),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_sram
    vaa_sram_64x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (sram_enable[s]),
      .write     (sram_write),
      .addr      (sram_addr),
      .wdata     ({sram_wdata, sram_wdata}),
      .mask      ({{32{mask_high}}, {32{mask_low}}}),
      .rdata     (sram_rdata[s])
    );

    always_ff @(posedge read_clk) begin
      read_word[s] <= sram_rdata[s];
    end
  end

  // Register-block read
  logic [63:0] access_word;

  assign access_word = read_word[access_bank];
  assign coef_rdata = access_half ? access_word[63:32] : access_word[31:0];
  assign coef_ack = access_ack[2];

  // Lane coefficients of the item in the read register
  logic [LANES * 32 - 1:0] read_coef;

  if (LANES == 2) begin : g_half_by_item
    logic item_read_half;
    logic item_data_half;
    logic read_half;

    // The half travels beside its read, through the same free-running stages
    always_ff @(posedge clk) begin
      if (issue) begin
        item_read_half <= issue_group[0];
      end
      if (item_read) begin
        item_data_half <= item_read_half;
      end
      if (item_data) begin
        read_half <= item_data_half;
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign read_coef[l * 32 +: 32] = read_half ? read_word[l][63:32] : read_word[l][31:0];
    end
  end else begin : g_half_by_lane
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign read_coef[l * 32 +: 32] = read_word[l % 2][(l / 2) * 32 +: 32];
    end
  end

  // Skid
  logic       read_live;
  logic [1:0] skid_count;
  logic [LANES * 32 - 1:0] skid_head;
  logic [LANES * 32 - 1:0] skid_tail;
  logic       from_skid;
  logic       pop;
  logic       push;
  logic [1:0] kept;

  assign from_skid = skid_count != 2'd0;
  assign pop = take && from_skid;
  assign push = read_live && !(take && !from_skid) && item_data;
  assign kept = skid_count - 2'(pop);
  assign coef = from_skid ? skid_head : read_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= 1'b0;
      skid_count <= '0;
    end else begin
      read_live <= item_data || (read_live && !(take && !from_skid));
      skid_count <= kept + 2'(push);
    end
  end

  logic head_clk;
  logic tail_clk;

  vaa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((push && kept == 2'd0) || (pop && skid_count == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  vaa_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push && kept == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= (skid_count == 2'd2) ? skid_tail : read_coef;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= read_coef;
  end

endmodule
