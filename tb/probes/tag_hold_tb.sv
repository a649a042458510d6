`timescale 1ns/1ps

module tag_hold_tb;

  import bench_pkg::*;

  // the carry run, with its time tag preload
  probe_tb probe ();

  // The tag register of a dump sits behind the prediction gate, so a LOAD_PREDICTION in the cycle after
  // a Ka dump is the only tick between the dump and its record write. Each load is aimed at that cycle,
  // and the aim moves by a cycle either way because the lane FIFO jitters the dump spacing.
  localparam int ATTEMPTS = 10;
  localparam int OFFSETS [3] = '{0, -1, 1};

  int loads = 0;
  int hits = 0;

  initial begin
    string test;
    longint cycle;
    longint call_cycle;
    longint latency;
    longint last_dump;
    longint spacing;
    longint planned;
    longint last_call;
    int attempts;

    if ($value$plusargs("test=%s", test) && test == "carry") begin
      wait (probe.bench.dut.u_registers.time_tag[27] === 1'b1);
      cycle = 0;
      latency = -1;
      last_dump = -1;
      spacing = 0;
      planned = -1;
      attempts = 0;

      // first load: its latency from the call
      @(negedge probe.bench.core_clk);
      call_cycle = cycle;
      last_call = cycle;
      fork
        probe.bench.write(KA + COMMAND, LOAD_PREDICTION);
      join_none

      // the last load is watched to its pulse
      while (attempts < ATTEMPTS || planned >= 0 || cycle < last_call + 2 * latency) begin
        @(negedge probe.bench.core_clk);
        cycle++;
        if (probe.bench.dut.u_ka.load_command === 1'b1) begin
          loads++;
          if (latency < 0)
            latency = cycle - call_cycle;
          if (probe.bench.dut.u_ka.u_observables.dump_delay[1] === 1'b1) begin
            hits++;
            $display("%t load in the cycle after the Ka dump at time tag 0x%08x", $realtime,
                     probe.bench.dut.u_ka.u_observables.tag_at_dump);
          end
        end

        // the cycle after a Ka dump, and the aim at the one after the next dump
        if (probe.bench.dut.u_ka.u_observables.dump_delay[1] === 1'b1) begin
          if (last_dump >= 0)
            spacing = cycle - last_dump;
          last_dump = cycle;
          if (latency > 0 && spacing > latency && attempts < ATTEMPTS) begin
            planned = cycle + spacing + OFFSETS[attempts % 3] - latency;
            attempts++;
          end
        end

        if (cycle == planned) begin
          planned = -1;
          last_call = cycle;
          fork
            probe.bench.write(KA + COMMAND, LOAD_PREDICTION);
          join_none
        end
      end
    end
  end

  final
    $display("TAG HOLD loads %0d, in the cycle after a Ka dump %0d", loads, hits);

endmodule
