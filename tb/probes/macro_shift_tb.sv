`timescale 1ns/1ps

module macro_shift_tb;

  localparam int CHAINS = 10;
  localparam int MACROS = 8;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  cittern_nav dut (
    .core_clk            (1'b0),
    .core_rst_n          (1'b0),
    .ka_lane_clk         (1'b0),
    .ka_lane_data        (6'd0),
    .ka_lane_rst_n       (1'b0),
    .x_lane_clk          (1'b0),
    .x_lane_data         (6'd0),
    .x_lane_rst_n        (1'b0),
    .rec_valid           (),
    .rec_last            (),
    .rec_data            (),
    .rec_ready           (1'b0),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (8'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (),
    .reg_rdata           (),
    .exc_ka_chip         (),
    .exc_ka_carrier_lock (),
    .exc_ka_range_lock   (),
    .exc_x_chip          (),
    .exc_x_carrier_lock  (),
    .exc_x_range_lock    (),
    .scan_clk            (scan_clk),
    .scan_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  string names [MACROS];
  int    depths [MACROS];
  int    clock_edges [MACROS];
  int    selects [MACROS];
  int    write_selects [MACROS];
  int    unknown_selects [MACROS];
  int    write_enables [MACROS];
  int    changed [MACROS];
  bit    shifting = 1'b0;
  event  read_back;

  function automatic logic [31:0] preset(int macro, int address);
    return (32'(address + 1) * 32'h9E3779B1) ^ (32'(macro + 1) * 32'h85EBCA6B);
  endfunction

  // sample the pins in the step before each macro clock edge, since the zero-delay flops that drive
  // csb0 and web0 change in the same step as the edge and would race a sample taken at the edge
`define MACRO_WATCH(index, name, instance, words) \
  initial begin \
    names[index] = name; \
    depths[index] = words; \
    for (int address = 0; address < words; address++) \
      dut.instance .mem[address] = preset(index, address); \
  end \
  clocking pins_``index @(posedge dut.instance .clk0); \
    input #1step csb0 = dut.instance .csb0, web0 = dut.instance .web0; \
  endclocking \
  always @(pins_``index) begin \
    if (shifting) begin \
      clock_edges[index]++; \
      if (pins_``index.csb0 === 1'b0) selects[index]++; \
      if (pins_``index.csb0 === 1'b0 && pins_``index.web0 !== 1'b1) write_selects[index]++; \
      if (pins_``index.csb0 !== 1'b0 && pins_``index.csb0 !== 1'b1) unknown_selects[index]++; \
      if (pins_``index.web0 === 1'b0) write_enables[index]++; \
    end \
  end \
  always @(read_back) begin \
    for (int address = 0; address < words; address++) \
      if (dut.instance .mem[address] !== preset(index, address)) changed[index]++; \
  end

  `MACRO_WATCH(0, "u_ka_records.u_word0", \u_ka_records.u_word0.macro , 512)
  `MACRO_WATCH(1, "u_ka_records.u_word1", \u_ka_records.u_word1.macro , 512)
  `MACRO_WATCH(2, "u_ka_records.u_word2", \u_ka_records.u_word2.macro , 512)
  `MACRO_WATCH(3, "u_x_records.u_word0", \u_x_records.u_word0.macro , 512)
  `MACRO_WATCH(4, "u_x_records.u_word1", \u_x_records.u_word1.macro , 512)
  `MACRO_WATCH(5, "u_x_records.u_word2", \u_x_records.u_word2.macro , 512)
  `MACRO_WATCH(6, "u_filter.history_memory", \u_filter.history_memory.macro , 512)
  `MACRO_WATCH(7, "u_filter.state_memory", \u_filter.state_memory.macro , 256)

  initial begin
    int cycles;
    int least_write_enables;
    int shifted;
    int failures;
    int total_words;
    int total_changed;
    int total_selects;
    int total_write_selects;
    logic [31:0] lfsr;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    if (!$value$plusargs("least_write_enables=%d", least_write_enables))
      least_write_enables = 100;

    // shift with scan_en held high, new data a quarter period after each falling edge
    #10;
    shifting = 1'b1;
    shifted = 0;
    lfsr = 32'hACE1_5EED;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[CHAINS-1:0] ^ lfsr[31:22];
      #10 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      #10;
      shifted++;
    end
    shifting = 1'b0;

    // read back after the last falling edge, when every macro access has ended
    #40;
    -> read_back;
    #1;

    failures = 0;
    total_words = 0;
    total_changed = 0;
    total_selects = 0;
    total_write_selects = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro %s: %0d clock edges, csb0 low at %0d (web0 low or unknown at %0d of them), csb0 unknown at %0d, web0 low at %0d, %0d of %0d words changed",
               names[macro], clock_edges[macro], selects[macro], write_selects[macro], unknown_selects[macro],
               write_enables[macro], changed[macro], depths[macro]);
      total_words += depths[macro];
      total_changed += changed[macro];
      total_selects += selects[macro] + unknown_selects[macro];
      total_write_selects += write_selects[macro];
      if (clock_edges[macro] == 0) begin
        $display("macro %s saw no clock edge in shift, so the run shows nothing for it", names[macro]);
        failures++;
      end
      if (write_enables[macro] < least_write_enables) begin
        $display("macro %s had web0 low at %0d edges, fewer than %0d, so the shift data did not exercise its write control",
                 names[macro], write_enables[macro], least_write_enables);
        failures++;
      end
    end

    if (shifted == 0) begin
      $display("no shift cycle was run");
      failures++;
    end
    if (total_selects != 0) begin
      $display("csb0 was low or unknown at %0d macro clock edges in shift, %0d of them with web0 low or unknown", total_selects,
               total_write_selects);
      failures++;
    end
    if (total_changed != 0) begin
      $display("%0d of %0d macro words changed in shift", total_changed, total_words);
      failures++;
    end

    if (failures == 0) begin
      $display("MACRO SHIFT PASS: %0d shift cycles, no macro selected, all %0d words of the %0d macros unchanged", shifted,
               total_words, MACROS);
    end else begin
      $display("MACRO SHIFT FAIL: %0d shift cycles, %0d of %0d words changed, %0d selecting edges, %0d of them with web0 low or unknown", shifted,
               total_changed, total_words, total_selects, total_write_selects);
      $error("the macros were not left alone in shift");
    end
    $finish;
  end

endmodule
