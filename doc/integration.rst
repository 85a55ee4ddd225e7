Tours-DDU integration notes
===========================

Tours-DDU is delivered as one hard block, ``tours_ddu``, 2,666.40 um by
2,664.90 um, that contains four hardened ``ddu_lane`` partitions and 16 SRAM
macros. You place it as a macro in the detection ASIC. Its detector inputs sit
on the west edge. Its host link, its APB target, ``apb_clk``, ``out_clk``,
``apb_rst_n`` and ``out_rst_n`` sit on the east edge, and ``core_clk``,
``scan_clk``, ``core_rst_n`` and the test ports on the south edge. The block
has one supply (``VDD`` and ``VSS``, 1.2 V nominal) and is fed through its own
ring. The ports, the registers and the outcome of requests that meet are given
in the interface document. This note covers what you need around the block.

The measured figures of the block handed over are collected in one table,
in section Measured figures, which names their release and runs. "Sign-off"
means the sign-off command's full runs of both levels, both ``SIGNOFF PASS``.
"Clock report" means ``make clock-report`` and "clock slew check" ``make
clock-slew``, each run on the layouts, netlists and parasitics of those
sign-off runs. "Views" means ``make views`` from the same layouts.


Views
-----

``make views`` writes the hand-off views of both levels to
``build/views/LEVEL``. It takes the parasitics that the sign-off command
extracts in its full run of that level, so it runs after ``make signoff-lane``
and ``make signoff-top`` (``make signoff`` runs them in that order). Where a
level's sign-off parasitics are missing or older than its layout, ``make views``
stops with a message that names the file. The lane's LEF and timing views are
the ones that the top is built with. You only need the top's views to place the
block. The lane's are given in case you time across the levels.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - The top's holds the four lanes and the 16 SRAM macros.
   * - Abstract
     - ``LEVEL.lef``
     - The top's blocks every layer from Metal1 to TopMetal2 over the whole
       outline. The lane's leaves TopMetal1 open between its supply straps,
       where the top's clock trunk crosses. Every signal pin carries its
       antenna data (see below).
   * - Timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Written from the routed layout with its extracted parasitics, each
       corner in a session with that corner's libraries alone. The arcs
       include the block's own clock insertion.
   * - Netlist
     - ``LEVEL.v``
     - The final netlist with its antenna diodes, without fill cells. The
       top's instantiates ``ddu_lane``, whose netlist is the lane's view.
   * - Parasitics
     - ``LEVEL.signoff_slow_maxrc.spef``, ``LEVEL.signoff_typ.spef``,
       ``LEVEL.signoff_fast_minrc.spef``, ``LEVEL.flow_typ.spef``
     - The sign-off extraction at maximum RC (slow), nominal RC (typical) and
       minimum RC (fast), and the layout flow's own extraction at nominal RC.
       Each of them annotates ``LEVEL.v`` without a warning. The sign-off files
       scale capacitance through ``C_UNIT`` (1.12 and 0.88 pF), so your
       reader must honour it.
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The functional and the shift mode, with every budget resolved to a
       number. Port delays refer to one register clock pin of their domain
       (``-reference_pin``), the register whose arrival is nearest the mean,
       so they follow the block's tree at every corner. The commented
       sources, with the reason for each exception, are in ``constraints/``.

``make views`` checks what it writes and fails on any fault: every file is
present and no other, each signal pin of the LEF has its antenna areas, each
timing view is at its corner's voltage with its delays in corner order, the
sign-off parasitics are scaled for their corner, and the GDS places its blocks
and macros. Each mode's constraints are then read on the final netlist alone in
a fresh OpenROAD session with the cell libraries and no other constraint or
script file, and any line that is not a plain constraint or any warning fails
the check. ``make views-selftest`` feeds the
check broken copies of the lane's views and passes only when each is caught.


Pins
----

``VDD`` and ``VSS`` are the only supply pins. Every signal pin is on Metal2
(south edge) or Metal3 (west and east edges), 0.20 um wide and reaching 0.72 um
into the block. No pin sits on the north edge. The table below is generated
from the top's LEF view by ``flow/scripts/pin_table.py`` (``make doc-pins``).

.. include:: pins_tours_ddu.rst


Power
-----

The block is fed through a ring of two 10 um lines per net, 5 um apart, with
``VDD`` outside. The ring runs on TopMetal2 along the south and north edges
and on TopMetal1 along the west and east edges. Inside it, TopMetal2 straps
(4.80 um) cross the block every 75.6 um and TopMetal1 straps (3.20 um) run
north to south. All of them are pin shapes of ``VDD`` and ``VSS`` in the LEF.

.. list-table:: Ring lines (um, from the block's origin)
   :header-rows: 1

   * - Net
     - South and north lines (TopMetal2), y
     - West and east lines (TopMetal1), x
   * - ``VDD``
     - 4.52 to 14.52 and 2,650.38 to 2,660.38
     - 5.54 to 15.54 and 2,650.86 to 2,660.86
   * - ``VSS``
     - 19.52 to 29.52 and 2,635.38 to 2,645.38
     - 20.54 to 30.54 and 2,635.86 to 2,645.86

The static IR-drop figure assumes that the chip feeds each net at 24 points of
its ring, six on each side, at x = 250, 680, 1,110, 1,540, 1,970 and 2,400 um
on the south and north lines and at the same y on the west and east lines, at
the middle of each line. Feed the ring at least at these points.

The workload is the testbench's sustained run on all four lanes, with activity
from a simulation without cell delays, so glitch power is left out. Section
Measured figures gives the block's power on it and its static IR drop by level
and by rail. The 3% limit holds for each rail from the chip's supply to any
cell, and the levels add. The specification gives 1.5% to each level of the
block, and the same table gives the share that the block leaves to the chip.
Keep the drop of the chip's grid up to the feed points within that share.


Clocks
------

``core_clk`` must come from the chip clock pad and enter at the ``core_clk``
pin on the south edge (pin table), because the block's clock trunk starts
there. ``apb_clk`` and ``out_clk`` enter on the east edge and are asynchronous
to ``core_clk`` and to each other. ``scan_clk`` enters on the south edge and
runs only in shift mode. The block builds its own trees, so you balance the
chip's registers that talk to the block against the block's insertion. Section
Measured figures gives the insertion of each clock at the slow and fast
corners, and the timing views carry it at each corner. The port
budgets count from the mean register clock arrival of each domain.

The block's tree balances the SRAM clock pins with the registers. The clock
report gives insertion, skew and trunk balance by region at both corners, and
the four lane clock pins are reached within the specification's 150 ps of each
other. Every pin of every tree stays within the constraints' clock-path limit
of 0.20 ns at every corner in both modes (clock slew check).


Resets
------

The three resets are active low and asynchronous. Each is released through a
two-stage synchronizer in its own domain. They can be asserted and released in
any order, with every clock running, but each must stay low for at least its
minimum length.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 82.5 ns (11 ``core_clk`` cycles)
     - Clears the lanes and the top's core logic. Every lane then reads
       ``needs_init`` and takes no pixel until you initialize it. The APB
       registers keep their values, and records left in the output FIFO are
       lost.
   * - ``apb_rst_n``
     - 82.5 ns (5 ``apb_clk`` cycles)
     - Returns the APB registers to their reset values, so every lane is
       disabled and closes. Covariance, weights and thresholds are kept.
   * - ``out_rst_n``
     - 52.5 ns (6 ``out_clk`` cycles)
     - Sets ``out_valid`` low at once and empties the output FIFO. Records
       lost that way are counted in ``OUT_LOST``, which can count up to three
       more than were lost.

The specification, section Resets, gives the full effect of each reset on both
sides of its crossings. In shift mode the synchronizers are bypassed and the
reset pins act directly.


Test
----

The block has 16 scan chains. In shift mode hold ``scan_mode`` and ``scan_en``
at 1 and clock ``scan_clk`` (25 MHz, 40 ns). Each domain's root mux then
selects ``scan_clk``, every clock gate is held open and the reset synchronizers
are bypassed. In the functional mode hold both at 0. Scan data is shifted on
the rising edge.

.. list-table:: Scan chains (the layout flow's stitching, traced by ``make check-scan-top`` on the final layouts)
   :header-rows: 1

   * - Chains
     - Ports
     - Lockup latches
   * - 0 to 11: a segment of the top's ungated ``core_clk`` flops, then
       lane *n*'s chain *j* (k = 3n + j)
     - ``scan_in[k]``, ``scan_out[k]``
     - one at the top between the segment and the lane's ``scan_in[j]``;
       the third chain of each lane has the lane's own, between its gated
       and ungated branches
   * - 12, 13: the top's ungated ``core_clk`` flops
     - ``scan_in[13:12]``, ``scan_out[13:12]``
     - none
   * - 14: ungated ``core_clk`` flops, then the solver's gated branch
     - ``scan_in[14]``, ``scan_out[14]``
     - one, into the solver's branch
   * - 15: the solver's gated branch, then ``apb_clk``, then ``out_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - two, one at each change of tree

The chains are balanced over the block, and no two differ by more than two
flops (specification, Scan). Section Measured figures gives their lengths.

A lane's chain leaves the block at the top's ``scan_out[k]`` straight from the
lane's ``scan_out[j]``. The chains are stitched by placement, so the order of
the flops within a chain follows the layout, and the final netlist is the
reference for it. The segment ahead of each lane chain is made of the top's
flops nearest that lane pin and ends beside it.

One pattern takes the shift cycles of the longest chain and one capture
cycle at 25 MHz (section Measured figures). Scan-in of the next pattern
overlaps scan-out of the last, so a test of *P* patterns takes about *P* times
that time plus one chain's unload. The scan shift simulation of the final
netlists (``make scan-sim-final-top``) shifts a random pattern through every
chain and compares every bit. The SRAM macros' BIST ports are tied off inside
their wrappers, so memory test goes through the functional ports.


Bring-up sequence
-----------------

1. Release the resets and wait until ``STATUS`` shows the core out of reset
   and no configuration pending.
2. Program ``SIG01`` and ``SIG2`` with the defect signature, ``COV_INIT`` with
   about the expected background variance and the initial weights at 0.
3. Initialize each lane through ``INIT`` and wait for it to finish.
4. Train the lanes as the specification describes under Initialization and
   cold start, then set the working rate, flush length and each segment's
   threshold.
5. Enable the lanes in ``CTRL``. Records appear on ``out_data`` with the lane
   number in bits [63:62].

Lanes that the recipe does not use stay disabled, and their clocks stay gated
off. A lane can be disabled and enabled again at any time. It finishes the
pixels it has taken and writes its active entry back before its gate closes.


What the chip must add or keep
------------------------------

- Metal fill. Neither level has metal fill, and the kit's density rules were
  not run on the block. Add fill over the block with the chip and run the
  density rules there.
- No routing over the block. The LEF blocks every layer from Metal1 to
  TopMetal2 over the whole outline, because the top uses TopMetal1 and
  TopMetal2 for its ring, straps and clock trunk. Route to the pins and around
  the block.
- TopMetal2 spacing at the ring. A TopMetal2 line wider than 5 um must keep
  5 um to another where they run side by side for over 50 um. The ring's
  ``VDD`` lines on TopMetal2 end 4.52 um inside the south and north edges, so a
  wide chip strap that runs along those edges must stay at least 0.48 um
  outside the block. The block's own lines meet the rule (``make
  check-topmetal2``: the ring lines stand 5.00 um apart).
- Antenna data. Every signal pin of the LEF carries the gate area behind it
  (``ANTENNAGATEAREA`` with ``ANTENNAMODEL OXIDE1``) and, on outputs and on
  inputs with a diode, the diffusion area (``ANTENNADIFFAREA``), with the
  partial metal areas of the wires inside. Your antenna check must read them
  for the wires that reach the pins.
- Outside drivers and loads. The port budgets assume an ``sg13g2_buf_2``
  driving each input and 20 fF on each output, with no hold credit from
  outside. The constraints limit the transition at every pin to 0.75 ns, and
  on clock paths to 0.20 ns, so drive the clock pins within 0.20 ns at the slow
  corner.


Measured figures
----------------

The figures below are those of release 1.5, laid out from a clean clone of
commit 92d9e0a and signed off there at commit b6db5e6 by ``make signoff``
(run record "Release 1.5"), but for the drops by rail, which are release
1.2's (run record "Release 1.2"). Clock figures are at the slow corner unless
stated, and power and IR drop at the typical corner and 1.2 V on the workload.

.. list-table:: Insertion from each clock pin to the block's register and SRAM clock pins (clock report, ns)
   :header-rows: 1

   * - Clock pin
     - Mode
     - Slow min
     - Slow max
     - Fast min
     - Fast max
   * - ``core_clk``
     - func
     - 2.587
     - 3.201
     - 1.015
     - 1.269
   * - ``apb_clk``
     - func
     - 1.484
     - 1.823
     - 0.566
     - 0.719
   * - ``out_clk``
     - func
     - 1.091
     - 1.360
     - 0.421
     - 0.529
   * - ``scan_clk``
     - shift
     - 2.863
     - 3.550
     - 1.115
     - 1.391

Min is the earliest early (derated) arrival and max the latest late arrival,
with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``core_clk`` port to each lane clock pin, slow and fast (late
       arrivals)
     - 0.982 to 0.985 ns and 0.416 to 0.418 ns, spread 3 ps and 1 ps
     - clock report
   * - ``core_clk`` register skew, slow: each lane (with SRAM pins), the
       solver, the rest of the top, the whole block (with SRAM pins)
     - 0.295 (0.312) ns, 0.278 ns, 0.287 ns, 0.323 (0.325) ns
     - clock report
   * - ``core_clk`` register skew, fast: each lane (with SRAM pins), the
       whole block (with SRAM pins)
     - 0.122 (0.138) ns, 0.124 (0.140) ns
     - clock report
   * - ``apb_clk`` and ``out_clk`` skew
     - 0.175 ns and 0.147 ns
     - clock report
   * - worst clock-tree pin, lane alone and the block
     - 0.188 ns and 0.188 ns (the top's own 0.187 ns)
     - clock slew check
   * - block power, four lanes and the top, and each lane
     - 69.76 mW and 14.964 mW
     - sign-off
   * - worst static IR drop of either rail, the top from its ring and a lane
     - 0.146% and 0.110%
     - sign-off
   * - static IR drop by rail, ``VDD`` and ``VSS`` (release 1.2): the top,
       ring to the lane pins and cells
     - 0.153% (1.84 mV) and 0.155% (1.86 mV)
     - sign-off
   * - the same in a lane, from its TopMetal1 pins
     - 0.055% (0.66 mV) and 0.084% (1.01 mV)
     - sign-off
   * - the same in the block, top and lane added
     - 0.208% (2.50 mV) and 0.239% (2.87 mV)
     - sign-off
   * - the same left to the chip, of the 3% limit
     - 2.79% (33.5 mV) and 2.76% (33.1 mV)
     - sign-off
   * - scan chains 0 to 11 (the top's segment and the lane's chain), and
       chains 12 to 15
     - 1,105 flops (124 and 981), and 1,104 or 1,105 flops
     - ``make check-scan-top``
   * - one scan pattern, shift and capture cycles at 25 MHz
     - 1,106 cycles, 44.2 us
     - from the longest chain
   * - lane port buffer, farthest from its pin
     - 17.1 um
     - ``make check-floorplan-lane``
   * - the top's DRC with the kit's extra rules
     - 0 markers, 59 minutes
     - ``make signoff-top-extra-rules``


What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
     - Run
   * - Setup and hold in both modes, slow and fast, 5% OCV, extracted
     - passed
     - passed, lanes by their timing views
     - sign-off
   * - Flat timing across both levels, both modes and corners
     -
     - passed
     - ``make flat-timing``
   * - Insertion, skew, trunk balance, gate enables, both corners
     - passed
     - passed
     - clock report
   * - DRC and LVS
     - passed, with the kit's extra rules
     - passed, lanes as the black boxes that their own run passed
     - sign-off
   * - DRC with the kit's extra rules at the top
     -
     - passed, lanes as black boxes, in a run of its own
     - ``make signoff-top-extra-rules``
   * - Antennas
     - passed
     - passed, with the gate and diffusion areas behind the lanes' pins read
       from their abstract
     - sign-off
   * - Static IR drop, limit 1.5% a level
     - passed
     - passed, from the ring
     - sign-off
   * - Slew at every clock-tree pin, both modes, slow, typical and fast, limit 0.20 ns
     - passed
     - passed, with the lanes
     - clock slew check
   * - Slew, capacitance and fanout, data-path slew limit 0.75 ns
     - passed
     - passed
     - sign-off
   * - A buffer at each lane port within 25 um of its pin
     - passed
     -
     - ``make check-floorplan-lane``
   * - Scan shift through every chain, final netlists
     - passed
     - passed
     - ``make scan-sim-final-lane``, ``make scan-sim-final-top``
   * - Scan chains traced port to port, flops and lockup latches counted,
       at most 1,150 flops a chain
     - passed
     - passed
     - ``make check-scan-top``
   * - Views and their constraints read alone
     - passed
     - passed
     - views
   * - Four-state reset check, each reset alone and all together, RTL and
       final netlists
     - passed
     - passed
     - ``make xcheck``, ``make xcheck-final-lane``, ``make xcheck-final-top``
   * - Pin antenna areas of the abstract, read back
     - passed
     - passed (the top's LEF view)
     - ``make check-pin-antenna``, views

Not run or not met:

- The kit's density rules, because neither level has metal fill.
- Gate-level simulation of the view netlists as files of their own. They have
  the same instances and connections as the netlists that the sign-off command
  simulates, with the ports of a few instances listed in another order.
- Four-state simulation with cell and wire delays. The four-state reset check
  of the final netlists runs without them, so glitches and a reset released
  close to a clock edge are not covered, and a flop whose reset is masked by
  its clock during reset is not seen.
- Timing with the chip's own tree, package or IR drop. The figures above are
  the block's alone.
