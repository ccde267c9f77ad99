// Four-state reset: no control output may be unknown once a domain leaves reset
`timescale 1ns/1ps

module vaa_xprop_tb;

  parameter realtime CORE_PERIOD = 8.51;
  // In a netlist scan_out is the last flop of its chain, which no reset clears
  parameter bit CHECK_SCAN_OUT = 1'b1;
  localparam realtime APB_PERIOD = 20.0;
  localparam int RESET_EDGES = 8;
  localparam int CHECK_CYCLES = 200;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic        det_valid = 1'b0;
  logic [15:0] det_data = '0;
  logic        det_ready;
  logic        snap_tvalid;
  logic        snap_tlast;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  vaa_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cw_valid    (1'b0),
    .cw_addr     (11'd0),
    .cw_data     (64'd0),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_data    (det_data),
    .snap_tvalid (snap_tvalid),
    .snap_tready (1'b1),
    .snap_tdata  (),
    .snap_tlast  (snap_tlast),
    .snap_tuser  (),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int faults;
  bit core_done;
  bit apb_done;
  bit detection_taken;
  string watched [$] = '{"det_ready", "snap_tvalid", "snap_tlast", "scan_out", "pready", "pslverr", "prdata"};
  int checked [string];
  int unknown [string];
  string first_unknown [string];

  task automatic expect_known(string name, logic [31:0] value, string when);
    checked[name]++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        first_unknown[name] = when;
      end
      unknown[name]++;
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      $display("XPROP FAIL %s is %b while its reset port is low", name, value);
      faults++;
    end
  endtask

  // The block starts from X with both clocks running. Each reset is asserted away
  // from its clock's edges, held for RESET_EDGES edges and released mid-cycle.
  initial begin
    $display("XPROP clk_core period %0.3f ns", CORE_PERIOD);
    repeat (3) @(negedge pclk);
    #1 rst_core_n = 1'b0;
    presetn = 1'b0;
    #1;
    expect_low("det_ready", det_ready);
    expect_low("snap_tvalid", snap_tvalid);
    expect_low("pready", pready);
    expect_low("pslverr", pslverr);
  end

  // Core domain: edge 1 is the first rising edge that samples the port high, and the
  // domain leaves reset at edge 3.
  initial begin
    wait (rst_core_n === 1'b0);
    repeat (RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      expect_known("det_ready", det_ready, $sformatf("%0d core cycles after the end of reset", cycle));
      expect_known("snap_tvalid", snap_tvalid, $sformatf("%0d core cycles after the end of reset", cycle));
      expect_known("snap_tlast", snap_tlast, $sformatf("%0d core cycles after the end of reset", cycle));
      if (CHECK_SCAN_OUT)
        expect_known("scan_out", scan_out, $sformatf("%0d core cycles after the end of reset", cycle));

      // One detection, so that the gather reads banks whose contents are unknown
      if (cycle == 1) begin
        det_valid = 1'b1;
        det_data = 16'h5a07;
      end else if (detection_taken) begin
        det_valid = 1'b0;
      end
    end
    if (!detection_taken) begin
      $display("XPROP FAIL the detection offered after the core reset was never taken");
      faults++;
    end
    core_done = 1'b1;
  end

  always @(posedge clk_core) begin
    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      detection_taken <= 1'b1;
    end
  end

  // APB domain, with a STATUS read whose access phase falls on edge 3
  initial begin
    int cycle;
    bit answered;
    wait (presetn === 1'b0);
    repeat (RESET_EDGES + 4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b1;
    paddr = 12'h004;
    for (cycle = 1; cycle <= CHECK_CYCLES / 4; cycle++) begin
      @(posedge pclk);
      #1;
      expect_known("pready", pready, $sformatf("%0d pclk cycles after the end of reset", cycle));
      expect_known("pslverr", pslverr, $sformatf("%0d pclk cycles after the end of reset", cycle));
      if (pready === 1'b1) begin
        answered = 1'b1;
        expect_known("prdata", prdata, "with the STATUS read's pready");
        psel = 1'b0;
        penable = 1'b0;
      end
    end
    if (!answered) begin
      $display("XPROP FAIL the STATUS read after the APB reset got no pready");
      faults++;
    end
    apb_done = 1'b1;
  end

  initial begin
    string name;
    fork
      wait (core_done && apb_done);
      #50us;
    join_any
    if (!(core_done && apb_done)) begin
      $display("XPROP FAIL the run did not finish");
      faults++;
    end
    foreach (watched[index]) begin
      name = watched[index];
      if (name == "scan_out" && !CHECK_SCAN_OUT) begin
        $display("scan_out not checked, since it ends a scan chain in the netlist");
      end else if (!checked.exists(name)) begin
        $display("XPROP FAIL %s was never checked", name);
        faults++;
      end else if (unknown.exists(name)) begin
        $display("XPROP FAIL %s is unknown in %0d of %0d checks, first %s", name, unknown[name],
                 checked[name], first_unknown[name]);
        faults++;
      end else begin
        $display("%s known in %0d checks", name, checked[name]);
      end
    end
    if (faults != 0) begin
      $error("XPROP FAIL: %0d outputs unknown or wrong", faults);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
