// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

    // Chains, their ends and lengths, and the inversion up to each flop, from the chain description
    `include "scan_shift_chains.svh"

    localparam real HALF_PERIOD = 20.0;
    localparam int EXTRA_BITS = 256;

    logic         clock = 1'b0;
    logic [8:0]   scan_in = '0;
    wire  [8:0]   scan_out;

    wire          track_ready;
    wire          result_valid;
    wire [63:0]   result_data;
    wire          hit_ready;
    wire [143:0]  pass_out;
    wire          ahb_hreadyout;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hresp;

    cherenkov_engine dut (
        .core_clk      (clock),
        .core_rst_n    (1'b1),
        .track_valid   (1'b0),
        .track_ready   (track_ready),
        .track_data    (128'd0),
        .pass_in       (144'd0),
        .pass_out      (pass_out),
        .result_valid  (result_valid),
        .result_ready  (1'b0),
        .result_data   (result_data),
        .hit_valid     (1'b0),
        .hit_ready     (hit_ready),
        .hit_data      (64'd0),
        .hit_keep      (4'd0),
        .hit_first     (1'b0),
        .hit_last      (1'b0),
        .hit_event     (8'd0),
        .ahb_hclk      (clock),
        .ahb_hresetn   (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(HALF_PERIOD) clock = ~clock;

    // Each listed flop's scan output, in the order of the description
    wire [FLOPS-1:0] probes;
    `include "scan_shift_probes.svh"

    // Size the patterns for the longest chain
    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
        end
        return longest;
    endfunction

    localparam int CYCLES = longest_chain() + EXTRA_BITS;

    int cycles;
    bit pattern [CHAINS][CYCLES + 1];
    bit observed [CHAINS][CYCLES + 1];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int followed [CHAINS];
    bit wrong_flop [FLOPS];
    logic [31:0] state;

    // Fill each chain's pattern from its own xorshift sequence
    initial begin
        cycles = CYCLES;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
            for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][bit_index] = state[0];
            end
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            followed[chain] = 0;
        end
        for (int flop = 0; flop < FLOPS; flop++) begin
            wrong_flop[flop] = 0;
        end
        $display("scan_shift: shifting %0d cycles at %0.1f MHz, scan_en and test_mode high", cycles,
                 1000.0 / (2.0 * HALF_PERIOD));

        // Apply bit 0 ahead of the first edge, then one bit after each edge
        // After edge n the flop at place p holds bit n - 1 - p, and scan_out gives bit n - length.
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[IN_PORT[chain]] = pattern[chain][0];
        end
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[OUT_PORT[chain]];
                if (cycle >= LENGTHS[chain]) begin
                    compared[chain]++;
                    if (scan_out[OUT_PORT[chain]] !== (pattern[chain][cycle - LENGTHS[chain]] ^ INVERTED[chain])) begin
                        mismatches[chain]++;
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = cycle;
                        end
                    end
                end
                for (int place = 0; place < LENGTHS[chain] && place < cycle; place++) begin
                    int flop;
                    flop = OFFSETS[chain] + place;
                    followed[chain]++;
                    if (probes[flop] !== (pattern[chain][cycle - 1 - place] ^ PARITY[flop])) begin
                        wrong_flop[flop] = 1;
                    end
                end
                scan_in[IN_PORT[chain]] = pattern[chain][cycle];
            end
        end

        // Report the delay at which each chain's output matches its input best, and the flops off their place
        for (int chain = 0; chain < CHAINS; chain++) begin
            int best_delay;
            int best_wrong;
            int wrong_flops;
            int first_flop;
            best_delay = -1;
            best_wrong = cycles + 1;
            for (int delay = 1; delay <= cycles - EXTRA_BITS / 2; delay++) begin
                int wrong;
                wrong = 0;
                for (int cycle = cycles - EXTRA_BITS / 2; cycle <= cycles; cycle++) begin
                    wrong += int'(observed[chain][cycle] != (pattern[chain][cycle - delay] ^ INVERTED[chain]));
                end
                if (wrong < best_wrong) begin
                    best_wrong = wrong;
                    best_delay = delay;
                end
            end
            wrong_flops = 0;
            first_flop = -1;
            for (int place = 0; place < LENGTHS[chain]; place++) begin
                if (wrong_flop[OFFSETS[chain] + place]) begin
                    wrong_flops++;
                    if (first_flop < 0) begin
                        first_flop = place;
                    end
                end
            end
            $display("scan_shift: chain %0d length %0d compared %0d mismatches %0d first %0d best %0d followed %0d wrong_flops %0d first_flop %0d",
                     chain, LENGTHS[chain], compared[chain], mismatches[chain], first_mismatch[chain], best_delay,
                     followed[chain], wrong_flops, first_flop);
        end
        $display("scan_shift: done");
        $finish;
    end

endmodule
