=======
Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic,
for each level, and a mutant is caught when a testbench run fails or hangs. The bars
are 26 of 30 and 14 of 20. The partition's draw is judged with the same testbench,
which tests the partitions where they stand.

.. list-table::
   :header-rows: 1

   * - level and bench
     - all
     - control
   * - top, bench of e68288e
     - 22 of 30
     - 12 of 20
   * - top, bench of cb26561
     - 28 of 30
     - 20 of 20
   * - partition, bench of e68288e
     - 20 of 30
     - 9 of 20
   * - partition, bench of cb26561
     - 26 of 30
     - 11 of 20
   * - partition, final bench of this record's commit
     - 29 of 30
     - 17 of 20
   * - top, final bench of this record's commit
     - 28 of 30
     - 20 of 20

The first run at the top left sixteen survivors. They showed gaps in the testbench
rather than in the design: four hits in a row to one bank were never sent on its four
credits, starved replays were tried in one column only, the round-robin order of
writeback select and of the miss port was never checked, BYPASS was never scanned
twice, and set state, replacement and waiters were exercised in a few sets only. The
bench of cb26561 adds those checks, and its eleven runs take 14.3 s together.

Two survivors of the top's draw remain and are taken as unobservable at the ports:

- ``tex_l1_bist_engine.sv:56``, a bank engine's compare held in reset. With fault-free
  macro models every read matches, so BIST_STATUS is the same. Showing it needs a
  faulty macro, which the bench cannot create without reaching into the design.
- ``tex_l1_reset_sync.sv:11``, the BIST request synchronizer's clear by ``trst_n``.
  ``trst_n`` also clears the TAP's request directly, and the request cannot rise again
  within the synchronizer's two ``clk`` cycles, so the clear changes no output.

The partition's draw missed its control bar at cb26561. Its survivors pointed at the
clearing of a way's sector valid bits on allocation, the replacement state touched on
hits, and the waiter positions of an entry. The final bench requests the other sector
of every newly allocated line in every set of every bank (it must miss once), gives
chosen entries a full list of four waiters, and checks that the line hit last in a
set survives the next allocation, which holds for any pseudo-LRU. Four survivors of
the partition's draw remain:

- ``tex_l1_bank_sets.sv:152``, the pseudo-LRU state's reset. After ``rst_n`` every
  sector is invalid, and each allocation touches its way, so every tree bit is
  rewritten before the first choice. The specification leaves the order free.
- ``tex_l1_bank_pipe.sv:234``, the fill slot's reset. It follows the fill input, which
  is cleared at the first reset edge, and ``rst_n`` is held at least four cycles.
- ``tex_l1_bist_engine.sv:41``, a tag engine's write phase. On a fault-free macro the
  extra write stores the value that the next write stores anyway, so only a faulty
  macro shows it.
- ``tex_l1_bank_output.sv:57``, a bank that waits for a grant instead of using its own
  unused slot. It changes only the timing of returns that are not fresh, which the
  specification does not bound. No test was found in the time.
