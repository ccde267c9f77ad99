// Motion-phase rotator
//
// We take a word at most every second cycle and pass its two samples through
// one pair of dot products, one after the other. The phase tx * d *
// PHASE_SCALE (mod 1024) selects a cosine and sine from the quarter-wave
// table, widened to 17 bits so that k = 0 gives exactly 32768 and the
// quarter turns come out as exact rotations with a saturated negation.
module vaa_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        room,
  input  logic        feed_valid,
  input  logic [63:0] feed_data,
  input  logic [2:0]  feed_word,
  input  logic [5:0]  feed_doppler,
  output logic        feed_take,

  input  logic [9:0]  phase_scale,

  output logic        write_valid,
  output logic [3:0]  write_index,
  output logic [31:0] write_sample
);

  logic        advance;
  logic        take;

  logic        word_valid;
  logic        phase_valid;
  logic        first_valid;
  logic        second_valid;
  logic        product_valid;

  logic [63:0] word_data;
  logic [2:0]  word_index;
  logic [5:0]  word_doppler;
  logic [9:0]  phase;
  logic [2:0]  multiply_word;
  logic [63:0] multiply_data;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;
  logic [3:0]  product_index;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  // A word needs the multiplier for two cycles, so no take right after a take
  assign advance = !stall;
  assign feed_take = advance && !word_valid && room;
  assign take = feed_valid && feed_take;

  // Control
  logic control_clk;

  vaa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      phase_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      product_valid <= 1'b0;
      product_index <= '0;
    end else begin
      word_valid <= take;
      phase_valid <= word_valid;
      first_valid <= phase_valid;
      second_valid <= first_valid;
      product_valid <= first_valid || second_valid;
      product_index <= {multiply_word, second_valid};
    end
  end

  // Word register
  logic word_clk;

  vaa_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= feed_data;
    word_index <= feed_word;
    word_doppler <= feed_doppler;
  end

  // Phase
  logic signed [7:0] doppler;
  logic signed [7:0] slot_doppler;
  logic [9:0]        phase_next;

  assign doppler = 8'(signed'(word_doppler));

  always_comb begin
    case (word_index[2:1])
      2'd0: slot_doppler = 8'sd0;
      2'd1: slot_doppler = doppler;
      2'd2: slot_doppler = doppler <<< 1;
      default: slot_doppler = doppler + (doppler <<< 1);
    endcase
  end

  // Only the low 10 bits of the product are kept, so signedness does not matter
  assign phase_next = 10'(10'(slot_doppler) * phase_scale);

  logic phase_clk;

  vaa_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance && word_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
  end

  // Table lookup and quadrant
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [15:0] cosine_magnitude;
  logic signed [16:0] first_term;
  logic signed [16:0] second_term;

  assign quadrant = phase[9:8];
  assign offset = phase[7:0];

  vaa_phase_table u_sine_table (
    .index (offset),
    .value (table_sine)
  );

  vaa_phase_table u_cosine_table (
    .index (8'(-offset)),
    .value (table_cosine)
  );

  // T[0] is 0, so setting bit 15 gives T[256] = 32768 at offset 0
  assign cosine_magnitude = {offset == 8'd0, table_cosine};

  // Quadrant signs and swap
  assign first_term = (quadrant[1] ^ quadrant[0]) ? -17'(table_sine) : 17'(table_sine);
  assign second_term = quadrant[1] ? -17'(cosine_magnitude) : 17'(cosine_magnitude);

  // Multiplier operands
  logic operand_clk;

  vaa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance && (phase_valid || first_valid)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The second sample is shifted down so the multiplier always reads bits 31:0
  always_ff @(posedge operand_clk) begin
    if (phase_valid) begin
      multiply_data <= word_data;
      multiply_word <= word_index;
      sine <= quadrant[0] ? second_term : first_term;
      cosine <= quadrant[0] ? first_term : second_term;
    end else begin
      multiply_data[31:0] <= multiply_data[63:32];
    end
  end

  // Dot products
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign sample_i = multiply_data[15:0];
  assign sample_q = multiply_data[31:16];

  logic signed [32:0] i_cosine;
  logic signed [32:0] q_sine;
  logic signed [32:0] q_cosine;
  logic signed [32:0] i_sine;

  assign i_cosine = sample_i * cosine;
  assign q_sine = sample_q * sine;
  assign q_cosine = sample_q * cosine;
  assign i_sine = sample_i * sine;

  logic product_clk;

  vaa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance && (first_valid || second_valid)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= i_cosine + q_sine;
    product_q <= q_cosine - i_sine;
  end

  // Round to nearest even at 2^-15 and saturate
  function automatic logic [15:0] round_saturate(input logic signed [32:0] value);
    logic               round_up;
    logic signed [17:0] rounded;
    round_up = value[14] && (value[15] || (|value[13:0]));
    rounded = value[32:15] + 18'(round_up);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  assign write_valid = advance && product_valid;
  assign write_index = product_index;
  assign write_sample = {round_saturate(product_q), round_saturate(product_i)};

endmodule
