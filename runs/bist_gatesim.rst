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
     - ``build/tex_l1/results/asap7/tex_l1/base/6_final.v``, written 2026-12-23 06:10 UTC
   * - partition netlist
     - ``build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.v``, written 2026-12-22 19:23 UTC
   * - RTL
     - top 529a295 (last commit under ``rtl/`` before its synthesis at 19:30 UTC) and partition 529a295 (before its synthesis at 18:50 UTC)
   * - macros
     - 58, of which 48 fakeram in the partitions and 10 register files at the top
   * - simulator
     - Verilator 5.046 2026-02-28 rev conda-forge build 0, C++ at -O2, one thread
   * - bench
     - ``tb/tex_l1_tb.sv`` and ``rtl/tex_l1_pkg.sv`` at d7d08ba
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
     - 52 s
     - PASS
     - ``000000000000001``
     - none
   * - stuck bit, flag 20
     - 16 s
     - FAIL
     - ``000000000100001``
     - 20 (bank 3 data SRAM 1)
   * - stuck bit, flag 57
     - 18 s
     - FAIL
     - ``200000000000001``
     - 57 (lane 1 return buffer 2)

The bench took 3095 s to build. The fault-free run read BIST_STATUS 6 times, 2 of them with done set (at 6,744 ns and 21,164 ns). The 4 reads with done clear had no flag set.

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

Each stuck-bit run adds one case to the bench. The case holds one output bit of its macro at 1 while the signal in the table is high, and acts only under its own plusarg. All runs share one build.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 14 16

   * - case
     - plusarg
     - bit held at 1
     - held while
     - flag
   * - ``tests/cases/bist_stuck_data_bit.sv``
     - ``+bist_stuck_data_bit``
     - ``rd_out[77]`` of ``u_bank3/g_data[1].u_ram.u_macro``
     - ``u_bank3.bist_run``
     - 20 (bank 3 data SRAM 1)
   * - ``tests/cases/bist_stuck_regfile_bit.sv``
     - ``+bist_stuck_regfile_bit``
     - ``rdata_out[40]`` of ``u_lane1.g_buffer[2].u_buffer.u_macro``
     - ``u_bank0.bist_run``
     - 57 (lane 1 return buffer 2)

A case at the top takes its window from a partition's ``bist_run``, because one edge sets and clears the run of every engine, and the flat netlist keeps no port for the top's own.

The bench's first failure in each stuck-bit run:

::

   bist_stuck_data_bit: BENCH FAIL bist: BIST_STATUS reads 000000000100001 after a complete run, expected done and no fail (edge 6088, 6764.187 ns)
   bist_stuck_regfile_bit: BENCH FAIL bist: BIST_STATUS reads 200000000000001 after a complete run, expected done and no fail (edge 6088, 6764.187 ns)

Verdict of ``scripts/bist_gatesim.py``:

::

   fault-free run: bench PASS, BIST_STATUS 000000000000001, done and no fail flag
   bist_stuck_data_bit run: BIST_STATUS 000000000100001 flags 20 (bank 3 data SRAM 1) alone, as the case expects
   bist_stuck_regfile_bit run: BIST_STATUS 200000000000001 flags 57 (lane 1 return buffer 2) alone, as the case expects
   BIST GATESIM PASS

This record is written by ``scripts/bist_gatesim.py`` (``make bist-gatesim``), last on 2026-12-23.
