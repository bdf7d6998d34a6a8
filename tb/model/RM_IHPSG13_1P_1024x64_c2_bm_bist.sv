`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  import vce_sram_read_pkg::*;

  // no initial contents, like the array of the macro
  logic [63:0] memory [0:1023];
  logic [63:0] a_out;
  logic [63:0] a_word;
  int instance_number;

  initial
    instance_number = attach($sformatf("%m"));

  // bist enable selects every access input, clock included
  wire a_bist = (A_BIST_EN == 1'b1);
  wire a_clock = a_bist ? A_BIST_CLK : A_CLK;
  wire a_enable = a_bist ? A_BIST_MEN : A_MEN;
  wire a_write = a_bist ? A_BIST_WEN : A_WEN;
  wire a_read = a_bist ? A_BIST_REN : A_REN;
  wire [9:0] a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0] a_data = a_bist ? A_BIST_DIN : A_DIN;
  wire [63:0] a_mask = a_bist ? A_BIST_BM : A_BM;

  // one access an edge; a read with a write returns the entry as written
  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      a_word = (memory[a_address] & ~a_mask) | (a_data & a_mask);
      memory[a_address] <= a_word;
      note_write($realtime, instance_number, a_address);
      if (a_read == 1'b1) begin
        a_out <= a_word;
        note_read($realtime, instance_number, 0, a_address);
      end
    end
    else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_out <= memory[a_address];
      note_read($realtime, instance_number, 0, a_address);
    end
  end

  // DLY is tied to 1 and has no function in simulation
  assign A_DOUT = a_out;

endmodule
