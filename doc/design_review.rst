Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete cases through it. A second set of cases was later raised against the plan and the specification. Every case that held is listed below with its fix and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) and model checks by their label in ``model/check_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``s_axis_tready`` is already high when a configuration beat is first seen, so the RE beat after it transfers and overwrites a store word of the occasion still being denoised.
     - serious
     - Two-entry skid buffer behind the input registers, ``s_axis_tready`` driven from its fill level.
     - ``test=overlap``
   * - R2
     - A 2-port occasion after a 32-port one writes its first result word about 210 cycles after ``stat_done``, while 256 reads need at least 259 cycles.
     - serious
     - The result memory belongs to the reader after ``stat_done`` until ``cb_rd_done``. Smoothing writes of the next occasion wait.
     - ``test=slow_reader``
   * - R3
     - One configuration set serves two occasions, so the last pair of one occasion is denoised with the next occasion's window and threshold.
     - serious
     - Each stage keeps its own copy of the fields it uses. The shadow set only takes the next packet.
     - ``test=settings``
   * - R4
     - The window's gain of 64 clips any delay tap above 511 LSB, so a flat channel at 4096 comes out 18 dB low.
     - serious
     - None in the arithmetic, which is the specification's. The interface specification states the unclipped range for gain control, and the model reproduces the saturation.
     - ``test=clipping``
   * - R5
     - With two reset register stages, ``s_axis_tready`` is still high at the edge after reset is sampled, and a read presented as reset ends is dropped by a unit still in reset.
     - serious
     - One reset register resets every control flop and gates the handshake and status outputs. The first accepting edge of each port is specified.
     - ``test=reset``
   * - R6
     - The kit SRAM models OR a write into the old word, which corrupts in-place write-back and reuse in every simulation.
     - serious
     - The project's own macro models, in which a write replaces the word.
     - ``test=reuse``
   * - R7
     - At L = 1 an occasion takes about 57,000 cycles (51.5 us): within the 60 us limit, but over the 40,000 cycles that the specification states for L = 2.
     - serious
     - L = 2 is the plan. A move to L = 1 would be a change of the limits.
     - first synthesis, cell count against the plan
   * - R8
     - The locked cell figure is twice the specification's estimate.
     - serious
     - Not adopted. The figure is a ceiling, and the design is tracked against 52,000 cells.
     - cell count at each synthesis
   * - m1
     - At full scale, a halved butterfly output wraps.
     - minor
     - Every halved butterfly output saturates, in the model and the RTL.
     - ``test=clipping``, full-scale inputs
   * - m2
     - The platform's list of cells not to use excludes SDF* and ICG*.
     - minor
     - The flow settings lift both.
     - synthesis and scan netlist
   * - m3
     - Scan ports cannot be registered at the pins, and ``scan_out`` needs a functional budget.
     - minor
     - The plan states the exception, and ``scan_out`` has 450 ps in ``func``.
     - ``signoff run --early``
   * - m4
     - The stall analysis named the wrong stage boundaries.
     - minor
     - The widest spans are the tightest, and the model checks the issue order against the built lane latency.
     - model check ``issue order``, lane latency assertion
   * - m5
     - At density 0.5 the bank map conflicts if r is the RB index.
     - minor
     - r is the ordinal among occupied RBs.
     - model check ``bank map``
   * - m6
     - The band between the bank rows was misstated.
     - minor
     - It is the core height less 2 x 84 um.
     - floorplan run
   * - m7
     - A 50 ps SRAM clock skew at SS is about 28 ps at FF.
     - minor
     - Skew checked at FF after the tree.
     - hold at FF after clock tree synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 32-port occasion followed by an 8-port occasion of 24 RBs: the next occasion's first pair load overlaps the unload of the last pair, so smoothing took the new subband size too early.
     - serious
     - Smoothing copies its settings from the denoiser's set when the occasion's first pair starts to unload.
     - ``test=settings``
   * - S2
     - The first RE of the next occasion is accepted into the skid buffer right after the last RE of a CDM8 occasion, and the despreader took the next occasion's CDM type while about 500 despreading cycles remained.
     - serious
     - The shadow set is taken when the first RE leaves the buffer for the store, after release. The denoiser copies from the despreader's set.
     - ``test=settings``, ``test=overlap``
   * - S3
     - REs after a rejected configuration, or after a reset in mid-occasion, either block the stream for good or form a false occasion.
     - serious
     - RE beats without a valid configuration are accepted and discarded until the next configuration. The error rules are specified.
     - ``test=errors``, ``test=reset``
   * - S4
     - An occasion of fewer than 64 RBs transforms old store contents in samples N to 63.
     - serious
     - The loader writes zero to the file entries at or above N, and smoothing averages only real samples.
     - ``test=reuse``
   * - S5
     - The descrambler had no source for the slot number, so every slot would use slot 0's sequence.
     - serious
     - The configuration carries the slot, and each RE's symbol follows from its row and CDM group.
     - ``test=slots``, model check ``gold``
   * - S6
     - The threshold had no defined scale. Compared before the gain, every part below 128 LSB squares to zero.
     - serious
     - The power is compared after the gain and saturation, as the sum of the two rounded squares, against a 16-bit threshold.
     - ``test=threshold``
