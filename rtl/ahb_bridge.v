// AHB-Lite register bridge

module ahb_bridge (
    input  wire        clk,
    // The synchronized reset is also read as data, see the caught transfer
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        hresetn,

    // AHB-Lite slave
    input  wire        hsel,
    input  wire [11:2] haddr,
    input  wire        htrans_active,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [15:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,

    // levels and held registers towards the core
    output reg         request,
    output reg  [9:0]  address,
    output reg         write,
    output reg  [15:0] write_data,
    input  wire        acknowledge,
    input  wire        ready,
    input  wire [31:0] read_data,
    input  wire        tick
);

    localparam IDLE = 3'd0;
    localparam DATA = 3'd1;
    localparam WAIT = 3'd2;
    localparam REQUEST = 3'd3;
    localparam ERROR = 3'd4;

    reg  [2:0] state;
    reg        ready_out;
    reg        caught;
    reg        caught_word;
    wire acknowledge_sync;
    wire ready_sync;

    // Both synchronizers reset to 1. After a fabric reset the bridge then
    // waits for a real low acknowledge before it requests, and gives wait
    // states rather than ERROR until the core's ready level has arrived.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ready),
        .q     (ready_sync)
    );

    // Count core cycles after a fabric reset
    // A fabric reset can cut short a request that the core has already
    // taken, and the core then answers it late. Sixteen changes of the core's
    // tick, each at least one core cycle after the last, let the core finish
    // that request and drop its acknowledge before the bridge requests again.
    wire tick_sync;
    reg  tick_seen;
    reg  [4:0] core_cycles;
    wire settled = core_cycles[4];

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_tick_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tick),
        .q     (tick_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_seen <= 1'b0;
            core_cycles <= 5'd0;
        end else begin
            tick_seen <= tick_sync;
            if (~settled & (tick_sync ^ tick_seen))
                core_cycles <= core_cycles + 5'd1;
        end
    end

    wire accept = (state == IDLE) & hsel & hready & htrans_active;
    wire word_size = (hsize == 3'b010);

    // Catch a transfer accepted in the two edges that the reset
    // synchronizer adds after hresetn rises. A master released by the pin
    // may start at once, and the bridge would still be in reset and drop
    // it. The flop is reset by the pin itself: at the release its input is
    // 0, because the master is still idle, so the release needs no
    // synchronizer. The bus is held until the caught transfer is taken.
    always @(posedge clk or negedge hresetn) begin
        if (!hresetn)
            caught <= 1'b0;
        else
            caught <= ~rst_n & (caught | accept);
    end

    assign hreadyout = ready_out & ~caught;

    // Transfer sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ready_out <= 1'b1;
            hresp <= 1'b0;
            request <= 1'b0;
            hrdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (caught) begin
                        ready_out <= 1'b0;
                        hresp <= ~(caught_word & ready_sync);
                        state <= (caught_word & ready_sync) ? DATA : ERROR;
                    end else begin
                        ready_out <= ~accept;
                        hresp <= accept & ~(word_size & ready_sync);
                        if (accept & word_size & ready_sync)
                            state <= DATA;
                        else if (accept)
                            state <= ERROR;
                    end
                end
                DATA, WAIT: begin
                    if (~ready_sync) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (~acknowledge_sync & settled) begin
                        request <= 1'b1;
                        state <= REQUEST;
                    end else begin
                        state <= WAIT;
                    end
                end
                REQUEST: begin
                    if (~ready_sync) begin
                        request <= 1'b0;
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (acknowledge_sync) begin
                        request <= 1'b0;
                        ready_out <= 1'b1;
                        state <= IDLE;
                        if (~write)
                            hrdata <= read_data;
                    end
                end
                default: begin
                    ready_out <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Held registers have no reset. A request that reached the core just
    // before a fabric reset must still see stable address and data.
    always @(posedge clk) begin
        if (accept) begin
            address <= haddr;
            write <= hwrite;
            caught_word <= word_size;
        end
        if (state == DATA & write)
            write_data <= hwdata;
    end

endmodule
