Placement after the outline change
==================================

The first outline was derived from an earlier top of about 40,000 cells (660,267 um2
synthesized, 6,374 flops). The top now synthesizes to 27,719 cells of 490,721 um2 with 5,776
flops, and the lane to 21,580 cells of 318,391 um2 plus 381,980 um2 of macros with 2,720 flops
(OUTER_MULTIPLIERS = 3). Placed in that outline, the four lanes, the top and the 16 macros filled
50.7% of the top's core, well under the specification's 56%::

    utilization: FAIL 50.66% ((4 x 777933 + 626674) um2 over a core of 7379860 um2), target 56.0% +- 1.5

The outline was derived again from the current synthesis, by the same method: synthesized area,
plus 14.5 um2 for each scan flop, plus 12% for the clock tree and repair. Global placement alone
already adds 9% (top) to 11% (lane) to the first two terms, and the clock tree and the hold
delay cells are expected to add about 3% more, so 12% leaves the placed design about half a
point under 56% and the finished one about as far over it.

=============  =========================================  ==========================
Item           Derivation                                 Value
=============  =========================================  ==========================
lane           (318,391 + 2,720 x 14.5) x 1.12 + 381,980  782,751 um2
top            (490,721 + 5,776 x 14.5) x 1.12            643,410 um2
core           (4 x 782,751 + 643,410) / 0.56             6.74 mm2, 2,596.32 x
                                                          2,596.86 um
lane outline   161 rows, 2,215 pairs of sites             2,126.40 x 608.58 um
east column    2,596.32 - 20 - 2,126.40 - 40              409.92 um
die            core plus 35 um a side for the ring        2,666.40 x 2,664.90 um
=============  =========================================  ==========================

The lanes come out at 60.5% of their outline and the column at 60.4%. The lanes are now
placed on the 0.42 um track grid of their pins. Placement rounded them up onto that grid before,
which made the centre channel 40.32 um, over the specification's 40 um. The channels between
lanes are now 95 tracks, 39.90 um, with margins of 20.16 um north and 22.68 um south of the lanes
and 20.00 um west of them::

    utilization: channel between u_lane0 and u_lane1 39.90 um
    utilization: channel between u_lane1 and u_lane2 39.90 um
    utilization: channel between u_lane2 and u_lane3 39.90 um
    utilization: pass 55.51% ((4 x 779073 + 626128) um2 over a core of 6742280 um2), target 56.0% +- 1.5

The same runs change the scan stitching. In the first runs 158 chain neighbours of the lane
crossed between the ungated branch and the branch behind the regional gate without a lockup
latch. The stitching now orders each clock domain one branch at a time along a Hilbert curve,
cuts that order into equal chains and puts an ``sg13g2_dllrq_1`` with ``RESET_B`` tied high at
each change of branch, clocked from the launching flop's clock. The lane has one such latch
(chain 2), and the top one (chain 13, from its ungated branch to the solver's). The floorplan
check now fails a branch change without a latch, and it did so on the first lane::

    check: FAIL scan: 148 more branch changes without a proper lockup latch
    check: pass scan: 3 chains of 906 907 907 flops, 2720 of 2720 flops chained, 0 kept off, 1 branch changes each with a lockup latch

Results
-------

Setup is at the slow corner and hold at the fast one, both at global placement with estimated
parasitics and ideal clocks.

===============================  ==================  ==================
Figure                           First outline       New outline
===============================  ==================  ==================
utilization over all levels      50.7%               55.5%
lane utilization (own core)      58.3%               61.2%
lane WNS / TNS (ns)              0 / 0               0 / 0
lane worst hold (ns)             -0.226              -0.270
top WNS / TNS (ns)               -0.017 / -0.027     0 / 0
top worst hold (ns)              0.107               0.110
channels between lanes (um)      39.90, 40.32,       39.90, 39.90,
                                 39.90               39.90
lane branch changes without a    158                 0
lockup latch
===============================  ==================  ==================

The lane's worst setup path of ``core_clk`` now has 0.578 ns of slack (``u_cov.wb_cov[26]`` to
its output port), and its gate enables 1.239 ns (``cfg_cov_init[9]`` to ``clockgate$_395``). The
top's worst ``core_clk`` path has 0.201 ns (``u_solver.step[7]`` to
``u_solver.u_mult_c.product[35]``), where the first outline missed by 0.017 ns on a similar solver
path. The lane's hold miss is on the covariance macros' data pins (``u_cov.wb_cov[92]`` to
``g_cov[2].u_macro.u_macro``), which the timing budgets leave to delay cells at hold repair.

``make check-floorplan-lane``, ``check-floorplan-selftest`` (three faulty copies, each caught),
``check-utilization``, ``early-lane`` and ``early-top`` pass. ``check-utilization`` was seen to
fail with ``UTILIZATION_TARGET=60`` in the environment.

Not checked
-----------

- Clock tree, hold repair, routing, IR drop and DRC were not run, so the 12% allowance and the
  final utilization are not yet confirmed.
- The top's own cells spread into the 40 um strip east of the lanes (about 43,000 um2 of
  626,128 um2), because the rows there are kept. Between the lanes there are about 1,300 um2.
- The top's four chains are 2,606, 2,606, 471 and 93 flops long, one set for each clock domain.
  The floorplan check covers only the lane.
- No shift simulation has passed through the lockup latches yet.
- ``early-top`` runs on the top's synthesized netlist, not on its placement.
