Timing budgets
==============

Tours-DDU is timed in two levels. The lane partition (``ddu_lane``) is hardened on its own, with
port budgets that split each ``core_clk`` period between the lane and the top (``tours_ddu``). Every
lane output is driven by a register and every lane input is captured by a register, so each path
across the lane's edge has exactly one half in each level. The constraints are in
``constraints/LEVEL.MODE.sdc``.

Both levels count their port budgets from the mean clock arrival at their own registers
(``at_mean_arrival``). Because the clock tree balances the lanes' registers against the top's, a
budget written at the lane edge means the same time at both levels. The hold side of every budget
is zero, so each level meets hold on its own paths without credit from the other.

Clocks
------

=============  ===========  ===================  ========  =========
Clock          Period (ns)  Setup uncertainty    Hold      Modes
=============  ===========  ===================  ========  =========
``core_clk``   7.5          0.225                0.05      func
``apb_clk``    20.0         0.6                  0.05      func
``out_clk``    10.0         0.3                  0.05      func
``scan_clk``   40.0         1.2                  0.05      shift
=============  ===========  ===================  ========  =========

In the lane's shift constraints the clock on the ``core_clk`` pin is named ``scan_clk``, because
that pin carries the shift clock in this mode. Both modes derate cells and nets by 5% early and late.
The lane's constraints drive every input, the clock pin too, with ``sg13g2_buf_2``, the
specification's outside driver, as the sign-off command's constraints check holds them to. In the
block the clock pin is driven by a pair buffer of the top's trunk (``sg13g2_buf_16``). The lane's tree
is built with that driver on the pin, and the lane's clock report gives the lane's mean insertion a
second time with it, which the top's trunk balance reads; balanced against the constraints' driver,
the top's registers came 0.4 ns late in a trial, and a tree built against it came 0.34 ns deeper.

Slew limits
-----------

Every mode's constraints at both levels limit the transition on clock paths to 0.20 ns and on
data paths to 0.75 ns (``set_max_transition``, on every clock with ``-clock_path``). The limits
hold at every corner, and the slow corner binds.

The clock-path limit comes from the sign-off limit of 150 ps at the registers' clock pins at the
typical corner. The tree uses buffers, inverters, clock gates and muxes (``sg13g2_buf_1`` to
``_4``, ``sg13g2_inv_1`` to ``_4``, ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``, ``sg13g2_mux2_1`` and
``_2``). Across their transition tables, at input slews up to 0.25 ns and typical output slews of
0.1 to 0.2 ns, the slow corner (1.08 V, 125 C) gives 1.35 to 1.65 times the typical corner's output
slew, the least for the inverters and 1.50 or more for the rest. A pin that meets a slow-corner limit
L is therefore at most L / 1.35 at the typical corner, so 150 ps x 1.35 = 202 ps, rounded down to
0.20 ns, keeps every clock pin under 150 ps at the typical corner whichever cell drives it. The limit
applies along the whole tree, from the clock ports through the trunk, the root muxes, the regional
and local gates and the tree buffers to the flop, latch and SRAM clock pins.

The trees are built to this limit by the tree builder. It reads the constraints' 0.20 ns as its
limit at the register pins and aims under it: its leaves at 0.154 ns (its own aim, the limit within
twice the library's pace) and its nets at most at 9/10 of the limit, 0.18 ns, on its estimate. That
aim holds at the register pins only; nets that end at clock gates' clock pins can come out near the
limit. After the builder and the balancing, the tree cells whose nets are over 0.17 ns on the estimate
are sized up and the tree is balanced again (a dozen cells a lane, two at the top in the release
build). The estimate is the kit's extraction rules (run record "Release 1.3", The wire model of the
clock nets): on release 1.3's layouts it lies within 10% of sign-off's extraction on the clock nets'
slews at the share that ``make clock-wire-model`` reports, and the 0.03 ns between the aim and the
limit covers the 10%, and the lengthening of a tree net when the repairs' cells are legalized among
the tree's cells after the tree step, which took one lane net from 0.178 ns on the estimate after the
tree step to 0.182 ns on the final layout and 0.202 ns extracted at an aim of 0.18 ns. ``make
clock-slew`` judges every clock pin of the final layouts. Release 1.2 aimed at 0.12 ns because the
platform's wire values read a leaf net 1.6 times low.

The data-path limit is a tenth of the shortest period (``core_clk``, 7.5 ns), 0.75 ns. The library
is characterized for input transitions from 0.019 to 2.507 ns, so the limit lies well inside the
tables and well below the library's own limit of 2.507 ns, which the stock flow would otherwise
repair to.

Lane budgets in the functional mode
-----------------------------------

The setup uncertainty (0.225 ns) is counted once, on the side that holds the capture register, so
the top's share and the lane's share add up to 7.275 ns.

===============================================  ===========  ===========  ======================
Lane ports                                       Top (ns)     Lane (ns)    Lane constraint (ns)
===============================================  ===========  ===========  ======================
``det_*``                                        3.0 + 0.7    3.575        input 3.7
``wt_valid``, ``wt_seg``, ``wt_data``,           4.0          3.275        input 4.0
``wt_mask``, ``cfg_*``, ``core_rst_n``,
``scan_in``
all outputs                                      5.0          2.275        output 5.0
===============================================  ===========  ===========  ======================

The numbers follow from where the logic sits:

- The detector inputs come straight from the top's ports, which stand on the west edge beside the
  lane's pins. The top adds its port buffer and a short wire, 0.7 ns, to the 3.0 ns outside, and the
  lane keeps the rest for its pin buffer and the L0 register.
- The weight-write bus is one bus that serves all four lanes, so it runs the full height of the block
  with repeaters. The top therefore gets 4.0 ns from its register to the lane pin. Inside the lane
  the capture registers sit beside the east-edge pins, which need far less than their 3.275 ns.
- The lane's outputs feed the write-back queues, the candidate FIFOs and the weight-write
  arbitration in the top's column, which compare and merge before their registers. The top gets
  5.0 ns of the period, and the lane 2.275 ns for clock-to-output, the wire to its east edge and the
  buffer at the pin.

Every lane port but ``core_clk`` has its own buffer at the pin (specification, Floorplan), so each
budget at the lane's edge starts or ends at that buffer, and the top's side of every interface sees
one short wire and one cell behind the lane's pin. The buffers take 0.13 to 0.32 ns at the slow
corner, inside the lane's share. On the release 1.2 lane (flow's final extraction, slow corner, run
record "Release 1.2") the worst output, ``wb_cov[94]``, keeps 0.230 ns of its 2.275 ns in hand, the
worst detector input 2.387 ns of its 3.575 ns, and the worst weight-write or configuration input
1.323 ns of its 3.275 ns. The shares stay as they were, because the buffers fit inside them.

Any difference between a lane's mean clock arrival and the top's comes out of these shares. The
clock plan keeps it under the block skew limit of 0.8 ns, which the top's share of each interface
covers.

Top budgets
-----------

These are the specification's figures at the top's ports. The test ports are timed on ``core_clk``
in the functional mode, where the chains carry functional data.

=====================================  ============  ============  ===========
Ports                                  Clock         Input (ns)    Output (ns)
=====================================  ============  ============  ===========
``det*``                               ``core_clk``  3.0           
``apb_p*``                             ``apb_clk``   9.0           9.0
``out_ready``, ``out_valid``,          ``out_clk``   5.0           5.0
``out_data``
``scan_in``, ``scan_out``              ``core_clk``  3.75          3.75
=====================================  ============  ============  ===========

The reset ports are asynchronous. Each is bounded by ``set_max_delay`` to its own clock's period,
with no hold check, and reaches only the first stages of its two-stage synchronizer.

Crossings
---------

The crossings between ``core_clk`` and ``apb_clk`` (configuration and status handshakes with held
data) and between ``core_clk`` and ``out_clk`` (the output FIFO's Gray pointers and words, and the
crossing resets) are bounded in both directions to 7.5 ns, the faster period of each pair, with
``-ignore_clock_latency`` and no hold check. The only path between ``apb_clk`` and ``out_clk`` is
scan chain 15's lockup latch into the scan data pin of its first ``out_clk`` flop, which ``scan_en``
= 0 deselects in this mode; the constraints leave it timed over the two clocks' common edges
(specification, Scan).

Scan shift
----------

In shift mode every port of the top has 10 ns outside in each direction, a quarter of the
``scan_clk`` period. The lane's ports get 20 ns each way, the top's 10 ns plus 10 ns for its wiring
between the test ports on the south edge and the lanes. Since release 1.4 a lane's ``scan_in`` comes
from a lockup latch at the end of a segment of the top's flops, which sends its bit half a period
after the edge (20 ns here, 3.75 ns in the functional mode, against the lane's 4.0 ns): the lane
keeps its budgets, whose inside share its scan inputs use only in part, and the top's sign-off and
the flat timing time the real arrival against the lane's views (specification, Scan). The
functional clock ports, which the root muxes hold off in this mode, get no budget.

Gate enables
------------

The enables of the regional and local clock gates (the ``GATE`` pins of ``sg13g2_slgcp_1`` and
``sg13g2_lgcp_1``) form the path group ``gate_enable`` in both levels. The gate's clock arrives
before the clock of the registers behind it, so these paths lose that insertion delay, and you
should read them apart from the ``core_clk`` group at both corners.
