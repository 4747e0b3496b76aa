`timescale 1ns / 1ps

// the bench's own top, which traces the netlist into +saif=FILE and gives the time the run ended
module workload_activity_tb;

  tb_aisne_dmc bench ();

  initial begin
    string file;
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

  final
    $display("ACTIVITY END %0d ps", longint'($realtime * 1000.0));

endmodule
