Tap updates at tracking steps
=============================

The reference line keeps sample n in bank floor(n/2) mod 4, so a read
window of up to five samples spans at most three pairs. Each bank reads
either the word of the window top or the word before it, and
``hrc_refline`` picks which from bits 2 and 1 of the window top. An
ordinary word reads its window at offset 1 below the top. The marker word
that steps the origin reads it at offset 2 for a step down and offset 0
for a step up, so at ``TAPS`` = 2 only a stepped word can reach back
three samples from the top.

What the bench missed
---------------------

Run ``align`` checks ``ORIGIN`` and ``ORIGIN_STEPS`` after every step, and
its exact frames compare every live tap with the update table, but no
frame had a step at its marker. The update made by a stepped word was
never compared. With line 89 of ``hrc_refline.sv`` changed from ``2'd1``
to ``2'd0``, a window top of 2 or 3 mod 8 takes the bank selection of a
top of 6 or 7, so banks 2 and 3 read the word of the top. A step down that
lands on ``ORIGIN`` = 0 mod 8 then updates its second tap from sample
``ORIGIN`` + 7 instead of ``ORIGIN`` - 1, and every run of the bench
passed with the fault in place.

The fault changes no read that is used at ``TAPS`` = 1, because there the
window reaches at most two samples below its top, so no output can show
it at that size. At ``TAPS`` = 3 ordinary words with a top of 2 mod 8
reach the previous word of bank 3 as well.

The added test
--------------

The test runs in bench run ``align`` after its locked test
(``tb/hrc_tb_added.svh``). Each of its 32 frames first puts the sampled
origin one sample off the prediction, below by stopping ``clk_core`` and
``clk_cfg`` for one period, or above by stretching one ``clk_obs`` period
by one core period. Three markers of the random stream then disagree on
the same side. The frame itself sends 12 words of random error with a
marker that is the fourth in the row, so the origin steps at the frame's
marker. The marker is placed on a ``clk_obs`` count that makes ``ORIGIN``
land on a chosen value mod 8. Every value is reached by a step down and
by a step up, twice over, with ``MU`` from 1 to 5. After each frame the
test checks ``ORIGIN`` and ``ORIGIN_STEPS`` and reads every live tap.

Results
-------

``tb/run_bench.sh align`` at commit 647e07e, on the head's RTL and on a
copy with the fault at line 89:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``TAPS`` = 1
     - ``TAPS`` = 2
     - ``TAPS`` = 3
   * - head
     - pass
     - pass
     - pass
   * - line 89 fault
     - pass (no output can show it)
     - fail, 16 errors
     - fail, 41 errors
   * - core cycles of the run
     - 39,602
     - 54,116
     - 68,586

At ``TAPS`` = 2 every error is a ``LIVE`` component of tap 1 after a step
down onto 0 mod 8, twelve in the first pass and four in the second::

  ERROR 16408.450 ns align: step down onto ORIGIN mod 8 = 0: LIVE[2] reads 0xfff2026f, expected 0xfff0944f

On the head, ``make bench`` passes all twelve runs, and ``signoff run
--only lock,design,bench,coverage,mutants`` passes each group, with the
same three surviving mutants as before.

Sign-off with the added test
----------------------------

``make signoff NUM_CORES=12`` ran from a clean clone of commit 647e07e
with an empty build folder, from 17:54 to 19:54. The flow reached
``6_final.odb`` after 77 minutes. Sign-off's bench and gate-level runs
include the added test, and both grades passed::

    SIGNOFF PASS ilvaite_hrc: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS ilvaite_hrc_1100: 30 passed; not applicable: lock, frozen, antenna, levels
    checks: 0 of 7 failed

Every figure equals T4's: setup +95.8 ps at 1.0 GHz and +4.8 ps at
1.1 GHz, hold +7.8 ps, 7,052.2 um2 of cells, 69.3 and 76.1 mW, and
``scan_clk`` insertion 340.5 ps. The 16 generated views equal the
committed ``handoff/``, and sign-off's record check passed against
``runs/signoff.csv``. The final database is not T4's byte for byte, though:
its md5 is 857854c4ea673ca6417c089f6fa4ec54 against T4's
f6c5ce5a957fcb67c66297cd599a7f92. No earlier stage's database of T4 was
kept to compare with, and the cause was not looked into.
