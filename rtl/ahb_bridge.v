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
    input  wire        tick,
    output reg         echo_request,
    input  wire        echo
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
    reg  [9:0] phase_address;
    reg        phase_write;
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
    // The tick toggles in every core cycle, so near two core cycles to a
    // fabric cycle its samples rarely change, and at exactly that ratio
    // never. The echo ends the wait there: the bridge sets echo_request to
    // the inverse of the echo that it sees, and the core returns the request
    // through a two-flop synchronizer and one flop as its echo. The echo
    // changes only when asked, at least three core edges after the change
    // before it, so sixteen changes seen, the first of which may be the
    // synchronizer's reset value, stand for at least 45 core cycles at any
    // ratio of the clocks. Whichever count ends first ends the wait; away
    // from that ratio the tick's is the first.
    wire tick_sync;
    reg  tick_seen;
    reg  [4:0] core_cycles;
    wire echo_sync;
    reg  echo_seen;
    reg  [4:0] echo_changes;
    wire settled = core_cycles[4] | echo_changes[4];

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_tick_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tick),
        .q     (tick_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_echo_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (echo),
        .q     (echo_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_seen <= 1'b0;
            core_cycles <= 5'd0;
            echo_seen <= 1'b0;
            echo_request <= 1'b0;
            echo_changes <= 5'd0;
        end else begin
            tick_seen <= tick_sync;
            if (~settled & (tick_sync ^ tick_seen))
                core_cycles <= core_cycles + 5'd1;

            // Ask for the next change of the echo once the last one is
            // seen, until the wait ends
            echo_seen <= echo_sync;
            if (~settled)
                echo_request <= ~echo_sync;
            if (~settled & (echo_sync ^ echo_seen))
                echo_changes <= echo_changes + 5'd1;
        end
    end

    wire accept = (state == IDLE) & hsel & hready & htrans_active;
    // The request rises once the core has dropped its acknowledge and, after
    // a fabric reset, once the wait has passed
    wire raise = ((state == DATA) | (state == WAIT)) & ready_sync & ~acknowledge_sync & settled;
    wire word_size = (hsize == 3'b010);

    // Catch a transfer accepted in the two edges that the reset
    // synchronizer adds after hresetn rises. A master released by the pin
    // may start at once, and the bridge would still be in reset and drop
    // it. The flop is reset by the pin itself. Its input can be 1 at the
    // release, when a master runs through the fabric reset, so hresetn must
    // rise synchronously to clk, as AHB-Lite's HRESETn does, and the
    // release is timed into this flop like any other input of the fabric.
    // The bus is held until the caught transfer is taken.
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
                    end else if (raise) begin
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

    // The address phase is taken into registers of the fabric's own. The
    // master holds hwdata through the wait states of the data phase.
    always @(posedge clk) begin
        if (accept) begin
            phase_address <= haddr;
            phase_write <= hwrite;
            caught_word <= word_size;
        end
    end

    // Held registers towards the core have no reset and load only in the
    // cycle that raises the request, after the core has dropped its
    // acknowledge and, after a fabric reset, after the wait. They then stay
    // until the next request rises, which is after the acknowledge falls.
    // So a request that the core caught just before a fabric reset still
    // sees its own address and data, and no transfer accepted during or
    // after the reset changes them while the core may still act on it.
    always @(posedge clk) begin
        if (raise) begin
            address <= phase_address;
            write <= phase_write;
        end
        if (raise & phase_write)
            write_data <= hwdata;
    end

endmodule
