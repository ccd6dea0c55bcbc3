Release 1.4: the tester's cycle order for every grade
=====================================================

Release 1.4 puts the hand-off's test protocol and the shift constraints in the
order a pattern tool applies a cycle: force, strobe, pulse. No layout input
changed. This record gives run ``test-protocol``: the builds and checks of the
four grades on the main line at commits ``5fd91be`` to ``eb13505``, on
2026-12-24, and the shift-mode slack of each grade before and after the change.
The clean-checkout sign-offs of the release are in the release 1.4 record.

The cycle
---------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - releases 1.1 to 1.3
     - release 1.4
   * - shift clocks
     - ``-period 40``, no ``-waveform``: high from 0 to 20 ns
     - ``-period 40 -waveform {20 30}``: high from 20 to 30 ns
   * - force
     - 10 ns, scan inputs and ``scan_en`` only
     - 0 ns, every input
   * - strobe
     - 35 ns, scan outputs only
     - 15 ns, every output
   * - order in a cycle
     - pulse, force, strobe
     - force, strobe, pulse
   * - input delays in ``shift``
     - scan ports and ``scan_en`` 10 ns; functional ports their functional
       budgets (3.3 to 8 ns)
     - every input 20 ns, ``scan_en`` on both clocks; minimum 0 ns
   * - output delays in ``shift``
     - scan ports 10 ns; functional ports 3.3 to 8 ns
     - every output 10 ns; minimum 0 ns
   * - capture
     - none in the protocol
     - ``capture_core_clk`` and ``capture_ahb_hclk``, one cycle each, the
       other clock at 0
   * - Signals
     - clocks, controls and scan ports (22)
     - every port (674)
   * - hold between the clocks in ``shift``
     - false, "no phase relation"
     - false, because the clocks never pulse in the same capture cycle and no
       chain crosses between them in shift

The protocol's waveform table as written by ``make handoff`` (all four grades
write the same table):

.. code-block:: text

   WaveformTable "cycle" {
       Period '40ns';
       Waveforms {
           "clocks" { 0 { '0ns' D; } }
           "clocks" { P { '0ns' D; '20ns' U; '30ns' D; } }
           "inputs" { 01N { '0ns' D/U/N; } }
           "outputs" { LHX { '0ns' X; '15ns' L/H/X; } }
       }
   }

Release 1.3's table, from the same generator with the old constraints, had
``"clocks" { P { '0ns' U; '20ns' D; } }``, ``"scan_inputs" { 01N { '10ns'
D/U/N; } }`` and ``"scan_outputs" { LHX { '0ns' X; '35ns' L/H/X; } }``.

Layout
------

No layout stage reads the shift constraints. The four grades were built from
an empty build folder at ``a042fcb`` (release 1.3's documents) and again after
the router's antenna option of the clock-first passes moved into the tool
settings (``ed9ba4c``, ``d14de68``), which reran every stage from the clock
tree. Both builds gave the release checksums, and so did the clean clone of
``eb13505`` that the release runs use:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - grade
     - SHA-256 of the final DEF
     - release
   * - ``lanes2``
     - ``f3d9cbd4c376e8c44586da8ed4aecfd260dc59060a75d51142b71a174a279aff``
     - 1.1
   * - ``lanes4``
     - ``39dab7711ca0e2eb8a05931210e3ebdc26f89c0e5a50579cf467faa12c48422a``
     - 1.1
   * - ``lanes4_eco``
     - ``d540e36f9e050c43e318f7c6e63b7d1a2db8946e7ca4ab0871209b04c3f02123``
     - 1.2
   * - ``lanes4_metal``
     - ``4e904929824b3747a1a60fe28e032de528d24694cb37993414dd9c1f930ca3a2``
     - 1.3

``make release-def-compare`` now holds each grade's own DEF as well as its
bases (``runs/release_1_3_def.sha256`` added); it passed on all four grades,
seven comparisons in all, and its bad-input case failed on each compared DEF,
the metal grade's own included. The hand-off's abstract and three timing
models of each grade are equal to the committed views (sign-off ``rebuilt``
on the two-lane grade in this run, 4 of 4 items; the release runs check each
grade).

Checks
------

``make protocol-timing`` passed on every grade's hand-off protocol. On the
metal grade:

.. code-block:: text

   read 674 signals, 9 chains, 1 waveform tables (cycle) and 5 cycles in 4 procedures and macros; 2 clocks and 671 port delays
   PASS  Signals: 674 signals, 673 of the 673 ports that the constraints time
   PASS  ahb_hclk: period 40 ns, rise 20 ns, fall 30 ns in the protocol (cycle); period 40 ns, rise 20 ns, fall 30 ns in the constraints
   PASS  core_clk: period 40 ns, rise 20 ns, fall 30 ns in the protocol (cycle); period 40 ns, rise 20 ns, fall 30 ns in the constraints
   PASS  WaveformTable cycle: every signal forced at 0 ns, before the clocks' rising edge at 20 ns
   PASS  WaveformTable cycle: every signal strobed at 15 ns, before the clocks' rising edge at 20 ns
   PASS  WaveformTable cycle: last force at 0 ns, first strobe at 15 ns
   PASS  capture_ahb_hclk: pulses ahb_hclk, holds core_clk at 0
   PASS  capture_ahb_hclk: forces 418 of 418 inputs and measures 254 of 254 outputs
   PASS  capture_core_clk: pulses core_clk, holds ahb_hclk at 0
   PASS  capture_core_clk: forces 418 of 418 inputs and measures 254 of 254 outputs
   PASS  core_clk: captured alone by capture_core_clk
   PASS  ahb_hclk: captured alone by capture_ahb_hclk
   load_unload shifts with ahb_hclk and core_clk pulsed; no chain crosses between clocks
   PASS  54 inputs forced at 0 ns: 20 ns after ahb_hclk rises, window 3.5 to 20 ns
   PASS  362 inputs forced at 0 ns: 20 ns after core_clk rises, window 3.5 to 20 ns
   PASS  35 outputs strobed at 15 ns: 35 ns after ahb_hclk rises, window 33.5 to 40 ns
   PASS  219 outputs strobed at 15 ns: 35 ns after core_clk rises, window 33.5 to 40 ns
   not held to a budget: ahb_hresetn core_rst_n test_mode; every cycle gives them one value, which changes only in test_setup with the clocks stopped
   Protocol timing: PASS, 1 waveform table as constrained, force and strobe before the pulse, 2 clocks each captured alone

(The 673 ports are every port but ``test_mode``, which the constraints hold
by case analysis; ``scan_en`` counts once for each clock among the 416 forced
inputs.)

``make scan-shift`` passed on every grade in the protocol's cycle. The lines
of the metal grade:

.. code-block:: text

   the protocol's cycle: 40 ns, force at 0 ns, strobe at 15 ns, clocks high from 20 to 30 ns; Shift pulses ahb_hclk and core_clk; capture_core_clk pulses core_clk; capture_ahb_hclk pulses ahb_hclk
   capture_core_clk: pass_in[0] reaches u_pass_through.stage1[0]$_DFF_PP0_ (chain 3 place 160) through 2 cells, parity 0
   capture_ahb_hclk: ahb_haddr[2] reaches u_ahb_bridge.address[0]$_DFFE_PP_ (chain 8 place 23) through 3 cells, not all buffers
   each cycle applies force at 0 ns, strobe at 15 ns, rise at 20 ns, fall at 30 ns in that order
   PASS  capture_core_clk: pass_in[0] forced to 0 then 1 in the capture cycle; u_pass_through.stage1[0]$_DFF_PP0_ held 0 then 1 after it (expected 0 then 1) and unloaded as 0 then 1 (expected 0 then 1); 162 bits of the other clock's chains (chain_8) unloaded as loaded, 0 wrong
   PASS  capture_ahb_hclk: ahb_haddr[2] forced to 0 then 1 in the capture cycle; u_ahb_bridge.address[0]$_DFFE_PP_ held 0 then 1 after it and unloaded as 0 then 1; 16304 bits of the other clock's chains (chain_0 chain_1 chain_2 chain_3 chain_4 chain_5 chain_6 chain_7) unloaded as loaded, 0 wrong
   Scan shift: PASS, 9 chains, 8233 flops followed, 2 captures, 49 spare flops skipped, in the protocol's cycle; its timing rests on sign-off's shift-mode analysis of the same waveform, since no pattern tool is installed

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - grade
     - flops, spares skipped
     - core capture (``pass_in[0]``)
     - fabric capture (``ahb_haddr[2]``)
   * - ``lanes2``
     - 7,470, 0
     - 0 then 1 held and unloaded; 162 fabric chain bits unchanged
     - 0 then 1 held and unloaded; 14,778 core chain bits unchanged
   * - ``lanes4``
     - 8,201, 0
     - the same; 162 unchanged
     - the same; 16,240 unchanged
   * - ``lanes4_eco``
     - 8,233, 49
     - the same; 162 unchanged
     - the same; 16,304 unchanged
   * - ``lanes4_metal``
     - 8,233, 49
     - the same; 162 unchanged
     - the same; 16,304 unchanged

The bad inputs of both checks (``make check-cases-protocol``) and of the
release DEF comparison (``make check-cases-release-def``) failed as required
on every grade; the cases and what each failure showed are listed in the
checks document. With release 1.3's cycle the scan simulation's captured
flops held 0 then 0 after the capture cycle, the other clock's chains changed
(37 and 338 bits on the two-lane grade), and the eight core chains failed
their shift.

No pattern tool is installed, so no ATPG tool has read the protocol. Its
timing rests on sign-off's shift-mode analysis of the same waveform, and its
order on the scan simulation above.

Shift-mode slack
----------------

Before: sign-off's slack check (``signoff run --only slack``) with the
constraints of ``a042fcb``, which are those of every release so far (the
shift constraints and the sign-off settings did not change from release 1.1
to that commit), on the same layouts, byte for byte. After: the same check
with the constraints of ``eb13505``. ``runs/shift_paths.py`` read the shift
mode's setup and hold reports of each; it sees only the paths that the
reports list. Setup is the worst at slow, hold at fast.

.. list-table::
   :header-rows: 1
   :widths: 14 21 21 44

   * - grade
     - setup, before and after
     - hold, before and after
     - worst shift paths, and what limits them
   * - ``lanes2``
     - +1.951 ns, +1.951 ns
     - +0.091 ns, +0.091 ns
     - setup: ``u_ahb_bridge.address[5]`` to
       ``u_config_registers.bridge_read_data[9]``, bounded by the bridge's
       one-core-period maximum delay, which the waveform does not touch;
       hold: ``pass_in[139]`` into ``u_pass_through.stage1[139]``, an input
       with its 0 ns minimum
   * - ``lanes4``
     - +1.400 ns, +1.400 ns
     - +0.068 ns, +0.068 ns
     - setup: ``address[0]`` to ``bridge_read_data[7]``, the same bound;
       hold: ``u_ring_setup.lane_rsq[32]`` to
       ``u_map_builder.g_lane[1].u_lane.outer[13]``, register to register,
       as in ``func``
   * - ``lanes4_eco``
     - +1.353 ns, +1.353 ns
     - +0.068 ns, +0.068 ns
     - setup: ``core_rst_n`` to ``u_hit_input.skid_beat[37]``, the reset's
       one-core-period bound from its pin; hold: as ``lanes4``
   * - ``lanes4_metal``
     - +0.798 ns, +0.798 ns
     - +0.069 ns, +0.069 ns
     - setup: ``address[0]`` to ``bridge_read_data[3]`` through the metal
       fix's spares, the bridge's bound; hold: as ``lanes4``

The worst shift paths rest on bounds that the waveform does not move. What
moved are the port paths: the worst listed setup path from an input port
other than the resets, ``scan_en`` into a register, lost 10 ns on every
grade, as its budget went from 10 to 20 ns: +25.808 to +15.808 ns
(``lanes2``), +25.633 to +15.633 ns (``lanes4``), +25.390 to +15.390 ns
(``lanes4_eco``), +25.372 to +15.372 ns (``lanes4_metal``). The main figures
of sign-off's record (setup +0.873, +0.942, +0.942 and +0.798 ns; hold
+0.091, +0.068, +0.068 and +0.069 ns) are unchanged. The two-lane grade's
``sdc``, ``constrained``, ``exceptions``, ``clocks``, ``crossings``,
``rebuilt`` and ``electrical`` checks passed with the new constraints (15
exceptions, 28,940 excepted and 54,626 timed endpoints, as recorded).

What failed on the way
----------------------

- The first build of the new scan simulation stopped with a Python error: the
  chains read from the scan DEF carry no clock. Each chain now takes the
  clock of its first flop.
- The first capture check compared only the bit that the unload brings out.
  On release 1.3's cycle that bit still followed the forced value: with the
  pulse before the force, the capture cycle's own pulse shifted once more
  (``scan_en`` still high), and the unload's first pulse, with ``scan_en``
  now low, captured the value one cycle late, where the late strobe of that
  cycle saw it. Only the other clock's chains showed the fault. The check now
  also reads the followed flop at the end of the capture cycle, which holds
  its previous value on the old cycle ("held 0 then 0").

Nothing else failed. The CI run on a clean clone of ``eb13505`` passed in
18.5 minutes (two-lane grade 174 s, four-lane 516 s, release 1.2's grade
124 s, metal grade 298 s), with other runs beside it.
