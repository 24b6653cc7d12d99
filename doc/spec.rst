Pademelon-PIMC specification
============================

Pademelon-PIMC cancels third-order passive intermodulation (PIM) in one receive path of an FDD radio unit.
The transmit baseband x is raised to the basis x·\|x\|², scaled, shifted by the duplex offset and split into 16 subbands by a critically sampled DFT analysis bank with a 64-tap prototype.
A second analysis bank splits the receive stream.
In each subband an 8-tap complex RLS filter predicts the receive subband sample from the basis history, and the difference drives the update.
The synthesis bank rebuilds the full-band replica from the 16 predictions, and the top subtracts it from the receive stream after the alignment buffer has delayed that stream by the replica's latency.

This document is the plan made exact.
The reference model in ``model/`` implements it bit for bit, and the RTL must agree with the model at every port in every cycle that this document fixes.
Where the order of two events is left free, this document says so.

Notation
--------

All arithmetic is on two's complement integers.
A complex value has an I (real) and a Q (imaginary) part, each treated alike unless stated.

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
   * - ``a >> k``
     - arithmetic shift right by k, rounding toward minus infinity
   * - ``rnd(a, k)``
     - ``(a + 2^(k-1)) >> k`` for k ≥ 1, and ``a`` for k = 0 (round half up)
   * - ``sat_n(a)``
     - a clipped to the n-bit signed range −2^(n−1) to 2^(n−1)−1
   * - ``ssat_n(a)``
     - a clipped to the symmetric range −(2^(n−1)−1) to 2^(n−1)−1
   * - ``mag1(a)``
     - a for a ≥ 0, otherwise −a−1 (the one's complement magnitude)
   * - ``msb(a)``
     - index of the highest set bit of a non-negative a, and 0 for a = 0
   * - ``shr(a, s)``
     - ``rnd(a, −s)`` for s < 0, and ``a << s`` for s ≥ 0; a shift right by more than 62 gives 0
   * - ``conj(a)``
     - the complex conjugate

Samples on the AXI4-Stream ports carry I in ``tdata[15:0]`` and Q in ``tdata[31:16]``.
Subband samples carry I in bits [22:0] and Q in bits [45:23].

Clocking and reset
------------------

``core_clk`` (port ``clk``) clocks everything except the APB slave side of the bridge.
The base revision runs it at 952.32 MHz (1050.06 ps) and the ECO revision at 983.04 MHz (1017.25 ps).
``apb_clk`` (port ``apb_pclk``) runs at 100 MHz, asynchronous to ``core_clk``.
There are two modes.
In ``func`` both clocks run at their periods.
In ``shift`` both run at 10 ns with ``scan_en`` held at 1.
No clock is divided or generated other than at clock-gate outputs.
An output at cycle X is the value on the port at the edge of cycle X (as ``clean_tvalid`` at c(n) + ``L_OUT``).

``rst_n`` and ``apb_presetn`` are asynchronous and active low at the ports.
Each passes through its own ``pimc_reset_sync`` (two flops with asynchronous clear, released synchronously).
The core reset then reaches each region of the top and each partition's ``rst_n`` port through a one-flop ``pimc_reset_sync`` stage of its own, which is placed in that region or beside that pin.
A stage is cleared asynchronously by the port ``rst_n`` and loads the output of the central synchronizer, so reset is asserted everywhere at once and released everywhere on the same edge.
These are the only flops with an asynchronous reset, and they are excluded from scan because no ASAP7 scan flop has one.
Every other flop has a synchronous reset or none, taken from the stage of its region.

Cycles are counted on rising edges of ``clk``.
Cycle 0 is the first rising edge at which the port ``rst_n`` is sampled high after a reset.
The output of the central synchronizer ``u_core_reset`` rises at cycle 1 and the output of every stage at cycle 2.
A region or partition leaves reset at the next edge, the first at which its logic sees the stage released.

.. list-table:: Reset release
   :header-rows: 1

   * - region or partition
     - contents
     - stage
     - leaves reset at cycle
   * - west strip
     - input registers, transmit buffer, NCO and basis generator (``u_input``, ``u_basis``)
     - ``u_reset_west``
     - 3
   * - south strip
     - register file (``u_regs``), channel-mouth stages (``u_mouth_west``, ``u_mouth_east``), ``REP_MISSING`` return register
     - ``u_reset_south``
     - 3
   * - east strip
     - ``fwd_`` and ``syn_`` return registers, alignment buffer and output (``u_align``)
     - ``u_reset_east``
     - 3
   * - slice s (``u_slice0`` to ``u_slice3``)
     - partition ``rst_n`` pin
     - ``u_reset_slice0`` to ``u_reset_slice3``
     - 3
   * - filter bank (``u_fbank``)
     - partition ``rst_n`` pin
     - ``u_reset_fbank``
     - 3

A receive strobe sampled at cycle ``C_READY`` = 9 or later can be accepted, so the stream never starts while a region or partition is in reset.
``clean_tvalid`` is gated by the east stage as well as registered, so it is 0 at every edge that samples ``rst_n`` low, and at such an edge the core neither accepts a strobe nor decides an APB access.
Of an access's answer only the acknowledge is qualified by the south stage, and the answer's data and error flag are taken from values that the stage does not reach, so an access whose answer falls at the edge where the stage clears, at any phase of ``rst_n``, either completes with that answer's data and ``PSLVERR`` or is answered after the reset with ``PSLVERR`` and no effect.

A core reset alone returns every core register to its reset value and every stream, history and adaptation state to its state after power-up: histories and the alignment buffer count no written words, the transmit buffer is empty, the NCO phase is 0, and every slice holds the restart state (P reads as ``P_INIT``·I, every weight reads as 0).
Unwritten macro contents are never used.
An APB access that meets a core reset is described in the interface document.
An APB reset alone returns the bridge's APB side to idle and abandons an open request.
Core registers, streams and adaptation carry on unchanged.

Stream path
-----------

Strobes
~~~~~~~

The canceller is paced by the receive stream.
A cycle in which ``rx_tvalid`` is sampled high is a receive strobe.
A strobe is accepted when it comes at cycle ``C_READY`` or later and at least three cycles after the previous accepted strobe.
Any other strobe is dropped and sets the sticky ``STATUS.RX_OVERRUN``.
Strobes and transmit samples in cycles 0 to 2 meet the top in reset and are ignored, so strobes in cycles 3 to 8 are the first that can be dropped.
Accepted strobes are numbered n = 0, 1, 2, … from reset.
Strobe n carries receive sample r[n] and takes one transmit sample for basis sample b[n].
``tx_tvalid`` and ``rx_tvalid`` have no back-pressure.
Transmit and receive samples are sampled in the cycle of their TVALID.

Transmit elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~

Transmit samples enter a four-entry FIFO.
Its operating fill is two entries at a strobe, which fixes the pairing of transmit and receive samples after any disturbance.
With the two streams at 31 cycles per 8 strobes and at different phases, the fill at a strobe departs from 2 by one for as many as seven strobes in a row, the same in every period of eight strobes, while a missing or extra sample moves the fill at every strobe by one.
The buffer therefore judges a fill above 2 against the eight strobes before it, and a fill below 2 against the seven strobes before it.

The buffer has the flags ``primed`` and ``formed``.
It remembers, of each of the ten strobes before (accepted or dropped), whether it found more than two entries, and of each of the seven strobes before, whether it found fewer than two; a strobe that takes nothing counts as one that found two, and a strobe that realigns as one that found one entry fewer than it did.
It counts the strobes since the last realignment or underrun, up to ten, and the strobes in a row that have removed an entry without realigning, up to eight.
Reset clears both flags and the count of strobes in a row, counts every strobe before the first as one that found two, and sets the count of strobes since the last realignment or underrun to ten.
In a cycle with both a transmit sample and a receive strobe, the strobe is served first and the push follows.

.. list-table:: Transmit buffer, at each receive strobe (accepted or dropped)
   :header-rows: 1

   * - fill at the strobe
     - action
     - basis input
   * - 3 or 4, and more than 2 at six or more of the seven strobes before
     - realignment: the oldest entry is discarded and the next oldest is removed
     - the removed entry
   * - 3 or 4, more than 2 at the two strobes before and at none of the eighth, ninth and tenth before, and ten strobes or more since the last realignment or underrun
     - realignment, as above
     - the removed entry
   * - 3 or 4 otherwise, or 2
     - the oldest entry is removed
     - the removed entry
   * - 1, with ``formed`` set and fewer than 2 at none of the seven strobes before
     - the oldest entry is removed
     - the removed entry
   * - 1 otherwise, or 0
     - nothing is removed, ``primed`` is cleared, and ``STATUS.TX_UNDERRUN`` is set if ``primed`` was set (an underrun)
     - 0

A strobe that removes an entry when it finds two or more sets ``formed``, and a strobe that finds the buffer empty clears it.
A strobe that removes an entry without realigning sets ``primed`` when it is the eighth in a row to do so.
A dropped strobe acts on the buffer exactly as an accepted one does, but no sample is produced for it.
A push into a full buffer discards the oldest entry, sets ``STATUS.TX_OVERRUN``, clears ``primed`` and restarts the count of strobes in a row that removed an entry.

With one transmit sample per strobe, each from 3 cycles after its strobe to 8 cycles before, at three or four cycles per strobe, or at 31 cycles per 8 strobes (952.32 MHz and 245.76 Msps) with the transmit samples on the same cadence at any phase to the strobes', the pairing forms within the first 40 strobes; from then on nothing is discarded, ``TX_UNDERRUN`` stays 0, the pairing is fixed, and the fill at a strobe is 2 at every strobe, or 2 and 3 with 3 at no more than six strobes in every eight, or 2 and 1 with 1 at one strobe in every eight.
Where transmit sample x[k] arrives L cycles before strobe k, the pairing is b[n] from x[n − 2] for L from −3 to 0, from x[n − 1] for L from 1 to 4 and from x[n] for L from 5 to 8, at four cycles per strobe and at 31 cycles per 8 strobes.
With strobes three cycles apart it is x[n − 3] for L of −3, x[n − 2] for L from −2 to 0, x[n − 1] for L from 1 to 3, x[n] for L from 4 to 6 and x[n + 1] for L of 7 and 8.
At 31 cycles per 8 strobes with the transmit cadence at another phase than the strobes', L moves between two adjacent values in every eight samples, and the pairing is that of the table above where both values give the same one.
Where L moves between 0 and 1, the pairing is x[n − 2], or x[n − 1] when L is 0 at only one sample in eight; where L moves between 4 and 5, it is x[n − 1] when L is 4 at three samples in eight or more, and x[n] otherwise.
A missing, extra or late transmit sample, a dropped strobe, an underrun or an overrun can move the fill at a strobe away from 2, and the buffer realigns or takes nothing until the fill is back: after the disturbance ends, the pairing is back by the third strobe at three or four cycles per strobe, by the eighth at 31 cycles per 8 strobes with the transmit cadence at the strobes' phase, and by the ninth with it at another phase; a strobe that takes nothing has a basis of 0.

Basis generator
~~~~~~~~~~~~~~~

For a transmit sample x = (xi, xq), 16-bit each:

#. ``m = xi² + xq²`` (unsigned, at most 2^31).
#. ``p = x · m``, each part a 48-bit signed product.
#. ``s = sat_24(p >> BASIS_SHIFT)``, with ``BASIS_SHIFT`` from 0 to 31.
#. The NCO phase φ is a 32-bit accumulator. Strobe n uses φ_n, and φ_(n+1) = φ_n + ``NCO_FREQ`` modulo 2^32, with φ_0 = 0 after reset. A write to ``NCO_FREQ`` changes the step from the next strobe on and does not reset the phase. ``BASIS_SHIFT`` and ``NCO_FREQ`` are read for strobe n at c(n) + 1, so a write that takes effect at t < c(n) + 1 sets the shift of strobe n and the step from φ_n to φ_(n+1).
#. The phase index is j = φ[31:22]. With quadrant q = j[9:8], k = j[7:0] and the quarter-wave table ``NCO_SINE[k] = round(16384·sin(2π(k+0.5)/1024))``, the sine and cosine are:

   .. list-table::
      :header-rows: 1

      * - q
        - sin
        - cos
      * - 0
        - NCO_SINE[k]
        - NCO_SINE[255−k]
      * - 1
        - NCO_SINE[255−k]
        - −NCO_SINE[k]
      * - 2
        - −NCO_SINE[k]
        - −NCO_SINE[255−k]
      * - 3
        - −NCO_SINE[255−k]
        - NCO_SINE[k]

#. ``ri = si·cos − sq·sin`` and ``rq = si·sin + sq·cos``, exact.
#. ``b = (sat_16(rnd(ri, 14)), sat_16(rnd(rq, 14)))``.

The rotation runs at the full 24-bit width, and rounding and saturation follow it, because a 16-bit sample rotated by 45° can need 17 bits.
The tables in this document are computed by ``model/gen_tables.py``, which also writes ``rtl/pimc_tables_pkg.sv``.

Filter bank
-----------

Blocks
~~~~~~

Block m holds strobes 16m to 16m+15.
Blocks are at least 48 cycles apart.
Both analysis banks run on the same strobes, so basis block m and receive block m are aligned.
A sample with a negative index, or one never written since reset, reads as 0.

Analysis bank
~~~~~~~~~~~~~

The prototype is ``PROTO[n] = round(2^18·h[n]/Σh)``, n = 0 to 63, with h[n] = ½(1 − cos(2π(n+½)/64))·sinc((n − 31.5)/16).
For input sequence a (basis b or receive r) and block m:

#. Polyphase, for p = 0 to 15 and each part: ``v[p] = Σ_{l=0..3} PROTO[p + 16l] · a[16m + 15 − p − 16l]``, exact, then ``v'[p] = rnd(v[p], 11)``.
#. A 16-point transform X[k] = Σ_p v'[p]·e^(+j2πkp/16), computed in two radix-4 stages with p = 4·p1 + p0 and k = k0 + 4·k1:

   * stage A: ``A[p0][k0] = Σ_{p1} v'[4p1 + p0] · j^(k0·p1)``, exact;
   * twiddle: ``B[p0][k0] = rotate(A[p0][k0], k0·p0)``, where ``rotate(z, t) = (rnd(zi·C − zq·S, 14), rnd(zi·S + zq·C, 14))`` with ``C = round(16384·cos(2πt/16))`` and ``S = round(16384·sin(2πt/16))``; for t = 0 the value passes unchanged;
   * stage B: ``X[k0 + 4k1] = sat_23(Σ_{p0} B[p0][k0] · j^(k1·p0))``.

   Multiplication by j^q is exact: q = 1 maps (i, q) to (−q, i), q = 2 to (−i, −q) and q = 3 to (q, −i).

Band k is centred at +k/16 of the sample rate.
The basis history and the receive history each use one ``fakeregfile_64x64`` that holds two consecutive samples per word (sample 2a in bits [31:0] and 2a+1 in bits [63:32], at address a mod 64), because one sample per word would need 64 reads per block against 48 cycles.

Distribution to the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

Band k goes to slice k mod 4 as its local band k div 4.
In four consecutive cycles the filter bank drives, on all four ``subN_`` buses at once, local bands 0, 1, 2 and 3, each with the basis subband sample u, the receive subband sample d and the local band number.

Synthesis bank
~~~~~~~~~~~~~~

The slices return one replica subband sample Y[k] per band and block on the ``repN_`` buses.
Replicas are counted per slice from reset: the i-th replica from slice s belongs to block i div 4 and local band i mod 4.
When all 16 replicas of a block have arrived, the synthesis bank computes:

#. ``Z[q] = Σ_k Y[k]·e^(+j2πkq/16)``, with the same two radix-4 stages and twiddle rounding as the analysis, without the final saturation;
#. ``z'[q] = sat_16(rnd(Z[q], 7))``, written two to a word into the third ``fakeregfile_64x64`` (z'[2a] in bits [31:0], z'[2a+1] in bits [63:32], at address 8·(m mod 8) + a).

The synthesis of block m starts at accepted strobe 16(m+4), reads z' of blocks m, m−1, m−2 and m−3, and computes for i = 0 to 15:

``ŷ[16m + i] = sat_16(rnd(Σ_{l=0..3} PROTO[i + 16l] · z'_{m−l}[(i + 1) mod 16], 14))``

A block counts as complete when its last replica is at a ``rep`` port of the filter bank no later than ``K_REP`` = 7 cycles after the filter bank's port cycle of strobe 16(m+4).
The filter bank holds one block of replicas per slice, so a slice never returns a replica of block m+1 before every replica of block m has arrived; identical slices fed in the same cycles keep this.
A block whose replicas were not all in by its start reads as zero, here and as an older block later, and sets the sticky ``STATUS.REP_MISSING``.
ŷ[t] is released with strobe t + ``REPLICA_LATENCY``, where ``REPLICA_LATENCY`` = 80 strobes.
Strobes before that release a replica of 0.

The bank is critically sampled and not perfect-reconstruction.
Analysis followed by synthesis with Y = X reconstructs a white input to −9.1 dB (model run ``test_filter_bank_reconstruction``), so the cancellation depth that the subband structure allows is limited by the bank's own aliasing.

RLS slice
---------

Each of the four slices serves four local bands.
Its memories are:

.. list-table::
   :header-rows: 1

   * - macro
     - content
     - address
     - word
   * - ``fakeregfile_128x64`` (even)
     - P, columns 0, 2, 4, 6
     - {band[1:0], row[2:0], column div 2 [1:0]}
     - I in bits [17:0], Q in bits [35:18], bits [63:36] written 0
   * - ``fakeregfile_128x64`` (odd)
     - P, columns 1, 3, 5, 7
     - same
     - same
   * - ``fakeregfile_32x46``
     - weights
     - {band[1:0], tap[2:0]}
     - w, 23-bit I and Q
   * - ``fakeregfile_32x46``
     - regressor history
     - {band[1:0], slot[2:0]}, circular per band
     - u, 23-bit I and Q

Band state outside the macros, in flops: the exponent E (10-bit signed), the magnitude word ``pmag`` (17 bits), the flag ``p_init`` and one valid bit per weight word.

Filter pass
~~~~~~~~~~~

For local band q of block m the slice receives u_0 (the newest basis subband sample) and d (the receive subband sample).
The filter pass writes u_0 into the band's history and reads the seven older samples u_1 to u_7 (u_i from block m−i; a slot not written since reset reads as 0).
It reads the eight weights w_0 to w_7, weight w_i in the pass's cycle i, and computes:

#. ``S = Σ_i conj(w_i)·u_i``, exact, that is ``Si = Σ (wi_i·ui_i + wq_i·uq_i)`` and ``Sq = Σ (wi_i·uq_i − wq_i·ui_i)``;
#. ``y = sat_23(rnd(S, 20))``, so a weight is a 23-bit value in units of 2^−20;
#. ``e = sat_23(d − y)``.

y goes back to the filter bank on ``rep_`` as the band's replica.
A weight word whose valid bit is clear reads as 0.
The pass of local band q starts at cycle ``c(16m+15) + L_PASS + 10q``, where c(n) is the port cycle of strobe n.

Snapshots
~~~~~~~~~

The update engine takes (u_0 … u_7, d, e) from a double-buffered snapshot.
The capture buffer captures only passes of the band of the next update slot.
A pass is captured at cycle p + ``T_CAP`` (p its start), replacing any earlier capture, and the capture is fresh when the pass started after the first weight write of the band's last update (so the pass used the newest weights).
At the start of each slot the capture buffer becomes the working buffer, and an empty, stale capture buffer then follows the next slot's band.
The swap comes first, so a capture in the cycle of a slot start goes to the new capture buffer, for the next slot.

Update slots
~~~~~~~~~~~~

Slots last 96 cycles.
Slot k starts at cycle ``S0 + 96k`` and serves local band k mod 4.
A slot starts an update only when ``CTRL.ADAPT`` is 1, its working snapshot is fresh and the energy test below passes.
Otherwise it is idle.
A band's P is read again only after its write-back has landed, which the three slots between its updates guarantee.

Update arithmetic
~~~~~~~~~~~~~~~~~

λ = 1 − 2^−n with n = ``LAMBDA_SHIFT`` (4 to 12).
An update uses the ``LAMBDA_SHIFT``, ``P_INIT`` and ``UPD_FLOOR`` that its slice holds at its slot start.
All steps are exact unless a rounding is written.

#. Energy: ``en = Σ_i ((ui_i >> 8)² + (uq_i >> 8)²)``, about uᴴu/2^16. The slot is idle when en is below ``UPD_FLOOR``. Only the upper 15 bits of each part enter the test, because the floor is a coarse threshold and full-width squares would cost two 23-bit squarers in every slice.
#. Regressor scaling: ``o`` = OR of mag1 of all 16 parts of u, ``su = 21 − msb(o)``, ``un_i = u_i << su``.
#. P read: if ``p_init`` is set, P reads as ``M = 2^15·I``, ``E = P_INIT`` and ``pmag = 2^15``. Otherwise M is read from the macros. With ``h = msb(pmag)`` and ``sh = 15 − h`` (0 when pmag = 0), ``Mr = shr(M, sh)`` for sh ≥ 0 and ``Mr = M >> 1`` for sh = −1, and ``Er = min(E − sh, P_INIT)``. The cap keeps P at or below the scale of ``P_INIT``·I: at the cap a halving of M is not matched by a larger exponent.
#. ``A_i = Σ_j Mr[i][j]·un_j`` (complex), ``π_i = rnd(A_i, 19)`` (24-bit).
#. ``g = Σ_i (uni_i·πi_i + unq_i·πq_i)``. If g ≤ 0 the update ends here: no write, ``p_init`` of the band is set (P reloads as ``P_INIT``·I, w is kept) and ``STATUS.P_RELOAD`` is set.
#. γ as a float: with ``pg = msb(g)``, ``gm = g >> (pg − 15)`` for pg ≥ 15, else ``g << (15 − pg)``, and ``xg = pg − 15 + Er − 2·su + 19``. λ is ``lm = 2^16 − 2^(16−n)`` with ``xl = −16``. With ``xm = max(xg, xl)``, ``sum = (gm >> (xm − xg)) + (lm >> (xm − xl))`` (a shift of 17 or more gives 0). If sum ≥ 2^16 then ``γm = sum >> 1``, ``γx = xm + 1``, else ``γm = sum``, ``γx = xm``. If ``γx < −16``, or ``γx = −16`` and ``γm < lm``, then ``γm = lm`` and ``γx = −16`` (γ is clamped to at least λ). Because xm ≥ xl and the sum holds lm whenever xm = xl, the clamp never acts for g > 0; the RTL states this as an assertion.
#. Reciprocal: ``r0 = RECIP_SEED[γm[14:10]]`` with ``RECIP_SEED[i] = round(65536/(1 + (i+0.5)/32))``, ``q = (γm·r0) >> 15``, ``c = 2^17 − q``, ``r1 = (r0·c) >> 16``. Then 1/γ ≈ r1·2^(−γx−31).
#. Gain: ``k_i = rnd(π_i·r1, 16)`` (each part, 24-bit).
#. Weights: ``t_i = k_i·conj(e)``, ``sw = Er − su − γx + 24``, ``w'_i = sat_23(w_i + sat_25(shr(t_i, sw)))``, where w_i is the weight as read (0 for a word whose valid bit is clear).
#. P: for i ≤ j, ``D_ij = sat_19(shr(k_i·conj(π_j), sp))`` with ``sp = Er − 2·su − γx + 23``, ``N_ij = Mr[i][j] − D_ij``, ``Q_ij = N_ij + rnd(N_ij·(2^n + 1), 2n)`` (division by λ to within 2^−3n). The diagonal is forced real and loaded: ``Q_ii = (Re Q_ii + 8, 0)``. Each entry is ``ssat_18(Q_ij)``, whose symmetric range keeps the conjugate of every stored value representable. Entry (i, j) is written with its conjugate at (j, i), so the stored P is exactly Hermitian.
#. State: ``E = Er``, ``pmag`` = OR of mag1 of both parts of every written entry with i ≤ j, ``p_init`` cleared once the last P word has been written.

The diagonal load of 8 LSB covers the rounding of a typical write-back, but not every case.
When a regressor stays nearly the same for many updates while P is large against the signal, the rounding of the write-back and the downward rounding of the halving for sh = −1 can leave P indefinite along u, and g ≤ 0 then occurs with a nonzero regressor (2 to 17 times in about 130 updates of a band, with a constant transmit sample at a band centre and small ``LAMBDA_SHIFT``).
The band's P is then reloaded rather than let k point the wrong way, its weights are kept and ``STATUS.P_RELOAD`` is set.

Schedule of one update (two lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane j takes the P columns of parity j, so each macro gives one word per cycle to its lane.
Cycles count from the slot start.

.. list-table::
   :header-rows: 1

   * - step
     - work
     - cycles
   * - snapshot, energy, su
     - taken at the slot start
     - 0
   * - π = P·u
     - 64 complex MACs, one P word from each macro per cycle, rows 0 to 7
     - reads 0 to 31, π_7 ready at 36
   * - w into flops
     - the eight weights, read from cycle 3 in cycles with no filter read (a window read waits)
     - all in by cycle 49 even with back-to-back filter passes
   * - g = Re Σ conj(un_i)·π_i
     - 8 complex terms on the lanes idle after π
     - ready at 39
   * - γ and 1/γ
     - float sum, normalize, seed table, one Newton step
     - γ at 42, 1/γ at 46
   * - k
     - complex by real products
     - 49 to 53
   * - w′
     - eight writes, w'_0 to w'_7 in consecutive cycles starting at cycle ``W_OFF`` = 54, or 55 when a pass of the same band reads its w_0 in cycle 54
     - 54 to 61, or 55 to 62
   * - P′
     - P re-read for the products, then 36 entries on and above the diagonal, each with its mirror, two writes per cycle (one per macro)
     - re-read 53 to 84, written 60 to 91
   * - total
     -
     - 91, bound 96

The RTL implements ``MAC_LANES`` = 2, and any other value stops elaboration.
With ``MAC_LANES`` = 1 the same sequence would run on one lane: π would take 64 cycles and the write-back 72, an update about 170 cycles, slots would last 192 cycles and a band would be refreshed every 768 cycles, which misses the bound of 384.

Weight writes and filter passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles in this section count where the weight macro samples its inputs, and the slot start is the cycle in which the slot decides whether to start an update.
A pass reads w_i in its cycle i and an update writes w'_i in its cycle i, both in tap order.
A pass that starts before the first write therefore reads only old weights, and a pass that starts after it reads only new ones.
The first write never falls in the cycle in which a pass of the same band starts, so no read meets a write of the same word.
A band's weights change between filter passes, never inside one.
A window write takes the write port in a cycle with no update write, and a pass that reads the same word in that cycle reads the old value.

Restart
~~~~~~~

``CTRL.RESTART`` and a core reset restart every slice in one cycle.
Restart aborts an update in flight with no further write, clears both snapshot buffers, sets ``p_init`` in every band and clears every weight valid bit.
A filter pass that started before the restart or in its cycle is never captured.
No filter pass or weight access waits for it.

Adaptation on and off
~~~~~~~~~~~~~~~~~~~~~

While ``CTRL.ADAPT`` is 0 no slot starts an update.
An update already in flight when ADAPT is cleared runs to its end.
A weight-window write is held until no update is in flight, and its APB access completes only then, so an acknowledged write is never overwritten by an update that started before ADAPT was cleared.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - meaning
   * - ``UPD_COUNT``
     - updates completed (P and w written), 32-bit, wrapping
   * - ``UPD_CYCLES_MAX``
     - largest number of cycles from a slot start to the last write of its update
   * - ``REFRESH_CYCLES_MAX``
     - largest number of cycles between the starts of two consecutive completed updates of one band

``CTRL.CLEAR``, ``CTRL.RESTART`` and reset clear all three and forget the previous update of every band.
An update in flight at a clear counts in ``UPD_COUNT`` and ``UPD_CYCLES_MAX`` when it completes, and starts its band's next refresh interval.
The two maxima saturate at 0xFFFF.
A weight written through the window does not make a band's snapshot stale, so the first update after ADAPT is set again can use an error formed with the weights from before the write.

Alignment and output
--------------------

The filter bank forwards each receive sample r[n] on ``fwd_``.
The top writes it into the alignment buffer (``fakeram7_256x32``, address n mod 256) and reads ``ALIGN_DELAY`` samples back in a later cycle of the same three-cycle slot.
A read of a sample never written since reset gives 0.
With D = ``ALIGN_DELAY`` and ŷ_n the replica released with strobe n:

``clean[n] = sat_16(r[n − D] − ŷ_n)`` per part while ``CTRL.ENABLE`` is 1, and ``clean[n] = r[n − D]`` while it is 0.

``clean_tvalid`` is asserted for exactly one cycle for every accepted strobe, at cycle ``c(n) + L_OUT``.
A change of ``ALIGN_DELAY`` or ``CTRL.ENABLE`` applies from the first strobe that the top's output stage processes after the write.

Replica latency and the alignment budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ŷ[t] is released with strobe t + 80.
The analysis and synthesis prototypes delay the rebuilt signal by the bank's group delay, so the replica released with strobe n estimates the PIM in r[n − 80 − 48] (model run ``test_filter_bank_reconstruction``).
The nominal ``ALIGN_DELAY`` is therefore 128, inside the buffer's range of 0 to 255.

Register file
-------------

The register file decides each access in one cycle, its decision cycle t.
A register write takes effect at t, and a register read or a refused access is answered at t, ``APB_EFFECT`` cycles after the APB edge that samples ``PENABLE`` high.
The configuration (``cfg_``) and window (``win_``) outputs are registered in the register file and pass one more register stage at the south end of each vertical channel, ``u_mouth_west`` for slices 0 and 1 and ``u_mouth_east`` for slices 2 and 3.
The slices' status outputs (``sts_busy``, ``sts_p_reload``), window acknowledges and read data come back through one stage in the same two instances.

.. list-table:: Register file latencies, from the decision cycle t
   :header-rows: 1

   * - event
     - cycle
   * - ``CTRL.ADAPT``, ``LAMBDA_SHIFT``, ``P_INIT`` or ``UPD_FLOOR`` taken by the slices' port registers
     - t + 3
   * - ``CTRL.RESTART`` or ``CTRL.CLEAR`` acts in every slice
     - t + 4
   * - window request taken by the slice's port register
     - t + 2
   * - counter read answered
     - t + 5
   * - weight write, write of the weight macro, no update in flight
     - t + 4
   * - weight write answered, no update in flight
     - t + 5
   * - weight read, read of the weight macro
     - t + 5 and later by every cycle that the read waits for the port or for cycles 53 to 63 of an update in flight in its slice
   * - weight read answered
     - t + 9 and later by the same wait

A window access is answered two cycles after the slice acknowledges it, also when the slice holds a weight write until no update is in flight.
A window request is a level that the register file holds until the acknowledge comes back, and the slice returns to idle only after it has seen the request fall.
The held write is decided in the slice from its own busy flag.
The stages therefore change when a window access ends, never its outcome.
A slice's status output set at cycle b is taken by the mouth stage at b + 1, so a ``STATUS`` read decided at b + 2 or later sees it, and ``STATUS.P_RELOAD`` is set at b + 2.
``RX_OVERRUN`` and ``TX_UNDERRUN`` are set at c + 2 of the strobe's port cycle c, and ``TX_OVERRUN`` at c + 2 of the transmit sample's, so a ``STATUS`` read decided at c + 3 or later sees the bit and a clearing write decided at c + 2 or earlier leaves it set.
A slot that starts at t + 4 or later uses a new ``CTRL.ADAPT``, ``LAMBDA_SHIFT``, ``P_INIT`` or ``UPD_FLOOR``, and one that starts at t + 3 does not.

Timing constants
----------------

Every constant below is fixed by the RTL and used by the model.
A change in one is a change of this specification.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``C_READY``
     - 9
     - first cycle at which a strobe can be accepted
   * - ``L_OUT``
     - 32
     - cycles from a strobe's port cycle to its ``clean_tvalid``
   * - ``L_PASS``
     - 71
     - cycles from the port cycle of a block's last strobe to the read of w_0 by the pass of local band 0
   * - ``T_CAP``
     - 13
     - cycles from a pass's start to its capture
   * - ``S0``
     - 7
     - cycle of the start of slot 0
   * - ``W_OFF``
     - 54
     - first weight write of an update, from the slot start
   * - ``REPLICA_LATENCY``
     - 80
     - strobes from ŷ[t] to its release
   * - ``K_REP``
     - 7
     - cycles after the filter bank's port cycle of strobe 16(m+4) by which block m's replicas must be in
   * - ``APB_EFFECT``
     - 3 to 5
     - core cycles from the ``apb_pclk`` edge that samples ``PENABLE`` high to the cycle in which a register write takes effect (4 when ``apb_pclk`` rises half a core period after a core edge), counted from the third edge after ``apb_presetn`` rises when ``PENABLE`` is sampled by one of the first two
   * - ``L_SMP``
     - 15
     - cycles from a strobe's port cycle to its ``smp_valid`` at the filter bank's port
   * - ``L_FWD``
     - 2
     - cycles from ``smp_valid`` to ``fwd_valid`` at the filter bank's ports
   * - ``L_SYN``
     - 12
     - cycles from ``smp_valid`` to ``syn_valid`` at the filter bank's ports
   * - ``L_SUB``
     - 48
     - cycles from the ``smp_valid`` of a block's last strobe to local band 0 on the ``sub`` buses
   * - ``L_SLPASS``
     - 7
     - cycles from local band 0 at a slice's ``sub`` port to the read of w_0 by its pass
   * - ``T_REP``
     - 13
     - cycles from the read of w_0 by a pass to its replica at the slice's ``rep`` port

Floorplan
---------

The floorplan, its derived sizes and the pin plan are in the integration notes.

Verification
------------

The reference model ``model/pimc_model.py`` implements this document at the port level, with the slice schedule in cycles.
``model/gen_cases.py`` writes stimulus and expected outputs into ``tests/cases/``, and the testbench ``pimc_tb`` replays them through the top's ports.
The runs and the review cases that they cover are listed in the design review table.

RTL freeze
----------

The RTL is frozen from the revision that adds this section, after the first pass from RTL to GDS widened the filter bank's scan ports to 12 chains.
A later RTL change needs a reason from a report, a review finding or a failing test, and its commit message gives that reason.
Coverage of lines and branches runs with the bench at every level in CI, and must stay at 90% or above.
