First full sign-off
===================

Both levels were built from the RTL to GDS at commit 42f6f7a and signed off with the full sign-off
command, the lane first and then the top, each with ``--record`` so that ``runs/signoff.csv``
holds their figures. The top's mutant check left lane 3's weight-buffer mask bit 2 stuck at 1
alive, so the weights run got a case that catches it, and both levels were signed off again at
commit 7aedcd3, on the same layouts. The figures below are from that second pair of runs, which
gave the same layout, timing and power figures as the first::

    signoff run signoff/ddu_lane.toml -j 8 --record --out build/signoff/ddu_lane
    signoff run signoff/tours_ddu.toml -j 10 --record --out build/signoff/tours_ddu

The lane's run took 53 to 55 minutes, about 50 of them in the kit's DRC deck with its extra rules. The top's
took 17 minutes; at the top the extra rules are left out, as the sign-off command allows over
10,000 cells, and the lanes inside it are taken as the black boxes that their own run passed.

Verdicts
--------

From the lane's run::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: ... synth_cells=21370 cell_area_um2=3.95e+05 power_mw=15.809 period_ns=7.5
             setup_slack_ns=0.23894 hold_slack_ns=0.076749
    SIGNOFF PASS ddu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and from the top's::

    PASS  crossings    11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: ... synth_cells=27715 cell_area_um2=6.6877e+05 power_mw=77.661 period_ns=7.5
             setup_slack_ns=0.39326 hold_slack_ns=0.044648
    SIGNOFF PASS tours_ddu: 30 passed; not applicable: frozen, rebuilt, faults, record

========================================  ==============  ==============
Figure (sign-off)                         ``ddu_lane``    ``tours_ddu``
========================================  ==============  ==============
setup slack, func, slow (ns)              0.239           0.393
hold slack, func, fast (ns)               0.077           0.079
hold slack, shift, fast (ns)              0.077           0.045
register clock skew, slow (ns)            0.294           0.542
port register skew (ns)                   0.117           0.352
clock slew at typical (ps)                66.6            52.2
static IR drop (% of supply)              0.062           0.164
power on the workload (mW)                15.8            77.7
synthesized cells                         21,370          27,715
placed cells, no fill                     25,791          35,816
mutants caught, all / control (%)         96.7 / 100      100 / 95
coverage, lines / branches (%)            100 / 98.3      99.8 / 98.6
========================================  ==============  ==============

The top's register skew counts its own registers over all its clocks and modes; the clock report
below gives it by region.

Project checks
--------------

Run after the sign-off runs, on their extracted parasitics (``make flat-timing clock-report``) and on
the final databases::

    flat: PASS func slow_1p08V_125C setup: worst slack 0.3331 ns at u_lane3/u_prefetch.read_word[71]$_DFF_P_/D
    flat: PASS func fast_1p32V_m40C hold: worst slack 0.0770 ns at u_lane1/g_cov[0].u_macro.u_macro/B_DIN[6]
    flat: PASS shift fast_1p32V_m40C hold: worst slack 0.0474 ns at u_merge.g_sync[1].u_sync.stage1$_DFF_PP0_/D
    clock: PASS slow_1p08V_125C lane clock pin spread 0.006 ns, limit 0.150 ns
    clock: PASS slow_1p08V_125C u_lane0 insertion from the port 2.454 ns, limit 5.100 ns
    clock: PASS slow_1p08V_125C whole block on core_clk skew 0.438 ns, limit 0.800 ns
    gated share: pass 16407 of 16656 flops gated over 4 lanes and the top, 98.5050%, target 90.0%
    utilization: pass 56.02% ((4 x 776979 + 669287) um2 over a core of 6742280 um2), target 56.0% +- 1.5
    topmetal2: pass: 4 pairs checked, no TopMetal2 line wider than 5 um within 5 um of another for over 50 um
    hold cells: u_lane0      394 of 25791 cells, 1.53%
    PASS scan shift of the lane
    PASS scan shift of the top
    PASS four-state reset check: no control output unknown after any reset

Each of these checks has a selftest that feeds it a broken input and passes only when the check
fails for that reason (``make own-selftests``).

Not met or not checked
----------------------

- The kit's density rules were not run (``[decks] density``): neither level has metal fill, which
  the chip's assembly adds.
- The top's DRC leaves out the kit's extra rules, as the sign-off command allows over 10,000 cells;
  the lane's run includes them.
- The sign-off command's rtl check rests on 20,000 random cycles for 116 of 18,215 compare points in
  the solver's multipliers, as its note says.
- The top's mutant run leaves one control mutant alive, the initialization sequencer's settle
  compare inverted, which the configuration handshake already covers; the lane's run leaves its
  gate's test enable inverted, which only holds the gate open in the functional mode.
- The antenna diodes at the lanes' edges are not judged by any check here; the sign-off antenna
  check sees only the top's own wires.
