module tb_local_path_32;
  tb_local_path #(.DESTINATIONS (32)) bench ();
endmodule

module tb_local_path_48;
  tb_local_path #(.DESTINATIONS (48)) bench ();
endmodule

module tb_local_path_64;
  tb_local_path #(.DESTINATIONS (64)) bench ();
endmodule

module tb_local_path_100;
  tb_local_path #(.DESTINATIONS (100)) bench ();
endmodule

module tb_local_path_128;
  tb_local_path #(.DESTINATIONS (128)) bench ();
endmodule
