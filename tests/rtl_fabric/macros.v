// Macro stubs for the fabric-bit proof
(* blackbox *) module fakeram_256x64(input clk, output [63:0] rd_out, input we_in, input ce_in, input [7:0] addr_in, input [63:0] wd_in); endmodule
(* blackbox *) module fakeregfile_64x64(input rclk, input wclk, output [63:0] rdata_out, input wen_in, input ren_in, input [5:0] raddr_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
