// Copy of another domain's reset, asserted and released through two flops.
module reset_copy (
    input  logic clk,
    input  logic rst_n,
    input  logic source_rst_n,
    input  logic scan_mode,
    output logic copy_rst_n
);

    logic synced_rst_n;

    // The copy starts released after this domain's own reset and follows the other reset
    // two edges later. Starting asserted would hold back the first packet after a ring reset.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (source_rst_n),
        .q     (synced_rst_n)
    );

    // Scan takes the raw reset, as the reset synchronizers do
    assign copy_rst_n = scan_mode ? source_rst_n : synced_rst_n;

endmodule
