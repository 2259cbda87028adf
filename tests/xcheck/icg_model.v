// Latch-based model of the kit clock gate for four-state simulation.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  // An unknown enable passes no edge. Icarus would take the rise to X as one and clock the gated
  // flops, which hides a gate that stays shut in reset.
  assign GCLK = CLK & (enable_latched === 1'b1);

  // ENABLE KNOWN AT EACH EDGE
  always @(posedge CLK)
    if (reset_xcheck_tb.gates_checked && enable_latched !== 1'b0 && enable_latched !== 1'b1) begin
      $display("XCHECK FAIL clock gate %m: enable %b at a clock edge", enable_latched);
      reset_xcheck_tb.failures = reset_xcheck_tb.failures + 1;
    end
endmodule
