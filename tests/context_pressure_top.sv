`timescale 1ns/1ps
// A run of the locked testbench with slow check-line fills and a less ready request link, so that
// late snapshots meet old-line read grants and waiting AXI reads.
module context_pressure_top;

  chambal_iecc_tb tb ();

  int check_latency = 60;
  int ready_percent = 60;

  initial begin
    void'($value$plusargs("check_latency=%d", check_latency));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    wait (tb.selected >= 0);
    tb.sched.check_latency = check_latency;
    repeat (2) @(posedge tb.clk);
    tb.sched.req_ready_percent = ready_percent;
  end

endmodule
