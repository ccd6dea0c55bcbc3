Interface
=========

This document gives what you see at the ports and registers of
``cherenkov_engine``, fully enough to verify the block from. Every rule that a
testbench needs is stated here once. The floorplan, clocking and internal
structure are in the specification.

The engine measures the Cherenkov angle of each track. A track state arrives
on the track port and names its event and mirror segment. The hits of the same
event arrive on the hit port. For each track the engine builds a 64 x 64 pixel
map of the angle around the track's ring center, looks up every hit of the
event in that map, fills a 128-bin angle histogram, finds its peak and sends one
result to the result port. The track finder's result bus passes through the
block unchanged in exactly two cycles.

All numbers in this document are integers. Shifts written ``>>>`` are
arithmetic (they round toward minus infinity), and no intermediate value is
truncated unless a width is stated.

Ports
-----

Every port is synchronous to ``core_clk`` except the AHB-Lite port, which is
synchronous to ``ahb_hclk``, and the resets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock, 120.24 MHz (8.3167 ns)
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``track_valid``, ``track_ready``, ``track_data[127:0]``
     - in, out, in
     - track states, one per transfer
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - hit beat handshake
   * - ``hit_data[63:0]``, ``hit_keep[3:0]``
     - in
     - four 16-bit pixel addresses and their valid marks
   * - ``hit_first``, ``hit_last``, ``hit_event[7:0]``
     - in
     - first and last beat of an event, and its event number
   * - ``result_valid``, ``result_ready``, ``result_data[63:0]``
     - out, in, out
     - one result per track transfer
   * - ``pass_in[143:0]``, ``pass_out[143:0]``
     - in, out
     - pass-through bus
   * - ``ahb_hclk``, ``ahb_hresetn``
     - in
     - fabric clock, 50 MHz, and fabric reset (active low, asynchronous
       assertion, release synchronous to ``ahb_hclk``)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - in
     - scan shift enable, test mode, scan chain inputs; hold all at 0 in
       functional operation
   * - ``scan_out[8:0]``
     - out
     - scan chain outputs; 0 in the RTL, chain ends after scan insertion

All three stream ports use the same valid/ready rule. A transfer takes place
on a rising edge of ``core_clk`` at which both valid and ready are high. The
sender must hold valid and data stable until the transfer takes place. The
engine drives every ready and valid output straight from a flop.

Track port
----------

.. list-table:: ``track_data``
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - name
     - meaning
   * - 15:0
     - ``x``
     - impact point x, signed, 1/16 pixel
   * - 31:16
     - ``y``
     - impact point y, signed, 1/16 pixel
   * - 47:32
     - ``tx``
     - slope x, signed, 2^-15
   * - 63:48
     - ``ty``
     - slope y, signed, 2^-15
   * - 67:64
     - ``segment``
     - mirror segment, 0 to 15
   * - 75:68
     - ``event``
     - event number
   * - 91:76
     - ``track``
     - track number, copied to the result
   * - 92
     - ``last``
     - last track of the event
   * - 93
     - ``no_track``
     - the event has no tracks; the other fields but ``event`` and
       ``track`` are ignored
   * - 127:94
     - reserved
     - ignored

Every event on the track port is either one or more track transfers, of which
the last has ``last`` set, or exactly one transfer with ``no_track`` set.

Hit port
--------

One beat carries up to four hits. Slot s (0 to 3) is ``hit_data[16s+15:16s]``
and holds a hit when ``hit_keep[s]`` is 1. A hit is a pixel address: bits 7:0
are the column ``u`` and bits 15:8 the row ``v``, both 0 to 255.

An event is a sequence of beats whose first beat has ``hit_first`` set and
whose last beat has ``hit_last`` set; a one-beat event has both. Its event
number is ``hit_event`` of its first beat. The hits of an event are its kept
slots, in beat order and slot order. An event without hits is one beat with
``hit_keep`` 0000. An event keeps its first 2,048 hits. The rest are dropped
and counted in ``HITS_DROPPED`` as they arrive, also in an event that is later
discarded as incomplete.

A beat with ``hit_first`` set always starts a new event. If the event before it
had no beat with ``hit_last``, that event is discarded as incomplete and its
beats are counted in ``BEATS_DISCARDED``. After a core reset the engine
discards and counts every beat until one has ``hit_first`` set, so that it
never stores the remainder of an event that a reset cut. Beats between events
(after a ``hit_last``, up to the next ``hit_first``) are discarded and counted
in the same way.

``hit_ready`` is low from a core reset until ``ENABLE`` is first set. The port
then stays open whatever ``ENABLE`` does, so the hit source may keep sending
while ``ENABLE`` is clear.

Result port
-----------

.. list-table:: ``result_data``
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - name
     - meaning
   * - 15:0
     - ``track``
     - track number of the transfer
   * - 23:16
     - ``event``
     - event number of the transfer
   * - 33:24
     - ``angle``
     - centroid angle, angle units (see below)
   * - 45:34
     - ``photons``
     - photon count of the peak, 0 to 4,095
   * - 53:46
     - ``quality``
     - share of the window's counted hits that lie in the peak, 0 to 255
   * - 54
     - ``end``
     - end of event: set on the result of a transfer with ``last`` or
       ``no_track``
   * - 55
     - ``no_track``
     - the result marks an event without tracks
   * - 56
     - ``dropped``
     - the event had no hits on the hit port; the track was not measured
   * - 57
     - ``no_peak``
     - the track was measured and no hit was counted
   * - 61:58
     - ``segment``
     - mirror segment of the transfer, 0 when ``no_track`` is set
   * - 63:62
     - reserved
     - 0

Every transfer on the track port produces exactly one result, in the order of
the transfers. A formatter can therefore assign every result to its event by
``event`` and find the end of every event by ``end``. ``angle``, ``photons``
and ``quality`` are 0 when ``no_track``, ``dropped`` or ``no_peak`` is set.

``segment`` is the ``segment`` field of the track transfer that the result
belongs to. Measured, ``no_peak`` and ``dropped`` results carry it, and every
result with ``no_track`` set has 0 there, dropped or not. The setup of the next
track can start before a result is sent, and never changes that result's
``segment``. The field is carried by the four-lane grade from release 1.2 (the
ECO grade, ``lanes4_eco``). In the two-lane grade, and in both grades of
release 1.1, bits 61:58 read 0.

Pass-through
------------

``pass_out`` in the cycle after rising edge n equals ``pass_in`` as sampled at
rising edge n - 1. It is exactly two flop stages and is never stalled. In core
reset both stages are 0, so ``pass_out`` is 0 and stays 0 until two edges after
the core restarts.

Event pairing
-------------

Tracks and hit events are paired by event number, in order. Event numbers are
compared modulo 256 by the distance ``d = (track event - hit event) mod 256``.
The two are equal when ``d`` is 0, the hit event is older when ``d`` lies in 1
to 127, and the track is older when ``d`` lies in 128 to 255.

The engine holds the hit events that have completed on the hit port in arrival
order. It compares the event of the oldest waiting track transfer with the
event of the oldest held hit event, once that hit event is complete:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - equal, ``no_track`` clear
     - the track is measured against that event's hits; the hit event is
       kept for the next track unless ``last`` is set
   * - equal, ``no_track`` set
     - a result with ``no_track`` and ``end`` is sent, the hit event is
       released, and no counter moves
   * - track older
     - the track is not measured; its result has ``dropped`` set (and ``end``
       and ``no_track`` as the transfer says); ``TRACKS_DROPPED`` counts it
   * - hit event older
     - the hit event is released unused; ``HIT_EVENTS_DROPPED`` counts it,
       and the track is compared with the next hit event

A track's pairing waits as long as no complete hit event is held. The track
port takes tracks into a four-deep queue. The engine takes one track from the
queue and starts its setup and map build before the track is paired, and takes
the next only after that pairing, so up to five accepted tracks wait for
pairing. A track that pairing then drops costs one map build but gives the
same result. A hit event that has been used by a track is released when a
track with ``last`` uses it, or when a track of a newer event arrives (an
event whose last track lost its ``last`` mark); in the second case no counter
moves. With two hit buffers, the hit port
holds ``hit_ready`` low while both buffers hold events.

After a core reset in mid-traffic both streams start again at arbitrary points.
The pairing rule drops whatever has no partner, and the first complete pair
after the reset is measured normally.

Measurement
-----------

This section defines every result figure of a measured track. The reference
model computes it the same way.

Segment constants
~~~~~~~~~~~~~~~~~

The track's ``segment`` selects six fields of the segment table
(see Registers). ``coc_x``, ``coc_y``, ``corr_x`` and ``corr_y`` are signed
16-bit, ``focal`` and ``scale`` are unsigned 16-bit. The engine reads the six
fields once, in the cycle in which the track's setup starts.

Ring center and window
~~~~~~~~~~~~~~~~~~~~~~

::

   cx = coc_x + ((focal * tx) >>> 15) + ((corr_x * x) >>> 15)
   cy = coc_y + ((focal * ty) >>> 15) + ((corr_y * y) >>> 15)
   ou = (cx >>> 4) - 32          window origin, column
   ov = (cy >>> 4) - 32          window origin, row
   fx = cx mod 16                0 to 15
   fy = cy mod 16

``cx`` and ``cy`` are in 1/16 pixel. The window holds the pixels (u, v) with
``du = u - ou`` and ``dv = v - ov`` both in 0 to 63. A pixel's center lies at
``16u + 8``, so its offsets from the ring center, in 1/16 pixel, are::

   a(du) = 16 du - 504 - fx
   b(dv) = 16 dv - 504 - fy
   rsq   = a * a + b * b         below 2^20

Map entry
~~~~~~~~~

::

   radius = floor(sqrt(rsq))             0 to 734
   value  = (radius * scale) >> 12
   over   = value > 1023
   angle  = over ? 1023 : value
   entry  = {1, over, segment[3:0], angle[9:0]}      16 bits

Histogram
~~~~~~~~~

Each hit of the event is looked up once. A hit outside the window is not
counted. A hit inside it is counted when its entry has ``over`` clear, in
bin ``angle >> 3`` (0 to 127). Each bin is a 12-bit count that saturates at
4,095. ``h[i]`` is bin i at the end of the track, with ``h[-1] = h[128] = 0``.
The order in which hits reach the histogram is free: it does not change any
result.

Peak
~~~~

::

   s(i)     = h[i-1] + h[i] + h[i+1]                  for i = 0 to 127
   p        = the smallest i at which s(i) is largest
   total    = h[0] + h[1] + ... + h[127]
   w        = sum of h[j] * (8 j + 4) for j = p-1, p, p+1 within 0 to 127
   angle    = floor(w / s(p))
   photons  = min(s(p), 4095)
   quality  = floor(255 * s(p) / total)

When ``s(p)`` is 0 the result has ``no_peak`` set and the three figures are 0.

Registers
---------

The AHB-Lite port reaches a 4 KB register space. Every register is a 32-bit
word at a word-aligned address; bits not listed read 0 and ignore writes. Every
register returns to its default in core reset; a fabric reset alone changes no
register.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 15 35

   * - address
     - name
     - access
     - default
     - content
   * - 0x000 + 0x20 s + 4 f
     - ``SEGMENT[s].FIELD[f]``
     - RW
     - see below
     - bits 15:0; s = 0 to 15, f = 0 to 5: ``coc_x``, ``coc_y``, ``focal``,
       ``corr_x``, ``corr_y``, ``scale``. f = 6 and 7 read 0.
   * - 0x200
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x204
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``IDLE``: no track transfer waits or is in the engine, no result
       waits at the result port. ``IDLE`` is a register in every grade, one
       core cycle behind the state that it shows. In ``lanes4_metal``,
       ``lanes4_compact``, ``lanes4_lp`` and ``lanes4_fast``, bit 1
       ``TRACK_PENDING``, bit 2 ``RESULT_WAITING`` and bit 3
       ``HIT_EVENT_HELD`` (see Stall causes)
   * - 0x208
     - ``TRACKS_DROPPED``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x20C
     - ``HIT_EVENTS_DROPPED``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x210
     - ``HITS_DROPPED``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x214
     - ``BEATS_DISCARDED``
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x218
     - ``RESULTS``
     - RO
     - 0
     - results sent, bits 31:0, wrapping
   * - 0x21C
     - ``ENABLED_CYCLES``
     - RO
     - 0
     - core cycles with ``ENABLE`` set, bits 31:0, wrapping
   * - 0x220
     - ``CAPABILITY``
     - RO
     - ``LANES``, and 0x14 in ``lanes4_metal``, ``lanes4_compact``,
       ``lanes4_lp`` and ``lanes4_fast``
     - bits 3:0 ``LANES``, the number of builder lanes (4 or 2). Bits 7:4
       ``REVISION``, the revision of this register map: 1 where ``STATUS``
       carries the stall causes (``lanes4_metal``, ``lanes4_compact``,
       ``lanes4_lp`` and ``lanes4_fast``), 0 in every other grade

The segment table's defaults are the same for every segment: ``coc_x`` and
``coc_y`` 2048 (the detector's middle), ``focal`` 8192, ``corr_x`` and
``corr_y`` 0, ``scale`` 4096.

``ENABLE`` gates the track port only. While it is clear, ``track_ready`` is
low, so no track is measured with a table that software has not loaded since
the last core reset. The hit port stays open once ``ENABLE`` has been set after
a core reset (see Hit port), so the event of a track already accepted arrives
and completes while ``ENABLE`` is clear, the track is measured, its result is
sent, and ``IDLE`` comes. Events that arrive while ``ENABLE`` is clear and that
no waiting track needs are held, and are paired or dropped by the rules of
Event pairing once tracks come again. Setting ``ENABLE`` never starts a
discard of beats, and a write of 1 while it is set changes nothing. Load the
table, then set ``ENABLE``.

A write to a segment field takes effect for every track whose setup starts
after the write completes. For a track whose setup is under way, the order of
the write and the setup is free. To change the table under traffic, clear
``ENABLE``, wait for ``IDLE``, write, and set ``ENABLE`` again.

Stall causes
~~~~~~~~~~~~

The grades with release 1.3's register map (``lanes4_metal``,
``lanes4_compact``, ``lanes4_lp`` and ``lanes4_fast``) show in ``STATUS`` what
holds the engine when the trigger stalls. Bits 1 to 3 are taken in the core
cycle in which the register is read. In every other grade they read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - bit
     - name
     - set while
   * - 1
     - ``TRACK_PENDING``
     - an accepted track transfer has no result at the result port yet
       (the track queue or the result-order queue is not empty)
   * - 2
     - ``RESULT_WAITING``
     - a result waits at the result port (output or skid register full)
   * - 3
     - ``HIT_EVENT_HELD``
     - a complete hit event is held for pairing, in the hit input or as the
       engine control's current event, until a track with ``last`` (or
       ``no_track``) is paired with it or a track of a newer event releases it

Bits 1 and 2 are exactly the two conditions of ``IDLE``, which follows them
one core cycle later. Bit 3 is not part of ``IDLE``, so an engine that holds a
hit event and has no track or result in it reads ``IDLE``. Each stall shows its own bits:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - state of the engine
     - ``STATUS``
     - bits set
   * - idle, no hit event held
     - 0x1
     - ``IDLE``
   * - a track waits for its hits
     - 0x2
     - bit 1 alone
   * - a hit event waits for its tracks, or is kept for the next track of its
       event
     - 0x9
     - ``IDLE`` and bit 3
   * - the result port is blocked (``result_ready`` low), with no other track
       or held hit event in the engine
     - 0x4
     - bit 2
   * - the result port is blocked and a track waits for its hits
     - 0x6
     - bits 1 and 2

Because of the lag, a read in the core cycle after the last result leaves the
result port returns 0, with no bit set, and a read in the core cycle after a
track transfer into the idle engine returns 0x3. Read ``STATUS`` twice before
you act on a 0.

AHB-Lite transfers
------------------

The slave decodes ``ahb_haddr[11:2]`` and ignores bits 1:0. A transfer is
accepted in a cycle in which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. An
accepted transfer is answered in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - condition
     - response
   * - ``ahb_hsize`` is not 010 (word)
     - ERROR, nothing is written
   * - the core domain is in reset, or has not yet signalled ready after a
       reset, when the transfer is accepted or while it waits
     - ERROR, nothing is written. The bridge sees the core's reset and ready
       level through its synchronizer, about two ``ahb_hclk`` cycles late,
       and after a fabric reset takes the core as ready until it has sampled
       the level, so a transfer within that delay of a change may get either
       response.
   * - otherwise
     - wait states, then OKAY; a read returns the register in the last
       cycle, a write has taken effect when OKAY is given

An ERROR response is the standard two cycles: ``ahb_hreadyout`` low and
``ahb_hresp`` high, then both high. Addresses without a register read 0 and
ignore writes, with OKAY. A transfer normally takes 6 to 9 ``ahb_hclk`` cycles;
software must not rely on the number.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - effect
   * - ``core_rst_n`` low
     - all core state returns to its default: queues, both hit buffers and
       map buffers (their contents become meaningless), histogram, pairing,
       counters and registers, ``ENABLE`` included. ``track_ready``,
       ``hit_ready`` and ``result_valid`` are low and ``pass_out`` is 0.
       Results of tracks in flight are lost. The AHB port answers ERROR.
   * - ``core_rst_n`` released
     - the core restarts after two ``core_clk`` edges (reset
       synchronizer). The ready level towards the fabric stays low for at
       least 16 core cycles and then until the fabric's request is low, so
       the fabric sees it low for at least one full transfer.
       ``track_ready`` and ``hit_ready`` stay low until software sets
       ``ENABLE``, and the hit port discards beats up to the first
       ``hit_first``.
   * - ``ahb_hresetn`` low
     - only the bridge is reset: ``ahb_hreadyout`` is high, ``ahb_hresp`` is
       OKAY, and a transfer in progress is abandoned. A write whose request
       had reached the core may or may not have taken effect. A transfer
       made while ``ahb_hresetn`` is low has no effect. The core domain runs
       on and keeps its registers.
   * - ``ahb_hresetn`` released
     - the pin must rise synchronously to ``ahb_hclk``. The bridge leaves
       reset two ``ahb_hclk`` edges after the pin. Before it starts a new
       request, it waits for 16 changes of a level that the core toggles in
       every cycle or of one that the core returns on request, whichever
       come first, at least 16 ``core_clk`` cycles at any ratio of the two
       clocks, and then until the core's acknowledge from any abandoned
       transfer has fallen. A transfer accepted from the first ``ahb_hclk``
       edge after the pin rises gets wait states meanwhile. The wait lets the
       core finish a request that the reset cut short.

No port acts on a transfer while the logic behind it is in reset: the stream
ports hold ready low, the result port holds valid low, and the AHB port gives
ERROR while the core is in reset and is idle while ``ahb_hresetn`` is low.

Throughput and latency
----------------------

With ``LANES`` lanes the engine takes 4,096 / ``LANES`` core cycles per
measured track in steady state: 1,024 with four lanes, 2,048 with two. It
sustains four hits per cycle when the hits of a beat lie in different map
banks. A hit reaches its histogram bin seven cycles after its word leaves the
hit buffer, unless it waits behind another hit of its bank or behind a beat
that another bank holds up. The bank of a hit is
``{dv[0], du[0]}``. A beat whose hits share banks takes one cycle for each hit
in the busiest bank.

A measured track's result appears about 1,260 core cycles after its transfer
into the idle engine with four lanes (1,258 to 1,267), and about 2,290 with
two (2,283 to 2,288). The latency is not part of the interface.
