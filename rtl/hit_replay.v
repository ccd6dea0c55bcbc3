// Hit replay

module hit_replay (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start_valid,
    output wire        start_ready,
    input  wire        start_buffer,
    input  wire [11:0] start_count,

    output wire        buf_rd_valid,
    output wire        buf_rd_buffer,
    output wire [8:0]  buf_rd_address,
    input  wire [63:0] buf_rd_data0,
    input  wire [63:0] buf_rd_data1,

    output reg         beat_valid,
    output reg  [63:0] beat_hits,
    output reg  [3:0]  beat_mask,
    input  wire        stall,

    output reg         done
);

    // Replay state
    reg        busy;
    reg        reading;
    reg        buffer;
    reg [8:0]  address;
    reg [8:0]  last_address;
    reg [3:0]  last_mask;

    // Reads in flight
    reg        read_pending;
    reg        read_pending_last;
    reg        beat_last;

    wire        start = start_valid & ~busy;
    wire        empty = (start_count == 12'd0);
    wire        read_last = (address == last_address);

    // Word and slot of the last hit; an event of 2,048 hits ends in word 511
    wire [10:0] last_hit = start_count[10:0] - 11'd1;

    assign start_ready = ~busy;

    // Read one word a cycle while the crossbar does not stall
    assign buf_rd_valid = reading & ~stall;
    assign buf_rd_buffer = buffer;
    assign buf_rd_address = address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            reading <= 1'b0;
            buffer <= 1'b0;
            address <= 9'd0;
            last_address <= 9'd0;
            last_mask <= 4'd0;
        end else if (start) begin
            busy <= ~empty;
            reading <= ~empty;
            buffer <= start_buffer;
            address <= 9'd0;
            last_address <= last_hit[10:2];
            // Mark the slots of the last word up to the last hit
            last_mask <= {&last_hit[1:0], last_hit[1], |last_hit[1:0], 1'b1};
        end else begin
            if (beat_valid & beat_last)
                busy <= 1'b0;
            if (buf_rd_valid & read_last)
                reading <= 1'b0;
            if (buf_rd_valid)
                address <= address + 9'd1;
        end
    end

    // Capture the word at the macro pins on every edge; the macro holds its
    // output between reads, and an enable mux would eat into the short path
    // from the macro output.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pending_last <= 1'b0;
            beat_valid <= 1'b0;
            beat_hits <= 64'd0;
            beat_mask <= 4'd0;
            beat_last <= 1'b0;
            done <= 1'b0;
        end else begin
            read_pending <= buf_rd_valid;
            read_pending_last <= buf_rd_valid & read_last;
            beat_valid <= read_pending;
            beat_hits <= buffer ? buf_rd_data1 : buf_rd_data0;
            beat_mask <= read_pending_last ? last_mask : 4'b1111;
            beat_last <= read_pending_last;
            done <= (start & empty) | (beat_valid & beat_last);
        end
    end

`ifndef SYNTHESIS
    // Expect the hit count to hold while a replay runs
    assert property (@(posedge clk) disable iff (!rst_n) !busy || $stable(start_count));
`endif

endmodule
