// Delay line of 192-bit rows on three register file macros, with its own clock gate.
module cpr_line #(
  parameter int DEPTH     = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic [7:0]   delay,
  input  logic [191:0] in_row,
  output logic [191:0] out_row,
  output logic         busy
);

  localparam int VALID = 186;

  logic                 line_clk;
  logic                 gate_enable;
  logic                 gate_closed;        // the previous edge was gated off
  logic [ADDR_BITS-1:0] write_address;
  logic [ADDR_BITS-1:0] read_address;
  logic [ADDR_BITS-1:0] next_write_address;
  logic [7:0]           filled;             // trusted writes, up to delay - 1
  logic [7:0]           next_filled;
  logic [7:0]           fill_limit;
  logic                 read_trusted;       // the word read at the last edge was written after the restart
  logic                 out_trusted;
  logic [7:0]           remaining;          // edges until the last valid row has left
  logic [7:0]           next_remaining;
  logic [191:0]         read_row;
  logic [191:0]         held_row;

  // CLOCK GATE
  // The enable is not a single flop, because the first valid row must be written at the edge after it
  // reaches in_row, so its valid flag goes straight into the OR. The gate stands beside the macros, so its
  // clock is not early.
  assign gate_enable = in_row[VALID] | busy | rst | restart;

  cpr_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      gate_closed <= 1'b0;
    else
      gate_closed <= ~gate_enable;
  end

  // ADDRESSES
  // The word read at edge t was written at edge t - (delay - 2), and the output flop adds one more edge.
  assign next_write_address = write_address + 1'b1;

  always_ff @(posedge line_clk) begin
    if (rst) begin
      write_address <= '0;
      read_address  <= '0;
    end else begin
      write_address <= next_write_address;
      read_address  <= next_write_address - ADDR_BITS'(delay - 8'd2);
    end
  end

  // FILL COUNT
  // A word is trusted only if it was written after the last reset, restart or closed gate.
  assign fill_limit = delay - 8'd1;

  always_comb begin
    next_filled = filled;
    if (restart)
      next_filled = 8'd0;
    else if (gate_closed)
      next_filled = 8'd1;
    else if (filled < fill_limit)
      next_filled = filled + 8'd1;
  end

  always_ff @(posedge line_clk) begin
    if (rst) begin
      filled       <= '0;
      read_trusted <= 1'b0;
      out_trusted  <= 1'b0;
    end else begin
      filled       <= next_filled;
      read_trusted <= (next_filled >= fill_limit);
      out_trusted  <= read_trusted & ~restart & ~gate_closed;
    end
  end

  // OCCUPANCY
  always_comb begin
    next_remaining = remaining;
    if (restart)
      next_remaining = 8'd0;
    else if (in_row[VALID])
      next_remaining = delay;
    else if (remaining != 8'd0)
      next_remaining = remaining - 8'd1;
  end

  always_ff @(posedge line_clk) begin
    if (rst) begin
      remaining <= '0;
      busy      <= 1'b0;
    end else begin
      remaining <= next_remaining;
      busy      <= (next_remaining != 8'd0);
    end
  end

  // MACROS
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    cpr_ram_1r1w #(
      .WORDS     (DEPTH),
      .ADDR_BITS (ADDR_BITS)
    ) u_ram (
      .clk           (line_clk),
      .write_address (write_address),
      .write_data    (in_row[64*bank +: 64]),
      .read_address  (read_address),
      .read_data     (read_row[64*bank +: 64])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge line_clk) begin
    held_row <= read_row;
  end

  assign out_row = {held_row[191:VALID+1], held_row[VALID] & out_trusted, held_row[VALID-1:0]};

endmodule
