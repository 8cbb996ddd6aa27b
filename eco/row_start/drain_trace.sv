// Prints the drain's state on each clock edge in a window, around the testbench.
module drain_trace;
    timeunit 1ns;
    timeprecision 1ps;

    glasseye_ldc_tb tb ();

    real from_ns;
    real to_ns;

    initial begin
        if (!$value$plusargs("trace_from_ns=%f", from_ns)) from_ns = -1.0;
        if (!$value$plusargs("trace_to_ns=%f", to_ns)) to_ns = -1.0;
    end

    always @(posedge tb.clk) begin
        if ($realtime >= from_ns && $realtime <= to_ns)
            $display("TRACE %10.1f ns  splat_read %b  issue %b  waiting %b  reading %b  ready %b  head %0d  current %b%b  load %b  take %b  alloc %b/%0d  row_take %b  emit %b  rect_valid %b  rect_ready %b",
                     $realtime,
                     tb.dut.u_window.u_drain.splat_read,
                     tb.dut.u_window.u_drain.issue,
                     tb.dut.u_window.u_drain.entry_waiting,
                     tb.dut.u_window.u_drain.entry_reading,
                     tb.dut.u_window.u_drain.entry_ready,
                     tb.dut.u_window.u_drain.head_bank,
                     tb.dut.u_window.u_drain.current_valid,
                     tb.dut.u_window.u_drain.current_half,
                     tb.dut.u_window.u_drain.load_current,
                     tb.dut.u_window.u_drain.entry_take,
                     tb.dut.u_window.u_drain.alloc_active,
                     tb.dut.u_window.u_drain.alloc_word,
                     tb.dut.u_window.u_drain.row_take,
                     tb.dut.u_window.u_fill.emit,
                     tb.rect_valid,
                     tb.rect_ready);
    end
endmodule
