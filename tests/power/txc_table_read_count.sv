// ----------------------------------------------------------------------
// txc_table_read_count.sv: read edges of each segment table
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Every rising edge at a table's read clock is printed with its time, so
// that the edges inside the workload's sustained window can be counted
// against the window that the bench prints.
module txc_table_read_count (
  input logic read_clk
);

  always @(posedge read_clk) begin
    $display("TABLE_READ %m %0.3f", $realtime);
  end

endmodule

bind txc_top_table_port txc_table_read_count u_table_read_count (
  .read_clk (read_clk)
);
