// Cube write stream: port register, bank decode and half tracking
//
// Every word is registered at the port and written to bank pair[1:0] at row
// {range, doppler, pair[2]} in the next cycle, so the bank it takes is known
// one cycle ahead. Each half counts its words, and a word starts a new pass
// of its half after a word into the other half, as the first word after
// reset, or when the half is already complete.
module vaa_cube_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cw_valid,
  input  logic [10:0] cw_addr,
  input  logic [63:0] cw_data,

  output logic [3:0]  write_request,
  output logic [8:0]  write_row,
  output logic [63:0] write_data,

  output logic        word_written,
  output logic [1:0]  half_complete,
  output logic [1:0]  pass_start,
  output logic        last_half
);

  logic        valid_q;
  logic [3:0]  bank_q;
  logic [10:2] addr_q;
  logic [63:0] data_q;
  logic        started;
  logic [9:0]  count [2];
  logic        half;
  logic        new_pass;

  // port register, with the bank decoded on the way in because the gather's
  // scheduler starts from it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      bank_q  <= '0;
    end else begin
      valid_q <= cw_valid;
      for (int b = 0; b < 4; b++) begin
        bank_q[b] <= cw_valid && cw_addr[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= cw_addr[10:2];
    data_q <= cw_data;
  end

  assign write_request = bank_q;
  assign write_row     = addr_q;
  assign write_data   = data_q;
  assign word_written = valid_q;

  // half tracking
  assign half     = addr_q[10];
  assign new_pass = !started || half != last_half || half_complete[half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      last_half <= 1'b0;
    end else if (valid_q) begin
      started   <= 1'b1;
      last_half <= half;
    end
  end

  // The generation of a half is not stored as a number. The gather turns
  // each pass_start pulse into a sticky flag on every waiting detection of
  // that half, which behaves like a generation counter that never wraps.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic hit;

    assign hit = valid_q && half == h;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[h]         <= '0;
        half_complete[h] <= 1'b0;
        pass_start[h]    <= 1'b0;
      end else begin
        pass_start[h] <= hit && new_pass;
        if (hit && new_pass) begin
          count[h]         <= 10'd1;
          half_complete[h] <= 1'b0;
        end else if (hit) begin
          count[h] <= count[h] + 10'd1;
          if (count[h] == 10'd1023) begin
            half_complete[h] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
