Release 1.2
===========

Release 1.2 was built from a clean checkout of commit f2a9d36 into an empty build folder and signed
off there::

    make signoff SIGNOFF_RECORD=--record
    signoff run signoff/ddu_lane.toml --release -j 4 --out build/signoff/ddu_lane_release
    signoff run signoff/tours_ddu.toml --release -j 4 --out build/signoff/tours_ddu_release
    make signoff-top-extra-rules JOBS=4
    make doc-images doc-pins

``make signoff`` took 95 minutes. Both levels gave ``SIGNOFF PASS`` and every own check passed, but
one selftest failed: the writer of the hold-cells selftest could not take the hold cells out of its
copy of the lane where they feed a port buffer, which the flow holds against every edit, so the
selftest stopped before it checked anything. Commit 1ef1abb changes that test script alone, and
``make hold-cells-selftest`` then passed on the release build. ``runs/signoff.csv`` is the record
that the full runs wrote. The release runs read the same layouts. The commits after f2a9d36 change
no input of the layouts or of the sign-off runs: the area breakdown's classes (commit 0d8e5ca, run
again on the release build), the hold-cells selftest's writer, documents and records.

A second clean checkout, of commit 1ef1abb, was built by ``make signoff`` without
``SIGNOFF_RECORD`` to see the selftest pass in a full run. Its lane gave release 1.2's figures
exactly (cell area 419,311 um2, power 15.872 mW, setup slack +0.075977 ns, wire length), but the
sign-off command's record check failed, 33 of 37 items, because that commit still held release
1.1's ``runs/signoff.csv``; ``make`` stopped there, so that run reached neither the top nor the own
checks. The release 1.2 record is committed since.

What changed against release 1.1
--------------------------------

- Every mode's constraints at both levels limit the transition to 0.20 ns on clock paths and to
  0.75 ns on data paths (timing budgets, Slew limits).
- Every lane port but ``core_clk`` has one ``sg13g2_buf_2`` at its pin, placed before global
  placement on the free sites nearest the pin and held there. The floorplan check bounds the
  distance at 25 um (specification, Floorplan).
- After the tree is built, each tree cell whose net is slower than 0.12 ns on the placement's
  estimate is sized up, a gate or mux gets a buffer halfway to its loads, and a cell of the largest
  size one halfway to its slowest load; the top repairs the shift clock in its shift session too.
- A buffer goes in front of each SRAM clock pin that leads the lane's latest register by more than
  0.5 ns.
- After global routing, the nets that ``scan_mode`` and ``scan_en`` reach are repaired once more
  with their case analysis lifted, 40% of the limit in hand and wires cut at 300 um.
- ``make clock-slew`` reads the slew at every clock-tree pin of both final layouts, in both modes at
  the slow, typical and fast corners, and runs among the own checks.

Verdicts
--------

From the lane's full run::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 3168 s
    SIGNOFF PASS ddu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

from the top's::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1504 s
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS tours_ddu: 30 passed; not applicable: frozen, rebuilt, faults, record

and from the release runs, which took 27 and 34 minutes::

    ddu_lane:  PASS  record       37 of 37 items passed
               SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tours_ddu: PASS  record       38 of 38 items passed
               SIGNOFF PASS tours_ddu: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC with the kit's extra rules (``make signoff-top-extra-rules``) was started on the release
layout beside the full runs and had not finished when the release landed, after 3 hours and 15
minutes: four of its six decks had ended with 0 markers (``extra1``, ``extra2``, ``extra3`` and
``extra5``, the last with every rule at 0 errors), and two were still running. Release 1.1's layout
passed it with 0 markers. It stays open.

Own checks
----------

Excerpts of ``make signoff``'s own checks on the release layouts::

    flat: PASS func slow_1p08V_125C setup: worst slack 0.0155 ns at u_lane0/u_pipe.qb6[1]$_DFFE_PP_/SCD
    flat: PASS func fast_1p32V_m40C hold: worst slack 0.0533 ns at u_lane2/g_cov[2].u_macro.u_macro/A_ADDR[2]
    flat: PASS shift fast_1p32V_m40C hold: worst slack 0.0443 ns at u_apb.sig0[6]$_DFF_PP0_/D
    PASS slow_1p08V_125C lane clock pin spread 0.007 ns, limit 0.150 ns
    PASS slow_1p08V_125C whole block on core_clk insertion from the port 2.878 ns, limit 5.100 ns
    PASS slow_1p08V_125C u_lane0 skew with SRAM pins 0.508 ns, limit 0.600 ns
    PASS slow_1p08V_125C whole block on core_clk skew with SRAM pins 0.567 ns, limit 0.800 ns
    clock-slew: PASS every clock pin of both levels within its limit
    gated share: pass 17295 of 17548 flops gated over 4 lanes and the top, 98.5582%, target 90.0%
    utilization: pass 57.00% ((4 x 801292 + 637658) um2 over a core of 6742280 um2), target 56.0% +- 1.5
    cell breakdown: pass ddu_lane, 419311 um2 and 15.853 mW of standard cells, as the sign-off report gives
    cell breakdown: pass tours_ddu, 637658 um2 and 9.665 mW of standard cells, as the sign-off report gives
    pin antenna: pass, 197 inputs with gate area, 196 of them with a diode, and 174 outputs with diffusion area

The flat setup slack of +0.0155 ns is a path into lane 0's ``scan_in[0]`` in the functional mode,
where the chains carry functional data; the top drives that pin through a chain of repeaters that
crosses the block. The setup margin on the solver's multiplier, +0.153 ns flat in release 1.1, is
not the worst path any more. The lane's own worst setup path (+0.076 ns at sign-off) is a gate
enable, from a register behind the regional gate and a local gate to another local gate's enable.

Clock slew by region and segment
--------------------------------

Worst slew at the slow corner, rise or fall, from the clock slew check. Release 1.1's figures come
from the same check run on release 1.1's sign-off layouts and extraction with release 1.2's
constraints, which set the limit that release 1.1 did not have. The limit is 0.20 ns; both modes
give the same figures where a region carries both clocks, and the four lanes the same within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Region
     - Segment
     - Release 1.1 (ns)
     - Release 1.2 (ns)
   * - each lane, in the block
     - gates
     - 0.435
     - 0.137
   * - each lane, in the block
     - leaves
     - 0.434
     - 0.165
   * - lane alone (clock pin from the constraints' driver)
     - trunk, gates, leaves
     - 0.179, 0.435, 0.434
     - 0.174, 0.175, 0.175
   * - solver
     - gates, leaves
     - 0.200, 0.226
     - 0.125, 0.149
   * - rest of the top, ``core_clk``
     - trunk, gates, leaves
     - 0.089, 0.244, 0.255
     - 0.090, 0.127, 0.146
   * - rest of the top, ``scan_clk`` (shift)
     - trunk, gates, leaves
     - 0.772, 0.244, 0.318
     - 0.110, 0.127, 0.159
   * - ``apb_clk``
     - trunk, gates, leaves
     - 0.104, 0.243, 0.243
     - 0.096, 0.122, 0.159
   * - ``out_clk``
     - trunk, gates, leaves
     - 0.307, 0.101, 0.317
     - 0.105, 0.097, 0.123
   * - pins over 0.20 ns, slow corner
     - all
     - 148 a lane alone, 689 (func) and 695 (shift) at the top
     - none

At the typical corner the sign-off clocks check gives 80 ps in the lane and 72 ps at the top (106
and 94 ps in release 1.1), against 150 ps. On data paths, release 1.1's lane had 897 pins over 0.75
ns at the slow corner with release 1.2's constraints (up to 2.15 ns); release 1.2's sign-off
electrical check passes at both levels with the 0.75 ns limit.

Skew and hold cells
-------------------

``make skew-sources-lane`` splits the lane's register skew on its final layout (flow's extraction,
slow corner, late arrivals). Almost all of it is branch against branch: the registers of one leaf
cluster lie within 3 ps of each other in both releases, and the spread comes from the means of the
471 branches below the gates, the widest being the registers that hang directly on the regional
gate.

.. list-table::
   :header-rows: 1

   * - Figure (lane, slow corner)
     - Release 1.1
     - Release 1.2
   * - register skew, flow's extraction
     - 0.356 ns
     - 0.527 ns
   * - spread inside a leaf cluster, at most
     - 0.003 ns
     - 0.002 ns
   * - branch means, earliest to latest
     - 1.987 to 2.300 ns
     - 1.624 to 2.053 ns
   * - spread of the registers directly under the regional gate
     - 0.186 ns
     - 0.356 ns
   * - SRAM clock pins against the registers' mean
     - 0.322 ns ahead
     - 0.221 ns ahead
   * - local gate to its registers, median, 90%, largest
     - 19.1, 74.3, 794 um
     - 20.9, 83.5, 1,440 um
   * - register skew, flat clock report (limit 0.6 ns)
     - 0.369 ns (0.495 ns with SRAM pins)
     - 0.508 ns (0.508 ns with SRAM pins)
   * - hold cells, lane / top (area breakdown)
     - 601 / 877
     - 581 / 846

The slew limit raised the skew: the repair sizes up 379 tree cells of each lane and adds 44 buffers
after the tree is built, and makes some branches faster than others, while the tree's balance step
evens out only part of that. The branch means spread over 0.43 ns instead of 0.31 ns, and the
registers on the regional gate itself over 0.36 ns. Before the macro clock trim the SRAM pins led
the latest register by up to 0.64 ns on the placement's estimate, and by 0.71 ns extracted in a
trial without the trim, over the 0.6 ns limit; the trim's 8 buffers bring the lead within 0.5 ns.
The port buffers do not take part: they sit on data nets. The hold cells fell by 20 in the lane and
31 at the top. The hold cells that release 1.1 put on the lane's output pins (for example on
``cand_data[0]``) now stand before the port buffers, whose pin nets take no cell.

Area and power by class
-----------------------

From ``make cell-breakdown`` with the classes of commit 0d8e5ca, run on release 1.1's and release
1.2's sign-off layouts and power runs. Area in um2, power in mW on the workload.

.. list-table::
   :header-rows: 1

   * - Class
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
     - All levels, change
   * - flip-flops
     - 187,155 / 6.869
     - 187,330 / 6.778
     - 367,227 / 3.864
     - 367,169 / 3.763
     - +642 / -0.465
   * - clock gates
     - 14,497 / 1.369
     - 14,497 / 1.372
     - 4,133 / 0.262
     - 4,133 / 0.257
     - 0 / +0.007
   * - clock buffers
     - 7,078 / 3.100
     - 10,072 / 3.905
     - 19,966 / 2.105
     - 23,858 / 2.499
     - +15,868 / +3.614
   * - port buffers
     - 2,752 / 0.035
     - 3,357 / 0.031
     - 2,457 / 0.264
     - 2,889 / 0.365
     - +2,852 / +0.085
   * - repair buffers
     - 20,613 / 0.859
     - 30,985 / 1.060
     - 31,384 / 0.573
     - 47,084 / 0.742
     - +57,188 / +0.973
   * - hold cells
     - 7,036 / 0.063
     - 6,985 / 0.059
     - 9,547 / 0.018
     - 8,813 / 0.012
     - -938 / -0.022
   * - antenna diodes
     - 1,067
     - 1,072
     - 71
     - 22
     - -29
   * - tie cells
     - 3,897
     - 3,883
     - 4,442
     - 4,355
     - -143
   * - other logic
     - 161,701 / 2.699
     - 161,131 / 2.648
     - 181,469 / 2.178
     - 179,337 / 2.026
     - -4,412 / -0.356
   * - all standard cells
     - 405,798 / 14.995
     - 419,311 / 15.853
     - 620,695 / 9.263
     - 637,658 / 9.665
     - +71,015 / +3.834

The repair buffers carry 80% of the area increase. They are the price of the 0.75 ns data-path
limit: timing-driven placement repairs the design to it at 19% overflow and keeps those buffers
(26,530 um2 in the lane against 17,944 um2 with the library's 2.507 ns), and the repairs after the
tree and after global routing add the rest, 214 buffers on 177 nets of the ``scan_en`` and
``scan_mode`` trees in each lane and 70 on 40 nets at the top. The clock buffers carry 94% of the
power increase: the slew repair sized 379 tree cells up in each lane, 24 of the leaves to
``sg13g2_buf_8``, and the tree builder built 87 more buffers a lane than in release 1.1. The port
buffers add 605 um2 a lane, since each is an ``sg13g2_buf_2`` where the flow put ``sg13g2_buf_1``.

Over all levels: 2,314,901 um2 of standard cells, 3.2% more than release 1.1, against a target of at
most 2,266,000 um2 (1% more), missed; 73.15 mW on the workload against at most 72.2 mW, missed.

Attempts
--------

Each attempt ran the lane's flow alone in a build folder of its own, from this release's synthesized
netlist, and none was kept. Area is the placed standard-cell area of the final lane without fill;
power is the lane's standard cells in a sign-off power run of that lane alone (``signoff run --only
power``), and the block's total is estimated as four lanes plus release 1.2's top (9.665 mW). The
clock slew and skew come from ``make clock-slew-lane`` and ``make skew-sources-lane`` on the flow's
extraction.

.. list-table:: Area
   :header-rows: 1

   * - Attempt
     - Reasoning
     - Lane area
     - Result
   * - keep no repair from timing-driven placement (``GPL_KEEP_OVERFLOW = 0``)
     - the buffers kept at 19% overflow come from wires that are still long
     - 417,136 um2
     - +62 um2 against the same flow without it (417,074 um2, before the clock slew repair): the
       repair after placement put the same buffers back
   * - placement not timing-driven
     - no repair during placement at all
     - 421,489 um2
     - +4,415 um2 against the same baseline
   * - placement density 0.70 instead of 0.62
     - denser placement shortens the wires that the data-path limit buffers
     - 416,868 um2
     - -1,918 um2 (-0.46%) against this release's flow at a clock aim of 0.14 ns (418,785 um2);
       four lanes would save 7,700 um2 of the 48,900 um2 over the target

.. list-table:: Power
   :header-rows: 1

   * - Attempt
     - Lane power
     - Block, estimated
     - Result
   * - clock slew aim 0.14 ns instead of 0.12 ns
     - 15.591 mW
     - 72.03 mW
     - four clock pins of each lane at 0.203 ns, over the 0.20 ns limit
   * - clock slew aim 0.13 ns
     - 15.662 mW
     - 72.31 mW
     - slews within the limit (0.165 ns), register skew 0.459 ns, but over the power target
   * - tree builder aiming at 0.18 ns at the leaves instead of 0.16 ns
     - 15.515 mW
     - 71.73 mW
     - the lane's clock pin net at 0.288 ns (its root moved away from the pin), over the limit;
       register skew 0.360 ns

The aim of 0.12 ns stays, because it is the only one tried that holds every clock pin within the
limit at the power that the release gives; the aim of 0.13 ns would have been closer to the power
target but misses it, and was not built into the release.

Not run or not checked
----------------------

- The attempts reached neither the full sign-off nor the top's flow.
- The skew figures of ``make skew-sources-lane`` use the flow's extraction; the clock report's use
  the sign-off extraction and midway arrivals, so the two differ by a few picoseconds.
