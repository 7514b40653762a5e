// Write FIFO from the ring clock to the core clock

module hduc_async_fifo (
    input  wire        scan_en,

    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_clear,
    input  wire        push,
    input  wire [31:0] push_data,
    output wire        full,
    output wire        wr_pending,

    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_clear,
    input  wire        pop,
    input  wire        held,
    input  wire        busy,
    output wire        empty,
    output wire [31:0] rd_data
);

    reg  [31:0] entry [0:7];
    wire        entry_clk;

    reg  [3:0]  write_binary;
    reg  [3:0]  write_gray;
    wire [3:0]  read_gray_synced;
    reg  [3:0]  read_gray_delay;
    reg  [3:0]  read_gray_seen;
    wire [3:0]  done_gray_synced;
    reg  [3:0]  done_gray_delay;
    reg  [3:0]  done_gray_seen;

    reg  [3:0]  read_binary;
    reg  [3:0]  read_gray;
    reg  [3:0]  done_binary;
    reg  [3:0]  done_gray;
    wire [3:0]  write_gray_synced;
    reg  [3:0]  write_gray_delay;
    reg  [3:0]  write_gray_seen;

    wire [3:0]  write_binary_next = write_binary + 4'd1;
    wire [3:0]  read_binary_next  = read_binary + 4'd1;
    wire [3:0]  done_binary_next  = done_binary + 4'd1;
    wire        under_way         = held || busy;
    wire [3:0]  done_limit        = read_binary - {3'd0, under_way};
    wire        done              = done_binary != done_limit;

    // store an entry on a push
    hduc_clock_gate u_entry_gate (
        .clk       (wr_clk),
        .enable    (push),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry[write_binary[2:0]] <= push_data;
    end

    // advance the write pointer
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (wr_clear) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    // synchronize the read pointer
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_read_sync
            hduc_sync_bit u_sync (
                .clk      (wr_clk),
                .rst_n    (wr_rst_n),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_synced[bit_index])
            );
        end
    endgenerate

    // Hold the pointer two cycles behind the reset synchronizer, so a reset of
    // the core side blocks this side before the cleared pointer arrives.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            read_gray_delay <= 4'd0;
            read_gray_seen  <= 4'd0;
        end else if (wr_clear) begin
            read_gray_delay <= 4'd0;
            read_gray_seen  <= 4'd0;
        end else begin
            read_gray_delay <= read_gray_synced;
            read_gray_seen  <= read_gray_delay;
        end
    end

    // synchronize the done pointer like the read pointer
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_done_sync
            hduc_sync_bit u_sync (
                .clk      (wr_clk),
                .rst_n    (wr_rst_n),
                .data_in  (done_gray[bit_index]),
                .data_out (done_gray_synced[bit_index])
            );
        end
    endgenerate

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            done_gray_delay <= 4'd0;
            done_gray_seen  <= 4'd0;
        end else if (wr_clear) begin
            done_gray_delay <= 4'd0;
            done_gray_seen  <= 4'd0;
        end else begin
            done_gray_delay <= done_gray_synced;
            done_gray_seen  <= done_gray_delay;
        end
    end

    // A pushed entry stays pending until the reader has popped it and reports no write under way.
    assign full       = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
    assign wr_pending = write_gray != done_gray_seen;

    // advance the read pointer
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (rd_clear) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // The done pointer follows the read pointer, one entry a cycle, and stays one entry behind it while the reader
    // holds a popped write or reports a write still under way. The limit never falls and rises by at most one
    // entry a cycle, so the pointer is at most one entry behind it and changes one Gray bit at a time. The write
    // side then sees the two pointers equal only once every pushed write is done, and the write pointer is never
    // more than 10 entries ahead of the done pointer, so the 4-bit pointers cannot wrap onto each other however
    // long the reader stays busy. A clear sets the pointer one entry behind the cleared read pointer while a write
    // taken before it is still under way, so that the write is pending until it is done.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            done_binary <= 4'd0;
            done_gray   <= 4'd0;
        end else if (rd_clear) begin
            done_binary <= {4{under_way}};
            done_gray   <= {under_way, 3'd0};
        end else if (done) begin
            done_binary <= done_binary_next;
            done_gray   <= done_binary_next ^ {1'b0, done_binary_next[3:1]};
        end
    end

    // synchronize the write pointer
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
            hduc_sync_bit u_sync (
                .clk      (rd_clk),
                .rst_n    (rd_rst_n),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_synced[bit_index])
            );
        end
    endgenerate

    // delay it by two more cycles
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            write_gray_delay <= 4'd0;
            write_gray_seen  <= 4'd0;
        end else if (rd_clear) begin
            write_gray_delay <= 4'd0;
            write_gray_seen  <= 4'd0;
        end else begin
            write_gray_delay <= write_gray_synced;
            write_gray_seen  <= write_gray_delay;
        end
    end

    assign empty      = read_gray == write_gray_seen;
    assign rd_data    = entry[read_binary[2:0]];

endmodule
