Design review
=============

The plan was reviewed against the requirements by working concrete cases through it.
Each row gives a case that failed on the plan, its severity, the fix taken into the specification, and the test or run that covers it.
Runs named ``test=NAME`` are runs of the testbench ``pimc_tb`` on the case ``tests/cases/NAME``.
Tests named ``test_*`` are in ``model/test_model.py``.
The status column gives the result on the design as committed with this table, from ``make bench`` and ``make model-test``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - P′[r][c] and P′[c][r] rounded apart leave one LSB of anti-Hermitian error per update, which 1/λ grows until the band diverges (about 1,500 updates at ``LAMBDA_SHIFT`` = 7).
     - serious
     - P′ is computed on and above the diagonal, the diagonal is forced real, and each off-diagonal entry is written with its conjugate mirror.
     - ``test_long_run_hermitian`` (100,000 updates of one band), the slice's assertion on mirrored P writes, ``test=workload`` bit-exact against the model
     - all pass
   * - R2
     - Eight weight writes on one write port and a two-cycle k made the update 95 cycles, and a filter pass in cycles 88 to 95 pushed the last weight write to about cycle 103.
     - serious
     - Weights are read into flops early in the slot, g is formed on idle lanes, and the eight writes start at cycle 54, moved by one cycle when a pass of the band reads its first weight there.
     - ``test=workload`` figures ``update_cycles`` and ``refresh_cycles``, ``test=modes`` with a filter pass starting in the write cycle
     - pass (91 and 384 cycles)
   * - R3
     - With no basis energy each update scales P by 1/λ, so the exponent overruns within milliseconds and γ can be zero or negative when traffic returns.
     - serious
     - Slots stay idle below ``UPD_FLOOR``, γ is clamped to at least λ, the exponent is capped at ``P_INIT``, and ``LAMBDA_SHIFT`` is held to 4 to 12.
     - ``test=gap`` (200 slots per band) against the model, ``test_long_gap``
     - pass; ``test_long_gap`` runs in ``make model-long``
   * - R4
     - ``CTRL.RESTART`` during a write-back let the resumed update write rows built from the old P, and old snapshots still counted as fresh.
     - serious
     - Restart aborts the update with no further write and clears both snapshot buffers.
     - ``test=restart`` bit-exact against the model, ``test_restart_abort``
     - pass
   * - R5
     - The analysis banks, the alignment buffer and the first update read macro words never written since reset, so a four-state simulation went unknown and old samples leaked after a reset.
     - serious
     - Every history and the alignment buffer count the words written since reset and read unwritten words as zero. Reset sets ``p_init`` and clears the weight valid bits.
     - ``test=reset_core`` against the model, gate simulation from random and all-ones starts, and the four-state Icarus simulation
     - ``test=reset_core``, the four-state simulation (``make xprop-sim``) and gate simulation of the synthesized and routed netlists from three random starts and from all ones (``signoff`` check ``gatesim``, run 014) pass at every level
   * - R6
     - A core reset overlapping an APB write let the core perform the write after its reset while the bridge completed with ``PSLVERR``.
     - serious
     - The core side decides every outcome and returns it with the acknowledgement, and a request that it meets in reset or finds open when it leaves reset gets the error bit.
     - ``test=reset_overlap``
     - pass
   * - R7
     - Saturating the basis to 16 bits before the NCO let a peak of (32767, 32767) rotated by 45° overflow.
     - moderate
     - The rotation runs at 24 bits and rounding and saturation follow it.
     - ``test=nco_peak`` against the model
     - pass
   * - R8
     - A 128-cycle restart held the weight read port, so filter passes were lost and the synthesis raised ``REP_MISSING``.
     - moderate
     - Restart is a one-cycle flag operation that stalls nothing.
     - ``test=restart``, which also checks that ``REP_MISSING`` stays 0
     - pass
   * - R9
     - Replica subband samples of 46 bits did not fit two to a 64-bit word of the synthesis history.
     - moderate
     - The inverse transform output is rounded to 16-bit I/Q before the history.
     - ``test_filter_bank_reconstruction``, ``test=workload`` bit-exact
     - pass (0.54 LSB rms added)
   * - C1
     - With a large ``P_INIT`` and eight equal taps, rounding of the stored P gave uᴴPu = −3, the γ clamp then turned k the wrong way and the weights diverged, while P stayed Hermitian and bounded.
     - serious
     - The write-back adds 8 LSB to the diagonal, which covers the rounding of a typical write-back. When a regressor stays nearly the same for many updates while P is large against the signal, rounding (the downward halving for sh = −1 included) can still give g ≤ 0; the update then writes nothing, reloads the band's P as ``P_INIT``·I, keeps w and sets ``STATUS.P_RELOAD``.
     - ``test_long_run_hermitian`` checks uᴴPu > 0 on its own regressors, ``test_reload_on_negative_g``
     - pass; with a constant transmit sample at a band centre and small ``LAMBDA_SHIFT``, reloads occur 2 to 17 times in about 130 updates of a band
   * - C2
     - Weights loaded over APB after a reset or restart read as zero until a write-back that never comes while ADAPT is 0.
     - serious
     - One valid bit per weight word, set by any weight write and cleared by restart. ``p_init`` is separate per band and cleared when the band's first P write-back has finished.
     - ``test=frozen`` (weights written after reset with ADAPT at 0), ``test=modes`` (restart followed by window writes)
     - pass
   * - C3
     - A transmit gap changed the pairing of transmit and receive samples for good, so a converged replica could add to the PIM.
     - serious
     - The transmit buffer has an operating fill of two at a strobe and judges a departure against the strobes before it. A strobe that finds three or four realigns (discards one entry) when more than two was found at six or more of the seven strobes before, or at the two before but at none of the three strobes a period of eight earlier. A strobe that finds one takes it unless one of the seven strobes before found fewer than two. The fill therefore returns to two after a gap, an underrun or overrun, or a missing, extra or dropped sample, while the departures that 31 cycles for 8 samples make, up to seven strobes in a row when the transmit cadence has another phase than the strobes', move no sample. Dropped strobes also consume a transmit sample.
     - ``test=gap`` (pairing after the gap equals pairing before), ``test=pairing``, ``test=cadence`` and ``test=tx_phase`` through ``make bench-run`` (a missing and an extra transmit sample and a dropped strobe; 31 cycles for 8 strobes with the transmit stream 4 cycles ahead; the transmit cadence at each of eight phases and each lead from −3 to 8 cycles), ``test_tx_pairing_after_gap``, ``test_tx_pairing_after_disturbance``, ``test_tx_pairing_at_fixed_lead`` (leads from −3 to 8 cycles at both rates), ``test_tx_pairing_at_transmit_phase``, ``test_tx_pairing_three_cycles_per_strobe``, ``test_tx_pairing_after_disturbance_at_cadence``, ``test_tx_pairing_after_disturbance_at_phase``, ``test_transmit_buffer_rules``
     - pass; ``test=tx_phase`` fails with 740 errors on the buffer that cut the fill to two at the third strobe in a row above two, ``test=cadence`` with 117 errors on the buffer that acted on each strobe's fill alone, and ``test=pairing`` with 994 output errors on the buffer that kept a fill of one or three
   * - C4
     - An update in flight when ADAPT was cleared wrote old w + ke* over a weight that software had written and seen acknowledged.
     - serious
     - A window write, and its ``PREADY``, are held until no update is in flight, and no update starts while ADAPT is 0.
     - ``test=modes``
     - pass
   * - F1
     - Analysis followed by synthesis with unit subband gains reconstructs white noise only to about −10 dB, because a critically sampled DFT bank with a 64-tap prototype aliases at every band edge. The achievable cancellation depth is bounded by this.
     - moderate
     - None within the plan, which fixes a critically sampled bank. The figure is measured and kept in the specification.
     - ``test_filter_bank_reconstruction``
     - measured, −9.1 dB

Amendments at RTL freeze
------------------------

The amendments at RTL freeze (the IR-drop split, the top's reset and channel-mouth stages, and its drawn clock trunk) were reviewed in the same way before they were built.
The status column gives the result on the design as committed with this table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - A split of 1.0% per partition and 1.5% at the top could not close: the slice alone dropped 2.52% on VSS, at its RAMs, and cutting the partitions' pins would leave the top near 1.1 to 1.2%.
     - serious
     - 1.2% per partition and 1.3% at the top. Each RAM gets its own M5 straps every 1.08 µm, joined to M4 and M6 (``flow/pdn_partition.tcl``).
     - the sign-off drop check at each level against its share, and the sum of the two worst figures on each rail in the README
     - slice 0.63% on VDD and 0.67% on VSS against 1.2% (run 025, signed off; 0.79% and 1.03% in run 022); filter bank 1.08% (run 023); the top not yet measured with the cut pins (its drop run needs the filter bank's routed layout)
   * - A2
     - Synthesis merges flops with equal inputs: the four slice reset stages had become one flop, and the new region and mouth stages would merge the same way.
     - serious
     - A keep attribute on every duplicated stage's ``always_ff``; placement regions from ``flow/floorplan.toml``.
     - ``make check-layout-pimc_top`` (each stage exists, lies in its region, and the two mouths keep equal register counts), flat timing
     - placed top: all ten stages in their areas, and the check fails on a copy with two stages cut (run 022); the top routed in detail in run 023, the check not yet run on it
   * - A3
     - Region reset stages built as plain flops delay assertion by one edge, so ``clean_tvalid`` could be 1 while ``rst_n`` is low, and a strobe or APB write could be accepted and then wiped.
     - serious
     - Each stage is a ``pimc_reset_sync`` flop cleared by ``rst_n`` and loaded from the central synchronizer, and ``clean_tvalid`` is gated by the east stage. Of an APB answer only the acknowledge is qualified by the south stage: its error flag and read data follow the pending answer while no answer is held, so a stage that clears in the window of the deciding edge cannot split them from the acknowledge.
     - ``test=reset_phase``: ``rst_n`` asserted in every phase of the sample slot with the stream and APB busy, with an assertion that no port accepts or presents a transfer while ``rst_n`` is low; ``make check-reset-cones``: no flop without a reset but a single-flop decision loads through a cleared stage
     - ``test=reset_phase`` passes on the RTL with the stages and failed at four resets on the RTL before them (run 022); ``check-reset-cones`` passes at every level and fails on the RTL before the acknowledge change, naming ``u_regs.ack_error`` and ``u_regs.ack_rdata`` (run 026)
   * - A4
     - Pin pieces cut at the M7 crossings of a plain slice miss the VSS straps of the mirrored slices 2 and 3, 1.344 µm away.
     - serious
     - Each piece covers the landings of both placements (``flow/supply_pins.tcl``), and the top checks that every piece takes an M7 via (``flow/check_supply_pins.tcl``).
     - the top's supply-pin check, LVS of the top and its drop check with every slice's pins connected
     - the top's check passes on all 3,346 pieces (run 022); LVS and the drop check of the top with these pins not yet run
   * - A5
     - A tree that met only the 150 ps skew goal could clock the west strip's input registers 60 ps late and the east strip's output registers 60 ps early, and fail the port-register window of 52.5 ps.
     - serious
     - The trunk runs from the channel between slices 0 and 1 down the west channel to a root south of the filter bank, and the chains to each group are balanced to within 15 ps (``flow/clock_trunk.tcl``).
     - the sign-off clock check (port skew) at SS and FF, and ``make clock-report-pimc_top``
     - port-register skew 26.7 ps at SS against 52.5 ps and clock slew 48.4 ps at TT in the sign-off clock check, and the top's clock report at 65.9 ps (slow) and 47.8 ps (fast) against 150 ps, on a top placed and routed against both partitions' clock-tree views and timed with the slice's routed views, without its ECO rounds (run 025); on the top laid out from the current RTL with one ECO round, port-register skew 56.9 ps (**miss**, the east reset stage 57 ps before the mean) and clock slew 31.1 ps in a whole sign-off run (run 026)
