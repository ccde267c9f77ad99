// Calibration lane, one matrix row every 16 items
//
// The lane registers the broadcast sample and its coefficient, forms the
// exact 33-bit complex product in the next stage and accumulates 16 of them
// in 37 bits. The row is then rounded to nearest even at 2^-14, saturated
// and held until the next row ends. Each lane has its own copy of the
// stall register so that the stall need not cross the array.
module vaa_cal_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        refuse,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_sample,
  input  logic [31:0] in_coef,

  output logic        result_fresh,
  output logic [31:0] result
);

  logic stall;
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= refuse;
    end
  end

  assign advance = !stall;

  // Control
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic sum_done;

  logic control_clk;

  vaa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_done <= 1'b0;
      result_fresh <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_first;
      operand_last <= in_last;
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
      sum_done <= product_valid && product_last;
      result_fresh <= sum_done;
    end
  end

  // Operands
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;

  logic operand_clk;

  vaa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sample_i <= in_sample[15:0];
    sample_q <= in_sample[31:16];
    coef_i <= in_coef[15:0];
    coef_q <= in_coef[31:16];
  end

  // Complex product
  logic signed [32:0] product_re_next;
  logic signed [32:0] product_im_next;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign product_re_next = coef_i * sample_i - coef_q * sample_q;
  assign product_im_next = coef_i * sample_q + coef_q * sample_i;

  logic product_clk;

  vaa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance && operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= product_re_next;
    product_im <= product_im_next;
  end

  // Accumulator
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;

  logic sum_clk;

  vaa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance && product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (product_first) begin
      sum_re <= 37'(product_re);
      sum_im <= 37'(product_im);
    end else begin
      sum_re <= sum_re + 37'(product_re);
      sum_im <= sum_im + 37'(product_im);
    end
  end

  // Round to nearest even at 2^-14 and saturate
  function automatic logic [15:0] round_saturate(input logic signed [36:0] value);
    logic               round_up;
    logic signed [22:0] rounded;
    round_up = value[13] && (value[14] || (|value[12:0]));
    rounded = value[36:14] + 23'(round_up);
    if (rounded > 23'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -23'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic result_clk;

  vaa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance && sum_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {round_saturate(sum_im), round_saturate(sum_re)};
  end

endmodule
