Lane clock tree, routing and GDS
================================

The lane partition (``ddu_lane``) was taken from its global placement through the clock tree,
global and detailed routing, fill and the final report to GDS for the first time, with four
threads. The placement is the one that CI builds (the placed DEF of the copy matched CI's). The
later stages ran in a copy of the build folder::

    make final-lane FLOW_BUILD=$PWD/build/flow_route

``cts-lane``, ``route-lane`` and ``final-lane`` each go on from the database of the stage before
and keep every stage's database and reports. The tree is built with clusters of 8 sinks and a skew
bound of 0.4 ns. In the tree step's hook the constraints are read again with the tree built, so the
port budgets count from the mean clock arrival, and setup and hold are then repaired with a hold
margin of 0.1 ns and the cells legalized. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.
The clock report (``4_cts_clock.txt``, ``6_final_clock.txt``) reads the arrival of the rising
edge at every register and macro clock pin at both corners, and the final slack report
(``6_slack.txt``) reads setup and hold at both corners on the extracted parasitics of the flow's
final report.

Regional gate
-------------

The first tree put the regional gate (``u_gate.u_cell``) behind the root buffer and a leaf buffer
of the ungated branch, so its clock arrived 0.37 to 0.41 ns after the pin at the slow corner. The
specification's clock structure has the gate as the first cell behind the pin. The tree step's hook now joins the gate's
clock pin to the port's net and evens out the tree again before timing repair. The gated and the
ungated registers stay balanced, and the enable register (``u_ctrl.gate_enable``) is a leaf like
the others. Skew at the slow corner rose by 18 ps, and the regional gate's enable path keeps
4.43 ns at the end, against the about 4 ns that the specification expects. Figures at the tree step, with placement estimates:

=========================================  ==================  ==================
Slow corner unless marked (ns)             Gate behind tree    Gate first
=========================================  ==================  ==================
gate clock pin arrival                     0.367 to 0.406      0.180 to 0.199
enable register clock arrival              1.593 to 1.761      1.775 to 1.962
gated registers, late insertion            1.693 to 1.811      1.704 to 1.983
ungated registers, late insertion          1.694 to 1.801      1.859 to 1.974
SRAM clock pins (7), late insertion        1.408 to 1.425      1.562 to 1.599
skew over all sinks                        0.403               0.421
skew over all sinks, fast corner           0.205               0.230
worst local gate enable, setup             0.668               0.662
=========================================  ==================  ==================

The SRAM clock pins arrive 0.1 to 0.5 ns ahead of the registers, which the timing budgets ask for
on the read path and the input hold. The first final run stopped at fill, where the timer could not
open ``5_route.sdc``, because the route target built only ``5_route.odb``. It now builds both.

Results
-------

From the final clock report, with extracted parasitics::

    slow register ungated       late insertion 1.836 to 1.962 ns, mean 1.900, spread 0.126
    slow register gated         late insertion 1.701 to 2.068 ns, mean 1.918, spread 0.367
    slow all sinks: late insertion 1.551 to 2.068 ns, skew 0.517 ns; midway arrivals 1.477 to 1.969 ns around a mean of 1.823
    fast all sinks: late insertion 0.645 to 0.860 ns, skew 0.214 ns; midway arrivals 0.615 to 0.819 ns around a mean of 0.768

and from the final slack report::

    final: slow setup worst slack 0.2412 ns, TNS 0.000 ns, 0 failing endpoints
    final: slow hold worst slack 0.1745 ns, TNS 0.000 ns, 0 failing endpoints
    final: fast setup worst slack 1.5118 ns, TNS 0.000 ns, 0 failing endpoints
    final: fast hold worst slack 0.0841 ns, TNS 0.000 ns, 0 failing endpoints

The insertion from the lane pin is at most 2.07 ns against the budget of 2.6 ns, and the skew of
0.517 ns over all sinks is within the specification's 0.6 ns. The worst local gate enable keeps
0.867 ns of setup at the slow corner and 0.138 ns of hold at the fast corner, and the regional
gate's enable 4.427 ns and 0.959 ns.

=====================  =======  ===========  ===========  ==========  ========  ===================
Stage                  Time     Setup, slow  Hold, fast   Cells       Area      Other
                       (s)      (ns)         (ns)                     (um2)
=====================  =======  ===========  ===========  ==========  ========  ===================
global placement       7        met          -0.270       26,821      397,092   ideal clocks
repair, detailed       2 + 2    -0.065       n/a          24,854      382,612   ideal clocks
placement
clock tree and repair  11       0.432        0.100        25,516      392,691   662 clock buffers,
                                                                                371 hold buffers
global route and       5        0.273        0.100        25,831      395,583   99 hold buffers, 5
repair                                                                          diodes, overflow
                                                                                below
detailed route         6        n/a          n/a          25,850      395,686   0 violations, 64
                                                                                jumpers, 19 diodes
fill                   0        n/a          n/a          25,850      395,686   123,020 fill cells
final report           3        0.241        0.084        25,850      395,686   extracted; setup
                                                                                TNS 0, hold TNS 0
GDS merge              8        n/a          n/a          n/a         n/a       6_final.gds
=====================  =======  ===========  ===========  ==========  ========  ===================

The times are those of one make of the copy, with synthesis copied in and placement redone,
which took 2 minutes 2 seconds. A repeat gave the same databases, with 7, 4 and 4 s for the tree,
global route and detailed route. The cell area is 31.1% of the lane's core, and 61.1% with the
macros. The metrics that the tree step writes itself (``cts__timing__setup__ws`` -1.85 ns) are taken before the hook reads
the constraints again, so they hold the budgets of ideal clocks, and are not used here.

Sign-off
--------

The sign-off command was run on the final DEF and GDS with a copy of the lane's configuration
whose files point at the copy of the build folder
(``build/flow_route/signoff_config/ddu_lane.toml``), first with
``--only slack,electrical,clocks`` and then with ``--only routing,antenna,placement``::

    PASS  electrical   19 of 19 items passed, 117 s
    PASS  slack        42 of 42 items passed, 117 s
    PASS  clocks       10 of 10 items passed, 199 s
    figures: period_ns=7.5 setup_slack_ns=0.085865 hold_slack_ns=0.068448
    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  routing      6 of 6 items passed, 165 s

Its slow-corner setup slack (0.086 ns, ``u_cov.shift[1]`` to ``u_cov.c22[15]``) is 0.155 ns
below the flow's, because it extracts with the maximum RC at that corner where the flow's report
uses one set of rules. Its fast-corner hold (0.068 ns) is on ``u_cov.wb_seg[4]`` into
``g_cov[1].u_macro.u_macro/B_ADDR[4]``. It counts 2,728 clock pins on the tree, a register clock
skew of 0.365 ns, a mean arrival of 1.929 ns, port register skew of 0.097 ns against 0.5, and a
clock slew of 68.7 ps at the typical corner against 150 ps.

Not met or not checked
----------------------

- Global routing ends with two gcell edges one track over the adjusted capacity, against the goal
  of no overflow. Both lie beside TopMetal1 supply straps (x = 1233 um and 1271 um) in the
  middle of the logic band, where the via stacks from the Metal1 rails to TopMetal1 at every row
  take tracks on Metal2 to Metal5. The first routes also had such edges at the strap at x = 666 um. The router finds free tracks at both, and detailed routing ends
  with no violation. Changes to the routing adjustments and more congestion rounds did not clear
  them. Connecting the rails to TopMetal1 through the Metal5 straps instead would free these
  columns, but it changes the floorplan and the placement that CI checks, so it was not tried.
- The skew bound of 0.4 ns is passed by 1.4 ps in the tree step after the gate moves, and the skew
  over all sinks grows to 0.517 ns at the end. Most of it is the SRAM clock pins, which arrive
  early on purpose. The margin to the specification's 0.6 ns is 83 ps.
- The tree step's clock report counts the seven SRAM clock pins (``A_CLK`` and ``B_CLK`` of the
  two-port macros, ``A_CLK`` of the weight macro), all behind the regional gate.
- The kit's DRC and LVS decks, IR drop, the equivalence check of the routed netlist, a shift
  simulation of the routed chains, the lane abstract from the routed database and a full sign-off
  run were not run. The antenna check of the lane's ports as the top sees them (an
  ``sg13g2_antennanp`` beside each input of the abstract) belongs to the top and was not done.
- The flow's final report extracts with one set of rules for both corners. The figures above are
  at the slow and fast Liberty corners on that one extraction, and sign-off reads 0.155 ns less
  setup and 16 ps less hold.
