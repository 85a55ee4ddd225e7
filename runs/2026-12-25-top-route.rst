Top clock trunk, routing and GDS
================================

The top (``tours_ddu``) was taken from its global placement through the planned clock trunk, the
trees below it, routing, fill and GDS for the first time, with the lane's abstract written from the
routed lane. Each stage runs from the one before::

    make final-top

The whole top, from synthesis, takes about four minutes on four threads. The runs below were made
one after another in ``build/flow``, each after one of the fixes below.

Trunk
-----

``flow/tours_ddu/clock_trunk.tcl`` runs ahead of the tree builder. It puts the root mux and a root
buffer in the south margin under the lanes' mid-x, a repeater in the channel between lanes 2 and 3,
three branch buffers in the centre channel, a buffer between the two clock pins of each lane pair,
and the top's root buffer at the west side of the column. The five long nets are held to TopMetal1
and TopMetal2. The tree builder then builds the top's own trees below that buffer and the APB and
host-link trees. After the tree, ``flow/tours_ddu/trunk_balance.tcl`` reads the lanes' own mean
insertion from their final clock report (1.823 ns at the slow corner) and adds ``sg13g2_buf_4``
stages ahead of the earlier side, until the top's registers and the lanes' registers are clocked
alike at the slow corner within half a stage.

Faults found and fixed
----------------------

- All gated trees built in one call were not balanced against the ungated ones: the top's registers
  spread from 2.40 to 3.26 ns, apb_clk's skew was 899 ps and out_clk's 548 ps. The trees are now
  built from the deepest gates up, each level on the trees below it: apb_clk 89 ps, out_clk 57 ps,
  and the top's registers within 0.25 ns.
- The flow's step between the pre-tree hook and its own tree call took the gated trees apart again,
  which left 37 clock nets over the fanout limit of 8 (sign-off electrical check, worst 56). The
  flow's call now builds the gated level, and the tree step's hook the level above it.
- A trunk buffer had the name of its net, which the netlist reader of the sign-off command refuses.
  Buffers are now named ``*_buffer``.
- The scan inputs reach the APB and host-link domains at the scan data pin of a chain's first flop.
  Their input delay counts from the core registers' mean clock, so the crossing bound of 7.5 ns left
  them under half a period (-0.50 ns). They are bounded to two core periods, with the reason in the
  functional constraints. Whether a chain starts in those domains depends on the placement, and an
  exception that matches no path fails sign-off, so the constraints set the bound only where the
  chains' first registers include one of theirs.
- A chain stitched after the port buffers left ``scan_in[15]`` driving its first flop with no
  buffer (sign-off electrical check). The global-route hook now buffers each such input.
- The lane's regional gate was closed in reset, so from a random start the lane's gated registers
  took their reset only at a clock edge in simulation, and lane 1 sent candidates after reset
  (sign-off gatesim of the top, every run). The gate now resets open; this was the last RTL change.
- In the shift mode every root mux selects scan_clk, and the paths from the APB registers into the
  core registers missed hold by 0.46 ns at sign-off. Shift hold is now repaired after the tree at all
  three corners, and both modes are repaired together on the routed layout. A shift-only repair on
  the routed layout took one solver path's functional setup from 0.45 to 0.005 ns, and a margin of
  0.25 ns after the tree took 5,366 buffers, so neither is used.
- The GDS merge needs the lane's GDS, which the top's configuration now names.

Results
-------

From the run that was signed off (commit 42f6f7a), with the flow's single extraction::

    balance: lane pins 1.014 ns, lanes' own insertion 1.448 ns, so lane registers at 2.462 ns
    balance: 5212 top registers at a mean of 2.300 ns
    balance: 1 buffers ahead of clock_top_root delay the top's tree by 0.171 ns at the slow corner
    routed repair: after func_slow setup worst slack 0.546 ns
    routed repair: after shift_fast hold worst slack 0.098 ns
    final: slow setup worst slack 0.5485 ns, TNS 0.000 ns, 0 failing endpoints
    final: fast hold worst slack 0.0980 ns, TNS 0.000 ns, 0 failing endpoints

=============================  ========  ===============================================
Stage                          Time (s)  Added, and other figures
=============================  ========  ===============================================
global placement               10        34,750 cells, ideal clocks
clock trunk and trees          34        377 clock and repair buffers, 83 hold buffers
shift-mode hold                8         86 hold buffers (slow, typical and fast)
global route and repair        24        126 hold buffers, 3 port buffers, 2,425 diodes;
                                         64 gcell edges over the adjusted capacity, all
                                         with free tracks
detailed route                 13        0 violations
two-mode routed repair         33        510 hold buffers; setup 0.546 ns, hold 0.098 ns
fill, report, GDS merge        21        35,820 cells and 202,629 fill cells
=============================  ========  ===============================================

The sign-off command's figures of this layout are in ``2026-12-25-signoff.rst``.

Not met or not checked
----------------------

- Global routing leaves gcell edges over the adjusted capacity (64 in the signed-off run, 1,055 in
  one earlier run), all with free tracks, and detailed routing ends with no violation.
- The balance is made at the slow corner with placement estimates. After extraction the flat
  clock report reads the whole block's skew on core_clk as 0.438 ns, within the 0.8 ns limit, so
  the residue was not balanced again on the routed layout.
- The antenna diodes beside the lanes' west-edge pins are legalized far from the pins, since no rows
  stand west of the lanes, which lengthens those nets.
- The flow's final report extracts with one set of rules for both corners; sign-off extracts at
  maximum RC at the slow corner and minimum at the fast one.
