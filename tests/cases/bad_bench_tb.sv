// a bench whose verdict the seed sweep must read: flaky fails on odd seeds, silent gives none
module bad_bench_tb;
  string test;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "steady";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (test == "flaky" && seed % 2 == 1) $display("BENCH FAIL seed %0d drew a bad case", seed);
    else if (test != "silent") $display("BENCH PASS");
    $finish;
  end
endmodule
