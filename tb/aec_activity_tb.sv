// Locked testbench with a value dump of the design
module aec_activity_tb;

  aec_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("dump=%s", file))
      file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

  // The end time lets a reader of the dump see that it is whole
  final begin
    $timeformat(-12, 0, " ps", 0);
    $display("dump end at %0t", $realtime);
  end

endmodule
