Tours-DDU specification
=======================

Tours-DDU is the four-lane polarization darkfield defect detector of the
wafer-inspection detection ASIC. Each lane takes one pixel per ``core_clk``
cycle from one laser spot, forms three Stokes-like features, projects them on
the weights of the pixel's pattern segment and flags the pixel as a candidate
when the squared projection exceeds the segment's threshold. This is a
generalized-likelihood test against background that the weights whiten to unit
noise. Background pixels refine the segment's mean and 3x3 noise covariance by
exponential forgetting, and one solver at the top turns every covariance that a
lane writes back into new weights for that lane. Candidates leave on the east
edge as 64-bit records on the host link.

The block is built in IHP SG13G2 for 133.3 MHz at the slow corner (1.08 V,
125 C), as four hardened lane partitions under one top level, with 16 SRAM
macros. Ports and registers are specified in the interface document. This
document gives the function, the numerics, the floorplan, the clocks and the
timing budgets.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module and instances
     - Contents
     - Cells, estimate
     - Cells, synthesized
     - Macros
   * - partition
     - ``ddu_lane``, ``u_lane0`` to ``u_lane3``
     - pixel pipeline, covariance unit, weight store, lane clock gate
     - 17,000 each
     - 21,580 each
     - 3 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (covariance),
       1 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (weights)
   * - top
     - ``tours_ddu``
     - clock trunk, solver and its gate, write-back queues, merger, APB
       registers, crossings, scan muxes
     - 14,000 own cells
     - 27,719 own cells (solver about 15,900)
     - the four lanes

The lane parameter ``OUTER_MULTIPLIERS`` (accepted 3 to 6) sets the number of
outer-product multipliers. The top instantiates the lanes without an override,
so the lane's default is the value that is built, and that default is 3. The
rule was to take the value that comes nearest 17,000 cells per lane after the
first synthesis. The lane synthesizes to 22,016 cells at 6 and 21,580 at 3.
The multipliers move only about 440 cells, because the deviations are clamped
to 12 bits before the products, so both settings stay above the estimate. The
difference is function that the design review added (per-segment means, the
pack with per-feature exponents and the reload bypass). With three multipliers
the six products of one pixel take two cycles, so only every other accepted
pixel is selected for a covariance update.


Data flow
---------

A pixel enters lane *n* at ``detN_*`` on the west edge. The lane computes the
features, reads the weight word and the covariance word when the segment
changes, centres the features on the segment's reference mean, projects and
squares them, and compares the score with the threshold. A candidate produces a
record on ``cand_*``. A selected pixel that is not a candidate (or any selected
pixel in learn mode) updates the segment's active entry, a register that holds
the segment's covariance and mean with four fraction bits.

When a dirty entry is left for another segment, when a run reaches
``flush_pixels`` updates, when the lane goes idle and when it is disabled, the
lane packs its active entry into a 96-bit word, writes it to its covariance
macros and sends it on ``wb_*``. The top queues the word, the solver computes
new weights from it, and the result returns to the lane as a masked write of
its weight macro. Records pass through a four-entry FIFO per lane and a
round-robin merger into an eight-entry asynchronous FIFO to ``out_clk``.
Configuration and status cross between ``apb_clk`` and ``core_clk`` through
handshakes.


Lane pipeline
-------------

A pixel whose ``det_valid`` is 1 at the lane port in cycle *a* - 1 is captured
at the clock edge that starts cycle *a* and is in stage L\ *n* during cycle
*a* + *n*. ``cfg_enable`` is sampled at the same edge. The lane never stalls,
and every accepted pixel moves one stage per cycle.

.. list-table:: Lane stages
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - L0
     - *a*
     - input register on the ungated clock branch, acceptance, features
   * - L1
     - *a* + 1
     - wake register on the ungated branch, so that the gate is open for L2,
       compare with the segment of the last pixel in L2
   * - L2
     - *a* + 2
     - on a segment change the read address at the weight macro and port A of
       the covariance macros, parity toggle
   * - L3
     - *a* + 3
     - macros reading, data captured at the end of the cycle with no logic
       between the macro pins and the register
   * - L4
     - *a* + 4
     - reference mean, deviations
   * - L5
     - *a* + 5
     - deviations multiplied by the held weights
   * - L6
     - *a* + 6
     - sum, shift by 10 + wexp, clamp of y, first half of the outer products
       when there are three multipliers
   * - L7
     - *a* + 7
     - square, compare with the threshold, decision, candidate record, pixel
       index, outer products
   * - L8
     - *a* + 8
     - covariance and mean update of the active entry, write-back trigger

A pixel is accepted when ``det_valid`` is 1, the captured ``cfg_enable`` is 1
and the lane is neither initializing nor waiting for initialization after a
core reset. ``cand_valid`` is high for exactly one cycle, in cycle *a* + 8, so
pixel-to-decision latency is 8 cycles from the capture edge against the limit
of 10.

Segment change
   The pixel in L2 whose segment differs from the segment of the last pixel in
   L2, or that finds no valid segment after reset or initialization, reads the
   weight macro and the three covariance macros at its segment. A covariance
   read that would meet a port B write of the same address in one cycle is
   skipped, and the bypass supplies the word, because the macro has no
   conflict handling.

Loading the active entry
   When the pixel in L8 has a segment other than the active entry's, or there is
   no valid active entry, the new segment's entry is loaded in cycle *a* + 8
   and the pixel's update is applied to it. Unless the kept entry holds that
   segment (below), the loaded entry is the unpacked form of the newest
   write-back of that segment formed in a cycle no later than *a* + 7, or the
   initialization word if there was none since initialization. The lane takes it from the L2 read or from the bypass of
   recent write-backs. After its own flush an active entry keeps its wide
   values and is not replaced by its packed form.

Kept entry
   At every load the entry that leaves the active register is kept in a second
   register in its wide form, with its segment, whether it was dirty or not.
   When the pixel in L8 loads the segment of the kept entry, the kept wide
   values are loaded in place of the unpacked word, and the leaving entry is
   kept in their place. The kept entry is valid once a load has replaced a
   valid active entry, and is cleared by a core reset and by initialization.
   It is the newest state of its segment, because a segment is written back
   only while it is active. The reference mean of a decision is still taken
   from the packed word. Without the kept entry, every reload would drop the
   fractions of the means, and their dithered requantization would make the
   reference mean wander by a few counts on a segment that is left and
   resumed every few pixels.

Write-back triggers
   A write-back is triggered in cycle *c* by one of these events, and every one
   of them writes back only a dirty entry (one updated since its last
   write-back):

   * a segment change, in the L8 cycle *c* = *a* + 8 of the first pixel of
     another segment,
   * a flush, in the L8 cycle of the updating pixel that brings the run
     counter to ``flush_pixels`` or more (0 means never),
   * idle, in the ``idle_cycles``\ -th consecutive cycle (0 acts as 1) with L0
     to L8 empty, or in the first cycle in which the count is at or above a
     lowered value,
   * disable, in the first cycle with the captured ``cfg_enable`` low and L0 to
     L8 empty.

Run counter
   The counter counts the updating pixels of the active entry since its load or
   its last write-back. It is cleared with the dirty bit in the trigger cycle
   of every write-back and saturates at 65535. A ``flush_pixels`` value of 1 is
   allowed. It gives a write-back after every updating pixel and never two in
   one cycle, because an entry that has just been flushed is clean when its
   segment is left.

Formation
   A write-back is formed in cycle *f*, which is *c* for a segment change, idle
   or disable and *c* + 1 for a flush, so that a flush holds its own pixel's
   update. The word is packed from the active register at the start of *f*
   with the pack LFSR's state at that time. ``wb_valid`` is high for one cycle
   in *f* + 1 with ``wb_seg`` and the packed ``wb_cov``, and the port B write
   of the same word lands at the edge that ends *f* + 1.


Data formats
------------

Features
   From the four unsigned 12-bit channels (``ap``, ``an``, ``bp``, ``bn``, see
   the ``det_chan`` port) the lane forms the total intensity I = ap + an + bp +
   bn (u14) and the two polarization differences Qa = ap - an and Qb = bp - bn
   (s13).

Active entry
   Every value in the register carries four fraction bits, so it holds V = 16
   times the value. VC00, VC11 and VC22 are 26-bit unsigned, VC01, VC02 and
   VC12 27-bit signed, VmI 18-bit unsigned and VmQa and VmQb 17-bit signed. The
   register also holds the segment, valid and dirty bits and the run counter.
   The fraction bits never leave the lane. The write-back bus and the macros
   carry the packed word.

.. list-table:: Covariance word (macro *j* holds bits 32\ *j* + 31 to 32\ *j*)
   :header-rows: 1

   * - Bits
     - Field
     - Type
     - Meaning
   * - 2:0, 5:3, 8:6
     - f0, f1, f2
     - u3
     - exponent of I, Qa and Qb
   * - 16:9, 24:17, 32:25
     - M00, M11, M22
     - u8
     - Cii = Mii << 2fi
   * - 40:33, 48:41, 56:49
     - M01, M02, M12
     - s8
     - Cij = Mij << (fi + fj + 1), sign-extended
   * - 69:57
     - mI2
     - u13
     - mean of I = mI2 << 1
   * - 82:70
     - mQa
     - s13
     - mean of Qa
   * - 95:83
     - mQb
     - s13
     - mean of Qb

Unpack
   VCii = Mii << (2fi + 4), VCij = Mij << (fi + fj + 5) sign-extended, VmI =
   mI2 << 5, VmQa = mQa << 4 and VmQb = mQb << 4.

Pack
   With P the pack LFSR's state at formation, and P[n-1:0] read with the bits
   above 15 as 0:

   * fi is the smallest value from 0 to 7 with (VCii >> (2fi + 4)) <= 255, or 7
     if there is none,
   * Mii = min((VCii + P[2fi+3:0]) >> (2fi + 4), 255),
   * for i < j, with sh = fi + fj + 5, Mij = clamp((VCij + P[sh-1:0]) >>> sh,
     -128, 127),
   * mI2 = min((VmI + P[4:0]) >> 5, 8191),
   * mQa = clamp((VmQa + P[3:0]) >>> 4, -4096, 4095), and mQb likewise.

   The pack LFSR then steps once. The initialization word takes Mii from
   ``cfg_cov_init`` by the same rule with P = 0, zero off the diagonal and zero
   means, and the pack LFSR does not step.

Each feature has its own exponent because a common-mode gain drift makes I
vary far more than Qa and Qb while the three stay strongly correlated. A word
with one exponent for all six entries loses the small entries and the
correlation, and most such words are not positive definite.

.. list-table:: Weight word
   :header-rows: 1

   * - Bits
     - Field
     - Type
     - Meaning
   * - 14:0, 29:15, 44:30
     - W0, W1, W2
     - s15
     - weight of I, Qa, Qb, worth Wi x 2^-(14 + wexp) per feature count
   * - 47:45
     - wexp
     - u3
     - weight exponent
   * - 63:48
     - thr
     - u16
     - threshold in units of sigma squared, Q8.8

The solver writes fields 0 to 2 (W0, W1, W2 and wexp, mask ``0111``), the host
writes field 3 (thr, mask ``1000``) and initialization writes all four.

.. list-table:: Candidate record (``cand_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - I
     - total intensity (u14)
   * - 29:14
     - y
     - projection, s16 in sigma units, Q11.4
   * - 37:30
     - seg
     - segment
   * - 61:38
     - index
     - u24 count of accepted pixels since the last accepted pixel with
       ``det_sof`` = 1, which has index 0. It wraps. The first pixel after a
       core reset or an initialization has index 0 even without ``det_sof``.

On the host link the record is ``{lane[1:0], cand_data[61:0]}``.


Lane arithmetic
---------------

All values below are exact integers. ``>>>`` is an arithmetic shift, that is a
floor division by a power of two.

Reference mean
   A pixel of segment *s* that is in L4 during cycle *t* takes as its reference
   mean the stored means of the newest write-back of segment *s* formed in a
   cycle no later than *t* - 1, or 0 when there was none since initialization.
   These are integers: rI = mI2 << 1, rQa = mQa and rQb = mQb. The hardware
   finds them in the L3 read capture, in the mean held for the run and in the
   bypass of the write-backs still in flight. Centring keeps the background
   mean out of the covariance. Without it a bright background inflates C00 by
   the squared mean and a 10-sigma defect on I = 1000 scores close to the
   background.

Projection and decision
   The deviations dI = I - rI, dQa = Qa - rQa and dQb = Qb - rQb are s15. acc =
   W0 dI + W1 dQa + W2 dQb fits s32. y = clamp(acc >>> (10 + wexp), -32767,
   32767) is the projection in sigma units (Q11.4), score = y x y (u30, Q.8),
   and the pixel is a candidate when score > thr, with thr zero-extended. The
   clamp stops at -32767 because the square of -32768 does not fit the score.

Outer products
   Each deviation is clamped to [-2047, 2047] (ci) and pij = ci x cj exactly, in
   the order 00, 11, 22, 01, 02, 12. Clamping the deviations rather than the
   products keeps every product positive semidefinite. The projection uses the
   unclamped deviations.

Update
   With k = clamp(``cfg_rate``, 2, 12) and the dither d = L[k-1:0], where L is
   the update LFSR's state before this update, every covariance value V with
   product p becomes V + (((p << 4) - V + d) >>> k), and every mean V with
   feature f becomes V + (((f << 4) - V + d) >>> k). Every result lies between
   V and its target, so no clamp is needed. The update LFSR then advances one
   step. The update is applied to the entry of the pixel's segment, loaded
   first if needed.

Which pixels update
   A pixel updates when it is selected and (``cfg_learn`` is 1 or the pixel is
   not a candidate), with ``cfg_learn`` as captured in cycle *a* + 7, that is
   the value at the lane port in cycle *a* + 6. With six multipliers every
   pixel is selected. With fewer, a parity bit that toggles as each accepted
   pixel enters L2 selects the 1st, 3rd, 5th and later odd accepted pixels.

Configuration changes during traffic
   A pixel takes ``cfg_rate`` as captured in cycle *a* + 7 and
   ``cfg_flush_pixels`` as captured in cycle *a* + 8. ``cfg_idle_cycles`` is
   compared in every cycle with the value captured in that cycle. A value
   captured in cycle *c* is the one at the lane port in cycle *c* - 1, which
   its capture register holds in *c*. Values changed between these points
   apply to the later pixels only.

Learn mode
   With ``cfg_learn`` set for a lane, every selected pixel updates the
   covariance and the mean, whatever its decision. Candidates are still
   reported.

LFSRs
   The update LFSR and the pack LFSR are 16 bits wide, with the next state
   {L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}. The update LFSR starts at
   ``16'hACE1`` and advances only on an update. The pack LFSR starts at
   ``16'h1D0F`` and advances once after each write-back. Both LFSRs and the
   parity bit are reset by a core reset and by initialization. The pack has its
   own LFSR because a pack dithered by the update LFSR rounds in step with the
   entry's last updates, which biases small entries.

This update is the Kohonen rule w(q) = (1 - alpha) w(q-1) + alpha p(q) with
alpha = 2^-k, which "Applying SOFM and Its FPGA Implementation on Event
Processing of PET Block Detector" uses in section 2 and shows tracking gain
drift in section 5. An entry closes 2^-k of its distance to the product at each
update, so it is within 3% of a step after ln(0.03) / ln(1 - 2^-k) updates,
about 3.5 x 2^k (111 at k = 5, about 14,400 at k = 12).

The dither is needed because, with any fixed rounding, an entry stops moving
once the magnitude of p - V is below 2^(k-1). For uniform d in [0, 2^k) the
expected value of (x + d) >>> k is exactly x / 2^k, so the update is unbiased
at every k.


Range of k and tracking
~~~~~~~~~~~~~~~~~~~~~~~

The specified range of k is 5 to 12. Values from 2 to 4 are accepted for fast
training. Below 5 the reference mean's own noise adds to every deviation and
biases the diagonal entries up by about 1 / (2^(k+1) - 1). Values below 2 act
as 2 and values above 12 act as 12.

An entry tracks a step in variance to within 3% at both ends of the range, at
10, 30 and 100 counts of background noise, when its segment's runs are broken
by another segment. The reference mean is the stored mean, rounded to 2 counts
on I and 1 count on Qa and Qb, and each write-back requantizes it with dither.
If every reload started from that word, the mean would wander by about 4.5
counts rms on I at k = 12, which at 10 counts of noise adds about 9% to C00.
The kept entry removes that wander when the segment is resumed after one other
segment. In a rotation of three segments in short runs every reload comes from
the stored word, and at k = 12 and 10 counts the entry's error is 5.7% on
average and 9.1% at worst over seeds 1 to 100 of the model's three-segment
procedure. That is a listed miss. The 96-bit word has no bits
left for finer means, and giving them bits from the mantissas raised the share
of write-backs that are not positive definite under common-mode gain noise
from under 1% to 15%.

The model's tracking tests feed segment runs of 1 to 8 pixels, each followed
by one pixel of another segment, so the entry is written back on every run and
reloaded from the kept entry. Only the rotation case reloads from the stored
word. At a noise level of sigma counts the background has standard deviations
of 1.5 sigma on I and 1.05 sigma on Qa and Qb after the step, with the
correlations changed. The error is that of the average of all write-backs over
a window of 32 x 2^k pixels (at least 80,000) that starts 10 x 2^k pixels after
the step, for the worst of the six entries, the off-diagonals taken relative to
sqrt(Cii Cjj). Averages over a quarter of that window deviate more (up to 3.0%
at k = 5 and 2.1% at k = 12), and single write-backs, which are what one solve
sees, deviate by 1.5% to 2.5% rms on the diagonals at k = 12 and about 18% at
k = 5. The rotation case feeds runs of 1 to 8 pixels of segments 1, 2 and 3 in
turn.

.. list-table:: Tracking of a step in variance (model, limit 3%)
   :header-rows: 1

   * - k
     - Noise (counts)
     - Worst error
     - Result
     - Model test
   * - 5
     - 10
     - 1.29%
     - pass
     - ``test_tracking_low_rate``
   * - 5
     - 30
     - 1.19%
     - pass
     - ``test_tracking_low_rate``
   * - 5
     - 100
     - 1.16%
     - pass
     - ``test_tracking_low_rate``
   * - 12
     - 10
     - 0.98%
     - pass
     - ``test_tracking_high_rate_low_noise``
   * - 12
     - 30
     - 0.53%
     - pass
     - ``test_tracking_high_rate``
   * - 12
     - 100
     - 0.53%
     - pass
     - ``test_tracking_high_rate``
   * - 12, three segments in rotation
     - 10
     - 5.7% on average, 9.1% at worst (seeds 1 to 100)
     - fail, listed miss
     - ``test_tracking_three_segments``

.. list-table:: Other figures from the model
   :header-rows: 1

   * - Figure
     - Value
     - Model test
   * - diagonal bias below the range, k = 3 and k = 4
     - +5.96% and +2.54%
     - ``test_tracking_below_range``
   * - reference mean error at k = 12, 10 counts of noise (rms on I), one
       other segment and three segments in rotation
     - 0.84 and 2.66 counts, adding 0.3% and 3.2% to C00
     - ``test_reference_mean_walk``
   * - entry for p = 1000 +- 100 without and with dither, k = 10
     - 968.75 and 998.46
     - ``test_dither_prevents_stall``
   * - the same at k = 12
     - 844.06 and 999.20
     - ``test_dither_prevents_stall``
   * - bright background (k = 8, I = 1000 and Qa, Qb = 0, sigma 10, s = (1, 0,
       0)): mean background score and mean 10-sigma defect score
     - 1.037 and 103.4
     - ``test_mean_removed``
   * - common-mode gain noise of 2%: write-backs not positive definite at
       k = 5, 8 and 12
     - 0%, 0% and 0%
     - ``test_common_mode_gain_noise``
   * - solver against floating point, worst relative error of the weight
       vector (300 random matrices, and at wexp 7)
     - 0.0123% and 0.0309%
     - ``test_random_matrices``, ``test_top_of_range``

You run these tests with ``make model-test``. The listed miss is marked as an
expected failure there, so it is reported on every run.


Weight store
------------

The weight word of the current segment is held in a register on the ungated
branch, with an enable, so a write to a closed lane merges into it at once. The
single-port weight macro is read only on a segment change in L2 and is written
from a two-entry buffer in gated cycles with no read, at the earliest two cycles
after the write was captured. A pixel uses the word read at L2 merged with every
weight write to its segment whose ``wt_valid`` was 1 at the lane port in a cycle
no later than *a* + 3 (the cycle before the pixel's L4 cycle). A later write
applies to later pixels. Each write merges only its masked fields. Because
every buffered or incoming write is compared with the held segment and with the
segments of reads in L2 and L3, a write never leaves the held word stale.

``wt_ready`` is registered, so a write can arrive in the cycle after it falls.
The lane counts every write that the top may still send.
``wt_ready`` (*n* + 1) is 1 when the buffer head, the next entry, the write
being captured, ``wt_ready`` (*n* - 1) and ``wt_ready`` (*n*), less a write
draining in *n*, add up to 1 or less. This is safe when the top sends a write
only in a cycle after one in which ``wt_ready`` was 1. A lane takes about one
write in three cycles when the writes follow each other.


Top
---

Write-back queue
   Each lane has a queue of four entries {seg, cov}, served oldest first. A
   write-back of a segment that is already queued replaces that entry's word in
   place (a merge). Otherwise it is appended. A write-back that finds the queue
   full of other segments replaces in place the entry whose position in age
   order (0 is the oldest) is given by the low two bits of that lane's own
   replacement LFSR. The new word takes that entry's position in age order, and
   the replaced entry is dropped. Each replacement LFSR has the update LFSR's
   polynomial, starts at ``16'hACE1`` at a core reset only and advances two
   steps after each replacement in its lane, so consecutive draws share no bit.
   A write-back sees the queue without the entry that the solver takes in the
   same cycle. Merges and drops are counted.

Result registers and the weight-write bus
   Each lane has a result register that holds a finished result until the lane
   accepts it, so a lane whose segment changes on every pixel never stalls the
   solver for the others. Each lane also has a threshold register. The core
   takes a threshold write command into the named lane's threshold register and
   acknowledges it at once, and the write waits there, as a result does, until
   the lane's ``wt_ready`` is 1 and the lane's ``INIT`` busy bit is 0 (no
   initialization of the lane waiting its turn or running). ``STATUS[8 + n]``
   shows that a threshold write for lane *n* waits, and a further threshold
   write for that lane is refused meanwhile, so no command waits in the
   crossing on a lane's traffic. An initialization command that names the lane
   drops its waiting threshold write when the core takes the command, because
   the initialization writes every threshold of the lane. The top drives one
   ``wt_seg``, ``wt_data`` and ``wt_mask`` to all four lanes, with a
   ``wt_valid`` and a ``wt_ready`` for each, and sends at most one write per
   cycle. In every cycle it serves, among the requests whose lane has
   ``wt_ready`` at 1, the initialization word first, then the threshold
   registers, lowest lane first, then the result registers in round-robin
   order. A lane's threshold write and result also wait while its ``INIT`` busy
   bit is 1. ``wt_data`` bits outside the mask are arbitrary.

Solver
   The solver serves, in round-robin order, the lanes that have a queued entry,
   an empty result register and no solve running. ``CTRL.solver_en`` = 0 stops
   new solves while the queues keep filling. Each solve latches the signature
   s = (s0, s1, s2), three signed 16-bit values, at its start. The solver has
   three registered multipliers (one 9 x 28 bits and two 33 x 17 bits that work
   as a pair) and runs every solve on one fixed schedule of 44 cycles. A new
   solve may start 20 cycles after the last one or 34 cycles and more after it,
   because at every other distance it would meet an older solve on a
   multiplier. Solves that follow each other start exactly 20 cycles apart.

Latency
   A ``wb_valid`` pulse in cycle *w* starts a solve in *w* + 1 when the lane is
   eligible and the solver can start. A solve that is done in cycle *d* gives
   ``wt_valid`` in *d* + 2 when the lane's ``wt_ready`` allows it and the bus is
   free. Write-back to ``wt_valid`` therefore takes about 47 cycles, and the
   lane's buffer drains to the macro a few cycles later, within the limit of
   72. While a lane is initialized, its words take only the cycles in which
   that lane can take a write, never three in a row, and the other lanes'
   threshold writes and results use the other cycles. Such a result can wait a
   few cycles more for the bus, and no run measures the limit during an
   initialization.


Solver numerics
~~~~~~~~~~~~~~~

The weights are w = C^-1 s / sqrt(s' C^-1 s), so that w' C w = 1 and the score
is in units of sigma squared. With D = diag(2^f0, 2^f1, 2^f2) the stored
covariance is C = D c D, and the solver works on c and on the signature scaled
to the largest exponent.

1. The input stage takes c00 = M00, c11 = M11, c22 = M22, c01 = 2 M01, c02 = 2
   M02 and c12 = 2 M12 (9 bits, signed), fmax = max(f0, f1, f2) and ti = si <<
   (fmax - fi).
2. a00 = c11 c22 - c12^2, a01 = c02 c12 - c01 c22, a02 = c01 c12 - c02 c11,
   a11 = c00 c22 - c02^2, a12 = c01 c02 - c00 c12, a22 = c00 c11 - c01^2, and
   det = c00 a00 + c01 a01 + c02 a02.
3. u0 = a00 t0 + a01 t1 + a02 t2, u1 = a01 t0 + a11 t1 + a12 t2, u2 = a02 t0 +
   a12 t1 + a22 t2, and q = t0 u0 + t1 u1 + t2 u2.
4. With nb(x) the bit length of x > 0: eq = max(0, nb(q) - 24), qn = q >> eq,
   ed = max(0, nb(det) - 24), dn = det >> ed, rn = qn x dn, er = eq + ed. Then
   sh = nb(rn) - 32, plus 1 when sh + er is odd, M = rn >> sh (or rn << -sh when
   sh < 0) and E = er + sh, so E is even and M lies in [2^30, 2^32).
5. The reciprocal square root starts from y = TABLE[M >> 26], where TABLE[i] =
   isqrt(2^92 // ((2i + 1) << 25)) for i = 16 to 63, and takes two Newton steps,
   each g = (M x ((y x y) >> 30)) >> 30, h = 3 x 2^32 - g, y = (y x h) >> 33.
   The hardware computes each step as y + ((y x (2^32 - g)) >> 33), which is
   the same value for every M.
6. ue = max(0, max over i of nb(abs(ui)) - 24), or 0 when all ui are 0,
   uni = ui >>> ue, pi = uni x y and Si = 32 + E/2 + fi - ue.
7. For wexp from 7 down to 0, with sft = Si - wexp, Wi = (pi + 2^(sft-1)) >>>
   sft when sft > 0, else pi << -sft. The first wexp at which all three Wi lie
   in [-16384, 16383] is taken. If none does, wexp = 0 and each Wi is clamped to
   that range.
8. The result is the write ``wt_data[47:0]`` = {wexp, W2, W1, W0}, ``wt_mask``
   = ``0111``, ``wt_seg`` = the segment.

A covariance that is not positive definite (c00 <= 0, a22 <= 0 or det <= 0, by
Sylvester's criterion on the leading minors), or that gives q <= 0, leaves the
old weights in place. It is counted in ``NPD`` and produces no write.

The solver's registers are sized by these bounds. Every cij fits 9 bits
signed, the cofactors lie in [-129,794, 130,816], and for a positive definite input the adjugate is
positive definite too, so every abs(aij) is at most 65,025 and det is below
2^24. Further, abs(ti) <= 2^22, abs(ui) < 2^39, q < 2^62.6, E lies in [-30, 56]
and the final shift in [-6, 59]. An input that is not positive definite can
exceed the bounds of u and q, but it is rejected by its leading minors whatever
they come to. The 48-entry table holds y and (y x y) >> 30, generated by the
model's table generator.

Lowest noise served
   The largest weight that the word holds is 16383 x 2^-14, about one per
   feature count, at wexp 0. Because w' C w = 1, the background must have a
   standard deviation of about one count or more along the signature. Below
   that no wexp fits, each weight is clamped alone, so the weight vector
   turns, and the result is still written and counted in ``SOLVES``.


Solver capacity
~~~~~~~~~~~~~~~

With one solve every 20 cycles and four lanes each taking one pixel per cycle,
the solver can serve one write-back per lane every 4 x 20 = 80 cycles. A lane
with a mean segment run of R pixels writes back at most once every R cycles, so
every write-back is solved when the mean run is at least 80 pixels on all four
lanes. A run longer than ``flush_pixels`` updating pixels adds one write-back
for every ``flush_pixels`` updates and counts as that many shorter runs. A lane
that runs alone gets no more than one solve at a time, so its shortest mean run
is the time from a solve's start to its result's acceptance, which is below the
72-cycle write-back-to-weights limit.

Short segments come in bursts. Starting from an empty queue, with all four lanes
busy, a lane's first turn comes within 80 cycles and further turns every 80
cycles. A burst of n write-backs of distinct segments at intervals of r cycles
loses none when n - floor((n - 1) r / 80) <= 4 at every step of the burst.
Write-backs of a segment that is already queued merge and do not count.

.. list-table:: Longest burst without a drop, all four lanes busy
   :header-rows: 1

   * - Segment run r (pixels)
     - Distinct segments n
   * - 8
     - 4
   * - 20
     - 5
   * - 40
     - 7
   * - 60
     - 13
   * - 80 or more
     - no limit

Beyond that the lane's replacement LFSR chooses which queued entry is dropped,
so a repeated scan pattern does not lose the same segments on every row. Take a
row of ten 8-pixel segments followed by a long run. Its eleven write-backs fall
within 80 cycles, so the lane has at least one turn and at most six
replacements fall in the row. Each segment then survives a row with a
probability of about (3/4)^6 = 0.18 or more, so the least renewed segment gets
new weights on average about every six rows. The model test
``test_repeated_row_renewal`` runs 20,000 such rows and finds every segment
renewed in at least 0.177 of them, with up to 53 rows between two renewals.
The workload run reports solver occupancy, merges and drops.


Candidates and the host link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's records enter a four-entry FIFO. A record is dropped and counted
when the FIFO holds four records at the edge at which the record arrives. A
round-robin merger adds the lane number and passes the records into an
eight-entry asynchronous FIFO with Gray pointers and two-stage synchronizers to
``out_clk``. ``out_valid`` and ``out_data`` come from a register, and a record
is taken when ``out_valid`` and ``out_ready`` are both 1.


Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The APB register file is in ``apb_clk``. A configuration write completes at
once. After any configuration write, and once after each reset of either side,
the whole configuration crosses to ``core_clk`` in one four-phase request and
acknowledge handshake with held data, and takes effect in one core cycle for
all lanes. Writes made while a transfer is under way are merged into the next
one. Commands (threshold write, initialization, counter clear) are posted and
cross one at a time in a handshake of their own, so a configuration write
reaches the core whatever a command does. A command is sent only after every
configuration transfer queued or under way has been applied, the one after a
reset of either side included. The core takes the held command word into a
``core_clk`` register on the synchronized request, and every use of the
command works from that register. A read of a core register
(the read fields of ``INIT``, the counters) sends a request to ``core_clk``,
which answers with the value held from one core clock edge. The request waits
while an initialization or counter clear command written before the read has
not been taken by the core, so the read shows the state after that command.
Level status bits cross through two-stage synchronizers.


Initialization and cold start
-----------------------------

You initialize lane *n* by writing bit *n* of ``INIT`` while ``CTRL.lane_en[n]``
is 0 and the lane is idle. The core takes the command as it arrives, and the
lanes that it names wait their turn with their ``INIT`` busy bits at 1, while
the command crossing takes the next command. When several bits are set, the
lanes are served one at a time, lowest first. From the take until the lane's
initialization ends, the lane's write-backs are discarded (counted only in
``WB_COUNT``), and no solve starts and no result or threshold write goes out
for it. The top holds the lane's turn until the lane is disabled and idle in
the core's own view. It then removes the lane's queued write-backs, clears its
result register, discards a solve in progress for it and pulses ``cfg_init``.
The lane itself does not check its state on ``cfg_init``.

With ``cfg_init`` high at the lane port in cycle *i*, ``sts_init_busy`` is high
from cycle *i* + 2 until the cycle after the 256th covariance word is written,
about 258 cycles. Every word holds the initialization word (see the pack rule).
The lane clears its active entry, the L2 segment, the held weight word, the
write-back bypass, both LFSRs, the parity bit and the pixel index, and refuses
pixels meanwhile. The top writes all 256 weight words from ``INIT_W01``,
``INIT_W2`` and ``INIT_THR`` with mask ``1111``, and the lane keeps taking
weight writes. At about one write in three cycles these take about 770 cycles.
The lane's ``needs_init`` flag clears when both the lane and the top are done.
The first pixel after initialization reloads from the macros with no
write-back.

After a core reset the macro contents are not trusted, because a reset in the
middle of a macro access can corrupt another segment's word. A core reset
therefore sets ``needs_init`` for every lane, and a lane takes no pixel until
it has been initialized.

To train the lanes from a cold start, follow these steps. ``RATE`` and
``FLUSH`` serve all four lanes, so you train the lanes together, or set the
working values only once every lane has been trained.

1. Write ``COV_INIT`` with about the expected background variance, and
   ``INIT_W01``, ``INIT_W2`` at 0 so that no pixel is a candidate before the
   first solve.
2. Initialize the lane and wait until ``INIT`` reads busy and needs_init at 0
   for the lane.
3. Set ``RATE`` to 3 or 4, ``FLUSH`` to a short run (about 64), ``CTRL.learn``
   for the lane and ``CTRL.solver_en``, then set ``CTRL.lane_en`` and scan
   background over every segment for at least about 10 x 2^k pixels a segment.
4. Raise ``RATE`` to the working value (5 to 12), clear ``CTRL.learn``, set
   ``FLUSH`` for the working runs and write each segment's threshold through
   ``THR_SEL`` and ``THR_DATA``. Before each ``THR_DATA`` write, wait until
   ``STATUS[5]`` and ``STATUS[8 + n]`` of the lane read 0, since the write is
   refused otherwise.

The small k of step 3 converges fast but biases the diagonals up by the
figure given under the range of k. The working k removes that bias within
about 3.5 x 2^k updates.


Clock gating
------------

A lane's regional gate (``ddu_clock_gate``, an ``sg13g2_slgcp_1``, with its test
enable on ``scan_mode``) is the first cell behind its ``core_clk`` pin. L0, L1,
the weight-write capture and buffer, the held weight word, ``wt_ready``, the
``cfg_init`` and configuration captures and the gate's enable register are on
the ungated branch (474 flops in the release 1.2 netlist, 16 of them behind no
local gate either). Everything else is behind the gate.

The gate is open while any of these holds:

* a pixel is in L0 to L8,
* a weight write is being captured or is buffered,
* initialization is requested or running,
* a flush is pending or a write-back has been formed,
* the idle count is running,
* the lane is disabled with a dirty entry.

A pixel that arrives at a closed lane is captured in L0 in cycle *a*. The enable
register is set at the edge that starts *a* + 1 and the gate passes the edge
that starts *a* + 2, when the pixel enters L2. A weight write or an
initialization request to a closed lane opens the gate the same way and is
never lost. The gate closes one cycle after ``wb_valid`` of the last
write-back clears. ``cand_valid`` and ``wb_valid`` are one-cycle pulses and are
low before the gate closes. ``sts_idle`` shows the clock itself and not the
enable. A register behind the gate toggles at every edge that the gate passes,
and a register on the ungated branch compares it with its value one cycle
earlier. ``sts_idle`` is 1 from the second cycle after the gate blocks an edge
and 0 from the second cycle after it passes one, so it rises two cycles after
the enable falls, and a gate that fails to close never shows idle. The compare
register resets unequal to the toggle, so the first edge after reset never
shows idle. The gate is held open while the lane is in reset, so every gated
register also sees clock edges during reset, and it closes in the second cycle
after reset when no work is left.

The solver's gate is the first cell of the solver's branch, with its test
enable on ``scan_en``, and the solver alone is behind it. It is open while a
queue holds an entry with ``CTRL.solver_en`` at 1 or a solve runs, and for one
cycle after. The queues, the scheduler, the result and threshold registers, the
command crossing and the weight-write bus are on the top's ungated branch, so a
result or threshold write that waits for its lane always has its clock.

In the lane, synthesis infers local gates for registers with enables. At the
top synthesis infers no local gate, so the top's register groups have 134
explicit gates (``ddu_clock_gate``, test enable on ``scan_en``) instead. 26 of
them stand in the solver: each of its stage registers that loads on some steps
of the schedule alone (848 flops in all) sits behind a gate whose enable is
exactly the OR of the steps that load it, so it sees clock edges only in the
cycles in which it loads. The registers that load every cycle (the step
pipeline, the multipliers' products, the Newton registers) and a few single bits
stay on the solver's branch. Release 1.0 clocked all 1,138 solver flops on
every cycle of the solver's gate, which made them 4.7 mW of the top's 15.1 mW
of standard-cell power on the workload.

.. list-table:: Flops behind a regional or local gate (limit 90%)
   :header-rows: 1

   * - Level
     - Flops
     - Gated
   * - lane, three multipliers
     - 2,943
     - 99.5%
   * - top
     - 5,776
     - 96.7%
   * - all levels
     - 17,548
     - 98.6%

The figures are from ``make check-gated-share`` on the layouts of release 1.1,
the same as on those of release 1.0.


Resets
------

Each domain has its own active-low reset port (``core_rst_n``, ``apb_rst_n``,
``out_rst_n``). It is asserted asynchronously and released through a
two-stage synchronizer of its own domain. The top passes its synchronized core
reset to the lanes' ``core_rst_n``.

Every crossing (the output FIFO, the configuration handshake, the command
handshake, the status read handshake) is reset on both sides when either side's
reset is asserted. In the domain that keeps running, the other side's reset
passes a two-stage synchronizer, asserted and released on the local clock,
before it clears or blocks anything. Held-data registers of a crossing have no reset. The
clocks keep running while a reset is asserted.

Handshakes are four-phase. The receiving side takes a transfer only while the
request is high and its acknowledge is low, and the sending side completes one
only on a rising acknowledge. A reset only lowers requests and acknowledges, so
it never creates a transfer. A pointer or level that a reset changes is never
used by the other side before that side's copy of the reset has blocked it,
because it passes one more synchronizer stage than the copy of the reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the lanes and the top's core logic: pipelines, active entries,
       queues, result and threshold registers, the solve in progress,
       candidate FIFOs, all LFSRs, pixel indices and all core counters,
       ``OUT_LOST`` included. Sets ``needs_init`` for every lane. The APB
       registers keep their values, a pending command is dropped and a core
       register read in progress ends with an error. ``out_valid`` is low from
       the third ``out_clk`` edge after the reset falls at the latest. Records
       delivered before that were written before the reset and are intact. The
       records left in the output FIFO are lost and not counted. After release
       the configuration crosses once.
   * - ``apb_rst_n``
     - Returns the APB registers to their reset values. A command that the
       core takes before its copy of the reset asserts is carried out, and a
       pending command that it has not taken is dropped. The core keeps
       running with its last configuration until both sides are released,
       then receives the reset values, so every lane is disabled, drains,
       writes back its dirty entry and closes. Covariance, weights and
       thresholds are kept.
   * - ``out_rst_n``
     - Sets ``out_valid`` low at once and empties the output FIFO. The core
       side stops writing to the FIFO while it sees the reset, so the per-lane
       FIFOs fill and count their drops. At the first core edge at which it
       sees the reset, the core adds to ``OUT_LOST`` the records written into
       the output FIFO up to the previous edge less those whose delivery it has
       seen through its three-stage pointer synchronizer. ``OUT_LOST`` can
       therefore count up to three records more than were lost. Records are
       never delivered twice, out of order or corrupted.

A reset must be long enough for the synchronizers on both sides of each of its
crossings. A two-stage synchronizer passes a change within two periods of its
clock plus a setup time, and a pointer or level passes a third stage. The other
side's copy of the reset must first assert, which is allowed three of the other
side's periods. Then the pointer or acknowledge that the other side has cleared
must cross back through this side's synchronizer, which is allowed three of
this side's periods. The minimum length is the sum, for the slowest crossing of
the reset. The setup time and the third stage on the way back are covered by
the two periods that this side's own synchronizer adds at release. An
analysis of the RTL gives 80 ns, 40 ns and 40 ns, so the figures below keep a
margin over it.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Binding crossing
     - Minimum
     - core_clk cycles
     - apb_clk cycles
     - out_clk cycles
   * - ``core_rst_n``
     - configuration, with ``apb_clk``
     - 82.5 ns (3 x 20 + 3 x 7.5 ns)
     - 11
     - 5
     - 9
   * - ``apb_rst_n``
     - configuration, with ``core_clk``
     - 82.5 ns (3 x 7.5 + 3 x 20 ns)
     - 11
     - 5
     - 9
   * - ``out_rst_n``
     - output FIFO, with ``core_clk``
     - 52.5 ns (3 x 7.5 + 3 x 10 ns)
     - 7
     - 3
     - 6

Cycle counts are rounded up to whole cycles of each clock. In shift mode the
reset synchronizers are bypassed, so the reset ports act directly.


Floorplan
---------

Utilization is the placed standard-cell area of all levels plus the 16 macros,
over the top's core area, and it must be 56%. The outline was first derived
from the synthesized cell areas, with the scan flops added (14.5 um2 more a
flop) and 12% for the clock tree and repair, at the RTL's freeze. Release 1.1
derives it again from the placed areas of its own final layouts, without fill.
The core that this gives, with the lanes of 161 rows and the channels and
margins below, is the outline of release 1.0, which is therefore kept. At one
utilization for the lanes and the east column the lanes would be 2,117.9 um
wide and the column 418.4 um; the lanes keep their 2,126.40 um, 8.5 um (0.4%)
more, so their outline and views stay as they were, at 61.9% of the lane's core
against 58.3% in the column. Release 1.2 keeps the outline; its port buffers
and slew repairs bring all levels to 57.00%, within the target's tolerance.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - lane cells, release 1.1
     - placed, without fill
     - 405,798 um2 (787,778 um2 with the macros)
   * - lane macros
     - 3 x 702.83 x 136.97 um + 784.48 x 118.78 um
     - 381,980 um2
   * - top cells, release 1.1
     - placed, without fill
     - 620,695 um2
   * - core
     - (4 x 787,778 + 620,695) um2 / 0.56 = 6.735 mm2
     - 2,595.26 um square
   * - lane
     - (2,595.26 - 2 x 20 - 3 x 40) um / 4 = 608.81 um: 161 rows, 2,215 pairs of sites
     - 2,126.40 x 608.58 um (61.9% of its core)
   * - core as placed
     - 687 rows; 20 um margins, three channels of 39.90 um, the lanes
     - 2,596.32 x 2,596.86 um
   * - east column
     - 2,596.32 - 20 - 2,126.40 - 40 um
     - 409.92 um wide
   * - die
     - core plus 35 um on each side for the supply ring
     - 2,666.40 x 2,664.90 um
   * - all levels, release 1.1
     - (4 x 787,778 + 620,695) um2 / 6,742,280 um2
     - 55.94%
   * - all levels, release 1.0
     - (4 x 802,783 + 656,524) um2 / 6,742,280 um2
     - 57.36%
   * - all levels, release 1.2
     - (4 x 801,292 + 637,658) um2 / 6,742,280 um2
     - 57.00%

The four lanes are stacked from north (lane 0) to south (lane 3) along the west
edge, with margins of about 20 um, plain channels of 95 tracks (39.90 um)
between them and a 40 um channel between the lanes and the east column. Lanes 0 and 2 are placed mirrored (MX),
so that lanes 0 and 1 face each other across their channel with their clock
pins, and lanes 2 and 3 do the same. The top's own logic fills the east column,
with the solver in its middle, the merger, output FIFO and APB registers beside
the east-edge ports, and each lane's queue and candidate FIFO opposite that
lane.

Detector ports sit on the west edge in lane order, beside their lane's pins. The
APB and host-link ports sit on the east edge near the middle. ``core_clk``,
``scan_clk``, ``core_rst_n`` and the test ports sit on the south edge,
``core_clk`` under the lanes' mid-x, about 0.21 mm west of the die's centre.

Inside a lane the four macros form two rows along the north and south edges, two
macros to a row, with their pins facing the logic band between the rows. The
rows are 136.97 um high, which leaves a band of about 357 um less the macro
halos. The gap between the two macros of each row is 40 um wide and centred on
the lane's mid-x, where the clock pin is. Two covariance macros form the north
row, and the third with the weight macro the south row, which is mirrored
because the kit's macros have their pins on their south edge. This leaves at
least 250 um at each end of the lane. The pixel front end is placed at the west
end, the projection and covariance unit in the band beside the macro pins, and
the write-back, weight-write and candidate logic at the east end.

Lane pins: ``det_*`` on the west edge, ``core_clk`` on the north edge at mid-x
(the trunk corridor), and every other pin on the east edge.

Lane port buffers
   Every lane port but ``core_clk`` has one ``sg13g2_buf_2`` at its pin. An
   input's pin reaches only that buffer (and its antenna diode), and an
   output's pin is driven only by it, so the top sees one short wire and one
   cell at every pin, and the lane's timing views start at the pin. The
   buffer's centre must lie within 25 um of the pin's centre (Manhattan
   distance), which the placed lane's floorplan check holds. The buffers are
   placed before global placement on the free sites nearest their pins, and
   no later step may move, resize or remove them or add a cell on their pin's
   net. ``scan_mode`` and ``scan_en`` are buffered too, although each is held
   constant within a mode. ``core_clk`` has no buffer, because it feeds the
   clock tree, whose root the tree builder places. No lane output is held
   constant, so none is left without a buffer.

Power grid
   The lane grid uses Metal1 rails, horizontal Metal5 straps that also cross
   the macros' Metal4 supply pins, and vertical TopMetal1 straps that are the
   lane's supply pins. The top has a TopMetal1 and TopMetal2 ring, horizontal
   TopMetal2 straps joined to the lanes' TopMetal1 by vias, and the same lower
   grid in its own rows. The static IR-drop limit of 3% is split as 1.5% in the
   lane and 1.5% at the top, and the top is fed at its ring. TopMetal2 lines
   wider than 5 um keep 5 um to their neighbours where they run side by side
   for over 50 um, in straps and rings too. Lanes route on Metal1 to Metal5,
   and the top routes up to TopMetal2.


Clock structure
---------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 7.5 ns
     - chip clock pad, south edge at the lanes' mid-x
   * - ``apb_clk``
     - 20 ns
     - east edge, asynchronous to all others
   * - ``out_clk``
     - 10 ns
     - east edge (host link), asynchronous to all others
   * - ``scan_clk``
     - 40 ns
     - south edge, shift mode only

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Timing is
signed off at ``slow_1p08V_125C`` for setup and hold and at
``fast_1p32V_m40C`` for hold, with 5% OCV. In mode ``func``, ``scan_mode`` and
``scan_en`` are 0. In mode ``shift`` both are 1, a clock mux at the root of
each domain (``ddu_clock_mux``) selects ``scan_clk``, every clock gate is held
open by its test enable, and the reset synchronizers are bypassed. A lane has
one clock pin, which carries ``scan_clk`` in shift mode, and the lane's own
shift-mode constraints name that clock ``scan_clk``.

``core_clk`` passes its scan mux and a root buffer and runs north on TopMetal1
along the lanes' mid-x. Each lane keeps a corridor at its mid-x free of its own
TopMetal1 straps, and its abstract blocks only its own straps, so the trunk can
cross the lanes with its repeaters in the channels. The trunk goes about
1.39 mm from the port to the centre channel (between lanes 1 and 2) and splits
there into two equal branches of about 0.68 mm, one to the channel between
lanes 0 and 1 and one to the channel between lanes 2 and 3. Each branch drives
two lane clock pins. A third branch runs east along the centre channel to the
solver's gate and the top's own tree. If the router cannot cross the lanes, the
trunk runs up the channel between the lanes and the east column instead.

As built, the root buffer stands in the south margin beside the port, a
repeater in the channel between lanes 2 and 3, the three branch buffers in the
centre channel, one buffer between the two clock pins of each lane pair, and
the top's root buffer at the west side of the column. The trunk's long nets are
held to TopMetal1 and TopMetal2. The tree builder builds the trees below the
top's root buffer, from the deepest gates up, so that each tree is balanced
against the insertion behind the gates that it drives. After the tree, buffers
are added ahead of the earlier side, the lane pairs or the top's root buffer,
until the top's registers and the lanes' registers have the same mean arrival
at the slow corner. The lanes' own mean insertion for that comes from the
lane's final clock report.

There are five regional gates, one per lane and one for the solver, each the
first cell of its branch. A gate's clock arrives early, but its enable register
is a leaf of the tree like any other, balanced with the registers behind the
gate, because an early-clocked register would put about 2 ns of skew into the
partition. The enable register drives the gate's enable pin with no logic
between but an inverter in the lane, whose enable resets to 1 and which the kit
builds from a flop with a reset and an inverter. All logic that feeds an enable
register is an ordinary register-to-register path. The tree builder balances
the gated branch against the ungated one with the gate as one of its sinks and
may drive the gate's clock pin through some of its buffers; once the gate is
joined to the clock pin, buffers behind the gate's output give the gated branch
that delay back, until the mean late arrival of the gated registers at the slow
corner is within half a buffer of the ungated registers' mean.

In the lane the tree is built with the clock pin driven as the top's trunk drives
it (a pair buffer, ``sg13g2_buf_16``). The constraints drive it with the
specification's outside driver, ``sg13g2_buf_2``, which cannot drive a long net
within the clock-path slew limit, so the regional gate stands beside the clock
pin, and one ``sg13g2_buf_8`` beside the pin drives the ungated branch and one
beside the gate the gated branch.

Every register of a local gate lies within a reach of the centre of the
registers that the gate clocks (Manhattan): 100 um in the lane and 300 um at the
top. Before the tree is built, a gate whose registers lie wider is copied, each
copy with the gate's enable, test enable and clock, its registers are split into
groups that keep the reach, and every local gate stands at the centre of its
registers. A lane gate clocks six registers (median), one leaf cluster of the
tree (eight pins at most); in release 1.2 the registers of 90% of the lane's
gates lay within 83.5 um of their gate and one 1,440 um away, and 100 um splits
the widest 64 or so of a lane's 469 gates. A top gate clocks 32 registers
(median, up to 317), four leaf clusters and more, which the tree behind the gate
spreads over about 300 um; 300 um splits the dozen gates whose registers reach
across the column (up to 2,088 um), where 100 um would copy 73 of the 133 gates
into 254 copies whose enables then needed 500 more repair buffers.

The trees are built to the clock-path slew limit of 0.20 ns by the tree
builder, balanced within 0.1 ns without trading skew for the data paths; the
few tree cells whose nets the builder leaves over 0.17 ns on its estimate are
sized up and the tree is balanced again (see the timing budgets, Slew limits).
The SRAM clock pins are balanced by the tree builder with the clock pin
insertion of their models, with no buffer of their own. At the top the tree's
nets route on Metal2 to Metal5, as the lane's do, and the trunk on TopMetal1
and TopMetal2.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Segment
     - Target
   * - ``core_clk`` port to each lane clock pin
     - 1.8 ns, the four pins within 150 ps of each other
   * - lane clock pin to any lane flop or SRAM clock pin
     - 2.6 ns, skew 0.6 ns per partition
   * - ``core_clk`` port to any top flop or SRAM pin
     - 4.4 ns (the lane's total), so that skew across the block stays within
       0.8 ns
   * - ``core_clk`` insertion to any flop or SRAM pin
     - 5.1 ns or less (1.8 + 2.6 = 4.4 ns leaves 0.7 ns)
   * - ``apb_clk`` and ``out_clk``
     - insertion 2.7 ns or less, skew 0.5 ns or less

Every pin of every clock tree, from the clock ports through the trunk, the root
muxes, the gates and the tree buffers to the flop, latch and SRAM clock pins,
must stay within a transition of 0.20 ns at every corner in both modes, and
every data pin within 0.75 ns. Both limits are derived in "Timing budgets",
section "Slew limits".


Timing budgets
--------------

Macro read path
   At the slow corner both macro types give read data 5.04 to 5.57 ns after
   their clock (the kit's tables). With the worst value, 5% derate, 0.225 ns
   uncertainty and the capture register's setup, about 1.2 ns remains for the
   wire (7.5 - 0.225 - 5.85 - 0.2). The capture registers therefore sit in a
   row beside the data pins, and the read data drives nothing else.

Macro inputs
   At the slow corner the macros need 0.3 to 1.0 ns of setup on their enables
   and 0.85 to 1.0 ns of hold on address, data and mask. Each macro's clock pin
   is placed a few hundred picoseconds ahead of its neighbouring registers,
   within the 0.6 ns skew limit, which helps both the read path and the input
   hold. The remaining hold is budgeted as delay cells, a few hundred per lane.
   The kit's fast view of the macros is characterized at -55 C and stands for
   the ``fast_1p32V_m40C`` corner.

Gate enables
   An enable register is clocked at about 4.4 ns and its gate at about 1.9 ns,
   so the enable path loses the 2.5 ns behind the gate. It keeps about 4 ns for
   clock-to-output and wire (7.5 - 2.5 - 0.225 ns less the gate's setup). The
   gate enables are reported as a path group of their own at both corners.

Port budgets count from the mean clock arrival at the port registers. The hold
side of every budget is zero (no hold credit from outside). Outside drivers are
``sg13g2_buf_2`` and outside loads 20 fF.

.. list-table:: Top-level port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (setup side)
     - Left inside the block
   * - ``detN_valid``, ``detN_sof``, ``detN_chan``, ``detN_seg``
     - ``core_clk``
     - input 3.0 ns
     - 4.275 ns
   * - ``out_valid``, ``out_data``
     - ``out_clk``
     - output 5.0 ns
     - 4.7 ns
   * - ``out_ready``
     - ``out_clk``
     - input 5.0 ns
     - 4.7 ns
   * - ``apb_*`` inputs and outputs
     - ``apb_clk``
     - 9 ns each way
     - 10.4 ns
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - ``core_clk``
     - 3.75 ns each way
     - 3.525 ns
   * - every port in mode ``shift``
     - ``scan_clk``
     - 10 ns each way
     - 28.8 ns
   * - ``scan_mode``, ``scan_en``
     - none
     - constant in each mode
     -
   * - ``core_rst_n``, ``apb_rst_n``, ``out_rst_n``
     - none
     - asynchronous, into the first stage of their synchronizers, bounded to
       their own clock's period
     -

Every lane output is driven by a register and every lane input is captured by
one, so each ``core_clk`` period on a path across the lane's edge is split
between the two levels. The setup uncertainty is counted once, on the side of
the capture register, so the two shares add up to 7.275 ns. The split and its
reasons are derived in "Timing budgets", section "Lane budgets in the
functional mode". Any difference between a lane's mean clock arrival and
the top's comes out of the top's share.

.. list-table:: Lane port budgets (``ddu_lane``)
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the lane
     - Left inside the lane
   * - ``det_*``
     - ``core_clk``
     - input 3.7 ns (3.0 ns outside the block and 0.7 ns in the top)
     - 3.575 ns
   * - ``wt_valid``, ``wt_seg``, ``wt_data``, ``wt_mask``, ``cfg_*``,
       ``core_rst_n``, ``scan_in``
     - ``core_clk``
     - input 4.0 ns
     - 3.275 ns
   * - ``wb_*``, ``cand_*``, ``wt_ready``, ``sts_*``, ``scan_out``
     - ``core_clk``
     - output 5.0 ns
     - 2.275 ns
   * - every port in mode ``shift``
     - ``scan_clk``
     - 20 ns each way (the top's 10 ns plus 10 ns of top wiring)
     - 18.8 ns
   * - ``scan_mode``, ``scan_en``
     - none
     - constant in each mode
     -


Scan
----

The block has 16 scan chains, one on each pair of ``scan_in[k]`` and
``scan_out[k]``, shifted by ``scan_clk`` at 25 MHz in mode ``shift``. The test
time of a pattern follows the longest chain, so the chains are balanced over
the whole block, not within each level alone.

Each lane carries three chains of its own flops on its ``scan_in[2:0]`` and
``scan_out[2:0]``, balanced within the lane; they form the second part of the
block's chains ``3n`` to ``3n+2`` for lane *n*. The top's own flops (one
``core_clk`` domain with the solver's gated branch, the ``apb_clk`` domain and
the ``out_clk`` domain) are shared over all 16 chains. Here a flop's branch is
the regional gate that its clock passes (the lane's gate, or the solver's at
the top), and the ungated branch of a tree is all that passes none, local gates
included: the tree builder balances the flops behind the local gates of one
branch with the rest of that branch, so a chain passes between them with no
latch.

* Chain ``k`` from 0 to 11 (lane *n* = k / 3, its chain *j* = k mod 3) runs
  from the top's ``scan_in[k]`` through a segment of the top's ungated
  ``core_clk`` flops, then a lockup latch, into lane *n*'s ``scan_in[j]``,
  through the lane's chain, and out of lane *n*'s ``scan_out[j]`` straight to
  the top's ``scan_out[k]``. The segment is made of the ungated flops of
  lane *n*'s own write-back queue and candidate FIFO, which stand opposite
  the lane, nearest that lane pin, walked from the pin outwards, each time to
  the nearest flop not yet taken, and threaded the other way, so that it ends
  beside the pin. Segments bound to flops of other units pulled the queues and
  FIFOs away from their lanes in a trial placement.
* Chains 12 to 15 run from ``scan_in[k]`` to ``scan_out[k]`` through the rest
  of the top's flops only: the ungated ``core_clk`` flops, then the solver's
  gated branch, then ``apb_clk``, then ``out_clk``, each branch walked in
  placement order (every other one backwards, so that it starts near where
  the last one stopped), and the whole cut into four equal chains.

The sizes follow from the flop counts at stitching. With *F* scan flops in the
block, a chain should hold *F* / 16 of them. Each segment ahead of a lane chain
of length *L* holds round(*F* / 16) - *L* flops, and the four top chains share
the rest equally, so that no two chains differ by more than two flops. With the
release 1.5 netlists (2,943 scan flops a lane, in three chains of 981, and
5,907 at the top), *F* is 17,679, the segments hold 124 flops, chains 0 to 11
hold 1,105 and chains 12 to 15 hold 1,104 or 1,105. A pattern then takes 1,105
shift cycles and one capture cycle (44.2 us at 25 MHz). The layout flow stitches the lane's chains
after the first global placement and the top's after the main one, so that the
chains pull no top unit away from where its function places it; each of the
top's chains takes the flops of one clock net (a local gate's, or a tree's
root) in a row, along the placement, so that neighbours share their clock
except where one net ends. The flow prints each chain's length and lockup
latches; the block's limit is 1,150 flops in any chain.

Where a chain passes from one clock tree or branch to another, a lockup latch
(``sg13g2_dllrq_1``, transparent while its clock is low, reset tied off)
stands between the last flop of the one and the first of the other. It is
clocked from the net that clocks that last flop and placed beside it. The
changes are:

* in a lane, between its ungated and its gated branch (the lane's own latch);
* at the top, between the ungated ``core_clk`` flops and the solver's gated
  branch, between the solver's branch and ``apb_clk``, and between
  ``apb_clk`` and ``out_clk``, wherever a cut of chains 12 to 15 joins them;
* at each lane's partition: on each of chains 0 to 11 between the top's
  segment and the lane pin, with the latch clocked from the segment's last
  flop's net.

A lane's chain ends at its ``scan_out`` pin, which drives the top's
``scan_out[k]`` with no top flop behind it, so no latch is needed there.

In shift mode every domain's root mux selects ``scan_clk``, so every tree
above carries the same clock with a different insertion. The latch holds the
launching flop's bit through the high phase of its own clock, in which that
flop launches the next bit, and passes it at the falling edge; the next flop
takes it at the following rising edge of its own clock. A capturing clock
that lags or leads the latch's clock by less than half a period (20 ns) thus
neither takes the new bit a cycle early nor misses the held one. A lockup
latch adds no shift cycle.

In the functional mode a latch and the flop after it are a half-cycle path
into a scan input that ``scan_en`` = 0 deselects; the library's scan-data
checks carry no condition, so the timer times these paths as the functional
constraints define them. Inside one clock (the lane's own latch, the top's
``core_clk`` flops into the solver's branch, a segment into a lane) the latch
launches at the falling edge and the next flop captures at the next rising
one. Between the asynchronous domains the crossings' bounds of the
functional constraints hold: one ``core_clk`` period and no hold check from
the solver's branch into ``apb_clk``, and from the ``out_clk`` flop that ends
chain 15 to ``scan_out[15]``, whose budget counts from ``core_clk``;
``apb_clk`` into ``out_clk`` is timed over their common edges. The latch at
a lane's pin sends its bit half a period after the rising edge, where the
lane's own constraints, written for a register at the top, take its
``scan_in`` at most 4.0 ns (functional) or 20 ns (shift) after the edge. The
lane's scan inputs reach their first flop in well under the time that the
lane keeps inside, so the lane keeps those budgets, and the real arrival is
timed at the top against the lane's timing views and in the flat timing
across both levels.

The root muxes and the reset synchronizers' bypass select on ``scan_mode``
alone, and the regional gates of the lanes take ``scan_mode`` as their test
enable. A capture cycle (``scan_mode`` at 1 and ``scan_en`` at 0 for one
``scan_clk`` edge) thus keeps every tree on ``scan_clk`` and the resets direct,
and loads each flop from its functional input, with the local gates and the
solver's gate following their functional enables; the latches are then
transparent again in the low phase before the first shift edge and pass the
captured bit of the flop ahead of them, so the chain shifts out the captured
values in order. The requirements name two modes, functional and scan shift,
and these are the modes that are timed: a capture edge is timed in neither.
Within one tree it has the shift mode's hold (the tree below each root mux is
the same in both modes); between the ``core_clk``, ``apb_clk`` and
``out_clk`` trees, which ``scan_clk`` reaches through different roots, the
captured bits of the crossings are not timed and are for the pattern
generator to mask, and the test program changes ``scan_en`` with
``scan_clk`` low, half a period (20 ns) from either edge, which the
``scan_en`` tree is not timed against. The reset synchronizers are bypassed
in shift mode, so a reset port acts on its flops at once: a reset asserted
during shift clears the flops that it reaches and the test program reloads
the chains after it; the latches have no reset and follow the flop ahead of
them while their clock is low, and the next shift replaces their bit. The
test program keeps the resets released while it shifts.

No chain ends on a synchronizer stage ahead of its last (a first stage, or
the second stage of the top's three-stage synchronizers), because such a
stage must feed only the next one; a first stage can capture a changing
asynchronous input, and at the end of a chain it would drive ``scan_out``
directly. For the same reason no lockup latch or lane pin follows one. The
stitching moves such a flop back into its segment. The local
gates that synthesis infers have no test enable, so the layout flow replaces
each by an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
``scan_en`` gets its own buffer tree.

The scan outputs are tied low in the RTL, and every chain, with its segments
and latches, is made by the layout flow, so the RTL's port connections (lane
*n* on the top's ``scan_in[3n+2:3n]`` and ``scan_out[3n+2:3n]``, the top's
``scan_out[15:12]`` tied low) hold only until stitching. The scan shift
simulation of each level's final netlist (the top's with the lanes' final
netlists) shifts a random pattern through every chain and compares it bit for
bit at the outputs. The scan check of both final layouts traces every chain
from port to port, counts its flops and lockup latches (a chain through a lane
with the lane's chain as the lane's own check counts it), and holds the
chains to the limit of 1,150 flops and within 2% of one another; the lane's
floorplan check does the same on its placed layout.
