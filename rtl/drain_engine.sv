// Drain reader that takes released rows word by word through a four-word lookahead.
module drain_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             halt,

    // RELEASED ROWS
    input  logic             row_valid,
    input  logic [3:0]       row_slot,
    input  logic             row_first,
    output logic             row_take,
    output logic             row_tag,

    // PORT A
    input  logic [3:0]       splat_read,
    input  logic [3:0]       clear_room,
    output logic [3:0]       read_request,
    output logic [3:0][8:0]  read_address,
    input  logic [3:0][31:0] read_word,

    // CLEARS, ONE QUEUE A BANK
    output logic [3:0]       clear_tag,
    output logic [3:0]       clear_last,            // last word of its row in this bank

    // ENTRIES IN COLUMN ORDER
    output logic             entry_valid,
    output logic [15:0]      entry_value,
    output logic             entry_first_column,
    output logic             entry_last_column,
    output logic             entry_first_row,
    input  logic             entry_take
);

    // Buffer entry b always holds a word of bank b, because the words of a row cycle through the banks,
    // so each bank reads its own words in order and needs nothing from the others.

    // BUFFER STATE
    logic [3:0]      entry_waiting;          // address known, not read yet
    logic [3:0]      entry_reading;
    logic [3:0]      entry_ready;
    logic [3:0][8:0] entry_address;
    logic [3:0]      entry_tag;
    logic [3:0]      entry_first_row_flag;
    logic [3:0]      entry_row_start;
    logic [3:0]      entry_row_end;
    logic [3:0]      entry_bank_last;
    logic [3:0]      entry_empty;

    assign entry_empty = ~(entry_waiting | entry_reading | entry_ready);

    // HEAD OF THE BUFFER
    // The head word moves into its own register when the word before it is finished. That frees its
    // buffer entry two cycles early and gives the lookahead three cycles of slack on a blocked bank.
    logic [1:0] head_bank;
    logic       current_valid;
    logic       current_half;
    logic       load_current;
    logic [3:0] freeing;

    assign load_current = entry_ready[head_bank] && (!current_valid || (entry_take && current_half)) && !halt;
    assign freeing      = load_current ? 4'(1 << head_bank) : 4'b0000;

    // ROW WORDS IN ORDER
    logic       alloc_active;
    logic [7:0] alloc_word;
    logic [8:0] alloc_address;
    logic       alloc_first_row;
    logic       alloc_tag;
    logic [1:0] alloc_bank;
    logic       allocate;

    assign alloc_bank = alloc_word[1:0];
    assign allocate   = alloc_active && (entry_empty[alloc_bank] || freeing[alloc_bank]);
    assign row_take   = !alloc_active && row_valid && !halt;
    assign row_tag    = !alloc_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_active    <= 1'b0;
            alloc_word      <= '0;
            alloc_address   <= '0;
            alloc_first_row <= 1'b0;
            alloc_tag       <= 1'b0;
        end else if (row_take) begin
            alloc_active    <= 1'b1;
            alloc_word      <= '0;
            alloc_address   <= 9'(row_slot) * 9'd40;
            alloc_first_row <= row_first;
            alloc_tag       <= !alloc_tag;
        end else if (allocate) begin
            alloc_word <= alloc_word + 8'd1;
            if (alloc_bank == 2'd3) begin
                alloc_address <= alloc_address + 9'd1;
            end
            if (alloc_word == 8'd159) begin
                alloc_active <= 1'b0;
            end
        end
    end

    // READ ISSUE
    // Every waiting word whose bank the splat engine leaves free is read, up to one a bank.
    logic [3:0] issue;

    assign issue        = entry_waiting & ~splat_read & clear_room & {4{!halt}};
    assign read_request = issue;
    assign read_address = entry_address;

    // Port A reads at the end of S1, the read register loads at the end of S2
    logic [3:0] read_stage1;
    logic [3:0] read_stage2;
    logic [3:0] read_stage3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= '0;
            read_stage2 <= '0;
            read_stage3 <= '0;
        end else begin
            read_stage1 <= issue;
            read_stage2 <= read_stage1;
            read_stage3 <= read_stage2;
        end
    end

    // ENTRY STATES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_waiting        <= '0;
            entry_reading        <= '0;
            entry_ready          <= '0;
            entry_address        <= '0;
            entry_tag            <= '0;
            entry_first_row_flag <= '0;
            entry_row_start      <= '0;
            entry_row_end        <= '0;
            entry_bank_last      <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (allocate && alloc_bank == 2'(bank)) begin
                    entry_waiting[bank]        <= 1'b1;
                    entry_reading[bank]        <= 1'b0;
                    entry_ready[bank]          <= 1'b0;
                    entry_address[bank]        <= alloc_address;
                    entry_tag[bank]            <= alloc_tag;
                    entry_first_row_flag[bank] <= alloc_first_row;
                    entry_row_start[bank]      <= alloc_word == 8'd0;
                    entry_row_end[bank]        <= alloc_word == 8'd159;
                    entry_bank_last[bank]      <= alloc_word >= 8'd156;
                end else if (issue[bank]) begin
                    entry_waiting[bank] <= 1'b0;
                    entry_reading[bank] <= 1'b1;
                end else if (read_stage3[bank]) begin
                    entry_reading[bank] <= 1'b0;
                    entry_ready[bank]   <= 1'b1;
                end else if (freeing[bank]) begin
                    entry_ready[bank] <= 1'b0;
                end
            end
        end
    end

    // ENTRY WORDS
    logic [3:0][31:0] entry_word;

    for (genvar bank = 0; bank < 4; bank++) begin : g_entry
        logic        gated_clk;
        logic [31:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (read_stage3[bank]),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= read_word[bank];
            end
        end

        assign entry_word[bank] = word;
    end

    // CLEARS
    // A word is queued for its clear as its read issues, so the clear lands at least one edge later.
    assign clear_tag  = entry_tag;
    assign clear_last = entry_bank_last;

    // CURRENT WORD, ONE HALF A CYCLE
    logic        current_first_row;
    logic        current_row_start;
    logic        current_row_end;
    logic [31:0] current_word;
    logic        current_gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_bank         <= '0;
            current_valid     <= 1'b0;
            current_half      <= 1'b0;
            current_first_row <= 1'b0;
            current_row_start <= 1'b0;
            current_row_end   <= 1'b0;
        end else if (load_current) begin
            head_bank         <= head_bank + 2'd1;
            current_valid     <= 1'b1;
            current_half      <= 1'b0;
            current_first_row <= entry_first_row_flag[head_bank];
            current_row_start <= entry_row_start[head_bank];
            current_row_end   <= entry_row_end[head_bank];
        end else if (entry_take) begin
            current_half <= !current_half;
            if (current_half) begin
                current_valid <= 1'b0;
            end
        end
    end

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (load_current),
        .test_enable (test_enable),
        .gated_clk   (current_gated_clk)
    );

    always_ff @(posedge current_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_word <= '0;
        end else begin
            current_word <= entry_word[head_bank];
        end
    end

    assign entry_valid        = current_valid;
    assign entry_value        = current_half ? current_word[31:16] : current_word[15:0];
    assign entry_first_column = current_row_start && !current_half;
    assign entry_last_column  = current_row_end && current_half;
    assign entry_first_row    = current_first_row;

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(entry_take && !entry_valid))
        else $error("entry taken before its word arrived");
    assert property (@(posedge clk) disable iff (!rst_n) (issue & splat_read) == 4'b0000)
        else $error("drain read on the splat engine's bank");
    assert property (@(posedge clk) disable iff (!rst_n) (read_stage3 & ~entry_reading) == 4'b0000)
        else $error("read data for an entry that is not reading");

endmodule
