Runs
====

Each row is one run of the flow, of synthesis or of the sign-off command. ``signoff.csv`` holds the
main figures of the signed-off runs; the sign-off command writes it (``signoff run --record``) and
compares later runs with it. A run that decided something has a record
of its own in this folder. Figures are at the slow corner (1.08 V, 125 C) unless a column
says otherwise. WNS and TNS are core_clk setup slack in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 2026-12-25-synth-m6
     - ddu_lane
     - synthesis, OUTER_MULTIPLIERS = 6
     - estimate met (0.08)
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,016
     - 701,384
   * - 2026-12-25-synth-m3
     - ddu_lane
     - synthesis, OUTER_MULTIPLIERS = 3
     - estimate met (0.008)
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,580
     - 700,371
   * - 2026-12-25-placement-first-outline
     - ddu_lane
     - global placement, 2,124.48 x 638.82 um outline
     - 0.000
     - 0.000
     - -0.226
     - not routed
     - not routed
     - 26,765
     - 395,953
   * - 2026-12-25-placement-first-outline
     - tours_ddu
     - global placement, 2,785.44 x 2,785.86 um die
     - -0.017
     - -0.027
     - 0.107
     - not routed
     - not routed
     - 34,762
     - 626,674
   * - 2026-12-25-placement
     - ddu_lane
     - global placement, 2,126.40 x 608.58 um outline
     - 0.000
     - 0.000
     - -0.270
     - not routed
     - not routed
     - 26,821
     - 397,092
   * - 2026-12-25-placement
     - tours_ddu
     - global placement, 2,666.40 x 2,664.90 um die
     - 0.000
     - 0.000
     - 0.110
     - not routed
     - not routed
     - 34,683
     - 626,128
   * - 2026-12-25-lane-route
     - ddu_lane
     - clock tree and repair, placement estimates
     - 0.000 (slack 0.432)
     - 0.000
     - 0.100
     - not routed
     - not routed
     - 25,516
     - 392,691
   * - 2026-12-25-lane-route
     - ddu_lane
     - global route and repair, route estimates
     - 0.000 (slack 0.273)
     - 0.000
     - 0.100
     - 2 gcell edges, 1 track each over the adjusted capacity
     - not routed
     - 25,831
     - 395,583
   * - 2026-12-25-lane-route
     - ddu_lane
     - GDS, flow's final report on extracted parasitics
     - 0.000 (slack 0.241)
     - 0.000
     - 0.084
     - as at global route
     - 0 router violations
     - 25,850
     - 395,686
   * - 2026-12-25-lane-route
     - ddu_lane
     - GDS, sign-off slack, electrical, clocks, routing, antenna
     - 0.000 (slack 0.086)
     - 0.000
     - 0.068
     - as at global route
     - 0 router violations
     - 25,850
     - 395,686
   * - 2026-12-25-top-route (first)
     - tours_ddu
     - GDS, gated trees built in one call
     - 0.000 (slack 0.423)
     - 0.000
     - 0.077
     - 61 gcell edges over the adjusted capacity, free tracks
     - 0 router violations
     - 36,100
     - n/a
   * - 2026-12-25-top-route (first sign-off)
     - tours_ddu
     - sign-off without the decks
     - -0.460 (shift hold)
     - n/a
     - -0.460 shift, slow
     - as above
     - 0 router violations
     - 36,100
     - n/a
   * - 2026-12-25-top-route (signed off)
     - tours_ddu
     - GDS, staged trees, two-mode routed repair
     - 0.000 (slack 0.549)
     - 0.000
     - 0.098
     - 64 gcell edges over the adjusted capacity, free tracks
     - 0 router violations
     - 35,820
     - 669,287
   * - 2026-12-25-signoff
     - ddu_lane
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.239)
     - 0.000
     - 0.077
     - as at global route
     - 0 DRC markers
     - 25,791
     - 394,999
   * - 2026-12-25-signoff
     - tours_ddu
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.393)
     - 0.000
     - 0.045 (shift)
     - as at global route
     - 0 DRC markers
     - 35,816
     - 668,768
   * - 2026-12-25-antenna-levels (before)
     - tours_ddu
     - GDS, script diodes at the lanes' edges, own build folder
     - 0.000 (slack 0.549)
     - 0.000
     - 0.098
     - as at global route
     - 0 router violations, 0 antenna violations
     - n/a
     - n/a
   * - 2026-12-25-antenna-levels (after)
     - tours_ddu
     - GDS, a diode at each lane input, no script diodes
     - 0.000 (slack 0.485)
     - 0.000
     - 0.101
     - as at global route
     - 0 router violations, 0 antenna violations
     - n/a
     - n/a
   * - 2026-12-25-top-extra-rules (signed-off layout of 7aedcd3)
     - tours_ddu
     - sign-off DRC with the kit's extra rules, 103 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 DRC markers
     - n/a
     - n/a
   * - 2026-12-25-release-1.0 (closure run, 028c8a8)
     - ddu_lane
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.372)
     - 0.000
     - 0.050
     - as at global route
     - 0 DRC markers
     - 27,163
     - 420,803
   * - 2026-12-25-release-1.0 (closure run, 028c8a8)
     - tours_ddu
     - full sign-off, SIGNOFF FAIL on crossings (scan chain end)
     - 0.000 (slack 0.421)
     - 0.000
     - 0.077
     - as at global route
     - 0 DRC markers
     - 33,723
     - 657,054
   * - 2026-12-25-release-1.0 (5d694c7)
     - ddu_lane
     - full sign-off, SIGNOFF PASS; release run SIGNOFF PASS
     - 0.000 (slack 0.372)
     - 0.000
     - 0.050
     - as at global route
     - 0 DRC markers
     - 27,163
     - 420,803
   * - 2026-12-25-release-1.0 (5d694c7)
     - tours_ddu
     - full sign-off, SIGNOFF PASS; release run SIGNOFF PASS
     - 0.000 (slack 0.269)
     - 0.000
     - 0.075 (shift)
     - as at global route
     - 0 DRC markers
     - 33,330
     - 656,524
   * - 2026-12-25-release-1.0 (5d694c7)
     - tours_ddu
     - sign-off DRC with the kit's extra rules, 103 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 DRC markers
     - n/a
     - n/a
   * - 2026-12-25-area-power-1.1, trial L12
     - ddu_lane
     - final layout; smaller tree cells, shared ties
     - 0.000 (slack 0.457)
     - 0.000
     - 0.070
     - n/a
     - not run
     - 26,405
     - 412,201
   * - 2026-12-25-area-power-1.1, trial L13
     - ddu_lane
     - final layout; L12 and synthesis at high effort
     - 0.000 (slack 0.259)
     - 0.000
     - 0.078
     - n/a
     - not run
     - 25,532
     - 405,798
   * - 2026-12-25-area-power-1.1, trial T7
     - tours_ddu
     - final layout with release 1.0's lane; smaller tree cells, shared ties
     - 0.000 (slack 0.567)
     - 0.000
     - 0.088
     - n/a
     - not run
     - 33,943
     - 636,143
   * - 2026-12-25-release-1.1 (648aa40)
     - ddu_lane
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.283)
     - 0.000
     - 0.056
     - as at global route
     - 0 DRC markers
     - 25,532
     - 405,798
   * - 2026-12-25-release-1.1 (648aa40)
     - tours_ddu
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.154)
     - 0.000
     - 0.070
     - as at global route
     - 0 DRC markers
     - 32,357
     - 620,695
   * - 2026-12-25-release-1.1 (648aa40)
     - tours_ddu
     - sign-off DRC with the kit's extra rules, 118 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 DRC markers
     - n/a
     - n/a
   * - 2026-12-26-release-1.2, attempt: no repair kept from timing-driven placement
     - ddu_lane
     - final layout, flow's report; port buffers and slew limits, before the clock slew repair
     - 0.000 (slack 0.270)
     - 0.000
     - 0.041
     - n/a
     - not run
     - n/a
     - 417,136
   * - 2026-12-26-release-1.2, attempt: placement not timing-driven
     - ddu_lane
     - final layout, flow's report; same baseline
     - 0.000 (slack 0.231)
     - 0.000
     - 0.071
     - n/a
     - not run
     - n/a
     - 421,489
   * - 2026-12-26-release-1.2, attempt: placement density 0.70
     - ddu_lane
     - final layout, flow's report; clock slew aim 0.14 ns
     - 0.000 (slack 0.219)
     - 0.000
     - 0.077
     - n/a
     - not run
     - n/a
     - 416,868
   * - 2026-12-26-release-1.2, attempt: clock slew aim 0.14 ns
     - ddu_lane
     - final layout and sign-off power alone; 15.591 mW; 4 clock pins at 0.203 ns
     - 0.000 (slack 0.076)
     - 0.000
     - 0.085
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.2, attempt: clock slew aim 0.13 ns
     - ddu_lane
     - final layout and sign-off power alone; 15.662 mW; clock pins within 0.165 ns
     - 0.000 (slack 0.268)
     - 0.000
     - 0.089
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.2, attempt: tree leaves aimed at 0.18 ns
     - ddu_lane
     - final layout and sign-off power alone; 15.515 mW; clock pin net at 0.288 ns
     - 0.000 (slack 0.062)
     - 0.000
     - 0.071
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.2 (f2a9d36)
     - ddu_lane
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.076)
     - 0.000
     - 0.054
     - as at global route
     - 0 DRC markers
     - 26,800
     - 419,311
   * - 2026-12-26-release-1.2 (f2a9d36)
     - tours_ddu
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.079)
     - 0.000
     - 0.060
     - as at global route
     - 0 DRC markers
     - 34,133
     - 637,658
   * - 2026-12-26-release-1.3, trial: wire model alone, skew bound 0.2 ns (T1)
     - ddu_lane
     - final layout, flow's extraction; register and SRAM skew 0.352 ns
     - 0.000 (slack 0.468)
     - 0.000
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.3, trial: balanced without timing, 0.3 ns setup in hand (T3)
     - ddu_lane
     - final layout, flow's extraction; skew 0.248 ns
     - 0.000 (slack 0.362)
     - 0.000
     - n/a
     - n/a
     - not run
     - n/a
     - 418,141
   * - 2026-12-26-release-1.3, trial: lane clock pin driven by sg13g2_buf_16 in the constraints (T7)
     - ddu_lane
     - sign-off stopped: constraints check 18 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.3, attempt: hold margin 0.08 ns (A2)
     - ddu_lane
     - sign-off slack alone; 595 hold cells
     - 0.000 (slack 0.437)
     - 0.000
     - 0.030
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.3 (263dd44)
     - ddu_lane
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.331)
     - 0.000
     - 0.057
     - as at global route
     - 0 DRC markers
     - 27,220
     - 418,134
   * - 2026-12-26-release-1.3 (263dd44)
     - tours_ddu
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.175)
     - 0.000
     - 0.097
     - as at global route
     - 0 DRC markers
     - 33,266
     - 628,864
   * - 2026-12-26-release-1.4, release 1.3's top layout: DRC with the kit's extra rules
     - tours_ddu
     - drc alone, lanes as black boxes: PASS, 106 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers (862 rules)
     - n/a
     - n/a
   * - 2026-12-26-release-1.4, trial S1: segments of the nearest flops, stitched after the first placement
     - tours_ddu
     - full sign-off: FAIL equiv, rtl (lanes' scan inputs compared), record; all else passed
     - 0.000 (slack 0.448)
     - 0.000
     - 0.092
     - as at global route
     - 0 DRC markers
     - n/a
     - 637,513 (flow)
   * - 2026-12-26-release-1.4, trial S2: stitched after the main placement
     - tours_ddu
     - final layout, flow's extraction; skew 0.372 ns, 803 hold cells
     - 0.000 (slack 0.235)
     - 0.000
     - 0.095
     - n/a
     - not run
     - n/a
     - 627,068
   * - 2026-12-26-release-1.4, trial S3: segments by unit, after the first placement
     - tours_ddu
     - final layout; clock slew 0.233 ns on the APB tree (sign-off extraction)
     - 0.000 (slack 0.470)
     - 0.000
     - 0.095
     - n/a
     - not run
     - n/a
     - 635,994
   * - 2026-12-26-release-1.4, trial S4: by unit, after the main placement, by clock net
     - tours_ddu
     - final layout; skew 0.193 ns, 672 hold cells, APB tree 0.199 ns
     - 0.000 (slack 0.256)
     - 0.000
     - 0.103
     - n/a
     - not run
     - n/a
     - 626,848
   * - 2026-12-26-release-1.4, attempt C1: every tree aimed at 0.16 ns (with S4)
     - tours_ddu
     - final layout; clock slew 0.186 ns, skew 0.458 ns
     - 0.000 (slack 0.349)
     - 0.000
     - 0.092
     - n/a
     - not run
     - n/a
     - 625,026
   * - 2026-12-26-release-1.4, attempt C2: APB tree aimed at 0.155 ns (with S4)
     - tours_ddu
     - final layout; clock slew 0.1887 ns, skew 0.213 ns, 230 hold cells
     - 0.000 (slack 0.210)
     - 0.000
     - 0.096
     - n/a
     - not run
     - n/a
     - 624,667
   * - 2026-12-26-release-1.4, attempt G1: builder's cells moved ahead of 49 local gates
     - ddu_lane
     - clock tree; gate enables +0.779 ns, skew 0.425 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
   * - 2026-12-26-release-1.4, attempt G2: gate enables repaired 0.5 / 0.1 ns in hand
     - ddu_lane
     - final layout; gate enables +1.053 / +0.212 ns, 621 hold cells
     - 0.000 (slack 0.440)
     - 0.000
     - 0.081
     - n/a
     - not run
     - n/a
     - +1,490 on release 1.3
   * - 2026-12-26-release-1.4, attempt G3: gate enables repaired 0.35 / 0.1 ns in hand
     - ddu_lane
     - final layout; gate enables +0.546 ns
     - 0.000 (slack 0.461)
     - 0.000
     - 0.078
     - n/a
     - not run
     - n/a
     - +2,325 on release 1.3
   * - 2026-12-26-release-1.4, first build (efc7159)
     - ddu_lane
     - full sign-off: FAIL electrical (an SRAM output at 65.3 fF against 64)
     - 0.000 (slack 0.393)
     - 0.000
     - 0.063
     - as at global route
     - 0 DRC markers
     - n/a
     - 419,624
   * - 2026-12-26-release-1.4, build of 1a0b604
     - ddu_lane
     - full sign-off, SIGNOFF PASS; release run PASS
     - 0.000 (slack 0.492)
     - 0.000
     - 0.056
     - as at global route
     - 0 DRC markers
     - 27,176
     - 419,638
   * - 2026-12-26-release-1.4, build of 1a0b604
     - tours_ddu
     - full sign-off, SIGNOFF PASS
     - 0.000 (slack 0.287)
     - 0.000
     - 0.066
     - as at global route
     - 0 DRC markers (extra rules in the run below)
     - 32,953
     - 630,399
   * - 2026-12-26-release-1.4, build of 1a0b604: DRC with the kit's extra rules
     - tours_ddu
     - drc alone on the machine, lanes as black boxes: PASS, 98 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers (862 rules)
     - n/a
     - n/a
   * - 2026-12-26-release-1.4, trial AP1: power recovery after the repair behind the tree, both levels
     - ddu_lane
     - sign-off parasitics, placement, power, slack, electrical: passed
     - 0.000 (slack 0.389)
     - 0.000
     - 0.016
     - as at global route
     - not run
     - n/a
     - 417,845
   * - 2026-12-26-release-1.4, trial AP1
     - tours_ddu
     - the same checks: FAIL electrical (scan_in[10]'s net 0.829 ns)
     - 0.000 (slack 0.201)
     - 0.000
     - 0.070
     - as at global route
     - not run
     - n/a
     - 623,181
   * - 2026-12-26-release-1.4, trial AP2: power recovery ahead of the repair behind the tree, both levels
     - ddu_lane
     - sign-off parasitics, placement, power, slack, electrical: passed
     - 0.000 (slack 0.352)
     - 0.000
     - 0.051
     - as at global route
     - not run
     - n/a
     - 418,010
   * - 2026-12-26-release-1.4, trial AP2
     - tours_ddu
     - the same checks: passed; block skew 0.573 ns (flat clock report)
     - 0.000 (slack 0.204)
     - 0.000
     - 0.092
     - as at global route
     - not run
     - n/a
     - 622,176
   * - 2026-12-26-release-1.4, trial C3: clock slew ECO on the routed top, sized, balanced, sized
     - tours_ddu
     - the same checks: passed; worst clock pin 0.1884 ns, block skew 0.342 ns
     - 0.000 (slack 0.243)
     - 0.000
     - 0.090
     - as at global route
     - not run
     - n/a
     - 626,090
   * - 2026-12-27-release-1.5, layout of 66fae6d (first form of the mend)
     - both levels
     - flow to GDS; sign-off parasitics, placement, power, slack, electrical, clocks and crossings
       passed; replaced by the build of 92d9e0a before a full run, its figures not kept
     - n/a
     - n/a
     - n/a
     - as at global route
     - not run
     - n/a
     - n/a
   * - 2026-12-27-release-1.5, top layout of 21de9d9 on this build's lane: crossing check with the
       command word's receiver listed
     - tours_ddu
     - crossings alone: FAIL, 100 crossings from ``u_apb.cmd_held`` with no entry
     - n/a
     - n/a
     - n/a
     - as at global route
     - not run
     - n/a
     - n/a
   * - 2026-12-27-release-1.5, build of 92d9e0a, signed off at b6db5e6
     - ddu_lane
     - full sign-off, SIGNOFF PASS; release run PASS; the layout of release 1.4, cell for
       cell
     - 0.000 (slack 0.492)
     - 0.000
     - 0.056
     - as at global route
     - 0 DRC markers (with the extra rules)
     - 27,176
     - 419,638
   * - 2026-12-27-release-1.5, build of 92d9e0a, signed off at b6db5e6
     - tours_ddu
     - full sign-off, SIGNOFF PASS; release run PASS
     - 0.000 (slack 0.176)
     - 0.000
     - 0.045
     - as at global route
     - 0 DRC markers (extra rules in the run below)
     - 32,910
     - 632,422
   * - 2026-12-27-release-1.5, build of 92d9e0a: DRC with the kit's extra rules
     - tours_ddu
     - drc beside the top's full and release runs, lanes as black boxes: PASS, 59 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers (862 rules)
     - n/a
     - n/a
