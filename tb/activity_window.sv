// Window of a bench run whose net activity is recorded for the IR check.
`timescale 1ns/1ps

module activity_window;

  import "DPI-C" function void activity_dump(input int recording);

  localparam int SYMBOL_CYCLES = 13440;  // 1K symbol at the minimum spacing
  localparam int LAST_SYMBOL = 7;        // workload symbols per channel
  localparam int MBIST_END_EDGE = 20496; // done edge after the start, as the interface counts it

  string   test_name;
  longint  open_cycle;
  realtime open_time;

  function automatic int words_outstanding();
    int count;
    count = 0;
    for (int list = 0; list < 12; list++) begin
      count += pma_chip_tb.expected_tail[list] - pma_chip_tb.expected_head[list];
    end
    return count;
  endfunction

  function automatic bit symbol_started(input int symbol);
    for (int channel = 0; channel < 4; channel++) begin
      if (pma_chip_tb.symbol_count[channel] < symbol) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic open_window();
    open_cycle = pma_chip_tb.core_cycle;
    open_time = $realtime;
    activity_dump(1);
  endtask

  task automatic close_window();
    activity_dump(0);
    $display("ACTIVITY window %s from core cycle %0d (%0.1f ns) to %0d (%0.1f ns), %0d cycles", test_name,
             open_cycle, open_time, pma_chip_tb.core_cycle, $realtime, pma_chip_tb.core_cycle - open_cycle);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // WORKLOAD
    // The four channels start their last symbol within a few car_clk cycles of each other, and that
    // symbol gives every channel's profile. The window takes its carriers and the four profiles made
    // from it, so it runs until the last expected word has left, and never less than a symbol.
    if (test_name == "workload") begin
      do @(posedge pma_chip_tb.core_clk); while (!symbol_started(LAST_SYMBOL));
      open_window();
      do @(posedge pma_chip_tb.core_clk);
      while (pma_chip_tb.core_cycle < open_cycle + SYMBOL_CYCLES || words_outstanding() > 0);
      close_window();

    // MBIST
    // The bench notes the start half a tck period after the falling tck edge in Update-DR, two or
    // three core edges in, so the window opens ahead of edge 4, where the run takes over the units.
    // It closes on the edge at which done rises, as the bench's own release of the stream does.
    end else if (test_name == "mbist") begin
      do @(posedge pma_chip_tb.core_clk); while (pma_chip_tb.mbist_start_time == 0.0);
      open_window();
      $display("ACTIVITY mbist start at core cycle %0d", pma_chip_tb.mbist_start_cycle);
      do @(posedge pma_chip_tb.core_clk);
      while (pma_chip_tb.core_cycle < pma_chip_tb.mbist_start_cycle + MBIST_END_EDGE);
      close_window();
    end else begin
      $display("ACTIVITY no window for run %s", test_name);
    end
  end

endmodule

bind pma_chip_tb activity_window window ();
