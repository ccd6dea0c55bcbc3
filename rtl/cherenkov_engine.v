// Cherenkov-angle reconstruction engine

// Builder lanes of the grade: 2 (release 1.0's grade) unless the build defines CHERENKOV_LANES,
// which the four-lane grade's design description sets to 4
`ifndef CHERENKOV_LANES
`define CHERENKOV_LANES 2
`endif

module cherenkov_engine #(
    parameter LANES = `CHERENKOV_LANES
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // track port
    input  wire         track_valid,
    output wire         track_ready,
    // Bits 127:94 are reserved and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] track_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // pass-through bus
    input  wire [143:0] pass_in,
    output wire [143:0] pass_out,

    // result port
    output wire         result_valid,
    input  wire         result_ready,
    output wire [63:0]  result_data,

    // hit port
    input  wire         hit_valid,
    output wire         hit_ready,
    input  wire [63:0]  hit_data,
    input  wire [3:0]   hit_keep,
    input  wire         hit_first,
    input  wire         hit_last,
    input  wire [7:0]   hit_event,

    // AHB-Lite slave; address bits 1:0, NONSEQ against SEQ and the upper
    // write-data half carry nothing that a register keeps
    input  wire         ahb_hclk,
    input  wire         ahb_hresetn,
    input  wire         ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // test; the scan chains are stitched after placement
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]   scan_out
);

    // Builder lane of each bank
    localparam LANE0 = 0 % LANES;
    localparam LANE1 = 1 % LANES;
    localparam LANE2 = 2 % LANES;
    localparam LANE3 = 3 % LANES;

    // Resets
    wire core_reset_n;
    wire ahb_reset_n;

    // Configuration and status
    wire         enable;
    wire [95:0]  segment_fields;
    wire         idle;
    wire         tracks_dropped;
    wire         hit_events_dropped;
    wire [2:0]   hits_dropped;
    wire [15:0]  beats_discarded;
    wire         result_sent;

    // Register bridge
    wire         bridge_request;
    wire [9:0]   bridge_address;
    wire         bridge_write;
    wire [15:0]  bridge_write_data;
    wire         bridge_acknowledge;
    wire         bridge_ready;
    wire [31:0]  bridge_read_data;
    wire         bridge_tick;
    wire         bridge_echo_request;
    wire         bridge_echo;

    // Track queue
    wire         queue_valid;
    wire         queue_ready;
    wire [93:0]  queue_data;
    wire         queue_idle;

    // Ring setup and map builder
    wire         setup_valid;
    wire         setup_ready;
    wire         next_valid;
    wire         next_ready;
    wire [16:0]  next_origin_u;
    wire [16:0]  next_origin_v;
    wire [15:0]  next_scale;
    wire [3:0]   next_segment;
    wire [LANES*20-1:0] lane_rsq;
    wire [LANES*18-1:0] lane_inner;
    wire [LANES*18-1:0] lane_outer;
    wire [1:0]   buffer_free;
    wire         started;
    wire         started_buffer;
    wire         built_soon;
    wire         built_buffer;
    wire [LANES-1:0]    wr_valid;
    wire [LANES-1:0]    wr_buffer;
    wire [LANES-1:0]    wr_half;
    wire [LANES*2-1:0]  wr_bank;
    wire [LANES*9-1:0]  wr_word;
    wire [LANES*16-1:0] wr_entry;

    // Map banks
    wire [3:0]   a_enable;
    wire [3:0]   a_write;
    wire [35:0]  a_address;
    wire [127:0] a_write_data;
    wire [127:0] a_write_mask;
    wire [127:0] a_read_data;
    wire [3:0]   a_q_valid;
    wire [3:0]   a_q_half;
    wire [127:0] port_word_a;
    wire [3:0]   b_enable;
    wire [3:0]   b_write;
    wire [35:0]  b_address;
    wire [127:0] b_write_data;
    wire [127:0] b_write_mask;
    wire [127:0] b_read_data;
    wire [3:0]   b_q_valid;
    wire [3:0]   b_q_half;
    wire [127:0] port_word_b;

    // Hit path
    wire         buf_wr_valid;
    wire         buf_wr_buffer;
    wire [8:0]   buf_wr_address;
    wire [63:0]  buf_wr_data;
    wire         buf_rd_valid;
    wire         buf_rd_buffer;
    wire [8:0]   buf_rd_address;
    wire [63:0]  buf_rd_data0;
    wire [63:0]  buf_rd_data1;
    wire         event_valid;
    wire         event_ready;
    wire         event_buffer;
    wire [7:0]   event_number;
    wire [11:0]  event_count;
    wire [1:0]   hit_release;
    wire         replay_valid;
    wire         replay_ready;
    wire         replay_buffer;
    wire [11:0]  replay_count;
    wire         replay_done;
    wire         beat_valid;
    wire [63:0]  beat_hits;
    wire [3:0]   beat_mask;
    wire         stall;
    wire         lookup_buffer;
    wire [16:0]  lookup_origin_u;
    wire [16:0]  lookup_origin_v;
    wire [3:0]   lookup_segment;
    wire [3:0]   rd_valid;
    wire [35:0]  rd_word;
    wire [3:0]   rd_half;
    wire         crossbar_idle;
    wire [3:0]   port_valid;
    wire [3:0]   port_half;
    wire         histogram_idle;

    // Peak finder and results
    wire         peak_start;
    wire         peak_done;
    wire [6:0]   read_index;
    wire [11:0]  read_count;
    wire         histogram_clear;
    wire [9:0]   peak_angle;
    wire [11:0]  peak_photons;
    wire [7:0]   peak_quality;
    wire         peak_no_peak;
    wire         engine_result_valid;
    wire         engine_result_ready;
    wire [63:0]  engine_result_data;
    wire         output_idle;

    // Reset synchronizers
    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_ahb_reset_sync (
        .clk       (ahb_hclk),
        .rst_in_n  (ahb_hresetn),
        .test_mode (test_mode),
        .rst_out_n (ahb_reset_n)
    );

    // Register bridge, fabric side
    ahb_bridge u_ahb_bridge (
        .clk           (ahb_hclk),
        .rst_n         (ahb_reset_n),
        .hresetn       (ahb_hresetn),
        .hsel          (ahb_hsel),
        .haddr         (ahb_haddr[11:2]),
        .htrans_active (ahb_htrans[1]),
        .hwrite        (ahb_hwrite),
        .hsize         (ahb_hsize),
        .hwdata        (ahb_hwdata[15:0]),
        .hready        (ahb_hready),
        .hreadyout     (ahb_hreadyout),
        .hrdata        (ahb_hrdata),
        .hresp         (ahb_hresp),
        .request       (bridge_request),
        .address       (bridge_address),
        .write         (bridge_write),
        .write_data    (bridge_write_data),
        .acknowledge   (bridge_acknowledge),
        .ready         (bridge_ready),
        .read_data     (bridge_read_data),
        .tick          (bridge_tick),
        .echo_request  (bridge_echo_request),
        .echo          (bridge_echo)
    );

    // Registers
    config_registers #(
        .LANES (LANES)
    ) u_config_registers (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .bridge_request     (bridge_request),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_write_data  (bridge_write_data),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_ready       (bridge_ready),
        .bridge_read_data   (bridge_read_data),
        .bridge_tick        (bridge_tick),
        .bridge_echo_request (bridge_echo_request),
        .bridge_echo        (bridge_echo),
        .segment_index      (queue_data[67:64]),
        .segment_fields     (segment_fields),
        .enable             (enable),
        .idle               (idle),
        .tracks_dropped     (tracks_dropped),
        .hit_events_dropped (hit_events_dropped),
        .hits_dropped       (hits_dropped),
        .beats_discarded    (beats_discarded),
        .result_sent        (result_sent)
    );

    // Track input
    track_input u_track_input (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .enable      (enable),
        .track_valid (track_valid),
        .track_ready (track_ready),
        .track_data  (track_data[93:0]),
        .queue_valid (queue_valid),
        .queue_ready (queue_ready),
        .queue_data  (queue_data),
        .idle        (queue_idle)
    );

    // Ring setup
    ring_setup #(
        .LANES (LANES)
    ) u_ring_setup (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .in_valid       (setup_valid),
        .in_ready       (setup_ready),
        .x              (queue_data[15:0]),
        .y              (queue_data[31:16]),
        .tx             (queue_data[47:32]),
        .ty             (queue_data[63:48]),
        .segment        (queue_data[67:64]),
        .segment_fields (segment_fields),
        .out_valid      (next_valid),
        .out_ready      (next_ready),
        .origin_u       (next_origin_u),
        .origin_v       (next_origin_v),
        .scale          (next_scale),
        .segment_out    (next_segment),
        .lane_rsq       (lane_rsq),
        .lane_inner     (lane_inner),
        .lane_outer     (lane_outer)
    );

    // Map builder. Ownership flips on built_soon, so the built pulse a
    // cycle later has no load.
    map_builder #(
        .LANES (LANES)
    ) u_map_builder (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .test_enable    (scan_en),
        .next_valid     (next_valid),
        .next_ready     (next_ready),
        .scale          (next_scale),
        .segment_out    (next_segment),
        .lane_rsq       (lane_rsq),
        .lane_inner     (lane_inner),
        .lane_outer     (lane_outer),
        .buffer_free    (buffer_free),
        .started        (started),
        .started_buffer (started_buffer),
        .built_soon     (built_soon),
        /* verilator lint_off PINCONNECTEMPTY */
        .built          (),
        /* verilator lint_on PINCONNECTEMPTY */
        .built_buffer   (built_buffer),
        .wr_valid       (wr_valid),
        .wr_buffer      (wr_buffer),
        .wr_half        (wr_half),
        .wr_bank        (wr_bank),
        .wr_word        (wr_word),
        .wr_entry       (wr_entry)
    );

    // Map buffers A and B, four banks each
    map_bank_port #(
        .BANK   (0),
        .BUFFER (0),
        .LANES  (LANES)
    ) u_map_a_port0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE0]),
        .wr_buffer       (wr_buffer[LANE0]),
        .wr_bank         (wr_bank[2 * LANE0 +: 2]),
        .wr_word         (wr_word[9 * LANE0 +: 9]),
        .wr_half         (wr_half[LANE0]),
        .wr_entry        (wr_entry[16 * LANE0 +: 16]),
        .rd_valid        (rd_valid[0]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[8:0]),
        .rd_half         (rd_half[0]),
        .sram_enable     (a_enable[0]),
        .sram_write      (a_write[0]),
        .sram_address    (a_address[8:0]),
        .sram_write_data (a_write_data[31:0]),
        .sram_write_mask (a_write_mask[31:0]),
        .sram_read_data  (a_read_data[31:0]),
        .q_valid         (a_q_valid[0]),
        .q_half          (a_q_half[0]),
        .q_data          (port_word_a[31:0])
    );

    sram_512x32 u_map_a_bank0 (
        .clk        (core_clk),
        .enable     (a_enable[0]),
        .write      (a_write[0]),
        .address    (a_address[8:0]),
        .write_data (a_write_data[31:0]),
        .write_mask (a_write_mask[31:0]),
        .read_data  (a_read_data[31:0])
    );

    map_bank_port #(
        .BANK   (1),
        .BUFFER (0),
        .LANES  (LANES)
    ) u_map_a_port1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE1]),
        .wr_buffer       (wr_buffer[LANE1]),
        .wr_bank         (wr_bank[2 * LANE1 +: 2]),
        .wr_word         (wr_word[9 * LANE1 +: 9]),
        .wr_half         (wr_half[LANE1]),
        .wr_entry        (wr_entry[16 * LANE1 +: 16]),
        .rd_valid        (rd_valid[1]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[17:9]),
        .rd_half         (rd_half[1]),
        .sram_enable     (a_enable[1]),
        .sram_write      (a_write[1]),
        .sram_address    (a_address[17:9]),
        .sram_write_data (a_write_data[63:32]),
        .sram_write_mask (a_write_mask[63:32]),
        .sram_read_data  (a_read_data[63:32]),
        .q_valid         (a_q_valid[1]),
        .q_half          (a_q_half[1]),
        .q_data          (port_word_a[63:32])
    );

    sram_512x32 u_map_a_bank1 (
        .clk        (core_clk),
        .enable     (a_enable[1]),
        .write      (a_write[1]),
        .address    (a_address[17:9]),
        .write_data (a_write_data[63:32]),
        .write_mask (a_write_mask[63:32]),
        .read_data  (a_read_data[63:32])
    );

    map_bank_port #(
        .BANK   (2),
        .BUFFER (0),
        .LANES  (LANES)
    ) u_map_a_port2 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE2]),
        .wr_buffer       (wr_buffer[LANE2]),
        .wr_bank         (wr_bank[2 * LANE2 +: 2]),
        .wr_word         (wr_word[9 * LANE2 +: 9]),
        .wr_half         (wr_half[LANE2]),
        .wr_entry        (wr_entry[16 * LANE2 +: 16]),
        .rd_valid        (rd_valid[2]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[26:18]),
        .rd_half         (rd_half[2]),
        .sram_enable     (a_enable[2]),
        .sram_write      (a_write[2]),
        .sram_address    (a_address[26:18]),
        .sram_write_data (a_write_data[95:64]),
        .sram_write_mask (a_write_mask[95:64]),
        .sram_read_data  (a_read_data[95:64]),
        .q_valid         (a_q_valid[2]),
        .q_half          (a_q_half[2]),
        .q_data          (port_word_a[95:64])
    );

    sram_512x32 u_map_a_bank2 (
        .clk        (core_clk),
        .enable     (a_enable[2]),
        .write      (a_write[2]),
        .address    (a_address[26:18]),
        .write_data (a_write_data[95:64]),
        .write_mask (a_write_mask[95:64]),
        .read_data  (a_read_data[95:64])
    );

    map_bank_port #(
        .BANK   (3),
        .BUFFER (0),
        .LANES  (LANES)
    ) u_map_a_port3 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE3]),
        .wr_buffer       (wr_buffer[LANE3]),
        .wr_bank         (wr_bank[2 * LANE3 +: 2]),
        .wr_word         (wr_word[9 * LANE3 +: 9]),
        .wr_half         (wr_half[LANE3]),
        .wr_entry        (wr_entry[16 * LANE3 +: 16]),
        .rd_valid        (rd_valid[3]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[35:27]),
        .rd_half         (rd_half[3]),
        .sram_enable     (a_enable[3]),
        .sram_write      (a_write[3]),
        .sram_address    (a_address[35:27]),
        .sram_write_data (a_write_data[127:96]),
        .sram_write_mask (a_write_mask[127:96]),
        .sram_read_data  (a_read_data[127:96]),
        .q_valid         (a_q_valid[3]),
        .q_half          (a_q_half[3]),
        .q_data          (port_word_a[127:96])
    );

    sram_512x32 u_map_a_bank3 (
        .clk        (core_clk),
        .enable     (a_enable[3]),
        .write      (a_write[3]),
        .address    (a_address[35:27]),
        .write_data (a_write_data[127:96]),
        .write_mask (a_write_mask[127:96]),
        .read_data  (a_read_data[127:96])
    );

    map_bank_port #(
        .BANK   (0),
        .BUFFER (1),
        .LANES  (LANES)
    ) u_map_b_port0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE0]),
        .wr_buffer       (wr_buffer[LANE0]),
        .wr_bank         (wr_bank[2 * LANE0 +: 2]),
        .wr_word         (wr_word[9 * LANE0 +: 9]),
        .wr_half         (wr_half[LANE0]),
        .wr_entry        (wr_entry[16 * LANE0 +: 16]),
        .rd_valid        (rd_valid[0]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[8:0]),
        .rd_half         (rd_half[0]),
        .sram_enable     (b_enable[0]),
        .sram_write      (b_write[0]),
        .sram_address    (b_address[8:0]),
        .sram_write_data (b_write_data[31:0]),
        .sram_write_mask (b_write_mask[31:0]),
        .sram_read_data  (b_read_data[31:0]),
        .q_valid         (b_q_valid[0]),
        .q_half          (b_q_half[0]),
        .q_data          (port_word_b[31:0])
    );

    sram_512x32 u_map_b_bank0 (
        .clk        (core_clk),
        .enable     (b_enable[0]),
        .write      (b_write[0]),
        .address    (b_address[8:0]),
        .write_data (b_write_data[31:0]),
        .write_mask (b_write_mask[31:0]),
        .read_data  (b_read_data[31:0])
    );

    map_bank_port #(
        .BANK   (1),
        .BUFFER (1),
        .LANES  (LANES)
    ) u_map_b_port1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE1]),
        .wr_buffer       (wr_buffer[LANE1]),
        .wr_bank         (wr_bank[2 * LANE1 +: 2]),
        .wr_word         (wr_word[9 * LANE1 +: 9]),
        .wr_half         (wr_half[LANE1]),
        .wr_entry        (wr_entry[16 * LANE1 +: 16]),
        .rd_valid        (rd_valid[1]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[17:9]),
        .rd_half         (rd_half[1]),
        .sram_enable     (b_enable[1]),
        .sram_write      (b_write[1]),
        .sram_address    (b_address[17:9]),
        .sram_write_data (b_write_data[63:32]),
        .sram_write_mask (b_write_mask[63:32]),
        .sram_read_data  (b_read_data[63:32]),
        .q_valid         (b_q_valid[1]),
        .q_half          (b_q_half[1]),
        .q_data          (port_word_b[63:32])
    );

    sram_512x32 u_map_b_bank1 (
        .clk        (core_clk),
        .enable     (b_enable[1]),
        .write      (b_write[1]),
        .address    (b_address[17:9]),
        .write_data (b_write_data[63:32]),
        .write_mask (b_write_mask[63:32]),
        .read_data  (b_read_data[63:32])
    );

    map_bank_port #(
        .BANK   (2),
        .BUFFER (1),
        .LANES  (LANES)
    ) u_map_b_port2 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE2]),
        .wr_buffer       (wr_buffer[LANE2]),
        .wr_bank         (wr_bank[2 * LANE2 +: 2]),
        .wr_word         (wr_word[9 * LANE2 +: 9]),
        .wr_half         (wr_half[LANE2]),
        .wr_entry        (wr_entry[16 * LANE2 +: 16]),
        .rd_valid        (rd_valid[2]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[26:18]),
        .rd_half         (rd_half[2]),
        .sram_enable     (b_enable[2]),
        .sram_write      (b_write[2]),
        .sram_address    (b_address[26:18]),
        .sram_write_data (b_write_data[95:64]),
        .sram_write_mask (b_write_mask[95:64]),
        .sram_read_data  (b_read_data[95:64]),
        .q_valid         (b_q_valid[2]),
        .q_half          (b_q_half[2]),
        .q_data          (port_word_b[95:64])
    );

    sram_512x32 u_map_b_bank2 (
        .clk        (core_clk),
        .enable     (b_enable[2]),
        .write      (b_write[2]),
        .address    (b_address[26:18]),
        .write_data (b_write_data[95:64]),
        .write_mask (b_write_mask[95:64]),
        .read_data  (b_read_data[95:64])
    );

    map_bank_port #(
        .BANK   (3),
        .BUFFER (1),
        .LANES  (LANES)
    ) u_map_b_port3 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .wr_valid        (wr_valid[LANE3]),
        .wr_buffer       (wr_buffer[LANE3]),
        .wr_bank         (wr_bank[2 * LANE3 +: 2]),
        .wr_word         (wr_word[9 * LANE3 +: 9]),
        .wr_half         (wr_half[LANE3]),
        .wr_entry        (wr_entry[16 * LANE3 +: 16]),
        .rd_valid        (rd_valid[3]),
        .rd_buffer       (lookup_buffer),
        .rd_word         (rd_word[35:27]),
        .rd_half         (rd_half[3]),
        .sram_enable     (b_enable[3]),
        .sram_write      (b_write[3]),
        .sram_address    (b_address[35:27]),
        .sram_write_data (b_write_data[127:96]),
        .sram_write_mask (b_write_mask[127:96]),
        .sram_read_data  (b_read_data[127:96]),
        .q_valid         (b_q_valid[3]),
        .q_half          (b_q_half[3]),
        .q_data          (port_word_b[127:96])
    );

    sram_512x32 u_map_b_bank3 (
        .clk        (core_clk),
        .enable     (b_enable[3]),
        .write      (b_write[3]),
        .address    (b_address[35:27]),
        .write_data (b_write_data[127:96]),
        .write_mask (b_write_mask[127:96]),
        .read_data  (b_read_data[127:96])
    );

    // Hit input
    hit_input u_hit_input (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .enable          (enable),
        .hit_valid       (hit_valid),
        .hit_ready       (hit_ready),
        .hit_data        (hit_data),
        .hit_keep        (hit_keep),
        .hit_first       (hit_first),
        .hit_last        (hit_last),
        .hit_event       (hit_event),
        .buf_wr_valid    (buf_wr_valid),
        .buf_wr_buffer   (buf_wr_buffer),
        .buf_wr_address  (buf_wr_address),
        .buf_wr_data     (buf_wr_data),
        .event_valid     (event_valid),
        .event_ready     (event_ready),
        .event_buffer    (event_buffer),
        .event_number    (event_number),
        .event_count     (event_count),
        .hit_release     (hit_release),
        .hits_dropped    (hits_dropped),
        .beats_discarded (beats_discarded)
    );

    // Hit buffers: hit_input writes the buffer it fills, hit_replay reads
    // a full one, so the two never meet on one buffer
    wire write_0 = buf_wr_valid & ~buf_wr_buffer;
    wire write_1 = buf_wr_valid & buf_wr_buffer;
    wire read_0 = buf_rd_valid & ~buf_rd_buffer;
    wire read_1 = buf_rd_valid & buf_rd_buffer;

    sram_512x64 u_hit_buffer0 (
        .clk        (core_clk),
        .enable     (write_0 | read_0),
        .write      (write_0),
        .address    (write_0 ? buf_wr_address : buf_rd_address),
        .write_data (buf_wr_data),
        .write_mask ({64{1'b1}}),
        .read_data  (buf_rd_data0)
    );

    sram_512x64 u_hit_buffer1 (
        .clk        (core_clk),
        .enable     (write_1 | read_1),
        .write      (write_1),
        .address    (write_1 ? buf_wr_address : buf_rd_address),
        .write_data (buf_wr_data),
        .write_mask ({64{1'b1}}),
        .read_data  (buf_rd_data1)
    );

    // Hit replay
    hit_replay u_hit_replay (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .start_valid    (replay_valid),
        .start_ready    (replay_ready),
        .start_buffer   (replay_buffer),
        .start_count    (replay_count),
        .buf_rd_valid   (buf_rd_valid),
        .buf_rd_buffer  (buf_rd_buffer),
        .buf_rd_address (buf_rd_address),
        .buf_rd_data0   (buf_rd_data0),
        .buf_rd_data1   (buf_rd_data1),
        .beat_valid     (beat_valid),
        .beat_hits      (beat_hits),
        .beat_mask      (beat_mask),
        .stall          (stall),
        .done           (replay_done)
    );

    // Lookup crossbar
    lookup_crossbar u_lookup_crossbar (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .beat_valid  (beat_valid),
        .beat_hits   (beat_hits),
        .beat_mask   (beat_mask),
        .stall       (stall),
        .origin_u    (lookup_origin_u),
        .origin_v    (lookup_origin_v),
        .rd_valid    (rd_valid),
        .rd_word     (rd_word),
        .rd_half     (rd_half),
        .idle        (crossbar_idle)
    );

    // Read data of bank k from the buffer being looked up
    assign port_valid = a_q_valid | b_q_valid;
    assign port_half = lookup_buffer ? b_q_half : a_q_half;

    // Angle histogram
    angle_histogram u_angle_histogram (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .port_valid  (port_valid),
        .port_half   (port_half),
        .port_word_a (port_word_a),
        .port_word_b (port_word_b),
        .port_buffer (lookup_buffer),
        .segment     (lookup_segment),
        .clear       (histogram_clear),
        .read_index  (read_index),
        .read_count  (read_count),
        .idle        (histogram_idle)
    );

    // Peak finder
    peak_finder u_peak_finder (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .start       (peak_start),
        .read_index  (read_index),
        .read_count  (read_count),
        .clear       (histogram_clear),
        .done        (peak_done),
        .angle       (peak_angle),
        .photons     (peak_photons),
        .quality     (peak_quality),
        .no_peak     (peak_no_peak)
    );

    // Engine control
    engine_control u_engine_control (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .queue_valid        (queue_valid),
        .queue_ready        (queue_ready),
        .track_event        (queue_data[75:68]),
        .track_number       (queue_data[91:76]),
        .track_last         (queue_data[92]),
        .track_no_track     (queue_data[93]),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_buffer       (event_buffer),
        .event_number       (event_number),
        .event_count        (event_count),
        .hit_release        (hit_release),
        .setup_valid        (setup_valid),
        .setup_ready        (setup_ready),
        .next_valid         (next_valid),
        .next_ready         (next_ready),
        .next_origin_u      (next_origin_u),
        .next_origin_v      (next_origin_v),
        .next_segment       (next_segment),
        .buffer_free        (buffer_free),
        .started            (started),
        .started_buffer     (started_buffer),
        .built_soon         (built_soon),
        .built_buffer       (built_buffer),
        .replay_valid       (replay_valid),
        .replay_ready       (replay_ready),
        .replay_buffer      (replay_buffer),
        .replay_count       (replay_count),
        .replay_done        (replay_done),
        .lookup_buffer      (lookup_buffer),
        .lookup_origin_u    (lookup_origin_u),
        .lookup_origin_v    (lookup_origin_v),
        .lookup_segment     (lookup_segment),
        .crossbar_idle      (crossbar_idle),
        .histogram_idle     (histogram_idle),
        .peak_start         (peak_start),
        .peak_done          (peak_done),
        .peak_angle         (peak_angle),
        .peak_photons       (peak_photons),
        .peak_quality       (peak_quality),
        .peak_no_peak       (peak_no_peak),
        .result_valid       (engine_result_valid),
        .result_ready       (engine_result_ready),
        .result_data        (engine_result_data),
        .queue_idle         (queue_idle),
        .output_idle        (output_idle),
        .idle               (idle),
        .tracks_dropped     (tracks_dropped),
        .hit_events_dropped (hit_events_dropped)
    );

    // Result output
    result_output u_result_output (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .in_valid     (engine_result_valid),
        .in_ready     (engine_result_ready),
        .in_data      (engine_result_data),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .idle         (output_idle),
        .sent         (result_sent)
    );

    // Pass-through bus
    pass_through u_pass_through (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

    assign scan_out = 9'd0;

endmodule
