// read data is free in every cycle, and each miter assumes it equal in both
// copies while it asserts their accesses equal
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
  assign rd_out = $anyseq;
endmodule

module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);
  assign rd_out = $anyseq;
endmodule

module fakeram7_64x21 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [5:0]  addr_in,
  input  [20:0] wd_in,
  output [20:0] rd_out
);
  assign rd_out = $anyseq;
endmodule

module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [5:0]  raddr_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
  assign rdata_out = $anyseq;
endmodule
