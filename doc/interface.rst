Interface specification
=======================

Adrift-CE estimates the CSI-RS channel of one NR occasion at a time. It receives the occasion's reference REs on an AXI4-Stream port, removes the scrambling, despreads the CDM groups, denoises every port-antenna pair in the delay domain, averages the result per subband and keeps it in a result memory that the codebook search reads through its own port. Everything below is what a testbench or an integrator can observe. Results are bit-exact against the reference model in ``model/``.

Ports
-----

All ports are synchronous to ``clk``. Inputs are sampled at the rising edge and outputs change after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - 1,105.92 MHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - configuration or RE beat
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - high on a configuration beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``cb_rd_en``
     - in
     - 1
     - east
     - read request
   * - ``cb_rd_addr``
     - in
     - 8
     - east
     - result word address
   * - ``cb_rd_done``
     - in
     - 1
     - east
     - one-cycle pulse: the reader has finished with the current results
   * - ``cb_rd_valid``
     - out
     - 1
     - east
     - read data valid
   * - ``cb_rd_data``
     - out
     - 256
     - east
     - result word
   * - ``stat_done``
     - out
     - 1
     - east
     - one-cycle pulse: the occasion's results are complete
   * - ``stat_release``
     - out
     - 1
     - east
     - one-cycle pulse: the estimate store is free for the next occasion
   * - ``stat_error``
     - out
     - 1
     - east
     - high one cycle for each rejected configuration or malformed packet
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, low until scan is inserted

Every functional input is captured in a register before it is used, and every functional output comes from a register. The output registers of ``s_axis_tready``, ``cb_rd_valid`` and the three status pulses are gated by the reset register, so these outputs are low in every cycle in which the reset register is set.

Sample format
-------------

A sample is one complex value on one antenna, 32 bits wide, with the in-phase part in bits 15:0 and the quadrature part in bits 31:16. Both parts are 16-bit two's complement. An RE word holds the same RE on the four receive antennas, antenna ``a`` in bits ``32a+31:32a``.

Ingress
-------

The ingress port is an AXI4-Stream slave. A beat transfers at a rising edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Every occasion is sent as one configuration packet followed by one RE packet.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is a single beat with ``s_axis_tuser`` and ``s_axis_tlast`` high. Bits not listed are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Meaning
   * - 4:0
     - ``row``
     - 3 to 18
     - row of the CSI-RS location table (TS 38.211, section 7.4.1.5.3)
   * - 5
     - ``half``
     - 0, 1
     - density 0.5 when set, else density 1
   * - 11:6
     - ``ports``
     - 2 to 32
     - port count P, must equal the row's
   * - 13:12
     - ``cdm``
     - 1 to 3
     - CDM type (1 FD-CDM2, 2 CDM4, 3 CDM8), must equal the row's
   * - 22:14
     - ``rb_start``
     - 0 to 274
     - index of the first occupied RB
   * - 29:23
     - ``rb_count``
     - 1 to 64
     - number of occupied RBs, N
   * - 37:30
     - ``slot``
     - 0 to 159
     - slot number in the frame
   * - 41:38
     - ``l0``
     - 0 to 13
     - first OFDM symbol
   * - 45:42
     - ``l1``
     - 2 to 12
     - second symbol set, used by rows 13, 14, 16 and 17 only
   * - 55:46
     - ``n_id``
     - 0 to 1023
     - scrambling ID
   * - 61:56
     - ``win_late``
     - 0 to 63
     - last delay tap kept after the main path
   * - 67:62
     - ``win_early``
     - 0 to 63
     - number of taps kept before the main path
   * - 83:68
     - ``threshold``
     - 0 to 65535
     - power threshold of a tap
   * - 86:84
     - ``sb_log2``
     - 0 to 6
     - subband size S = 2^sb_log2 samples

The row gives the port count, the CDM type, the density options and the number of CDM groups in each symbol set.

.. list-table::
   :header-rows: 1

   * - Row
     - P
     - CDM
     - L
     - Groups per symbol set, G
     - Density 0.5
     - Symbol slots
   * - 3
     - 2
     - FD2
     - 2
     - 1
     - yes
     - l0
   * - 4
     - 4
     - FD2
     - 2
     - 2
     - no
     - l0
   * - 5
     - 4
     - FD2
     - 2
     - 1
     - no
     - l0, l0+1
   * - 6
     - 8
     - FD2
     - 2
     - 4
     - no
     - l0
   * - 7
     - 8
     - FD2
     - 2
     - 2
     - no
     - l0, l0+1
   * - 8
     - 8
     - CDM4
     - 4
     - 2
     - no
     - l0, l0+1
   * - 9
     - 12
     - FD2
     - 2
     - 6
     - no
     - l0
   * - 10
     - 12
     - CDM4
     - 4
     - 3
     - no
     - l0, l0+1
   * - 11
     - 16
     - FD2
     - 2
     - 4
     - yes
     - l0, l0+1
   * - 12
     - 16
     - CDM4
     - 4
     - 4
     - yes
     - l0, l0+1
   * - 13
     - 24
     - FD2
     - 2
     - 3
     - yes
     - l0, l0+1, l1, l1+1
   * - 14
     - 24
     - CDM4
     - 4
     - 3
     - yes
     - l0, l0+1, l1, l1+1
   * - 15
     - 24
     - CDM8
     - 8
     - 3
     - yes
     - l0 to l0+3
   * - 16
     - 32
     - FD2
     - 2
     - 4
     - yes
     - l0, l0+1, l1, l1+1
   * - 17
     - 32
     - CDM4
     - 4
     - 4
     - yes
     - l0, l0+1, l1, l1+1
   * - 18
     - 32
     - CDM8
     - 8
     - 4
     - yes
     - l0 to l0+3

Rows 1 and 2 carry a single port, which gives no precoder to search, and are rejected.

A configuration is rejected, with one ``stat_error`` pulse, when any of these holds:

- ``row`` is outside 3 to 18, or ``ports`` or ``cdm`` differs from the row's;
- ``half`` is set on a row without density 0.5;
- ``rb_count`` is 0 or above 64;
- the last occupied RB, ``rb_start + rb_count - 1`` (density 1) or ``rb_start + 2 rb_count - 2`` (density 0.5), is above 274;
- ``slot`` is above 159;
- the highest symbol used is above 13 (``l0 + 3`` for CDM8 rows, ``l0 + 1`` for rows with two slots, ``l1 + 1`` for rows 13, 14, 16 and 17), or ``l1`` is below ``l0 + 2`` on rows 13, 14, 16 and 17;
- ``sb_log2`` is 7, or the subband count ``ceil(N / S)`` is above 16;
- ``s_axis_tlast`` is low on the configuration beat.

RE packet
~~~~~~~~~

The RE packet holds the occasion's P x N REs, two REs a beat, RE 0 of the beat in bits 127:0 and RE 1 in bits 255:128. ``s_axis_tuser`` is low and ``s_axis_tlast`` is high on the last beat, so the packet has P x N / 2 beats.

The REs are sent RB by RB in ascending order of occupied RB. Within an RB they are sent tile by tile and within a tile by member. An RB holds T = ceil(P / 8) tiles. Tile t carries ports 8t to 8t + 7 and has M = min(8, P - 8t) members. A CDM group j of size L carries ports jL to jL + L - 1, lies in tile ``floor(jL / 8)``, and its RE at frequency index k' (0, 1) and time index l' (0 to L/2 - 1) is member

    m = L (j mod (8 / L)) + k' + 2 l'

of that tile. After despreading, member m of tile t holds the estimate of port 8t + m.

Each RE is sent on the symbol of its symbol slot, q = floor(j / G) (L / 2) + l', numbered as in the row table.

Occasion flow at the port
~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration can be sent at any time. It is checked and held in a shadow set. A later configuration that arrives before any RE beat has used the shadow set replaces it, and a rejected one empties it.

The first RE beat of an occasion waits in the ingress buffer until the estimate store is free, that is, until the previous occasion's ``stat_release``. Because ``s_axis_tready`` is registered, the block takes the first RE beat and at most one more beat, and no further beat until the store is free and the preparation is over. Until the one more beat has come, ``s_axis_tready`` can be high in every other cycle. Once the store is free, the first RE beat takes the settings that the shadow set held when the beat arrived, which become the occasion's settings, and the descrambler prepares the four Gold sequences. From the cycle in which the store is free, ``s_axis_tready`` is low for at most 100 cycles in all. From then on one beat is accepted per cycle.

An RE packet whose first beat finds no valid configuration is accepted and discarded at once, also while the estimate store is busy, without an error, up to and including its beat with ``s_axis_tlast`` high. This covers REs that follow a rejected configuration, REs whose occasion was cut by a reset, and surplus beats after a framing error. A configuration beat inside a discarded packet is checked and held in the shadow set as usual, and serves the next RE packet.

Framing errors
~~~~~~~~~~~~~~

The occasion always ends at its P x N / 2-th RE beat.

- If ``s_axis_tlast`` is low on that beat, ``stat_error`` pulses, the occasion is processed as usual, and later RE beats are discarded up to and including the next beat with ``s_axis_tlast`` high.
- If ``s_axis_tlast`` is high on an earlier RE beat, ``stat_error`` pulses and the occasion ends at that beat. It is processed as usual and ends with ``stat_done``, but the missing REs are taken from old store contents, and despreading and the transforms spread them over every result word, so all its results are undefined.
- A configuration beat that arrives inside an RE packet is taken as the next configuration. The RE packet goes on.

Processing
----------

Descrambling
~~~~~~~~~~~~

The scrambling sequence c(n) is the length-31 Gold sequence of TS 38.211, section 5.2.1, with N_c = 1600. Each symbol slot q has its own sequence, initialised with

    c_init = (2^10 (14 slot + l_q + 1)(2 n_id + 1) + n_id) mod 2^31

where l_q is the slot's symbol. An RE of occupied RB ordinal r (0 to N - 1) at frequency index k' uses the bits c(i) and c(i + 1) of its slot's sequence, with

    i = i_0 + 4r + 2k',   i_0 = 4 rb_start (density 1) or 2 rb_start (density 0.5).

With q_I = 1 - 2c(i) and q_Q = 1 - 2c(i + 1), each antenna's sample x becomes

    d_I = sat(rnd1(x_I q_I + x_Q q_Q)),   d_Q = sat(rnd1(x_Q q_I - x_I q_Q))

where ``rnd_k(v) = floor((v + 2^(k-1)) / 2^k)`` rounds half up and ``sat`` clips to -32768 to 32767. A received RE x = h r, with r the QPSK symbol of TS 38.211, section 7.4.1.5.2, therefore becomes h / sqrt(2).

Estimate store
~~~~~~~~~~~~~~

The store has eight banks of 256 words. A word holds one RE word (four antennas). Member m of tile t in RB ordinal r is kept at address ``g = r T + t`` of bank ``(m + r) mod 8``. The two REs of a beat fall on two different banks, and the eight members of a tile, or one member in eight consecutive RBs, fall on eight different banks.

Despreading
~~~~~~~~~~~

Each tile is read whole, despread and written back in place. For the CDM group of size L whose REs hold descrambled samples d(k', l'), the estimate of CDM index s (0 to L - 1) is

    e_s = sat(rnd_b(sum over k', l' of w_f(k', s) w_t(l', s) d(k', l'))),   b = log2 L

for the I and Q parts of each antenna. The weights are those of TS 38.211, tables 7.4.1.5.3-3 to 7.4.1.5.3-5: ``w_f(k', s) = (-1)^(k' s)`` and ``w_t(l', s)`` the Walsh code of index ``floor(s / 2)`` in the order [+1 +1 +1 +1], [+1 -1 +1 -1], [+1 +1 -1 -1], [+1 -1 -1 +1] (the first L/2 entries for CDM4).

Denoising
~~~~~~~~~

Pairs are processed in the order port 0 antenna 0, port 0 antenna 1, and so on to port P - 1 antenna 3. The 64 samples x_0 to x_63 of pair (p, a) are sample n of port p, antenna a, in RB ordinal n for n < N, and zero for n at or above N.

Both transforms use one butterfly. With twiddle w = (w_r, w_i) in Q1.15 and inputs a and b,

    t_r = rnd15(b_r w_r) - rnd15(b_i w_i),   t_i = rnd15(b_r w_i) + rnd15(b_i w_r)

    a' = sat(rnd1(a + t)),   b' = sat(rnd1(a - t))

for each part. The twiddle of exponent e (0 to 31) is ``W(e) = (C(e), +S(e))`` in the IDFT and ``(C(e), -S(e))`` in the DFT, and the negated part is multiplied and then rounded, which differs from negating a rounded product at ties, where ``C(e) = min(32767, round(32768 cos(2 pi e / 64)))`` and ``S(e) = min(32767, round(32768 sin(2 pi e / 64)))``, rounded half away from zero.

The IDFT works in place on x_0 to x_63 in natural order and leaves the taps in bit-reversed order. In stage s (0 to 5), with span ``h = 32 >> s``, block k (0 to 2^s - 1) and j (0 to h - 1), the butterfly takes ``a = x[2hk + j]``, ``b = x[2hk + j + h]`` and ``w = W(rev_s(k) (32 >> s))``, where rev_s reverses the s low bits. Entry u then holds delay tap ``rev_6(u)``.

Each tap y of delay n is then windowed and thresholded:

- it is kept when ``n <= win_late`` or ``n >= 64 - win_early``, and set to zero otherwise;
- a kept tap is multiplied by 64 with saturation, ``z = sat(64 y)`` for each part;
- its power ``rnd15(z_r z_r) + rnd15(z_i z_i)``, 0 to 65,536, is compared with ``threshold``, and the tap is set to zero when the power is below it.

The DFT works in place on the bit-reversed taps and leaves 64 frequency samples in natural order. In stage s (0 to 5), with span ``h = 1 << s`` and blocks of 2h entries, the butterfly takes ``a = x[2hk + j]``, ``b = x[2hk + j + h]`` and ``w = W(j (32 >> s))``.

The round trip of the two transforms and the gain of 64 has unit gain. It is not exact, because the rounding error of each tap returns multiplied by 64: on random multipath channels the model shows about 4.2 LSB rms, and single values reach about 50 LSB, so no smaller maximum holds. A tap part beyond -512 to 511 saturates in the window, which clips the estimate (the output shows it from 513, because of the rounding). For a flat channel over N = 64 samples tap 0 equals the despread estimate, so the estimate is unclipped while each part of the channel stays within about +/-723 LSB at the receive antenna (511 x sqrt(2)). Gain control has to keep the received CSI-RS within that range.

Smoothing
~~~~~~~~~

The denoised samples x_0 to x_(N-1) of a pair are averaged per subband. Subband b (0 to ceil(N / S) - 1) holds samples bS to min(bS + S, N) - 1, and its average over c samples is

    v = sat(rnd18(sigma R(c))),   R(c) = floor((2^18 + floor(c / 2)) / c)

for each part, where sigma is the sum of the parts. Samples at or above N are not averaged. R(c) is exact only for powers of two, so an average over another count can differ from the exact mean by a few LSB at full scale.

Result memory
~~~~~~~~~~~~~

The result memory has 256 words of 256 bits. Pair (p, a) is kept in words ``8p + 2a`` (subbands 0 to 7) and ``8p + 2a + 1`` (subbands 8 to 15). Subband ``8h + i`` of word half h is in bits ``32i + 31:32i``, as a sample. Subbands at or above ``ceil(N / S)`` read as zero. Words of ports at or above P are not written by the occasion.

Read port
---------

A read presented with ``cb_rd_en`` high in cycle k returns the word at ``cb_rd_addr`` with ``cb_rd_valid`` high in cycle k + 3. A read can be presented in every cycle. Reads always have priority over smoothing writes, so the latency is always three cycles. Each read delays a waiting smoothing write by one cycle, so reads presented in every cycle while the writer owns the memory hold back the smoothing writes, and with them the occasion, for as long as they go on.

After ``stat_done`` the result memory belongs to the reader, and smoothing writes of the next occasion wait until the reader pulses ``cb_rd_done``. The denoiser stalls behind them. A ``cb_rd_done`` pulse counts only when it is presented in the cycle in which ``stat_done`` is high or later. An earlier pulse, or one while the memory already belongs to the writer, is ignored. After reset the memory belongs to the writer.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Output
     - Pulses
   * - ``stat_done``
     - for one cycle after the last result word of an occasion is written
   * - ``stat_release``
     - for one cycle after the last pair of an occasion has been read from the store
   * - ``stat_error``
     - for one cycle for each rejected configuration and each framing error; errors in consecutive cycles keep it high for as many cycles, so errors are counted as cycles high, not as rising edges

The three pulses are independent and can be high in the same cycle. ``stat_release`` of an occasion always comes before its ``stat_done``.

``stat_error`` is high in cycle k + 2 for a beat that transferred in cycle k. The exceptions are the beats that wait in the ingress buffer for an occasion's start: its first RE beat and the one beat that the block takes after it, such as a configuration beat after a one-beat RE packet or right after the first RE beat. These are checked only once the first RE beat goes on, after the previous occasion's ``stat_release`` and the preparation, so their ``stat_error`` can come tens of thousands of cycles later, and while the reader keeps the result memory the wait has no bound.

``stat_error`` names neither its occasion nor its cause (a rejected configuration, an early or a late ``s_axis_tlast``), and a truncated occasion ends with an ordinary ``stat_done``. The codebook search therefore cannot tell from the ports which results are undefined: the sender of the stream, which knows which packets it cut, has to tell the reader.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration beat while an occasion's RE beats are still arriving
     - accepted into the shadow set, the RE packet goes on
   * - second configuration before any RE beat used the first
     - replaces the first
   * - RE beat of the next occasion before ``stat_release``
     - held in the ingress buffer; the block takes it and at most one more beat, and no further beat until the store is free and the preparation is over; until the one more beat has come, ``s_axis_tready`` can be high in every other cycle; once the store is free, low for at most 100 cycles in all
   * - read and smoothing write in one cycle
     - the read goes first, the write waits a cycle
   * - read of a word that the current occasion is writing
     - returns the word as it is in the memory, old or new, whichever was written before the read reached the memory
   * - ``cb_rd_done`` in the same cycle as ``stat_done``
     - counts, the memory returns to the writer
   * - ``cb_rd_done`` before ``stat_done`` of the occasion
     - ignored
   * - ``stat_done`` of occasion n+1 with occasion n still unread
     - cannot happen, since n+1's writes wait for ``cb_rd_done``

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk`` into one reset register. While that register is set, every control register is held at its reset value, and ``s_axis_tready``, ``cb_rd_valid``, ``stat_done``, ``stat_release`` and ``stat_error`` are low. The data path, the estimate store and the result memory keep their contents but are not trusted after reset.

Let edge R0 be the first rising edge that samples ``rst_n`` low and E0 the first rising edge that samples it high again. The outputs named above are low from R0 to the first edge after E0.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after reset
     - Transfer presented earlier
   * - ingress
     - a beat can transfer at E0 + 2 at the earliest, when ``s_axis_tready`` is first high
     - a beat that transferred at R0 is discarded, and none can transfer between R0 and E0 + 1
   * - read port
     - a read sampled at E0 + 1 is served
     - a read sampled at or before E0 is dropped, as is a read in flight at R0
   * - ``cb_rd_done``
     - sampled from E0 + 1
     - ignored
   * - status
     - can pulse from E0 + 2
     - a pulse due between R0 and E0 is lost

An occasion cut by reset is lost. After reset the shadow set is empty, the store is free and the result memory belongs to the writer, so RE beats are discarded until the next configuration. A reset has no effect on scan.

Throughput and latency
----------------------

A 32-port, four-antenna occasion (N = 64) takes at most 40,000 cycles, 36.2 us, from the transfer of its last RE beat to ``stat_done``, while the result memory belongs to the writer and is not read. The testbench reports it as ``FIGURE occasion_cycles``.

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` have no function in the RTL. Scan is inserted after synthesis as 16 chains, with ``scan_en`` high for shift. ``scan_en`` must be low in functional mode.
