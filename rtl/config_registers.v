// Configuration registers

module config_registers #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // register bridge, fabric side levels and held registers
    input  wire        bridge_request,
    input  wire [9:0]  bridge_address,
    input  wire        bridge_write,
    input  wire [15:0] bridge_write_data,
    output reg         bridge_acknowledge,
    output reg         bridge_ready,
    output reg  [31:0] bridge_read_data,
    output reg         bridge_tick,
    input  wire        bridge_echo_request,
    output reg         bridge_echo,

    // segment table read port
    input  wire [3:0]  segment_index,
    output wire [95:0] segment_fields,

    // control and status
    output reg         enable,
    input  wire        idle,

    // counter pulses and increments
    input  wire        tracks_dropped,
    input  wire        hit_events_dropped,
    input  wire [2:0]  hits_dropped,
    input  wire [15:0] beats_discarded,
    input  wire        result_sent
);

    localparam [3:0] LANE_COUNT = LANES[3:0];

    // Field order: coc_x, coc_y, focal, corr_x, corr_y, scale
    localparam [95:0] SEGMENT_DEFAULT = {16'd4096, 16'd0, 16'd0, 16'd8192, 16'd2048, 16'd2048};

    wire request_sync;
    wire echo_request_sync;
    reg  request_seen;
    reg  [4:0] hold_count;

    reg  [15:0] tracks_dropped_count;
    reg  [15:0] hit_events_dropped_count;
    reg  [15:0] hits_dropped_count;
    reg  [15:0] beats_discarded_count;
    reg  [31:0] result_count;
    reg  [31:0] enabled_cycles;

    wire [1535:0] table_fields;

    // Synchronize the request
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_request),
        .q     (request_sync)
    );

    // Act on the rising edge of the request while ready
    wire access = request_sync & ~request_seen & bridge_ready;
    wire write_access = access & bridge_write;
    wire in_table = (bridge_address[9:7] == 3'd0);
    wire field_exists = (bridge_address[2:0] < 3'd6);
    wire in_registers = (bridge_address[9:4] == 6'b001000);
    wire control_write = write_access & in_registers & (bridge_address[3:0] == 4'd0);

    // Ready stays low for 16 cycles after reset and then until the
    // request is low, so the fabric sees it low for at least one transfer
    // and a request left over from before the reset is never acted on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 5'd0;
            bridge_ready <= 1'b0;
        end else begin
            if (~hold_count[4])
                hold_count <= hold_count + 5'd1;
            if (hold_count[4] & ~request_sync)
                bridge_ready <= 1'b1;
        end
    end

    // Toggle the tick in every cycle out of reset
    // The fabric counts the changes of the tick and of the echo to know that
    // enough core cycles have passed after a fabric reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bridge_tick <= 1'b0;
        else
            bridge_tick <= ~bridge_tick;
    end

    // Return the fabric's echo request as the echo
    // The echo changes only when the fabric asks, after the request has
    // passed this synchronizer, so the fabric sees every change at any ratio
    // of the clocks.
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_echo_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_echo_request),
        .q     (echo_request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bridge_echo <= 1'b0;
        else
            bridge_echo <= echo_request_sync;
    end

    // Four-phase handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            bridge_acknowledge <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (access)
                bridge_acknowledge <= 1'b1;
            else if (~request_sync)
                bridge_acknowledge <= 1'b0;
        end
    end

    // Segment table, one clock gate per segment
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : segment
            wire gated_clk;
            reg  [95:0] fields;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_access & in_table & field_exists & (bridge_address[6:3] == s)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fields <= SEGMENT_DEFAULT;
                end else begin
                    case (bridge_address[2:0])
                        3'd0: fields[15:0] <= bridge_write_data;
                        3'd1: fields[31:16] <= bridge_write_data;
                        3'd2: fields[47:32] <= bridge_write_data;
                        3'd3: fields[63:48] <= bridge_write_data;
                        3'd4: fields[79:64] <= bridge_write_data;
                        default: fields[95:80] <= bridge_write_data;
                    endcase
                end
            end

            assign table_fields[96 * s + 95 : 96 * s] = fields;
        end
    endgenerate

    assign segment_fields = table_fields[96 * segment_index +: 96];

    // Control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable <= 1'b0;
        else if (control_write)
            enable <= bridge_write_data[0];
    end

    // Saturating event counters; hits and beats arrive as increments
    wire [16:0] hits_dropped_sum = {1'b0, hits_dropped_count} + {14'd0, hits_dropped};
    wire [16:0] beats_discarded_sum = {1'b0, beats_discarded_count} + {1'b0, beats_discarded};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracks_dropped_count <= 16'd0;
            hit_events_dropped_count <= 16'd0;
            hits_dropped_count <= 16'd0;
            beats_discarded_count <= 16'd0;
        end else begin
            if (tracks_dropped & ~&tracks_dropped_count)
                tracks_dropped_count <= tracks_dropped_count + 16'd1;
            if (hit_events_dropped & ~&hit_events_dropped_count)
                hit_events_dropped_count <= hit_events_dropped_count + 16'd1;
            if (|hits_dropped)
                hits_dropped_count <= hits_dropped_sum[16] ? 16'hffff : hits_dropped_sum[15:0];
            if (|beats_discarded)
                beats_discarded_count <= beats_discarded_sum[16] ? 16'hffff : beats_discarded_sum[15:0];
        end
    end

    // Wrapping counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_count <= 32'd0;
            enabled_cycles <= 32'd0;
        end else begin
            if (result_sent)
                result_count <= result_count + 32'd1;
            if (enable)
                enabled_cycles <= enabled_cycles + 32'd1;
        end
    end

    // Read multiplexer
    wire [95:0] addressed_segment = table_fields[96 * bridge_address[6:3] +: 96];
    reg  [15:0] addressed_field;
    reg  [31:0] register_value;
    reg  [31:0] read_value;

    always @(*) begin
        case (bridge_address[2:0])
            3'd0: addressed_field = addressed_segment[15:0];
            3'd1: addressed_field = addressed_segment[31:16];
            3'd2: addressed_field = addressed_segment[47:32];
            3'd3: addressed_field = addressed_segment[63:48];
            3'd4: addressed_field = addressed_segment[79:64];
            3'd5: addressed_field = addressed_segment[95:80];
            default: addressed_field = 16'd0;
        endcase
    end

    always @(*) begin
        case (bridge_address[3:0])
            4'd0: register_value = {31'd0, enable};
            4'd1: register_value = {31'd0, idle};
            4'd2: register_value = {16'd0, tracks_dropped_count};
            4'd3: register_value = {16'd0, hit_events_dropped_count};
            4'd4: register_value = {16'd0, hits_dropped_count};
            4'd5: register_value = {16'd0, beats_discarded_count};
            4'd6: register_value = result_count;
            4'd7: register_value = enabled_cycles;
            4'd8: register_value = {28'd0, LANE_COUNT};
            default: register_value = 32'd0;
        endcase
    end

    always @(*) begin
        if (in_table)
            read_value = {16'd0, addressed_field};
        else if (in_registers)
            read_value = register_value;
        else
            read_value = 32'd0;
    end

    // Read data has no reset. A core reset right after a read must not
    // change the data that the fabric may still take with the acknowledge
    // it had already seen.
    always @(posedge clk) begin
        if (access & ~bridge_write)
            bridge_read_data <= read_value;
    end

endmodule
