module helena_vce
  import vce_pkg::*;
#(
  parameter int SD_ENTRIES = 24,
  parameter bit BUFFER_SINGLE_PORT = 1'b0,
  parameter logic [31:0] BLOCK_ID = 32'h56434531,
  parameter logic [7:0] BASE_REVISION = 8'h17,
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
`include "vce_top.svh"
endmodule
