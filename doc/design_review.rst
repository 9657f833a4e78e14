==============================================
sutherlin-cal Calibration Board FPGA: Review
==============================================

1 Review table
==============

The architecture was reviewed before design work by working concrete cases
through it. Each fault that could be shown with a failing case is listed
below with its severity, its fix and the test or run that covers it. Rows
R-11 to R-15 come from a second review of the plan. Rows R-16 to R-24 come
from the Murphi models and from writing the specification, and rows from
R-25 on from top-level runs through the pins and from reviews of the changes
that followed. The one-cycle disable of R-34 came from the review of the
fix of R-33.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Element link A runs 0.9 sample ahead and its first frame of
       integration N+1 fails CRC. The error reaches the core while it is
       still in N, so N is marked bad and N+1 is solved.
     - High
     - Each link writes a status word behind every frame, and the aligner
       charges errors by sample number (specification, sections 4.3 and 5).
     - Top-level case ``crc_first_last``.
   * - DR-2
     - A bit error sets bit 30 of a sample number under an intact sync word,
       and the aligner drops the other links' frames as behind for about an
       hour. A sender restart leaves a partial frame in the link FIFO.
     - High
     - Only good records are released, a jump is believed only when the next
       record confirms it, and a reset of either side of a link FIFO empties
       both sides, the core side between records.
     - Top-level cases ``sample_number_error`` and ``clock_stop``.
   * - DR-3
     - A core reset in mid-integration returns the bank select to a bank
       holding half an integration of sums, and the next integration adds onto
       them and is marked good.
     - High
     - A first-vector flag travels with the bank select, banks are never
       cleared, dumps only read and are cut short at the next boundary, and
       the integration after a core reset is bad.
     - Top-level cases ``core_reset`` and ``eth_reset``. Lane pipeline Murphi
       model.
   * - DR-4
     - Link B stops for 30 s. With an equality compare the grid never
       matches again, and with a "reached" compare some 270 one-sample
       integrations fire in a row.
     - High
     - A timer closes an integration whose boundary never arrives, and a
       released sample more than one integration past the open boundary, or
       after a step, re-anchors the grid.
     - Top-level case ``clock_stop``. Message Murphi model.
   * - DR-5
     - The host moves the X reference beam and rewrites ``h`` over several
       requests, so some integrations mix a correlation against one beam with
       ``h`` for the other.
     - Medium
     - Results-affecting settings sit in shadow registers and take effect
       together at the boundary after a commit. Solver inputs carry the
       configuration tag.
     - Top-level case ``reference_move`` (the X reference beam and ``h``
       rewritten over requests on both sides of a boundary, then a commit;
       every dump's tag names the settings its correlations and gains follow,
       checked by ``check_dump`` and ``check_loop``).
   * - DR-6
     - A 500-MHz VCO gives 125, 100 and 83.33 MHz but not 95 MHz, and no VCO
       gives both 95 and 100 MHz.
     - Medium
     - The core has its own PLL from the first release.
     - Full grade-8 build with four PLLs. The grade-7 build is not run yet.
   * - DR-7
     - With two element frames of FIFO, a beam lag above 4.6 us overflows
       every element FIFO.
     - Medium
     - A beam link FIFO of 512 words and element link FIFOs of 1,024 words
       (ten element frames, 33.75 us), and a stated largest lag of 10 us.
     - Top-level case ``beam_lag_10us``.
   * - DR-8
     - 760 words of 64 bits need four EBRs per bank, and two
       read-modify-write streams need two memories, so the correlator needs
       8 EBRs, not 6.
     - Medium
     - Correlator 8 EBRs, the solver takes the correlations as a stream.
     - Utilization of the full build against the unit budgets.
   * - DR-9
     - 74 beams give 2,775 pairs, and 38 lanes of 73 pairs cover only 2,774.
     - Medium
     - 37 lanes of 75 pairs.
     - Pair-schedule test for 72/28, 72/36 and 74/37.
   * - DR-10
     - Two distributed-RAM copies of two vectors for two read ports take 432
       of a lane's 521 LUTs.
     - High
     - One read port, the row operand latched at the diagonal, and a store
       of only the beams the run touches.
     - Out-of-context lane runs at 72 and 74 beams.
   * - R-11
     - Every gain of one channel and polarization equal to ``G``: the
       reference beam scales with ``1/G`` and ``q = G``, so the update is
       zero for any ``G``. With ``h`` 1 % low the applied gain grows without
       bound.
     - High
     - The gains of each channel and polarization are rescaled after every
       update so that their sum stays at 94 (specification, section 10.1).
     - Solver unit case ``rescale`` (300 integrations with ``h`` 1 % low, each
       group's sum within 47 LSB of 94). Model convergence run, common-gain
       case.
   * - R-12
     - A commit brings a new base set and ``h`` table. If the boundary
       integration is bad the new set is never streamed, and integration
       N+1 is solved with the new ``h`` on beams formed with old weights.
     - High
     - A commit streams the new base set at once, and the solver skips
       integrations until the new weights are in use
       (specification, section 10.4).
     - Core unit cases ``commit_settle`` and ``settle_delay`` (status bit 7,
       refresh sets with the new tag and base set, settling only on a report
       of the tag in force). Model test of ``check_loop`` with a commit at
       integration 3. Top-level case ``rotated_commit`` (a commit to base
       set 1 with both reference beams turned by 90 degrees and a CRC error
       in the boundary integration; the new set is streamed and no
       integration is solved on beams formed with the old weights). Message
       Murphi model hazard (a).
   * - R-13
     - A solver reset in mid-set returns its toggle to 0, which the corrector
       takes as a new set, and a half-written set is streamed with valid
       CRCs.
     - High
     - The handoff is a request and acknowledge handshake held in reset while
       either side is in reset, and an incomplete set is discarded
       (specification, section 10.5).
     - Solver unit case ``handoff`` (solver reset alone while a set is
       written, SDRAM reset while a set is written, waits or is read, and a
       take in the first cycle after each reset). Weight link unit cases
       ``sdram_reset`` and ``reset_sweep``. Message Murphi model hazard (b).
   * - R-14
     - Fifty samples after a swap all three senders step their sample numbers
       by ``L``, and the grid swaps again while the solver still reads the
       closed bank.
     - High
     - A boundary needs no step since the previous release, and otherwise
       the open integration is abandoned in the same bank
       (specification, section 8.1, rule 4).
     - Top-level case ``step_after_swap``.
   * - R-15
     - A core reset after 350 of the 752 correlations have been streamed
       leaves the solver waiting for element 350, and every later set is
       offset.
     - High
     - The first and last words of a set are marked, a flush is an abort, and
       gains are committed only for whole sets (specification, section 10.3).
     - Solver unit case ``abort`` (a set cut by a header, one word short or
       long, core-reset flushes in mid-set, solver reset in mid-set). Core
       unit cases ``stream_stop`` and ``stream_give_up``. Message Murphi model
       hazard (d).
   * - R-16
     - The receive links on banks 6, 7 and 2 with the weight link on bank 3:
       the place-and-route tool gives every bank's first edge clock ECLK0,
       so the links of banks 6 and 7 (and of 2 and 3) both need CLKDIV0 of
       their side, and packing fails.
     - High
     - Both links of a side share one bank and its two edge clocks: beam and
       element A on bank 6, element B and the weight link on bank 3. The pin
       check rejects a side whose links use two banks.
     - First full place and route, grade 8. Pin check case for a split side.
   * - R-17
     - After a core reset, element link A's first record carries a sample
       number exactly 2^31 from the beam link's under a good CRC. Neither is
       behind the other and the aligner stops for good.
     - High
     - When no oldest record is behind another, the beam link's record is
       chosen, and after ``R`` such drops in a row from one link the record
       leading it by more than ``B`` samples is dropped instead
       (specification, section 5, rule 4). The first form, dropping the
       beam record alone, still stalled: every later beam record is behind
       the wrong one.
     - Top-level case ``aligner_half_range``. Core unit scenarios
       ``half_range``, ``lead_above`` and ``lead_below``. Message Murphi
       model, variant ``aligner-stall``, which still holds the first form
       of the rule and was not rerun.
   * - R-18
     - Element link B skips the first frame of an integration. Under a
       boundary rule that needed no step since the previous release, the
       skipped frame counts as a step, and the complete previous
       integration is abandoned instead of dumped.
     - Medium
     - The boundary rule measures time (``T_min``) instead of looking for
       steps (specification, section 8.1).
     - Model test ``test_skipped_boundary_sample_still_swaps``. Core unit
       scenario ``behind``.
   * - R-19
     - A receive domain is reset while the core still reads a record it has
       released. The link FIFO empties its core side at once, and the sample
       is summed with zero payload from that point on.
     - High
     - The core side is emptied only between records, and the write side
       waits for the flush through a handshake (specification, section 4.3).
     - Top-level cases ``clock_stop`` and ``rx_reset``. Core unit scenarios
       ``flush``, ``flush_backlog`` and ``flush_sweep``, and the link
       receiver unit's reset with a held record.
   * - R-20
     - The Ethernet domain is held in reset across a boundary. After the
       reset the formatter rebuilds the interrupted packet from the closed
       bank, which is already accumulating the next integration.
     - High
     - No bank read is issued after a cut, and a packet that cannot be
       finished from reads already issued becomes a header-only last packet
       (specification, section 14.3).
     - Dump unit case with an Ethernet reset held across a cut. Top-level
       cases ``eth_reset`` and ``reset_each``, where the host's 1,023-cycle
       Ethernet reset falls inside a dump.
   * - R-21
     - One bit error in a sync word makes the following sample-number word a
       second bad sync, so the lane drops lock and relocks over four frames.
     - Low
     - Fixed. Between frames a word one bit from the sync word starts a
       frame whose record is marked CRC-bad, and only two bad syncs in a row
       drop lock (specification, section 4.2).
     - Link receiver unit testbench, single sync error cases at four bit
       positions and two damaged syncs in a row; planted-fault row 6.
       Top-level case ``sync_bit_error`` (one CRC-bad record, no lock loss).
   * - R-22
     - After power-up the base set in force holds whatever the SDRAM held.
       The refresh set of tag 0 streams it with good CRCs, and the host can
       neither write the set in force nor any set before the weights
       settle, so the beamformer takes undefined weights into use.
     - High
     - No set is sent under tag 0, the weights count as settled 2^19 core
       cycles after a core reset, and the tag never returns to 0
       (specification, section 10.4).
     - Core unit check ``tag_zero`` in every scenario and the ``settle``
       check at 4,097 cycles; register file check of the tag from 65,535 to
       1; model tests of the tag-0 rule.
   * - R-23
     - A transmit-domain or board reset resets the weight link's clock cell
       asynchronously and cuts a forwarded clock pulse to 1.36 to 1.51 ns
       against 1.786 ns.
     - Medium
     - The output cells are reset only while the transmit PLL is unlocked.
       A domain reset ends the frame at a word boundary with idle words, and
       the link idles one keep-alive period before its keep-alive frames
       (specification, section 15.13).
     - Weight link unit cases ``tx_reset`` and ``reset_sweep`` (gaps and
       warm-up checks). The weight receiver's clock-edge check in every
       top-level scenario.
   * - R-24
     - The register file holds its gain read one cycle past the solver's
       done pulse, so the solver starts a second read, and the real part of
       ``GAIN[j]`` returns element ``j - 1``.
     - High
     - The register file's table writes and gain reads are one-cycle
       requests (specification, section 15.11).
     - Top-level loop cases ``loop_short``, ``loop_link_faults`` and
       ``loop_resets`` (every gains record equal to the model's) and the
       10-ms run of ``make loop-latency``.
   * - R-25
     - Element link B sends idle words in place of six frames with the beam
       link 9.5 us late. Rule 4 drops the beam record while element A's full
       FIFO discards frames, and no sample is released again.
     - High
     - Rule 4 drops the oldest record first (specification, section 5).
     - Top-level case ``aligner_outage_lag``; timing tests of
       ``model/aligner_timing.py`` at every lag from 0 to 10 us.
   * - R-26
     - The beam link steps its numbering by 40 and the element links follow
       25 samples later. The lead exception keeps dropping the beam while
       the element FIFOs fill with records of the old numbering, for good.
     - High
     - A lead drop restarts the chosen link's run (specification,
       section 5).
     - Top-level cases ``aligner_late_step`` and
       ``aligner_late_step_element``; timing and lead tests of the model.
   * - R-27
     - A solver reset cuts a set after 177 frames. The next sets go out
       with their frames swapped in pairs, the beamformer discards them, and
       the board counts them sent and settles.
     - High
     - The corrector starts a set in the half after its last posted frame
       (specification, sections 10.5 and 15.13).
     - Top-level case ``solver_reset_odd_cut``, weight unit case
       ``aborts``, the frame order check of ``check_loop``.
   * - R-28
     - A write of ``CONTROL`` bit 16 holds the PHY in reset until a board
       reset, so the host cannot reach the board.
     - High
     - The PHY reset ends by itself after 2^21 + 1 core cycles and starts
       after the write is answered (interface document, section 2.1).
     - Top-level case ``phy_reset_write``, register file checks.
   * - R-29
     - The write of ``CONTROL`` bit 15 resets the bridge before its
       response is queued, so it is never answered, and each repeat resets
       the core again.
     - Medium
     - The core reset starts after the response has left, and the bridge
       takes no request meanwhile (interface document, section 2.1).
     - Top-level case ``core_reset_write``, register file and bridge unit
       cases.
   * - R-30
     - The beam lags the element links by 9.9 us and the beam frames of the
       last three samples of an integration fail CRC. Each wait for the next
       beam record fills the element FIFOs, which discard the first frame
       of the next integration, so that integration is bad too.
     - High
     - Rule 5 drops the records of a sample that a waiting link cannot
       supply at once, and a record dropped under rule 1 or 2 moves the
       expected number on by one (specification, section 5).
     - Top-level cases ``aligner_crc_before_boundary`` and
       ``aligner_unconfirmed_lag``, the FIFO counters of
       ``aligner_element_offset`` and ``aligner_element_offset_b``, whose
       first integration the dump checker does not match; core unit cases
       ``beam_faults``, ``floor_distance``, ``step_lag`` and
       ``high_number``; timing tests of ``model/aligner_timing.py`` at 14
       link timings.
   * - R-31
     - The element links arrive together and the beam 9.5 us behind them.
       One beam frame is not sent. The element records of the next sample
       wait one more sample period for the beam record that confirms the
       jump, and five records of element FIFO, which leave 0.6 us at that
       timing, cannot hold them, so both element FIFOs discard a frame. A
       frame numbered low on a link at a 10-us element offset does the same
       to the leading FIFO, which keeps only 0.09 us.
     - High
     - Element link FIFOs of 1,024 words, which keep 12.3 us after one
       fault at 125 and 95 MHz, with the lead limit ``B`` = 13 and the run
       limit ``R`` = 10 that follow from that depth (specification,
       sections 4.3 and 5).
     - Top-level cases ``aligner_skip_lag``, ``aligner_skip_offset``,
       ``aligner_low_number_offset`` and ``aligner_low_number_offset_b``;
       timing tests of ``model/aligner_timing.py`` for a skipped or
       low-numbered frame on a lagging link at seven timings; core unit
       case ``flush_six``.
   * - R-32
     - The beam lags the element links by 1.5 us and element A steps 30
       samples back. After a lead-exception drop of the beam's record n
       the beam FIFO holds n + 1 complete, but while its header is read the
       aligner takes the beam as holding no record and drops element B's
       record n under rule 5 against the beam's expected number.
     - Medium
     - A link holds a record once its FIFO shows a complete one, and rule 5
       waits while a held record has not yet been read (specification,
       section 5).
     - Core unit case ``exception_peek``, top-level case
       ``aligner_late_step_element``.
   * - R-33
     - Grade 7, clean links at 95 MHz. The correlator issues one product a
       cycle in each polarization and takes a sample every 387 core cycles
       against 320.6, so its records taken and not freed grow until the
       beam link FIFO discards frames, and no integration is good.
     - High
     - Each polarization forms two channels a cycle on grade 7, with its
       own multipliers and banks for each, 197 cycles a sample
       (specification, sections 5, 6.3 and 7).
     - Core unit case ``throughput_320`` on the grade-7 build, top-level
       case ``grade7_clean``, and the grade-7 synthesis and out-of-context
       run of ``runs/grade7-correlator-loop-disable.md``.
   * - R-34
     - A commit is armed and the loop is disabled for 2 us while
       integration control waits in DISPATCH, or for one cycle after a
       boundary sample was taken. The disable is never acted on, the grid
       stays anchored and the commit waits for the next boundary, or the
       integration closes good and is solved.
     - Medium
     - A disable is held until it is acted on, and the sample under
       decision neither accumulates nor anchors (specification, section
       8.1).
     - Core unit cases ``loop_toggle_dispatch`` on both builds, the
       integration control sweep ``tb/unit/loop_disable_run.py``, and
       top-level case ``loop_toggle_commit``.
