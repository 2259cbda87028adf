// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [6:0]  status_flags;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        halo_w_in_valid = 1'b0;
  logic [63:0] halo_w_in_data = '0;
  logic        halo_w_out_valid;
  logic [63:0] halo_w_out_data;
  logic        slot_w_strobe = 1'b0;
  logic [1:0]  slot_w_pass = '0;
  logic [15:0] slot_w_row = '0;
  logic        halo_e_in_valid = 1'b0;
  logic [63:0] halo_e_in_data = '0;
  logic        halo_e_out_valid;
  logic [63:0] halo_e_out_data;
  logic        slot_e_strobe;
  logic [1:0]  slot_e_pass;
  logic [15:0] slot_e_row;
  logic        dose_valid;
  logic        dose_first;
  logic [63:0] dose_data;

  integer failures = 0;
  logic   gates_checked = 1'b0;
  integer cycle;

  jabugo_bmd dut (.*);

  always #0.4465 clk = ~clk;

  // GATED PORTS IN RESET
  // These are ANDed with the synchronizer output, so they must be 0 from the first edge.
  task automatic check_gated(input string when);
    if (s_axis_tready !== 1'b0 || halo_w_out_valid !== 1'b0 || halo_e_out_valid !== 1'b0 || dose_valid !== 1'b0) begin
      $display("XCHECK FAIL %s: tready=%b halo_w_out_valid=%b halo_e_out_valid=%b dose_valid=%b",
               when, s_axis_tready, halo_w_out_valid, halo_e_out_valid, dose_valid);
      failures = failures + 1;
    end
  endtask

  // CONTROL OUTPUTS AFTER RESET
  task automatic check_known(input string when);
    // Icarus gives a wrong $isunknown on a concatenation, so the reduction XOR stands in.
    if ((^{s_axis_tready, status_flags, halo_w_out_valid, halo_e_out_valid, dose_valid, dose_first,
           slot_e_strobe, slot_e_pass, slot_e_row}) === 1'bx) begin
      $display("XCHECK FAIL %s: control output unknown: tready=%b status=%b halo_w_out_valid=%b halo_e_out_valid=%b dose_valid=%b dose_first=%b slot_e=%b/%b/%b",
               when, s_axis_tready, status_flags, halo_w_out_valid, halo_e_out_valid, dose_valid, dose_first,
               slot_e_strobe, slot_e_pass, slot_e_row);
      failures = failures + 1;
    end
    if ((^{dose_data, halo_w_out_data, halo_e_out_data}) === 1'bx) begin
      $display("XCHECK FAIL %s: output data unknown while its valid is 0", when);
      failures = failures + 1;
    end
  endtask

  initial begin
    #0.05;
    rst_n = 1'b0;
    #0.05;
    check_gated("as rst_n falls, before the first edge");
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      @(negedge clk);
      check_gated("in reset");
      if (cycle == 3)
        gates_checked = 1'b1;
    end
    rst_n = 1'b1;
    for (cycle = 0; cycle < 32; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 4)
        check_known($sformatf("cycle %0d after release", cycle));
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
