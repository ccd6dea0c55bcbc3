// Four-state reset bench

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_HALF_PERIOD = 8.3167 / 2.0;
    localparam real FABRIC_HALF_PERIOD = 10.0;
    localparam int RESET_CYCLES = 4;
    localparam int CHECK_CYCLES = 40;

    logic         core_clk = 1'b0;
    logic         ahb_hclk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ahb_hresetn = 1'b0;

    logic         track_valid = 1'b0;
    logic [127:0] track_data = '0;
    logic [143:0] pass_in = '0;
    logic         result_ready = 1'b0;
    logic         hit_valid = 1'b0;
    logic [63:0]  hit_data = '0;
    logic [3:0]   hit_keep = '0;
    logic         hit_first = 1'b0;
    logic         hit_last = 1'b0;
    logic [7:0]   hit_event = '0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [8:0]   scan_in = '0;

    wire          track_ready;
    wire          result_valid;
    wire [63:0]   result_data;
    wire          hit_ready;
    wire [143:0]  pass_out;
    wire          ahb_hreadyout;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hresp;
    wire [8:0]    scan_out;

    cherenkov_engine dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .track_valid   (track_valid),
        .track_ready   (track_ready),
        .track_data    (track_data),
        .pass_in       (pass_in),
        .pass_out      (pass_out),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_data   (result_data),
        .hit_valid     (hit_valid),
        .hit_ready     (hit_ready),
        .hit_data      (hit_data),
        .hit_keep      (hit_keep),
        .hit_first     (hit_first),
        .hit_last      (hit_last),
        .hit_event     (hit_event),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
    always #(FABRIC_HALF_PERIOD) ahb_hclk = ~ahb_hclk;

    int unknown_samples = 0;
    int samples = 0;
    string first_unknown[string];

    // Note an output that is unknown at this sample
    task automatic sample(input string name, input logic value_known);
        if (!value_known) begin
            unknown_samples++;
            if (!first_unknown.exists(name)) begin
                first_unknown[name] = $sformatf("%0.1f", $realtime);
                $display("reset_x: %s is unknown at %0.1f ns", name, $realtime);
            end
        end
    endtask

    // Sample every control output once
    task automatic sample_outputs();
        samples++;
        sample("track_ready", !$isunknown(track_ready));
        sample("hit_ready", !$isunknown(hit_ready));
        sample("result_valid", !$isunknown(result_valid));
        sample("ahb_hreadyout", !$isunknown(ahb_hreadyout));
        sample("ahb_hresp", !$isunknown(ahb_hresp));
        for (int bit_index = 0; bit_index < 144; bit_index++) begin
            sample($sformatf("pass_out[%0d]", bit_index), !$isunknown(pass_out[bit_index]));
        end
    endtask

    initial begin
        $display("reset_x: both resets low from an unknown start for %0d core cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge core_clk);
        repeat (2) @(posedge ahb_hclk);

        // Release both resets away from their clock edges
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge ahb_hclk);
        ahb_hresetn = 1'b1;
        $display("reset_x: resets released at %0.1f ns, sampling outputs for %0d core cycles", $realtime, CHECK_CYCLES);

        // Sample a quarter period after each core edge
        repeat (CHECK_CYCLES) begin
            @(posedge core_clk);
            #(CORE_HALF_PERIOD / 2.0);
            sample_outputs();
        end

        $display("reset_x: %0d samples of 149 outputs, %0d unknown, %0d outputs unknown at least once",
                 samples, unknown_samples, first_unknown.num());
        if (unknown_samples != 0) begin
            $error("reset_x: FAIL");
        end else begin
            $display("reset_x: PASS");
        end
        $finish;
    end

endmodule
