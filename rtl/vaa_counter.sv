// 32-bit event counter with a short carry chain
module vaa_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  output logic [31:0] value
);

  logic low_full;

  // The upper half steps on a registered flag that says the lower half is
  // all ones, so no carry runs through all 32 bits in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value    <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      value[15:0] <= value[15:0] + 16'd1;
      low_full    <= value[15:0] == 16'hfffe;
      if (low_full) begin
        value[31:16] <= value[31:16] + 16'd1;
      end
    end
  end

endmodule
