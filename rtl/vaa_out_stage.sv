// Beat packing and the snapshot stream port
//
// snap_tready reaches only the port flops: refused is the stall of the
// whole pipeline one cycle later, and taken advances the read pointer. A
// beat can still arrive while the presented one is refused, so the beats
// sit in two slots, and the presented slot is the registered read pointer
// corrected by taken, which keeps a refused beat on the port unchanged.
module vaa_out_stage #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        results_fresh,
  input  logic [LANES * 32 - 1:0] results,
  input  logic [7:0]  tag,
  input  logic        overrun,
  output logic        release_bank,

  output logic        stall,
  output logic        refuse,

  output logic        snap_done,
  output logic        snap_done_overrun,
  output logic [7:0]  snap_done_tag,

  output logic        snap_tvalid,
  input  logic        snap_tready,
  output logic [63:0] snap_tdata,
  output logic        snap_tlast,
  output logic [7:0]  snap_tuser
);

  logic advance;
  logic push;
  logic [63:0] beat_data;
  logic [2:0]  beat;
  logic        beat_last;

  assign advance = !stall;
  assign beat_last = beat == 3'd7;
  assign release_bank = push && beat_last;

  // Beat packing
  logic beat_clk;

  vaa_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  if (LANES == 2) begin : g_one_beat
    assign push = advance && results_fresh;
    assign beat_data = results;

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else if (push) begin
        beat <= beat + 3'd1;
      end
    end
  end else begin : g_two_beats
    logic second;

    // Rows 4g+2 and 4g+3 follow one cycle after rows 4g and 4g+1
    assign push = advance && (results_fresh || second);
    assign beat_data = second ? results[127:64] : results[63:0];

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
        second <= 1'b0;
      end else begin
        second <= results_fresh;
        if (push) begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // Port flops
  logic       taken;
  logic [1:0] count_lag;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_slot;
  logic       read_lag;
  logic       read_slot;
  logic       tvalid_reset_n;

  // count_lag has not yet seen the beat that taken reports
  assign count = count_lag - 2'(taken);
  assign count_next = count + 2'(push);
  assign read_slot = read_lag ^ taken;
  assign refuse = snap_tvalid && !snap_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      taken <= 1'b0;
      count_lag <= '0;
      write_slot <= 1'b0;
      read_lag <= 1'b0;
    end else begin
      stall <= refuse;
      taken <= snap_tvalid && snap_tready;
      count_lag <= count_next;
      write_slot <= write_slot ^ push;
      read_lag <= read_slot;
    end
  end

  assign tvalid_reset_n = rst_n && port_rst_n;

  always_ff @(posedge clk or negedge tvalid_reset_n) begin
    if (!tvalid_reset_n) begin
      snap_tvalid <= 1'b0;
    end else begin
      snap_tvalid <= (count_next == 2'd2) || (count_next == 2'd1 && !(snap_tvalid && snap_tready));
    end
  end

  // Slots
  logic [63:0] slot_data [2];
  logic        slot_last [2];
  logic [7:0]  slot_tag [2];
  logic        slot_overrun [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] data;
    logic        last;
    logic [7:0]  slot_user;
    logic        flag;

    vaa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
      slot_user <= tag;
      flag <= overrun;
    end

    // snap_tlast is a control output, so it is known from reset on
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= 1'b0;
      end else begin
        last <= beat_last;
      end
    end

    assign slot_data[s] = data;
    assign slot_last[s] = last;
    assign slot_tag[s] = slot_user;
    assign slot_overrun[s] = flag;
  end

  assign snap_tdata = slot_data[read_slot];
  assign snap_tlast = slot_last[read_slot];
  assign snap_tuser = slot_tag[read_slot];

  // The slot taken at the last edge is still at read_lag
  assign snap_done = taken && slot_last[read_lag];
  assign snap_done_overrun = slot_overrun[read_lag];
  assign snap_done_tag = slot_tag[read_lag];

endmodule
