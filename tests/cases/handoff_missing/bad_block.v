module bad_block (clk);
  input clk;
endmodule
