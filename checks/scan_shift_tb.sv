// Scan shift and capture bench

`timescale 1ns / 1ps

module scan_shift_tb;

    // Chains, their ends and lengths, the inversion up to each flop, the protocol's clocks for shift and for each
    // capture, and the flops that the captures follow, from the chain description and the test protocol
    `include "scan_shift_chains.svh"

    localparam int EXTRA_BITS = 256;

    // Every input port is driven from a register that changes only at the protocol's force time
    logic         core_clk = 1'b0;
    logic         ahb_hclk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         ahb_hresetn = 1'b1;
    logic         scan_en = 1'b1;
    logic [8:0]   scan_in = '0;
    logic [143:0] pass_in = '0;
    logic [11:0]  ahb_haddr = '0;
    wire  [8:0]   scan_out;

    wire          track_ready;
    wire          result_valid;
    wire [63:0]   result_data;
    wire          hit_ready;
    wire [143:0]  pass_out;
    wire          ahb_hreadyout;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hresp;

    // The fabric bus holds a word read's address phase in every cycle, so that the bridge, idle after a reset,
    // takes ahb_haddr into its address register in a fabric capture. Every other functional input is held at 0.
    cherenkov_engine dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .track_valid   (1'b0),
        .track_ready   (track_ready),
        .track_data    (128'd0),
        .pass_in       (pass_in),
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
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (1'b1),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (2'b10),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Each listed flop's scan output, in the order of the description
    wire [FLOPS-1:0] probes;
    `include "scan_shift_probes.svh"

    // Values for the next force, and what the last strobe saw
    logic         next_reset_n = 1'b1;
    logic         next_scan_en = 1'b1;
    logic [8:0]   next_scan_in = '0;
    logic         next_capture_value = 1'b0;
    logic         capture_force = 1'b0;
    bit           rotate = 1'b0;
    logic [8:0]   strobed;
    logic [FLOPS-1:0] strobed_probes;

    function automatic logic [8:0] inversion_mask();
        logic [8:0] mask = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mask[IN_PORT[chain]] = INVERTED[chain];
        end
        return mask;
    endfunction

    // The force: every input at once. In a rotation each chain's scan input takes its own scan output, so that the
    // chain keeps its contents.
    task automatic force_inputs();
        core_rst_n = next_reset_n;
        ahb_hresetn = next_reset_n;
        scan_en = next_scan_en;
        if (rotate) begin
            logic [8:0] looped = '0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                looped[IN_PORT[chain]] = scan_out[OUT_PORT[chain]] ^ INVERTED[chain];
            end
            scan_in = looped;
        end else begin
            scan_in = next_scan_in;
        end
        pass_in = capture_force ? {144{next_capture_value}} : '0;
        ahb_haddr = capture_force ? {12{next_capture_value}} : '0;
    endtask

    task automatic strobe_outputs();
        strobed = scan_out;
        strobed_probes = probes;
    endtask

    // One tester cycle, with the force, the strobe and the clock edges at the protocol's times and in its order
    task automatic tester_cycle(input bit pulse_core, input bit pulse_fabric);
        `include "scan_shift_cycle.svh"
    endtask

    // Size the patterns for the longest chain
    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
        end
        return longest;
    endfunction

    localparam int LONGEST = longest_chain();
    localparam int CYCLES = LONGEST + EXTRA_BITS;

    int cycles;
    bit pattern [CHAINS][CYCLES + 1];
    bit observed [CHAINS][CYCLES + 1];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int followed [CHAINS];
    bit wrong_flop [FLOPS];
    logic [31:0] state;

    // Capture runs
    bit rotated [CHAINS][LONGEST + 1];
    bit unloaded [CHAINS][LONGEST + 1];
    bit captured [CAPTURES][2];
    bit state_after [CAPTURES][2];
    int other_wrong [CAPTURES][2];
    int other_compared [CAPTURES][2];

    // Reset with the clocks stopped, rotate every chain once through its longest length, capture with one value
    // forced on pass_in and ahb_haddr, and unload
    task automatic capture_run(input int index, input bit value);
        next_scan_en = 1'b1;
        next_reset_n = 1'b0;
        tester_cycle(1'b0, 1'b0);
        next_reset_n = 1'b1;
        tester_cycle(1'b0, 1'b0);
        rotate = 1'b1;
        for (int shift = 1; shift <= LONGEST; shift++) begin
            tester_cycle(SHIFT_CORE, SHIFT_FABRIC);
            for (int chain = 0; chain < CHAINS; chain++) begin
                rotated[chain][shift] = strobed[OUT_PORT[chain]];
            end
        end
        rotate = 1'b0;

        // The capture cycle, with the clocks of its procedure
        next_scan_en = 1'b0;
        next_capture_value = value;
        capture_force = 1'b1;
        tester_cycle(CAPTURE_CORE[index], CAPTURE_FABRIC[index]);
        capture_force = 1'b0;
        state_after[index][value] = probes[CAPTURE_FLOP[index]];

        // The followed flop's scan output at the end of the capture cycle, then the unload: strobe m sees place
        // length - m of the captured state
        next_scan_en = 1'b1;
        next_scan_in = '0;
        for (int shift = 1; shift <= LONGEST; shift++) begin
            tester_cycle(SHIFT_CORE, SHIFT_FABRIC);
            for (int chain = 0; chain < CHAINS; chain++) begin
                unloaded[chain][shift] = strobed[OUT_PORT[chain]];
            end
        end

        // The followed flop, and every chain of the clock that the capture must hold, whose contents must come out
        // as the rotation left them
        begin
            int chain;
            int place;
            chain = CAPTURE_CHAIN[index];
            place = CAPTURE_FLOP[index] - OFFSETS[chain];
            captured[index][value] = unloaded[chain][LENGTHS[chain] - place];
        end
        other_wrong[index][value] = 0;
        other_compared[index][value] = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_CORE[chain] != CAPTURE_ON_CORE[index]) begin
                for (int shift = 1; shift <= LENGTHS[chain]; shift++) begin
                    other_compared[index][value]++;
                    if (unloaded[chain][shift] !== rotated[chain][LONGEST + shift - LENGTHS[chain]]) begin
                        other_wrong[index][value]++;
                    end
                end
            end
        end
    endtask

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
        $display("scan_shift: shifting %0d cycles of %0.1f ns, force at %0.1f ns, strobe at %0.1f ns, clocks high from %0.1f to %0.1f ns, scan_en and test_mode high",
                 cycles, PERIOD_NS, FORCE_NS, STROBE_NS, RISE_NS, FALL_NS);

        // Shift: cycle n forces bit n - 1. Its strobe sees the chains after n - 1 pulses, where the flop at place p
        // holds bit n - 2 - p and scan_out gives bit n - 1 - length.
        for (int cycle = 1; cycle <= cycles + 1; cycle++) begin
            int pulses;
            pulses = cycle - 1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                next_scan_in[IN_PORT[chain]] = pattern[chain][cycle <= cycles ? cycle - 1 : cycles];
            end
            tester_cycle(SHIFT_CORE, SHIFT_FABRIC);
            if (pulses == 0) begin
                continue;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][pulses] = strobed[OUT_PORT[chain]];
                if (pulses >= LENGTHS[chain]) begin
                    compared[chain]++;
                    if (strobed[OUT_PORT[chain]] !== (pattern[chain][pulses - LENGTHS[chain]] ^ INVERTED[chain])) begin
                        mismatches[chain]++;
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = pulses;
                        end
                    end
                end
                for (int place = 0; place < LENGTHS[chain] && place < pulses; place++) begin
                    int flop;
                    flop = OFFSETS[chain] + place;
                    followed[chain]++;
                    if (strobed_probes[flop] !== (pattern[chain][pulses - 1 - place] ^ PARITY[flop])) begin
                        wrong_flop[flop] = 1;
                    end
                end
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

        // Each capture procedure, once with 0 and once with 1 forced in its cycle
        for (int index = 0; index < CAPTURES; index++) begin
            for (int value = 0; value < 2; value++) begin
                capture_run(index, value[0]);
            end
            $display("scan_shift: capture %0d state %0d %0d unloaded %0d %0d other_compared %0d other_wrong %0d",
                     index, state_after[index][0], state_after[index][1], captured[index][0], captured[index][1],
                     other_compared[index][0] + other_compared[index][1],
                     other_wrong[index][0] + other_wrong[index][1]);
        end
        $display("scan_shift: done");
        $finish;
    end

endmodule
