Tours-DDU design review
=======================

This table was produced from a review of the plan by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. Each row gives the failing case, its
severity, the fix made to the plan (or the reason for none) and the testbench
run or layout run that covers it. Rows DR-01 to DR-11 come from the first
review. Rows R2-1 to R2-4 come from a second review of the changed plan, in
which the cases were reasoned through and nothing was run. Rows R3-1 to R3-8
come from a third review, of the plan as changed after the second. Rows R4-1
to R4-6 come from a review of the built and signed-off design, and of the two
changes that followed it (the kept entry and the idle flag taken from the
gated clock), made on the same terms. Rows R5-1 to R5-6 come from a review of
the scan chain plan of release 1.4 (the specification's Scan section), made
with the specification alone before the chains were built: the four cases
asked for (a chain across each pair of clock trees in shift, the capture cycle
after the last shift, a lane's chain behind the top's flops, a reset during
shift) were reasoned through and held for the chains themselves, and the
chain sizes and test time were checked; nothing was run. Rows R6-1 to R6-12,
in the second table, come from a review of the change that takes commands
into core registers, lets a threshold write wait for its lane, holds core
reads behind commands and steps the replacement LFSR twice, made with the
requirements, the plan, the specification and the interface.

Testbench runs are named by their run name. Model tests are the tests of the
reference model, which ``make model-test`` runs. Layout runs are the records in
``runs/`` for the stage named.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A lane that goes idle closes its gate shortly after its last write-back.
       The new weights arrive up to 72 cycles later, meet a frozen
       ``wt_ready`` at 1 and are never clocked in. Initializing a disabled lane
       writes nothing, because its gate stays closed.
     - serious
     - Pixels, weight writes and the initialization request are captured on the
       ungated branch and open the gate with the two-cycle wake delay.
       ``wt_ready`` comes from an ungated register.
     - gating, init
   * - DR-02
     - Disabling a lane with a candidate in L7 closes the gate at once, so
       ``cand_valid`` and ``wb_valid`` stay high. The top takes the same record
       every cycle and solves the same covariance again.
     - serious
     - Disable stops pixels at L0 only. The gate closes after L1 to L8 drain,
       the dirty entry is written back and the buffers are empty. Valid
       outputs are one-cycle pulses, low before the gate closes.
     - gating
   * - DR-03
     - An enable register clocked at the gate's early arrival (about 1.9 ns)
       sits beside gated registers at 3.8 to 4.4 ns. Partition skew becomes
       about 2 ns against 0.6, and block skew about 2.5 ns against 0.8.
     - serious
     - Enable registers are leaves balanced with the gated registers and drive
       the gate's enable pin directly, which leaves the enable path about 4 ns.
     - ``runs/`` record of the first clock tree: insertion, skew and trunk
       balance per region, gate-enable path group at both corners
   * - DR-04
     - Fixed rounding of (p - C) >>> k stalls once p - C is below 2^(k-1). For
       p = 1000 +- 100 from C = 0, k = 10 stalls at 858 (round half even) or
       342 (truncation), and k = 12 never leaves 0. The 96-bit word has no
       spare fraction bits.
     - serious
     - Dithered rounding from a per-lane LFSR, reproduced bit for bit by the
       model, and four fraction bits in the active entry. The specification
       gives the range of k (5 to 12) and the noise down to which the model
       tracks within 3% at both ends (30 counts). At k = 12 and 10 counts the
       model misses the limit, and that case stays in as a listed miss.
     - model tests ``test_dither_prevents_stall``, ``test_tracking_low_rate``,
       ``test_tracking_high_rate`` and the listed miss
       ``test_tracking_high_rate_low_noise``, testbench runs workload and
       cases
   * - DR-05
     - ``out_rst_n`` alone resets the output FIFO's read pointer while the
       write side keeps its own, so delivered records are sent again. A core
       reset alone makes the reader see 14 entries. ``apb_rst_n`` during a
       handshake produces a false configuration write.
     - serious
     - Every crossing is reset on both sides when either reset is asserted, and
       ``out_valid`` stays low until both sides are released. Lost records are
       counted, and each minimum reset length covers the synchronizers on both
       sides.
     - reset_single, reset_length, reset_random, reset_cdc
   * - DR-06
     - Lane 1 has segments 9 and 5 queued when it is disabled and initialized.
       The stale solves overwrite the new weights later. The active entry and
       the L2 segment register survive, so the first segment-5 pixel is not
       seen as a change and the old entry is written over the initialized one.
     - serious
     - Initialization waits for the idle write-back, removes the lane's queued
       entries and pending result, discards its solve in progress, and clears
       the active entry, the L2 segment register and the held weight word.
     - init
   * - DR-07
     - A sequential solver at about 60 cycles a solve, against four lanes with
       64-pixel runs (a write-back every 16 cycles), drops about half the
       write-backs from two-entry queues.
     - serious
     - Overlapped solves (about one every 20 cycles) and four-entry queues
       that merge a newer write-back of a queued segment. The specification
       derives the shortest mean run, 80 pixels.
     - workload (occupancy, merges, drops), overflow (short runs against the
       model's counts)
   * - DR-08
     - A 0.2 mm top column holds 0.27 mm2 at 56% against 0.34 to 0.38 mm2
       needed, about 500 nets cross it north of the solver, and 2.25 + 0.04 +
       0.20 mm already exceeds a 2.465 mm core.
     - serious
     - A 0.28 mm column and one weight-write bus for all four lanes.
       Utilization is counted over all levels, so the lanes and column run
       near 60% and the core at 56%. The outline is derived from the first
       synthesis with scan flops.
     - ``runs/`` record of the first top-level placement with the lane
       abstracts: congestion map and the utilization script
   * - DR-09
     - A segment-5 pixel reads the weight macro while a solver write for
       segment 5 is buffered. The held copy still carries the old segment, so
       the write misses it and the run keeps the old weights far beyond 72
       cycles.
     - moderate
     - Incoming and buffered writes are compared with the held segment and the
       segments of reads in L2 and L3, and merged into the captured word.
     - weights (writes at every offset from -3 to +3 cycles of a read of the
       same segment)
   * - DR-10
     - ``wt_ready`` is registered, so a second write can arrive in the cycle it
       falls and a one-entry buffer loses it. A lane whose segment changes on
       every pixel never frees its macro, and the single solver waits on it.
     - moderate
     - A two-entry write buffer in the lane and a result register per lane at
       the top.
     - weights (back-to-back solver and threshold writes to a lane that changes
       segment on every pixel, with the other lanes still updated)
   * - DR-11
     - The plan took the macros' enable setup as negative. At the slow corner
       the enables need 0.3 to 1.0 ns of setup and address, data and mask need
       0.85 to 1.0 ns of hold, which was not budgeted.
     - moderate
     - Figures corrected. Each macro's clock pin is placed slightly ahead of its
       neighbouring registers within the skew limit, and the remaining hold is
       budgeted as delay cells. The macros' fast view is characterized at
       -55 C.
     - ``runs/`` record of hold repair after the first clock tree (delay cells
       per lane), and fast-corner hold at sign-off
   * - R2-1
     - A reset of one domain clears flops in a domain that keeps running. When
       ``apb_rst_n`` falls just before the core edge that loads the signature
       from the held data, some bits load old values, some 0 and some go
       metastable, and every later solve uses a torn signature.
       ``out_rst_n`` does the same to the merger's pointer and full flag. Timing
       analysis has no check from a reset pin through Q into another domain.
     - serious
     - In the running domain the other side's reset passes a two-stage
       synchronizer before it clears or blocks anything. Held-data registers
       have no reset. The minimum reset lengths include this delay.
     - reset_cdc, reset_random
   * - R2-2
     - Rows of ten 8-pixel segments and then 1,000 pixels of an eleventh give a
       mean run of 98 pixels, above the 80 needed. Still, five segments of each
       row arrive at a full queue, and three of them are dropped on every row
       for any round-robin start, so their weights never update.
     - serious
     - A full queue's replaced entry is chosen by an LFSR, one per lane, that
       advances two steps after each replacement, so that consecutive draws
       share no bit. The specification gives the solver's burst capacity as
       well as the mean run.
     - overflow (the repeated row pattern, every segment updated, and 100
       rows of ten 8-pixel segments in which every segment of lane 0 gets a
       result in at least 9), workload,
       cases (the ``runs`` case overflows two queues in one cycle), model tests
       ``test_lanes_in_one_cycle``, ``test_per_lane_lfsr`` and
       ``test_repeated_row_renewal`` (20,000 repeated rows, every segment
       renewed in at least 0.17 of them)
   * - R2-3
     - The covariance is built from raw features, so the background mean counts
       as noise. With I = 1000 and sigma 10, C00 converges to 1000^2 + 100, the
       background scores about 1.0 and a 10-sigma defect scores 1.21, missed at
       a threshold of 9. The model used the same formula, so bit-exact tests
       passed.
     - serious
     - Per-segment means, features centred on a reference mean, a
       block-floating covariance to make room in the 96-bit word (its format
       changed again with R3-1), and an exact rule for which mean a pixel
       uses.
     - model tests ``test_mean_removed`` (bright background with a defect)
       and ``test_reference_mean_timing``, testbench runs cases and workload
   * - R2-4
     - Asserting ``core_rst_n`` during a macro access clears address and
       control registers about 0.5 ns after the edge, inside the macros' 0.85
       to 1.0 ns hold, which can corrupt another segment's word. Nothing
       required initialization after a core reset.
     - serious
     - A core reset marks every lane as needing initialization, and a lane
       stays disabled until initialized. The host rewrites the thresholds
       afterwards.
     - reset_single (pixels refused until initialized), init
   * - R3-1
     - The block-floating word had one 4-bit exponent and 9-bit mantissas for
       all six entries. A common-mode gain drift makes C00 hundreds of times
       larger than C11 and C22 while the three features stay strongly
       correlated. At the exponent that C00 needs, the small entries and the
       correlations lose their bits, and 73% to 100% of the write-backs are not
       positive definite, so the weights stop updating.
     - serious
     - One 3-bit exponent per feature, 8-bit mantissas and off-diagonals
       scaled by the two features' exponents. The solver's input stage aligns
       the signature to the largest exponent.
     - model test ``test_common_mode_gain_noise`` (the same words with one
       common exponent for comparison), solver tests against floating point,
       testbench run cases (the ``solve`` case)
   * - R3-2
     - The pack dithered with the update LFSR, so its rounding was correlated
       with the entry's last updates, which biased small entries by -27% to
       -31%.
     - serious
     - A second LFSR per lane for the pack (reset ``16'h1D0F``), stepping once
       after each write-back.
     - model tests ``test_pack_lfsr_steps``, ``test_pack_dither_unbiased``,
       ``test_tracking_low_rate`` and ``test_tracking_high_rate`` (short runs,
       packed and unpacked on every run), ``test_cases_are_current`` (a wrong
       pack LFSR reset is caught), testbench run cases
   * - R3-3
     - The means of Qa and Qb, which are s13, were stored as s12, so a
       background with a polarization difference beyond 2047 counts was
       clamped and not centred.
     - serious
     - mQa and mQb are s13, and the mean of I is stored at a resolution of two
       counts (u13) with dithered rounding.
     - model tests ``test_pack_exponent_zero`` (the ends of every mean
       field), ``test_pack_dither_unbiased`` and ``test_mean_removed``
   * - R3-4
     - y = -32768 squares to 2^30, which wraps the u30 score to 0, so the
       brightest defects of one sign are missed.
     - moderate
     - y is clamped to [-32767, 32767].
     - model tests ``test_deviation_clamp`` and ``test_record_and_index``,
       testbench run cases (records compared bit for bit)
   * - R3-5
     - With ``flush_pixels`` at 1 a flush and a segment-change write-back
       could fall in one cycle, two write-backs on one bus.
     - moderate
     - Segment-change, idle and disable write-backs are made only for a dirty
       entry, and a flush is formed one cycle after its trigger, so a value of
       1 gives one write-back a cycle.
     - model tests ``test_flush_one``, ``test_flush_formation`` and
       ``test_dirty_rule``, testbench run cases (the ``runs`` case has clean
       segment changes)
   * - R3-6
     - When no wexp fits, clamping each weight alone turns the weight vector
       away from C^-1 s.
     - minor
     - Not changed, because it needs a background below about one count along
       the signature. The specification states the lowest noise served.
       Saturated results are written and counted as solves.
     - model test ``test_weight_exponent`` (C = I saturates W0)
   * - R3-7
     - A cold start at a working k takes about 3.5 x 2^k updates a segment.
       Clamping only the diagonal products made the product matrix indefinite
       for large deviations.
     - minor
     - Deviations are clamped to [-2047, 2047] before the outer products, so
       every product stays positive semidefinite. The specification gives a
       cold-start procedure (learn mode at a small k with a short flush, then
       the working k).
     - model tests ``test_deviation_clamp`` and ``test_tracking_below_range``,
       testbench run cases (learn mode on one lane of the ``runs`` case)
   * - R3-8
     - The definition left open when the pack LFSR is read and stepped, what
       the run counter counts, the order of update and LFSR step, the sign of
       the signature, and which write-backs the load and the reference mean
       can see given the port B latency.
     - minor
     - The specification gives each as a cycle rule: formation cycles, the
       dirty rule, the run counter, the load and reference-mean windows, the
       weight-write window, and a signed signature.
     - model tests ``test_flush_count``, ``test_count_saturation``,
       ``test_reference_mean_timing``, ``test_history``,
       ``test_weight_write_timing`` and ``test_signature_scaling``, testbench
       runs cases and weights
   * - R4-1
     - The gating run never showed a closed gate. ``sts_idle`` was a copy of
       the gate enable, so the ports showed the enable and never the clock.
       With the gate's test enable inverted (gate always open) every run
       passed, with every lane's clock running all the time.
     - serious
     - ``sts_idle`` is taken from the gated clock: a register behind the gate
       toggles at every passed edge and an ungated register compares it with
       its value one cycle earlier. The gating run reads ``STATUS`` for each
       lane in turn while it is gated off by its spot and by ``lane_en``, while
       it is written to, and after it is woken or enabled, with every record
       checked.
     - testbench run gating (each lane stopped twice, 1,066 to 1,072 cycles in
       all, woken within 16 cycles), lane mutant run (test enable inverted is
       caught)
   * - R4-2
     - Antenna across the levels was judged by nothing of the project's own.
       The top placed 2,425 diodes by script, on the view that the lanes'
       abstract had no antenna areas, and those beside the lanes' west-edge
       pins were legalized far from them, where no rows stand.
     - serious
     - The abstract carried the areas already (the router's writer gives
       them), and the project now writes and checks them itself from the
       routed lane. Each lane input has a diode beside its pin inside the lane,
       and the top's script diodes are gone, since its repair now sees the nets
       into the lanes whole. Diodes in all went from 2,607 to 837.
     - ``make check-pin-antenna`` and its selftest, the top's antenna check
       (flow and sign-off), run record "Antenna across the levels" (the
       stricter deck on the top's GDS, 0 markers before and after)
   * - R4-3
     - The initialization sequencer's eight-cycle wait before it reads a
       lane's idle flag decides the outcome in one case only: the lane is
       enabled when the command arrives (a ``lane_en`` write after the
       ``INIT`` write reaches the core first), its clock has stopped, and a
       pixel is captured in the cycle before the command is taken or in one of
       the two after. With the wait the pixel is decided and written back
       before initialization. Without it the pixel leaves no record and no
       write-back.
     - minor
     - None in the design. The cycle in which a command reaches the core is not
       fixed at the ports (the handshake takes about five ``apb_clk`` cycles),
       and a command taken three cycles earlier refuses the same pixel, so no
       port sequence can tell the two apart. The mutant that removes the wait
       survives for that reason.
     - testbench run init (one pixel per round 22 to 35 cycles after the
       ``INIT`` write: every pixel that gives a record also gives its
       write-back, and later pixels see the initialization word)
   * - R4-4
     - The covariance tracking at k = 12 with 10 counts of noise missed 3%
       (6.14%). Every reload dropped the means' fractions, and their dithered
       requantization made the reference mean wander by 4.5 counts rms on I.
     - serious
     - The kept entry: the entry that leaves the active register is kept in
       its wide form and loaded again in place of the stored word when its
       segment returns. Two other attempts missed (run record
       "Covariance tracking at k = 12 and 10 counts"). Three segments in
       rotation track within 5.7% on average and 9.1% at worst over seeds 1
       to 100 of the model's three-segment procedure, a listed miss.
     - model tests ``test_tracking_high_rate_low_noise`` (0.98%),
       ``test_reference_mean_walk``, ``test_tracking_three_segments``
       (expected failure), testbench runs cases, workload and singular (loads
       from the kept entry checked bit for bit)
   * - R4-5
     - With the idle flag taken from the gated clock, both registers reset to
       0, so the first edge after reset showed idle for one cycle, even with a
       gate that never closes.
     - minor
     - The compare register resets to 1, unequal to the toggle.
     - none by a run; the reset values give it (specification, Clock gating)
   * - R4-6
     - The interface and the specification still said that the loaded entry
       is always the newest stored word, and that the tracking tests unpack
       the entry on every run. A checker written from them would predict
       wrong write-back words after a return to the kept segment.
     - minor
     - Both documents name the kept entry, and the tracking text says which
       case reloads from the stored word.
     - testbench scoreboard (written from the changed text, it checks every
       write-back word)
   * - R5-1
     - The lockup latch at each lane's ``scan_in`` sends its bit at the
       falling edge, half a period after the rising edge, where the lane's
       own constraints take ``scan_in`` at most 4.0 ns (functional) or 20 ns
       (shift) after the edge, as from a register. The premise of the lane's
       budget is false for these 12 pins, and the plan did not show that the
       lane's side still fits.
     - moderate
     - The latch stays, since the plan puts one at every change of clock
       tree, a lane's partition included. The specification (Scan) states
       the half-period launch and that the lane keeps its budgets, because
       its scan inputs reach their first flop well inside what it keeps; the
       real arrival is timed at the top against the lane's views and in flat
       timing.
     - top sign-off timing and ``make flat-timing`` of the release build
       (``runs/`` record of release 1.4)
   * - R5-2
     - The capture cycle (``scan_en`` at 0) belongs to neither mode, and the
       plan did not say what selects the root clock muxes and the reset
       synchronizers' bypass. If either followed ``scan_en``, the capture
       would clear the core logic through the reset or clock nothing.
     - moderate
     - The specification (Scan) states that the root muxes and the bypass
       select on ``scan_mode`` alone (as the RTL's clock mux and reset
       synchronizer do), and how a capture cycle runs.
     - RTL (``ddu_clock_mux``, ``ddu_reset_sync``); no capture run
   * - R5-3
     - No timing mode covers a capture edge: the captured bits of the
       crossings between the ``core_clk``, ``apb_clk`` and ``out_clk`` trees,
       which ``scan_clk`` reaches through different roots, and the
       ``scan_en`` tree's changes, are timed nowhere.
     - moderate
     - Not fixed: the requirements name two modes, which are the ones timed.
       The specification (Scan) says that a capture edge is timed in neither,
       that the crossings' captured bits are for the pattern generator to
       mask, and that the test program changes ``scan_en`` with ``scan_clk``
       low. Listed as a known weakness in the README.
     - none; open
   * - R5-4
     - "Timed as they stand" cannot hold for latches between asynchronous
       domains (the solver into ``apb_clk``, ``apb_clk`` into ``out_clk``)
       or for ``scan_out[15]``, which chain 15 ends on an ``out_clk`` flop,
       if they are taken as half-cycle paths.
     - moderate
     - The specification (Scan) says which bound of the functional
       constraints each falls under: the crossings' one-period bound without
       hold from ``core_clk`` into ``apb_clk`` and from ``out_clk`` to the
       ``core_clk``-based ``scan_out`` budget, and the common edges of
       ``apb_clk`` and ``out_clk``.
     - top sign-off timing of the release build
   * - R5-5
     - "Ungated ``core_clk`` flops" (4,074) conflicts with the gated share
       (about 190 top flops behind no gate): read literally, the segments
       could not be built, and every passage between local gates would need
       a latch.
     - minor
     - The specification (Scan) defines a flop's branch by the regional gate
       that it passes, local gates included in the ungated branch, which the
       tree builder balances, so passages between local gates need no latch.
     - ``make check-scan-top`` (branch changes and their latches)
   * - R5-6
     - The Clock gating section gave the lane's ungated branch 66 flops,
       fewer than the 64-bit held weight word, ``wt_ready`` and the enable
       register with the rest of its list.
     - minor
     - Count corrected from the release 1.2 netlist: 474 flops on the
       ungated branch, 16 of them behind no local gate.
     - the lane's stitching report and ``make check-gated-share``

One claim was checked and not taken as a fault. It held that zero hold credit
on the detector inputs, against a 4.4 ns clock latency at L0, needs about eight
delay cells per input bit. Port budgets count from the mean clock arrival at
the registers, not from the clock port, so that latency does not stand against
the input delay, and the inputs need ordinary hold repair only.

The review of the change to commands, threshold writes, core reads and queue
replacement gave the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - Lane 0 changes segment on every pixel, so it never raises
       ``wt_ready``. Its first threshold write waits in its threshold
       register, and a second ``THR_DATA`` write for lane 0 was held in the
       command crossing with ``STATUS[5]`` at 1, so every ``INIT``,
       ``CNT_CLEAR`` and threshold write for another lane was refused for as
       long as that traffic lasted. The documents also named one
       "configuration and command handshake", which left open whether a
       ``CTRL`` write reaches the core while a command waits.
     - serious
     - A ``THR_DATA`` write for a lane whose threshold write still waits is
       refused, and ``STATUS[11:8]`` shows the waiting lanes, so no command
       waits in the crossing on a lane's traffic. The specification names the
       configuration and the command handshakes as separate crossings, so a
       configuration write reaches the core whatever a command does.
     - testbench run weights (``threshold_behind_busy_lane``: threshold
       writes to a stalled lane)
   * - R6-2
     - ``INIT`` = 0xF, then ``CNT_CLEAR`` while lane 0 initializes: the
       documents did not say whether the clear is refused until all four
       lanes are done, about 3,000 cycles, or taken at once.
     - moderate
     - None in the design. The specification (Initialization and cold start)
       states that the core takes the command as it arrives, that the named
       lanes wait their turn with their ``INIT`` busy bits at 1, and that the
       crossing takes the next command meanwhile.
     - init (``INIT`` busy of a lane that waits its turn); no test writes a
       command during an initialization
   * - R6-3
     - The documents did not say which clock the threshold registers and the
       weight-write bus run on. Behind the solver's gate, a threshold write
       to an idle block (empty queues, no solve) would wait with no clock.
     - moderate
     - None in the design: they are on the top's ungated branch, and only the
       solver is behind its gate. The specification (Clock gating) says so,
       with what holds that gate open.
     - apb (a threshold write to lane 1 with the solver idle, its records
       checked)
   * - R6-4
     - ``apb_rst_n`` asserted while a command is pending: the documents said
       the command is dropped, but the core sees the APB reset through its own
       synchronizer and can still take a command whose request reached it
       before.
     - moderate
     - None in the design. The specification (Resets) states that a command
       that the core takes before its copy of the reset asserts is carried
       out, and one that it has not taken is dropped.
     - no test of its own
   * - R6-5
     - The documents said that an initialization's 256 words go first on the
       weight-write bus, so the other lanes' results wait behind all of them
       and the 72-cycle limit does not hold. The bus arbitrates in every
       cycle, and a word goes only in a cycle in which the initializing lane
       can take a write.
     - moderate
     - None in the design. The specification (Result registers and the
       weight-write bus, Latency) and the interface give the rule for each
       cycle, under which another lane's result waits a few cycles more.
     - init (lane 1 initialized while the solver serves the other lanes,
       whose records the scoreboard checks); no run measures the latency
       during an initialization
   * - R6-6
     - A write-back that arrives in the cycle in which the solver takes the
       head of a full queue: the documents did not say whether it replaces an
       entry or is appended.
     - moderate
     - None in the design. The specification (Write-back queue) and the
       interface state that the head counts as removed, so the write-back
       merges with a remaining entry of its segment or is appended.
     - no test of its own
   * - R6-7
     - After ``core_rst_n`` alone the core holds the reset configuration
       (``COV_INIT`` 0x0100) until the configuration crosses again. The
       documents made a command wait only for the configuration written
       before it, so an ``INIT`` written right after the release could
       initialize with the reset ``COV_INIT``.
     - moderate
     - None in the design: a command is sent only after every configuration
       transfer queued or under way, the one after a reset of either side
       included. The specification (Configuration and status) and the
       interface say so.
     - no test of its own
   * - R6-8
     - The specification said that the core takes a command on its
       synchronized request, while the text on threshold writes had the core
       hold one unacknowledged.
     - minor
     - The core takes every command on its synchronized request. The held
       case cannot arise since the APB side refuses the write (R6-1), so the
       specification does not describe it.
     - testbench run weights (``threshold_behind_busy_lane``: threshold
       writes to a stalled lane)
   * - R6-9
     - "No initialization of the lane pending" was not defined, so a
       threshold write for a lane whose ``INIT`` waits its turn behind another
       lane could be read as free to go.
     - minor
     - Defined as the lane's ``INIT`` busy bit at 1, whether the lane waits
       its turn or initializes.
     - no test of its own
   * - R6-10
     - ``THR_SEL`` rewritten after a ``THR_DATA`` write whose command has not
       yet gone out: the documents did not say which lane and segment the
       threshold goes to.
     - minor
     - The interface states that it goes to the lane and segment that
       ``THR_SEL`` holds at the ``THR_DATA`` write, which the command word
       carries.
     - weights (``THR_SEL`` rewritten while lane 0's threshold write waits,
       which still lands at lane 0)
   * - R6-11
     - "Renewed about every six rows at worst" reads as a bound on the gap
       between renewals, but it is a mean: gaps of up to 53 rows occur.
     - minor
     - The specification (Solver capacity) gives it as the mean for the least
       renewed segment, with the longest gap.
     - model test ``test_repeated_row_renewal``
   * - R6-12
     - The interface said that pixels a lane takes before a later-taken
       ``INIT`` reaches the core are written back before the initialization
       starts, while the top discards the lane's write-backs from the moment
       it takes the command.
     - minor
     - The interface row states that those pixels give their records and
       that their write-back is formed and discarded, counted only in
       ``WB_COUNT``.
     - init (pixels around the arrival of an ``INIT`` command: every pixel
       that gives a record also gives its write-back)
