// Clock gate on the kit's latch-based gate, opened by scan enable and by reset.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open while reset is asserted, so that every register
  // behind it sees clock edges in reset and a simulation from a random
  // start leaves reset with the same state as the silicon.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (open_gate),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
