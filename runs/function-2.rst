Function run B2
===============

B2 checks the frozen RTL (commit ``5a00112``) with ``signoff run signoff/adrift_ce.toml --only design,bench`` and then ``--only coverage,mutants``.

::

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        14 of 14 items passed, 87 s
   figures: bench_occasion_cycles=30753
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 489 s
   note: survivor 100 (control): rtl/smooth.sv:194: bit 0 of a constant inverted in 'if (rst) begin', in the logic of smoothing.band_valid_q

Lines and branches are covered at 100%. The mutants reach 100% of the general set and 95% of the control set. The two crossbar changes left the occasion latency at 30,753 cycles, since both only move the rotation decode one cycle ahead of the data it steers. The surviving control mutant is the same as in B1, the reset value of ``band_valid_q`` in smoothing, which every subband register overwrites before a word is written. That it cannot be observed is reasoned, not proved, and no better test has been written yet.
