Function run B3
===============

B3 checks the RTL of ``5a00112`` with its assertions made to wait for the first reset, first those of the register file and the FFT sequencer and then those of the six other modules that have any, and proves the surviving control mutant of B1 and B2 unobservable at the ports of smoothing. The first part ran on the tree of commit ``05a60b8`` with the changes below, the second on a later tree whose RTL, bench and test data differ from it only by these changes, both on two threads.

Assertions after reset
----------------------

When registers start random, the reset register ``rst_q`` starts random too, so at the first clock edge it can read low before ``rst_n`` has been sampled. The loader checks of ``fft_seq`` were disabled only while ``rst`` is high, and the write-port check of ``regfile`` was never disabled, since the file has no reset. Both then judged control registers that reset had not reached yet. ``fft_seq.sv`` line 303 fired at the first edge and ``regfile.sv`` line 70 at the first two.

Both checks now stand in an ``ifndef SYNTHESIS`` region. ``fft_seq`` keeps a simulation-only bit ``reset_seen``, cleared by an initial block and set by the first edge that samples ``rst`` high, and its two checks are disabled while ``rst`` is high or ``reset_seen`` is low. ``regfile`` has no reset port, so its check reads the same two signals of the enclosing denoiser by upward reference (``denoise.rst`` and ``denoise.sequencer.reset_seen``). The file's check is thus also off during later resets, in which the lanes' and the sequencer's own resets hold its write enables low. The checked expressions are unchanged.

Six more modules
~~~~~~~~~~~~~~~~

The checks of ``bfly_lane``, ``denoise``, ``despread``, ``est_store``, ``ingress`` and ``smooth`` were disabled by ``rst`` alone and fired at the first edges for the same reason. They now read the sequencer's flag too. Every block takes ``rst_q``, the top's only reset register, as its ``rst``, so a flag of its own would rise at the same edge as the sequencer's.

- ``bfly_lane`` reads ``denoise.sequencer.reset_seen`` by upward reference, as ``regfile`` does, under the local name ``reset_seen``.
- ``denoise`` reads ``sequencer.reset_seen`` of its own sequencer.
- ``despread``, ``est_store``, ``ingress`` and ``smooth`` read ``adrift_ce.denoiser.sequencer.reset_seen``.

Each check is disabled while its ``rst`` is high or the flag is low. The checked expressions are unchanged.

Flags of their own in the four blocks at the top level were tried first and changed the netlist (see below). Yosys writes the source line of each cell into its ``src`` attribute, and ``1_synth.v`` keeps these, so a region must not move any line of logic. The checks of ``despread`` and those of the banks of ``est_store`` sit inside generate loops with logic below them, and ``est_store.sv`` holds the two crossbar lane modules after ``est_store``, so neither block has room for a flag above its checks. Reading the sequencer's flag takes no new line. The regions of ``bfly_lane``, ``denoise`` and ``ingress`` sit below the last line of logic of their modules. In ``despread`` and ``est_store``, blank lines near the checks gave way to the ``ifndef`` and ``endif`` lines and to the second line of each check. The check of ``smooth`` moved below the module's last line of logic, and its old line now holds the label ``// write port``.

Without ``SYNTHESIS``, the four blocks at the top level therefore elaborate only inside ``adrift_ce``. No bench takes one of them alone. The unit bench ``tests/unit/denoise_tb.sv`` takes the denoiser, inside which ``bfly_lane`` and ``denoise`` find the flag.

Netlist
~~~~~~~

The flow reads the RTL with ``read_slang -D SYNTHESIS --ignore-assertions``, so the regions are left out by construction, as long as they move no line of logic. To confirm it, ``make synth THREADS=2`` was run on a clean worktree of ``05a60b8``, on the tree with the two modules changed and on the tree with all eight changed, each with ``BUILD`` set to a folder of its own.

.. list-table::
   :header-rows: 1

   * - ``1_synth.v``
     - Before
     - Two modules
     - Eight modules
   * - size
     - 13,309,336 bytes
     - 13,309,336 bytes
     - 13,309,336 bytes
   * - SHA-256
     - ``e4cf8a13a211241c714b5cd9d6c0f43c3e08ddc656e5d83358089a0ad32c5c58``
     - the same
     - the same
   * - cells
     - 97,903
     - 97,903
     - 97,903

The three netlists are identical byte for byte. The first try at the six modules, with flags of their own in the four blocks at the top level, gave a netlist of the same size with SHA-256 ``816f25f3a25746169907c730a96d3051dd87eb5aa283456860877d4514842c12``. The differences looked at were all line numbers in ``src`` attributes that name ``despread.sv``, ``est_store.sv`` and ``smooth.sv``, for example:

::

   before:  (* src = "rtl/despread.sv:228.35-228.55|/usr/local/bin/../share/yosys/techmap.v:287.21-287.22" *)
   try:     (* src = "rtl/despread.sv:225.35-225.55|/usr/local/bin/../share/yosys/techmap.v:287.21-287.22" *)

Random starts
~~~~~~~~~~~~~

The bench program that the sign-off command built for ``--only design,bench`` was run again with ``+verilator+rand+reset+2`` and ``+verilator+error+limit+1000``, so that a run goes on past a failed assertion and prints every one. Seeds 1 to 20 of ``test=workload`` and ``test=reset`` and seeds 1 to 5 of the other nine runs make 85 runs, each made on the build of ``05a60b8``, on that of the first part and on that of the whole of B3. Verilator draws the start of each register from the seed and the register's name, so a seed gives the same start in every build.

.. list-table::
   :header-rows: 1

   * - Failed assertions in
     - ``05a60b8``
     - Two modules
     - Eight modules
   * - ``fft_seq.sv``
     - 13
     - 0
     - 0
   * - ``regfile.sv``
     - 4
     - 0
     - 0
   * - ``bfly_lane.sv``
     - 49
     - 49
     - 0
   * - ``denoise.sv``
     - 32
     - 32
     - 0
   * - ``est_store.sv``
     - 23
     - 23
     - 0
   * - ``despread.sv``
     - 15
     - 15
     - 0
   * - ``smooth.sv``
     - 11
     - 11
     - 0
   * - ``ingress.sv``
     - 4
     - 4
     - 0
   * - no file
     - 36
     - 36
     - 85

Every failure falls on the first or second clock edge. All 255 runs end in ``BENCH PASS``, since the bench does not read assertion messages, but the sign-off command would fail each run that printed one. With two modules changed no run became clean, because the runs in which their checks fired also show failures in other modules. With all eight changed, none of the 85 runs prints a failed assertion.

Icarus Verilog 13 rejects concurrent assertions (``sorry: concurrent_assertion_item not supported``), so no four-state run of the RTL assertions was made.

Real failures
~~~~~~~~~~~~~

In a scratch copy of the bench, signals were forced for one cycle long after reset, in ``test=workload`` from the random start of seed 2. Each fault stopped the run at its check:

::

   [1808000] %Error: regfile.sv:73: Assertion failed in adrift_ce_tb.dut.denoiser.file.gen_conflict[0].gen_pair[1]: 'assert' failed.
   [1808000] %Error: fft_seq.sv:315: Assertion failed in adrift_ce_tb.dut.denoiser.sequencer: 'assert' failed.
   [4520000] %Error: fft_seq.sv:314: Assertion failed in adrift_ce_tb.dut.denoiser.sequencer: 'assert' failed.

The faults were write enables 0 and 1 of the file with both addresses at 0 and ``load_valid`` high, both at cycle 2,000, and ``pair_start`` high at cycle 5,000 while the sequencer was busy. The first two, forced at cycle 3 inside the initial reset, gave no failure. The scratch copy is not committed.

The same was done for the six other modules on the final RTL, one fault to a run, each at cycle 2,000:

::

   [1808000] %Error: ingress.sv:239: Assertion failed in adrift_ce_tb.dut.port_in.skid_room: 'assert' failed.
   [1808000] %Error: est_store.sv:278: Assertion failed in adrift_ce_tb.dut.store.staging_apart: 'assert' failed.
   [1808000] %Error: despread.sv:203: Assertion failed in adrift_ce_tb.dut.despreader.gen_part[0].gen_member[0].estimate_range: 'assert' failed.
   [1808000] %Error: bfly_lane.sv:219: Assertion failed in adrift_ce_tb.dut.denoiser.gen_lane[0].lane.gen_advance[2]: 'assert' failed.
   [1808000] %Error: denoise.sv:183: Assertion failed in adrift_ce_tb.dut.denoiser: 'assert' failed.
   [1808000] %Error: smooth.sv:343: Assertion failed in adrift_ce_tb.dut.smoothing.pair_room: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - Module
     - Forced
   * - ``ingress``
     - ``push`` high, ``pop`` low and ``valid1_q`` high
   * - ``est_store``
     - ``tile_wr_lo`` and ``tile_wr_hi`` high
   * - ``despread``
     - ``pipe_q[5]`` high, ``cdm_q`` at FD2 and every element of ``mid_q`` at its largest value
   * - ``bfly_lane``
     - ``valid_q[2]`` of lane 0 low while the lane was full
   * - ``denoise``
     - ``load_write`` and every ``lane_write_valid`` high
   * - ``smooth``
     - ``pair_busy_q``, ``unload_valid`` and ``unload_first`` high

Forced at cycle 3 instead, none of the six faults gave a failure, and each of those runs ended in ``BENCH PASS``. Two earlier faults on the lane gave none either and are not counted: the lane's output ``write_valid`` forced high did not reach its check, and ``valid_q[2]`` forced high matched its value, since the lane was full at that cycle. The bank check of ``est_store`` was not forced.

Surviving mutant
----------------

The survivor sets ``band_valid_q`` of ``smooth`` to 1 in the ``if (rst)`` branch. In the first cycle after a reset the mutated flag is high, so smoothing writes ``band_round`` of the stale ``band_sum_q`` into the subband register that ``band_q`` names or, if the stale ``band_partial_q`` is high, starts the serial product of the stale sum. The product takes 19 cycles and writes its result into the subband register of ``multiply_band_q``. ``tail_q`` is low after reset, so no word waits for it. The ports can differ only if a word reads a subband overwritten this way and not written since, which needs an unload within 20 cycles of reset. The sequencer allows none, since its first unload after reset follows at least 208 issue cycles (13 stages of 16).

The proof is ``tests/formal/band_valid_reset.py``. It makes the mutant from ``rtl/smooth.sv`` by changing that one constant and runs SymbiYosys on the RTL as the flow reads it (``SYNTHESIS`` defined), from a start of zeros as in the mutants check's own proof. The clock gates of the subband registers are read from the project's cell model and turned into clock enables (``formalff -declockgate``).

.. list-table::
   :header-rows: 1

   * - Task
     - Claim
     - Engine
     - Result
   * - ``sequencer``
     - ``fft_seq`` with free inputs sends a pair as one first beat, taken while ``unload_ready`` is high, and 15 beats in the next cycles, and holds ``unload_valid`` low for 24 cycles after every reset cycle
     - PDR
     - proved, 8 s
   * - ``pairs``
     - ``smooth`` under that protocol, with no quiet time, writes in each pair every subband that its words hold
     - k-induction, 42 cycles
     - proved, 14 s
   * - ``smoothing``
     - ``smooth`` and the mutant on the same inputs, under the protocol, the quiet time and the ``pairs`` property, give equal ``unload_ready``, ``wr_valid``, ``wr_addr`` and ``wr_last`` in every cycle and equal ``wr_data`` whenever ``wr_valid`` is high
     - PDR
     - 36 properties proved, 610 s
   * - ``reach``
     - the assumptions of ``smoothing`` admit a pair of nine or more subbands written after a reset
     - cover, 60 cycles
     - reached at step 46, 8 s
   * - self-test
     - ``smoothing`` with no quiet time after reset and no lemmas
     - BMC, 30 cycles
     - counterexample at step 25, 364 s

Besides the ports, ``smoothing`` proves its lemmas. The registers that the flag never reaches are equal, the flag differs only in the first cycle after reset, the product it starts has ended 20 cycles after reset, nothing moves in smoothing during the quiet time, and a subband written since the last reset holds the same value in both.

The self-test finds what the sequencer rules out. A pair of two samples with 32-sample subbands, cut after three beats by a one-cycle reset, leaves ``band_partial_q`` high. In the first cycle after the reset the mutant starts its product, and in the next a pair of 28 samples with two-sample subbands begins and writes subband 0 with its first beat. The product overwrites subband 0 at step 23, and the first word of the pair, at step 25, differs.

These steps are argued and not proved:

- Settings. Every settings load in ``smooth`` brings N of 1 to 64, S of at most 64 and at most 16 subbands, which is what the configuration check of the interface specification (section Configuration packet) lets through. The ingress checks them, and they reach smoothing through ``occ_ctrl`` and the denoiser's pass register. With N = 0 and S = 8 a pair would read 16 subbands and write none.
- Ports. Outside smoothing, ``wr_data`` reaches only the data input of the result SRAM, which is written only with ``wr_accept``, and ``wr_accept`` needs ``wr_valid`` (``rtl/result_mem.sv``). Equal outputs of smoothing therefore give equal outputs of the block.
- Scan. ``scan_en`` is held low, as in functional mode.

The mutant is thus unobservable at the ports of smoothing under these conditions, which is proved, and at the ports of the block by the two arguments above. A start other than zeros was not proved. Under these conditions no stimulus can kill the mutant, so no test was added and ``design.json`` is unchanged. The mutants check still counts it as a survivor, because its own proof at the top level stays undecided after a minute.

The proof is repeated with a folder for its files:

::

   python3 tests/formal/band_valid_reset.py --work DIR --self-test

   pass sequencer: fft_seq keeps the unload protocol and 24 quiet cycles after reset (proved, 8 s)
   pass pairs: each word of a pair holds only subbands that the pair has written (proved, 14 s)
   pass smoothing: smoothing and its mutant agree at the ports (proved, 610 s)
   pass reach: under the same assumptions a pair of nine or more subbands is written after reset (reached, 8 s)
   pass self-test: with unloads right after reset the ports differ: FAIL band_valid_reset.sv:95.5-95.64, step 25 (364 s)
   1007 s, files in /var/cache/adrift_ce/verif/b3f

After the second part, which moved the check of ``smooth`` and gave its old line a label, the proof was run again without the self-test. All four tasks pass, the sequencer in 4 s, pairs in 9 s, smoothing in 622 s and reach in 6 s.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Two modules
     - Eight modules
   * - design
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - bench
     - 14 of 14 items passed, all eleven runs end in ``BENCH PASS``
     - the same
   * - coverage
     - 796 of 796 lines and 412 of 412 branches
     - the same
   * - mutants
     - 30 of 30 of the general set and 19 of 20 of the control set caught
     - the same

On the final RTL:

::

   signoff run signoff/adrift_ce.toml --only design,bench -j 2

   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        14 of 14 items passed, 144 s
   figures: bench_occasion_cycles=30753
   SIGNOFF PARTIAL adrift_ce (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   signoff run signoff/adrift_ce.toml --only coverage,mutants -j 2

   PASS  coverage     3 of 3 items passed, 199 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 659 s
           note: survivor 100 (control): rtl/smooth.sv:194: bit 0 of a constant inverted in 'if (rst) begin', in the logic of smoothing.band_valid_q
   SIGNOFF PARTIAL adrift_ce (not signed off): 2 passed; not run: lock, design, bench, ...

The runs of the first part gave the same verdicts and notes in 64, 156, 216 and 741 s. The design check accepts the ``ifndef SYNTHESIS`` regions, since each holds assertions. The occasion latency stays at 30,753 cycles. Both mutants runs drew the same 50 mutants with the same verdicts, none of them from the regions.

Open
----

- The comment in ``fft_seq`` names only the register file as a reader of ``reset_seen``, which every check of the macro now reads.
- The bank check of ``est_store`` was not shown to fire on a fault.
- The RTL assertions have no four-state run.
- The settings and ports steps of the mutant proof rest on reading the RTL.
