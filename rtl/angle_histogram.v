// Angle histogram

module angle_histogram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [3:0]   port_valid,
    input  wire [3:0]   port_half,
    input  wire [127:0] port_word_a,
    input  wire [127:0] port_word_b,
    input  wire         port_buffer,
    input  wire [3:0]   segment,

    input  wire         clear,
    input  wire [6:0]   read_index,
    output wire [11:0]  read_count,
    output wire         idle
);

    // Bin indices of the four ports
    reg  [3:0]    index_valid;
    reg  [27:0]   index;

    // One-hot bin select of each port
    wire [511:0]  port_select;

    // All bins, bin i at bits 12i+11:12i
    wire [1535:0] bin_counts;

    genvar k;
    genvar i;

    generate
        // Stage 6: entry test and bin index of each port
        for (k = 0; k < 4; k = k + 1) begin : ports
            // Select the buffer and the half. The low three angle bits lie
            // inside one bin and are not read.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] word = port_buffer ? port_word_b[32*k+31:32*k] : port_word_a[32*k+31:32*k];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [15:3] entry = port_half[k] ? word[31:19] : word[15:3];

            // Count valid entries of the track's segment that are not over range
            wire counted = port_valid[k] & entry[15] & ~entry[14] & (entry[13:10] == segment);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    index_valid[k] <= 1'b0;
                    index[7*k+6:7*k] <= 7'd0;
                end else begin
                    index_valid[k] <= counted;
                    index[7*k+6:7*k] <= entry[9:3];
                end
            end

            // Decode the index in two groups, bits 6:4 and bits 3:0
            wire [7:0]  select_high = {7'd0, index_valid[k]} << index[7*k+6:7*k+4];
            wire [15:0] select_low = 16'd1 << index[7*k+3:7*k];

            for (i = 0; i < 128; i = i + 1) begin : decode
                assign port_select[128*k+i] = select_high[i/16] & select_low[i%16];
            end
        end

        // Stage 7: every bin counts the ports that name it
        for (i = 0; i < 128; i = i + 1) begin : counters
            wire [3:0] match = {port_select[384+i], port_select[256+i], port_select[128+i], port_select[i]};
            wire [2:0] match_count = {2'd0, match[0]} + {2'd0, match[1]} + {2'd0, match[2]} + {2'd0, match[3]};

            reg  [11:0] count;
            wire        bin_clk;

            wire [12:0] sum = {1'b0, count} + {10'd0, match_count};

            // Gate the bin unless a port hits it or the histogram is cleared
            clock_gate gate (
                .clk         (clk),
                .enable      (|match | clear),
                .test_enable (test_enable),
                .gated_clk   (bin_clk)
            );

            // Add the matches, saturating at 4,095; a clear wins over an update
            always @(posedge bin_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 12'd0;
                else if (clear)
                    count <= 12'd0;
                else if (sum[12])
                    count <= 12'hfff;
                else
                    count <= sum[11:0];
            end

`ifndef SYNTHESIS
            // Expect a bin clock pulse only on a match, a clear or scan
            // A four-state run starts with unknown bin selects, so the check waits for known ones.
            assert property (@(posedge bin_clk) disable iff (!rst_n || $isunknown({match, clear, test_enable}))
                |match | clear | test_enable);
`endif

            assign bin_counts[12*i+11:12*i] = count;
        end
    endgenerate

    // Read one bin for the peak finder
    assign read_count = bin_counts[12*read_index +: 12];

    // Idle when no read data arrives and no index waits for its update
    assign idle = ~|port_valid & ~|index_valid;

endmodule
