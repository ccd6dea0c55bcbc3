Specification
=============

``cherenkov_engine`` is the Cherenkov-angle reconstruction engine of the RICH
trigger processor. It is one flat block on IHP SG13G2, clocked at 120.24 MHz,
with ten SRAM macros and about 44,400 instances as placed with two builder
lanes (49,200 with four). Track states come in
from the south, hits from the west and register accesses from the east. One
result per track goes out to the north, and the track finder's 144-bit result
bus crosses the block from south to north through two flop stages.

What you see at the ports and registers, including every result figure, is
defined in the interface document. This document is the plan: units,
pipeline, memories, clocks, floorplan and budgets. The floorplan's arithmetic
and coordinates are in the floorplan document.

Data flow
---------

A track passes through four steps, each owned by one unit.

1. ``ring_setup`` computes the ring center, the window origin and the start
   values of the builder lanes, with one shared 17 x 17 multiplier.
2. ``map_builder`` walks the 64 x 64 window with ``LANES`` ``builder_lane``
   units. Each lane produces one map entry a cycle by forward differences of
   the squared radius, an integer square root and the angle scale, and writes
   it into map buffer n mod 2 for track n.
3. When the build is done and the event's hits are complete,
   ``hit_replay`` reads the event's hits from their hit buffer, and
   ``lookup_crossbar`` sends each hit in the window to its map bank. The read
   entries update ``angle_histogram``. The builder meanwhile goes on with
   track n+1 in the other map buffer.
4. When no read is outstanding, ``peak_finder`` scans the histogram, computes
   the result and clears the histogram. The map buffer is then released.

Steps 1 and 2 start on the track alone. Only step 3 waits for the event's
hits, so a large event that is still arriving does not hold up the walk of
its track. In steady state the builder sets the interval: 4,096 / ``LANES``
cycles per track. Steps 3 and 4 of one track must fit into that interval (see
Budgets).

Grades
------

The block is built in two grades from one RTL, and the four-lane grade has
two later forms from ECOs on its routed layout (release 1.2 and release 1.3,
in the table below and their own sections). The top's ``LANES`` default is
the macro ``CHERENKOV_LANES``, 2 when it is not defined. Each grade has its
own design description, build folder, sign-off variant and hand-off views.
These four grades fill the same slot: die, pins, supply straps, reserved
Metal5 tracks and the three layout rules are the same. Release 2.0 lays
release 1.3's function out anew in a smaller slot, as the grade
``lanes4_compact`` (section Release 2.0 compact grade). Release 2.1 lowers
its power as ``lanes4_lp``, and release 2.2 runs that engine at 7.5 ns as
``lanes4_fast`` (sections Release 2.1 low-power grade and Release 2.2 speed
grade).

.. list-table::
   :header-rows: 1

   * - grade
     - ``LANES``
     - cycles per track
     - build
     - sign-off name
   * - two-lane (release 1.0)
     - 2
     - 2,048
     - ``make signoff``
     - ``cherenkov_engine``
   * - four-lane (release 1.1)
     - 4
     - 1,024
     - ``make signoff GRADE=lanes4``
     - ``cherenkov_engine-lanes4``
   * - four-lane with the result's segment (release 1.2)
     - 4
     - 1,024
     - ``make signoff GRADE=lanes4_eco``
     - ``cherenkov_engine-lanes4_eco``
   * - four-lane with stall causes in ``STATUS`` (release 1.3)
     - 4
     - 1,024
     - ``make signoff GRADE=lanes4_metal``
     - ``cherenkov_engine-lanes4_metal``
   * - four-lane in the compact slot (release 2.0)
     - 4
     - 1,024
     - ``make signoff GRADE=lanes4_compact``
     - ``cherenkov_engine-lanes4_compact``
   * - low-power four-lane in the compact slot (release 2.1)
     - 4
     - 1,024
     - ``make signoff GRADE=lanes4_lp``
     - ``cherenkov_engine-lanes4_lp``
   * - speed grade at 7.5 ns in the compact slot (release 2.2)
     - 4
     - 1,024
     - ``make signoff GRADE=lanes4_fast``
     - ``cherenkov_engine-lanes4_fast``

Release 1.2 changes the four-lane grade by a functional ECO on its routed
database, as a block is changed after its layout is frozen, and calls the
result the grade ``lanes4_eco``. The two-lane and four-lane grades stay
release 1.1's design. The committed RTL and testbench are release 1.1's, and
the ECO grade's sources are a copy with the patches in ``eco/`` applied. The
ECO is described in the section Release 1.2 ECO below. Release 1.3 changes
release 1.2's grade once more, by a metal-only change on its spare cells, and
calls the result ``lanes4_metal`` (see Release 1.3 metal fix).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - unit
     - function
     - estimate, cells
   * - ``track_input``
     - skid buffer at the pins and a four-deep track queue
     - 900
   * - ``ring_setup``
     - ring center, window origin, lane start values
     - 1,500
   * - ``config_registers``
     - segment table, control, status, counters, capability; core side of
       the register handshake
     - 4,000
   * - ``ahb_bridge``
     - AHB-Lite slave in the fabric domain, request and acknowledge levels
     - 400
   * - ``map_builder``, ``builder_lane`` x ``LANES``
     - window walk, squared radius, square root, angle scale, writes
     - 11,000
   * - ``map_bank_port`` x 8
     - builder write or lookup read for one bank; read data captured at the
       macro pins
     - 1,000
   * - ``hit_input``
     - skid buffer, event assembly, packing of kept slots into full words,
       hit count, 2,048-hit cap
     - 900
   * - ``hit_replay``
     - reads an event's words once per track; masks slots beyond the count
     - 400
   * - ``lookup_crossbar``
     - window test, bank and word address, eight-deep queue per bank with
       admission control
     - 2,500
   * - ``angle_histogram``
     - 128 saturating 12-bit bins, four update ports
     - 6,500
   * - ``peak_finder``
     - three-bin peak, centroid, photons, quality, clear
     - 900
   * - ``result_output``
     - skid buffer on the result port
     - 200
   * - ``pass_through``
     - two flop stages, cleared in reset, never gated
     - 300
   * - ``engine_control``
     - event pairing, hit and map buffer ownership, result order,
       throughput counters
     - 500

Every kit cell that the RTL names sits behind a wrapper: ``sram_512x32`` and
``sram_512x64`` (self-test port tied off, ``A_DLY`` tied to 1), ``clock_gate``
(``sg13g2_slgcp_1``, test enable from ``scan_en``), ``sync_2ff`` and
``reset_sync`` (test-mode bypass to the reset port).

Clock gates sit in front of each builder lane, each histogram bin, each
segment of the table, the peak finder and the lookup queues. The pass-through
is never gated.

Unit interfaces
---------------

Every core unit has ``clk`` and ``rst_n`` (the synchronized core reset) and,
where it holds a clock gate, ``test_enable`` (``scan_en``). Handshakes named
``*_valid`` and ``*_ready`` follow the rule of the stream ports: a transfer
takes place on an edge at which both are high, and the sender holds its data
until then. Signed values are two's complement.

Lane start values
~~~~~~~~~~~~~~~~~

With ``fx``, ``fy`` from the interface document, lane k starts at its first
pixel with offsets ``a0`` and ``b0`` and walks an inner and an outer
direction:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - pixels of lane k
     - ``du[0] = k[0]``, ``dv[0] = k[1]``
     - ``du[0] = k``
   * - writes bank
     - k
     - k (``dv`` even) and k+2 (``dv`` odd), in turn
   * - ``a0``, ``b0``
     - ``-504 - fx + 16 k[0]``, ``-504 - fy + 16 k[1]``
     - ``-504 - fx + 16 k``, ``-504 - fy``
   * - inner step
     - ``du += 2``, 32 a line
     - ``dv += 1``, 64 a line
   * - outer step
     - ``dv += 2``, 32 lines
     - ``du += 2``, 32 lines
   * - start ``rsq``
     - ``a0^2 + b0^2``
     - ``a0^2 + b0^2``
   * - first inner difference, its step
     - ``64 a0 + 1024``, 2048
     - ``32 b0 + 256``, 512
   * - first outer difference, its step
     - ``64 b0 + 1024``, 2048
     - ``64 a0 + 1024``, 2048

Along a line a lane adds the inner difference to ``rsq`` and the inner step
to the difference. At the end of a line it adds the outer difference to the
``rsq`` of the line's first pixel, adds the outer step to the outer difference,
and restarts the inner difference from its first value. ``rsq`` stays below
2^20, and both differences fit in 18 signed bits.

The pixel (du, dv) lies in bank ``{dv[0], du[0]}``, word
``{dv[5:1], du[5:2]}``, half ``du[1]`` (0: bits 15:0, 1: bits 31:16). The
entry is written into both halves of the data with the write mask on one
half.

``ring_setup``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``in_valid``, ``in_ready``
     - in, out
     - one track to set up
   * - ``x``, ``y``, ``tx``, ``ty`` [15:0], ``segment`` [3:0]
     - in
     - track fields
   * - ``segment_fields`` [95:0]
     - in
     - the six fields of segment ``segment`` (field f at bits 16f+15:16f),
       from ``config_registers`` without a register; captured in the cycle of
       the ``in`` transfer
   * - ``out_valid``, ``out_ready``
     - out, in
     - the results below, held until taken
   * - ``origin_u``, ``origin_v`` [16:0]
     - out
     - ``ou``, ``ov``, signed
   * - ``scale`` [15:0], ``segment_out`` [3:0]
     - out
     - passed to the lanes
   * - ``lane_rsq`` [LANES*20-1:0]
     - out
     - start ``rsq`` of lane k at bits 20k+19:20k
   * - ``lane_inner``, ``lane_outer`` [LANES*18-1:0]
     - out
     - first inner and outer difference of lane k, signed

``map_builder``
~~~~~~~~~~~~~~~

It holds the start values of the next track in a second register of each
lane, so that the walk of one track follows the last step of the previous one
without a gap. Tracks go to map buffers 0 (A), 1 (B), 0, and so on, starting at
0 after reset. A walk starts only when its buffer is free.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``next_valid``, ``next_ready``, and the ``ring_setup`` outputs but the
       origin
     - in, out
     - start values of the next track
   * - ``buffer_free`` [1:0]
     - in
     - map buffer b may be written
   * - ``started``, ``started_buffer``
     - out
     - pulse: the walk of the track taken last has started into that buffer
   * - ``built_soon``, ``built``, ``built_buffer``
     - out
     - pulses: the last entry of a track is written in the next cycle, and
       has been written
   * - ``wr_valid``, ``wr_buffer``, ``wr_half`` [LANES-1:0]
     - out
     - one write per lane and cycle
   * - ``wr_bank`` [LANES*2-1:0], ``wr_word`` [LANES*9-1:0],
       ``wr_entry`` [LANES*16-1:0]
     - out
     - bank, word and entry of lane k's write

``map_bank_port``
~~~~~~~~~~~~~~~~~

One for each bank k of each buffer. It takes lane (k mod ``LANES``)'s write
when ``wr_buffer`` and ``wr_bank`` name it, and queue k's read when the read's
buffer names it. The two never meet, because a buffer is either built or looked
up. It drives the ``sram_512x32`` wrapper and captures the read data at the
macro pins in the cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``wr_valid``, ``wr_buffer``, ``wr_bank``, ``wr_word``, ``wr_half``,
       ``wr_entry``
     - in
     - the lane's write
   * - ``rd_valid``, ``rd_buffer``, ``rd_word`` [8:0], ``rd_half``
     - in
     - the queue's read
   * - ``sram_*``
     - out, in
     - the wrapper's pins
   * - ``q_valid``, ``q_half``, ``q_data`` [31:0]
     - out
     - the read's data, one cycle after ``rd_valid``

``hit_input``
~~~~~~~~~~~~~

It fills the free hit buffer with the event's hits packed into full words
(hit j of the event in word j / 4, slot j mod 4) and reports each completed
event, with a count of 0 to 2,048. An event without hits writes nothing and
still takes a buffer, so that pairing treats every event alike.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - the hit port and ``enable``
     - in, out
     - as in the interface document
   * - ``buf_wr_valid``, ``buf_wr_buffer``, ``buf_wr_address`` [8:0],
       ``buf_wr_data`` [63:0]
     - out
     - one word write
   * - ``event_valid``, ``event_ready``, ``event_buffer``,
       ``event_number`` [7:0], ``event_count`` [11:0]
     - out, in, out
     - a completed event, in arrival order
   * - ``hit_release`` [1:0]
     - in
     - pulse: hit buffer b is free again
   * - ``hits_dropped`` [2:0], ``beats_discarded`` [15:0]
     - out
     - counter increments of the cycle (hits dropped, beats discarded)

``hit_replay``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``start_valid``, ``start_ready``, ``start_buffer``,
       ``start_count`` [11:0]
     - in, out
     - replay one event for one track
   * - ``buf_rd_valid``, ``buf_rd_buffer``, ``buf_rd_address`` [8:0]
     - out
     - one word read
   * - ``buf_rd_data0``, ``buf_rd_data1`` [63:0]
     - in
     - the two hit buffers' outputs, captured at the macro pins
   * - ``beat_valid``, ``beat_hits`` [63:0], ``beat_mask`` [3:0]
     - out
     - a captured word, with the slots below the count marked
   * - ``stall``
     - in
     - from the crossbar's register; no read is started while it is high
   * - ``done``
     - out
     - pulse: the last beat has been delivered

The top connects ``buf_wr_*`` and ``buf_rd_*`` to the two ``sram_512x64``
wrappers. A buffer is written only while it is filled and read only while it
is full, so the two never meet.

``lookup_crossbar``
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``beat_valid``, ``beat_hits``, ``beat_mask``
     - in
     - from the replay; every delivered beat must be taken
   * - ``stall``
     - out
     - from a flop
   * - ``origin_u``, ``origin_v`` [16:0]
     - in
     - window of the track, stable during its replay
   * - ``rd_valid`` [3:0], ``rd_word`` [35:0], ``rd_half`` [3:0]
     - out
     - the head of bank k's queue, to both ports of bank k
   * - ``idle``
     - out
     - no hit is in the crossbar

A beat is admitted only when every bank's free entries cover its own
requests and those of the beats already past the admission point, so no queue
can overflow. The stall is registered, so beats already read from the hit
buffer keep arriving for two cycles after it rises; admission accounts for
them.

``angle_histogram``
~~~~~~~~~~~~~~~~~~~

Port k takes only bank k's reads, so two reads never meet at one port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``port_valid``, ``port_half`` [3:0], ``port_word_a``,
       ``port_word_b`` [127:0]
     - in
     - bank k's read data from buffers A and B
   * - ``port_buffer``, ``segment``
     - in
     - the buffer looked up and the track's segment
   * - ``clear``
     - in
     - pulse: every bin to 0 at the next edge
   * - ``read_index`` [6:0], ``read_count`` [11:0]
     - in, out
     - one bin, without a register
   * - ``idle``
     - out
     - no update in flight

The first stage selects the buffer and the half, tests the entry and forms the
bin index. In the second, every bin compares all four indices, counts the
matches and adds them with saturation.

``peak_finder``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``start``
     - in
     - pulse: the histogram of the track is complete
   * - ``read_index``, ``read_count``
     - out, in
     - the histogram's read port
   * - ``clear``
     - out
     - pulse to the histogram once the scan is done
   * - ``done``, ``angle`` [9:0], ``photons`` [11:0], ``quality`` [7:0],
       ``no_peak``
     - out
     - pulse and the result, held until the next start

``engine_control``
~~~~~~~~~~~~~~~~~~

It takes each track from the queue into a result entry, and a track without
``no_track`` into ring setup as well, before the track is paired. It then
pairs the track with the oldest completed hit event as the interface document
states, and keeps the outcome (measured or dropped, hit buffer, hit count) in
the track's entry. The next track leaves the queue once the previous one is
paired, so at most one track is set up ahead of its pairing. This bounds the
walks spent on tracks that pairing drops to one, and the track port still
stalls while hits are missing.

Each map buffer keeps its track's window origin, segment and entry from the
start of its walk to the end of its lookup. When the build is done, the
replay starts once the track is paired as measured and the histogram is free;
a map whose track was dropped is released unread. The peak finder starts when
the replay is done and the crossbar and histogram are idle. The unit then
releases the map buffer and, after the last track that uses it, the hit
buffer, and sends every result in the order of the track transfers. A dropped
track that was set up keeps its entry until its map is released, so no entry
is reused while a map still refers to it. Tracks that are not measured take
their place in the same order, so their results never overtake a measured
track's.

Hit path
--------

A hit reaches its bin in seven cycles from the hit buffer's output, one inside
the requirement's eight:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - unit
     - step
   * - 1
     - ``hit_replay``
     - capture at the hit buffer pins
   * - 2
     - ``lookup_crossbar``
     - window test, bank, word and half
   * - 3
     - ``lookup_crossbar``
     - entry into the bank's queue
   * - 4
     - ``map_bank_port``
     - bank read; the queue head drives the address across the die
   * - 5
     - ``map_bank_port``
     - capture at the bank pins
   * - 6
     - ``angle_histogram``
     - buffer and half select, entry test, bin index
   * - 7
     - ``angle_histogram``
     - bin update

A hit that waits behind another of its bank adds one cycle for each. A beat
enters the bank queues whole, so a hit can also wait for a beat ahead of it
that another bank holds up. An
assertion in the design checks the seven cycles for a hit that finds its
queue empty, and another that no queue overflows.

Budgets
-------

Per track, with four lanes, the lookup and peak steps must fit into the
builder's 1,024 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - cycles
     - basis
   * - replay of 2,048 hits
     - 512
     - one word of four hits a cycle, no bank conflict
   * - queue drain and hit path
     - 14
     - eight queue entries and the six cycles behind the queue
   * - peak scan
     - 131
     - one bin a cycle with a three-bin window, and the pipeline
   * - centroid and quality
     - 40
     - sequential division, 24 and 8 quotient bits
   * - clear, hand-over
     - 3
     - one-cycle clear, start of the next replay
   * - total
     - 700
     - leaves 324 cycles for conflicts and stalls

With two lanes the interval is 2,048 cycles and the same steps leave more
room. Bank conflicts lengthen the replay; an event of 2,048 hits that all fall
in one bank takes 2,048 cycles to replay and lowers the rate for that track.

Large events set a second bound at four lanes. With single-track events of
2,048 hits at one beat a cycle, the hit buffer of event n+2 is freed when the
replay of track n ends, about 1,024 cycles plus the replay after the walk of
track n started, and the refill takes another 512 cycles. If the setup waited
for the event to be complete, the walk of track n+2 would start after the
refill, later than the builder's 2,048 cycles after the walk of track n (the
first four-lane RTL measured 1,079.5 cycles per track in the large-event run).
Because the setup and walk start on the track alone, the event only has to be
complete when the replay of its track starts, one walk later, and the builder
keeps its 1,024 cycles.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 38 8 22 32

   * - macro
     - count
     - size, um
     - use
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8
     - 416.64 x 191.34
     - map buffers A and B, four banks each
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - hit buffers, 512 words of four hits, alternating by event

Clock-to-output is 6.45 ns (512 x 32) and 6.50 ns (512 x 64) at the slow corner,
so read data goes straight into flops at the macro pins. Hold at the slow
corner is up to 0.85 ns on the address and 0.91 to 1.11 ns on data and mask.
Each macro therefore has its own clock leaf cluster with its bank-port flops,
and its clock pin is clocked about 0.3 ns ahead of those flops. That early
clock adds margin to the read and removes about 0.3 ns of hold delay from every
input, while the address path keeps about 5 ns of setup to spare.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - clock
     - period
     - pin
     - use
   * - ``core_clk``
     - 8.3167 ns
     - south, middle
     - everything but the bridge
   * - ``ahb_hclk``
     - 20 ns
     - east, middle
     - ``ahb_bridge``, asynchronous to ``core_clk``

In the ``shift`` mode both clock pins run at 25 MHz (40 ns), in the tester's
cycle, which every procedure of the test protocol uses for shift and capture
alike. A pattern tool orders each cycle as force, measure, pulse, so:

* every input is forced at 0 ns, every output is strobed at 15 ns, and both
  clocks are high from 20 to 30 ns (``create_clock -waveform {20 30}``);
* an input changes 20 ns after the rising edge of the cycle before (at 20 ns
  plus the 40 ns period, which is 0 ns of the next cycle), so every input,
  scan and functional alike, and ``scan_en`` against both clocks, has an
  input delay of at most 20 ns and at least 0 ns;
* an output is strobed 35 ns after the edge that launches it (15 ns plus the
  period, less 20 ns), 5 ns before the next edge may change it, so every
  output has an output delay of at most 10 ns (40 less 30, with the strobe in
  the middle of the 10 ns window) and at least 0 ns;
* the generator of the protocol takes the force at the input delay's maximum
  after the edge of the cycle before, (20 + 20) mod 40 = 0 ns, and the strobe
  in the middle of the output window, (20 + 40 - 10 / 2) mod 40 = 15 ns. Both
  stay inside their windows for a clock insertion delay of up to 5 ns, against
  the limit of 3.5 ns below.

These budgets are tighter than the functional budgets that the ``shift`` mode
kept until release 1.3, as they must be, since the tester drives and strobes
every port in the same cycle. The locked scan port budgets (at least 10 ns in
and out) are met. ``test_mode`` is held at 1. The resets keep their bound of
one core period from their pins and no hold check, since the tester changes
them only with the clocks stopped. The two clocks never pulse in the same
capture cycle (see Test), which is the reason for the ``shift`` mode's false
hold paths between them. The ``func`` mode is unchanged.

Every clock net from the pin to the last buffer level routes on Metal4 and
Metal5 only, at double width and spacing. Each clock buffer and gate keeps four
free sites on each side, so that the router can stack the vias to its pins
straight up to Metal4. The core tree has at most 3.5 ns of
insertion delay and 0.6 ns of skew over all core registers and macro clock
pins, measured by the project's own script at the slow and fast corners.

Each reset enters through ``reset_sync``: it asserts at once and releases two
edges after the pin rises. In test mode the pin drives the reset directly.
``core_rst_n`` may rise at any time. ``ahb_hresetn`` must rise synchronously to
``ahb_hclk``, as AHB-Lite's HRESETn does, within the AHB-Lite inputs' 8.0 ns.
The bridge's catch flop, which holds ``ahb_hreadyout`` low for a transfer
accepted in the two edges before the synchronizer releases the bridge, is
cleared by the pin itself, and its input can be 1 at the release when a master
runs through the reset. The functional constraints therefore time the release
with recovery and removal into that flop and into the fabric reset
synchronizer.

The register bridge is the only crossing between the clocks. The fabric side
takes the address phase (address, write flag, size) into registers of its own
when it accepts a transfer. The address, write flag and write data towards the
core have no reset and load only in the fabric cycle that raises the request
level (once the core's acknowledge is low and, after a fabric reset, once the
wait below has passed), from those registers and from ``ahb_hwdata``, which the
master holds through the wait states. They are held until the next request
rises, so a transfer accepted during or just after a fabric reset cannot change
the address or data of a request that the core has caught. The core side
synchronizes the request with ``sync_2ff``, acts on its rising edge, holds the
read data and raises an acknowledge level, which the fabric synchronizes in
turn. Each side lowers its level when it sees the other's rise, so the
handshake has four phases. The core side also drives a ready level. Reset
clears it. After the reset the core keeps
it low for 16 core cycles and then until it sees the request low, and it
ignores the request while ready is low. The fabric answers every transfer
with ERROR while it sees ready low, and ends a waiting transfer the same way
when ready falls. It starts a request only when it sees the acknowledge low,
and its acknowledge synchronizer resets to 1, so after a fabric reset it waits
for a real low. The sixteen cycles exceed the fabric's synchronizer latency
and one accepted transfer, so a short core reset is always seen.

A fabric reset can cut a request short after the core has taken it, and the
core then answers it late. Without a wait, a slow core would answer the cut
request after the bridge had raised the next, and that read would return the
data of the cut request, as the testbench's fabric reset run shows with the
core clock at 50 and 55 ns against the fabric's 20 ns. The core therefore
toggles a tick level in every cycle, which the fabric synchronizes, and after a
fabric reset the bridge counts 16 changes of the tick, each at least one core
cycle after the last. Near two core cycles to one fabric cycle the tick's
samples seldom change, and at exactly that ratio never, so the bridge also
counts changes of an echo level. It sets ``echo_request`` to the inverse of
the echo that it sees, and the core returns the request through a two-flop
synchronizer and one flop as its echo. The echo changes only when asked, the
bridge sees every change, and each comes at least three core edges after the
one before, so 16 echo changes stand for at least 45 core cycles at any ratio.
The wait ends when either count reaches 16. Away from the 2:1 ratio the tick's
count ends first. A read of ``CAPABILITY`` right after a fabric reset is
answered 27 to 65 fabric cycles after the release with the core clock at 7.5,
8.3167, 20, 40 or 60 ns, and 70 to 72 at 9 to 10.02 ns, where the echo's count
ends the wait (the interface bench's fabric reset run). The bridge then waits for the
acknowledge to be low as usual before it starts a request. By then the core
has seen the request low and finished any request that it took. A transfer
accepted meanwhile gets wait states. ``make bench-clock-ratio`` runs the
locked bench's fabric reset run at fifteen core clock periods (7.4925, 7.5,
7.5075, 8.3167, 9, 9.99, 10, 10.02, 20, 30, 40, 48, 50, 55 and 60 ns), and
``make bench-interface`` reads ``CAPABILITY`` after a fabric reset at 9, 9.99,
10 and 10.02 ns.

Test
----

Scan is full in both domains. Chains 0 to 7 hold core flops and chain 8 the
fabric flops, so no chain crosses a clock. In the ``shift`` mode both clock
pins run at 25 MHz, ``test_mode`` is held high by case analysis and
``scan_en`` is timed as an input, so shift and capture paths are both checked
at 25 MHz, in the tester's cycle given under Clocks and resets. Shift pulses
both clocks. Capture has one procedure for each clock, which pulses that clock
and holds the other at 0: at the fast corner the core registers are clocked
about 0.5 ns after the fabric registers, so with both pulsed the bridge's
request, address and write data could change before the core side's first
stages sample them. The ``func`` mode holds both low. Flops are swapped for scan flops
after the floorplan and stitched by location after the first global placement.
No chain ends on a synchronizer's first stage. The RTL declares the scan ports
and drives ``scan_out`` low until the chains are stitched.

Size
----

The requirements estimate about 33,000 instances as placed. The first
synthesis and placement measured 37,101 synthesized cells and 43,474
instances with two lanes (40,969 and 47,641 with four), and ``LANES`` = 2 is
the lowest value that the throughput figures accept. The planned size is
therefore corrected to about 44,400 instances as placed with two lanes, taken
from the routed block of run ``clock-wires``:

.. list-table::
   :header-rows: 1

   * - origin
     - instances
   * - synthesized logic, 157 clock gates included
     - 27,346
   * - scan flops
     - 7,368
   * - repair buffers (1,375 in the ``scan_en`` tree and 1,319 in the core
       reset tree, both at the library's fanout limit of 8)
     - 6,629
   * - clock tree buffers and inverters
     - 1,661
   * - port buffers
     - 619
   * - hold cells
     - 576
   * - tie cells, one for up to eight loads
     - 175
   * - antenna diodes
     - 5
   * - SRAMs
     - 10
   * - total
     - 44,389

The synthesized logic and flops alone are 34,714 cells, so no setting of the
layout flow reaches 33,000. Neither padding nor a cut in function is used to
move the count.

The four-lane grade's first synthesis of its RTL gave 41,498 cells, of which
8,201 are flops, and its first routed block (run ``lanes4-first``) holds
49,223 instances at 54.7% utilization of the same core. Its planned size is
therefore about 49,200 instances as placed, at 55% utilization:

.. list-table::
   :header-rows: 1

   * - origin
     - instances
   * - synthesized logic and flops, clock gates included
     - 39,014
   * - repair buffers
     - 7,094
   * - clock tree buffers and inverters
     - 1,714
   * - hold cells
     - 608
   * - port buffers
     - 601
   * - tie cells
     - 176
   * - antenna diodes
     - 6
   * - SRAMs
     - 10
   * - total
     - 49,223

``make instance-count`` and ``make utilization-check`` report each grade
against its own plan (44,400 instances and 52% for two lanes, 49,200 and 55%
for four) and fail beyond 5% of the count or 4 points of utilization, which
catches a repair or tree that grows out of bounds. Area recovery is not used,
since both grades close in the slot. Its candidate is one clock gate per
register field of the configuration registers in place of a hold multiplexer
on each field (about 1,500 cells and 25,000 um2). Dropping the reset of
datapath registers recovers almost nothing, because every flop of the library
has a reset pin and a tie would replace the reset tree's leaf buffer.

The ECO grade keeps the four-lane layout and adds to it. Its plan is the
four-lane block (49,223 instances), the functional patch's estimate of 142
cells and the 637 spare and tie cells, about 50,000 instances at 55%. The
grade's build (run ``eco-first``) holds 49,992 instances at 55.0%.

Release 1.2 ECO
---------------

The output formatter needs each result's mirror segment, so that it can align
the segment downstream without keeping a copy of the track. The ECO puts the
segment of the track transfer into ``result_data[61:58]``. It is 0 whenever
``no_track`` is set, dropped or not, and the track's segment on every other
result. Bits 63:62 stay reserved at 0. No other bit, port, register, latency
or rate changes.

The segment is taken from the track queue's head (``queue_data[67:64]``) in
the cycle of the order push and is stored with the track in the engine
control's result-order queue, beside the track and event numbers. It leaves
with the result through the result output's output and skid registers. The
lookup's current segment is never used, since the setup and walk of the next
track can run ahead of the pairing.

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_engine_control.order[0..7][30:27]``
     - new, 32 scan flops on the core reset, stitched into the chains of the
       nearest queue registers and clocked by four new leaf buffers on
       ungated ``core_clk`` branches
   * - ``u_result_output.result_data[61:58]``
     - changed: cell, place, chain position and clock leaf kept, data input
       cone replaced
   * - ``u_result_output.skid_data[61:58]``
     - changed, as above

The patch is computed, not written by hand. The synthesis of the patched
sources is the target netlist. ``flow/scripts/eco_patch.py`` simulates the
base's final netlist and the target with the same random values on every
register, port and macro output, takes a target net from the layout wherever
an equal net exists there, and copies the gates of the rest. The patch so
found has 106 gates and the 32 registers, and the ten gates of the old data
inputs drive nothing once they are replaced, so the layout script removes
them. Sign-off's equivalence check proves the final netlist against the target.

The estimate of the patch is 142 cells: the 106 gates and 32 registers, and a
leaf buffer for every eight new registers. Its nets are the 221 nets on their
pins in the target, a scan input and output net for each new register, and a
leaf, branch and scan enable net for every eight, 297 nets. The sign-off
variant caps the patch at twice the estimate, 284 cells added and 594 nets
rerouted, once the spares are taken off.

Spare cells for later metal-only changes are placed while the base layers are
open: 49 islands on a seven by seven grid over the core, moved off the SRAMs,
each of two NAND, two NOR, two inverters, two multiplexers, a buffer and a scan
flop, 490 cells or 1% of the standard cells, with three tie cells of their
own, 147 ties in all. The spare flops are neither clocked nor stitched, and
are named ``spare_*``, which the scan shift, floorplan and scan view steps
skip and count. ``make spare-check`` checks the islands, their ties and their
reach (every logic cell within 300 um of an island).

Release 1.3 metal fix
---------------------

When the trigger stalls, slow control reads ``STATUS`` to find which side
holds the engine, and the ``IDLE`` bit alone cannot tell. Release 1.3 gives
``STATUS`` three stall bits (bit 1 ``TRACK_PENDING``, bit 2
``RESULT_WAITING``, bit 3 ``HIT_EVENT_HELD``) and ``CAPABILITY`` bits 7:4 the
revision of the register map (``REVISION``, 1 wherever ``STATUS`` carries the
stall causes, so in this grade, ``lanes4_compact``, ``lanes4_lp`` and
``lanes4_fast``). The interface document defines the bits, the stall that
shows each and the one-cycle lag of ``IDLE`` behind bits 1 and 2 (section
Stall causes). No other bit, port,
register, latency or rate changes.

The change is a metal fix on release 1.2's routed layout. Spare cells placed
in release 1.2 are taken into use, and only metal and via layers change. The
grade is ``lanes4_metal``. Its sources are release 1.2's patched copy with one
more pair of patches from ``eco/`` applied after release 1.2's, and the
release 1.1 and 1.2 grades still build to their release DEFs. ``STATUS`` stays
out of the reference model, which is untimed, and the bench patch changes only
the checks that the new values contradict.

All sources are register nets of the layout: the track input's ``pin_valid``
and count and the order queue's count (bit 1), the result output's
``result_valid`` and ``skid_valid`` (bit 2), and the hit input's event valid
(``report_pending`` selected by ``report_next``) with the engine control's
``current_valid`` (bit 3). Each bit is gated by a read of ``STATUS``, and
bit 4 (``REVISION`` = 1) by a read of ``CAPABILITY``, in the cycle in which the
read-data register takes the word. The result joins the old data input of
``u_config_registers.bridge_read_data[1]`` to ``[4]``, the only registers that
change. They are core-clock scan flops, so the new paths run from the engine
control in the centre to the configuration registers in the east as
single-cycle ``core_clk`` paths with no exception. No new state is needed, so
no spare flop is used and the clock tree is untouched.

``flow/scripts/metal_map.py`` (``make metal-lists GRADE=lanes4_metal``) maps
the change onto the spare kinds (NAND2, NOR2, inverter, MUX2, buffer). It
simulates release 1.2's final netlist with 8,192 random patterns, half of them
with the word address of ``STATUS`` or ``CAPABILITY``, and taps a layout net
wherever one carries a term's value or its complement. It found nets for the
capture condition (a read in this cycle), parts of the address decode and the
two queues' counts, and builds the rest from NAND2, NOR2 and MUX2 cells. A
MUX2 with one input left on its tie computes a AND NOT b, which avoids
inverters. The final gate of each bit is a MUX2 that takes the old data input
or the new bit. Each gate takes the nearest free spare of its kind. A wire
longer than 330 um gets a repeater (a spare buffer, or else an island's
inverter pair), and a tapped net that would pass the fanout limit of 8 gets a
spare buffer. Before the layout is touched, the map simulates the patched
netlist against the synthesis of the twice-patched sources and stops unless
all register inputs and outputs agree in all patterns. It writes the
connection list (``eco/metal_connections.txt``: instance, pin, net, the tie
net that the pin leaves, and the cell's place) and the list of spares in use
(``eco/metal_spares.txt``). Both are committed, and the layout step stops when
the build's lists differ from them (``make metal-lists-check``). The floorplan
document gives the islands in use (section Spares in use).

The estimate and the sign-off goals come from the connection list, and replace
the plan's estimate of about 15 spare cells and 30 nets. The spare cells are
the logic cells and the repeaters. The mapped nets are the new nets, the
layout nets that the spares tap, and the old data inputs of the four read-data
flops, which now end on a spare.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - in the connection list
     - count
   * - logic cells
     - 10 MUX2, 3 NAND2, 3 NOR2
     - 16
   * - repeaters
     - 8 buffers, 3 inverter pairs
     - 14
   * - spare cells in use
     - logic cells and repeaters, from 11 islands
     - 30
   * - new nets
     - one on the output of each spare in use
     - 30
   * - tapped layout nets
     - capture condition, four address decode nets, two queue counts and
       seven stall sources
     - 14
   * - old data inputs
     - of ``bridge_read_data[1]`` to ``[4]``
     - 4
   * - mapped nets
     - new, tapped and old data inputs
     - 48
   * - tie nets cut
     - island tie nets that a used input leaves
     - 27

A used input leaves its island's tie net, and the router routes that tie net
again, so the cut tie nets are taken off the rerouted nets before the cap of
twice the mapped nets. The sign-off variant ``cherenkov_engine-lanes4_metal``
holds the layout to these goals, beside the grade's 1,024 cycles per track:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - goal
     - bound
     - derived from
     - run ``metal-first``
   * - cells added, removed, resized and moved
     - 0 each
     - a metal fix changes no cell
     - 0 each
   * - nets rerouted less the 27 cut tie nets
     - 96
     - twice the 48 mapped nets
     - 78 - 27 = 51

``flow/scripts/metal_eco.tcl`` starts from release 1.2's final routed
database and notes each cell's master, place and orientation. It connects the
pins of the list, with unused spare inputs left on their ties, and routes the
touched nets again with incremental global and detailed routing. Clock nets
are held during the reroute. Their wires are detached and kept as routing
obstructions, so the router can neither move nor cross them, and are given
back unchanged afterwards. Antennas are checked after routing. A diode would
be a base-layer change, so a metal bridge (a jumper over the next layer up)
is the only cure allowed. The script stops if any cell was added, removed,
moved or resized, fill included. In run ``metal-first`` it held 1,879 clock
nets, which ``make clock-wire-check`` then found equal to release 1.2's, and
the router found no antenna violation.

The ``[frozen]`` table starts from release 1.2's final DEF and keeps ports,
pins, pin order, outline, placement, base layers and the clock tree, with no
exception. It passed in run ``metal-first``. The spares in use keep their
names, since a renamed cell is a new cell to each comparison, and the spare
check judges the listed ones as logic. The spare flops stay unused, so the
scan chains are release 1.2's. Equivalence compares the final netlist with
the synthesis of the twice-patched sources, and the bench, coverage, mutants
and RTL check run on the twice-patched copy. ``make mask-compare`` fails on
any GDS difference outside Metal1 to TopMetal1 and Via1 to TopVia1, and the
integration notes list the masks that change (section Release 1.3). The
abstract equals release 1.2's, and the timing models are rebuilt in
``views/lanes4_metal``. The three layout rules must hold at 0, as in every
grade. The record of run ``metal-first`` gives the figures of the whole
sign-off, among them the rules, IR drop, power and the clock tree.

Release 2.0 compact grade
-------------------------

Release 2.0 has release 1.3's function, bit for bit at the ports and
registers (four lanes, the segment in ``result_data[61:58]``, the stall causes
in ``STATUS`` and ``CAPABILITY`` = 0x14), in a new layout about 16% smaller
than the slot of releases 1.0 to 1.4. Its sources are the frozen RTL with
release 1.2's and release 1.3's RTL patches applied in that order to a copy,
synthesized afresh, and its bench is the locked testbench with the two bench
patches. No database of an earlier grade is a starting point, so every mask
is new. The released grades stay as they are and build to their release DEFs.

The grade's outline is its own target and takes the place of this
specification's 52% for this grade alone: the core holds the placed netlist,
spares and SRAMs at 65% utilization (at least 64.5%), and the die is 1.6:1 on
the track grid with release 1.0's margins. The floorplan document derives it
from the grade's first placement: a die of 2,162.40 x 1,351.56 um (2,922,613
um2) around a core of 2,116.80 x 1,330.56 um. The grade's sign-off goals hold
the die to at most 2,964,000 um2, 85% of release 1.1's die, and the final
utilization to at least 64.5%. The locked die-area goal still binds it. The
released grades keep the 52% outline, and the compact grade does not meet
it.

The floorplan is release 1.0's, smaller, with three changes. Both map rows
move 48 um west, so that the track port fits east of bank B3. Stage 1 of the
pass-through stands in the south gap and stage 2 in the north gap, each in a
fence of its own, so the die crossing is the register-to-register stage with
its full period. The core reset and ``scan_en`` reach their registers through
planned buffer trees of at most 8 levels (fanout 8 over about 8,000 flops
needs 5), in place of the strings of about 20 repair buffers of release 1.1.
The grade carries 40 spare islands of release 1.2's kinds from its first
placement. The shift constraints and the test protocol are release 1.4's,
and every locked limit applies unchanged.

Release 2.1 low-power grade
---------------------------

Release 2.1 lowers the four-lane engine's power on the workload by at least
15%, to at most 47.9 mW at the typical corner (release 2.0 drew 56.39 mW, run
``release-2.0``), as the grade ``lanes4_lp``. Its function is release 1.3's
at the ports and registers: every result, register read and reset behaviour,
``CAPABILITY`` = 0x14, 1,024 cycles per track, a hit latency of at most 8
cycles and the two-cycle pass-through. Cycle timing inside the engine moves
only where a map write now lands one cycle later. Its sources are release
1.3's patched copy with a third patch, ``eco/power_rtl.patch``, applied last,
and its bench is the locked testbench with the two bench patches, unchanged.

The layout is release 2.0's slot through the compact grade's settings: die,
core, pins, straps, feed points, bank positions, pass-through fences, planned
reset and ``scan_en`` trees and spare islands. Its own settings
(``flow/lp``) add a keep-out of 50 x 80 um at hit buffer 0's north-east
corner and derate Metal2 by 0.55 instead of 0.65 in global routing, so that
global routing ends without overflow. Synthesis, placement, clock tree and
routing are made afresh. The grade's goals are the power, the rate and
release 2.0's die area. Utilization is reported and not bounded, since the
slot is fixed.

Each change was chosen from the breakdown of release 2.0's power (run
``power-breakdown-2.0``) and is listed here by unit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change
   * - ``map_bank_port``
     - A lane writes the two pixels of a word in consecutive cycles (word
       ``{outer, inner[4:1]}``, half ``inner[0]``, and every line ends on
       half 1). The port holds the first pixel in ``held_entry`` and writes
       both halves with the second, so each bank takes 512 writes a track in
       place of 1,024. The mask is a constant full word. The data pins are
       driven only while the lane writes this bank, and read 0 otherwise,
       and the address selects the write address for the whole walk, so the
       pins of a bank that is not written stay still. ``q_data`` loads only
       on the edge after a read, through a clock gate. The SRAM wrappers keep
       release 2.0's ``A_MEN``, ``A_WEN`` and ``A_REN`` functions.
   * - ``track_input``
     - The pin register and the four queue entries load through clock
       gates, on a transfer and on ``pin_valid``.
   * - ``ring_setup``
     - The track and segment fields, the multiplier operands, products,
       center, squares and lane start values load through one clock gate,
       open while a track is taken in or set up (15 cycles a track).
   * - ``engine_control``
     - The result order queue loads through a clock gate on a push, and the
       entries' hit counts through another on a pairing.
   * - ``builder_lane``
     - The next track's start values load through a clock gate on
       ``load_next``, in place of the lane clock that runs for the whole
       walk.

The flop counts are the final netlist's (run ``lp-closure``): synthesis keeps
26 of each read register's 32 bits, since the others read bits that every map
entry holds constant. Every new gate is the library's latch-based gate (``sg13g2_slgcp_1``, in the
``clock_gate`` wrapper) with its test enable from ``scan_en``, as the 159 of
release 2.0 are, so the gated flops shift as every other. The grade has 184.
Each carries an RTL assertion that its clock rises only when the stated
enable was high (or in scan shift), and the bench's runs reach the closed
state of each. ``make gate-edges`` counts each new gate's edges over the
workload's idle window and fails on a gate that stays open.

A gate held open changes no result for every gate but one, so only the
assertions and the edge count can see it. The exception is the track queue's
entry gate (``u_track_input.u_entry_gate``): its entries have no load enable
of their own, so with the gate open the pin register is written into the
entry at the write pointer on every edge. Once all four entries are full,
the youngest track then overwrites the head entry, and the bench fails.

.. list-table::
   :header-rows: 1
   :widths: 36 10 30 24

   * - gate
     - flops
     - enable
     - idle state
   * - ``u_map_{a,b}_port{0..3}.g_pairs.u_hold_gate``
     - 16 each
     - the lane writes this bank and the pixel is a word's first half
     - closed while the lane writes the other buffer or rests
   * - ``u_map_{a,b}_port{0..3}.u_read_gate``
     - 26 each
     - a read of this bank in the cycle before
     - closed without a read
   * - ``u_track_input.u_pin_gate``
     - 94
     - a track transfer is taken
     - closed between transfers
   * - ``u_track_input.u_entry_gate``
     - 376
     - ``pin_valid``
     - closed between transfers
   * - ``u_ring_setup.u_data_gate``
     - 434
     - a track is taken in, or the set-up runs
     - closed between set-ups
   * - ``u_engine_control.u_order_gate``
     - 248
     - a push into the result order queue
     - closed between track transfers
   * - ``u_engine_control.u_count_gate``
     - 96
     - a pairing with a hit event
     - closed between pairings
   * - ``u_map_builder.g_lane[0..3].u_lane.u_next_gate``
     - 56 each
     - ``load_next``
     - closed between track hand-overs

The assertion ``hold_pixel |=> write`` in each port states that a held half
is completed in the next cycle. No flush is needed, so the port has none.

Release 2.2 speed grade
-----------------------

Release 2.2 runs release 2.1's engine at a core clock of 7.5 ns (133.33 MHz)
in place of 8.3167 ns, as the grade ``lanes4_fast``, in release 2.0's slot.
At 1,024 cycles per track that is 130,208 tracks a second. The RTL, the
bench and the function are release 2.1's: the grade applies release 2.1's
five patches and no other, so every unit is release 2.1's. The core period is
the grade's design description's, which the constraints read as
``CORE_PERIOD``, so the clock and every one-period bound (``test_mode`` in the
flow, the reset inputs, ``ahb_hresetn`` in the shift mode only, and the bridge
crossings) are 7.5 ns for this grade
and stay 8.3167 ns for the others. The port budgets are the locked absolute
figures.

The layout is the low-power grade's: release 2.0's die, core, pins, straps,
feed points, bank positions, pass-through fences, planned trees and spare
islands, with release 2.1's corner keep-out and Metal2 derating. The only
setting of the grade's own (``flow/fast``) is the SRAM clock lead of
0.38 ns, sized as below.

Speed grade timing budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner, with 5% derate and 0.25 ns uncertainty, at 7.5 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - SRAM read to capture flop
     - 7.5 - 6.92 - 0.25 - 0.30 (setup), 0.03 ns, plus the SRAM clock lead,
       for the pin wire and local skew. The macro's clock-to-output is 6.43
       to 6.61 ns over the layout's slews and loads, 6.92 ns with the derate
       at the worst.
   * - register to register
     - 7.5 - 0.25 - 0.37 (setup) - 0.31 (clock-to-output), about 6.6 ns of
       logic and wire
   * - track or pass-through pin to first flop
     - 7.5 - 3.3 - 0.25, about 3.95 ns
   * - last flop to north pin
     - 7.5 - 3.7 - 0.25, about 3.55 ns
   * - hit pin to first flop
     - 7.5 - 4.2 - 0.25, about 3.05 ns
   * - bridge crossing
     - one core period, 7.5 ns, from the held word to its reader
   * - AHB pin to flop or flop to pin
     - 20 - 8 - 0.6, about 11.4 ns, as before

The SRAM clock lead is the core clock's planned skew, so it counts against
the 0.6 ns skew target over every register and SRAM clock pin, which caps it
at about 0.45 ns less the registers' own spread. Asked for 0.45 ns, the
routed tree clocked the macros 0.48 to 0.55 ns ahead of the flops at their
pins, and the skew was 0.629 ns (run ``fast-trial``). The grade asks for
0.38 ns, which gave 0.36 to 0.44 ns, a skew of 0.548 ns and 0.157 ns of read
slack at the hit buffers (run ``fast-final``, the flow's extraction).
``make clock-tree-report`` prints each macro's measured lead beside the
grade's setting.

The bench meets the two clocks at 20 to 7.5 ns, exactly 8 to 3, so its
fabric and core edges fall in three alignments only. ``make
bench-clock-ratio`` runs the bridge reset case at 7.4925, 7.5 and 7.5075 ns
as well as at the earlier periods, so that the edges drift through every
phase.

Speed changes
~~~~~~~~~~~~~

The trial (run ``fast-trial``) found the builder lanes' angle scale and the
ring setup's product the worst register-to-register classes once routed,
both limited by logic depth, and the SRAM reads limited by the macro's
clock-to-output. A patch that splits both multiplies across their two
stages, with no change of latency, passed the bench and coverage, but its
placement stood the hit buffer channel's logic across hit buffer 0 and
detailed routing failed there (run record "Speed grade: closure"). The grade
therefore takes no RTL change, and the logic-depth classes close with the
margins of the final table. The SRAM reads are met by the lead.

Rate at 7.5 ns
~~~~~~~~~~~~~~

The builder starts a walk every 1,024 cycles at 7.5 ns as at 8.3167 ns, so
the sustained rate is unchanged. The bench's workload figure is the mean
interval between the first and last measured results, and each result
follows its walk by its lookup and peak search, which vary with the event's
hits (234 to 241 cycles on the workload). At 7.5 ns the bench's random
draws fall otherwise than at 8.3167 ns (27 measured results in place of 23),
and its last measured result comes 4 cycles later after its walk than the
first. The figure is then 1,024.15 cycles over 27 intervals, and
sign-off reads 1,024.1. That misses the locked bound of 4,096 lane cycles a
track (4,096.4) and the grade's goals of 1,024 cycles and 130.2 thousand
tracks a second (130.19), so the grade is not signed off at 7.5 ns. At
8.3167 ns the same RTL and bench give 1,023.96 cycles over 23 intervals.

Floorplan
---------

::

    north pins: pass_out, result (in the A row's gap)
    +-------------------------------------------------------------+
    |   [A0][A1]   gap    [A2][A3]   (R0, pins face south)        |
    |                                                             |
    | HB0 (R0)      pass  | builder lanes | histogram  | setup    |
    |  channel:     thru  | bank returns  | peak find  | config   | east: AHB,
    |  hit input,         |  bank ports at each bank's pin edge   | test pins
    |  replay,            |                                       |
    |  queues             |                                       |
    | HB1 (MX)            |                                       |
    |                                                             |
    |   [B0][B1]   gap    [B2][B3]   (MX, pins face north)  track |
    +-------------------------------------------------------------+
    south pins: pass_in, core_clk (in the B row's gap), track (east of B3)

The macros' pins lie on the bottom edge of their LEF, so R0 faces them south
and MX faces them north. Map buffer A forms a row on the north edge (R0) and
buffer B a row on the south edge (MX), with their pins toward the core. Each
row leaves a gap of about 250 um between banks 1 and 2, centered on the core's
middle, and the gaps line up, so the pass-through runs straight north with
stage 1 at the south pins and stage 2 at the north pins. The hit buffers sit
on the west edge between the rows, with their pins facing a shared channel
that holds the hit input, the replay and the bank queues. Macro halos are
40 um on the pin side.

The outline is the die, which the chip sees. It is 1.6:1 on the routing
track grid at the area frozen with the RTL, and the core inside it holds the
frozen netlist, as placed, at 52% utilization:

- The die keeps the frozen area of 3,486,860 um2. At 1.6:1 on tracks of
  0.48 um in x and 0.42 um in y it is 2,362.08 x 1,476.30 um (4,921 by 3,515
  tracks), 3,487,139 um2.
- The frozen netlist as placed and routed (run ``clock-wires``) holds
  814,582 um2 of standard cells beside 937,964 um2 of SRAM, so the core needs
  (814,582 + 937,964) / 0.52 = 3,370,281 um2. It is 385 rows of 3.78 um by
  4,826 sites of 0.48 um, 2,316.48 x 1,455.30 um, and 51.99% of it is used.
- The core lies at 22.56, 11.34 um in the die, on whole sites and rows from
  the die origin, with its middle on a Metal4 track for the clock pin.

The floorplan document gives the coordinates that follow from this outline.

North and south pins are on Metal4, east and west pins on Metal3, and
``ahb_hclk`` on Metal5. Metal1 rails follow the rows, vertical TopMetal1
straps are the block's supply pins, Metal5 stripes cross the SRAMs' Metal4
supply pins, and TopMetal2 is left to the chip.

Manufacturability rules
-----------------------

Scripts derive each rule from the installed kit and apply it in the flow. A
check on the routed database reports each rule's violations, which must be
zero.

- Clock routing: a non-default rule at double the kit's width and spacing on
  Metal4 and Metal5, on every clock net from the pin to the last buffer level.
  Only the via stacks at cell pins use lower layers.
- Cell spacing: scan flops and cells with five or more signal pins keep an
  empty site on each side. Only plain fill cells may occupy it.
- Metal5 tracks: every fourth Metal5 track of the block's grid, except under
  power straps, carries no block wiring, and no block wire comes closer to it
  than a default-width wire on that track allows: the kit's minimum spacing,
  doubled beside a clock net. The LEF abstract leaves those tracks open for
  the chip.

Timing budgets
--------------

At the slow corner, with 5% derate and 0.25 ns uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - bank read to capture flop
     - 8.32 - 6.82 - 0.25 - 0.30 (setup), about 0.94 ns, plus the macro's
       0.3 ns early clock, for the pin wire and local skew
   * - track or pass-through pin to first flop
     - 8.32 - 3.3 - 0.25, about 4.7 ns
   * - pass-through stage 1 to stage 2
     - one cycle across about 1.3 mm of buffered wire
   * - last flop to north pin
     - 8.32 - 3.7 - 0.25, about 4.3 ns
   * - hit pin to first flop
     - 8.32 - 4.2 - 0.25, about 3.8 ns
   * - bin update
     - decode, count of four, 12-bit add, in one cycle
   * - AHB pin to flop or flop to pin
     - 20 - 8 - 0.6, about 11.4 ns

Throughput figures
------------------

The testbench's workload run prints ``FIGURE track_cycles N``, the mean
interval between results in steady state, and ``FIGURE lanes N``, read from
the capability register. The sign-off limits bound the interval to 2,048 cycles
and the product of the two to 4,096, which is 1,024 cycles with four lanes.
The four-lane grade's own sign-off variant bounds the interval to 1,024.

The large-event testbench (``make bench-large-events``) measures the same
interval with 24 single-track events of 2,048 hits each at one beat a cycle,
and fails above 4,096 / ``LANES`` cycles.
