// Detection queue, gather scheduler and staging slot bookkeeping
//
// Accepted detections wait in a four-entry queue until a staging slot and one
// of four read contexts are free. In each cycle the scheduler reads one cube
// word for the oldest context that still needs a word outside the bank the
// writer takes next, and the word reaches the staging SRAM's input registers
// four cycles later. Slots are allocated and released in order, so snapshots
// leave in the order that their detections were accepted.
module vaa_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // detection port
  input  logic             det_valid,
  output logic             det_ready,
  input  logic [15:0]      det_data,
  output logic             det_accepted,

  // writer
  input  logic [3:0]       write_request,
  input  logic [1:0]       half_complete,
  input  logic [1:0]       pass_start,

  // cube banks
  output logic [3:0]       read_request,
  output logic [8:0]       read_row,
  input  logic [3:0][63:0] read_data,

  // staging writes
  output logic             stage_write,
  output logic [5:0]       stage_addr,
  output logic [63:0]      stage_data,

  // oldest slot in use
  output logic             release_valid,
  output logic [2:0]       release_slot,
  output logic [7:0]       release_tag,
  output logic [5:0]       release_doppler,
  output logic             release_overrun,
  input  logic             release_done
);

  // detection fields {tag, doppler, range}
  logic       det_half;
  logic       push;
  logic       offer_held;
  logic       offer_overrun;
  logic       stamp_overrun;
  logic       ready_rst_n;

  logic [3:0][15:0] queue_data;
  logic [3:0]  queue_overrun;
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [15:0] head_data;
  logic        head_overrun;

  logic        allocate;
  logic [1:0]  context_head;
  logic [2:0]  context_count;
  logic [1:0]  context_tail;
  logic        context_free;
  logic [7:0]  pending [4];
  logic [3:0]  context_overrun;
  logic [3:0][1:0] context_range;
  logic [3:0][5:0] context_doppler;
  logic [3:0][2:0] context_slot;

  logic [2:0]  alloc_slot;
  logic [2:0]  release_ptr;
  logic [3:0]  slots_used;
  logic [7:0]  filled;
  logic [7:0]  slot_overrun;
  logic [7:0][7:0] slot_tag;
  logic [7:0][5:0] slot_doppler;

  logic [7:0]  blocked;
  logic [7:0]  eligible [4];
  logic [3:0]  choice [4];
  logic [3:0]  bank_hot [4];
  logic [3:0]  upper;
  logic [7:0]  lowest [4];
  logic [7:0]  remaining [4];
  logic [3:0]  wanted;
  logic [3:0]  grant;
  logic        issue;
  logic [3:0]  issue_bank;
  logic        issue_upper;
  logic [1:0]  issue_bank_index;
  logic [2:0]  issue_word;
  logic [1:0]  issue_context;
  logic [2:0]  issue_slot;
  logic        issue_last;

  logic        read1_valid;
  logic        read2_valid;
  logic        read3_valid;
  logic [1:0]  read1_context;
  logic [2:0]  read1_slot;
  logic [2:0]  read2_slot;
  logic [2:0]  read3_slot;
  logic [2:0]  read1_word;
  logic [2:0]  read2_word;
  logic [2:0]  read3_word;
  logic        read1_last;
  logic        read2_last;
  logic        read3_last;

  // detection port
  assign det_half = det_data[1];
  assign push     = det_valid && det_ready;

  // A detection is stamped in the first cycle it is offered. From then on
  // any new pass of its half marks it, wherever it waits.
  assign stamp_overrun = (offer_held ? offer_overrun : !half_complete[det_half])
                         || pass_start[det_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_held    <= 1'b0;
      offer_overrun <= 1'b0;
      det_accepted  <= 1'b0;
    end else begin
      offer_held    <= det_valid && !det_ready;
      offer_overrun <= stamp_overrun;
      det_accepted  <= push;
    end
  end

  // det_ready also falls with the raw port reset, so that no detection is
  // taken from the moment the reset is asserted.
  assign ready_rst_n = rst_n && port_rst_n;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= queue_count_next != 3'd4;
    end
  end

  // detection queue
  assign queue_count_next = queue_count + {2'b0, push} - {2'b0, allocate};
  assign head_data        = queue_data[queue_read_ptr];
  assign head_overrun     = queue_overrun[queue_read_ptr] || pass_start[head_data[1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + {1'b0, push};
      queue_read_ptr  <= queue_read_ptr + {1'b0, allocate};
      queue_count     <= queue_count_next;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic        load;
    logic        entry_clk;
    logic [15:0] entry;

    assign load = push && queue_write_ptr == e;

    vaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= det_data;
    end

    assign queue_data[e] = entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_overrun[e] <= 1'b0;
      end else if (load) begin
        queue_overrun[e] <= stamp_overrun;
      end else begin
        queue_overrun[e] <= queue_overrun[e] || pass_start[queue_data[e][1]];
      end
    end
  end

  // context and slot allocation
  assign allocate     = queue_count != 3'd0 && context_count != 3'd4 && slots_used != 4'd8;
  assign context_tail = context_head + context_count[1:0];
  assign context_free = context_count != 3'd0 && pending[context_head] == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_head  <= '0;
      context_count <= '0;
      alloc_slot    <= '0;
      release_ptr   <= '0;
      slots_used    <= '0;
    end else begin
      context_head  <= context_head + {1'b0, context_free};
      context_count <= context_count + {2'b0, allocate} - {2'b0, context_free};
      alloc_slot    <= alloc_slot + {2'b0, allocate};
      release_ptr   <= release_ptr + {2'b0, release_done};
      slots_used    <= slots_used + {3'b0, allocate} - {3'b0, release_done};
    end
  end

  // scheduler: oldest context first, lowest word first, never the bank
  // that the writer loads at the next edge. Every context finds its word in
  // parallel and the grant only selects, to keep this path short.
  assign blocked = {write_request, write_request};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k]    = pending[k] & ~blocked;
      upper[k]       = eligible[k][3:0] == 4'd0;
      choice[k]      = upper[k] ? eligible[k][7:4] : eligible[k][3:0];
      bank_hot[k][0] = choice[k][0];
      bank_hot[k][1] = choice[k][1] && !choice[k][0];
      bank_hot[k][2] = choice[k][2] && choice[k][1:0] == 2'd0;
      bank_hot[k][3] = choice[k][3] && choice[k][2:0] == 3'd0;
      lowest[k]      = upper[k] ? {bank_hot[k], 4'd0} : {4'd0, bank_hot[k]};
      remaining[k]   = pending[k] & ~lowest[k];
      wanted[k]      = eligible[k] != 8'd0;
    end
  end

  always_comb begin
    grant = '0;
    for (int i = 3; i >= 0; i--) begin
      if (wanted[context_head + 2'(i)]) begin
        grant = '0;
        grant[context_head + 2'(i)] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_bank    = '0;
    issue_upper   = 1'b0;
    issue_context = '0;
    issue_slot    = '0;
    issue_last    = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        issue_bank    = issue_bank | bank_hot[k];
        issue_upper   = issue_upper | upper[k];
        issue_context = issue_context | 2'(k);
        issue_slot    = issue_slot | context_slot[k];
        issue_last    = issue_last | (remaining[k] == 8'd0);
      end
    end
  end

  assign issue_bank_index = {issue_bank[3] || issue_bank[2], issue_bank[3] || issue_bank[1]};
  assign issue_word       = {issue_upper, issue_bank_index};
  assign issue            = wanted != 4'd0;
  assign read_request     = issue_bank;
  assign read_row         = {context_range[issue_context], context_doppler[issue_context], issue_upper};

  // read contexts
  for (genvar k = 0; k < 4; k++) begin : g_context
    logic       load;
    logic       context_clk;
    logic [1:0] range;
    logic [5:0] doppler;
    logic [2:0] slot;

    assign load = allocate && context_tail == k;

    vaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      range   <= head_data[1:0];
      doppler <= head_data[7:2];
      slot    <= alloc_slot;
    end

    assign context_range[k]   = range;
    assign context_doppler[k] = doppler;
    assign context_slot[k]    = slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[k]         <= '0;
        context_overrun[k] <= 1'b0;
      end else if (load) begin
        pending[k]         <= 8'hff;
        context_overrun[k] <= head_overrun;
      end else begin
        if (grant[k]) begin
          pending[k] <= remaining[k];
        end
        if (pending[k] != 8'd0) begin
          context_overrun[k] <= context_overrun[k] || pass_start[context_range[k][1]];
        end
      end
    end
  end

  // read pipeline: bank input registers, macro read, bank read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= issue;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_context <= issue_context;
    read1_slot    <= issue_slot;
    read1_word    <= issue_word;
    read1_last    <= issue_last;
    read2_slot    <= read1_slot;
    read2_word    <= read1_word;
    read2_last    <= read1_last;
    read3_slot    <= read2_slot;
    read3_word    <= read2_word;
    read3_last    <= read2_last;
  end

  assign stage_write = read3_valid;
  assign stage_addr  = {read3_slot, read3_word};
  assign stage_data  = read_data[read3_word[1:0]];

  // staging slots
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic       load;
    logic       slot_clk;
    logic [7:0] tag;
    logic [5:0] doppler;

    assign load = allocate && alloc_slot == s;

    vaa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag     <= head_data[15:8];
      doppler <= head_data[7:2];
    end

    assign slot_tag[s]     = tag;
    assign slot_doppler[s] = doppler;

    // The context's flag is final one edge after its last read is
    // scheduled, and the context is not reused before the edge after that.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_overrun[s] <= 1'b0;
        filled[s]       <= 1'b0;
      end else begin
        if (read1_valid && read1_last && read1_slot == s) begin
          slot_overrun[s] <= context_overrun[read1_context];
        end
        if (read3_valid && read3_last && read3_slot == s) begin
          filled[s] <= 1'b1;
        end else if (release_done && release_ptr == s) begin
          filled[s] <= 1'b0;
        end
      end
    end
  end

  assign release_valid   = filled[release_ptr];
  assign release_slot    = release_ptr;
  assign release_tag     = slot_tag[release_ptr];
  assign release_doppler = slot_doppler[release_ptr];
  assign release_overrun = slot_overrun[release_ptr];

endmodule
