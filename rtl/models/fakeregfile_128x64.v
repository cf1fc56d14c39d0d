// Behavioural model of the 128 x 64 two-clock register file macro of the kit.
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  localparam WORDS     = 128;
  localparam ADDR_BITS = 7;
  localparam BITS      = 64;

  input                  rclk;
  input                  ren_in;
  input  [ADDR_BITS-1:0] raddr_in;
  output [BITS-1:0]      rdata_out;
  input                  wclk;
  input                  wen_in;
  input  [ADDR_BITS-1:0] waddr_in;
  input  [BITS-1:0]      wdata_in;
  input  [BITS-1:0]      wmask_in;

  reg [BITS-1:0]      memory [0:WORDS-1];
  reg [BITS-1:0]      read_word;
  reg                 read_taken;
  reg [ADDR_BITS-1:0] read_address;
  reg                 write_taken;
  reg [ADDR_BITS-1:0] write_address;
  realtime            read_time;
  realtime            write_time;
  integer             word;

  // WRITE PORT
  // A set mask bit writes its data bit. An unknown enable, address or mask bit leaves unknown bits behind.
  always @(posedge wclk) begin
    write_time    <= $realtime;
    write_address <= waddr_in;
    write_taken   <= (wen_in !== 1'b0) && (|wmask_in !== 1'b0);
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (word = 0; word < WORDS; word = word + 1)
          memory[word] <= memory[word] ^ (wmask_in & {BITS{1'bx}});
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & {BITS{1'bx}});
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    read_time    <= $realtime;
    read_address <= raddr_in;
    read_taken   <= (ren_in !== 1'b0);
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      read_word <= memory[raddr_in];
    else
      read_word <= {BITS{1'bx}};
  end

  // A read and a write of one address at the same edge give an unknown word.
  assign rdata_out = (read_taken && write_taken && read_time == write_time && read_address == write_address) ?
                     {BITS{1'bx}} : read_word;

endmodule
