# Speed grade layout settings, at a core clock of 7.5 ns
# Release 2.1's settings stand (the low-power grade's, which include the compact grade's), and only what this layout
# changes follows.

include flow/lp/config.mk

# Clock tree
# Each SRAM is clocked ahead of the flops at its pins. At 7.5 ns the macro's derated clock-to-output of 6.92 ns leaves
# a read 0.03 ns plus this lead (specification, section "Speed grade timing budgets"). The lead is planned skew and
# counts against the 0.6 ns skew target over every register and SRAM clock pin, which caps it: asked for 0.45 ns, the
# routed tree gave 0.48 to 0.55 ns and a skew of 0.629 ns at slow, with 0.35 ns of read slack left (run fast-trial).
export SRAM_CLOCK_LEAD = 0.38

