// Two abutted instances, west and east, joined across the 10 um channel.
module jabugo_pair (clk_west, clk_east, scan_en);
  input clk_west;
  input clk_east;
  input scan_en;

  // CHANNEL
  wire        halo_we_valid;   // west to east
  wire [63:0] halo_we_data;
  wire        halo_ew_valid;   // east to west
  wire [63:0] halo_ew_data;
  wire        slot_we_strobe;
  wire [1:0]  slot_we_pass;
  wire [15:0] slot_we_row;

  jabugo_bmd west (
    .clk(clk_west),
    .scan_en(scan_en),
    .halo_e_out_valid(halo_we_valid),
    .halo_e_out_data(halo_we_data),
    .halo_e_in_valid(halo_ew_valid),
    .halo_e_in_data(halo_ew_data),
    .slot_e_strobe(slot_we_strobe),
    .slot_e_pass(slot_we_pass),
    .slot_e_row(slot_we_row)
  );

  jabugo_bmd east (
    .clk(clk_east),
    .scan_en(scan_en),
    .halo_w_in_valid(halo_we_valid),
    .halo_w_in_data(halo_we_data),
    .halo_w_out_valid(halo_ew_valid),
    .halo_w_out_data(halo_ew_data),
    .slot_w_strobe(slot_we_strobe),
    .slot_w_pass(slot_we_pass),
    .slot_w_row(slot_we_row)
  );
endmodule
