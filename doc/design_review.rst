Design review
=============

Each row is a fault that was shown with a concrete case, either in the plan
before design work started (R1 to R13, and S1 to S4 from a second reading),
while the specification was written and the units were built (D1 to D9), or
in the label recycling revision (L1 to L6 from a reading of the revised plan,
L7 from the model check of the label lifecycle, L8 and L9 from limits of the
recycling RTL as first built), or in the amber release (A1 to A4 from a
reading of the amber plan). The
last column names the model tests (``tests/model``) and testbench tests
(``tests/tb/run_tests.py``) that exercise the case, or the budget that covers
it. Severity is critical when records sent or the frame sequence would be
wrong in normal operation, major when a legal input or mode gives a wrong or
missing result, and minor otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - R and C of row ``y`` leave the reconstruction at capture row
       ``y + 2``, and the labels of row ``y + 3`` arrive at capture row
       ``y + 7``. With a three-row delay a core on rows 1000 to 1019 took
       halo from row 995 and lost rows 1021 and 1022.
     - critical
     - R, C and the red flag are held for five rows (30 EBR).
     - ``test_halo_at_distance_three_and_four``, ``r1_halo``
   * - R2
     - A run on columns 1998 to 2016 under a run on 2004 to 2010 gets a label
       of its own for one group, which collects halo but no core update.
       Folded from a zero record, it set the root's ``xmin`` and ``ymin`` to 0.
     - critical
     - A cleared core record has ``xmin`` and ``ymin`` at all ones and
       ``xmax`` and ``ymax`` at zero.
     - ``test_bloom_top_and_u_bottom``,
       ``test_label_with_halo_and_no_core_update``, ``r2_bloom_u``, and the
       ``accum_rmw`` assertion that the first read of a record in a frame is
       the cleared record
   * - R3
     - Loss of lock reset the pixel-side commit pointer to 0 while the
       transmit-side read pointer stayed at 0x1400, so 3 KB of stale data
       looked committed. A toggle at 1 that a reset returned to 0 counted an
       event that never happened.
     - critical
     - Every dual-clock buffer is reset as a whole and its writer released
       only after its reader acknowledges. Toggle receivers take the
       sender's level as reference when either side leaves reset.
     - ``reset_pix``, ``reset_tx``, ``reset_rx``, ``reset_ctl``,
       ``lock_during_datagram``
   * - R4
     - With the link down, at 100 Mb/s or with the transmit domain in reset,
       the builder stopped at a full buffer with records still uncleared,
       and the next frame ran on those tables.
     - critical
     - The builder never waits past its deadline. Records that cannot be
       sent are dropped and counted, the next frame carries flag 5, and the
       walk and clear always finish.
     - ``link_down``, ``reset_tx``
   * - R5
     - The heartbeat came from pixel logic that was held in reset until the
       heartbeat ran, so the image never resumed after LOCK returned, nor
       after a register reset longer than 10 us.
     - critical
     - The heartbeat divider is cleared only by ctl reset.
     - ``lock_loss``, ``heartbeat``, ``reset_pix`` (50 us register reset)
   * - R6
     - With 520 streetlights above row 1000 and a headlamp pair at row 1150,
       raster order sent the topmost 512 sources and not the pair.
     - major
     - Every untainted root is classified, roots in the priority band are
       sent first, and truncated objects are counted by class.
     - ``test_pair_in_band_is_sent_among_600_sources``, ``r6_band``,
       ``crowd``, and the classification run, scored over all sources
   * - R7
     - With a PLL on the pixel clock, its relock, the heartbeat check and a
       27.6 us table clear skipped a frame whose FV rose 20 us after LOCK.
     - major
     - No PLL on the pixel clock. The pixel domain is released within
       0.37 us, capture is armed at once and the tables are swept during the
       first rows of the frame.
     - ``lock_loss`` (LOCK back 20 us before FV), recovery in the budgets
   * - R8
     - A host raising CS_N 20 to 40 ns after the last SCK edge cleared the
       hold registers before ctl sampled them. A toggle reset by CS_N made one
       request look like two, and a synchronous reset release lost command
       bits.
     - major
     - CS_N clears only the bit counter and shift registers, asynchronously.
       The request toggle and hold registers are reset only by ctl reset, and
       a transfer that overlaps a ctl reset raises no request. The host's
       CS_N high time (80 ns) and lead time (20 ns) are specified.
     - ``spi``
   * - R9
     - With RGMII-ID, RXC lags RXD by 1.0 to 2.6 ns. A capture built for
       edge-aligned data with its own 90 degree shift sampled on the next
       transition.
     - major
     - Receive data is captured as centred, by IDDRX1F behind a DELAYG of
       39 steps matched to the clock insertion.
     - ``arp_skew_1000``, ``arp_skew_2600``, receive budget
   * - R10
     - The full-width record fields and the 47-bit amber moment did not fit
       in 64 bytes with the fields aligned.
     - minor
     - The layout is fixed for both releases. Packed without padding, the
       fields of this release take bits 0 to 464 at full width and the amber
       moment bits 465 to 511.
     - ``test_record_table_covers_512_bits``, ``test_full_frame_object``
   * - R11
     - For row 0 the label row buffer still held row 2159 of the previous
       frame. A run on row 0 took the stale label 57 and later merged with a
       new object given label 57.
     - major
     - The row above row 0 reads as background.
     - ``test_cores_on_last_and_first_row_of_two_frames``, ``r11_edges``
   * - R12
     - Halo pixels at columns 221 to 223 after a core ending at 220 give one
       label in three lanes, so a bank sees updates to it at ``t``, ``t + 1``
       and ``t + 2``. With a two-clock loop the third read the record before
       the first write.
     - major
     - The read-modify-write pipeline forwards its result at distances one
       and two, and reads the memory from distance three.
     - ``r12_lanes``, which requires updates at distances 1, 2 and 3
   * - R13
     - With no halo pixel both sides of the slope compare are 0, so the
       source classed red.
     - minor
     - Red requires a nonzero halo count. Such a source is white with the
       low-confidence flag.
     - ``test_zero_halo_is_white_with_low_confidence``,
       ``test_classify_rule_edges``, ``r2_bloom_u``
   * - S1
     - Loss of lock reset the object packet buffer while the MAC was sending
       from it, so the datagram on the wire read memory being cleared and
       rewritten.
     - critical
     - The read side is reset only by ctl reset. On a pixel reset it drains:
       the datagram on the wire finishes from intact memory, the other
       committed datagrams are dropped and counted, and only then are both
       pointers cleared.
     - ``lock_during_datagram``
   * - S2
     - Red interpolated at clear sites next to a saturated core comes from
       clipped red samples, which made the halo of white lamps read redder
       than that of taillights.
     - major
     - A pixel whose R uses a red sample at or above the saturation level is
       flagged and left out of the halo sums.
     - ``test_clipped_red_next_to_white_core_stays_white``, classification run
   * - S3
     - A frame whose FV rises while the previous list is being built starts
       the sweep and overwrites the tables that the walk still reads.
     - critical
     - Capture is armed only when the walk has finished. An FV rise while
       not armed is skipped and counted in SKIPPED_FRAMES.
     - ``fv_early``
   * - S4
     - Sending only the upper bits of the second moments loses the shape of
       small lamps: for a 3x3 core at column 3833, ``area * sum_xx - sum_x^2``
       is 54, far below the weight of the dropped bits.
     - major
     - Every sum is sent at full width (see R10).
     - ``test_small_core_variance_is_exact``
   * - D1
     - The first rule written tested the whole run against the row above,
       while the labeler decides in the run's first group. A run that starts
       left of the run above gets two labels in the RTL and one in the
       model, so labels given differ (668 against 600 on the crowd scene at
       1280 x 720) and near overflow the tainted sets differ.
     - major
     - The specification, the model and the reference use the first-group
       rule of the labeler.
     - ``test_group_rule_gives_a_label_to_a_run_starting_left_of_the_run_above``,
       ``test_scene_against_reference``, every testbench frame test (labels
       given in the header)
   * - D2
     - A run above is known by the label of its first pixel. When that pixel
       belongs to an overflow run, the runs below see 2047, so an object cut
       by an overflow run can remain as several tainted sets.
     - minor
     - None in the RTL, because no tainted object is sent. Each tainted set
       is counted in the header.
     - ``test_overflow_base_leaves_one_lamp_as_five_tainted_sets``, where
       the two-pass reference counts sets by its own run-level rules, and
       ``test_random_blocks``
   * - D3
     - A full pair queue or halo lane queue drops an update and cannot record
       which label it concerned.
     - major
     - The frame is withheld: header only, queue overflow flag, counted in
       OVERFLOW_FRAMES and WITHHELD_FRAMES.
     - ``test_withheld_frame_is_header_only`` for the datagram,
       ``rc_queue_overflow`` (a halo lane queue filled by a legal frame) and
       ``rc_pair_overflow`` (the pair queue filled while the engine is held)
   * - D4
     - The label that a pixel carries depends on how far the merge engine has
       come (a stale hint, or a larger hint met first), so a per-pixel
       comparison with the model fails on correct RTL.
     - minor
     - The model uses always-current hints, and the testbench compares
       datagrams, never per-pixel labels.
     - every testbench frame test, from ``pairs`` to ``overflow``
   * - D5
     - A pixel reset or a loss of lock in mid-frame leaves parent, hint and
       record tables dirty, and the next frame inherits labels and sums.
     - critical
     - Every accepted frame starts with a sweep of all tables, which stays
       ahead of label allocation.
     - ``reset_pix``, ``lock_loss``, ``lock_during_datagram``, ``reset_ctl``,
       and the ``accum_rmw`` sweep assertions
   * - D6
     - A full pair queue of 1,025 pairs one level below their roots drains in
       7,175 clocks (96.6 us), not the 55 us of the plan, and with union by
       smaller label long chains had no hard bound.
     - minor
     - Union by rank bounds every find at 10 levels, so a full queue drains
       in at most 26,650 clocks (358.9 us), which the latency budget uses.
     - ``rc_pairs`` measures the drain of a directed deep case (899 pairs in
       5,392 clocks) and the latency budget adds the bound. No legal frame
       reached the bound, so it stays calculated.
   * - D7
     - A COLUMN_OFFSET write after ENABLE has been cleared, while a frame
       accepted before is still in the pipeline, changes the offsets under
       that frame.
     - minor
     - The register file refuses the write while STATUS.PIPE_BUSY is high
       (ENABLE set, the 1 us after it clears, or a frame accepted and its
       list not yet built) and sets COLTAB_REJECT.
     - ``coltab_busy``, which failed on the RTL before the fix (the frame's
       records changed) and passes with it
   * - D8
     - In halo attribution the label stream lags the R and C stream by the
       latency of the opening and the labeler, which changes with any change
       of those pipelines, so pairing by a fixed delay breaks.
     - major
     - A 512-entry FIFO pairs the two streams for any offset from 0 to 511
       clocks. The built offset is 17.
     - the unit testbench ``tests/unit/halo_offset`` at offsets 0, 17 and
       511 (equal to the model) and at -1 and 512 (different, so the check
       can fail), and every testbench frame test at the built offset
   * - D9
     - The DP16KD simulation model clocked its ports through a continuous
       assignment, which the ``--coverage-line`` build keeps as a signal of
       its own. The datagram buffer then returned the second word of the
       first datagram in place of the third (``heartbeat``). Tests failed
       in the coverage build and passed in the normal build, and the
       coverage step still reported its figure as met.
     - minor
     - Each port of the model is clocked by its pin and applies the
       inversion inside its process. The coverage figure is refused when
       any coverage run fails.
     - the CI tests in both builds, ``order-check`` (failed on the old
       model, passes now)
   * - L1
     - A lamp whose last core row is ``r - 1`` reaches column 3836, so pixel
       ``(r + 2, 3839)`` is its halo in lane 3. A coalescing register that
       held the update into row ``r + 3`` let the collector fold and free
       the set first, and the update landed on a freed or reused label.
     - critical
     - Coalescing registers close at every row end, and a row-end mark
       passes every bank queue behind the row's last update. A candidate
       stamped ``r`` waits until halo row ``r + 2`` has passed.
     - ``test_right_edge_lamps_keep_their_halo``, ``rc_right_edge``, the
       testbench check that no update reaches a label that is not live, and
       the ``HELD_HALO`` counterexample of the label lifecycle model
   * - L2
     - A lamp ending at row 2158 left a candidate waiting for halo rows that
       never come, and labels freed at the end of a frame stayed in the free
       list while the counter restarted, so one label could be given twice.
     - critical
     - The flush row makes every last-row run a candidate, the gates open
       once the flush has ended, and the frame-start sweep restarts the
       counter and empties the free list and the candidate queue. The RTL
       asserts that the queue is empty at ``collect_done``.
     - ``test_frame_after_sets_on_the_last_rows_starts_clean``,
       ``test_sets_ending_on_the_last_rows_and_row_zero``, ``rc_boundary``,
       and the ``FRAME_STATE`` counterexample
   * - L3
     - A pair ``(H, 2047)`` linked 2047 into a set, the collector freed 2047,
       a clean lamp later got 2047 and was withheld, and ``hint[2047]``
       pulled other overflow runs into that set.
     - major
     - 2047 is never linked, never written into a table and never freed. A
       pair with 2047 only taints the set of its other label, and the RTL
       asserts that 2047 never reaches a table, the free list, a candidate
       or a member.
     - ``test_overflow_run_taints_a_lamp_and_labels_come_back``,
       ``rc_overflow``, and the ``OVERFLOW_LINKED`` counterexample
   * - L4
     - Once the counter was spent, whether a glint got a label depended on
       whether a collection had finished a few clocks earlier, so a
       frame-level model could not predict the records sent.
     - major
     - Freed labels are released 16 rows after the candidate's stamp, the
       store order is the candidate order, and a run that finds no label
       while a due set is still with the collector withholds the frame with
       flag 6 and LATE_FRAMES. A full
       candidate queue was a second cause of flag 6 until L8 removed it.
     - ``rc_capacity`` and ``full_capacity`` (label-capacity frames against
       the model), ``test_labels_come_back_exactly_sixteen_rows_after_the_stamp``,
       ``rc_reuse``, ``test_late_collector_withholds_the_frame``, ``rc_late``
   * - L5
     - The recycling tables were counted at 163 EBR in total, not about 168.
     - minor
     - The resource figures were corrected. Synthesis of the whole design
       used 168 of 208 EBR, and 173 with the candidate list of L8.
     - resource table of the budgets document
   * - L6
     - With union by rank the root is not the smallest label, so a run can
       carry another label than before even below 2,046 labels.
     - minor
     - The specification claims equality for records and sets only. The
       model works at set level, and the testbench compares datagrams.
     - ``test_frames_below_2046_labels_match_the_reference``, every
       testbench frame test
   * - L7
     - A run that began with 2047 and joined set ``S`` further right passes
       2047 as its hint, so when every last-row run of ``S`` is of this kind,
       no candidate is queued. ``S`` held its labels to the end of the frame
       and was missing from the tainted count.
     - major
     - In a frame with label overflow the collector sweeps every label still
       live after the flush-row candidates and collects its set, which is
       always tainted. The RTL asserts that no label is live at
       ``collect_done`` in a frame that was not withheld.
     - ``test_top_stranded_by_its_overflow_base_is_counted_at_the_end_of_frame``,
       ``test_random_blocks``, and the ``NO_SWEEP`` counterexample
   * - L8
     - The labeler queued one candidate for every run that ended untouched.
       A comb, or a set that sheds a run in every row, queues candidates
       without using labels, so a frame could fill the 2,048-entry candidate
       queue and be withheld under flag 6. Frames of one-label sets already
       reached 1,920 entries.
     - major
     - At most one candidate per label is pending, in a linked list over the
       label slots behind a 1,024-entry input queue. A candidate replaces
       its label's earlier one and a repeat of the same stamp is dropped,
       which collects the same sets in the same order. The list holds at
       most 2,046 entries and has no full state.
     - ``rc_comb_rows``, ``rc_staircases``, ``rc_bursts``, the collector's
       assertions on the pending count and the input queue,
       ``rc_candidates_held``, and the ``KEEP_EARLIER`` counterexample
   * - L9
     - A tainted set that ends without a candidate (L7) keeps its labels
       until the end-of-frame sweep. Sets stranded on row 20 of a 2,160-row
       frame can hold all 2,046 labels, which costs up to 229,152
       allocations.
     - minor
     - None in the RTL, because a set is stranded only when every label is
       live and the frame already flags label overflow. The specification
       bounds the allocations lost, and the sweep collects every stranded
       set and counts it as tainted.
     - ``rc_stranded``, and
       ``test_stranded_sets_hold_every_label_until_the_sweep`` with the other
       tests of ``tests/model/test_stranded_labels.py``
   * - A1
     - With amber as every slope between an amber threshold and the red
       threshold, the band must reach from 0.25 (an amber LED at 587 nm) to
       0.85 (a filament behind an amber lens), and a halogen headlamp at
       0.52 to 0.56 with a fit near 1 is classed amber.
     - major
     - Amber has a window of its own below the red threshold. The
       specification derives the slope of every source kind from its
       spectrum and an assumed sensor, places the window on high-pressure
       sodium and the amber LEDs of about 590 to 593 nm, classes a filament
       behind an amber lens red and halogen white, and lists each overlap
       that remains with its share of misses. The overlaps are spectral, so
       the classification bar is missed (see the known issues).
     - the derivation table of the specification's Classification section,
       ``test_classes_in_order_of_red_fraction``,
       ``test_broadband_order_survives_a_moved_edge_and_the_lines_do_not``,
       and the classification run with its confusion table by class
   * - A2
     - Through the origin, a taillight on a lit road whose first ring is
       dropped (24 pixels at C 950, R 812 and 32 at C 450, R 327) has a
       slope of 0.825. About the means, one halo pixel gives ``0 >= T x 0``
       and two pixels (C 300 and 310, R 72 and 78) give a slope of 0.6.
     - major
     - The classification run compared both forms (80.41% of every source
       through the origin, 69.63% about the means, on the scored seeds), so
       the slope and fit stay through the origin. The rule table gives the
       class and low-confidence flag for halos of zero, one and two pixels,
       a zero denominator and a failed fit. The taillight is red at the
       reset red threshold of 0.707, and the two pixels are white.
     - ``test_taillight_with_its_first_ring_dropped``,
       ``test_two_pixels_through_the_origin_are_white``,
       ``test_one_halo_pixel_takes_its_own_slope``,
       ``test_no_halo_is_white_with_low_confidence``,
       ``test_denominator_shifted_to_zero_is_white``,
       ``test_slope_in_window_with_a_failed_fit``, the ``planes`` tests of
       ``tests/model/test_amber.py``, the hard scene of the classification
       run, and ``a2_halos`` and ``a2_zero``
   * - A3
     - Two 47 x 47 products take 9 multipliers each and about 320 LUT4 of
       adders, the centred form 69 to 78 multipliers, against a growth
       allowance of a tenth. The plan also asked for an object on every
       clock, where the collector sends at most one set every 3 clocks.
     - major
     - The three wide sums are shifted by one common amount to 18-bit
       mantissas, stated bit for bit, and every product takes one or two
       18 x 18 multipliers. The specification derives the collector's
       highest set rate, and the classifier takes an object every clock.
       The accumulators and the classifier rows grew by 2.4% in LUT4 sites.
     - the per-unit resource table of ``flow/unit_resources.py`` against
       release 1.0, the out-of-context timing of the object list, the
       mantissa tests of ``tests/model/test_amber.py``, and ``a3_sets``
   * - A4
     - A frame of 3 x 3 amber glints at an 8 x 8 pitch truncates 129,088
       objects. A 16-bit count that wraps shows 63,552.
     - minor
     - Every truncation count saturates at 65,535, amber included, and the
       interface says so.
     - ``tests/unit/truncation_count`` (65,600 objects of each class),
       ``test_truncation_count_saturates``
