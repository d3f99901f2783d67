=================================
BIST on the final netlist (gates)
=================================

The bench's BIST run (``+test=bist``, as the sign-off runs it) was simulated on the final netlist of ``tex_l1`` with the final netlist of ``tex_l1_bank`` in each of its eight partitions. The done flag and the fail flags were taken from ``tdo`` at every BIST_STATUS scan of the bench, by a monitor bound into the bench that follows the TAP from its pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - input
     - value
   * - top netlist
     - ``build/tex_l1/results/asap7/tex_l1/base/6_final.v``, written 2026-12-21 16:33 UTC
   * - partition netlist
     - ``build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.v``, written 2026-12-21 14:08 UTC
   * - RTL
     - top 8ee7702 (last commit under ``rtl/`` before its netlist at 16:33 UTC) and partition 8ee7702 (before its synthesis at 11:20 UTC)
   * - macros
     - 58, of which 48 fakeram in the partitions and 10 register files at the top
   * - simulator
     - Verilator 5.046 2026-02-28 rev conda-forge build 0, C++ at -O2, one thread
   * - bench
     - ``tb/tex_l1_tb.sv`` and ``rtl/tex_l1_pkg.sv`` at e96df55
   * - plusargs
     - +test=bist +period_ns=1.111, random start with seed 1

Cells of every threshold flavour are simulated with the kit's RVT Verilog models of the combinational and physical cells. Flip-flops and clock gates have the functions of the scan shift simulation's models without their delay, because the kit's own sequential models let a flop behind a deeper clock buffer take its neighbour's new value in Verilator. The fakeram models are the kit's with the write corrected as in the scan shift simulation, and the register files use the project's models. Memories and registers start at random values.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 24 36

   * - run
     - wall time
     - bench
     - BIST_STATUS, first read with done set
     - fail flags set
   * - fault-free
     - 17 s
     - PASS
     - ``000000000000001``
     - none
   * - stuck bit
     - 3 s
     - FAIL
     - ``000000000100001``
     - 20 (bank 3 data SRAM 1)

The bench took 1250 s to build. The fault-free run read BIST_STATUS 6 times, 2 of them with done set (at 4,964 ns and 19,324 ns). The 4 reads with done clear had no flag set.

Fail flags of the fault-free run's first complete read, by macro:

====  ======  ======  =====  =====  =====  =====
bank  data 0  data 1  tag 0  tag 1  tag 2  tag 3
====  ======  ======  =====  =====  =====  =====
0     0       0       0      0      0      0
1     0       0       0      0      0      0
2     0       0       0      0      0      0
3     0       0       0      0      0      0
4     0       0       0      0      0      0
5     0       0       0      0      0      0
6     0       0       0      0      0      0
7     0       0       0      0      0      0
====  ======  ======  =====  =====  =====  =====

The lane completion tables (bits 49 and 50) read 0 0, lane 0's return buffers (bits 51 to 54) 0 0 0 0, and lane 1's (bits 55 to 58) 0 0 0 0.

The stuck-bit run adds ``tests/cases/bist_stuck_data_bit.sv``, which holds one output bit of ``u_bank3/g_data[1].u_ram.u_macro`` (flag 20, bank 3 data SRAM 1) at 1 while that partition's ``bist_run`` is high. Both runs share one build, and the module acts only with ``+bist_fault``. The bench's own check of BIST_STATUS stopped that run:

::

   BENCH FAIL bist: BIST_STATUS reads 000000000100001 after a complete run, expected done and no fail (edge 4486, 4984.187 ns)

Verdict of ``scripts/bist_gatesim.py``:

::

   fault-free run: bench PASS, BIST_STATUS 000000000000001, done and no fail flag
   stuck-bit run: BIST_STATUS 000000000100001 flags 20 (bank 3 data SRAM 1) alone, as the case expects
   BIST GATESIM PASS

This record is written by ``scripts/bist_gatesim.py`` (``make bist-gatesim``), last on 2026-12-21.
