module macro_gate_proof #(
  parameter int WORDS = 512
) (
  input logic        global_clock,
  input logic        scan_en,
  input logic        enable,
  input logic        write,
  input logic [8:0]  address,
  input logic [31:0] write_data
);

  // The proof's clock is an input, so that every register of the check takes the same edges. The
  // core clock turns over on each of them, and the wrapper's inputs are free in every step.
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  logic csb0;
  logic clk0;

  if (WORDS == 512) begin : wrapper
    sram_512x32 memory (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  ()
    );

    assign csb0 = memory.macro.csb0;
    assign clk0 = memory.macro.clk0;
  end else begin : wrapper
    sram_256x32 memory (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address[7:0]),
      .write_data (write_data),
      .read_data  ()
    );

    assign csb0 = memory.macro.csb0;
    assign clk0 = memory.macro.clk0;
  end

  // clk, csb0 and clk0 in the step before the last edge of the proof's clock
  logic started = 1'b0;
  logic clk_before;
  logic csb0_before;
  logic clk0_before;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    csb0_before <= csb0;
    clk0_before <= clk0;
  end

  // The macro takes csb0 as it stands just before the rising edge of clk, so that is the value that
  // the check reads. The gated clock must be low before that edge and high until clk falls.
  always_comb
    if (started && !clk_before && clk && !csb0_before)
      assert (!clk0_before && clk0);

endmodule
