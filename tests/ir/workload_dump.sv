`timescale 1ns/1ps
module workload_dump;
  string file = "workload.vcd";
  real from_ns = 70000.0;
  real to_ns = 90000.0;

  initial begin
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_to_ns=%f", to_ns));
    #(from_ns);
    $display("dump from %.0f ns", $realtime);
    $dumpfile(file);
    $dumpvars(0, toulon_chip_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("dump to %.0f ns", $realtime);
    $finish;
  end
endmodule
