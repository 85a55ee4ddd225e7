Release 1.0
===========

Release 1.0 was built from a clean checkout of commit 5d694c7 into an empty build folder and
signed off there::

    make signoff JOBS=8 SIGNOFF_RECORD=--record
    signoff run signoff/ddu_lane.toml --release -j 4 --out build/signoff/ddu_lane_release
    signoff run signoff/tours_ddu.toml --release -j 4 --out build/signoff/tours_ddu_release
    make signoff-top-extra-rules JOBS=4

The release runs started once the layouts were built, beside the full runs of ``make signoff``,
and read the same layouts. ``runs/signoff.csv`` is the record that the full runs wrote.

The closure run before it
-------------------------

A clean checkout of commit 028c8a8 was built and signed off the same way first. The lane passed.
The top failed one check::

    FAIL  crossings    10 of 11 items passed, 140 s
            fail synchroniser/u_merge.write_gray: u_merge.write_gray[1] to
            u_outfifo.g_sync[1].u_sync.stage1: stage 1 of 2 (u_outfifo.g_sync[1].u_sync.stage1) must
            feed one flip-flop of its own clock and nothing else, and feeds scan_out[15], ...
    SIGNOFF FAIL tours_ddu (not signed off): 29 passed; failed: crossings

The host-link domain's scan chain ended on the first stage of a pointer synchronizer. The
stitching already moved a first stage away from the end of a chain, but only by one place, onto
the first stage of the next synchronizer beside it. It now moves the last flop that is not a
first stage to the end (commit 5d694c7). The lane's layout did not change, and the top's chain
now ends on ``u_outfifo.g_sync[1].u_sync.stage2``; the crossings check passed on that layout
before the release build started. The project's own checks all passed on the closure run's
layouts.

Verdicts
--------

The lane's full run took 64 minutes, 60 of them in the kit's DRC deck with its extra rules, and
the top's 20 minutes. From the lane's full run::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 3842 s
    SIGNOFF PASS ddu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and from the top's::

    PASS  crossings    11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1269 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tours_ddu: 30 passed; not applicable: frozen, rebuilt, faults, record

Both full runs wrote ``runs/signoff.csv`` (``--record``), so their record check is not
applicable. The release runs then held every figure to that record. The first pair of release runs started before the full runs had
written the record; the lane's passed, and the top's failed only its record check (the gating
figures were not yet in ``runs/signoff.csv``, and power and wire length had moved by more than 2%
since the first sign-off). Both were run again once the record was written::

    ddu_lane:  PASS  record       37 of 37 items passed
               SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tours_ddu: PASS  drc          3 of 3 items passed, 1231 s
               PASS  record       38 of 38 items passed
               SIGNOFF PASS tours_ddu: 31 passed; not applicable: frozen, rebuilt, faults

They took 22 and 23 minutes.

Both runs leave the kit's extra DRC rules out, as a release of over 10,000 cells does, and the
release bars passed with ``signoff/pending`` holding one row of the project's own, the tracking
miss of the model, which no check of the sign-off command judges.

Figures
-------

========================================  ==============  ==============
Figure (full sign-off runs)               ``ddu_lane``    ``tours_ddu``
========================================  ==============  ==============
setup slack, func, slow (ns)              0.372           0.269
hold slack, func, fast (ns)               0.050           0.082
hold slack, shift, fast (ns)              0.050           0.075
register clock skew, slow (ns)            0.375           0.834
port register skew (ns)                   0.132           0.677
clock slew at typical (ps)                64.3            52.7
static IR drop (% of supply)              0.088           0.167
power on the workload (mW)                16.27           80.22
synthesized cells                         22,262          27,715
placed cells, no fill                     27,163          33,330
mutants caught, all / control (%)         100 / 100       100 / 95
coverage, lines / branches (%)            100 / 98.4      99.8 / 98.7
========================================  ==============  ==============

The top's register skew counts its own registers over all its clocks and modes, scan_clk in the
shift mode included, and passes the sign-off command's clocks check; the clock report below gives
core_clk by region. Against the first sign-off, the lane gained 0.133 ns of setup slack and lost
0.027 ns of hold at the fast corner, and the top lost 0.124 ns of setup, from the kept entry and
the changed stitching and diodes; the lane's power rose by 0.46 mW and its IR drop from 0.062% to
0.088%.

Clock report
------------

``make clock-report`` on the sign-off runs' netlists and parasitics, both modes at both corners
(the figures are insertion from the port, the latest late arrival, and register skew; limits beside
each)::

    PASS slow_1p08V_125C u_lane0 clock pin insertion from the port 0.856 ns, limit 1.800 ns
    PASS slow_1p08V_125C lane clock pin spread 0.004 ns, limit 0.150 ns
    PASS slow_1p08V_125C trunk balance between the two lane branches 0.004 ns, limit 0.150 ns
    PASS slow_1p08V_125C u_lane0 insertion from the port 2.630 ns, limit 5.100 ns
    PASS slow_1p08V_125C u_lane0 skew 0.280 ns, limit 0.600 ns
    PASS slow_1p08V_125C u_lane0 skew with SRAM pins 0.528 ns, limit 0.600 ns
    PASS slow_1p08V_125C solver (behind its gate) skew 0.137 ns, limit 0.800 ns
    PASS slow_1p08V_125C rest of the top on core_clk skew 0.156 ns, limit 0.800 ns
    PASS slow_1p08V_125C whole block on core_clk insertion from the port 2.653 ns, limit 5.100 ns
    PASS slow_1p08V_125C whole block on core_clk skew 0.343 ns, limit 0.800 ns
    PASS slow_1p08V_125C apb_clk insertion from the port 1.652 ns, limit 2.700 ns
    PASS slow_1p08V_125C apb_clk skew 0.151 ns, limit 0.500 ns
    PASS slow_1p08V_125C out_clk insertion from the port 1.150 ns, limit 2.700 ns
    PASS slow_1p08V_125C out_clk skew 0.006 ns, limit 0.500 ns
    PASS slow_1p08V_125C setup of path group gate_enable: worst slack 1.1186 ns
    PASS fast_1p32V_m40C lane clock pin spread 0.002 ns, limit 0.150 ns
    PASS fast_1p32V_m40C whole block on core_clk skew 0.151 ns, limit 0.800 ns
    PASS fast_1p32V_m40C hold of path group gate_enable: worst slack 0.2690 ns
    PASS fast_1p32V_m40C hold of the 5 regional gate enables: worst slack 0.6975 ns

The solver's branch ends 0.423 ns after the lane pins' mean at the slow corner, a figure with no
limit of its own. In the shift mode scan_clk reaches 17,576 sinks at 2.195 to 3.301 ns (slow).

Project checks
--------------

``make own-checks`` and ``make own-selftests`` after the sign-off runs, on their netlists,
parasitics and final databases::

    flat: PASS func slow_1p08V_125C setup: worst slack 0.2690 ns at u_solver.u_mult_y.product[33]$_DFF_P_/D
    flat: PASS func fast_1p32V_m40C hold: worst slack 0.0491 ns at u_lane3/u_weight.u_macro.u_macro/A_ADDR[5]
    flat: PASS shift fast_1p32V_m40C hold: worst slack 0.0444 ns at g_cand[3].u_cand.g_entry[2].record[20]$_DFF_P_/SCD
    gated share: pass 17295 of 17548 flops gated over 4 lanes and the top, 98.5582%, target 90.0%
    utilization: pass 57.36% ((4 x 802783 + 656524) um2 over a core of 6742280 um2), target 56.0% +- 1.5
    utilization: channel between u_lane0 and u_lane1 39.90 um, limit 40.00 um
    topmetal2: pass: 4 pairs checked, no TopMetal2 line wider than 5 um within 5 um of another for over 50 um
    hold cells: ddu_lane has 389 repair cells in 27163 cells, 1.43% (270 delay cells, 387 named hold*)
    PASS scan shift of the lane
    PASS scan shift of the top
    PASS four-state checks of the final top: every reset case and the sequence
    PASS four-state reset check of the lane: no control output unknown after the core reset
    pin antenna: pass, 197 inputs with gate area, 196 of them with a diode, and 174 outputs with diffusion area

Every selftest failed its broken input as it must. ``make views`` wrote and checked the views of
both levels. The utilization is above the 56% of the outline's derivation because the kept entry
was added after the outline was frozen (specification, Floorplan), and within its tolerance.

The top's DRC with the kit's extra rules
----------------------------------------

``make signoff-top-extra-rules`` runs the sign-off drc check alone with the kit's extra rules,
from a copy of the top's configuration with only that setting changed. On the signed-off layout
of the first sign-off (commit 7aedcd3) it passed in 103 minutes with no marker::

    PASS  drc          3 of 3 items passed, 6163 s
            note: black boxes, not checked inside: ddu_lane (passed in .../ddu_lane/report.json)
            note: density was not checked

A run on the closure run's layout was stopped after two hours, when the release runs needed the
machine. The run on the release layout passed in 103 minutes, also with no marker::

    PASS  drc          3 of 3 items passed, 6173 s
            note: black boxes, not checked inside: ddu_lane (passed in .../ddu_lane_release/report.json)

The lanes inside are taken as the black boxes that their own runs passed, with the extra rules.

Not met or not checked
----------------------

- The covariance tracking with three segments in rotation (4.61% at k = 12 with 10 counts of
  noise) stands in ``signoff/pending``, a row of the project's own after three attempts.
- The kit's density rules were not run (``[decks] density``): neither level has metal fill.
- The top's full and release runs leave out the kit's extra rules, as the sign-off command does
  over 10,000 cells; the separate run is above.
- The sign-off command's rtl check rests on random cycles for part of its compare points, as its
  note says (382 of 10,207 in the lane's active entry, and 124 of 18,215 in the solver at
  the top).
- The top's mutant run leaves the initialization sequencer's settle compare inverted alive, which
  no sequence at the ports can tell apart (review row R4-3).
- The four-state checks of the netlists run without delays.
