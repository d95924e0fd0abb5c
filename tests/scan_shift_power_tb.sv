`timescale 1ns/1ps

module scan_shift_power_tb;
  `include "power_vcd.svh"

  scan_shift_tb bench ();

  // The chains start unknown and hold known bits only once the longest one has been filled,
  // so the dump of the top nets and cell pins starts there and covers the rest of both root orders.
  initial begin
    realtime dump_from;

    dump_from = (bench.LONGEST_CHAIN + 1) * bench.SCAN_PERIOD;
    $dumpfile(`POWER_VCD_FILE);
    $display("scan power: scan_clk period %.1f ns, dump from %.1f ns to the end of %0d cycles",
             bench.SCAN_PERIOD, dump_from, 2 * bench.CYCLES);
    #(dump_from) $dumpvars(2, bench.dut);
  end
endmodule
