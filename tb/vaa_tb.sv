// Self-checking top-level testbench of vaa_top, driven by tests/cases/NAME.hex
`timescale 1ns/1ps

module vaa_tb;

  // case file layout and opcodes, shared with model/gen_cases.py
  localparam logic [63:0] MAGIC = 64'h5641414341534531;
  localparam int MEMORY_WORDS = 8192;
  localparam int PROGRAM_BASE = 'h0010;
  localparam int ENTRY_BASE = 'h0800;
  localparam int ENTRY_WORDS = 9;
  localparam int COEF_BASE_WORD = 'h1800;
  localparam int MAX_ENTRIES = 455;
  localparam int MAX_PASSES = 64;
  localparam int MAX_BATCHES = 8;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB = 8'h01;
  localparam logic [7:0] OP_APB_JOIN = 8'h02;
  localparam logic [7:0] OP_LOAD_MATRIX = 8'h03;
  localparam logic [7:0] OP_PASS = 8'h04;
  localparam logic [7:0] OP_WAIT_PASS = 8'h05;
  localparam logic [7:0] OP_DET = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_CYCLES = 8'h08;
  localparam logic [7:0] OP_READY = 8'h09;
  localparam logic [7:0] OP_CHECK = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_APB_RESET = 8'h0C;
  localparam logic [7:0] OP_FILL = 8'h0D;
  localparam logic [7:0] OP_RELEASE = 8'h0E;
  localparam logic [7:0] OP_BATCH = 8'h0F;
  localparam logic [7:0] OP_FIGURES = 8'h10;
  localparam logic [7:0] OP_WAIT_TVALID = 8'h11;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h12;
  localparam logic [7:0] OP_TEST_RESET = 8'h13;
  localparam logic [7:0] OP_TEST_MODE = 8'h14;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DET_COUNT = 12'h010;
  localparam logic [11:0] SNAP_COUNT = 12'h014;
  localparam logic [11:0] OVERRUN_COUNT = 12'h018;
  localparam logic [11:0] OVERRUN_TAG = 12'h01C;
  localparam logic [11:0] WORD_COUNT = 12'h020;
  localparam logic [11:0] COEF = 12'h400;

  // APB response checks
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_OTHER = 3;
  localparam int OTHER_EDGES = 8;

  // drive and sample points inside a cycle
  localparam real CONTROL_DELAY = 0.5;
  localparam real DRIVE_DELAY = 1.0;
  localparam real RESET_DELAY = 2.0;
  localparam real RELEASE_DELAY = 0.25;
  localparam real BYPASS_DELAY = 2.0;
  localparam real BYPASS_STEP = 0.25;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.3;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        cw_valid = 1'b0;
  logic [10:0] cw_addr = '0;
  logic [63:0] cw_data = '0;
  logic        det_valid = 1'b0;
  logic [15:0] det_data = '0;
  logic        det_ready;
  logic        snap_tvalid;
  logic        snap_tready = 1'b0;
  logic [63:0] snap_tdata;
  logic        snap_tlast;
  logic [7:0]  snap_tuser;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vaa_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cw_valid    (cw_valid),
    .cw_addr     (cw_addr),
    .cw_data     (cw_data),
    .det_valid   (det_valid),
    .det_data    (det_data),
    .det_ready   (det_ready),
    .snap_tvalid (snap_tvalid),
    .snap_tready (snap_tready),
    .snap_tdata  (snap_tdata),
    .snap_tlast  (snap_tlast),
    .snap_tuser  (snap_tuser),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 8.51;
  real watchdog_us = 3000.0;
  logic [63:0] memory [MEMORY_WORDS];

  // failure reporting

  longint unsigned core_cycle = 0;
  longint unsigned apb_cycle = 0;
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, time %0t, core cycle %0d)", message, test_name, $time,
               core_cycle);
      $error("%s", message);
      $finish;
    end
  endtask

  // stimulus data, the same hash as model/vaa_model.py

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] start);
    logic [63:0] value;
    value = start;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [15:0] styled_lane(input logic [15:0] lane, input logic [3:0] style);
    logic [15:0] ties [8];
    logic [15:0] full_scale [8];
    logic [15:0] near_limit [8];
    ties = '{16'h4000, 16'hC000, 16'h2000, 16'hE000, 16'h0001, 16'h8000, 16'h7FFF, 16'h0000};
    full_scale = '{16'h5A82, 16'hA57E, 16'h4E21, 16'hB1DF, 16'h55F0, 16'hAA0F, 16'h4269, 16'hBD97};
    near_limit = '{16'h7FFE, 16'h8001, 16'h8001, 16'h7FFE, 16'h7F01, 16'h80FF, 16'h7FFD, 16'h8003};
    case (style)
      4'd1: begin
        case (lane[2:0])
          3'd0: return 16'h8000;
          3'd1: return 16'h7FFF;
          3'd2: return 16'h8001;
          3'd3: return 16'h8000;
          3'd4: return 16'hFFFF;
          default: return lane;
        endcase
      end
      4'd2: return {{3{lane[15]}}, lane[15:3]};
      4'd3: return ties[lane[2:0]];
      4'd4: return full_scale[lane[2:0]];
      4'd5: return near_limit[lane[2:0]];
      default: return lane;
    endcase
  endfunction

  function automatic logic [63:0] stimulus_word(input logic [31:0] pass_seed, input int index,
                                                input logic [3:0] style);
    logic [63:0] hash;
    logic [63:0] word;
    hash = mix64({16'd0, pass_seed, index[15:0]} + 64'h9E3779B97F4A7C15);
    for (int lane = 0; lane < 4; lane++)
      word[16*lane +: 16] = styled_lane(hash[16*lane +: 16], style);
    return word;
  endfunction

  function automatic logic [9:0] rotate_left10(input logic [9:0] value, input int amount);
    logic [19:0] doubled;
    doubled = {value, value};
    if (amount % 10 == 0)
      return value;
    return doubled[19 - (amount % 10) -: 10];
  endfunction

  function automatic logic [10:0] detection_address(input logic [15:0] detection, input int pair);
    return {detection[1:0], detection[7:2], pair[2:0]};
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    pclk = 1'b0;
    #(APB_PHASE);
    forever begin
      #(APB_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  task automatic control_tick();
    @(posedge clk_core);
    #(CONTROL_DELAY);
  endtask

  task automatic drive_tick();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // core-side samples, taken half a cycle before the edge that uses them

  logic        sample_det_valid = 1'b0;
  logic        sample_det_ready = 1'b0;
  logic        sample_cw_valid = 1'b0;
  logic        sample_tvalid = 1'b0;
  logic        sample_tready = 1'b0;
  logic [63:0] sample_tdata = '0;
  logic        sample_tlast = 1'b0;
  logic [7:0]  sample_tuser = '0;
  int          sample_det_entry = -1;
  int          sample_word_pass = -1;
  bit          checks_on = 1'b0;

  int          offered_entry = -1;
  int          driven_pass = -1;

  always @(negedge clk_core) begin
    sample_det_valid = det_valid;
    sample_det_ready = det_ready;
    sample_cw_valid = cw_valid;
    sample_tvalid = snap_tvalid;
    sample_tready = snap_tready;
    sample_tdata = snap_tdata;
    sample_tlast = snap_tlast;
    sample_tuser = snap_tuser;
    sample_det_entry = offered_entry;
    sample_word_pass = driven_pass;
    if (checks_on && rst_core_n && $isunknown({det_ready, snap_tvalid}))
      fail("det_ready or snap_tvalid unknown");
    if (checks_on && snap_tvalid === 1'b1 && $isunknown({snap_tlast, snap_tuser}))
      fail("snap_tlast or snap_tuser unknown with snap_tvalid high");
  end

  // scoreboard and trackers

  int          expected_queue [$];
  int          beat_index = 0;
  int          core_edges = 0;
  bit          core_up = 1'b0;
  bit          previous_refused = 1'b0;
  logic [63:0] previous_tdata = '0;
  logic        previous_tlast = 1'b0;
  logic [7:0]  previous_tuser = '0;
  longint unsigned beats_taken = 0;
  int          track_det_count = 0;
  int          track_snap_count = 0;
  int          track_overrun_count = 0;
  int          track_overrun_tag = 0;
  int          track_word_count = 0;
  bit          det_fired = 1'b0;
  longint unsigned accept_cycle = 0;
  bit          victim_hold = 1'b0;
  int          victim_entry = -1;

  // per entry and per pass records
  int          entry_batch [MAX_ENTRIES];
  int          entry_rank [MAX_ENTRIES];
  longint      entry_first_beat [MAX_ENTRIES];
  longint      entry_last_beat [MAX_ENTRIES];
  int          pass_sampled [MAX_PASSES];
  longint      pass_first_edge [MAX_PASSES];
  int          pass_words [MAX_PASSES];

  function automatic logic [63:0] entry_word(input int entry, input int offset);
    return memory[ENTRY_BASE + ENTRY_WORDS * entry + offset];
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n)
      core_edges++;
    else
      core_edges = 0;
    core_up = core_edges >= 3;

    if (checks_on && !core_up && (sample_det_ready || sample_tvalid))
      fail($sformatf("det_ready %0b or snap_tvalid %0b high at core edge %0d after reset",
                     sample_det_ready, sample_tvalid, core_edges));

    // stream words
    if (sample_cw_valid && sample_word_pass >= 0) begin
      if (pass_sampled[sample_word_pass] == 0)
        pass_first_edge[sample_word_pass] = core_cycle;
      pass_sampled[sample_word_pass]++;
    end
    if (sample_cw_valid && core_up)
      track_word_count++;

    // detections
    if (sample_det_valid && sample_det_ready) begin
      if (sample_det_entry < 0)
        fail("detection taken with no entry behind it");
      else begin
        if (victim_hold && sample_det_entry == victim_entry)
          fail("det_ready rose while the output was held; the waiting detection was taken early");
        expected_queue.push_back(sample_det_entry);
        track_det_count++;
        det_fired = 1'b1;
        accept_cycle = core_cycle;
      end
    end

    // output stability
    if (checks_on && previous_refused) begin
      if (!sample_tvalid)
        fail("snap_tvalid fell without the beat being taken");
      else if (sample_tdata !== previous_tdata || sample_tlast !== previous_tlast
               || sample_tuser !== previous_tuser)
        fail("snapshot beat changed while snap_tvalid was high and snap_tready low");
    end
    previous_refused = sample_tvalid && !sample_tready;
    previous_tdata = sample_tdata;
    previous_tlast = sample_tlast;
    previous_tuser = sample_tuser;

    // beats
    if (checks_on && sample_tvalid && expected_queue.size() == 0)
      fail("snap_tvalid high with no detection outstanding");
    if (sample_tvalid && sample_tready && expected_queue.size() > 0)
      take_beat();
  end

  task automatic take_beat();
    int entry;
    logic [63:0] header;
    logic [63:0] expected;
    entry = expected_queue[0];
    header = entry_word(entry, 0);
    expected = entry_word(entry, 1 + beat_index);
    beats_taken++;
    if (sample_tdata !== expected)
      fail($sformatf("beat %0d of tag 0x%02x: tdata %016x, expected %016x", beat_index,
                     header[15:8], sample_tdata, expected));
    if (sample_tlast !== (beat_index == 7))
      fail($sformatf("beat %0d of tag 0x%02x: tlast %0b", beat_index, header[15:8], sample_tlast));
    if (sample_tuser !== header[15:8])
      fail($sformatf("beat %0d: tuser 0x%02x, expected 0x%02x", beat_index, sample_tuser,
                     header[15:8]));
    if (beat_index == 0)
      entry_first_beat[entry] = longint'(core_cycle);
    if (beat_index == 7) begin
      entry_last_beat[entry] = longint'(core_cycle);
      void'(expected_queue.pop_front());
      beat_index = 0;
      track_snap_count++;
      if (header[16]) begin
        track_overrun_count++;
        track_overrun_tag = int'(header[15:8]);
      end
    end else
      beat_index++;
  endtask

  // cube write stream

  int          pass_count = 0;
  int          pass_next = 0;
  logic [63:0] pass_descriptor [MAX_PASSES][3];
  bit          writer_flush = 1'b0;
  bit          junk_active = 1'b0;
  logic [15:0] junk_detection = '0;
  logic [63:0] writer_random = 64'h1;

  function automatic int pass_address(input int number, input int index);
    logic [63:0] word1;
    int local_index;
    word1 = pass_descriptor[number][1];
    local_index = ((index % int'(word1[58:48])) * int'(word1[25:16]) + int'(word1[41:32])) & 'h3FF;
    return int'({word1[4], rotate_left10(local_index[9:0], int'(word1[63:60]))});
  endfunction

  function automatic logic [63:0] pass_data(input int number, input int index);
    return stimulus_word(pass_descriptor[number][0][31:0], index, pass_descriptor[number][1][3:0]);
  endfunction

  task automatic queue_pass(input logic [63:0] word0, input logic [63:0] word1,
                            input logic [63:0] word2);
    if (pass_count >= MAX_PASSES)
      fail("too many passes");
    pass_descriptor[pass_count][0] = word0;
    pass_descriptor[pass_count][1] = word1;
    pass_descriptor[pass_count][2] = word2;
    pass_words[pass_count] = int'(word0[47:32]);
    pass_count++;
  endtask

  initial begin : writer
    int current;
    int position;
    int block_cycles;
    int block_words;
    int burst_left;
    int junk_index;
    bit send;
    current = -1;
    position = 0;
    block_cycles = 0;
    block_words = 0;
    burst_left = 0;
    junk_index = 0;
    forever begin
      drive_tick();
      if (writer_flush) begin
        current = -1;
        pass_next = pass_count;
        writer_flush = 1'b0;
      end
      cw_valid = 1'b0;
      driven_pass = -1;
      if (junk_active) begin
        cw_valid = 1'b1;
        cw_addr = detection_address(junk_detection, junk_index % 8);
        cw_data = ~stimulus_word(32'h00DEAD00, junk_index, 4'd0);
        junk_index++;
      end else begin
        if (current < 0 && pass_next < pass_count) begin
          current = pass_next;
          pass_next++;
          position = 0;
          block_cycles = 0;
          burst_left = 0;
        end
        if (current >= 0) begin
          send = 1'b0;
          if (pass_descriptor[current][0][55:48] == 8'd1) begin
            send = position < pass_words[current];
          end else begin
            if (block_cycles == 0) begin
              block_cycles = 64;
              block_words = pass_words[current] - position;
              if (block_words > 16)
                block_words = 16;
              burst_left = 0;
            end
            if (block_words > 0) begin
              writer_random = xorshift(writer_random);
              if (burst_left > 0) begin
                send = 1'b1;
                burst_left--;
              end else if (block_words >= block_cycles) begin
                send = 1'b1;
              end else if (writer_random[5:0] < 6'd6) begin
                send = 1'b1;
                burst_left = int'(writer_random[19:8]) % ((block_words < 16) ? block_words : 16);
              end
            end
            block_cycles--;
          end
          if (send) begin
            cw_valid = 1'b1;
            cw_addr = 11'(pass_address(current, position + int'(pass_descriptor[current][2][15:0])));
            cw_data = pass_data(current, position + int'(pass_descriptor[current][2][15:0]));
            driven_pass = current;
            position++;
            if (pass_descriptor[current][0][55:48] != 8'd1)
              block_words--;
          end
          if (position >= pass_words[current]
              && (pass_descriptor[current][0][55:48] == 8'd1 || block_cycles == 0))
            current = -1;
        end
      end
    end
  end

  // detection port

  int          detection_queue [$];
  int          gap_queue [$];
  bit          detection_flush = 1'b0;
  bit          fill_mode = 1'b0;
  int          current_batch = -1;
  int          batch_rank [MAX_BATCHES];
  int          batch_return [MAX_BATCHES];
  logic [63:0] detection_random = 64'h2;

  initial begin : detector
    bit offering;
    int gap_count;
    int gap;
    logic [63:0] header;
    offering = 1'b0;
    gap_count = 0;
    forever begin
      drive_tick();
      if (detection_flush) begin
        detection_queue.delete();
        gap_queue.delete();
        offering = 1'b0;
        detection_flush = 1'b0;
        det_fired = 1'b0;
      end
      if (offering && det_fired)
        offering = 1'b0;
      det_fired = 1'b0;
      if (!offering && detection_queue.size() > 0) begin
        gap = gap_queue[0];
        if (gap == 'hFFFF) begin
          detection_random = xorshift(detection_random);
          gap = int'(detection_random[3:0]);
          gap_queue[0] = gap;
        end
        if (gap_count >= gap) begin
          offering = 1'b1;
          gap_count = 0;
          offered_entry = detection_queue.pop_front();
          void'(gap_queue.pop_front());
          header = entry_word(offered_entry, 0);
          det_data = header[15:0];
        end else
          gap_count++;
      end
      det_valid = offering;
      if (!offering)
        offered_entry = -1;
    end
  end

  // snapshot receiver

  int          ready_mode = 0;
  int          ready_density = 128;
  logic [63:0] ready_random = 64'h3;

  initial begin : receiver
    int window;
    bit level;
    window = 0;
    level = 1'b0;
    forever begin
      drive_tick();
      ready_random = xorshift(ready_random);
      case (ready_mode)
        0: snap_tready = 1'b0;
        1: snap_tready = 1'b1;
        2: snap_tready = int'(ready_random[7:0]) < ready_density;
        3: snap_tready = snap_tvalid === 1'b1 && int'(ready_random[7:0]) < ready_density;
        default: begin
          if (window == 0) begin
            level = ~level;
            window = 10 + int'(ready_random[15:8]) % 90;
          end
          window--;
          snap_tready = level;
        end
      endcase
    end
  end

  // APB master

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    int          expect_kind;
    logic [31:0] mask;
    logic [31:0] expected;
    bit          check;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int          apb_posted = 0;
  int          apb_completed = 0;
  bit          apb_force_idle = 1'b0;
  int          apb_access_edges = 0;
  logic [31:0] apb_last_rdata = '0;
  bit          apb_last_error = 1'b0;
  bit          apb_last_aborted = 1'b0;
  bit          apb_busy = 1'b0;
  int          apb_edges = 0;
  int          apb_phase_edge = 0;
  logic        sample_pready = 1'b0;
  logic        sample_pslverr = 1'b0;
  logic [31:0] sample_prdata = '0;
  logic        sample_psel = 1'b0;
  logic        sample_penable = 1'b0;

  always @(negedge pclk) begin
    sample_pready = pready;
    sample_pslverr = pslverr;
    sample_prdata = prdata;
    sample_psel = psel;
    sample_penable = penable;
    if (checks_on && presetn && $isunknown(pready))
      fail("pready unknown");
  end

  always @(posedge pclk) begin
    apb_cycle++;
    if (presetn)
      apb_edges++;
    else
      apb_edges = 0;
    if (checks_on && sample_pready && !(sample_psel && sample_penable))
      fail("pready high outside an access phase");
  end

  task automatic apb_post(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input int expect_kind, input logic [31:0] mask,
                          input logic [31:0] expected, input bit check);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.expect_kind = expect_kind;
    request.mask = mask;
    request.expected = expected;
    request.check = check;
    apb_requests.push_back(request);
    apb_posted++;
  endtask

  task automatic apb_wait();
    longint unsigned start;
    start = apb_cycle;
    while (apb_completed != apb_posted) begin
      @(posedge pclk);
      if (apb_cycle - start > 100000)
        fail("APB queue never drained");
    end
  endtask

  task automatic apb_read_now(input logic [11:0] addr, input int expect_kind,
                              output logic [31:0] value, output bit error);
    apb_post(1'b0, addr, '0, expect_kind, '0, '0, 1'b0);
    apb_wait();
    value = apb_last_rdata;
    error = apb_last_error;
  endtask

  task automatic apb_check_response(input apb_request_t request, input logic [31:0] rdata,
                                    input bit error);
    string access;
    access = $sformatf("%s 0x%03x", request.write ? "write" : "read", request.addr);
    if (request.expect_kind == EXPECT_OK && error)
      fail({access, ": unexpected PSLVERR"});
    if (request.expect_kind == EXPECT_ERROR && !error)
      fail({access, ": PSLVERR expected"});
    if (error || request.write) begin
      if (rdata !== 32'd0)
        fail($sformatf("%s: prdata 0x%08x with %s, expected 0", access, rdata,
                       error ? "PSLVERR" : "a write"));
    end else if (request.check && (rdata & request.mask) !== (request.expected & request.mask))
      fail($sformatf("%s: prdata 0x%08x, expected 0x%08x (mask 0x%08x)", access, rdata,
                     request.expected, request.mask));
  endtask

  initial begin : apb_master
    apb_request_t request;
    int state;
    state = 0;
    forever begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      if (apb_force_idle) begin
        psel = 1'b0;
        penable = 1'b0;
        if (state != 0) begin
          apb_last_aborted = 1'b1;
          apb_last_error = 1'b0;
          apb_last_rdata = '0;
          apb_completed++;
        end
        state = 0;
        apb_busy = 1'b0;
        apb_access_edges = 0;
      end else begin
        if (state == 2) begin
          if (sample_pready) begin
            apb_last_rdata = sample_prdata;
            apb_last_error = sample_pslverr;
            apb_last_aborted = 1'b0;
            apb_check_response(request, sample_prdata, sample_pslverr);
            apb_completed++;
            psel = 1'b0;
            penable = 1'b0;
            state = 0;
            apb_busy = 1'b0;
            apb_access_edges = 0;
          end else begin
            apb_access_edges++;
            if (apb_access_edges > 400)
              fail($sformatf("APB access to 0x%03x never ended", request.addr));
          end
        end else if (state == 1) begin
          penable = 1'b1;
          apb_phase_edge = apb_edges + 1;
          state = 2;
        end else if (state == 3) begin
          // another slave's access phase, with psel low and no answer from this one
          penable = 1'b1;
          apb_access_edges++;
          if (apb_access_edges > OTHER_EDGES) begin
            penable = 1'b0;
            apb_last_rdata = '0;
            apb_last_error = 1'b0;
            apb_last_aborted = 1'b0;
            apb_completed++;
            state = 0;
            apb_busy = 1'b0;
            apb_access_edges = 0;
          end
        end else if (apb_requests.size() > 0) begin
          request = apb_requests.pop_front();
          psel = request.expect_kind != EXPECT_OTHER;
          penable = 1'b0;
          paddr = request.addr;
          pwrite = request.write;
          pwdata = request.write ? request.data : 32'd0;
          state = (request.expect_kind == EXPECT_OTHER) ? 3 : 1;
          apb_busy = 1'b1;
          apb_access_edges = 0;
        end
      end
    end
  end

  // program steps

  int          program_counter = PROGRAM_BASE;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    word = memory[program_counter];
    program_counter++;
    return word;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) control_tick();
  endtask

  task automatic wait_pass(input int number, input int words, input string what);
    longint unsigned start;
    start = core_cycle;
    while (pass_sampled[number] < words) begin
      control_tick();
      if (core_cycle - start > 200000)
        fail($sformatf("pass %0d never reached %0d words (%s)", number, words, what));
    end
  endtask

  task automatic drain(input int timeout);
    longint unsigned start;
    start = core_cycle;
    while (detection_queue.size() > 0 || det_valid || expected_queue.size() > 0) begin
      control_tick();
      if (core_cycle - start > longint'(timeout))
        fail($sformatf("%0d snapshots still outstanding after %0d cycles",
                       expected_queue.size() + detection_queue.size(), timeout));
    end
  endtask

  task automatic check_register(input logic [11:0] addr, input string name, input int tracked,
                                input logic [31:0] model_value, input bit use_model);
    logic [31:0] value;
    bit error;
    apb_read_now(addr, EXPECT_OK, value, error);
    if (use_model && model_value != 32'hFFFFFFFF && model_value != tracked)
      fail($sformatf("%s: the model gives %0d, the bench counted %0d", name, model_value, tracked));
    if (value !== tracked)
      fail($sformatf("%s reads %0d, expected %0d", name, value, tracked));
  endtask

  task automatic run_check();
    logic [63:0] counts;
    logic [63:0] overruns;
    logic [63:0] words_status;
    logic [31:0] value;
    bit error;
    counts = next_word();
    overruns = next_word();
    words_status = next_word();
    check_register(DET_COUNT, "DET_COUNT", track_det_count, counts[63:32], 1'b1);
    check_register(SNAP_COUNT, "SNAP_COUNT", track_snap_count, counts[31:0], 1'b1);
    check_register(OVERRUN_COUNT, "OVERRUN_COUNT", track_overrun_count, overruns[63:32], 1'b1);
    check_register(OVERRUN_TAG, "OVERRUN_TAG", track_overrun_tag, overruns[31:0], 1'b1);
    check_register(WORD_COUNT, "WORD_COUNT", track_word_count, words_status[63:32], 1'b1);
    apb_read_now(STATUS, EXPECT_OK, value, error);
    if (value !== words_status[31:0])
      fail($sformatf("STATUS reads 0x%08x, expected 0x%08x", value, words_status[31:0]));
  endtask

  task automatic load_matrix(input int base);
    for (int index = 0; index < 256; index++)
      apb_post(1'b1, COEF + 12'(4 * index), memory[COEF_BASE_WORD + base + index][31:0],
               EXPECT_OK, '0, '0, 1'b0);
    apb_wait();
  endtask

  // core reset in mid-traffic

  task automatic run_core_reset();
    real delay_ns;
    logic [63:0] word0;
    logic [63:0] access;
    logic [63:0] allowed;
    logic [63:0] after;
    logic [63:0] flags;
    logic [63:0] edge_read;
    logic [63:0] edge_pass [3];
    int trigger;
    int parameter_value;
    int hold;
    logic [31:0] value;
    bit error;
    bit response_error;
    logic [31:0] response_data;
    longint unsigned start;

    word0 = next_word();
    access = next_word();
    allowed = next_word();
    after = next_word();
    flags = next_word();
    edge_read = next_word();
    if (flags[2]) begin
      edge_pass[0] = next_word();
      edge_pass[1] = next_word();
      edge_pass[2] = next_word();
    end
    trigger = int'(word0[55:48]);
    parameter_value = int'(word0[47:32]);
    hold = int'(word0[7:0]);
    delay_ns = real'(word0[31:16]) / 1000.0;

    // wait for the trigger
    start = core_cycle;
    case (trigger)
      1: wait_pass(parameter_value, pass_words[parameter_value], "reset trigger");
      2: begin
        // a beat presented and det_ready high, so both must be seen to fall
        while (beats_taken < longint'(parameter_value) || snap_tvalid !== 1'b1
               || det_ready !== 1'b1) begin
          control_tick();
          if (core_cycle - start > 100000)
            fail("reset trigger: no presented beat with det_ready high");
        end
      end
      3, 4: begin
        apb_post(trigger == 4, access[43:32], access[31:0], EXPECT_EITHER, '0, '0, 1'b0);
        while (!(apb_busy && penable && apb_access_edges >= parameter_value)
               && apb_completed != apb_posted) begin
          @(posedge pclk);
          #(DRIVE_DELAY + CONTROL_DELAY);
          if (core_cycle - start > 100000)
            fail("reset trigger: APB access never started");
        end
        #(delay_ns);
      end
      default: ;
    endcase

    // reset, with junk on the stream until edge 2
    if (trigger == 0 || trigger == 3 || trigger == 4)
      control_tick();
    writer_flush = 1'b1;
    detection_flush = 1'b1;
    if (flags[1]) begin
      junk_detection = flags[31:16];
      junk_active = 1'b1;
    end
    core_up = 1'b0;
    #(RESET_DELAY - CONTROL_DELAY);
    rst_core_n = 1'b0;
    #(CONTROL_DELAY);
    if (det_ready !== 1'b0 || snap_tvalid !== 1'b0)
      fail($sformatf("det_ready %0b and snap_tvalid %0b did not fall at once with rst_core_n",
                     det_ready, snap_tvalid));
    expected_queue.delete();
    beat_index = 0;
    previous_refused = 1'b0;
    track_det_count = 0;
    track_snap_count = 0;
    track_overrun_count = 0;
    track_overrun_tag = 0;
    track_word_count = 0;
    victim_hold = 1'b0;

    if (flags[3]) begin
      repeat (hold / 2) @(posedge clk_core);
      apb_read_now(STATUS, EXPECT_ERROR, value, error);
      repeat (hold - hold / 2) @(posedge clk_core);
    end else
      repeat (hold) @(posedge clk_core);
    @(negedge clk_core);
    #(RELEASE_DELAY);
    rst_core_n = 1'b1;

    // edge 3: a word, a detection and snap_tready on the same edge
    while (core_edges < 2)
      control_tick();
    junk_active = 1'b0;
    if (flags[2])
      queue_pass(edge_pass[0], edge_pass[1], edge_pass[2]);
    if (flags[47:32] != 16'hFFFF) begin
      detection_queue.push_back(int'(flags[47:32]));
      gap_queue.push_back(0);
    end
    control_tick();
    if (!(trigger == 3 || trigger == 4))
      @(posedge pclk);

    // the access met by the reset ends once the core is back
    if (trigger == 3 || trigger == 4) begin
      apb_wait();
      if (apb_last_aborted)
        fail("APB access aborted by a core reset");
      response_error = apb_last_error;
      response_data = apb_last_rdata;
      if (response_error && response_data !== 32'd0)
        fail("prdata not 0 with PSLVERR after a core reset");
      if (trigger == 3 && !response_error && response_data !== allowed[63:32]
          && response_data !== allowed[31:0])
        fail($sformatf("read across a core reset gave 0x%08x, expected 0x%08x or 0x%08x",
                       response_data, allowed[63:32], allowed[31:0]));
    end

    // first accesses may still see the core in reset
    error = 1'b1;
    for (int attempt = 0; attempt < 8 && error; attempt++)
      apb_read_now(edge_read[43:32], EXPECT_EITHER, value, error);
    if (error)
      fail("APB still answered with PSLVERR long after the core reset");
    if (value !== edge_read[31:0])
      fail($sformatf("0x%03x reads 0x%08x after a core reset, expected 0x%08x", edge_read[43:32],
                     value, edge_read[31:0]));

    if (trigger == 4) begin
      apb_read_now(access[43:32], EXPECT_OK, value, error);
      if (response_error ? (value !== after[31:0])
                         : (value !== allowed[63:32] && value !== allowed[31:0]))
        fail($sformatf("write across a core reset (%s) left 0x%08x at 0x%03x",
                       response_error ? "PSLVERR" : "OKAY", value, access[43:32]));
    end
    if (flags[0]) begin
      apb_post(1'b1, access[43:32], after[63:32], EXPECT_OK, '0, '0, 1'b0);
      apb_wait();
    end
  endtask

  // Core reset through the test-mode bypass, a given number of edges after the
  // last detection was taken. The pulse sits between two edges, so only the
  // asynchronous clears act and no SRAM sees test_mode.

  task automatic run_test_reset(input int edges);
    longint unsigned start;
    apb_wait();
    start = core_cycle;
    while (detection_queue.size() > 0 || det_valid === 1'b1) begin
      control_tick();
      if (core_cycle - start > 20000)
        fail("test-mode reset: detection never taken");
    end
    while (core_cycle < accept_cycle + longint'(edges))
      control_tick();
    #(BYPASS_DELAY - CONTROL_DELAY);

    test_mode = 1'b1;
    #(BYPASS_STEP);
    rst_core_n = 1'b0;
    #(BYPASS_STEP);
    if (det_ready !== 1'b0 || snap_tvalid !== 1'b0)
      fail($sformatf("det_ready %0b and snap_tvalid %0b did not fall with a test-mode reset",
                     det_ready, snap_tvalid));
    expected_queue.delete();
    beat_index = 0;
    previous_refused = 1'b0;
    track_det_count = 0;
    track_snap_count = 0;
    track_overrun_count = 0;
    track_overrun_tag = 0;
    track_word_count = 0;
    rst_core_n = 1'b1;
    #(BYPASS_STEP);
    test_mode = 1'b0;

    // the pclk side may have seen the pulse through its synchronizer
    repeat (6) @(posedge pclk);
    #(DRIVE_DELAY + CONTROL_DELAY);
  endtask

  // APB reset in mid-access

  task automatic run_apb_reset();
    real delay_ns;
    logic [63:0] word0;
    logic [63:0] access;
    logic [63:0] allowed;
    logic [63:0] edge_read;
    int trigger;
    int parameter_value;
    int hold;
    logic [31:0] value;
    bit error;
    longint unsigned start;

    word0 = next_word();
    access = next_word();
    allowed = next_word();
    edge_read = next_word();
    trigger = int'(word0[55:48]);
    parameter_value = int'(word0[47:32]);
    hold = int'(word0[7:0]);
    delay_ns = real'(word0[31:16]) / 1000.0;
    apb_wait();

    // reset a given time after the access phase has lasted some pclk edges
    start = apb_cycle;
    if (trigger == 3) begin
      // in the response cycle, so pready, pslverr and prdata must be seen to fall
      apb_post(1'b0, access[43:32], '0, EXPECT_EITHER, '0, '0, 1'b0);
      while (pready !== 1'b1) begin
        @(posedge pclk);
        #(DRIVE_DELAY + CONTROL_DELAY);
        if (apb_cycle - start > 1000)
          fail("APB reset trigger: no response");
      end
      if (prdata === 32'd0 && pslverr !== 1'b1)
        fail("APB reset trigger: the response carries nothing to clear");
    end else if (trigger != 0) begin
      apb_post(trigger == 2, access[43:32], access[31:0], EXPECT_EITHER, '0, '0, 1'b0);
      while (!(apb_busy && penable && apb_access_edges >= parameter_value)
             && apb_completed != apb_posted) begin
        @(posedge pclk);
        #(DRIVE_DELAY + CONTROL_DELAY);
        if (apb_cycle - start > 1000)
          fail("APB reset trigger: access never started");
      end
    end else begin
      @(posedge pclk);
      #(DRIVE_DELAY + CONTROL_DELAY);
    end
    #(delay_ns);
    presetn = 1'b0;
    apb_force_idle = 1'b1;
    #(CONTROL_DELAY);
    if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
      fail($sformatf("pready %0b pslverr %0b prdata 0x%08x did not fall at once with presetn",
                     pready, pslverr, prdata));
    repeat (hold) @(posedge pclk);
    @(negedge pclk);
    #(RELEASE_DELAY);
    presetn = 1'b1;
    @(posedge pclk);
    #(CONTROL_DELAY);
    apb_wait();
    apb_force_idle = 1'b0;

    // setup on edge 2 after the release, access phase on edge 3
    apb_post(1'b0, edge_read[43:32], '0, edge_read[63] ? EXPECT_ERROR : EXPECT_OK, 32'hFFFFFFFF,
             edge_read[31:0], 1'b1);
    apb_wait();
    if (apb_phase_edge != 3)
      fail($sformatf("APB access phase fell on edge %0d after the reset, not edge 3",
                     apb_phase_edge));

    // the bridge restarts the abandoned transfer
    if (trigger == 1) begin
      apb_read_now(access[43:32], EXPECT_OK, value, error);
      if (value !== allowed[63:32] && value !== allowed[31:0])
        fail($sformatf("restarted read of 0x%03x gave 0x%08x", access[43:32], value));
    end
    if (trigger == 2) begin
      apb_read_now(access[43:32], EXPECT_OK, value, error);
      if (value !== allowed[63:32] && value !== allowed[31:0])
        fail($sformatf("write cut by an APB reset left 0x%08x at 0x%03x", value, access[43:32]));
      apb_post(1'b1, access[43:32], access[31:0], EXPECT_OK, '0, '0, 1'b0);
      apb_post(1'b0, access[43:32], '0, EXPECT_OK, 32'hFFFFFFFF, access[31:0], 1'b1);
      apb_wait();
    end
  endtask

  // a detection left waiting at the port behind a full block

  task automatic run_fill();
    logic [63:0] word0;
    int first;
    int count;
    int victim;
    int quiet;
    int quiet_count;
    int offered;
    longint unsigned start;
    word0 = next_word();
    first = int'(word0[15:0]);
    count = int'(word0[31:16]);
    victim = int'(word0[47:32]);
    quiet = int'(word0[55:48]);
    quiet_count = 0;
    offered = 0;
    start = core_cycle;
    while (quiet_count < quiet) begin
      control_tick();
      if (detection_queue.size() == 0 && !det_valid) begin
        if (det_ready === 1'b1) begin
          quiet_count = 0;
          if (offered == count)
            fail($sformatf("the block took all %0d detections with snap_tready low", count));
          detection_queue.push_back(first + offered);
          gap_queue.push_back(0);
          offered++;
        end else
          quiet_count++;
      end else
        quiet_count = 0;
      if (core_cycle - start > 50000)
        fail("filling the block did not settle");
    end
    $display("fill: %0d detections taken before det_ready stayed low", offered);
    victim_entry = victim;
    victim_hold = 1'b1;
    detection_queue.push_back(victim);
    gap_queue.push_back(0);
  endtask

  // workload figures

  task automatic print_figures();
    longint interval;
    longint worst;
    int drained;
    int fewest;
    int previous;
    worst = 0;
    fewest = 1 << 30;
    for (int batch = 0; batch < MAX_BATCHES; batch++) begin
      if (batch_rank[batch] == 0)
        continue;
      drained = 0;
      previous = -1;
      for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
        if (entry_batch[entry] != batch)
          continue;
        if (entry_last_beat[entry] >= 0 && pass_sampled[batch_return[batch]] > 0
            && entry_last_beat[entry] < pass_first_edge[batch_return[batch]])
          drained++;
        if (previous >= 0 && entry_rank[entry] >= 2) begin
          interval = entry_first_beat[entry] - entry_first_beat[previous];
          if (interval > worst)
            worst = interval;
        end
        previous = entry;
      end
      $display("batch %0d: %0d of %0d snapshots left before the writer returned", batch,
               drained, batch_rank[batch]);
      if (drained < fewest)
        fewest = drained;
    end
    $display("FIGURE snapshot_interval_cycles %0d", worst);
    $display("FIGURE drained_per_half %0d", fewest);
  endtask

  // main sequence

  initial begin : main
    logic [63:0] word;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [7:0] opcode;
    int entry;
    string path;

    for (int index = 0; index < MEMORY_WORDS; index++)
      memory[index] = '0;
    for (int index = 0; index < MAX_ENTRIES; index++) begin
      entry_batch[index] = -1;
      entry_rank[index] = 0;
      entry_first_beat[index] = -1;
      entry_last_beat[index] = -1;
    end
    for (int index = 0; index < MAX_PASSES; index++) begin
      pass_sampled[index] = 0;
      pass_first_edge[index] = 0;
      pass_words[index] = 0;
    end
    for (int index = 0; index < MAX_BATCHES; index++) begin
      batch_rank[index] = 0;
      batch_return[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 3000.0;
    writer_random = mix64(64'(seed) + 64'h100);
    detection_random = mix64(64'(seed) + 64'h200);
    ready_random = mix64(64'(seed) + 64'h300);
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, memory);
    if (memory[0] !== MAGIC)
      fail({"case file missing or damaged: ", path});
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // both resets from power-up
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    apb_force_idle = 1'b1;
    repeat (16) @(posedge clk_core);
    @(negedge pclk);
    #(RELEASE_DELAY);
    presetn = 1'b1;
    @(negedge clk_core);
    #(RELEASE_DELAY);
    rst_core_n = 1'b1;
    checks_on = 1'b1;
    @(posedge pclk);
    #(CONTROL_DELAY);
    apb_force_idle = 1'b0;
    repeat (8) control_tick();

    forever begin
      word = next_word();
      opcode = word[63:56];
      case (opcode)
        OP_END: break;
        OP_APB: begin
          word1 = next_word();
          apb_post(word[48], word[43:32], word[31:0],
                   word[51] ? EXPECT_OTHER : word[52] ? EXPECT_EITHER
                   : (word[49] ? EXPECT_ERROR : EXPECT_OK),
                   word1[63:32], word1[31:0], !word[48]);
          if (!word[50])
            apb_wait();
        end
        OP_APB_JOIN: apb_wait();
        OP_LOAD_MATRIX: load_matrix(int'(word[15:0]));
        OP_PASS: begin
          word1 = next_word();
          word2 = next_word();
          queue_pass(word, word1, word2);
        end
        OP_WAIT_PASS: begin
          wait_pass(int'(word[15:0]), pass_words[int'(word[15:0])], "wait");
          wait_cycles(int'(word[47:32]));
        end
        OP_WAIT_WORDS: wait_pass(int'(word[15:0]), int'(word[47:32]), "words");
        OP_TEST_RESET: run_test_reset(int'(word[15:0]));
        OP_TEST_MODE: begin
          apb_wait();
          @(posedge clk_core);
          #(BYPASS_DELAY);
          test_mode = word[0];
        end
        OP_DET: begin
          entry = int'(word[15:0]);
          if (current_batch >= 0) begin
            entry_batch[entry] = current_batch;
            entry_rank[entry] = batch_rank[current_batch];
            batch_rank[current_batch]++;
          end
          detection_queue.push_back(entry);
          gap_queue.push_back(int'(word[31:16]));
        end
        OP_DRAIN: drain(int'(word[31:0]));
        OP_CYCLES: wait_cycles(int'(word[31:0]));
        OP_READY: begin
          ready_mode = int'(word[3:0]);
          ready_density = int'(word[15:8]);
        end
        OP_CHECK: run_check();
        OP_CORE_RESET: begin
          program_counter--;
          run_core_reset();
        end
        OP_APB_RESET: begin
          program_counter--;
          run_apb_reset();
        end
        OP_FILL: begin
          program_counter--;
          run_fill();
        end
        OP_RELEASE: victim_hold = 1'b0;
        OP_BATCH: begin
          current_batch = (word[7:0] == 8'hFF) ? -1 : int'(word[7:0]);
          if (current_batch >= 0)
            batch_return[current_batch] = int'(word[31:16]);
        end
        OP_FIGURES: print_figures();
        OP_WAIT_TVALID: begin
          entry = 0;
          while (snap_tvalid !== 1'b1) begin
            control_tick();
            entry++;
            if (entry > 20000)
              fail("snap_tvalid never rose");
          end
        end
        default: fail($sformatf("unknown opcode 0x%02x at word 0x%04x", opcode,
                                program_counter - 1));
      endcase
    end

    drain(20000);
    apb_wait();
    repeat (20) control_tick();
    if (snap_tvalid !== 1'b0)
      fail("snap_tvalid high after every snapshot was taken");
    $display("%0d snapshots, %0d beats, %0d words, %0d core cycles", track_snap_count,
             beats_taken, track_word_count, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
  end

endmodule
