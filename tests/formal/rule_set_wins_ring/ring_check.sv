// RING_STATUS set against clear

module ring_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_alive,
    input  wire [15:0] ring_in_data,
    input  wire        ring_in_valid,
    input  wire        fifo_full,
    input  wire        fifo_pending,
    input  wire [27:0] snapshot_word,
    input  wire        snapshot_req
);

    hduc_ring_node u_node (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .core_alive     (core_alive),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (),
        .ring_out_valid (),
        .push           (),
        .push_data      (),
        .fifo_full      (fifo_full),
        .fifo_pending   (fifo_pending),
        .fifo_clear     (),
        .snapshot_word  (snapshot_word),
        .snapshot_req   (snapshot_req),
        .snapshot_ack   ()
    );

    // start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Refused is set by a refused core access, by writes lost in the FIFO at
    // a core reset and by a snapshot that reports them. Overflow is set by a
    // write that finds the FIFO full.
    wire [1:0] set_now = {
        u_node.write_full,
        u_node.write_refuse || u_node.read_refuse
            || (u_node.block && !u_node.block_seen && fifo_pending)
            || (u_node.capture && u_node.snapshot_lost)
    };
    wire [1:0] clear_now = u_node.write_local ? u_node.wdata[1:0] : 2'b00;
    wire [1:0] status    = {u_node.overflow, u_node.refused};

    // remember the cycle's requests
    reg        checking = 1'b0;
    reg  [1:0] set_seen;
    reg  [1:0] clear_seen;

    always @(posedge clk) begin
        checking   <= started && rst_n;
        set_seen   <= set_now;
        clear_seen <= clear_now;
    end

    // a set wins, a clear alone clears
    integer bit_index;

    always @(*) begin
        // keep image loads apart from image clears
        if (rst_n) begin
            assert (!(u_node.capture && (u_node.clear_sched || u_node.clear_part)));
        end

        if (checking && rst_n) begin
            for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin
                if (set_seen[bit_index]) begin
                    assert (status[bit_index]);
                end else if (clear_seen[bit_index]) begin
                    assert (!status[bit_index]);
                end
            end
        end
    end

endmodule
