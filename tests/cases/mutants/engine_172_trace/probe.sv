// Chain 2 reads and output pairs of every engine

// Compiled beside the bench, never into it: bind places one probe in every
// hduc_engine instance, and the lines it prints can be compared between the
// original and the mutant RTL.
module engine_probe (
    input wire        clk,
    input wire [1:0]  decode_chain,
    input wire        do_mac,
    input wire        do_write,
    input wire [1:0]  entry_stage,
    input wire [3:0]  entry_new_back,
    input wire [3:0]  entry_old_back,
    input wire [3:0]  stage_count,
    input wire        new_masked,
    input wire        old_masked,
    input wire [3:0]  result_push,
    input wire [63:0] result_word,
    input wire [3:0]  chain_start
);

    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (chain_start[2]) begin
            $display("PROBE %m %0d start2", cycle);
        end
        if (decode_chain == 2 && entry_stage == 0 && (do_mac || do_write)) begin
            $display("PROBE %m %0d s0 mac=%0d wr=%0d count=%0d nb=%0d ob=%0d nm=%0d om=%0d", cycle, do_mac, do_write,
                     stage_count, entry_new_back, entry_old_back, new_masked, old_masked);
        end
        if (result_push[2]) begin
            $display("PROBE %m %0d push2 %h", cycle, result_word);
        end
    end

endmodule

bind hduc_engine engine_probe u_probe (
    .clk            (clk),
    .decode_chain   (decode_chain),
    .do_mac         (do_mac),
    .do_write       (do_write),
    .entry_stage    (entry_stage),
    .entry_new_back (entry_new_back),
    .entry_old_back (entry_old_back),
    .stage_count    (stage_count),
    .new_masked     (new_masked),
    .old_masked     (old_masked),
    .result_push    (result_push),
    .result_word    (result_word),
    .chain_start    (chain_start)
);
