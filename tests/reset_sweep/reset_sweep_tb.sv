// Core reset swept against APB accesses, on the APB side's netlist with slow-corner delays
`timescale 1ps/1ps

module reset_sweep_tb;

  parameter real CORE_PERIOD_NS = 8.51;
  localparam longint CORE_PERIOD = longint'(CORE_PERIOD_NS * 1000.0);
  localparam longint CORE_HALF = CORE_PERIOD / 2;
  localparam longint APB_PERIOD = 20000;
  localparam longint APB_FIRST_RISE = APB_PERIOD / 2;
  localparam longint DRIVE_DELAY = 2000;
  localparam longint REPLY_DELAY = 2000;
  localparam longint EDGE_MARGIN = 2000;
  localparam int PLAN_CYCLES = 7;
  localparam int QUIET_CYCLES = 12;

  localparam logic [11:0] ADDR_SCALE = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h010;
  localparam logic [11:0] ADDR_FIXED = 12'h020;
  localparam logic [31:0] FIXED_VALUE = 32'h00C3_5A20;
  localparam logic [31:0] SWEEP_DATA = 32'h0000_DEAD;
  localparam logic [31:0] SCALE_RESET = 32'd4;

  // rst_core_n rises about this many pclk cycles after rst_n falls, long after the APB side
  // has refused or taken the write
  parameter int RELEASE_CYCLES = 200;
  localparam int TRANSFER_TIMEOUT = RELEASE_CYCLES + 100;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        access;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        reply = 1'b0;
  logic [31:0] reply_rdata = '0;
  logic        reply_error = 1'b0;
  logic        rst_n;

  vaa_apb_side dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .reply        (reply),
    .reply_rdata  (reply_rdata),
    .reply_error  (reply_error),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .access       (access),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .rst_n        (rst_n)
  );

  // Clocks
  // clk_core rises at core_rise_at. A stretch set while clk_core is high lengthens the low
  // phase that follows, which moves every later edge of clk_core against pclk.
  longint core_rise_at = CORE_HALF;
  longint core_stretch = 0;

  initial forever begin
    #(core_rise_at - $time) clk_core = 1'b1;
    #(CORE_HALF) clk_core = 1'b0;
    core_rise_at += CORE_PERIOD + core_stretch;
    core_stretch = 0;
  end

  always #(APB_PERIOD / 2) pclk = ~pclk;

  function automatic longint next_apb_rise(longint after);
    return APB_FIRST_RISE + ((after - APB_FIRST_RISE + APB_PERIOD - 1) / APB_PERIOD) * APB_PERIOD;
  endfunction

  function automatic bit near_apb_rise(longint moment);
    longint phase = (moment - APB_FIRST_RISE) % APB_PERIOD;
    return phase < EDGE_MARGIN || phase > APB_PERIOD - EDGE_MARGIN;
  endfunction

  // Core reset edges, seen on the wrapper's own rst_n
  longint last_core_rise = 0;
  longint rst_n_fall = 0;
  longint rst_n_rise = 0;
  longint fall_delay = 0;
  longint rise_delay = 0;

  always @(posedge clk_core) last_core_rise = $time;

  always @(dut.rst_n) begin
    if (dut.rst_n === 1'b0) begin
      rst_n_fall = $time;
      fall_delay = $time - last_core_rise;
    end else if (dut.rst_n === 1'b1) begin
      rst_n_rise = $time;
      rise_delay = $time - last_core_rise;
    end
  end

  // Failures of the trial in progress, the first few of them in words
  localparam int PROBLEMS_SHOWN = 3;
  string problems[$];
  int problem_count = 0;
  bit checking = 1'b0;

  function automatic void problem(string text);
    if (!checking)
      return;
    problem_count++;
    if (problems.size() < PROBLEMS_SHOWN)
      problems.push_back($sformatf("%s at %0t ps", text, $time));
  endfunction

  // Model of the core registers
  // An access is answered with reply one clk_core cycle after the edge that takes it.
  typedef struct {
    longint      moment;
    logic [11:0] addr;
    logic        write;
    logic [31:0] data;
  } access_record_t;

  access_record_t carried_out[$];
  logic [31:0] scale_reg;
  logic [31:0] scratch_reg;

  always @(posedge clk_core)
    if ($isunknown(access))
      problem("access is unknown at a clk_core edge");

  always @(posedge clk_core or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      scale_reg = SCALE_RESET;
      scratch_reg = '0;
      reply <= #(REPLY_DELAY) 1'b0;
    end else begin
      logic        answer_error;
      logic [31:0] answer_data;
      answer_error = 1'b0;
      answer_data = '0;
      if (access === 1'b1) begin
        if ($isunknown({access_addr, access_write}) || (access_write && $isunknown(access_wdata)))
          problem($sformatf("access with unknown fields (addr %h, write %b, data %h)",
                            access_addr, access_write, access_wdata));
        carried_out.push_back('{$time, {access_addr, 2'b00}, access_write,
                                access_write ? access_wdata : 32'd0});
        case ({access_addr, 2'b00})
          ADDR_SCALE:   if (access_write) scale_reg = access_wdata; else answer_data = scale_reg;
          ADDR_SCRATCH: if (access_write) scratch_reg = access_wdata; else answer_data = scratch_reg;
          ADDR_FIXED:   if (access_write) answer_error = 1'b1; else answer_data = FIXED_VALUE;
          default:      answer_error = 1'b1;
        endcase
      end
      reply <= #(REPLY_DELAY) access === 1'b1;
      reply_rdata <= #(REPLY_DELAY) answer_data;
      reply_error <= #(REPLY_DELAY) answer_error;
    end
  end

  function automatic string describe(access_record_t record);
    return record.write ? $sformatf("write %h to 0x%03h", record.data, record.addr)
                        : $sformatf("read of 0x%03h", record.addr);
  endfunction

  function automatic string describe_all(access_record_t records[$]);
    string text = "";
    foreach (records[index])
      text = {text, index ? ", " : "", describe(records[index])};
    return records.size() ? text : "none";
  endfunction

  function automatic void take_accesses(longint from, longint upto, ref access_record_t found[$]);
    found.delete();
    foreach (carried_out[index])
      if (carried_out[index].moment >= from && carried_out[index].moment < upto)
        found.push_back(carried_out[index]);
  endfunction

  // APB monitor: no unknown response at any pclk edge, and no PREADY outside a transfer
  bit transfer_open = 1'b0;

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown({pready, pslverr, prdata}))
        problem($sformatf("unknown response (pready %b, pslverr %b, prdata %h)", pready, pslverr, prdata));
      else if (pready && !transfer_open)
        problem($sformatf("PREADY outside a transfer (pslverr %b, prdata %h)", pslverr, prdata));
    end
  end

  // APB bridge
  // A transfer drives its phases DRIVE_DELAY after a pclk edge, and ends at the first edge
  // that samples pready high (transfer_end). With setup at 0 the access phase is the first
  // phase.
  longint transfer_end = 0;

  task automatic apb_transfer(input bit setup, input logic [11:0] addr, input bit write,
                              input logic [31:0] data, output bit error, output logic [31:0] rdata,
                              output bit ended);
    int cycles = 0;
    #(DRIVE_DELAY);
    paddr = addr;
    pwrite = write;
    pwdata = write ? data : '0;
    psel = 1'b1;
    penable = !setup;
    transfer_open = 1'b1;
    if (setup) begin
      @(posedge pclk);
      #(DRIVE_DELAY) penable = 1'b1;
    end
    ended = 1'b0;
    while (!ended && cycles < TRANSFER_TIMEOUT) begin
      @(posedge pclk);
      cycles++;
      ended = pready === 1'b1;
    end
    transfer_end = $time;
    error = pslverr;
    rdata = prdata;
    #(DRIVE_DELAY);
    transfer_open = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  endtask

  // Both resets, with presetn released away from pclk edges and rst_n rising away from them
  task automatic reset_both();
    longint release_at;
    longint rise_edge;
    @(posedge clk_core);
    #(CORE_HALF / 2);
    rst_core_n = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // rst_n rises two clk_core edges after rst_core_n, so pick the edge first
    @(posedge clk_core);
    #1;
    rise_edge = last_core_rise + 2 * CORE_PERIOD;
    while (near_apb_rise(rise_edge + rise_delay))
      rise_edge += CORE_PERIOD;
    release_at = rise_edge - CORE_PERIOD - CORE_HALF / 2;
    #(release_at - $time);
    rst_core_n = 1'b1;
    wait (rst_n === 1'b1);
    repeat (6) @(posedge pclk);
  endtask

  // Stretch one low phase of clk_core while the block is idle, so that a later edge of it
  // (core_edge) comes fall_delay before the planned fall of rst_n
  task automatic place_core_edge(input longint fall_at, output longint core_edge);
    longint first_rise;
    @(posedge clk_core);
    #1;
    core_edge = fall_at - fall_delay;
    first_rise = last_core_rise + CORE_PERIOD;
    core_stretch = (core_edge - first_rise) % CORE_PERIOD;
    first_rise += core_stretch;
    if (core_edge - 2 * CORE_PERIOD < first_rise)
      $fatal(1, "reset sweep: a fall of rst_n at %0d ps does not fit the plan", fall_at);
  endtask

  // rst_core_n falls in the low phase two edges before core_edge, so the reset synchronizer
  // makes rst_n fall just after core_edge. It rises in a low phase too, so that rst_n rises
  // two clk_core edges later and away from any pclk edge.
  task automatic pulse_core_reset(longint core_edge);
    longint release_edge;
    #(core_edge - CORE_PERIOD - CORE_HALF / 2 - $time);
    rst_core_n = 1'b0;

    release_edge = core_edge + ((RELEASE_CYCLES * APB_PERIOD) / CORE_PERIOD) * CORE_PERIOD;
    while (near_apb_rise(release_edge + rise_delay))
      release_edge += CORE_PERIOD;
    #(release_edge - CORE_PERIOD - CORE_HALF / 2 - $time);
    rst_core_n = 1'b1;
  endtask

  function automatic string problem_text();
    string text = problems[0];
    for (int index = 1; index < problems.size(); index++)
      text = {text, "; ", problems[index]};
    if (problem_count > problems.size())
      text = $sformatf("%s; %0d more", text, problem_count - problems.size());
    return text;
  endfunction

  // First scenario: the core reset against a write, with presetn high throughout
  bit show_trials = 1'b0;
  int trials = 0;
  int failed_trials = 0;

  task automatic run_access_trial(longint offset);
    bit error;
    bit ended;
    logic [31:0] rdata;
    bit write_error;
    bit write_ended;
    string write_outcome;
    longint edge_e;
    longint core_edge;
    longint read_from;
    longint trial_start;
    longint measured;
    access_record_t found[$];

    problems.delete();
    problem_count = 0;
    reset_both();
    trial_start = $time;
    checking = 1'b1;

    // configured and idle
    apb_transfer(1'b1, ADDR_SCALE, 1'b1, 32'd5, error, rdata, ended);
    if (!ended || error)
      problem($sformatf("configuration write %s", ended ? "ended with PSLVERR" : "did not end"));
    apb_transfer(1'b1, ADDR_SCALE, 1'b0, '0, error, rdata, ended);
    if (!ended || error || rdata !== 32'd5)
      problem($sformatf("configuration read %s, data %h", !ended ? "did not end" : error ? "PSLVERR" : "OKAY", rdata));
    repeat (3) @(posedge pclk);

    // rst_n falls offset before E
    edge_e = next_apb_rise($time) + PLAN_CYCLES * APB_PERIOD;
    place_core_edge(edge_e - offset, core_edge);

    fork
      pulse_core_reset(core_edge);

      // the write, with no setup phase, first sampled at E
      begin
        #(edge_e - APB_PERIOD - $time);
        apb_transfer(1'b0, ADDR_SCRATCH, 1'b1, SWEEP_DATA, write_error, rdata, write_ended);
      end
    join
    measured = edge_e - rst_n_fall;
    if (rst_n_fall < trial_start)
      problem("rst_n did not fall");
    write_outcome = !write_ended ? "open" : write_error ? "PSLVERR" : "OKAY";
    if (!write_ended)
      problem("the write did not end");

    // the read, its access phase at the third pclk edge after rst_n rises, or after the
    // write if that ends later
    wait (rst_n === 1'b1);
    @(posedge pclk);
    read_from = $time + 2 * APB_PERIOD;
    take_accesses(edge_e - APB_PERIOD, read_from, found);
    if (write_error && found.size() != 0)
      problem($sformatf("the write ended with PSLVERR, yet the core carried out %s", describe_all(found)));
    if (!write_error && write_ended && (found.size() != 1 || !found[0].write
                                  || found[0].addr != ADDR_SCRATCH || found[0].data !== SWEEP_DATA))
      problem($sformatf("the write ended OKAY, and the core carried out %s", describe_all(found)));

    apb_transfer(1'b1, ADDR_FIXED, 1'b0, '0, error, rdata, ended);
    if (!ended)
      problem("the read of 0x020 did not end");
    else if (error || rdata !== FIXED_VALUE)
      problem($sformatf("the read of 0x020 ended %s with %h", error ? "PSLVERR" : "OKAY", rdata));
    repeat (QUIET_CYCLES) @(posedge pclk);
    take_accesses(read_from, $time, found);
    if (found.size() != 1 || found[0].write || found[0].addr != ADDR_FIXED)
      problem($sformatf("for the read the core carried out %s", describe_all(found)));

    if (measured != offset)
      problem($sformatf("E - t measured %0d ps, planned %0d ps", measured, offset));

    checking = 1'b0;
    trials++;
    if (show_trials)
      $display("trial E-t %0d ps: write %s, %s", measured, write_outcome, problem_count ? "failed" : "passed");
    if (problem_count) begin
      failed_trials++;
      $display("FAIL  E-t %0d ps: write %s; %s", measured, write_outcome, problem_text());
    end
    carried_out.delete();
  endtask

  // Second scenario: an APB reset released as the core reset starts
  // presetn is released half a period before edge 1, the first pclk edge that samples it
  // high, and the APB side answers from edge 3. rst_n falls offset before edge 1, and a
  // write to 0x008 has its access phase at edge 3, 4 or 5 (access_edge). It must be refused
  // when rst_n was low at the edge two before its access phase.
  localparam int PRESET_EDGES = 6;
  localparam int RELEASE_PLAN_CYCLES = 10;
  localparam int FIRST_ACCESS_EDGE = 3;
  localparam int LAST_ACCESS_EDGE = 5;
  localparam int REFUSE_CYCLES = 4;
  localparam logic [31:0] RELEASE_DATA = 32'h0000_BEEF;

  // Within this margin of that edge either outcome is right, because the first flop of the
  // core-ready synchronizer may take the old or the new level of rst_n there.
  localparam longint EITHER_MARGIN = 300;

  // Outcomes of the passing trials by access edge, with the lead of the fall of rst_n on the
  // edge two before
  typedef struct {
    int     count;
    longint lead_min;
    longint lead_max;
  } outcome_t;

  outcome_t refused[FIRST_ACCESS_EDGE:LAST_ACCESS_EDGE];
  outcome_t taken[FIRST_ACCESS_EDGE:LAST_ACCESS_EDGE];
  int failed_at[FIRST_ACCESS_EDGE:LAST_ACCESS_EDGE];

  function automatic void count_outcome(ref outcome_t outcome, input longint lead);
    if (outcome.count == 0 || lead < outcome.lead_min)
      outcome.lead_min = lead;
    if (outcome.count == 0 || lead > outcome.lead_max)
      outcome.lead_max = lead;
    outcome.count++;
  endfunction

  function automatic string describe_outcome(outcome_t outcome, string name);
    return outcome.count ? $sformatf("%0d %s, lead %0d to %0d ps", outcome.count, name,
                                     outcome.lead_min, outcome.lead_max)
                         : $sformatf("0 %s", name);
  endfunction

  task automatic run_release_trial(longint offset, int access_edge);
    bit error;
    bit ended;
    logic [31:0] rdata;
    bit write_error;
    bit write_ended;
    bit write_taken;
    longint write_end;
    string write_outcome;
    longint edge_1;
    longint access_at;
    longint core_edge;
    longint read_from;
    longint trial_start;
    longint measured;
    longint lead;
    access_record_t found[$];

    problems.delete();
    problem_count = 0;
    reset_both();
    trial_start = $time;
    checking = 1'b1;
    repeat (3) @(posedge pclk);

    edge_1 = next_apb_rise($time) + RELEASE_PLAN_CYCLES * APB_PERIOD;
    access_at = edge_1 + (access_edge - 1) * APB_PERIOD;
    place_core_edge(edge_1 - offset, core_edge);

    fork
      pulse_core_reset(core_edge);

      begin
        #(edge_1 - PRESET_EDGES * APB_PERIOD - APB_PERIOD / 2 - $time);
        presetn = 1'b0;
        #(PRESET_EDGES * APB_PERIOD);
        presetn = 1'b1;
      end

      begin
        #(access_at - APB_PERIOD - $time);
        apb_transfer(1'b0, ADDR_SCALE, 1'b1, RELEASE_DATA, write_error, rdata, write_ended);
        write_end = transfer_end;
      end
    join
    measured = edge_1 - rst_n_fall;
    lead = measured + (access_edge - FIRST_ACCESS_EDGE) * APB_PERIOD;
    if (rst_n_fall < trial_start)
      problem("rst_n did not fall");
    write_taken = write_ended && !write_error;
    write_outcome = !write_ended ? "open" : write_error ? "PSLVERR" : "OKAY";
    if (!write_ended)
      problem("the write did not end");
    else if (lead > EITHER_MARGIN && !write_error)
      problem($sformatf("the write ended OKAY, though rst_n fell %0d ps before edge %0d",
                        lead, access_edge - 2));
    if (write_ended && write_error && write_end > access_at + REFUSE_CYCLES * APB_PERIOD)
      problem($sformatf("PSLVERR came %0d pclk cycles after the access phase",
                        (write_end - access_at) / APB_PERIOD));

    // the write's outcome in the core's log, up to the read
    wait (rst_n === 1'b1);
    @(posedge pclk);
    read_from = $time + 2 * APB_PERIOD;
    take_accesses(trial_start, read_from, found);
    if (write_error && found.size() != 0)
      problem($sformatf("the write ended with PSLVERR, yet the core carried out %s", describe_all(found)));
    if (write_taken && (found.size() != 1 || !found[0].write || found[0].addr != ADDR_SCALE
                        || found[0].data !== RELEASE_DATA || found[0].moment < rst_n_rise))
      problem($sformatf("the write ended OKAY, and the core carried out %s", describe_all(found)));
    if (write_taken && write_end < rst_n_rise)
      problem("the write ended OKAY before the core left reset");

    // the read of 0x020 right behind the write, then 0x008 read back
    apb_transfer(1'b1, ADDR_FIXED, 1'b0, '0, error, rdata, ended);
    if (!ended)
      problem("the read of 0x020 did not end");
    else if (error || rdata !== FIXED_VALUE)
      problem($sformatf("the read of 0x020 ended %s with %h", error ? "PSLVERR" : "OKAY", rdata));
    apb_transfer(1'b1, ADDR_SCALE, 1'b0, '0, error, rdata, ended);
    if (!ended)
      problem("the read of 0x008 did not end");
    else if (error || rdata !== (write_taken ? RELEASE_DATA : SCALE_RESET))
      problem($sformatf("the read of 0x008 ended %s with %h", error ? "PSLVERR" : "OKAY", rdata));
    repeat (QUIET_CYCLES) @(posedge pclk);
    take_accesses(read_from, $time, found);
    if (found.size() != 2 || found[0].write || found[0].addr != ADDR_FIXED
        || found[1].write || found[1].addr != ADDR_SCALE)
      problem($sformatf("for the reads the core carried out %s", describe_all(found)));

    if (measured != offset)
      problem($sformatf("E1 - t measured %0d ps, planned %0d ps", measured, offset));

    checking = 1'b0;
    trials++;
    if (problem_count)
      failed_at[access_edge]++;
    else if (write_error)
      count_outcome(refused[access_edge], lead);
    else
      count_outcome(taken[access_edge], lead);
    if (show_trials)
      $display("trial E1-t %0d ps, edge %0d: write %s, %s", measured, access_edge, write_outcome,
               problem_count ? "failed" : "passed");
    if (problem_count) begin
      failed_trials++;
      $display("FAIL  E1-t %0d ps, edge %0d: write %s; %s", measured, access_edge, write_outcome,
               problem_text());
    end
    carried_out.delete();
  endtask

  // Sweep
  // +scenario=apb_release selects the second scenario, whose offset is E1 - t.
  initial begin
    longint from_ps;
    longint to_ps;
    longint step_ps;
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "access";
    if (scenario != "access" && scenario != "apb_release")
      $fatal(1, "reset sweep: no scenario %s", scenario);
    if (!$value$plusargs("from_ps=%d", from_ps) || !$value$plusargs("to_ps=%d", to_ps))
      $fatal(1, "reset sweep: +from_ps and +to_ps give the range of the offset");
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 10;
    show_trials = $test$plusargs("show_trials");

    // power-up: every flop of the netlist starts unknown
    reset_both();

    if (scenario == "access") begin
      for (longint offset = from_ps; offset <= to_ps; offset += step_ps)
        run_access_trial(offset);
      $display("RESET SWEEP SLICE %0d to %0d ps: %0d trials, %0d failed", from_ps, to_ps, trials,
               failed_trials);
    end else begin
      for (longint offset = from_ps; offset <= to_ps; offset += step_ps)
        for (int access_edge = FIRST_ACCESS_EDGE; access_edge <= LAST_ACCESS_EDGE; access_edge++)
          run_release_trial(offset, access_edge);
      for (int access_edge = FIRST_ACCESS_EDGE; access_edge <= LAST_ACCESS_EDGE; access_edge++)
        $display("RESET SWEEP RELEASE EDGE %0d: %s; %s; %0d failed", access_edge,
                 describe_outcome(refused[access_edge], "refused"),
                 describe_outcome(taken[access_edge], "carried out"), failed_at[access_edge]);
      $display("RESET SWEEP RELEASE SLICE %0d to %0d ps: %0d trials, %0d failed", from_ps, to_ps,
               trials, failed_trials);
    end
    if (trials == 0 || failed_trials != 0)
      $error("RESET SWEEP SLICE FAIL: %0d of %0d trials", failed_trials, trials);
    $finish;
  end

endmodule
