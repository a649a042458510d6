// Macros with their pins visible to the proof and free read data. These are not black boxes, since
// the proof reads the pins through hierarchical names, so the file is never read beside
// formal_models.sv, which declares the same modules as black boxes.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  (* anyseq *) logic [31:0] free_data;

  assign dout0 = free_data;
  assign dout1 = free_data;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  (* anyseq *) logic [31:0] free_data;

  assign dout0 = free_data;
  assign dout1 = free_data;

endmodule
