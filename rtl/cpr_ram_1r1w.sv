// One 64-bit wide register file macro of the kit, both ports on one clock.
module cpr_ram_1r1w #(
  parameter int WORDS     = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [63:0]          write_data,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [63:0]          read_data
);

  // Every edge writes and reads, so the enables and the bit mask are tied high.
  if (WORDS == 128) begin : g_128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (1'b1),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (1'b1),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (1'b1),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (1'b1),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
