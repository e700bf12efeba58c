Function run B1
===============

``signoff run signoff/adrift_ce.toml --only design,bench,mutants -j 8`` on commit ``c06e392``, followed by ``--only coverage``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items passed
   * - bench
     - 14 of 14 items passed, all eleven runs end in BENCH PASS
   * - mutants
     - 2 of 2 items passed, one survivor in control logic
   * - coverage
     - 100% of lines and 100% of branches

The workload run printed ``FIGURE occasion_cycles 30753``, which is 27.8 us at 904.2 ps, against the limits of 40,000 cycles and 60 us.

The first mutant run on the previous RTL failed before any mutant was drawn:

::

   error run: with no mutant on, run test=workload of adrift_ce_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL, after: FAIL cycle 31830: occasion 0 (case occasion 0) word 0: read ff5d00bfff9f0059...,
   expected ff5d00bfff9f005b...

Some subband parts read exactly 2 LSB low. The rounding term of a full subband in ``smooth`` was a one-bit select widened by a size cast, ``16'(band_sum_q[part][...])``. The select comes from a signed element, and Yosys sign-extended it, so a rounding bit of 1 was added as -1. The term is now zero-extended by a concatenation, and both readings agree. The same fault would have failed the gate-level runs, since synthesis reads the RTL the same way.

The survivor inverts the reset value of ``band_valid_q`` in ``smooth`` (``rtl/smooth.sv``, the ``if (rst)`` branch). No run observes a smoothing band that is flagged valid in the cycle after reset. It is open and needs a test that reads the result memory right after a reset that ends while the memory belongs to the writer.
