// Double-buffered snapshot samples and the broadcast sequencer
//
// The rotator fills one bank of 16 samples while the other bank is
// broadcast one sample a cycle, once for each row group of the lanes. The
// sequencer issues the coefficient read of each item, and the sample
// follows two stages later so that both reach the lanes at the same edge. A
// bank stays owned by its snapshot until its last beat leaves for the
// output stage, which keeps the tag and overrun flag in place meanwhile.
module vaa_sample_buffer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        take,
  input  logic [2:0]  feed_word,
  input  logic [7:0]  feed_tag,
  input  logic        feed_overrun,
  output logic        room,

  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_sample,

  output logic        issue,
  output logic [$clog2(16 / LANES) - 1:0] issue_group,
  output logic [3:0]  issue_column,

  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_last,
  output logic [31:0] sample,

  input  logic        release_bank,
  output logic [7:0]  out_tag,
  output logic        out_overrun,
  output logic        holding
);

  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic advance;

  assign advance = !stall;

  // Bank state
  logic [1:0] owned;
  logic [1:0] filled;
  logic       feed_bank;
  logic       feed_open;
  logic       write_bank;
  logic       read_bank;
  logic       out_bank;
  logic [7:0] tag [2];
  logic [1:0] overrun;

  logic [GROUP_BITS - 1:0] group;
  logic [3:0]              column;
  logic                    last_item;

  logic        stage1_valid;
  logic        stage1_bank;
  logic [3:0]  stage1_column;
  logic        stage2_valid;
  logic        stage2_bank;
  logic [3:0]  stage2_column;

  assign room = feed_open || !owned[feed_bank];
  assign issue = advance && filled[read_bank];
  assign issue_group = group;
  assign issue_column = column;
  assign last_item = (group == GROUP_BITS'(GROUPS - 1)) && (column == 4'd15);

  assign holding = owned[0] || owned[1];
  assign out_tag = tag[out_bank];
  assign out_overrun = overrun[out_bank];

  logic control_clk;

  vaa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
      filled <= '0;
      feed_bank <= 1'b0;
      feed_open <= 1'b0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      out_bank <= 1'b0;
      tag[0] <= '0;
      tag[1] <= '0;
      overrun <= '0;
      group <= '0;
      column <= '0;
      stage1_valid <= 1'b0;
      stage1_bank <= 1'b0;
      stage1_column <= '0;
      stage2_valid <= 1'b0;
      stage2_bank <= 1'b0;
      stage2_column <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      // Feed side
      if (take && feed_word == 3'd0) begin
        owned[feed_bank] <= 1'b1;
        feed_open <= 1'b1;
      end
      if (take && feed_word == 3'd7) begin
        tag[feed_bank] <= feed_tag;
        overrun[feed_bank] <= feed_overrun;
        feed_bank <= !feed_bank;
        feed_open <= 1'b0;
      end

      // Write side
      if (write_valid && write_index == 4'd15) begin
        filled[write_bank] <= 1'b1;
        write_bank <= !write_bank;
      end

      // Sequencer
      if (filled[read_bank]) begin
        column <= column + 4'd1;
        if (column == 4'd15) begin
          group <= group + GROUP_BITS'(1);
        end
        if (last_item) begin
          filled[read_bank] <= 1'b0;
          read_bank <= !read_bank;
        end
      end

      // Output side
      if (release_bank) begin
        owned[out_bank] <= 1'b0;
        out_bank <= !out_bank;
      end

      // Broadcast stages
      stage1_valid <= filled[read_bank];
      stage1_bank <= read_bank;
      stage1_column <= column;
      stage2_valid <= stage1_valid;
      stage2_bank <= stage1_bank;
      stage2_column <= stage1_column;
      sample_valid <= stage2_valid;
      sample_first <= stage2_column == 4'd0;
      sample_last <= stage2_column == 4'd15;
    end
  end

  // Sample storage, one clock gate per entry
  logic [31:0] entry [2][16];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic entry_clk;

      vaa_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_valid && write_bank == 1'(b) && write_index == 4'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [31:0] value;

      always_ff @(posedge entry_clk) begin
        value <= write_sample;
      end

      assign entry[b][e] = value;
    end
  end

  // Broadcast register
  logic sample_clk;

  vaa_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= entry[stage2_bank][stage2_column];
  end

endmodule
