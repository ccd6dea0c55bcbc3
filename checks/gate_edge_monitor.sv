// Clock gate edge monitor

// Idle window of the engine
// An edge lies in the window when STATUS IDLE was high and no track was taken at the port at this edge and the
// SETTLE - 1 edges before it, so that the last load of every gated register has passed.
module gate_edge_window #(
    parameter int SETTLE = 16
) (
    input wire clk,
    input wire rst_n,
    input wire idle,
    input wire track_valid,
    input wire track_ready
);

    int     quiet;
    wire    open = rst_n && (quiet == SETTLE);
    longint cycles;
    longint tracks;
    longint window_cycles;
    longint after_cycles;
    longint stretches;
    longint stretch_start;
    longint stretch_length;
    longint stretch_tracks;
    bit     was_open;

    // Turn off the design's assertions
    // The design asserts at each gate that its clock rises only when enabled, and the first failure would stop the
    // run before the window opens. They are turned off in this run so that the edges are counted instead; the bench
    // runs of sign-off keep them.
    initial $assertoff(0, cherenkov_engine);

    // Count quiet edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quiet <= 0;
        else if (!idle || (track_valid && track_ready))
            quiet <= 0;
        else if (quiet < SETTLE)
            quiet <= quiet + 1;
    end

    // Count core cycles and tracks taken
    always @(posedge clk) begin
        cycles++;
        if (rst_n && track_valid && track_ready)
            tracks++;
    end

    // Record the stretches of the window
    always @(negedge clk) begin
        if (open) begin
            window_cycles++;
            if (tracks != 0)
                after_cycles++;
            if (!was_open) begin
                stretches++;
                stretch_start = cycles;
                stretch_length = 0;
                stretch_tracks = tracks;
            end
            stretch_length++;
        end else if (was_open) begin
            $display("GATE_WINDOW_STRETCH %0d %0d %0d", stretch_start, stretch_length, stretch_tracks);
        end
        was_open = open;
    end

    // Report the window
    final begin
        if (was_open)
            $display("GATE_WINDOW_STRETCH %0d %0d %0d", stretch_start, stretch_length, stretch_tracks);
        $display("GATE_WINDOW %m settle %0d cycles %0d window %0d stretches %0d after %0d", SETTLE, cycles,
                 window_cycles, stretches, after_cycles);
    end

endmodule

// Rising edges of one gated clock
// The edges since the last falling edge of the core clock belong to the rising edge just passed, whose window flag
// the falling edge reads.
module gate_edge_probe (
    input wire clk,
    input wire gated_clk
);

    longint edges;
    longint counted;
    longint window_edges;

    // Count every rising edge
    always @(posedge gated_clk)
        edges++;

    // Add the edges of window cycles
    always @(negedge clk) begin
        if (cherenkov_engine.u_gate_window.open)
            window_edges += edges - counted;
        counted = edges;
    end

    // Report the counts
    final
        $display("GATE_EDGES %m window %0d run %0d", window_edges, edges);

endmodule

// Bind the window into the engine and a probe into every clock gate
bind cherenkov_engine gate_edge_window u_gate_window (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .idle        (idle),
    .track_valid (track_valid),
    .track_ready (track_ready)
);

bind clock_gate gate_edge_probe u_gate_probe (
    .clk       (clk),
    .gated_clk (gated_clk)
);
