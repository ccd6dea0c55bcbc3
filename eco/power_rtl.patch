Release 2.1 power changes: write-combined map writes with a full mask, still data pins at banks that are not written, and clock gates on registers that load seldom
--- a/rtl/builder_lane.v
+++ b/rtl/builder_lane.v
@@ -56,18 +56,34 @@
     reg [17:0] next_inner;
     reg [17:0] next_outer;
 
-    always @(posedge lane_clk or negedge rst_n) begin
+    // Clock of the start values, which runs only to load them
+    wire next_clk;
+
+    clock_gate u_next_gate (
+        .clk         (clk),
+        .enable      (load_next),
+        .test_enable (test_enable),
+        .gated_clk   (next_clk)
+    );
+
+    always @(posedge next_clk or negedge rst_n) begin
         if (!rst_n) begin
             next_rsq   <= 20'd0;
             next_inner <= 18'd0;
             next_outer <= 18'd0;
-        end else if (load_next) begin
+        end else begin
             next_rsq   <= start_rsq;
             next_inner <= start_inner;
             next_outer <= start_outer;
         end
     end
 
+`ifndef SYNTHESIS
+    // Expect no start value clock between track hand-overs
+    assert property (@(posedge next_clk) disable iff (!rst_n || $isunknown({load_next, test_enable}))
+        load_next | test_enable);
+`endif
+
     // Walk by forward differences
     reg  [19:0] rsq;
     reg  [19:0] line_rsq;
--- a/rtl/cherenkov_engine.v
+++ b/rtl/cherenkov_engine.v
@@ -274,6 +274,7 @@
     track_input u_track_input (
         .clk         (core_clk),
         .rst_n       (core_reset_n),
+        .test_enable (scan_en),
         .enable      (enable),
         .track_valid (track_valid),
         .track_ready (track_ready),
@@ -290,6 +291,7 @@
     ) u_ring_setup (
         .clk            (core_clk),
         .rst_n          (core_reset_n),
+        .test_enable    (scan_en),
         .in_valid       (setup_valid),
         .in_ready       (setup_ready),
         .x              (queue_data[15:0]),
@@ -348,6 +350,7 @@
     ) u_map_a_port0 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE0]),
         .wr_buffer       (wr_buffer[LANE0]),
         .wr_bank         (wr_bank[2 * LANE0 +: 2]),
@@ -386,6 +389,7 @@
     ) u_map_a_port1 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE1]),
         .wr_buffer       (wr_buffer[LANE1]),
         .wr_bank         (wr_bank[2 * LANE1 +: 2]),
@@ -424,6 +428,7 @@
     ) u_map_a_port2 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE2]),
         .wr_buffer       (wr_buffer[LANE2]),
         .wr_bank         (wr_bank[2 * LANE2 +: 2]),
@@ -462,6 +467,7 @@
     ) u_map_a_port3 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE3]),
         .wr_buffer       (wr_buffer[LANE3]),
         .wr_bank         (wr_bank[2 * LANE3 +: 2]),
@@ -500,6 +506,7 @@
     ) u_map_b_port0 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE0]),
         .wr_buffer       (wr_buffer[LANE0]),
         .wr_bank         (wr_bank[2 * LANE0 +: 2]),
@@ -538,6 +545,7 @@
     ) u_map_b_port1 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE1]),
         .wr_buffer       (wr_buffer[LANE1]),
         .wr_bank         (wr_bank[2 * LANE1 +: 2]),
@@ -576,6 +584,7 @@
     ) u_map_b_port2 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE2]),
         .wr_buffer       (wr_buffer[LANE2]),
         .wr_bank         (wr_bank[2 * LANE2 +: 2]),
@@ -614,6 +623,7 @@
     ) u_map_b_port3 (
         .clk             (core_clk),
         .rst_n           (core_reset_n),
+        .test_enable     (scan_en),
         .wr_valid        (wr_valid[LANE3]),
         .wr_buffer       (wr_buffer[LANE3]),
         .wr_bank         (wr_bank[2 * LANE3 +: 2]),
@@ -776,6 +786,7 @@
     engine_control u_engine_control (
         .clk                (core_clk),
         .rst_n              (core_reset_n),
+        .test_enable        (scan_en),
         .queue_valid        (queue_valid),
         .queue_ready        (queue_ready),
         .track_event        (queue_data[75:68]),
--- a/rtl/engine_control.v
+++ b/rtl/engine_control.v
@@ -3,6 +3,7 @@
 module engine_control (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        test_enable,
 
     // track queue head
     input  wire        queue_valid,
@@ -399,7 +400,26 @@
     wire order_valid = (order_count != 4'd0);
     wire order_pop = result_valid & result_ready;
 
-    always @(posedge clk or negedge rst_n) begin
+    // Clocks of the queue entries and their hit counts, which run only to
+    // load them
+    wire order_clk;
+    wire count_clk;
+
+    clock_gate u_order_gate (
+        .clk         (clk),
+        .enable      (order_push),
+        .test_enable (test_enable),
+        .gated_clk   (order_clk)
+    );
+
+    clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      (pair),
+        .test_enable (test_enable),
+        .gated_clk   (count_clk)
+    );
+
+    always @(posedge order_clk or negedge rst_n) begin
         if (!rst_n) begin
             order[0] <= 31'd0;
             order[1] <= 31'd0;
@@ -409,7 +429,7 @@
             order[5] <= 31'd0;
             order[6] <= 31'd0;
             order[7] <= 31'd0;
-        end else if (order_push) begin
+        end else begin
             order[order_write] <= order_entry;
         end
     end
@@ -443,8 +463,6 @@
             dropped <= 8'd0;
             discarded <= 8'd0;
             entry_hit_buffer <= 8'd0;
-            for (entry = 0; entry < 8; entry = entry + 1)
-                entry_count[entry] <= 12'd0;
         end else begin
             if (order_push) begin
                 paired[order_write] <= 1'b0;
@@ -455,13 +473,29 @@
                 measured[waiting_index] <= measure;
                 dropped[waiting_index] <= ~same_event;
                 entry_hit_buffer[waiting_index] <= current_buffer;
-                entry_count[waiting_index] <= current_count;
             end
             if (discard)
                 discarded[lookup_index] <= 1'b1;
         end
     end
 
+    always @(posedge count_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            for (entry = 0; entry < 8; entry = entry + 1)
+                entry_count[entry] <= 12'd0;
+        end else begin
+            entry_count[waiting_index] <= current_count;
+        end
+    end
+
+`ifndef SYNTHESIS
+    // Expect no queue or count clock between pushes and pairings
+    assert property (@(posedge order_clk) disable iff (!rst_n || $isunknown({order_push, test_enable}))
+        order_push | test_enable);
+    assert property (@(posedge count_clk) disable iff (!rst_n || $isunknown({pair, test_enable}))
+        pair | test_enable);
+`endif
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             order_write <= 3'd0;
--- a/rtl/map_bank_port.v
+++ b/rtl/map_bank_port.v
@@ -10,6 +10,7 @@
     /* verilator lint_off SYNCASYNCNET */
     input  wire        rst_n,
     /* verilator lint_on SYNCASYNCNET */
+    input  wire        test_enable,
 
     input  wire        wr_valid,
     input  wire        wr_buffer,
@@ -39,20 +40,62 @@
     localparam       BUFFER_INDEX = (BUFFER == 1);
 
     // Select write or read
-    wire write = wr_valid & (wr_buffer == BUFFER_INDEX) & (wr_bank == BANK_INDEX);
-    wire read  = rd_valid & (rd_buffer == BUFFER_INDEX);
+    wire own_buffer = wr_valid & (wr_buffer == BUFFER_INDEX) & (wr_bank == BANK_INDEX);
+    wire read       = rd_valid & (rd_buffer == BUFFER_INDEX);
+    wire write;
 
+    // Write the word, and drive the data pins only while this bank is written
     assign sram_enable     = write | read;
     assign sram_write      = write;
-    assign sram_address    = write ? wr_word : rd_word;
-    assign sram_write_data = {wr_entry, wr_entry};
-    assign sram_write_mask = {{16{wr_half}}, {16{~wr_half}}};
-
-    // Capture the read data at the macro pins. q_data loads on every edge
-    // because an enable mux would eat into the short path from the macro
-    // output; q_valid marks the edges that captured a read.
-    reg read_pending;
-    reg half_pending;
+    assign sram_address    = own_buffer ? wr_word : rd_word;
+
+    generate
+        if (LANES == 4) begin : g_pairs
+            // Hold the first pixel of each word and write both halves with the
+            // second, which the lane sends in the next cycle.
+            wire        hold_clk;
+            wire        hold_pixel = own_buffer & ~wr_half;
+            reg  [15:0] held_entry;
+
+            clock_gate u_hold_gate (
+                .clk         (clk),
+                .enable      (hold_pixel),
+                .test_enable (test_enable),
+                .gated_clk   (hold_clk)
+            );
+
+            always @(posedge hold_clk or negedge rst_n) begin
+                if (!rst_n)
+                    held_entry <= 16'd0;
+                else
+                    held_entry <= wr_entry;
+            end
+
+            assign write           = own_buffer & wr_half;
+            assign sram_write_data = own_buffer ? {wr_entry, held_entry} : 32'd0;
+            assign sram_write_mask = 32'hffff_ffff;
+
+`ifndef SYNTHESIS
+            // Expect the held half to be written in the next cycle
+            assert property (@(posedge clk) disable iff (!rst_n) hold_pixel |=> write);
+
+            // Expect no hold clock while the lane writes the other buffer or rests
+            assert property (@(posedge hold_clk) disable iff (!rst_n || $isunknown({own_buffer, test_enable}))
+                own_buffer | test_enable);
+`endif
+        end else begin : g_pixels
+            assign write           = own_buffer;
+            assign sram_write_data = own_buffer ? {wr_entry, wr_entry} : 32'd0;
+            assign sram_write_mask = {{16{wr_half}}, {16{~wr_half}}};
+        end
+    endgenerate
+
+    // Capture the read data at the macro pins. q_data takes no enable mux
+    // because of the short path from the macro output, so its clock is gated
+    // instead and runs only on the edge after a read; q_valid marks that edge.
+    reg  read_pending;
+    reg  half_pending;
+    wire read_clk;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -60,18 +103,34 @@
             half_pending <= 1'b0;
             q_valid      <= 1'b0;
             q_half       <= 1'b0;
-            q_data       <= 32'd0;
         end else begin
             read_pending <= read;
             half_pending <= rd_half;
             q_valid      <= read_pending;
             q_half       <= half_pending;
-            q_data       <= sram_read_data;
         end
     end
 
+    clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_pending),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
+    always @(posedge read_clk or negedge rst_n) begin
+        if (!rst_n)
+            q_data <= 32'd0;
+        else
+            q_data <= sram_read_data;
+    end
+
     // A buffer is either built or looked up, never both at once
-    assert property (@(posedge clk) disable iff (!rst_n) !(write && read));
+    assert property (@(posedge clk) disable iff (!rst_n) !(own_buffer && read));
+
+    // Expect no read data clock without a read in the cycle before
+    assert property (@(posedge read_clk) disable iff (!rst_n || $isunknown({read_pending, test_enable}))
+        read_pending | test_enable);
 
     // Lane (bank mod LANES) is wired here, so every write names one of its banks
     wire own_lane = (LANES == 4) ? (wr_bank == BANK_INDEX) : (wr_bank[0] == BANK_INDEX[0]);
--- a/rtl/ring_setup.v
+++ b/rtl/ring_setup.v
@@ -5,6 +5,7 @@
 ) (
     input  wire                clk,
     input  wire                rst_n,
+    input  wire                test_enable,
 
     input  wire                in_valid,
     output wire                in_ready,
@@ -49,7 +50,18 @@
 
     assign in_ready = ~(running | out_valid);
 
-    always @(posedge clk or negedge rst_n) begin
+    // Clock of the fields and the arithmetic, which runs only while a track
+    // is taken in or set up
+    wire data_clk;
+
+    clock_gate u_data_gate (
+        .clk         (clk),
+        .enable      (take_in | running),
+        .test_enable (test_enable),
+        .gated_clk   (data_clk)
+    );
+
+    always @(posedge data_clk or negedge rst_n) begin
         if (!rst_n) begin
             track_x     <= 16'd0;
             track_y     <= 16'd0;
@@ -115,7 +127,7 @@
     reg [16:0] operand_a;
     reg [15:0] operand_b;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge data_clk or negedge rst_n) begin
         if (!rst_n) begin
             operand_a <= 17'd0;
             operand_b <= 16'd0;
@@ -153,7 +165,7 @@
     wire [24:0] low_next  = $signed(operand_a) * $signed({1'b0, operand_b[7:0]});
     wire [24:0] high_next = $signed(operand_a) * $signed(operand_b[15:8]);
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge data_clk or negedge rst_n) begin
         if (!rst_n) begin
             low_product  <= 25'd0;
             high_product <= 25'd0;
@@ -178,7 +190,7 @@
         endcase
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge data_clk or negedge rst_n) begin
         if (!rst_n) begin
             center_x <= 18'd0;
             center_y <= 18'd0;
@@ -196,7 +208,7 @@
     wire [19:0] rsq_first  = {1'b0, square_first} + {1'b0, product[18:0]};
     wire [19:0] rsq_second = {1'b0, square_second} + {1'b0, product[18:0]};
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge data_clk or negedge rst_n) begin
         if (!rst_n) begin
             square_first  <= 19'd0;
             square_second <= 19'd0;
@@ -215,7 +227,7 @@
             localparam ROW_STEP = (LANES == 4) ? 13 + lane / 2 : 13;
             localparam ODD      = (lane % 2 == 1);
 
-            always @(posedge clk or negedge rst_n) begin
+            always @(posedge data_clk or negedge rst_n) begin
                 if (!rst_n)
                     lane_rsq[lane*20 +: 20] <= 20'd0;
                 else if (running && step == ROW_STEP)
@@ -237,6 +249,12 @@
         end
     endgenerate
 
+`ifndef SYNTHESIS
+    // Expect no data clock while no track is set up
+    assert property (@(posedge data_clk) disable iff (!rst_n || $isunknown({take_in, running, test_enable}))
+        take_in | running | test_enable);
+`endif
+
     // Window origin
     assign origin_u = {{3{center_x[17]}}, center_x[17:4]} - 17'd32;
     assign origin_v = {{3{center_y[17]}}, center_y[17:4]} - 17'd32;
--- a/rtl/track_input.v
+++ b/rtl/track_input.v
@@ -3,6 +3,7 @@
 module track_input (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        test_enable,
     input  wire        enable,
 
     // track port
@@ -29,26 +30,47 @@
     wire pop = queue_valid & queue_ready;
     wire [2:0] count_next = count + {2'd0, pin_valid} - {2'd0, pop};
 
+    // Clocks of the pin register and the entries, which run only to load them
+    wire pin_clk;
+    wire entry_clk;
+
+    clock_gate u_pin_gate (
+        .clk         (clk),
+        .enable      (accept),
+        .test_enable (test_enable),
+        .gated_clk   (pin_clk)
+    );
+
+    clock_gate u_entry_gate (
+        .clk         (clk),
+        .enable      (pin_valid),
+        .test_enable (test_enable),
+        .gated_clk   (entry_clk)
+    );
+
     // Pin register
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+        if (!rst_n)
             pin_valid <= 1'b0;
-            pin_data <= 94'd0;
-        end else begin
+        else
             pin_valid <= accept;
-            if (accept)
-                pin_data <= track_data;
-        end
+    end
+
+    always @(posedge pin_clk or negedge rst_n) begin
+        if (!rst_n)
+            pin_data <= 94'd0;
+        else
+            pin_data <= track_data;
     end
 
     // Queue entries
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge entry_clk or negedge rst_n) begin
         if (!rst_n) begin
             entry[0] <= 94'd0;
             entry[1] <= 94'd0;
             entry[2] <= 94'd0;
             entry[3] <= 94'd0;
-        end else if (pin_valid) begin
+        end else begin
             entry[write_pointer] <= pin_data;
         end
     end
@@ -82,4 +104,12 @@
     assign queue_data = entry[read_pointer];
     assign idle = ~pin_valid & (count == 3'd0);
 
+`ifndef SYNTHESIS
+    // Expect no pin or entry clock between transfers
+    assert property (@(posedge pin_clk) disable iff (!rst_n || $isunknown({accept, test_enable}))
+        accept | test_enable);
+    assert property (@(posedge entry_clk) disable iff (!rst_n || $isunknown({pin_valid, test_enable}))
+        pin_valid | test_enable);
+`endif
+
 endmodule
