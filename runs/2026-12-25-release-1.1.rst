Release 1.1
===========

Release 1.1 was built from a clean checkout of commit 648aa40 into an empty build folder and
signed off there::

    make signoff JOBS=8 SIGNOFF_RECORD=--record
    signoff run signoff/ddu_lane.toml --release -j 4 --out build/signoff/ddu_lane_release
    signoff run signoff/tours_ddu.toml --release -j 4 --out build/signoff/tours_ddu_release
    make signoff-top-extra-rules JOBS=4
    make doc-images

``make signoff`` took 109 minutes. Each release run started once its level's full run had written
``runs/signoff.csv``, and read the same layouts; the top's extra-rules DRC started once the top's
layout was built, beside the top's full run. ``runs/signoff.csv`` is the record that the full runs
wrote. Against commit 648aa40, the release adds documents and records, comments in the top's
configuration, the floorplan check's lane utilization target (61.9% from 63.2%, after the outline's
derivation; the check is not part of ``make signoff``, and CI runs it) and the unit synthesis of the
area breakdown at high effort (commit 5595732), after which ``make cell-breakdown`` was run again
on the release build; nothing that the layouts or the sign-off runs read.

What changed against release 1.0
--------------------------------

- Local clock gates on the solver's stage registers (commit bb95a3e): 26 gates, 848 flops, each
  gate's enable the OR of its registers' load conditions. The top's bench runs, coverage and mutants
  equal release 1.0's.
- Synthesis at high effort (commit fcabbc2).
- Clock trees of small cells: leaves aim at 0.16 ns of slew at the slow corner and the tree uses no
  cell above four times the unit drive; tie cells are shared within 40 um up to the fanout limit
  (commit 648aa40).
- The area and power breakdown (``make cell-breakdown``) among the own checks.

The run record "Area and power, release 1.0 against 1.1" gives the reasons, the trials and the
breakdown of both releases.

Verdicts
--------

From the lane's full run::

    PASS  crossings    2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 3775 s
    SIGNOFF PASS ddu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

from the top's::

    PASS  crossings    11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1504 s
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS tours_ddu: 30 passed; not applicable: frozen, rebuilt, faults, record

and from the release runs, which took 25 and 33 minutes::

    ddu_lane:  PASS  record       37 of 37 items passed
               SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tours_ddu: PASS  record       38 of 38 items passed
               SIGNOFF PASS tours_ddu: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC with the kit's extra rules (``make signoff-top-extra-rules``): passed, 0 markers::

    PASS  drc          3 of 3 items passed, 7091 s
    SIGNOFF PARTIAL tours_ddu (not signed off): 1 passed; not run: ...

Own checks
----------

``make signoff`` ran the project's own checks and selftests on the release layouts, and all
passed. Excerpts::

    flat: PASS func slow_1p08V_125C setup: worst slack 0.1531 ns at u_solver.u_mult_z.product[36]$_DFF_P_/D
    flat: PASS func fast_1p32V_m40C hold: worst slack 0.0596 ns at u_lane3/u_weight.u_macro.u_macro/A_DIN[10]
    flat: PASS shift fast_1p32V_m40C hold: worst slack 0.0596 ns at u_lane3/u_weight.u_macro.u_macro/A_DIN[10]
    PASS slow_1p08V_125C lane clock pin spread 0.007 ns, limit 0.150 ns
    PASS slow_1p08V_125C whole block on core_clk insertion from the port 3.148 ns, limit 5.100 ns
    PASS slow_1p08V_125C u_lane0 skew 0.369 ns, limit 0.600 ns
    PASS slow_1p08V_125C whole block on core_clk skew 0.389 ns, limit 0.800 ns
    gated share: pass 17295 of 17548 flops gated over 4 lanes and the top, 98.5582%, target 90.0%
    utilization: pass 55.94% ((4 x 787778 + 620695) um2 over a core of 6742280 um2), target 56.0% +- 1.5
    topmetal2: pass: 3 pairs checked, no TopMetal2 line wider than 5 um within 5 um of another for over 50 um
    cell breakdown: pass ddu_lane, 405798 um2 and 14.995 mW of standard cells, as the sign-off report gives
    cell breakdown: pass tours_ddu, 620695 um2 and 9.263 mW of standard cells, as the sign-off report gives

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddu_lane``
     - ``tours_ddu``
   * - setup slack, slow (sign-off)
     - +0.283 ns
     - +0.154 ns
   * - hold slack, fast (sign-off)
     - +0.056 ns
     - +0.070 ns
   * - synthesized / placed cells
     - 21,312 / 25,532
     - 25,902 / 32,357
   * - standard-cell area without fill
     - 405,798 um2
     - 620,695 um2
   * - power on the workload
     - 15.01 mW
     - 69.32 mW with the four lanes, 9.26 mW of its own cells
   * - static IR drop, worst rail
     - 0.108% (VSS)
     - 0.147% (VSS)
   * - clock slew at the registers, typical corner (sign-off clocks)
     - 106 ps
     - 94 ps
   * - coverage, lines and branches
     - 100% and 98.4%
     - 99.8% and 98.7%
   * - mutants caught, all and control draw
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (the settle compare of R4-3)
