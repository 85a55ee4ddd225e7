Release 1.4
===========

Release 1.4 balances the block's scan chains over its 16 scan ports, gives the lanes' clock-gate
enables their time back, aims the clock trees 10 ps inside the 0.20 ns limit, and finds what kept
the top's DRC with the kit's extra rules from ending in releases 1.2 and 1.3. This record holds its
release build, of commit 1a0b604, and the trials and attempts around it. The function at the ports, the RTL, the locked
testbench and both synthesized netlists are release 1.3's (that is, release 1.2's).

Built from a clean checkout of commit 1a0b604 into an empty build folder and signed off there::

    make signoff SIGNOFF_RECORD=--record
    signoff run signoff/ddu_lane.toml --release -j 4 --out build/signoff/ddu_lane_release
    signoff run signoff/tours_ddu.toml --release -j 4 --out build/signoff/tours_ddu_release
    make antenna-diodes doc-images doc-pins

``make signoff`` took 1 hour 41 minutes (exit 0): ``SIGNOFF PASS ddu_lane: 29 passed`` and
``SIGNOFF PASS tours_ddu: 30 passed``, and every own check and every selftest passed, among them the
new scan check and its selftest. The lane's release run passed in 22 minutes (``PASS record 37 of
37``, ``SIGNOFF PASS ddu_lane: 30 passed``); the top's release run passed in 35 minutes (``PASS record 38 of
38``, ``SIGNOFF PASS tours_ddu: 31 passed``). A first clean build, of commit efc7159,
stopped at the lane's full run: ``FAIL electrical 17 of 19``, the weight SRAM's ``A_DOUT[3]`` at
65.3 fF against its 64 fF limit (337 um of wire to its one buffer); commit 1a0b604 keeps the repair
after global routing 10% under each pin's capacitance limit, and the second build is the one
recorded here. The commits after 1a0b604 are documents, records, ``runs/signoff.csv`` recorded from
these runs, the reasons in ``signoff/pending``, the Makefile's help text and the generated pictures
and pin table; none changes an input of the layouts or of a check's result.

The top's DRC with the kit's extra rules then ran to its end on this build's top layout, alone on
the machine: 0 markers in 98 minutes (section The top's DRC with the kit's extra rules). Release 1.4
is declared at commit 1a0b604 with this build. It misses four targets, each listed below and in
``signoff/pending`` with its attempts: area, power, the top's worst clock pin and the gate-enable
setup slack.

The scan chains
---------------

Release 1.3's lanes carried twelve chains of 981 flops and the top four of its own, one set for each
clock domain (2,606, 2,606, 471 and 93 flops), so every pattern took 2,606 shift cycles. Release 1.4
shares the top's 5,776 flops over all 16 chains (specification, Scan): a segment of 116 flops of the
lane's own write-back queue and candidate FIFO ahead of each lane chain, with a lockup latch at the
lane's pin, and the rest in the top's four chains across its domains, with a lockup latch at each
change of tree or branch:

.. list-table:: Chains, release 1.3 against 1.4 (make check-scan-top on the final layouts)
   :header-rows: 1

   * - Chains
     - Release 1.3
     - Release 1.4
   * - 0 to 11 (lane chains, k = 3n + j)
     - 981 flops, the lane's latch in chain j = 2
     - 1,097 flops (116 of the top, 981 of the lane), a latch at the lane pin and the lane's own
   * - 12 and 13 (top)
     - 2,606 flops each, one latch in 13 (into the solver's branch)
     - 1,096 flops each, no latch
   * - 14 (top)
     - 471 (``apb_clk``)
     - 1,096 (``core_clk``, then the solver's branch), one latch
   * - 15 (top)
     - 93 (``out_clk``)
     - 1,096 (solver's branch, ``apb_clk``, ``out_clk``), two latches
   * - longest chain
     - 2,606 flops
     - 1,097 flops
   * - lockup latches, top / each lane
     - 1 / 1
     - 15 / 1

One pattern takes the longest chain's shift cycles and one capture cycle at 25 MHz: 2,607 cycles,
104.3 us in release 1.3, and 1,098 cycles, 43.9 us in release 1.4 (0.42 times).

On the build, the layout flow stitched the lane's three chains of 981 flops (one latch) and the
top's 16 as planned, and ``make check-scan-top`` traced them on both final layouts::

    check: 3 chains, 981 to 981 flops, 2943 in all (2943 of this level, every one of its 2943 flops
    on a chain: yes), 1 lockup latches for 1 changes of clock tree or branch
    check: 16 chains, 1096 to 1097 flops, 17548 in all (5776 of this level, every one of its 5776
    flops on a chain: yes), 15 lockup latches for 15 changes of clock tree or branch

The scan shift simulation of both final netlists (``make scan-sim-final-top``, the top's with the
lanes' final netlists) delivered the first bit of chains 0 to 11 after 1,097 shift cycles and of
chains 12 to 15 after 1,096, and compared every bit (``PASS scan shift of the top``); its selftest,
with two of a lane's scan inputs swapped at the top, failed as it must. The scan check's selftest
saw a lane's lockup latch bypassed, a limit of 1,000 flops and the lane's lengths missing each fail.

The chain plan was reviewed before it was built, against the specification alone (doc/design_review.rst,
rows R5-1 to R5-6): the four cases asked for held for the chains themselves; the findings were the
latch's half-period launch against the lane's scan-input budget (R5-1), the capture cycle and the
select of the root muxes and the reset bypass (R5-2), capture edges timed in no mode (R5-3, open),
which bound of the functional constraints the latches between asynchronous domains fall under
(R5-4), the meaning of the ungated branch (R5-5) and a wrong count in Clock gating (R5-6). The
equivalence and RTL checks compare the lanes' scan inputs held at 0, since the layout rewires them
and the lanes' own ``scan_en`` deselects them in the functional mode; without that setting both
failed on those 12 macro inputs alone (trial S1's top run).

The top's DRC with the kit's extra rules
----------------------------------------

Why releases 1.2 and 1.3 did not end. The sign-off command takes a lane in the top's DRC as a black
box only where the lane's last full run passed on that same GDS file, found under build/signoff.
Both runs were started beside the full runs, once the lane's run had emptied its folder, so the
command streamed the four lanes, with their SRAMs, into the checked layout and ran every rule over
them flat: the checked GDS held 344 cells and 223 MB (release 1.2) and 220 MB (release 1.3) where
release 1.1's, run after the lane's run had passed, held 186 MB. The top's own layout was not the
cause: on release 1.3's final layout with the lanes as black boxes (run of 13:23, 182 MB, 61
cells), each deck took the time that it took on release 1.1's:

.. list-table:: Decks of the top's DRC with the extra rules: release 1.1's layout (run of 2026-12-25,
   lanes as black boxes), release 1.3's (run of 2026-12-26 13:23, lanes as black boxes) and the
   release 1.4 build's (run of 2026-12-26 18:52, lanes as black boxes, alone on the machine); times
   from the decks' logs and the files' times
   :header-rows: 1

   * - Deck
     - Rules
     - Release 1.1
     - Release 1.3
     - Release 1.4
     - Markers (1.3, 1.4)
   * - ``extra0``
     - 194 of the kit's maximum set (wells, diffusion, poly, contacts and more)
     - 88 min
     - 76.5 min (4,589 s)
     - 65.3 min (3,916 s)
     - 0, 0
   * - ``extra1``
     - LU.a (space from P+ diffusion in NWell to an NWell tie, up to 20 um)
     - 27 min
     - 27.8 min (1,670 s)
     - 20.8 min (1,248 s)
     - 0, 0
   * - ``extra2``
     - LU.d (NWell tie's diffusion beyond its contact)
     - 17 min
     - 16.8 min (1,008 s)
     - 13.1 min (787 s)
     - 0, 0
   * - ``extra3``
     - LU.d1 (substrate tie's diffusion beyond its contact)
     - 16 min
     - 16.0 min (960 s)
     - 11.5 min (688 s)
     - 0, 0
   * - ``extra4``
     - LU.c, LU.c1 (an abutted NWell or substrate tie's extension beyond its contact, at most 6 um)
     - 110 min
     - 98.1 min (5,887 s)
     - 92.5 min (5,548 s)
     - 0, 0
   * - ``extra5``
     - metal and via rules of the maximum set (M1.c to M5.d, fill, V1 to V4)
     - 11 min
     - 10.6 min (639 s)
     - 8.6 min (516 s)
     - 0, 0
   * - main decks (front, back, wells)
     - the standard set
     - 8, 12, 10 min
     - 6.6, 6.6, 7.7 min
     - 7.0, 6.4, 7.4 min
     - 0, 0

The run on release 1.3's layout passed: ``PASS drc 3 of 3 items passed, 6385 s`` (862 KLayout rules,
0 markers), 1 hour 46 minutes from start to verdict with the command's own streaming and comparison.
It was started first in this session and was alone on the machine for its first 12 minutes; from
13:35 the layout trials of this release ran beside it (four threads each, up to three at a time, on
15 cores). The deck that holds the time is ``extra4`` (LU.c and LU.c1, on the ties abutted in the standard-cell rows, over
the flat layout of the top's own cells and fill); ``extra0`` follows. Nothing in the top's
layout was found to remove: the decks took the time that release 1.1's took.

``make signoff-top-extra-rules`` now checks the lane's full-run report (its verdict and the hash of
the lane GDS that it passed on) before it starts, and fails with the reason otherwise
(``flow/scripts/lane_run_passed.py``; against release 1.2's lane report it fails, as it must). The
lanes themselves are checked with the extra rules in their own full runs. The sign-off command ran
four of the six decks at a time at ``-j 12``, so "all at once" was not to be had; the decks' logs
give each rule's marker count and the deck's time, not a time for each rule, so a deck of one rule
(``extra1`` to ``extra4``) is timed alone and ``extra0`` and ``extra5`` only in all.

The run on the build for release 1.4 (its top layout, with the lanes' full run passed on their GDS)
was the first run of the session of 2026-12-26 18:51 and ran alone on the machine from start to
end (18:52 to 20:30); beside it ran only file copies at idle I/O priority in its first minutes and
the reading of reports. ``make signoff-top-extra-rules JOBS=12`` in the clean checkout of 1a0b604
that was built, exit 0 after 5,902 s::

    lane run: PASS on this build/flow/ddu_lane/results/ihp-sg13g2/ddu_lane/base/6_final.gds (build/signoff/ddu_lane/report.json)
    PASS  drc          3 of 3 items passed, 5896 s
            note: black boxes, not checked inside: ddu_lane (passed in .../build/signoff/ddu_lane/report.json)
            note: density was not checked

Its report gives ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0
cells differ) and ``deck`` (862 KLayout rules), 0 markers. The checked GDS held 177.8 MB. Every
deck ended with 0 markers; ``extra4`` (LU.c, LU.c1) took 92.5 minutes and set the run's time, and
``extra0`` 65.3. The command again ran four decks at a time: ``extra0``, ``extra1``, ``extra2`` and
``extra4`` from 18:57, the others as those ended. Each deck ran 6 to 28% faster than on release
1.3's layout, which had layout trials beside it for most of its run, so the new layout did
not slow them. There was no marker to fix. Density stays unchecked, as the
metal fill is not in either level.

Gate enables
------------

Release 1.3's gate-enable group read +0.436 ns (setup) and +0.161 ns (hold) flat, where release 1.2
had +0.740 and +0.202. Read on release 1.3's lane (flow's extraction; the lane alone reads 0.11 ns
more than flat): three local gates held the worst setup, ``clockgate$_385`` to ``_387`` (the
covariance update's run count, five or six registers each), at +0.549 to +0.651 ns, and the next
at +1.009. Their enable comes from the pipeline's read register (``u_pipe.read[8]``, clocked at
2.06 ns) through 1.5 ns of buffering of its fanout (six inverters and buffers of sizes 1 to 4, one
driving 0.10 pF) and a comparator ladder of 36 levels (4.25 ns), to a gate clocked at 1.52 ns,
0.55 ns ahead of its registers: the builder had put a pair of inverters behind each of these gates.
The rule of the specification's clock plan on copies' shared enables did not come into it: these
gates are not copies. The worst hold was ``clockgate$_457`` (+0.130 ns), a gate of one L0 register.

- Attempt G1: move the chain of cells that the builder put behind a local gate ahead of it, for the
  gates whose enable had under 0.9 ns after the data paths' repair (49 gates moved). At the tree,
  gate-enable setup +0.751 -> +0.779 ns (the gate's clock came 0.10 ns later, not the pair's
  delay, once the pair drove one pin), skew 0.325 -> 0.425 ns. Dropped.
- Attempt G2: the repair after the tree holds the gate enables 0.5 ns inside the period and 0.1 ns
  beyond hold for that repair alone. Lane final (flow's extraction): setup +0.549 -> +1.053 ns, hold
  +0.130 -> +0.212 ns, the lane's setup +0.391 -> +0.440, skew 0.330 -> 0.337 ns, hold cells 634 ->
  621, +1,490 um2 a lane. Kept.
- Attempt G3: G2 at 0.35 ns: setup +0.546 ns (the same gates, repaired at the tree and lost again
  in routing), for more area than G2. Dropped.

On the build (flat timing across both levels, sign-off parasitics): gate enables setup +0.703 ns,
at the top's ``g_queue[3].u_wbq.g_slot[1].u_gate`` (the lanes' worst now at +1.118 ns on their own
extraction), hold +0.204 ns at ``u_lane0/clockgate$_361``. The hold target of +0.202 ns is met; the
setup target of +0.740 ns is missed by 37 ps at a gate of the top, which G2 left alone (it repairs
the lane). ``release_1_3_gate_enable_slack`` stays in ``signoff/pending`` with these figures.

Clock-tree slew
---------------

Release 1.3's worst clock-tree pins (0.198 ns, the solver's and ``apb_clk``'s leaves) were on long
Metal4 branches: the flow's estimate of the final layout put them at 0.175 to 0.178 ns, above the
0.17 ns aim of the sizing after the tree, and extraction read them 11 to 13% higher (their
capacitance 13.5% above the estimate). The estimate had risen after the sizing: the later repairs'
cells, legalized among the tree's, moved the tree cells and lengthened their nets. With the chains
stitched after the main placement (trial S4) every clock pin of the top read under 0.187 ns but the
APB tree's (0.199 ns at its leaves, 0.190 ns at its root net).

- Attempt C1: aim every tree's sizing at 0.16 ns. Top worst 0.186 ns, but one branch of the core
  tree came 0.3 ns late (skew 0.458 ns against 0.193). Dropped.
- Attempt C2: aim the APB tree alone at 0.155 ns (``CLOCK_SLEW_CLOCK_AIMS``). Top worst 0.1887 ns
  (core leaves), skew 0.213 ns, hold cells 230. Kept.

On the build (``make clock-slew``, sign-off's extraction, every corner and mode): the lane's worst
pin 0.1884 ns (leaves), the top's 0.1971 ns (the solver's leaves, ``clkbuf_leaf_0__00846_``): the
lane meets 0.19 ns, the top misses it. The top's tree on the build is not C2's: with the build's own
lanes (G2) the trunk balance and the tree below it came out otherwise, with a cluster of about 1,600
top registers 0.3 ns later than the rest already at the tree (rest of the top 0.434 ns of skew, flat
clock report), and the solver's leaves at 0.197 ns; C2 with release 1.3's lanes read 0.187 ns
there. The target stays missed (``signoff/pending``).

- Attempt C3 (trial after the release build, on its top layout and its lanes): an ECO stage on the
  routed top, ahead of the routed repair, sizes up each tree cell whose net reads over an aim on
  the extracted layout, routes the touched nets again and extracts. Read first: the flow's
  extraction reads the solver's worst net (``clknet_2_2__f__00846_``, an ``sg13g2_inv_4`` driving
  three tree buffers, one 450 um away) at 0.178 ns where sign-off's reads 0.197 ns, since sign-off's
  extraction gives that net 12.5% more wire capacitance (0.1074 against 0.0955 pF). At an aim of
  0.18 ns the stage found no cell, and the trial reproduced the build's figures exactly (0.1971 ns);
  the aim was set to 0.165 ns on the flow's extraction. Sizing alone (8 cells, ``sg13g2_inv_4`` to
  ``_8`` and one ``buf_1`` to ``buf_2``): worst pin 0.1884 ns (the lanes'; the top 0.1883), but the
  larger cells moved their branches' arrivals: block skew with SRAM pins 0.573 ns against 0.45.
  With the router's own tree balancing on the routed layout after the sizing: block skew 0.333 ns,
  but the balancing sized cells down and 14 pins read over the 0.20 ns limit (0.214 ns). Sized,
  balanced and sized again (8 then 36 cells): worst pin 0.1884 ns (the lanes'; the top's 0.1792),
  block skew with SRAM pins 0.342 ns, setup top +0.243 / flat +0.211 ns, hold top +0.090 / flat
  +0.056 ns, gate enables +0.680 / +0.204 ns (at the same top gate, 23 ps less than the build),
  block power 69.65 mW, top area 626,090 um2 (4,309 less: the balancing took out tree cells). The
  clock-pin target is met this way, but only in a trial on the release build's layout: the release's
  layouts were built before it, and a new build with its DRC run alone needs a session of its own.
  Its ECO stage is not on main, since main now holds the released inputs unchanged.

Area and power
--------------

The build for release 1.4 reads 2,308,951 um2 of standard cells over all levels and 69.74 mW on the
workload, against 2,301,400 um2 with the lockup latches and 69.5 mW: the lanes' gate-enable repair
sized logic up (+1,504 um2 a lane) and the top's tree took 0.215 mW more (section Release 1.3
against the build). Both levels keep setup slack well above their targets (lane +0.492, top +0.287
ns against +0.15), and the repair after the tree gives that slack to no cell: cells off the critical
paths stay at the sizes that synthesis and the repair chose. Two attempts give it back with the
repair's own power recovery after the tree, with the setup margin of that repair (0.3 ns) and the
gate enables' bounds in place, at both levels; each is a trial from the release build's placements
(lane and top), through the tree, routing, the lane's abstract and the top, measured by sign-off's
parasitics, placement, power, slack and electrical checks, the flat timing, clock report and
clock-slew. The block's power is the top's own and four lanes', as the full run sums them (release
build: 9.885 + 4 x 14.964 = 69.74 mW).

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - Release build
     - AP1: recovery after the repair
     - AP2: recovery ahead of the repair
     - AP2 with C3's ECO at the top
   * - area, all levels (2,301,400 um2 and the latches)
     - 2,308,951 (lane 419,638, top 630,399)
     - 2,294,563 (lane 417,845, top 623,181)
     - 2,294,218 (lane 418,010, top 622,176)
     - 2,294,272
   * - block power (69.5 mW)
     - 69.74 (lane 14.964, top 9.885)
     - 69.27 (lane 14.938, top 9.521)
     - 69.26 (lane 14.973, top 9.370)
     - 69.27
   * - setup lane / top / flat (+0.15 / +0.15 / +0.10 ns)
     - +0.492 / +0.287 / +0.252
     - +0.389 / +0.201 / +0.200
     - +0.352 / +0.204 / +0.203
     - +0.352 / +0.205 / +0.203
   * - hold lane / top / flat (+0.04 ns)
     - +0.056 / +0.066 / +0.056
     - +0.016 / +0.070 / +0.017 (missed)
     - +0.051 / +0.092 / +0.051
     - +0.051 / +0.087 / +0.033 (missed, shift)
   * - gate enables flat (+0.740 / +0.202 ns)
     - +0.703 / +0.204
     - +0.857 / +0.205
     - +0.806 / +0.201 (hold missed by 1 ps)
     - +0.811 / +0.201
   * - skew with SRAM pins, lane / block (0.35 / 0.45 ns)
     - 0.312 / 0.447
     - 0.324 / 0.427
     - 0.306 / 0.573 (missed)
     - 0.306 / 0.650 (missed)
   * - worst clock-tree pin (0.19 ns)
     - 0.1971
     - 0.1948
     - 0.1904
     - 0.1833 (lanes; top 0.1800)
   * - sign-off electrical at the top
     - pass
     - fail: ``scan_in[10]``'s net 0.829 ns against 0.75
     - pass
     - pass

- AP1, recovery after the repair, then hold repair again: 927 lane cells resized (822 down; -0.3% of
  area in the repair's count) and 1,026 at the top (854 down). Area and power meet their targets, and the gate enables
  too, but hold at the lane's weight SRAM input (``u_wbuf.head_data[0]`` to ``A_DIN[0]``) fell to
  +0.016 ns at the fast corner: the recovery sized down the cells on hold paths after their repair,
  and the hold repair after it, on the tree's estimate, saw no miss. At the top, ``scan_in[10]``'s
  port net (its first buffer 825 um from the port, as in the build, where it is not among the
  worst) read 0.829 ns after routing. Dropped.
- AP2, recovery ahead of the repair, so that the repair sizes and pads the recovered netlist: hold
  holds (+0.051 ns in the lane), area and power meet their targets and the gate enables' setup its
  target, but the top's tree came out with a late cluster again (the rest of the top 0.573 ns of
  skew against the build's 0.434, block 0.573 ns against 0.45), and the gate-enable hold read
  +0.2009 ns. With C3's routed ECO added at the top, the router's balancing
  undid its round (hold at -0.048 ns and 15 pins over a limit after it) and the skew stayed (0.650
  ns), and a shift-mode hold path to ``out_data[25]`` read +0.033 ns. Dropped.

The recovery meets the area and power targets in both attempts; what each breaks is the top's tree
balance or a hold path, which C3's routed balancing mended only on the release build's own layout.
The three together (recovery ahead of the repair, then C3 at the top with a balance that keeps its
rounds) were not tried: each trial of the top ends with a tree balanced otherwise, and the session's
time went to the release's DRC run. Both rows stay in ``signoff/pending`` with the build's figures.

Antenna diodes at the top
-------------------------

``make antenna-diodes`` on the build's top layout lists 8 diodes (release 1.3: 10), each on a net
that crosses the lanes' or the column's space, with its run::

    ANTENNA_1 on scan_in[7]: driven by port scan_in[7]; received by input4979/A (sg13g2_buf_1);
        routed Metal5 656 um, TopMetal1 673 um
    ANTENNA_2 on scan_in[12]: driven by port scan_in[12]; received by load_slew11441/A
        (sg13g2_buf_2); routed Metal3 95 um, Metal4 38 um, Metal5 606 um
    ANTENNA_3 on scan_in[13]: driven by port scan_in[13]; received by load_slew11444/A
        (sg13g2_buf_2); routed Metal4 39 um, Metal5 579 um
    ANTENNA_4 on _00419_: driven by u_lane1/cand_data[34]; received by rebuffer10771/A
        (sg13g2_buf_2); routed Metal5 33 um, TopMetal1 391 um, TopMetal2 42 um
    ANTENNA_5 on _00393_: driven by u_lane1/cand_data[8]; received by rebuffer12044/A
        (sg13g2_buf_2); routed Metal3 116 um, Metal4 177 um, TopMetal1 67 um
    ANTENNA_6 on _00571_: driven by u_lane2/cand_data[15]; received by rebuffer6307/A
        (sg13g2_inv_1); routed Metal2 104 um, Metal4 310 um, Metal5 129 um
    ANTENNA_7 on _00588_: driven by u_lane2/cand_data[32]; received by rebuffer12075/A
        (sg13g2_inv_1); routed Metal4 99 um, TopMetal1 338 um
    ANTENNA_8 on net5092: driven by u_lane3/scan_out[0]; received by rebuffer6628/A
        (sg13g2_buf_2); routed TopMetal1 138 um, TopMetal2 359 um

Three stand on scan inputs from the south edge, whose first buffer (the port's, or the repair's
``load_slew``) stands 600 to 1,300 um away, beside the lanes or in the column; four on lane outputs to
the column's repair buffers; one on a lane's scan output. Each receiver is a small buffer at the end
of a long run on Metal5 or TopMetal1. A repeater near the receiver would not shorten the run that
the gate sees; one near the driver would, at the cost of the repair's own placement, and no layer
change keeps these nets off the top metals where they cross the lanes. None was removed in this
build; on release 1.3's layout the ten diodes stood on such nets too (263 to 714 um of TopMetal1).

Trials of the scan stitching
----------------------------

Every trial ran the top's layout flow from release 1.3's netlist with release 1.3's lane layout;
skew is the top's own registers at the slow corner (flow's clock report), hold cells the top's,
area the top's standard cells.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stitching
     - Skew, tree / final
     - Hold cells
     - Area
     - Result
   * - release 1.3
     - own chains by domain, after the first placement
     - 0.251 / 0.259 ns
     - 638
     - 628,809 um2
     - reference
   * - S1
     - segments of the flops nearest each lane pin, after the first placement
     - 0.415 / 0.438 ns
     - 925
     - 637,513 um2
     - dropped: the chains held the first placement's arrangement and the candidate FIFOs left
       their lanes (lane 0's 1 mm south); sign-off of the top otherwise passed
   * - S2
     - as S1, after the main placement
     - 0.294 / 0.372 ns
     - 803 (520 at scan data pins)
     - 627,068 um2
     - dropped: neighbours in curve order sat on different clock nets
   * - S3
     - segments from the lane's own queue and FIFO, after the first placement
     - 0.290 / 0.287 ns
     - 584
     - 635,994 um2
     - dropped: the APB registers moved 600 um south of their ports; APB tree 0.233 ns and
       host-link leaves 0.210 ns extracted, over the 0.20 ns limit
   * - S4
     - S3's segments, after the main placement, one clock net's flops in a row
     - 0.179 / 0.193 ns
     - 672 (90 at scan data pins)
     - 626,848 um2
     - kept; with C2 (APB tree aimed at 0.155 ns): 0.213 ns at the final layout, 230 hold cells,
       624,667 um2
   * - S3 with margin 0.2
     - S3, the top's repair after the tree at 0.2 ns of setup in place of 0.3
     - - / 0.293 ns
     - 582
     - -1,490 um2 against S3
     - dropped: setup +0.470 -> +0.302 ns for 0.2% of area

Release 1.3 against the build for release 1.4
----------------------------------------------

Sign-off's full runs, the flat timing and clock report across both levels, ``make clock-slew``,
``make hold-cells``, ``make cell-breakdown`` and ``make check-utilization`` of each build (release
1.3: 263dd44; release 1.4's build: 1a0b604); the targets of release 1.4 in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Build for 1.4
     - Target
   * - longest scan chain (at most 1,150 flops)
     - 2,606
     - 1,097
     - met
   * - scan shift, final netlists; lockup latches at changes of tree
     - passes; 1 top, 1 a lane
     - passes; 15 top, 1 a lane
     - met
   * - shift cycles of one pattern at 25 MHz
     - 2,607 (104.3 us)
     - 1,098 (43.9 us)
     -
   * - top's DRC with the extra rules (all six decks, 0 markers)
     - 0 markers, 106 min (lanes as black boxes)
     - 0 markers, 98 min, alone
     - met
   * - gate enables flat, setup / hold (at least +0.740 / +0.202 ns)
     - +0.436 / +0.161 ns
     - +0.703 / +0.204 ns
     - setup missed
   * - worst clock-tree pin, both levels (at most 0.19 ns)
     - lane 0.186, top 0.198 ns
     - lane 0.188, top 0.197 ns
     - top missed
   * - antenna diodes at the top (traced, at most 10)
     - 10
     - 8, traced
     - met
   * - setup lane / top / flat (at least +0.15 / +0.15 / +0.10 ns)
     - +0.331 / +0.175 / +0.174 ns
     - +0.492 / +0.287 / +0.252 ns
     - met
   * - hold lane / top / flat (at least +0.04 ns)
     - +0.057 / +0.097 / +0.057 ns
     - +0.056 / +0.066 / +0.056 ns
     - met
   * - hold cells a lane / top (at most 634 / 638)
     - 634 / 638
     - 621 / 373
     - met (581 a lane not reached)
   * - placed standard-cell area, all levels (at most 2,301,400 um2 and the latches)
     - 2,301,400 um2
     - 2,308,951 um2 (lane 419,638, top 630,399)
     - missed
   * - power of the block on the workload (at most 69.5 mW)
     - 69.26 mW (lane 14.92)
     - 69.74 mW (lane 14.96)
     - missed
   * - skew with SRAM pins, lane / block (at most 0.35 / 0.45 ns)
     - 0.317 / 0.389 ns
     - 0.312 / 0.447 ns
     - met
   * - skew of the solver / rest of the top, slow
     - 0.170 / 0.236 ns
     - 0.193 / 0.434 ns
     -
   * - core_clk insertion, lane pins (spread), slow
     - 3.204 ns; 0.981 to 0.985 ns
     - 3.126 ns; 0.833 ns (5 ps)
     - met
   * - apb_clk, out_clk insertion / skew, slow
     - 1.795 / 0.098, 1.249 / 0.020 ns
     - 1.628 / 0.140, 1.550 / 0.087 ns
     - met
   * - utilization
     - 56.80%
     - 56.91%
     - met
   * - clock wire model within 10%, lane / top
     - 98.4% / 98.4%
     - 98.2% / 98.6%
     - met
   * - gated share, lane / top
     - 99.46% / 96.73%
     - 99.46% / 96.73%
     - met

Area and power by class (``make cell-breakdown``), a lane and the top, release 1.3 -> the build:

.. list-table::
   :header-rows: 1

   * - Class
     - Lane area (um2)
     - Lane power (mW)
     - Top area (um2)
     - Top power (mW)
   * - flip-flops, lockup latches, synchronizers
     - unchanged
     - unchanged
     - 367,187 -> 367,873
     - 3.745 -> 3.796
   * - clock buffers
     - 8,691 -> 8,691
     - 2.926 -> 2.925
     - 17,823 -> 18,846
     - 2.319 -> 2.534
   * - clock gates
     - unchanged
     - unchanged
     - 4,503 -> 4,627
     - 0.282 -> 0.293
   * - repair buffers
     - 29,252 -> 29,469
     - 1.017 -> 1.033
     - 44,137 -> 44,507
     - 0.793 -> 0.845
   * - hold cells
     - 7,840 -> 7,842
     - 0.052 -> 0.051
     - 5,097 -> 4,075
     - 0.005 -> 0.002
   * - other logic
     - 160,324 -> 161,650
     - 2.604 -> 2.634
     - 182,745 -> 183,287
     - 2.129 -> 2.123
   * - all standard cells
     - 418,134 -> 419,638
     - 14.903 -> 14.945
     - 628,864 -> 630,399
     - 9.568 -> 9.885

A lane grows by 1,504 um2, most of it in the logic that the gate-enable repair (G2) sized up, and
the top by 1,535 um2: 14 more lockup latches (counted among the flip-flops, with their ties), four
more copies of local gates (150 gates against 146) and the clock buffers of the top's tree
(+1,023 um2), against 1,022 um2 fewer hold cells. The block's power rises by 0.48 mW: 0.17 mW in the lanes' resized logic
and 0.32 mW at the top, two thirds of it in the clock buffers of the top's tree, which stands
otherwise than release 1.3's (above). The area and power targets are missed; the attempts at them
are in section Area and power, and both stand in ``signoff/pending``.

Worst paths (flat, sign-off parasitics)::

    PASS func slow_1p08V_125C setup: worst slack 0.2515 ns at g_cand[0].u_cand.g_entry[2].record[47]$_DFF_P_/SCD
    PASS func fast_1p32V_m40C hold: worst slack 0.0563 ns at u_lane1/g_cov[1].u_macro.u_macro/B_DIN[7]
    PASS shift fast_1p32V_m40C hold: worst slack 0.0563 ns at u_lane0/g_cov[1].u_macro.u_macro/B_DIN[7]
    PASS func slow_1p08V_125C setup of path group gate_enable: worst slack 0.7032 ns at g_queue[3].u_wbq.g_slot[1].u_gate.u_cell/GATE
    PASS func fast_1p32V_m40C hold of path group gate_enable: worst slack 0.2038 ns at u_lane0/clockgate$_361/GATE

The flat worst setup path now runs in the functional mode from the top's ``scan_in[1]`` port on
the south edge, through its port buffer and four inverters across the block, to the scan data pin
of the first flop of chain 1's segment, in lane 0's candidate FIFO at the north end: as release
1.2's ``scan_in[0]`` path did into lane 0, it is timed because the library's scan-data checks carry
no condition, against the port's functional budget (specification, Scan), and is kept timed. Sign-off's own worst: lane +0.492 / +0.056 ns,
top +0.287 / +0.066 ns.


Release runs
------------

``signoff run signoff/ddu_lane.toml --release`` passed in 22 minutes::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff run signoff/tours_ddu.toml --release``, started at 17:54 beside the own checks,
passed in 35 minutes::

    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS tours_ddu: 31 passed; not applicable: frozen, rebuilt, faults
