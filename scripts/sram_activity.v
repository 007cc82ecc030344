// SRAM macros for the power runs: the kit's pins and timing, read data held between reads
//
// The kit's models drive every read port to X one nanosecond after each rising clock edge and keep it
// there until the next read lands, or for good on a port that is clocked but not selected. In a
// four-state run that hides the read data and all the logic behind it for most of each cycle. Here a
// port keeps its last word until a read replaces it, which gives each output bit at most one transition
// per read. Words start unknown, and the run's start options define them.

`timescale 1ns / 1ps

module sram_activity_1rw1r #(parameter ADDR_WIDTH = 8) (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [ADDR_WIDTH-1:0] addr0, input [31:0] din0,
  output reg [31:0] dout0,
  input clk1, input csb1, input [ADDR_WIDTH-1:0] addr1, output reg [31:0] dout1
);
  localparam READ_DELAY = 3;

  reg [31:0] words [0:(1 << ADDR_WIDTH) - 1];
  reg select0, write0, select1;
  reg [3:0] mask0;
  reg [ADDR_WIDTH-1:0] address0, address1;
  reg [31:0] data0;

  // inputs taken on the rising edge
  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
  end

  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
  end

  // write, and reads, on the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) words[address0][7:0] = data0[7:0];
      if (mask0[1]) words[address0][15:8] = data0[15:8];
      if (mask0[2]) words[address0][23:16] = data0[23:16];
      if (mask0[3]) words[address0][31:24] = data0[31:24];
    end
  end

  always @(negedge clk0)
    if (select0 && !write0) dout0 <= #(READ_DELAY) words[address0];

  always @(negedge clk1)
    if (select1) dout1 <= #(READ_DELAY) words[address1];
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [7:0] addr1, output [31:0] dout1
);
  sram_activity_1rw1r #(.ADDR_WIDTH(8)) memory (.*);
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
  sram_activity_1rw1r #(.ADDR_WIDTH(9)) memory (.*);
endmodule
