module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule
module fakeram7_64x256 (input logic clk, input logic ce_in, input logic we_in, input logic [5:0] addr_in, input logic [255:0] wd_in, output logic [255:0] rd_out);
endmodule
module fakeram7_128x64 (input logic clk, input logic ce_in, input logic we_in, input logic [6:0] addr_in, input logic [63:0] wd_in, output logic [63:0] rd_out);
endmodule
