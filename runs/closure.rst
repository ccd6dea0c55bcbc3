Closure: outline, clock routing and margins
===========================================

Runs ``outline`` to ``closure``, 2026-12-23, from commit ``701ff2c`` (the
1.6:1 die) to commit ``c2aee3e``. The RTL did not change, and synthesis was
not run again (37,213 cells). Each trial went from the floorplan through the
ECO on five to eight threads in a checkout of its own and ran the three rule
checks and the instance count. Figures are the flow's own after the ECO
unless a row says sign-off.

Outline
-------

The die is now the 1.6:1 rectangle: 2,362.08 x 1,476.30 um on the track
grid, 3,487,139 um2 against the frozen 3,486,860 um2. The core, 2,316.48 x
1,455.30 um at 22.56, 11.34 um, holds the frozen netlist as placed (814,582
um2 of cells in run ``clock-wires``) at 52.0%. The floorplan document gives
the arithmetic. With the stock clock routing of the time, run ``outline``
(commit ``701ff2c``) routed with 48 clock routing violations, the Metal5 track
and cell spacing rules at 0, 44,252 instances and the flow's setup and hold
slack at +0.888 and +0.092 ns.

The 65 violations of run ``clock-wires``
----------------------------------------

``make clock-violation-table`` reads the rule report, the final DEF and the
pin access points, which the router's pin access step finds again on the final
database, and classes every violation by the shapes around it. On the layout
of run ``clock-wires`` (commit ``6305302``) it gave:

.. list-table::
   :header-rows: 1

   * - class
     - violations
     - geometry behind it
   * - Metal2 and Metal3 steps
     - 51, at 45 pins
     - every one of the 2,563 ruled pins has an access point under a Metal4
       track, and 2,454 have one whose straight stack keeps 0.42 um from
       every fixed shape, so the pins and the tracks do not cause the steps
   * - of these, another ruled net on the Metal4 track above the pin or the
       track beside it
     - 32
     - 24 are the cell's own branch (most often the gate's own gated clock,
       whose root net runs a double-width trunk over its CLK pin), 8 another
       tree net
   * - of these, a leaf clock or signal net on or beside the track
     - 5
     - including ``pass_out[27]`` and ``pass_out[58]``, the only two
       pass-through wires near a step
   * - of these, a Metal2 or Metal3 wire of another net beside the stack
     - 7
     - a signal wire at 0.215 to 0.275 um from the stack's pads
   * - of these, a power via stack beside the stack
     - 4
     - the via stacks under a TopMetal1 strap, 0.065 to 0.285 um away
   * - of these, nothing near the straight stack
     - 3
     - gated clock outputs whose first via the router placed off any access
       point
   * - narrow Metal5 wires beside VSS
     - 8
     - tapered Metal5 stubs at a Via4, which widened would come 0.405 um
       from the VSS patch of a power via stack
   * - narrow Metal4 patches
     - 3
     - 0.20 x 0.52 um patches at vias that the widening step never read
   * - narrow Metal5 patches at ``ahb_hclk``
     - 2
     - widened, 0.39 um from a reserved track
   * - TopMetal1
     - 1
     - ``clknet_9_29_0_core_clk`` hops Metal4, TopMetal1, Metal4 at nothing
       that blocks Metal4; the router's antenna cure bridges long wires over
       the next layer up

The 20 violations at the histogram's bin clock gates were not caused by the
pass-through bus, as the last record read them: only two have a pass-through
wire near, and the usual blocker is the gate's own output tree. The last
record's split of the narrow wires was also wrong. The full table, with every
nearby shape's net, layer, rectangle and distance, is what the target writes
to ``build/checks/clock_violations``. Each row below gives the violation, the
pin that it serves, where the first via stands against the Metal2 and Metal4
tracks, where the stack reached Metal4, and the nearest shape in its way.

.. list-table::
   :header-rows: 1
   :widths: 4 20 26 30 20

   * - no.
     - net and shape
     - cell, master, orientation, pin
     - geometry
     - cause

   * - 1
     - ``clknet_0__00602_``, Metal2 (1026.62, 1085.60)-(1026.82, 1086.64)
     - ``clkbuf_leaf_2__00602_`` sg13g2_inv_2 N A
     - Via1 at (1026.72, 1086.54), on track; Metal4 track 2139 at x 1027.20 (Via3 at y 1086.54), stepped 0.48 um east and 0.00 um in y, 3 Via2; nearest: u_angle_histogram.counters[127].count[2] wire Metal3 (1018.46, 1086.02)-(1028.74, 1086.22) at 0.215
     - Metal2 or Metal3 wire of another net beside the stack

   * - 2
     - ``clknet_leaf_10_core_clk``, Metal3 (1174.46, 1173.38)-(1175.62, 1173.58)
     - ``u_peak_finder.peak_gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (1174.56, 1173.80), on track; Metal4 track 2448 at x 1175.52 (Via3 at y 1173.48), stepped 0.96 um east and 0.32 um south, 2 Via2; nearest: clknet_10_65__f_core_clk wire Metal4 (1173.88, 1151.86)-(1174.28, 1176.41) at 0.080
     - neighbouring Metal4 track used by a ruled clock net

   * - 3
     - ``clknet_leaf_28_core_clk``, Metal3 (1295.875, 1120.88)-(1297.06, 1121.08)
     - ``u_angle_histogram.counters[90].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (1295.975, 1120.98), off the Metal2/Metal4 tracks; Metal4 track 2701 at x 1296.96 (Via3 at y 1120.98), stepped 0.985 um east and 0.00 um in y, 1 Via2; nearest: net6323 wire Metal3 (1290.62, 1121.30)-(1301.86, 1121.50) at 0.215
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 4
     - ``clknet_10_90__f_core_clk``, Metal3 (1713.02, 988.16)-(1714.42, 988.36)
     - ``clkbuf_leaf_249_core_clk`` sg13g2_buf_4 N A
     - Via1 at (1714.56, 988.26), on track; Metal4 track 3568 at x 1713.12 (Via3 at y 988.26), stepped 1.44 um west and 0.00 um in y, 1 Via2; nearest: net7966 wire Metal2 (1714.94, 987.74)-(1715.14, 992.56) at 0.275
     - Metal2 or Metal3 wire of another net beside the stack

   * - 5
     - ``clknet_2_0_0__00466_``, Metal3 (1679.18, 920.12)-(1680.10, 920.32)
     - ``clkbuf_3_0__f__00466_`` sg13g2_inv_16 N A
     - Via1 at (1679.04, 920.22), on track; Metal4 track 3499 at x 1680.00 (Via3 at y 920.22), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: u_config_registers.segment[10].fields[85] wire Metal3 (1678.46, 919.28)-(1678.66, 920.32) at 0.235
     - neighbouring Metal4 track used by a ruled clock net

   * - 6
     - ``clknet_3_0__f__00463_``, Metal3 (1708.22, 871.40)-(1709.14, 871.60)
     - ``clkbuf_leaf_3__00463_`` sg13g2_inv_8 FS A
     - Via1 at (1709.28, 871.50), on track; Metal4 track 3558 at x 1708.32 (Via3 at y 871.50), stepped 0.96 um west and 0.00 um in y, 1 Via2; nearest: _05891_ wire Metal3 (1695.74, 871.82)-(1730.50, 872.02) at 0.215
     - neighbouring Metal4 track used by a ruled clock net

   * - 7
     - ``clknet_0__00461_``, Metal3 (1887.02, 939.86)-(1887.94, 940.06)
     - ``clkbuf_0__00461_`` sg13g2_inv_4 FS Y
     - Via1 at (1886.88, 939.96), on track; Metal4 track 3932 at x 1887.84 (Via3 at y 939.96), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: u_config_registers.segment[8].fields[62] wire Metal2 (1887.26, 921.38)-(1887.46, 953.08) at 0.275
     - Metal4 track above the pin taken by a leaf clock net

   * - 8
     - ``clknet_0__00468_``, Metal3 (1863.02, 889.46)-(1863.94, 889.66)
     - ``clkbuf_0__00468_`` sg13g2_inv_4 N Y
     - Via1 at (1862.88, 889.56), on track; Metal4 track 3882 at x 1863.84 (Via3 at y 889.56), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: net11155 wire Metal2 (1862.30, 886.52)-(1862.50, 890.50) at 0.275
     - neighbouring Metal4 track used by a ruled clock net

   * - 9
     - ``_00530_``, Metal3 (877.34, 1188.92)-(878.26, 1189.12)
     - ``clkbuf_0__00530_`` sg13g2_inv_2 FS A
     - Via1 at (878.40, 1189.02), on track; Metal4 track 1827 at x 877.44 (Via3 at y 1189.02), stepped 0.96 um west and 0.00 um in y, 2 Via2; nearest: net6850 wire Metal2 (877.82, 1187.66)-(878.02, 1192.48) at 0.275
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 10
     - ``_00531_``, Metal3 (848.54, 1188.92)-(849.46, 1189.12)
     - ``clkbuf_0__00531_`` sg13g2_inv_2 FS A
     - Via1 at (849.60, 1189.02), on track; Metal4 track 1767 at x 848.64 (Via3 at y 1189.02), stepped 0.96 um west and 0.00 um in y, 2 Via2; nearest: _11932_ wire Metal3 (805.34, 1189.34)-(854.98, 1189.54) at 0.215
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 11
     - ``clknet_leaf_21_core_clk``, Metal3 (952.70, 1139.36)-(953.83, 1139.56)
     - ``u_angle_histogram.counters[62].gate.u_cell`` sg13g2_slgcp_1 N CLK
     - Via1 at (953.73, 1139.46), off the Metal2/Metal4 tracks; Metal4 track 1984 at x 952.80 (Via3 at y 1139.46), stepped 0.93 um west and 0.00 um in y, 1 Via2; nearest: _11926_ wire Metal2 (953.18, 1128.86)-(953.38, 1142.92) at 0.245
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 12
     - ``clknet_leaf_27_core_clk``, Metal3 (1020.98, 1188.50)-(1022.50, 1188.70)
     - ``u_angle_histogram.counters[118].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (1022.40, 1188.92), on track; Metal4 track 2126 at x 1020.96 (Via3 at y 1188.60), stepped 1.44 um west and 0.32 um south, 1 Via2; nearest: _11883_ wire Metal3 (1012.22, 1189.34)-(1037.38, 1189.54) at 0.315
     - Metal4 track above the pin taken by a ruled clock net of the cell's own subtree

   * - 13
     - ``clknet_leaf_27_core_clk``, Metal3 (1020.86, 1188.50)-(1021.18, 1188.70)
     - ``u_angle_histogram.counters[118].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (1022.40, 1188.92), on track; Metal4 track 2126 at x 1020.96 (Via3 at y 1188.60), stepped 1.44 um west and 0.32 um south, 1 Via2; nearest: _11883_ wire Metal3 (1012.22, 1189.34)-(1037.38, 1189.54) at 0.315
     - Metal4 track above the pin taken by a ruled clock net of the cell's own subtree

   * - 14
     - ``clknet_leaf_21_core_clk``, Metal3 (962.78, 1188.50)-(963.94, 1188.70)
     - ``u_angle_histogram.counters[120].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (962.88, 1188.92), on track; Metal4 track 2007 at x 963.84 (Via3 at y 1188.60), stepped 0.96 um east and 0.32 um south, 2 Via2; nearest: _12324_ wire Metal3 (953.18, 1189.34)-(992.74, 1189.54) at 0.315
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 15
     - ``clknet_leaf_21_core_clk``, Metal3 (921.98, 1188.50)-(923.14, 1188.70)
     - ``u_angle_histogram.counters[119].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (922.08, 1188.92), on track; Metal4 track 1922 at x 923.04 (Via3 at y 1188.60), stepped 0.96 um east and 0.32 um south, 1 Via2; nearest: net6531 wire Metal3 (916.70, 1189.34)-(925.06, 1189.54) at 0.315
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 16
     - ``clknet_leaf_22_core_clk``, Metal3 (369.50, 1230.50)-(370.42, 1230.70)
     - ``clkbuf_10_43__f_core_clk`` sg13g2_buf_1 N A
     - Via1 at (370.56, 1230.60), on track; Metal4 track 769 at x 369.60 (Via3 at y 1230.60), stepped 0.96 um west and 0.00 um in y, 1 Via2; nearest: VSS power via Metal4 (370.64, 1228.355)-(372.48, 1228.645) at 0.065
     - power via stack next to the stack

   * - 17
     - ``_00484_``, Metal3 (484.275, 1144.40)-(485.38, 1144.60)
     - ``u_angle_histogram.counters[9].gate.u_cell`` sg13g2_slgcp_1 FS GCLK
     - Via1 at (484.375, 1144.50), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 1010 at x 485.28 (Via3 at y 1144.50), stepped 0.905 um east and 0.00 um in y, 2 Via2
     - nothing near the straight stack

   * - 18
     - ``clknet_leaf_25_core_clk``, Metal3 (457.22, 1150.70)-(457.54, 1150.90)
     - ``u_angle_histogram.counters[8].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (456.00, 1151.12), on track; Metal4 track 952 at x 457.44 (Via3 at y 1150.80), stepped 1.44 um east and 0.32 um south, 1 Via2; nearest: net3545 wire Metal3 (454.94, 1151.54)-(457.54, 1151.74) at 0.315
     - Metal4 track above the pin taken by a ruled clock net of the cell's own subtree

   * - 19
     - ``clknet_leaf_25_core_clk``, Metal3 (455.90, 1150.70)-(457.42, 1150.90)
     - ``u_angle_histogram.counters[8].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (456.00, 1151.12), on track; Metal4 track 952 at x 457.44 (Via3 at y 1150.80), stepped 1.44 um east and 0.32 um south, 1 Via2; nearest: net3545 wire Metal3 (454.94, 1151.54)-(457.54, 1151.74) at 0.315
     - Metal4 track above the pin taken by a ruled clock net of the cell's own subtree

   * - 20
     - ``_00553_``, Metal3 (561.075, 1108.28)-(562.18, 1108.48)
     - ``u_angle_histogram.counters[78].gate.u_cell`` sg13g2_slgcp_1 N GCLK
     - Via1 at (561.175, 1108.38), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 1170 at x 562.08 (Via3 at y 1108.38), stepped 0.905 um east and 0.00 um in y, 2 Via2
     - nothing near the straight stack

   * - 21
     - ``_00491_``, Metal3 (449.18, 1052.84)-(450.10, 1053.04)
     - ``clkbuf_0__00491_`` sg13g2_inv_2 FS A
     - Via1 at (450.24, 1052.94), on track; Metal4 track 935 at x 449.28 (Via3 at y 1052.94), stepped 0.96 um west and 0.00 um in y, 1 Via2; nearest: _13213_ wire Metal3 (446.78, 1053.26)-(458.98, 1053.46) at 0.215
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 22
     - ``clknet_9_3_0_core_clk``, Metal3 (580.46, 746.24)-(581.38, 746.44)
     - ``clkbuf_10_22__f_core_clk`` sg13g2_buf_4 N A
     - Via1 at (580.32, 746.34), on track; Metal4 track 1210 at x 581.28 (Via3 at y 746.34), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: _26520_ wire Metal3 (579.74, 746.66)-(581.86, 746.86) at 0.215
     - neighbouring Metal4 track used by a ruled clock net

   * - 23
     - ``clknet_leaf_27_core_clk``, Metal3 (997.82, 1060.40)-(998.14, 1060.60)
     - ``u_angle_histogram.counters[60].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (999.33, 1060.50), off the Metal2/Metal4 tracks; Metal4 track 2078 at x 997.92 (Via3 at y 1060.50), stepped 1.41 um west and 0.00 um in y, 1 Via2; nearest: clknet_leaf_0__00535_ wire Metal2 (998.78, 1056.20)-(998.98, 1063.96) at 0.245
     - Metal4 track above the pin taken by a ruled clock net of the cell's own subtree

   * - 24
     - ``clknet_leaf_27_core_clk``, Metal3 (997.94, 1060.40)-(999.43, 1060.60)
     - ``u_angle_histogram.counters[60].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (999.33, 1060.50), off the Metal2/Metal4 tracks; Metal4 track 2078 at x 997.92 (Via3 at y 1060.50), stepped 1.41 um west and 0.00 um in y, 1 Via2; nearest: clknet_leaf_0__00535_ wire Metal2 (998.78, 1056.20)-(998.98, 1063.96) at 0.245
     - Metal4 track above the pin taken by a ruled clock net of the cell's own subtree

   * - 25
     - ``clknet_leaf_20_core_clk``, Metal3 (851.42, 965.90)-(852.58, 966.10)
     - ``u_angle_histogram.counters[68].gate.u_cell`` sg13g2_slgcp_1 N CLK
     - Via1 at (852.48, 965.68), on track; Metal4 track 1773 at x 851.52 (Via3 at y 966.00), stepped 0.96 um west and 0.32 um north, 1 Via2; nearest: clknet_5_2_0_core_clk wire Metal4 (852.76, 913.30)-(853.16, 985.10) at 0.080
     - neighbouring Metal4 track used by a ruled clock net

   * - 26
     - ``_00573_``, Metal3 (1131.315, 925.16)-(1132.42, 925.36)
     - ``u_angle_histogram.counters[98].gate.u_cell`` sg13g2_slgcp_1 FS GCLK
     - Via1 at (1131.415, 925.26), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 2358 at x 1132.32 (Via3 at y 925.26), stepped 0.905 um east and 0.00 um in y, 2 Via2; nearest: clknet_leaf_1__00573_ wire Metal2 (1130.78, ...
     - Metal4 track above the pin taken by a signal net

   * - 27
     - ``_00477_``, Metal3 (946.515, 873.92)-(947.62, 874.12)
     - ``u_angle_histogram.counters[2].gate.u_cell`` sg13g2_slgcp_1 N GCLK
     - Via1 at (946.615, 874.02), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 1973 at x 947.52 (Via3 at y 874.02), stepped 0.905 um east and 0.00 um in y, 2 Via2
     - nothing near the straight stack

   * - 28
     - ``clknet_leaf_14_core_clk``, Metal3 (914.78, 871.40)-(915.91, 871.60)
     - ``u_angle_histogram.counters[3].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (915.81, 871.50), off the Metal2/Metal4 tracks; Metal4 track 1905 at x 914.88 (Via3 at y 871.50), stepped 0.93 um west and 0.00 um in y, 1 Via2; nearest: _01453_ wire Metal3 (911.36, 870.98)-(916.42, 871.18) at 0.215
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 29
     - ``clknet_leaf_30_core_clk``, Metal3 (965.90, 871.40)-(966.82, 871.60)
     - ``clkbuf_10_73__f_core_clk`` sg13g2_buf_2 FS A
     - Via1 at (965.76, 871.50), on track; Metal4 track 2013 at x 966.72 (Via3 at y 871.50), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: _16329_ wire Metal2 (966.14, 856.28)-(966.34, 885.46) at 0.275
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 30
     - ``clknet_leaf_30_core_clk``, Metal3 (1015.58, 806.72)-(1016.71, 806.92)
     - ``u_angle_histogram.counters[86].gate.u_cell`` sg13g2_slgcp_1 N CLK
     - Via1 at (1016.61, 806.82), off the Metal2/Metal4 tracks; Metal4 track 2115 at x 1015.68 (Via3 at y 806.82), stepped 0.93 um west and 0.00 um in y, 1 Via2; nearest: u_map_a_port1.q_data[31] wire Metal2 (1016.06, 804.62)-(1016.26, 811.96) at 0.245
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 31
     - ``clknet_leaf_7_core_clk``, Metal3 (1135.10, 794.96)-(1136.26, 795.16)
     - ``u_angle_histogram.counters[38].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (1135.20, 795.80), on track; Metal4 track 2366 at x 1136.16 (Via3 at y 795.06), stepped 0.96 um east and 0.74 um south, 1 Via2; nearest: _12014_ wire Metal2 (1134.62, 786.14)-(1134.82, 803.56) at 0.275
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 32
     - ``clknet_leaf_7_core_clk``, Metal3 (1092.355, 746.24)-(1093.54, 746.44)
     - ``u_angle_histogram.counters[17].gate.u_cell`` sg13g2_slgcp_1 N CLK
     - Via1 at (1092.455, 746.34), off the Metal2/Metal4 tracks; Metal4 track 2277 at x 1093.44 (Via3 at y 746.34), stepped 0.985 um east and 0.00 um in y, 1 Via2; nearest: clknet_leaf_1__00494_ wire Metal4 (1092.38, 737.00)-(1092.58, 754.00) at 0.000
     - Metal4 track above the pin taken by a leaf clock net

   * - 33
     - ``clknet_2_0_0_core_clk``, Metal3 (1154.06, 784.04)-(1155.94, 784.24)
     - ``clkbuf_3_1_0_core_clk`` sg13g2_buf_16 N A
     - Via1 at (1153.92, 784.14), on track; Metal4 track 2407 at x 1155.84 (Via3 at y 784.14), stepped 1.92 um east and 0.00 um in y, 1 Via2; nearest: pass_out[52] wire Metal2 (1153.34, 780.68)-(1153.54, 832.96) at 0.275
     - neighbouring Metal4 track used by a ruled clock net

   * - 34
     - ``clknet_leaf_7_core_clk``, Metal3 (1152.86, 758.00)-(1153.99, 758.20)
     - ``u_angle_histogram.counters[34].gate.u_cell`` sg13g2_slgcp_1 FS CLK
     - Via1 at (1153.89, 758.10), off the Metal2/Metal4 tracks; Metal4 track 2401 at x 1152.96 (Via3 at y 758.10), stepped 0.93 um west and 0.00 um in y, 1 Via2; nearest: net11744 wire Metal2 (1154.30, 753.80)-(1154.50, 759.04) at 0.305
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 35
     - ``clknet_0__00608_``, Metal3 (300.86, 380.00)-(301.78, 380.20)
     - ``clkbuf_2_1_0__00608_`` sg13g2_inv_8 FS A
     - Via1 at (301.92, 380.10), on track; Metal4 track 626 at x 300.96 (Via3 at y 380.10), stepped 0.96 um west and 0.00 um in y, 2 Via2; nearest: _24416_ wire Metal2 (302.30, 377.06)-(302.50, 397.00) at 0.275
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 36
     - ``_00609_``, Metal3 (372.02, 374.96)-(373.065, 375.16)
     - ``u_lookup_crossbar.beat_entries[3].entry_gate.u_cell`` sg13g2_slgcp_1 N GCLK
     - Via1 at (372.965, 375.06), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 774 at x 372.00 (Via3 at y 375.06), stepped 0.965 um west and 0.00 um in y, 1 Via2; nearest: clknet_0__00607_ wire Metal4 (373.24, 365.20)-(373.64, ...
     - power via stack next to the stack

   * - 37
     - ``_00609_``, Metal3 (371.90, 374.96)-(372.22, 375.16)
     - ``u_lookup_crossbar.beat_entries[3].entry_gate.u_cell`` sg13g2_slgcp_1 N GCLK
     - Via1 at (372.965, 375.06), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 774 at x 372.00 (Via3 at y 375.06), stepped 0.965 um west and 0.00 um in y, 1 Via2; nearest: clknet_0__00607_ wire Metal4 (373.24, 365.20)-(373.64, ...
     - power via stack next to the stack

   * - 38
     - ``clknet_leaf_5_core_clk``, Metal3 (366.62, 368.66)-(367.42, 368.86)
     - ``u_lookup_crossbar.beat_entries[1].entry_gate.u_cell`` sg13g2_slgcp_1 N CLK
     - Via1 at (368.64, 368.44), on track; Metal4 track 763 at x 366.72 (Via3 at y 368.76), stepped 1.92 um west and 0.32 um north, 1 Via2; nearest: _24657_ wire Metal2 (368.06, 345.56)-(368.26, 376.84) at 0.275
     - neighbouring Metal4 track used by a ruled clock net

   * - 39
     - ``clknet_leaf_5_core_clk``, Metal3 (367.22, 368.66)-(368.74, 368.86)
     - ``u_lookup_crossbar.beat_entries[1].entry_gate.u_cell`` sg13g2_slgcp_1 N CLK
     - Via1 at (368.64, 368.44), on track; Metal4 track 763 at x 366.72 (Via3 at y 368.76), stepped 1.92 um west and 0.32 um north, 1 Via2; nearest: _24657_ wire Metal2 (368.06, 345.56)-(368.26, 376.84) at 0.275
     - neighbouring Metal4 track used by a ruled clock net

   * - 40
     - ``clknet_8_5_0_core_clk``, Metal3 (1120.94, 179.24)-(1121.86, 179.44)
     - ``clkbuf_9_20__f_core_clk`` sg13g2_buf_2 N A
     - Via1 at (1120.80, 179.34), on track; Metal4 track 2336 at x 1121.76 (Via3 at y 179.34), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: u_pass_through.stage1[23] wire Metal2 (1121.18, 173.78)-(1121.38, 180.70) at 0.275
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 41
     - ``clknet_10_150__f_core_clk``, Metal3 (2191.595, 700.04)-(2192.74, 700.24)
     - ``clkbuf_10_150__f_core_clk`` sg13g2_buf_1 N X
     - Via1 at (2191.695, 700.14), off the Metal2/Metal4 tracks; Metal4 track 4567 at x 2192.64 (Via3 at y 700.14), stepped 0.945 um east and 0.00 um in y, 2 Via2; nearest: net4305 wire Metal2 (2192.06, 678.20)-(2192.26, 701.50) at 0.260
     - Metal4 track above the pin taken by a signal net

   * - 42
     - ``clknet_9_37_0_core_clk``, Metal3 (1824.14, 538.76)-(1825.06, 538.96)
     - ``clkbuf_10_116__f_core_clk`` sg13g2_buf_2 FS A
     - Via1 at (1824.00, 538.86), on track; Metal4 track 3801 at x 1824.96 (Via3 at y 538.86), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: u_track_input.entry[2][83] wire Metal2 (1824.38, 529.94)-(1824.58, 568.78) at 0.275
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 43
     - ``clknet_10_138__f_core_clk``, Metal3 (2086.63, 435.44)-(2087.62, 435.64)
     - ``clkbuf_10_138__f_core_clk`` sg13g2_buf_2 N X
     - Via1 at (2086.73, 435.54), not an access point of the router, off the Metal2/Metal4 tracks; Metal4 track 4348 at x 2087.52 (Via3 at y 435.54), stepped 0.79 um east and 0.00 um in y, 2 Via2; nearest: u_track_input.pin_data[30] wire Metal4 (2085.98, ...
     - neighbouring Metal4 track used by a signal net

   * - 44
     - ``clknet_8_8__f_core_clk``, Metal3 (1663.58, 413.60)-(1664.50, 413.80)
     - ``clkbuf_9_34_0_core_clk`` sg13g2_buf_16 N A
     - Via1 at (1664.64, 413.70), on track; Metal4 track 3465 at x 1663.68 (Via3 at y 413.70), stepped 0.96 um west and 0.00 um in y, 1 Via2; nearest: net3026 wire Metal3 (1654.46, 414.02)-(1678.18, 414.22) at 0.215
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 45
     - ``clknet_2_0_0__00603_``, Metal3 (1543.34, 300.20)-(1545.22, 300.40)
     - ``clkbuf_3_6__f__00603_`` sg13g2_inv_8 N A
     - Via1 at (1543.20, 300.30), on track; Metal4 track 3218 at x 1545.12 (Via3 at y 300.30), stepped 1.92 um east and 0.00 um in y, 1 Via2; nearest: VDD power via Metal4 (1542.44, 302.255)-(1544.28, 302.545) at 0.065
     - power via stack next to the stack

   * - 46
     - ``clknet_9_39_0_core_clk``, Metal3 (2216.30, 251.48)-(2217.22, 251.68)
     - ``clkbuf_10_133__f_core_clk`` sg13g2_buf_2 FS A
     - Via1 at (2216.16, 251.58), on track; Metal4 track 4618 at x 2217.12 (Via3 at y 251.58), stepped 0.96 um east and 0.00 um in y, 1 Via2; nearest: clknet_10_133__f_core_clk wire Metal3 (2215.725, 251.06)-(2215.935, 251.26) at 0.229
     - neighbouring Metal4 track used by a ruled clock net of the cell's own subtree

   * - 47
     - ``clknet_10_98__f_core_clk``, Metal3 (1879.245, 1227.56)-(1879.765, 1227.76)
     - ``clkbuf_10_98__f_core_clk`` sg13g2_buf_1 FS X
     - Via1 at (1878.735, 1227.66), off the Metal2/Metal4 tracks; Metal4 track 3914 at x 1879.20 (Via3 at y 1227.66), stepped 0.465 um east and 0.00 um in y, 1 Via2; nearest: u_map_a_port3.q_data[8] wire Metal3 (1872.38, 1227.14)-(1987.78, 1227.34) at 0.215
     - Metal2 or Metal3 wire of another net beside the stack

   * - 48
     - ``clknet_10_93__f_core_clk``, Metal3 (1716.045, 887.36)-(1716.565, 887.56)
     - ``clkbuf_10_93__f_core_clk`` sg13g2_buf_1 FS X
     - Via1 at (1715.535, 887.46), off the Metal2/Metal4 tracks; Metal4 track 3574 at x 1716.00 (Via3 at y 887.46), stepped 0.465 um east and 0.00 um in y, 2 Via2; nearest: clknet_leaf_257_core_clk wire Metal3 (1713.98, 886.94)-(1721.38, 887.14) at 0.215
     - Metal2 or Metal3 wire of another net beside the stack

   * - 49
     - ``clknet_10_39__f_core_clk``, Metal3 (578.925, 1197.32)-(579.445, 1197.52)
     - ``clkbuf_10_39__f_core_clk`` sg13g2_buf_1 FS X
     - Via1 at (578.415, 1197.42), off the Metal2/Metal4 tracks; Metal4 track 1205 at x 578.88 (Via3 at y 1197.42), stepped 0.465 um east and 0.00 um in y, 1 Via2; nearest: _16054_ wire Metal2 (577.82, 1196.48)-(578.02, 1200.04) at 0.290
     - Metal2 or Metal3 wire of another net beside the stack

   * - 50
     - ``clknet_0__00602_``, Metal3 (1026.765, 1085.60)-(1027.285, 1085.80)
     - ``clkbuf_leaf_2__00602_`` sg13g2_inv_2 N A
     - Via1 at (1026.72, 1086.54), on track; Metal4 track 2139 at x 1027.20 (Via3 at y 1086.54), stepped 0.48 um east and 0.00 um in y, 3 Via2; nearest: u_angle_histogram.counters[127].count[2] wire Metal3 (1018.46, 1086.02)-(1028.74, 1086.22) at 0.215
     - Metal2 or Metal3 wire of another net beside the stack

   * - 51
     - ``clknet_10_53__f_core_clk``, Metal3 (851.565, 728.60)-(852.085, 728.80)
     - ``clkbuf_10_53__f_core_clk`` sg13g2_buf_1 FS X
     - Via1 at (851.055, 728.70), off the Metal2/Metal4 tracks; Metal4 track 1773 at x 851.52 (Via3 at y 728.70), stepped 0.465 um east and 0.00 um in y, 2 Via2; nearest: _01017_ wire Metal3 (830.30, 728.18)-(862.66, 728.38) at 0.215
     - Metal2 or Metal3 wire of another net beside the stack

   * - 52
     - ``clknet_9_29_0_core_clk``, TopMetal1 (833.42, 339.81)-(835.06, 344.79)
     - (wire)
     - nothing within the doubled spacing of a Metal4 run along it
     - antenna jumper over TopMetal1 (see text)

   * - 53
     - ``_00531_``, Metal4 (848.54, 1189.065)-(848.74, 1189.585), 0.20 um wide
     - (wire)
     - nothing within 0.42 um
     - widening would keep the spacing

   * - 54
     - ``_00530_``, Metal4 (877.34, 1189.065)-(877.54, 1189.585), 0.20 um wide
     - (wire)
     - nothing within 0.42 um
     - widening would keep the spacing

   * - 55
     - ``clknet_9_39_0_core_clk``, Metal4 (2217.02, 251.625)-(2217.22, 252.145), 0.20 um wide
     - (wire)
     - nothing within 0.42 um
     - widening would keep the spacing

   * - 56
     - ``clknet_4_5_0_core_clk``, Metal5 (1128.86, 533.72)-(1129.085, 533.92), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (1126.595, 532.67)-(1128.525, 533.29) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 57
     - ``clknet_3_2_0_core_clk``, Metal5 (1733.66, 1047.80)-(1733.885, 1048.00), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (1731.395, 1046.75)-(1733.325, 1047.37) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 58
     - ``clknet_8_3_0_core_clk``, Metal5 (1431.26, 760.52)-(1431.485, 760.72), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (1428.995, 759.47)-(1430.925, 760.09) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 59
     - ``clknet_3_2__f__00467_``, Metal5 (2036.06, 1002.44)-(2036.285, 1002.64), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (2033.795, 1001.39)-(2035.725, 1002.01) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 60
     - ``ahb_hclk``, Metal5 (2346.08, 743.92)-(2346.20, 744.02), 0.10 um wide
     - (wire)
     - Metal5 reservation Metal5 (2300.67, 744.56)-(2347.20, 744.76) at 0.540, 0.390 um when widened (breaks)
     - widening breaks spacing to Metal5 reservation

   * - 61
     - ``ahb_hclk``, Metal5 (2346.08, 743.62)-(2346.20, 743.72), 0.10 um wide
     - (wire)
     - Metal5 reservation Metal5 (2300.67, 742.88)-(2347.20, 743.08) at 0.540, 0.390 um when widened (breaks)
     - widening breaks spacing to Metal5 reservation

   * - 62
     - ``clknet_0__00570_``, Metal5 (675.26, 1153.64)-(675.485, 1153.84), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (672.995, 1152.59)-(674.925, 1153.21) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 63
     - ``clknet_2_0_0__00611_``, Metal5 (675.26, 412.76)-(675.485, 412.96), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (672.995, 411.71)-(674.925, 412.33) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 64
     - ``clknet_3_1__f__00612_``, Metal5 (675.26, 291.80)-(675.485, 292.00), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (672.995, 290.75)-(674.925, 291.37) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire

   * - 65
     - ``clknet_8_8__f_core_clk``, Metal5 (1733.66, 412.76)-(1733.885, 412.96), 0.20 um wide
     - (wire)
     - VSS power wire Metal5 (1731.395, 411.71)-(1733.325, 412.33) at 0.545, 0.405 um when widened (breaks)
     - widening breaks spacing to VSS power wire


Causes and fixes
----------------

Both the steps and the narrow pieces come from the order in which the
router meets the shapes, not from missing room: a ruled pin loses its track
to whichever net the router placed there first, and a tapered piece is drawn
at the kit's spacing wherever that was free. The fixes therefore build the
clock's own geometry first and let everything else route around it. Each
trial below changed one thing against the one before it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock routing
     - Metal5 tracks
     - kept
   * - ``outline``
     - the 1.6:1 die, clock routing as before
     - 48
     - 0
     - yes
   * - ``clock-first``
     - ruled nets routed alone first, then held under obstructions at the
       rule's width and spacing while the others are routed
     - 97 (45 on one net that the antenna cure rerouted on Metal2 and
       Metal3)
     - 2
     - yes
   * - ``stacks-special``
     - straight pin stacks drawn as special wiring of the net
     - not routed: the router saw them as fixed metal and found no access
       to 748 pins
     - not routed
     - no
   * - ``stacks``
     - straight pin stacks drawn as the net's own routed wiring, no clock
       pass
     - 69 (63 on the one net that the antenna cure rerouted; 6 others)
     - 0
     - yes
   * - ``stacks-clock-first``
     - pin stacks with the clock pass, antennas on ruled nets cured with
       diodes only
     - 6 (narrow Metal5 stubs beside supply shapes)
     - 0
     - yes
   * - ``supply-keepouts``
     - keep-outs in the clock pass around every supply shape on Metal4 and
       Metal5, at the rule's extra spacing plus half its extra width
     - 1 (a stack beside the power via stacks of a strap)
     - 0
     - yes
   * - ``strap-columns``
     - after the tree, clock cells whose pin column lies within the rule's
       reach of a TopMetal1 strap moved off it (170 cells)
     - 0
     - 0
     - yes
   * - ``reserved-keepout-021``, ``reserved-keepout-012``,
       ``reserved-spacing``
     - keep-outs around the reserved Metal5 tracks in the clock pass: bands
       0.21 and 0.12 um wider, then the reservation itself with a minimum
       spacing of 0.42 um
     - 3,182, 3,203 and 2,445: the router then kept 465 to 469 ruled nets
       off Metal5
     - 160, 160 and 0
     - no
   * - ``middle-tracks``
     - Metal5 tracks in the clock pass only midway between reserved tracks
       (a first try, 3,679, laid them on the wrong phase)
     - 2 (one clock gate whose stack the router moved)
     - 0
     - yes
   * - ``step-repair``
     - ruled nets that step aside routed again with the ruled nets beside
       their stacks
     - 0
     - 0
     - yes
   * - ``threads-4``
     - ``step-repair`` on four threads
     - 0, the same DEF byte for byte
     - 0
     - (check)
   * - ``pass-regions``
     - pass-through stage 1 held in the south gap, stage 2 in the north gap,
       as the plan places them
     - 1 narrow Metal4 wire beside an SRAM obstruction; global route left 47
       overflowed edges at the north gap's lower edge
     - 0
     - no
   * - ``sram-keepouts``
     - keep-outs of the clock pass also around SRAM obstructions and supply
       pins
     - 0
     - 0
     - yes
   * - ``seed-2``
     - ``sram-keepouts`` with the placer's seed 2
     - 5 (two stacks moved, two 5 nm patches at ``core_clk``)
     - 0
     - (draw)
   * - ``track-stacks``
     - stacks reach a Metal3 track through a Metal2 piece of under half a
       track, blockers found on Metal2 to Metal5, held nets drawn without
       the widening margin in the repair, and the widening step drops
       patches inside a widened wire
     - 0
     - 0
     - yes
   * - ``track-stacks-seed-2``, ``track-stacks-seed-3``
     - ``track-stacks`` with the placer's seed 2 and 3
     - 0 and 0
     - 0 and 0
     - (draws)
   * - ``closure-1``
     - ``track-stacks`` (commit ``c3900a0``), whole sign-off from a clean
       checkout
     - 0; sign-off failed its antenna check on two ruled nets (Metal4
       ratios 256.69 and 338.14 against 200)
     - 0
     - (found the antenna fault)
   * - ``antenna-order``
     - the diode cure after the step repair, repeated while it adds diodes
     - 0; two ruled nets still over the ratio
     - 0
     - yes
   * - ``antenna-bridges``
     - then the cure's Metal5 bridges for what is left
     - 0; one net over the ratio
     - 0
     - yes
   * - ``antenna-diode-near``
     - then a diode by hand in the nearest free place
     - 0; the diode joined the net only through Metal5, the ratio stayed
     - 0
     - no
   * - ``antenna-diode-trunk``
     - the diode by hand in a free row under the Metal4 trunk that runs over
       the pin's stack, its own stack on that trunk's track
     - 0, no antenna violation left
     - 0
     - yes
   * - ``antenna-seed-2``, ``antenna-seed-3``
     - ``antenna-diode-trunk`` with the placer's seed 2 and 3
     - 0 and 0, no antenna violation left
     - 0 and 0
     - (draws)

By class, the causes and fixes are:

- Steps at ruled pins (51). Every ruled pin now gets a straight Via1 to Via3
  stack on a Metal4 track before routing, drawn as the net's own wiring, and
  the ruled nets are routed alone, so no signal, leaf clock or pass-through
  wire can take the track first. A ruled net that another ruled net still
  pushes aside is routed again together with its neighbours (one net in the
  final run). The first via of a clock gate's CLK pin cannot stand on a
  Metal3 track inside the pin, and the router moved such a stack in one
  draw; a Metal2 piece of under half a track now takes it to the track.
- Power via stacks beside a stack (4). Clock cells whose pin column lies
  within the rule's width and spacing of a TopMetal1 strap are moved off it
  after the tree is legalized (166 of 1,737 clock cells in the final run,
  40 pins left in a band where legalization put them back, none of which
  stepped).
- Narrow Metal5 beside VSS (8) and beside SRAM shapes (one draw). The clock
  pass keeps ruled wiring one rule's worth of extra spacing and half its
  extra width away from every supply shape and SRAM obstruction on Metal4
  and Metal5, so a tapered piece there can always be widened.
- Narrow patches (3 and 2). No ruled net has Metal5 beside a reserved track
  now; the widening step drops the router's narrow patches that lie inside a
  widened wire of their net.
- TopMetal1 (1). The router's antenna cure bridged a long ruled wire over
  TopMetal1, and in two trials moved a whole net to Metal2 and Metal3. Ruled
  nets are now cured in the clock pass, where Metal5 has only its middle
  tracks, so a bridge there stays on Metal5, and they are held while the
  cure treats the other nets. The cure's diodes go to a pin that they reach
  through any layer; a gate at the end of a long Metal4 trunk is relieved
  only by a diode on that trunk, so where the cure leaves one over the
  ratio, a diode is placed by hand in a free row under the trunk (one in the
  final run).

The reserved Metal5 tracks are kept by construction: in the clock pass the
router has only the middle Metal5 tracks between reservations, so every
Metal5 wire and via of a ruled net stands 0.54 um from a reserved track's
wire, above the 0.42 um that the doubled spacing asks. Three keep-outs
around the reservations were tried first and each drove the clock nets off
Metal5. The pass-through regions were dropped for their congestion; both
flop stages therefore still stand in the south half of the block, as before.

Final run
---------

Run ``closure`` is commit ``c2aee3e`` built by ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout, in 38 minutes. The
same commit had built the same final DEF, byte for byte, in the working
checkout, where ``make check-cases`` failed all 21 bad inputs and the five
floorplan cases as required. Its clock pass made 2,355 pin stacks, routed
one stepping net again with eight neighbours, cured the ruled nets'
antennas with three diodes from the cure, one bridge and one diode placed by
hand, and left none; the ECO held all 620 ruled nets and widened the tapered
wires (30). Sign-off gave ``SIGNOFF PASS`` (30 checks passed; frozen,
levels, faults and record not applicable), and every project check of
``make checks`` passed, abstract and timing model checks included.

The three rule reports on the final layout:

.. code-block:: text

   rule clock_routing
   clock nets up to the last buffer level 620
   violations 0
   rule cell_spacing
   padded cells 14544, site 0.48 um
   violations 0
   rule metal5_tracks
   reserved tracks 879, straps 61
   violations 0

.. list-table::
   :header-rows: 1

   * - figure
     - run ``clock-wires``
     - run ``closure``
   * - clock routing, cell spacing, Metal5 tracks
     - 65, 0, 0
     - 0, 0, 0
   * - setup, slow, ``func`` (sign-off)
     - +0.879 ns
     - +0.919 ns
   * - hold, fast (sign-off)
     - +0.077 ns
     - +0.084 ns
   * - setup and hold after the ECO (flow)
     - +0.921 and +0.096 ns
     - +0.874 and +0.092 ns
   * - instances as placed
     - 44,389
     - 44,251
   * - utilization
     - 52.4%
     - 52.0%
   * - static IR drop, VDD and VSS
     - 0.130%, 0.127%
     - 0.100%, 0.108%
   * - die
     - 2,347.20 x 1,485.54 um (1.580:1)
     - 2,362.08 x 1,476.30 um (1.600:1)
   * - core clock insertion and skew, slow
     - 1.869 and 0.470 ns
     - 1.621 and 0.439 ns

Margins
-------

The ECO now repairs setup and hold to 0.05 ns past zero on its own
extraction. On run ``closure`` the flow read +0.874 ns setup and +0.092 ns
hold after the ECO, and sign-off read +0.919 ns and +0.084 ns: setup 45 ps
higher and hold 8 ps lower than the flow. The hold gap is within the
margin. On run ``clock-wires``, before the margin, the gaps were 42 ps and
19 ps, both with sign-off lower.

What was not done
-----------------

- The clock routing rule was measured on three placement draws of the final
  change set. Other netlists may still find a case that the repair round
  does not settle; the pass prints the nets it leaves stepping, and the
  rule check fails on them.
- The pass-through stages are not where the plan puts stage 2.
- Pictures: the routed layout in ``runs/layout.png`` and the placement by
  unit in ``runs/placement.png``, both of run ``closure``.
