Release 1.3
===========

Release 1.3 builds each level's clock trees to the 0.20 ns clock-path slew limit with the tree
builder, on a wire model that foretells sign-off's extraction, and balances them; the slew repair
of release 1.2 and its buffers at the SRAM clock pins are gone. The function at the ports, the RTL,
the locked testbench and both synthesized netlists are release 1.2's (the netlists byte for byte).

It was built from a clean checkout into an empty build folder and signed off there::

    make final-top
    make signoff SIGNOFF_RECORD=--record
    make signoff-top-extra-rules JOBS=4
    signoff run signoff/ddu_lane.toml --release -j 4 --out build/signoff/ddu_lane_release
    signoff run signoff/tours_ddu.toml --release -j 4 --out build/signoff/tours_ddu_release
    make skew-sources-lane flat-paths-scan-in doc-images doc-pins

The checkout was of commit 18ffee8; ``make final-top`` built both levels there. Commit 263dd44 then
lowered the top's slew aim alone (its config), the checkout was brought to it, and ``make
final-top`` built the top again; the lane's inputs are the same at both commits, so its layout is
the one that 263dd44 builds. ``make signoff`` ran at 263dd44 and took 102 minutes. A
first ``make signoff`` at 18ffee8 was stopped in the lane's run when the extra-rules run beside it
was stopped, and started again. The commits after 263dd44 change no input of the layouts or of the
sign-off runs: documents and records.

Verdicts
--------

From the lane's full run::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  sdc          20 of 20 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS ddu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

from the top's::

    PASS  slack        42 of 42 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed, 1317 s
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS tours_ddu: 30 passed; not applicable: frozen, rebuilt, faults, record

and from the lane's release run::

    SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both release runs passed (section Release runs). Every own check of ``make signoff``
passed (flat timing, clock report, gated share, TopMetal2, hold cells, utilization, scan shift of both
final netlists, four-state checks, pin antennas, cell breakdown, clock slew, clock wire model), and
every selftest saw its bad inputs fail.

What changed against release 1.2
--------------------------------

- The router's estimates, in every stage of the layout flow and in the project's own router scripts,
  come from the kit's extraction rules, with the kit's 20 ohm cuts (``tools/``), in place of the
  platform's per-layer fit. ``make clock-wire-model`` measures it on both final layouts.
- The tree builder gets the constraints' 0.20 ns clock-path limit as its limit at the register pins
  and balances within 0.1 ns without trading skew for the data paths. The slew repair after the tree
  and the buffers in front of the SRAM clock pins are gone.
- Local gates: before the tree is built, a gate whose registers lie wider than the specification's
  reach (100 um in the lane, 300 um at the top) is copied, with its enable, test enable and clock,
  its registers are split into groups that keep the reach, and every local gate stands at the centre
  of its registers (``flow/scripts/local_gates.tcl``, gates found by query).
- The lane's tree is built with its clock pin driven as the top's trunk drives it (``sg13g2_buf_16``);
  after the tree the regional gate stands beside the pin, one ``sg13g2_buf_8`` beside the pin drives
  the ungated branch and one beside the gate the gated branch, so that the constraints' outside driver
  (``sg13g2_buf_2``) meets the clock-path limit on the pin's net. The lane's clock report gives the
  lane's insertion with the trunk's driver too, and the top's trunk balance reads that figure.
- Where the builder drove the regional gate through its buffers, buffers behind the gate give the
  gated branch back that delay once the gate is joined to the clock pin (none were needed in the
  release build).
- After the builder and the balancing, tree nets over 0.17 ns on the estimate are sized up, the tree
  is balanced again and sized once more; at the top the tree's nets route on Metal2 to Metal5.
- In the shift mode, buffers at the scan input of the APB and host-link root muxes bring their
  registers to the core registers' mean arrival, so that the paths between the domains need no hold
  cells for it; the shift-mode slew repair of the scan clock's wires at the top aims at 0.18 ns.
- The repair after the tree keeps 0.3 ns of setup in hand at both levels (it kept none).
- ``make clock-wire-model`` (with its selftest) is one of the own checks.

The RTL, the locked testbench and the function at the ports are release 1.2's; the lane's
synthesized netlist is byte for byte release 1.2's.

The wire model of the clock nets
--------------------------------

``flow/scripts/clock_wire_model.tcl`` reads every clock net of a final layout twice at the slow
corner: with the placement estimate of a wire model, and with sign-off's extraction of the same
layout (its SPEF of the slow corner). For each net it takes the worst slew at its loads and its stage
delay (the driver's clock input to its latest load), and it records the net's routed length on each
layer and its cuts. A net's segment is trunk (driven by a port or a trunk cell), gates (driven by a
clock gate), leaves (a register, latch, SRAM or lane clock pin among its loads) or branches (the
rest). The ratio is estimate over extraction; "within 10%" counts the nets with a slew ratio from
0.9 to 1.1.

Release 1.2's layouts, with the platform's wire values that release 1.2 was built with (the
sign-off extraction of the release 1.2 build)::

    ddu_lane   trunk    slew  nets     1  ratio min 1.132 p5 1.132 median 1.132 p95 1.132 max 1.132  within 10%:   0.0%
               gates    slew  nets   470  ratio min 0.873 p5 0.925 median 0.976 p95 1.030 max 1.065  within 10%:  98.9%
               branches slew  nets   295  ratio min 0.727 p5 0.780 median 0.931 p95 1.039 max 1.158  within 10%:  64.1%
               leaves   slew  nets   592  ratio min 0.931 p5 1.006 median 1.052 p95 1.154 max 1.373  within 10%:  85.0%
               all      slew  nets  1358  ratio min 0.727 p5 0.876 median 1.011 p95 1.114 max 1.373  within 10%:  85.2%
               branches delay nets   295  ratio min 0.840 p5 0.871 median 0.949 p95 1.014 max 1.072  within 10%:  88.1%
               leaves   delay nets   592  ratio min 0.923 p5 0.956 median 1.015 p95 1.061 max 1.142  within 10%:  99.3%
    tours_ddu  trunk    slew  nets    10  ratio min 0.973 p5 0.973 median 1.751 p95 1.958 max 1.958  within 10%:  50.0%
               gates    slew  nets   134  ratio min 0.878 p5 0.927 median 0.986 p95 1.021 max 1.041  within 10%:  97.8%
               branches slew  nets   856  ratio min 0.704 p5 0.881 median 0.965 p95 1.024 max 1.240  within 10%:  89.8%
               leaves   slew  nets  1078  ratio min 0.882 p5 0.972 median 1.030 p95 1.132 max 1.273  within 10%:  89.9%
               all      slew  nets  2078  ratio min 0.704 p5 0.906 median 0.999 p95 1.110 max 1.958  within 10%:  90.2%

Why they differ. The platform's values are a fit to other designs: ``set_wire_rc -clock`` at
2.49 ohm/um and 0.145 fF/um for the nets at the registers, and per-layer values (Metal2 2.54 ohm/um
and 0.169 fF/um down to Metal5 0.68 ohm/um and 0.086 fF/um) by which the router's estimator prices a
clock net above the leaves on the layers it will be routed on. The kit's extraction rules (the file
that sign-off extracts with) give every signal layer from Metal2 to Metal5 0.44 ohm/um at the
routing width of 0.2 um, and the cuts Via1 to Via4 take 20 ohm each in sign-off's extraction and in
the kit's technology LEF, against the platform's 2 ohm. The router gives the lane's clock nets these
layers (share of routed length, release 1.2):

==========  =======  =======  =======  =======  ==============  =============
Segment     Metal2   Metal3   Metal4   Metal5   routed length   cuts a net
==========  =======  =======  =======  =======  ==============  =============
gates       45%      50%      2%       2%       3,561 um        3.7
branches    2%       3%       29%      67%      60,930 um       15.2
leaves      25%      21%      23%      30%      48,170 um       15.3
==========  =======  =======  =======  =======  ==============  =============

A least-squares fit of the extracted wire capacitance of the lane's clock nets over their routed
length on each layer gives 0.128 (Metal2), 0.156 (Metal3), 0.135 (Metal4) and 0.138 fF/um (Metal5),
with a median error of 8% a net. So the long branches, two thirds on Metal5, were priced at
0.086 fF/um against some 0.14 and read down to 0.73 times their extracted slew, and the leaves,
priced at five times the resistance of their layers, read up to 1.37 times high; their estimated
wire capacitance was also 1.20 to 1.31 times the extracted (median by fanout), at a per-micron value
near the fit's, so the estimate's length of these short many-pin nets exceeds the routed one. At the
top the trunk's nets on TopMetal1 and TopMetal2 read up to 1.96 times high. Detours of the routed
nets against their estimated length were not measured.

The flow's wire model is now the kit's extraction rules, loaded into the router's estimator
(``tools/``), with the kit's 20 ohm cuts. On release 1.2's layouts it gives 98.7% of the lane's clock
nets and 95.1% of the top's within 10% (branches of the top 88.9%: nets that run over the lanes on
TopMetal1, whose estimate stays 0.7 times low), and one set of per-layer values fitted to the
extraction (resistance from the rules, capacitance from the fit above) 91.8% of the lane's.
``make clock-wire-model`` judges both final layouts of each build, and fails under 95%.

On release 1.3's final layouts, with sign-off's extraction (``make clock-wire-model``)::

    ddu_lane   gates    slew  nets   532  ratio min 0.909 p5 0.961 median 1.000 p95 1.032 max 1.069  within 10%: 100.0%
               branches slew  nets   731  ratio min 0.829 p5 0.922 median 0.991 p95 1.029 max 1.061  within 10%:  97.5%
               leaves   slew  nets   523  ratio min 0.861 p5 0.942 median 1.003 p95 1.070 max 1.158  within 10%:  98.1%
               all      slew  nets  1787  ratio min 0.829 p5 0.934 median 0.997 p95 1.042 max 1.158  within 10%:  98.4%
               branches delay nets   731  ratio min 0.816 p5 0.934 median 0.993 p95 1.022 max 1.041  within 10%:  98.6%
    tours_ddu  trunk    slew  nets    10  ratio min 0.901 p5 0.901 median 0.996 p95 1.343 max 1.343  within 10%:  90.0%
               gates    slew  nets   146  ratio min 0.904 p5 0.966 median 0.994 p95 1.012 max 1.040  within 10%: 100.0%
               branches slew  nets   569  ratio min 0.725 p5 0.906 median 0.970 p95 1.002 max 1.019  within 10%:  96.0%
               leaves   slew  nets   907  ratio min 0.865 p5 0.947 median 0.998 p95 1.043 max 1.088  within 10%:  99.8%
               all      slew  nets  1632  ratio min 0.725 p5 0.926 median 0.988 p95 1.035 max 1.343  within 10%:  98.4%

Both levels pass at 98.4% against the 95% asked. The nets furthest off remain a few of the top's
branches (ratio down to 0.725) and one trunk net read 1.34 times high.

The trees as built
------------------

The tree builder builds each level's trees with its skew bound of 0.1 ns, its slew limit at the
register pins of 0.20 ns (its leaves aim at 0.154 ns) and without trading skew for timing. At the
top it builds them level by level below the trunk, which the trunk script builds and places. What
changed after the builder, from the flow's logs of the release build:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step after the builder
     - Lane (each)
     - Top
   * - regional gate joined to the clock pin or root net (clock plan)
     - gate moved beside the pin; one ``sg13g2_buf_8`` beside the pin for the ungated branch and one
       behind the gate for the gated branch
     - the solver's gate joined to ``clock_top_root``
   * - buffers behind the regional gate (regional gate delay)
     - none (gated registers 0.028 ns ahead of the ungated on average)
     - none (0.021 ns)
   * - balancing (``repair_clock_tree``), first pass
     - 75 and 8 cells and connections changed in two rounds
     - none
   * - slew sizing to 0.17 ns, balancing, sizing again
     - 12 cells sized up; the balancing changed 65 and 28; 14 sized up again
     - 2 cells sized up and one buffer behind the solver's gate (its net read 0.220 ns); balancing
       changed none; none sized again
   * - trunk balance
     - (none in the lane)
     - one buffer ahead of each lane-pair buffer: the lane pins 0.140 ns later, the top's registers
       0.087 ns ahead of the lanes' on the estimate
   * - shift mode, scan clock wires to the root muxes
     - (the lane has no root mux)
     - 7 cells sized up on the scan clock's wires (repair buffers on ``scan_clk``'s net, which the
       functional mode times as data); 6 buffers at the APB mux's scan input and 10 at the host-link
       mux's
   * - SRAM clock pins
     - no buffers (release 1.2: 8); the builder balances them with their models' clock pin insertion,
       0.13 ns ahead of the registers' mean
     - (no SRAM at the top)

Why the builder left them. The regional gate stands first behind the clock pin by the clock plan,
which the builder does not know; it drives the gate like any sink. Its slew aim holds at the
register pins only, and in the lane the nets that end at local gates' clock pins came out up to
0.195 ns on its estimate, the ones that the sizing takes. The balancing resizes cells to even the
branches and gives back some of that sizing, which the second sizing takes again. The trunk and its
balance are the trunk script's, outside the builder. The shift mode's scan clock reaches the root
muxes on wires that the functional mode times as data, which the builder never sees.

Local gates: the lane's 469 gates became 531 (57 gates split into 62 copies), the top's 133
became 145 (11 gates into 12 copies); every local gate stands at the centre of its registers, at
most 100.0 um (lane) and 291.5 um (top) from the farthest when they were split, 101.5 um in the lane after legalization. No leaf net of the lane mixes registers
with gate clock pins (573 leaf nets of registers only), in release 1.2 (595) as now, so the
registers that hang directly on the regional gate have leaf clusters of their own; their spread is
given below.

Slew, skew and insertion, release 1.2 against 1.3
-------------------------------------------------

Sign-off parasitics, slow corner; clock slew from ``make clock-slew``, skew and insertion from the flat
clock report (``make clock-report``), skew sources from ``make skew-sources-lane`` (flow's extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - worst clock-tree pin, lane in the block (gates, leaves)
     - 0.137, 0.165 ns
     - 0.178, 0.186 ns
   * - worst clock-tree pin, lane alone (trunk, gates, leaves)
     - 0.174, 0.175, 0.175 ns
     - 0.108, 0.178, 0.186 ns
   * - worst clock-tree pin, solver (gates, leaves)
     - 0.125, 0.149 ns
     - 0.159, 0.198 ns
   * - worst clock-tree pin, rest of the top on core_clk (trunk, gates, leaves)
     - 0.090, 0.127, 0.146 ns
     - 0.090, 0.190, 0.191 ns
   * - worst clock-tree pin, shift clock at the top (trunk)
     - 0.110 ns
     - 0.166 ns
   * - worst clock-tree pin, apb_clk, out_clk (leaves)
     - 0.159, 0.123 ns
     - 0.198, 0.183 ns
   * - clock slew at the typical corner, lane / top (sign-off clocks)
     - 80 / 72 ps
     - 106 / 102 ps (sign-off's 150 ps)
   * - lane register skew, with SRAM pins (flat, limit 0.6)
     - 0.508 (0.508) ns
     - 0.305 (0.317) ns
   * - solver / rest of the top / whole block with SRAM pins
     - 0.390 / 0.459 / 0.567 ns
     - 0.170 / 0.236 / 0.389 ns
   * - core_clk insertion, slow / fast
     - 2.878 / 1.179 ns
     - 3.204 / 1.271 ns
   * - lane clock pins, slow (spread)
     - 0.849 to 0.857 ns (7 ps)
     - 0.981 to 0.985 ns (3 ps)
   * - apb_clk, out_clk insertion and skew
     - 1.818 / 0.204, 1.452 / 0.117 ns
     - 1.795 / 0.098, 1.249 / 0.020 ns
   * - lane: spread inside a leaf cluster (flow's extraction)
     - 0.002 ns
     - 0.004 ns
   * - lane: branch means below the gates
     - 1.624 to 2.053 ns (0.43)
     - 1.904 to 2.210 ns (0.31)
   * - lane: spread of the registers directly under the regional gate
     - 0.356 ns
     - 0.167 ns
   * - lane: SRAM clock pins against the registers' mean
     - 0.221 ns ahead
     - 0.132 ns ahead
   * - lane: local gate to its registers, median, 90%, largest
     - 20.9, 83.5, 1,440 um
     - 18.1, 42.5, 101.5 um

The insertion rose because the trunk balance now delays the lane pins by one buffer (the top's
tree came 0.05 ns later than the lanes'), and the lane's tree is built for its clock pin as the
trunk drives it. Every pin stays under 0.20 ns; the closest are the top's leaves, 0.198 ns.

Hold cells, area and power by class
-----------------------------------

From ``make cell-breakdown`` (final layouts, sign-off power of the workload run) and ``make
hold-cells``:

.. list-table::
   :header-rows: 1

   * - Class, per level
     - Release 1.2: lane / top
     - Release 1.3: lane / top
   * - clock buffers, cells
     - 887 / 1,948
     - 1,254 / 1,502
   * - clock buffers, area
     - 10,072 / 23,858 um2
     - 8,691 / 17,823 um2
   * - clock buffers, power
     - 3.905 / 2.499 mW
     - 2.926 / 2.319 mW
   * - clock gates, cells, area, power
     - 470, 14,497 um2, 1.372 mW / 134, 4,133 um2, 0.257 mW
     - 532, 16,409 um2, 1.527 mW / 146, 4,503 um2, 0.282 mW
   * - repair buffers, area
     - 30,985 / 47,084 um2
     - 29,252 / 44,137 um2
   * - hold cells, count and area
     - 581, 6,985 um2 / 846, 8,813 um2
     - 634, 7,840 um2 / 638, 5,097 um2
   * - all standard cells, area
     - 419,311 / 637,658 um2
     - 418,134 / 628,864 um2
   * - all standard cells, power
     - 15.853 / 9.665 mW
     - 14.903 / 9.568 mW

Over all levels the clock buffers take 52,587 um2 and 14.02 mW (release 1.2: 64,146 um2 and
18.12 mW): the tree is built with its cells at their loads, without the sizing up to an aim of
0.12 ns. The copies of the local gates add 1,912 um2 and 0.155 mW a lane. Placed standard-cell area
over all levels 2,301,400 um2 (2,314,901), block power on the workload 69.26 mW (73.15). Hold cells
fell at the top (the shift-mode balance of the root muxes) and rose in the lane, all of it toward
the SRAM inputs (309 cells, 268 in release 1.2 of a lane's 581), whose clock pins now sit 0.13 ns
ahead of the registers' mean where release 1.2's buffers held them up to 0.5 ns ahead.

Worst paths
-----------

Sign-off's setup slack is +0.331 ns in the lane and +0.175 ns at the top, hold +0.057 and +0.097 ns
(fast corner). Flat across both levels (``make flat-timing``)::

    PASS func slow_1p08V_125C setup: worst slack 0.1739 ns at u_solver.u_mult_z.product[41]$_DFF_P_/D
    PASS func fast_1p32V_m40C hold: worst slack 0.0573 ns at u_lane1/g_cov[1].u_macro.u_macro/B_DIN[7]
    PASS shift fast_1p32V_m40C hold: worst slack 0.0573 ns at u_lane1/g_cov[1].u_macro.u_macro/B_DIN[7]
    PASS func slow_1p08V_125C setup of path group gate_enable: worst slack 0.4355 ns at u_lane0/clockgate$_387/GATE
    PASS func fast_1p32V_m40C hold of path group gate_enable: worst slack 0.1605 ns at u_lane2/local_gate_copy_55/GATE

Release 1.2's flat worst path, into lane 0's ``scan_in[0]`` in the functional mode, read again
(``make flat-paths-scan-in`` on a trial layout of this flow; flow's extraction): the top takes
``scan_in[0]`` from its south-edge port through its port buffer and four repeaters (about 1.25 ns)
across the block to lane 0 at its north edge, where the lane's port buffer and two repeaters (about
1.1 ns) reach the first flop of chain 0 at its scan data pin; the capture flop is clocked 0.31 ns
before the register that the input budget counts from. The function does not use this path: in the
functional mode ``scan_en`` is 0 by the specification's case analysis and reaches every flop's scan
enable, so the scan data pin never reaches the flop's state, but the library's setup and hold checks
on that pin carry no condition, so the timer times it against the functional budget. It is kept
timed, with no exception; with the skew that release 1.2 gave away returned it is no longer the
worst path, and release 1.3's flat worst path is the solver's multiplier, as in release 1.1.

The gate-enable group fell from +0.740 to +0.436 ns (setup) and from +0.202 to +0.161 ns (hold):
the local gates now stand at their registers, away from their enable registers, and the copies share
one enable. That misses the target "not less"; no attempt was made at it in this release (listed).

Trials and attempts
-------------------

Every trial below ran the layout flow from release 1.2's netlists (the same as this release's) and
was judged on the flow's own extraction at clock tree, global route or the final stage, unless a
sign-off figure is named. Figures of the flow's extraction are not sign-off figures.

Building the tree (lane, from release 1.2's placement):

- T1, the wire model alone with the builder's limit at the register pins (0.20 ns, skew bound
  0.2 ns), the gate moved as before and no repair: register and SRAM skew 0.352 ns, setup +0.468 ns.
  The builder had driven the regional gate through buffers that the move took away, so the gated
  registers were 0.383 ns ahead of the ungated ones on average; four buffers behind the gate gave
  that back (regional gate delay).
- T2, skew bound 0.1 ns: 0.262 ns; a bound of 0.05 ns built the same tree.
- T3, the builder without trading skew for timing (``-no_timing``) and a bound of 0.1 ns: 0.249 ns,
  but setup +0.128 ns on a gate enable; with 0.3 ns of setup kept in hand by the repair after the
  tree, +0.362 ns and 418,141 um2 (kept).
- T4, the builder trading skew for timing with the same margin: 0.253 ns, 422,485 um2 and 720 hold
  cells (not kept).

Top (with the T3 lane):

- T5, local gates at a reach of 100 um at the top: 73 of 133 gates split into 254 copies; the top's
  trunk script listed the tree's nets before the copies existed, so their nets got no tree and the
  shift-mode slew repair found 1.275 ns on one (mended: the copies come first). With the copies'
  nets built: 1,148 repair buffers after the tree (637 at 300 um), 653,525 um2 at the top, and 901
  shift-mode hold cells.
- T6, the shift-mode hold: in the shift mode the APB and host-link trees were 0.7 to 1.0 ns ahead of
  the core tree and the paths between them, through the synchronizers, missed hold by up to 0.9 ns
  before repair. Buffers at the muxes' scan inputs (shift balance) cut the shift-mode hold cells from
  901 to 211.
- T7, the lane's insertion as the top reads it: the lane's constraints drive its clock pin with
  ``sg13g2_buf_2``, and its clock report gave 0.22 ns more insertion than the lane has behind the
  trunk's ``sg13g2_buf_16``; the top balanced against it came 0.4 ns late (whole-block skew
  0.644 ns). Driving the lane's clock pin with ``sg13g2_buf_16`` in the constraints gave 0.359 ns
  with SRAM pins, 597 hold cells a lane and 631 at the top, but fails the sign-off command's
  constraints check, which holds every input to the specification's outside driver (a sign-off run
  of that lane, stopped after the check: ``sdc`` 18 of 20). With ``sg13g2_buf_2`` kept and the trunk's
  driver used for the balance alone, the lane's tree came 0.34 ns deeper (builder's latency 2.13 to
  2.31 ns against 1.79 to 1.98), and the deeper trees took 721 hold cells a lane and 1,266 at the
  top, 2,320,753 um2 in all (a full build, stopped). The release builds the tree with the trunk's
  driver and puts the regional gate and two ``sg13g2_buf_8`` beside the pin (see What changed).

Hold cells in a lane (target: no more than release 1.2's 581):

- A1, the release build: 634 (309 toward the SRAM inputs, 269 toward registers; release 1.2 268 and
  267). The SRAM clock pins now sit within the registers' spread, 0.13 ns ahead of their mean, where
  release 1.2's buffers held them up to 0.5 ns ahead; their address and data inputs take the
  difference. Moving them 0.1 ns earlier would put the lane's skew with SRAM pins (0.317 ns) over the
  0.35 ns target.
- A2, hold margin 0.08 ns instead of 0.1 (on the T7 lane with ``sg13g2_buf_16``): 595 cells, and the
  sign-off command's slack check (``--only slack``) gave hold +0.030 ns, under the 0.04 ns target.
- A3, setup kept in hand 0.2 ns instead of 0.3 (same lane): 608 cells.

The target stays missed and is listed in ``signoff/pending``.

The residual slew aim (lane; each from the release's placement, flow's extraction):

- S1, no sizing after the builder (the first release build): one leaf buffer (``sg13g2_buf_1``)
  driving two clock gates read 0.194 ns after the tree step and 0.220 ns in sign-off's extraction;
  ``make clock-slew`` failed on five lane pins (the build was not released).
- S2, aim 0.18 ns, sized after the balancing: the balancing took that buffer back to its first size
  (0.207 ns extracted by the flow); sizing once more after the balancing held it, but another net,
  0.178 ns after the tree step, read 0.182 ns on the final layout and 0.202 ns extracted, as the
  repairs' cells were legalized among the tree's cells.
- S3, aim 0.16 ns: 33 cells sized high in the tree, and the skew rose to 0.376 ns (0.502 ns with a
  second round of sizing after the balancing).
- S4, aim 0.17 ns on the global routes' estimate after global routing: 11 cells sized, worst clock
  net 0.173 ns, but the skew rose from 0.244 to 0.353 ns, with no balancing at that stage.
- S5, the builder's own leaf-gate marking (``set_cts_config -leaf_gates``) on the local gates: the
  builder built no tree behind them (291 clock cells in the lane, 0.309 ns at the registers).
- S6, aim 0.17 ns after the builder, balanced, and sized once more (kept): 12 and 14 cells sized in
  the two rounds, worst clock net 0.177 ns on the flow's extraction, skew 0.330 ns there.

Release runs
------------

``signoff run signoff/ddu_lane.toml --release`` passed in 25 minutes::

    PASS  record       37 of 37 items passed
    SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff run signoff/tours_ddu.toml --release``, started at 11:26 beside the own checks,
passed in 34 minutes::

    PASS  record       38 of 38 items passed
    SIGNOFF PASS tours_ddu: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC with the kit's extra rules
----------------------------------------

``make signoff-top-extra-rules`` was started on the final top layout at 10:02 beside the full runs.
The sign-off command runs its six decks four at a time and reads their reports when all have
ended. At 12:03, after two hours, one deck (``extra0``) had ended and made way for ``extra3``, and
``extra1``, ``extra2``, ``extra3`` and ``extra4`` were running, with ``extra5`` waiting; no marker
count had been read. The run was still going when the release landed: it is a check not finished,
and it stays listed with the time it had. Release 1.2's layout had four of six decks at 0 markers
after 3 hours and 15 minutes; release 1.1's passed with 0 markers in 118 minutes.
