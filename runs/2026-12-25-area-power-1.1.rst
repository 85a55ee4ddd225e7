Area and power, release 1.0 against 1.1
=======================================

The breakdown is ``make cell-breakdown`` (``flow/scripts/cell_breakdown.py``): area by unit from a
synthesis that keeps every module as a unit, and area and workload power by class in the final
layout, from the per-instance figures of the sign-off power run. For release 1.0 it was run on the
release build of commit 5d694c7 (``BREAKDOWN_SIGNOFF`` and ``BREAKDOWN_FLOW`` pointed at that
build; the unit synthesis is of the same RTL at the same effort), for release 1.1 by ``make
signoff`` on the release build recorded in the run record "Release 1.1". The script's sums
equal the sign-off report's standard-cell area and power in both.

By class
--------

Area in um2 and power in mW on the workload. "Flip-flops" are the registers, lockup latches and
synchronizers as placed (scan flops). Power of a clock net's wire and pins is booked on the cell
that drives it.

.. list-table:: ``ddu_lane`` by class (cells, area in um2, power in mW)
   :header-rows: 1

   * - Class
     - Cells 1.0
     - Cells 1.1
     - Area 1.0
     - Area 1.1
     - Power 1.0
     - Power 1.1
   * - flip-flops
     - 2,944
     - 2,944
     - 187,123
     - 187,155
     - 7.045
     - 6.869
   * - clock gates
     - 470
     - 470
     - 14,497
     - 14,497
     - 1.399
     - 1.369
   * - clock buffers
     - 727
     - 748
     - 10,903
     - 7,078
     - 4.146
     - 3.100
   * - repair buffers
     - 3,276
     - 3,132
     - 25,004
     - 23,366
     - 0.877
     - 0.894
   * - hold cells
     - 389
     - 601
     - 5,193
     - 7,036
     - 0.048
     - 0.063
   * - antenna diodes
     - 205
     - 196
     - 1,116
     - 1,067
     - 0.000
     - 0.000
   * - tie cells
     - 1,303
     - 537
     - 9,457
     - 3,897
     - 0.000
     - 0.000
   * - other logic
     - 17,849
     - 16,904
     - 167,511
     - 161,701
     - 2.735
     - 2.699
   * - all standard cells
     - 27,163
     - 25,532
     - 420,803
     - 405,798
     - 16.250
     - 14.995

.. list-table:: ``tours_ddu`` by class (cells, area in um2, power in mW)
   :header-rows: 1

   * - Class
     - Cells 1.0
     - Cells 1.1
     - Area 1.0
     - Area 1.1
     - Power 1.0
     - Power 1.1
   * - flip-flops
     - 5,777
     - 5,777
     - 367,196
     - 367,227
     - 6.258
     - 3.864
   * - clock gates
     - 108
     - 134
     - 3,331
     - 4,133
     - 0.228
     - 0.262
   * - clock buffers
     - 1,273
     - 1,654
     - 43,656
     - 19,966
     - 5.378
     - 2.105
   * - repair buffers
     - 4,476
     - 4,580
     - 34,421
     - 33,840
     - 0.958
     - 0.837
   * - hold cells
     - 876
     - 877
     - 9,324
     - 9,547
     - 0.013
     - 0.018
   * - antenna diodes
     - 18
     - 13
     - 98
     - 71
     - 0.000
     - 0.000
   * - tie cells
     - 599
     - 612
     - 4,347
     - 4,442
     - 0.000
     - 0.000
   * - other logic
     - 20,203
     - 18,710
     - 194,150
     - 181,469
     - 2.300
     - 2.178
   * - all standard cells
     - 33,330
     - 32,357
     - 656,524
     - 620,695
     - 15.135
     - 9.263


By unit
-------

Synthesized standard-cell area, with every module kept as a unit, at each release's synthesis effort
(lane: 339,702 um2 in all at 1.0 and 328,354 at 1.1, against 334,437 and 326,708 in the flat netlists
that are laid out; top: 491,042 and 477,408, against 490,877 and 477,158). The 1.1 figures were
written by ``make cell-breakdown`` again on the release build once the unit synthesis had been set
to the high effort of the laid-out netlist (commit 5595732); the class figures did not change.

.. list-table:: ``ddu_lane`` by unit (area in um2)
   :header-rows: 1

   * - Unit
     - Copies
     - Area 1.0
     - Area 1.1
   * - ``ddu_lane_cov``
     - 1
     - 131,910
     - 122,023
   * - ``ddu_lane_proj``
     - 1
     - 55,765
     - 55,308
   * - ``ddu_lane_prefetch``
     - 1
     - 49,239
     - 49,696
   * - ``ddu_lane_outer``
     - 1
     - 29,001
     - 28,322
   * - ``ddu_lane_weight``
     - 1
     - 21,088
     - 20,744
   * - ``ddu_lane_pipe``
     - 1
     - 20,124
     - 20,127
   * - ``ddu_lane_wbuf``
     - 1
     - 14,079
     - 14,263
   * - ``ddu_lane_input``
     - 1
     - 8,520
     - 8,461
   * - ``(ddu_lane itself)``
     - 1
     - 8,777
     - 8,229
   * - ``ddu_sram_cov``
     - 3
     - 806
     - 806
   * - ``ddu_lane_ctrl``
     - 1
     - 363
     - 345
   * - ``ddu_clock_gate``
     - 1
     - 31
     - 31

.. list-table:: ``tours_ddu`` by unit (area in um2)
   :header-rows: 1

   * - Unit
     - Copies
     - Area 1.0
     - Area 1.1
   * - ``ddu_solver``
     - 1
     - 200,005
     - 187,763
   * - ``ddu_top_wbq``
     - 4
     - 61,674
     - 61,620
   * - ``ddu_top_counters``
     - 1
     - 58,289
     - 57,496
   * - ``ddu_top_cand``
     - 4
     - 51,436
     - 51,347
   * - ``ddu_top_merge``
     - 1
     - 36,099
     - 36,071
   * - ``ddu_top_apb``
     - 1
     - 26,695
     - 26,613
   * - ``ddu_top_core_if``
     - 1
     - 18,798
     - 18,765
   * - ``ddu_top_sched``
     - 1
     - 12,037
     - 11,980
   * - ``ddu_top_outfifo``
     - 1
     - 9,131
     - 9,104
   * - ``(tours_ddu itself)``
     - 1
     - 7,886
     - 7,618
   * - ``ddu_top_wtbus``
     - 1
     - 5,592
     - 5,707
   * - ``ddu_top_init``
     - 1
     - 2,134
     - 2,056
   * - ``ddu_sync``
     - 9
     - 882
     - 882
   * - ``ddu_reset_sync``
     - 3
     - 294
     - 294
   * - ``ddu_clock_mux``
     - 3
     - 60
     - 60
   * - ``ddu_clock_gate``
     - 1
     - 31
     - 31


What release 1.0 spent beyond the function
------------------------------------------

Read from the breakdown of release 1.0 and the flow's logs of its release build:

- Flip-flops are 44.5% of the lane's area and 55.9% of the top's; the scan twins add 42,729 um2 a
  lane and 84,159 at the top. Neither changes without cutting function or scan.
- Repair buffers, 3,276 a lane (25,004 um2), most of them ``rebuffer`` cells (1,266 ``buf_1``, 825
  ``inv_1``, 172 ``buf_2`` and larger): the timing-driven global placement's repair
  (``GPL-0107 ... repair_design delta area: 22963.047 um^2 (+5.70%)``, then -6,305) buffers the
  nets over the library's fanout limit of 8. The floorplan's repair buffers are removed before
  placement (``RSZ-0026 Removed 503 buffers``).
- Clock buffers, 727 a lane: each of the 469 local gates drives one buffer, which drives its four
  to six flops (``Fanout distribution ... 5:80, 6:363``). The flops of one enable are spread out
  (half of the gates' nets span over 65 um, 136 over 100 um and one 1.75 mm), so the gate alone
  cannot drive them. The other 258 buffers are the tree above the gates. Clock buffers draw 4.15 mW
  (25.5%) and the gates 1.40 mW (8.6%), most of it the switching of the clock wires and pins that
  they drive, which stays with whatever drives them.
- At the top, 1,058 of the tree's cells are ``sg13g2_inv_16`` (36,500 um2), each for about six
  registers within some 100 um: the tree builder sized its leaves for strength, whatever cell list
  it was given. Clock buffers are 5.38 mW of the top's 15.14 mW.
- Tie cells, 1,303 a lane (9,457 um2) for about 3,600 pins: the floorplan gives every constant pin
  its own tie (``RSZ-0042 Inserted 2805 tie sg13g2_tiehi``, 806 ``tielo``); the repair joins only
  neighbours (``RSZ-9910 Removed 2309``).
- Hold cells, 389 a lane and 876 at the top, from the skew between branches (the SRAM clock pins
  and the gated branches) and the hold margin of 0.1 ns that the SRAM inputs need.
- The solver's 1,138 flops draw 4.73 mW of the top's 15.14 mW: the stage registers that load on one
  to three of the 44 steps are clocked on every cycle of the solver's gate (3.3 to 4.3 uW a flop),
  since synthesis infers no local gate at the top. The lane's flops are 7.05 mW, 5.2 of them in the
  pixel pipeline (``u_pipe``, ``u_proj``, ``u_input``, ``u_outer``), whose registers load on every
  pixel.
- The lane has 27,163 placed cells against 22,262 synthesized: 3,276 repair buffers, 1,303 ties,
  727 clock buffers, 389 hold cells and 205 diodes, less 785 cells that the repairs resized in
  place and a few removed.

Trials
------

Each trial is a flow run from the RTL of that moment to the final layout, in a clean checkout of
its own, judged against release 1.0 at the same stage (lane: 420,803 um2, setup slack +0.433 ns at
the flow's final report, 16.25 mW by the sign-off power run alone on that layout). Top trials read
release 1.0's lane. Power is the sign-off command's power check run alone (``--only power``) on the
trial's layout.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 10 10 16

   * - Trial
     - Change
     - Area (um2)
     - Setup (ns)
     - Power (mW)
     - Outcome
   * - L1
     - lane: trees only above the local gates (the gates drive their flops)
     - 417,679
     - +0.068
     - 15.93
     - rejected: skew 630 ps, largest slew 2.19 ns by the tree's estimate, hold cells 389 to 799
   * - L2
     - lane: setup repair and placement give spare slack to area, power recovery after the tree
     - 418,444
     - -0.002
     - not run
     - rejected: setup missed, hold cells 1,066
   * - L3
     - lane: L2 and synthesis for area
     - 418,444
     - -0.002
     - not run
     - rejected: synthesis for area gave the same netlist
   * - L4
     - lane: no netlist changes in timing-driven placement
     - 423,399
     - +0.233
     - not run
     - rejected: larger, the buffering moves to later repairs
   * - L5
     - lane: leaves aim at 0.16 ns of slew
     - 418,736
     - +0.419
     - 15.85
     - kept
   * - L7
     - lane: L4 and L5
     - 416,207
     - +0.257
     - 16.16
     - rejected: less slack and more power than L5
   * - L8
     - lane: L7 and tie sharing
     - 417,855
     - +0.043
     - not run
     - rejected: the tree step gave the loads their own ties again (``RSZ-9912 ... added 764``)
   * - L9
     - lane: L5 and leaf cells allowed half of their capacitance limit
     - 418,736
     - +0.419
     - not run
     - no effect
   * - L11
     - lane: L5 and tie sharing, the shared ties kept from later repairs
     - 413,845
     - +0.346
     - 16.12
     - kept (ties 1,303 to 529)
   * - L12
     - lane: L11 and no tree cell above four times the unit drive
     - 412,201
     - +0.457
     - 15.21
     - kept; sign-off slack, clocks and electrical checks pass (+0.431, hold +0.059)
   * - L13
     - lane: L12 and synthesis at high effort
     - 405,798
     - +0.259
     - 15.01
     - kept
   * - T1
     - top: tree without inverters
     - 662,407
     - +0.399
     - not run
     - rejected: ``buf_16`` in place of ``inv_16``
   * - T2
     - top: tree cells named up to ``buf_8``
     - 667,748
     - +0.347
     - not run
     - rejected: the tree still took ``buf_16``
   * - T3
     - top: leaves at 0.16 ns, no netlist changes in placement, tie sharing
     - 652,193
     - +0.251
     - 14.25
     - superseded by T6
   * - T4, T5
     - top: T3 or L5 with leaf cells allowed half their capacitance limit
     - 657,085 and 655,033
     - +0.540 and +0.526
     - not run
     - no gain
   * - T6
     - top: leaves at 0.16 ns, tie sharing, no tree cell of 16 times the unit drive
     - 643,428
     - +0.591
     - 12.89
     - kept
   * - T7
     - top: T6 and no tree cell of eight times either
     - 636,143
     - +0.567
     - 12.62
     - kept (hold cells 876 to 1,215)
   * - S1
     - synthesis only, lane: aim at 1.03, 1.06 and 1.10 of the period
     - 717,327, 710,964 and 705,914 with the SRAMs
     - estimate met, missed by 0.19 and 0.42
     - n/a
     - rejected: the clock would be given away
   * - S2
     - synthesis only, lane and top at high effort
     - lane 708,608 (from 716,328), top 484,812 (from 490,721)
     - estimate met by 0.02 and 0.03
     - n/a
     - kept
   * - S3
     - synthesis only, lane at the highest effort
     - 706,451
     - estimate met by 0.03
     - n/a
     - not taken: another 2,157 um2 for over four times the time of high effort
   * - R1
     - RTL: local gates on the solver's stage registers (26 gates, 848 flops)
     - top synthesis 482,774 (from 490,721)
     - estimate met by 0.07
     - with the rest, see below
     - kept; the top's bench runs, coverage and mutants equal release 1.0's
   * - C1
     - all kept changes: L13 and T7 with S2 and R1
     - lane 405,798, top 620,695
     - +0.259 and +0.229
     - 15.01 and 9.26
     - the release 1.1 candidate

Attempts at the targets
-----------------------

Area, at most 2,152,000 um2 over all levels (8% below 1.0's 2,339,736):

1. The tree's cells and the ties (L5, L11, L12 on the lane, T6 and T7 on the top): 4 x 412,201 +
   636,143 = 2,284,947 um2, 2.3% less.
2. Synthesis at high effort (S2) on top of attempt 1: lane 405,798.
3. Local gates on the solver's stage registers (R1), whose enable multiplexers go: top 620,695. All
   three together give 2,243,886 um2 in release 1.1, 4.1% less than 1.0: the target is
   missed. What limits it: flip-flops are 49.7% of the standard-cell area, their scan twins
   included; the pixel pipeline's and the solver's logic are near the least that synthesis builds
   for the clock (S1: 1.6% less logic for a clock missed by 0.42 ns); the repair buffers serve the
   fanout limit of 8.

Power, at most 72.2 mW on the workload (10% below 1.0's 80.2):

1. Trees only above the lane's local gates (L1): 15.93 mW a lane, rejected for its skew and hold.
2. Smaller tree cells and a slower leaf slew (L12, T7): 4 x 15.21 + 12.62 = 73.5 mW.
3. Local gates on the solver's stage registers (R1) with attempt 2 and S2: 69.32 mW in
   release 1.1, 13.6% less: the target is met.

Utilization: the outline is derived again from the areas of release 1.1 (specification,
Floorplan). At 56% the areas of release 1.1 give a core of 6.735 mm2,
2,595.26 um square, whose lanes are again 161 rows high: the outline of release 1.0 (a core of
6,742,280 um2) is kept, and utilization over all levels is 55.94% (``make check-utilization`` on the
release build) against 57.36% in release 1.0. Channels stay at 39.90 um.
