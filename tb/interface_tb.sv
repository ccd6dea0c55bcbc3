// Interface directed testbench

`timescale 1ns/1ps

module interface_tb;

  import reference_model::*;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic track_valid;
  logic track_ready;
  logic [127:0] track_data;
  logic [143:0] pass_in;
  logic [143:0] pass_out;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic hit_valid;
  logic hit_ready;
  logic [63:0] hit_data;
  logic [3:0] hit_keep;
  logic hit_first;
  logic hit_last;
  logic [7:0] hit_event;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  cherenkov_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .track_valid(track_valid),
    .track_ready(track_ready),
    .track_data(track_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_keep(hit_keep),
    .hit_first(hit_first),
    .hit_last(hit_last),
    .hit_event(hit_event),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.7183;
  localparam real HCLK_DRIVE = 1.0;
  localparam real HCLK_LOOKAHEAD = 0.01;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int BUILD_LANES = `CHERENKOV_LANES;

  // The result of a waiting track follows its hits by at most the rest of its
  // map build (4,096 / LANES cycles, 2,048 at two lanes), the lookup of under
  // 200 hits at one a cycle or faster, and the peak search and result, under
  // 3,000 core cycles at two lanes. STATUS is read every 50 core cycles and a
  // read takes under 30 of them. 10,000 core cycles leave three times that.
  localparam int IDLE_BOUND = 10000;
  localparam int STATUS_INTERVAL = 50;
  localparam int TAKE_BOUND = 2000;

  // Reply after a fabric reset, in fabric cycles
  localparam int REPLY_BOUND = 400;
  localparam int REPLY_LIMIT = 3000;
  localparam int RATIO_RESETS = 4;

  // Reset offsets after E1, 0.3 ns apart over almost two fabric cycles and
  // 0.05 ns clear of every fabric edge
  localparam int RESET_OFFSETS = 128;
  localparam real RESET_FIRST = 0.15;
  localparam real RESET_STEP = 0.3;
  localparam real PHASE_STEP = 0.37;

  // Cut write pair: W1 to SEGMENT[6].FIELD[2], then W2 to SEGMENT[6].FIELD[1]
  localparam logic [11:0] CUT_FIRST_ADDRESS = 12'h0C8;
  localparam logic [11:0] CUT_SECOND_ADDRESS = 12'h0C4;
  localparam logic [15:0] CUT_FIRST_DATA = 16'hF1BE;
  localparam logic [15:0] CUT_SECOND_DATA = 16'h7E57;

  // Segment and ring of the enable tests
  localparam logic [3:0] RING_SEGMENT = 4'd3;
  localparam int RING_RADIUS = 320;
  localparam int RING_WIDTH = 8;

  real core_period;
  real drive_offset;
  real reset_offset;
  string test_name;
  int verbose;
  int errors = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.3167;
    drive_offset = 0.1 * core_period;
    reset_offset = 0.25 * core_period;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // A stretch lengthens the next high phase once
  real hclk_stretch = 0.0;

  initial begin
    real high;
    ahb_hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      ahb_hclk = 1'b1;
      high = HCLK_PERIOD / 2.0 + hclk_stretch;
      hclk_stretch = 0.0;
      #(high);
      ahb_hclk = 1'b0;
    end
  end

  assign ahb_hready = ahb_hreadyout;

  // Bench state
  engine_model model;
  logic [127:0] track_queue[$];
  hit_beat_t beat_queue[$];
  result_word_t received[$];
  bit track_taken;
  bit hit_taken;
  bit track_closed = 1'b0;
  int beats_taken = 0;
  logic [15:0] next_track = 16'd100;

  // Errors and verdict
  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s (core cycle %0d)", message, core_cycle);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("test %s done at core cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic string either(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic string describe(result_word_t word);
    return $sformatf("event %3d track %5d angle %4d photons %4d quality %3d%s%s%s%s", word.event_number, word.track,
                     word.angle, word.photons, word.quality, either(word.end_of_event, " end", ""),
                     either(word.no_track, " no_track", ""), either(word.dropped, " dropped", ""),
                     either(word.no_peak, " no_peak", ""));
  endfunction

  function automatic bit measured(result_word_t word);
    return !word.no_track && !word.dropped && !word.no_peak && word.photons > 0;
  endfunction

  // Stream drive, just after each rising edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog, test %s still running after %0d core cycles", test_name, core_cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    #(drive_offset);
    drive_streams();
  end

  function automatic void drive_streams();
    if (track_taken)
      track_valid = 1'b0;
    track_taken = 1'b0;
    if (!track_valid && track_queue.size() > 0) begin
      track_data = track_queue.pop_front();
      track_valid = 1'b1;
    end

    if (hit_taken)
      hit_valid = 1'b0;
    hit_taken = 1'b0;
    if (!hit_valid && beat_queue.size() > 0) begin
      {hit_data, hit_keep, hit_first, hit_last, hit_event} = beat_queue.pop_front();
      hit_valid = 1'b1;
    end
  endfunction

  // Port monitor, at each falling edge
  always @(negedge core_clk) begin
    if (core_rst_n && track_closed && track_ready)
      fail("track_ready high while ENABLE is clear");
    track_taken = core_rst_n && track_valid && track_ready;
    hit_taken = core_rst_n && hit_valid && hit_ready;
    if (track_taken)
      model.take_track(track_data);
    if (hit_taken) begin
      model.take_beat({hit_data, hit_keep, hit_first, hit_last, hit_event});
      beats_taken++;
    end
    if (core_rst_n && result_valid && result_ready)
      on_result(result_data);
  end

  function automatic void on_result(logic [63:0] data);
    result_word_t got = data;
    result_word_t expected;
    received.push_back(got);
    $display("  result %0d at core cycle %0d: %s", received.size(), core_cycle, describe(got));
    if (model.results.size() == 0) begin
      fail($sformatf("result %h (%s), but the model expects none", data, describe(got)));
      return;
    end
    expected = model.results.pop_front();
    if (got !== expected)
      fail($sformatf("result %0d is %h (%s), expected %h (%s)", received.size(), got, describe(got), expected,
                     describe(expected)));
  endfunction

  // Slave outputs as the master sees them at each rising edge
  // They are taken just before the edge, because a fabric reset that falls
  // after the falling edge still raises ahb_hreadyout for the rising edge.
  logic edge_hready;
  logic edge_hresp;
  logic [31:0] edge_hrdata;
  logic edge_hresetn;

  always @(negedge ahb_hclk) begin
    #(HCLK_PERIOD / 2.0 - HCLK_LOOKAHEAD);
    edge_hready = ahb_hready;
    edge_hresp = ahb_hresp;
    edge_hrdata = ahb_hrdata;
    edge_hresetn = ahb_hresetn;
    if (!ahb_hresetn && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("in fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  always @(posedge ahb_hclk)
    fabric_cycle++;

  // AHB-Lite master, one transfer at a time
  task automatic drive_transfer(logic [11:0] address, bit write);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Wait for an edge with HREADY high, at most limit edges
  task automatic wait_ready(int limit, output int edges);
    edges = 0;
    do begin
      @(posedge ahb_hclk);
      edges++;
    end while (!edge_hready && edges < limit);
  endtask

  task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit answered, input int limit = 100);
    int edges;

    // address phase
    @(posedge ahb_hclk);
    #(HCLK_DRIVE);
    drive_transfer(address, write);
    wait_ready(limit, edges);
    #(HCLK_DRIVE);
    drive_idle();
    ahb_hwdata = write_data;

    // data phase
    wait_ready(limit, edges);
    answered = edge_hready;
    error = edge_hresp;
    read_data = edge_hrdata;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit answered;
    ahb_transfer(address, 1'b1, data, unused, error, answered);
    if (!answered)
      fail($sformatf("write of %03h not answered", address));
    else if (error)
      fail($sformatf("write of %03h answered ERROR", address));
    else
      model.write_register(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int limit = 100);
    bit error;
    bit answered;
    ahb_transfer(address, 1'b0, 32'd0, data, error, answered, limit);
    if (!answered)
      fail($sformatf("read of %03h not answered within %0d fabric cycles", address, limit));
    else if (error)
      fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // Repeat a read until the core has signalled ready after its reset
  task automatic reg_read_after_reset(logic [11:0] address, output logic [31:0] data);
    bit error = 1'b1;
    bit answered;
    int tries = 0;
    while (error && tries < 60) begin
      ahb_transfer(address, 1'b0, 32'd0, data, error, answered);
      error |= !answered;
      tries++;
    end
    if (error)
      fail($sformatf("read of %03h still answered ERROR after %0d tries", address, tries));
  endtask

  task automatic set_enable(bit value);
    if (value)
      track_closed = 1'b0;
    reg_write(ADDRESS_CONTROL, {31'd0, value});
    if (!value)
      track_closed = 1'b1;
    $display("ENABLE %0d at core cycle %0d", value, core_cycle);
  endtask

  // Power-on
  // The core reset is released for three edges and asserted again, because
  // in a random start the reset synchronizer may already be low.
  task automatic power_on();
    logic [31:0] data;
    #(3.0);
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge core_clk);
    #(reset_offset);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(reset_offset);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(posedge ahb_hclk);
    #(HCLK_DRIVE);
    ahb_hresetn = 1'b1;
    @(posedge core_clk);
    #(reset_offset);
    core_rst_n = 1'b1;
    model.reset();

    reg_read_after_reset(ADDRESS_CAPABILITY, data);
    $display("CAPABILITY %h, built with %0d lanes, core clock %.4f ns", data, BUILD_LANES, core_period);
    if (int'(data[3:0]) != BUILD_LANES)
      fail($sformatf("CAPABILITY reads %h, expected %0d lanes", data, BUILD_LANES));
  endtask

  // ------------------------------------------------------------------
  // Stimulus of the enable tests

  task automatic load_table();
    segment_t constants;
    constants.coc_x = 16'd1984;
    constants.coc_y = 16'd2112;
    constants.focal = 16'd7800;
    constants.corr_x = 16'd900;
    constants.corr_y = -16'sd700;
    constants.scale = 16'd4500;
    for (int f = 0; f < FIELDS; f++)
      reg_write(field_address(int'(RING_SEGMENT), f), {16'd0, get_field(constants, f)});
    for (int f = 0; f < FIELDS; f++)
      reg_expect(field_address(int'(RING_SEGMENT), f), {16'd0, get_field(constants, f)}, $sformatf("FIELD[%0d]", f));
  endtask

  // Slope that puts the ring center at a wanted position, in 1/16 pixel
  function automatic logic [15:0] aim_slope(int target, logic [15:0] coc, logic [15:0] focal, logic [15:0] corr,
                                            logic [15:0] position);
    longint rest = longint'(target) - signed16(coc) - ((signed16(corr) * signed16(position)) >>> 15);
    return 16'((rest * 64'sd32768) / unsigned16(focal));
  endfunction

  function automatic track_word_t ring_track(logic [7:0] number, int center_u, int center_v);
    segment_t constants = model.segments[RING_SEGMENT];
    track_word_t word = '0;
    word.last = 1'b1;
    word.segment = RING_SEGMENT;
    word.event_number = number;
    word.track = next_track;
    next_track++;
    word.x = 16'sd1600;
    word.y = -16'sd2400;
    word.tx = aim_slope(16 * center_u + 5, constants.coc_x, constants.focal, constants.corr_x, word.x);
    word.ty = aim_slope(16 * center_v + 11, constants.coc_y, constants.focal, constants.corr_y, word.y);
    return word;
  endfunction

  // Hits on a ring band around the track, and a sparse spread over its window
  function automatic void ring_hits(track_word_t word, ref logic [15:0] hits[$]);
    window_t window = ring_window(word, model.segments[word.segment]);
    hits.delete();
    for (int dv = 0; dv < 64; dv++)
      for (int du = 0; du < 64; du++) begin
        int u = window.ou + du;
        int v = window.ov + dv;
        int radius = int'(integer_sqrt(longint'(radius_square(du, dv, window.fx, window.fy))));
        if (u < 0 || u > 255 || v < 0 || v > 255)
          continue;
        if ((radius >= RING_RADIUS - RING_WIDTH && radius <= RING_RADIUS + RING_WIDTH) || (7 * du + 13 * dv) % 61 == 0)
          hits.push_back({8'(v), 8'(u)});
      end
  endfunction

  function automatic void event_beats(logic [7:0] number, const ref logic [15:0] hits[$], ref hit_beat_t beats[$]);
    hit_beat_t beat;
    beats.delete();
    for (int index = 0; index < hits.size(); index += 4) begin
      beat = '0;
      for (int s = 0; s < 4; s++)
        if (index + s < hits.size()) begin
          beat.data[16 * s +: 16] = hits[index + s];
          beat.keep[s] = 1'b1;
        end
      beat.first = index == 0;
      beat.last = index + 4 >= hits.size();
      beat.event_number = number;
      beats.push_back(beat);
    end
  endfunction

  task automatic wait_tracks_taken(string label);
    int cycles = 0;
    while ((track_queue.size() > 0 || track_valid) && cycles < TAKE_BOUND) begin
      @(posedge core_clk);
      cycles++;
    end
    if (track_queue.size() > 0 || track_valid)
      fail($sformatf("%s: track not taken within %0d core cycles", label, TAKE_BOUND));
  endtask

  task automatic wait_beats_taken(string label);
    int cycles = 0;
    while ((beat_queue.size() > 0 || hit_valid) && cycles < TAKE_BOUND) begin
      @(posedge core_clk);
      cycles++;
    end
    if (beat_queue.size() > 0 || hit_valid)
      fail($sformatf("%s: %0d beats not taken within %0d core cycles", label, beat_queue.size() + hit_valid,
                     TAKE_BOUND));
  endtask

  // Read STATUS every STATUS_INTERVAL core cycles until IDLE, at most IDLE_BOUND
  task automatic poll_idle(string label, int results_expected, int beats_expected, output longint cycles);
    logic [31:0] data = '0;
    longint start = core_cycle;
    longint next_read;
    int reads = 0;
    while (data[0] !== 1'b1 && core_cycle - start < IDLE_BOUND) begin
      next_read = core_cycle + STATUS_INTERVAL;
      reg_read(ADDRESS_STATUS, data);
      reads++;
      while (data[0] !== 1'b1 && core_cycle < next_read)
        @(posedge core_clk);
    end
    cycles = core_cycle - start;
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: IDLE not read within %0d core cycles (%0d reads): %0d of %0d beats taken, hit_ready %b, %s",
                     label, IDLE_BOUND, reads, beats_taken, beats_expected, hit_ready,
                     $sformatf("%0d of %0d results", received.size(), results_expected)));
      return;
    end
    $display("%s: IDLE read after %0d core cycles (bound %0d), %0d reads, %0d of %0d beats taken", label, cycles,
             IDLE_BOUND, reads, beats_taken, beats_expected);
    if (beats_taken != beats_expected)
      fail($sformatf("%s: IDLE with %0d of %0d beats taken", label, beats_taken, beats_expected));
    if (received.size() != results_expected)
      fail($sformatf("%s: IDLE with %0d of %0d results", label, received.size(), results_expected));
  endtask

  task automatic wait_results(string label, int count);
    int cycles = 0;
    while (received.size() < count && cycles < IDLE_BOUND) begin
      @(posedge core_clk);
      cycles++;
    end
    if (received.size() < count)
      fail($sformatf("%s: %0d of %0d results within %0d core cycles", label, received.size(), count, IDLE_BOUND));
  endtask

  task automatic check_measured(string label, int index, logic [7:0] number);
    if (received.size() <= index)
      return;
    if (received[index].event_number !== number)
      fail($sformatf("%s: result %0d is of event %0d, expected %0d", label, index + 1, received[index].event_number,
                     number));
    else if (!measured(received[index]))
      fail($sformatf("%s: the track of event %0d was not measured: %s", label, number, describe(received[index])));
  endtask

  task automatic check_counters(string label, int results);
    reg_expect(ADDRESS_TRACKS_DROPPED, 32'd0, {label, ": TRACKS_DROPPED"});
    reg_expect(ADDRESS_HIT_EVENTS_DROPPED, 32'd0, {label, ": HIT_EVENTS_DROPPED"});
    reg_expect(ADDRESS_BEATS_DISCARDED, 32'd0, {label, ": BEATS_DISCARDED"});
    reg_expect(ADDRESS_RESULTS, results, {label, ": RESULTS"});
  endtask

  // ------------------------------------------------------------------
  // ENABLE cleared while a track waits for its event, before any beat of it
  // (waiting) or after half of its beats were taken (arrival)
  task automatic test_enable(bit in_arrival);
    logic [7:0] number = in_arrival ? 8'd6 : 8'd5;
    string label = either(in_arrival, "enable_arrival", "enable_waiting");
    track_word_t word;
    logic [15:0] hits[$];
    hit_beat_t beats[$];
    int first_part;
    longint cycles;

    power_on();
    load_table();
    set_enable(1'b1);
    reg_expect(ADDRESS_STATUS, 32'd1, "STATUS before the first track");

    // track of the event, then the first part of its beats
    word = ring_track(number, 120, 134);
    ring_hits(word, hits);
    event_beats(number, hits, beats);
    $display("%s: event %0d with %0d hits in %0d beats, segment %0d", label, number, hits.size(), beats.size(),
             RING_SEGMENT);
    track_queue.push_back(word);
    wait_tracks_taken(label);
    first_part = in_arrival ? beats.size() / 2 : 0;
    for (int b = 0; b < first_part; b++)
      beat_queue.push_back(beats[b]);
    wait_beats_taken(label);
    $display("%s: track of event %0d taken, %0d of %0d beats taken", label, number, beats_taken, beats.size());

    // clear ENABLE, then offer the rest
    set_enable(1'b0);
    for (int b = first_part; b < beats.size(); b++)
      beat_queue.push_back(beats[b]);
    poll_idle(label, 1, beats.size(), cycles);
    $display("FIGURE idle_cycles %0d", cycles);
    check_measured(label, 0, number);
    check_counters({label, " with ENABLE clear"}, received.size());

    // one more pair after ENABLE is set again
    set_enable(1'b1);
    word = ring_track(number + 8'd1, 100, 90);
    ring_hits(word, hits);
    event_beats(number + 8'd1, hits, beats);
    track_queue.push_back(word);
    foreach (beats[b])
      beat_queue.push_back(beats[b]);
    wait_results(label, 2);
    repeat (300) @(posedge core_clk);
    if (received.size() != 2)
      fail($sformatf("%s: %0d results for 2 tracks", label, received.size()));
    check_measured(label, 0, number);
    check_measured(label, 1, number + 8'd1);
    if (model.results.size() != 0)
      fail($sformatf("%s: %0d predicted results never came", label, model.results.size()));
    reg_expect(ADDRESS_STATUS, 32'd1, {label, ": STATUS at the end"});
    check_counters({label, " after ENABLE set again"}, 2);
    finish_bench();
  endtask

  // ------------------------------------------------------------------
  // Fabric reset between a cut write and the write behind it

  // W1 is accepted at edge E0 and waits, W2 waits in its address phase from
  // E1 on, and the reset falls offset ns after E1 for two fabric edges. Both
  // transfers end in reset, where the slave answers OKAY at once.
  task automatic cut_write_pair(real offset, output bit first_cut, output bit second_cut, output bit error);
    int edges;

    @(posedge ahb_hclk);
    #(HCLK_DRIVE);
    drive_transfer(CUT_FIRST_ADDRESS, 1'b1);
    wait_ready(100, edges);

    // E0: reset offset ns after E1, released just after a rising edge
    fork
      begin
        #(HCLK_PERIOD + offset);
        ahb_hresetn = 1'b0;
        repeat (2) @(posedge ahb_hclk);
        #(HCLK_DRIVE);
        ahb_hresetn = 1'b1;
      end
    join_none
    #(HCLK_DRIVE);
    drive_transfer(CUT_SECOND_ADDRESS, 1'b1);
    ahb_hwdata = {16'd0, CUT_FIRST_DATA};

    // W1 data phase, W2 held
    wait_ready(100, edges);
    first_cut = !edge_hresetn;
    error = edge_hresp;
    #(HCLK_DRIVE);
    drive_idle();
    ahb_hwdata = {16'd0, CUT_SECOND_DATA};

    // W2 data phase
    wait_ready(100, edges);
    second_cut = !edge_hresetn;
    error |= edge_hresp;
    while (!ahb_hresetn)
      @(posedge ahb_hclk);
  endtask

  task automatic test_fabric_reset_write();
    logic [15:0] first_before;
    logic [15:0] second_before;
    logic [31:0] first_after;
    logic [31:0] second_after;
    logic [31:0] control;
    bit first_cut;
    bit second_cut;
    bit error;
    bit trial_failed;
    int failed = 0;
    int first_written = 0;
    real offset;

    power_on();
    set_enable(1'b1);
    $display("fabric_reset_write: %0d reset offsets from %.2f ns after E1 in steps of %.2f ns", RESET_OFFSETS,
             RESET_FIRST, RESET_STEP);
    $display("fabric_reset_write: one fabric cycle %.2f ns longer before each", PHASE_STEP);
    for (int trial = 0; trial < RESET_OFFSETS; trial++) begin
      offset = RESET_FIRST + RESET_STEP * trial;
      trial_failed = 1'b0;

      // Stretch one fabric cycle on the idle bus. At a whole ratio of the
      // clocks, such as 8 to 3 at 7.5 ns, their edges otherwise meet at only a
      // few phases, and the fault window can lie between them.
      @(posedge ahb_hclk);
      hclk_stretch = PHASE_STEP;
      repeat (2) @(posedge ahb_hclk);

      // distinct earlier values, read back
      first_before = 16'h1000 + 16'(trial);
      second_before = 16'h5000 + 16'(trial);
      reg_write(CUT_FIRST_ADDRESS, {16'd0, first_before});
      reg_write(CUT_SECOND_ADDRESS, {16'd0, second_before});
      reg_expect(CUT_FIRST_ADDRESS, {16'd0, first_before}, "earlier value of FIELD[2]");
      reg_expect(CUT_SECOND_ADDRESS, {16'd0, second_before}, "earlier value of FIELD[1]");

      // cut pair and the wait after the reset
      cut_write_pair(offset, first_cut, second_cut, error);
      if (!first_cut || !second_cut || error) begin
        fail($sformatf("offset %.2f ns: W1 ended %s, W2 ended %s, response %s", offset,
                       either(first_cut, "in reset", "before the reset"),
                       either(second_cut, "in reset", "after the reset"), either(error, "ERROR", "OKAY")));
        trial_failed = 1'b1;
      end
      reg_read(CUT_FIRST_ADDRESS, first_after, REPLY_LIMIT);
      reg_read(CUT_SECOND_ADDRESS, second_after);
      reg_read(ADDRESS_CONTROL, control);

      if (second_after !== {16'd0, second_before}) begin
        fail($sformatf("offset %.2f ns: %03h reads %h after the cut write of %h to %03h, expected %h", offset,
                       CUT_SECOND_ADDRESS, second_after, CUT_FIRST_DATA, CUT_FIRST_ADDRESS, second_before));
        trial_failed = 1'b1;
      end
      if (first_after !== {16'd0, first_before} && first_after !== {16'd0, CUT_FIRST_DATA}) begin
        fail($sformatf("offset %.2f ns: %03h reads %h, neither %h nor %h", offset, CUT_FIRST_ADDRESS, first_after,
                       first_before, CUT_FIRST_DATA));
        trial_failed = 1'b1;
      end
      if (control !== 32'd1) begin
        fail($sformatf("offset %.2f ns: CONTROL reads %h, expected 1", offset, control));
        trial_failed = 1'b1;
      end
      if (first_after === {16'd0, CUT_FIRST_DATA})
        first_written++;
      if (trial_failed)
        failed++;
      if (verbose > 0)
        $display("  offset %6.2f ns: %03h %h, %03h %h%s", offset, CUT_FIRST_ADDRESS, first_after[15:0],
                 CUT_SECOND_ADDRESS, second_after[15:0], either(trial_failed, "  failed", ""));
      if (trial % 32 == 31)
        $display("fabric_reset_write: offsets up to %.2f ns done, %0d failed so far", offset, failed);
    end
    $display("fabric_reset_write: %0d of %0d offsets failed at core clock %.4f ns, W1 took effect at %0d", failed,
             RESET_OFFSETS, core_period, first_written);
    $display("FIGURE failed_offsets %0d of %0d", failed, RESET_OFFSETS);
    $display("FIGURE cut_writes_taken %0d", first_written);
    finish_bench();
  endtask

  // ------------------------------------------------------------------
  // Fabric reset on an idle bus, then the first read
  task automatic test_fabric_reset_ratio();
    logic [31:0] data;
    bit error;
    bit answered;
    longint released;
    longint reply;
    longint largest = 0;

    power_on();
    reg_expect(ADDRESS_CONTROL, 32'd0, "CONTROL after power-on");
    for (int trial = 0; trial < RATIO_RESETS; trial++) begin
      repeat (200 + 37 * trial) @(posedge ahb_hclk);
      #(HCLK_DRIVE);
      ahb_hresetn = 1'b0;
      repeat (2) @(posedge ahb_hclk);
      #(HCLK_DRIVE);
      ahb_hresetn = 1'b1;
      released = fabric_cycle;

      ahb_transfer(ADDRESS_CAPABILITY, 1'b0, 32'd0, data, error, answered, REPLY_LIMIT);
      reply = fabric_cycle - released;
      if (reply > largest)
        largest = reply;
      if (!answered) begin
        fail($sformatf("fabric reset %0d: CAPABILITY not answered within %0d fabric cycles at core clock %.4f ns",
                       trial + 1, REPLY_LIMIT, core_period));
        continue;
      end
      $display("fabric reset %0d: CAPABILITY %h, %s after %0d fabric cycles", trial + 1, data,
               either(error, "ERROR", "OKAY"), reply);
      if (error)
        fail($sformatf("fabric reset %0d: CAPABILITY answered ERROR", trial + 1));
      else if (int'(data[3:0]) != BUILD_LANES)
        fail($sformatf("fabric reset %0d: CAPABILITY reads %h, expected %0d lanes", trial + 1, data, BUILD_LANES));
      if (reply > REPLY_BOUND)
        fail($sformatf("fabric reset %0d: answered after %0d fabric cycles, bound %0d", trial + 1, reply,
                       REPLY_BOUND));
    end
    $display("FIGURE reply_cycles %0d", largest);
    finish_bench();
  endtask

  // Run
  initial begin
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    track_valid = 1'b0;
    track_data = '0;
    hit_valid = 1'b0;
    {hit_data, hit_keep, hit_first, hit_last, hit_event} = '0;
    result_ready = 1'b1;
    pass_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    model = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    #(0.1);
    $display("interface bench: test %s, core clock %.4f ns, fabric clock %.1f ns", test_name, core_period,
             HCLK_PERIOD);
    case (test_name)
      "enable_waiting": test_enable(1'b0);
      "enable_arrival": test_enable(1'b1);
      "fabric_reset_write": test_fabric_reset_write();
      "fabric_reset_ratio": test_fabric_reset_ratio();
      default: begin
        $display("ERROR: unknown test '%s'", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
