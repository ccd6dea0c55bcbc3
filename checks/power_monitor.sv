// Power activity monitors

`timescale 1ns/1ps

// Clock edges of the run
module power_run_monitor (
    input wire core_clk,
    input wire ahb_hclk
);

    longint core_edges = 0;
    longint fabric_edges = 0;

    always @(posedge core_clk) core_edges++;
    always @(posedge ahb_hclk) fabric_edges++;

    final $display("POWER run %m core_clk %0d ahb_hclk %0d end_ns %.3f", core_edges, fabric_edges, $realtime);

endmodule

// Map builds started, and the walk's share of the cycles
module power_track_monitor (
    input wire clk,
    input wire rst_n,
    input wire start,
    input wire walking
);

    longint starts = 0;
    longint walk_cycles = 0;

    always @(posedge clk) begin
        if (rst_n && start)
            starts++;
        if (rst_n && walking)
            walk_cycles++;
    end

    final $display("POWER tracks %m started %0d walking %0d", starts, walk_cycles);

endmodule

// Clock gate enable, at each edge of the gate's clock
module power_gate_monitor (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    longint edges = 0;
    longint enabled = 0;
    longint tested = 0;

    always @(posedge clk) begin
        edges++;
        if (enable)
            enabled++;
        if (test_enable)
            tested++;
    end

    final $display("POWER gate %m edges %0d enabled %0d test %0d", edges, enabled, tested);

endmodule

// SRAM pins
// A state is {A_BIST_EN, A_DLY, A_REN, A_WEN, A_MEN}, the pins that a Liberty
// when string may name. A clock edge counts in the state before it. A pin
// toggle between two core clock edges counts in the state after it, which is
// the state while the new value stands at the pin.
module power_sram_monitor #(
    parameter WIDTH = 32
) (
    input wire             A_CLK,
    input wire             A_MEN,
    input wire             A_WEN,
    input wire             A_REN,
    input wire [8:0]       A_ADDR,
    input wire [WIDTH-1:0] A_DIN,
    input wire [WIDTH-1:0] A_BM,
    input wire             A_DLY,
    input wire             A_BIST_EN,
    input wire             A_BIST_CLK,
    input wire             A_BIST_MEN,
    input wire             A_BIST_WEN,
    input wire             A_BIST_REN,
    input wire [8:0]       A_BIST_ADDR,
    input wire [WIDTH-1:0] A_BIST_DIN,
    input wire [WIDTH-1:0] A_BIST_BM
);

    localparam STATES = 32;
    localparam GROUPS = 6;
    localparam OTHER_BITS = 2 * WIDTH + 15;

    // Core clock of the bench, at whose rising edges the pins are sampled
    wire core_clk = cherenkov_engine_tb.core_clk;

    wire [4:0] state = {A_BIST_EN, A_DLY, A_REN, A_WEN, A_MEN};

    // Counted pins, one group per Liberty pin or bus, and the pins that must hold still
    wire [2 * WIDTH + 11:0] counted = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM};
    wire [OTHER_BITS-1:0]   others = {A_DLY, A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
                                      A_BIST_DIN, A_BIST_BM};

    string  name;
    longint clock_edges [STATES];
    longint rises [GROUPS][STATES];
    longint falls [GROUPS][STATES];
    longint core_edges = 0;
    longint other_toggles = 0;

    reg                     sampled = 1'b0;
    reg [2 * WIDTH + 11:0]  last_counted;
    reg [OTHER_BITS-1:0]    last_others;

    // Split the counted pins into their groups
    function automatic longint ones(input [2 * WIDTH + 11:0] bits, input int group);
        case (group)
            0: return longint'(bits[2 * WIDTH + 11]);
            1: return longint'(bits[2 * WIDTH + 10]);
            2: return longint'(bits[2 * WIDTH + 9]);
            3: return longint'($countones(bits[2 * WIDTH + 8 -: 9]));
            4: return longint'($countones(bits[2 * WIDTH - 1 -: WIDTH]));
            default: return longint'($countones(bits[WIDTH-1:0]));
        endcase
    endfunction

    initial begin
        name = $sformatf("%m");
        for (int index = 0; index < STATES; index++) begin
            clock_edges[index] = 0;
            for (int group = 0; group < GROUPS; group++) begin
                rises[group][index] = 0;
                falls[group][index] = 0;
            end
        end
    end

    // Count clock edges by state
    always @(posedge A_CLK)
        clock_edges[state]++;

    // Count the toggles since the last core clock edge
    always @(posedge core_clk) begin
        core_edges++;
        if (sampled) begin
            for (int group = 0; group < GROUPS; group++) begin
                rises[group][state] += ones(counted & ~last_counted, group);
                falls[group][state] += ones(~counted & last_counted, group);
            end
            other_toggles += $countones(others ^ last_others);
        end
        sampled <= 1'b1;
        last_counted <= counted;
        last_others <= others;
    end

    final begin
        $display("POWER sram %s width %0d core_clk %0d other_toggles %0d", name, WIDTH, core_edges, other_toggles);
        for (int index = 0; index < STATES; index++) begin
            if (clock_edges[index] != 0)
                $display("POWER sram_clock %s state %0d edges %0d", name, index, clock_edges[index]);
            if (rises[0][index] + falls[0][index] + rises[1][index] + falls[1][index] + rises[2][index] +
                    falls[2][index] + rises[3][index] + falls[3][index] + rises[4][index] + falls[4][index] +
                    rises[5][index] + falls[5][index] != 0)
                $display("POWER sram_pins %s state %0d A_MEN %0d %0d A_WEN %0d %0d A_REN %0d %0d A_ADDR %0d %0d A_DIN %0d %0d A_BM %0d %0d",
                         name, index, rises[0][index], falls[0][index], rises[1][index], falls[1][index],
                         rises[2][index], falls[2][index], rises[3][index], falls[3][index], rises[4][index],
                         falls[4][index], rises[5][index], falls[5][index]);
        end
    end

endmodule

// Monitors in the design, by module
bind cherenkov_engine power_run_monitor u_power_run (.core_clk(core_clk), .ahb_hclk(ahb_hclk));

bind map_builder power_track_monitor u_power_tracks (.clk(clk), .rst_n(rst_n), .start(start), .walking(walking));

bind clock_gate power_gate_monitor u_power_gate (.clk(clk), .enable(enable), .test_enable(test_enable));

bind RM_IHPSG13_1P_512x32_c2_bm_bist power_sram_monitor #(.WIDTH(32)) u_power_sram (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM),
    .A_DLY(A_DLY), .A_BIST_EN(A_BIST_EN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM));

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_sram_monitor #(.WIDTH(64)) u_power_sram (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM),
    .A_DLY(A_DLY), .A_BIST_EN(A_BIST_EN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM));
