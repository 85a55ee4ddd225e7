Tours-DDU integration notes
===========================

Tours-DDU is delivered as one hard block, ``tours_ddu``, that contains four
hardened ``ddu_lane`` partitions. You place it as a macro in the detection
ASIC and connect its detector inputs on the west edge, its host link and APB
target on the east edge, and its clocks, resets and test ports on the south
edge. The ports, registers and the outcome of requests that meet are given in
the interface document. This note covers what you need around the block.


Views
-----

Each level is built from this repository with ``make``. The flow writes its
results under ``build/flow/LEVEL``.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - ``ddu_lane``
     - ``tours_ddu``
   * - Netlist
     - placed netlist (``make netlist-lane``)
     - synthesized netlist (``make synth-top``)
   * - Abstract (LEF) and timing views
     - ``make abstract-lane``, one Liberty view a corner (slow, typical,
       fast), each written in a session of its own
     - not yet built
   * - Constraints
     - ``constraints/ddu_lane.func.sdc``, ``constraints/ddu_lane.shift.sdc``
     - ``constraints/tours_ddu.func.sdc``, ``constraints/tours_ddu.shift.sdc``
   * - GDS, SPEF
     - not yet built
     - not yet built

The routed views (GDS, SPEF and the top's abstract and Liberty views) come
with the first routed build. Until then the block is placed, not routed, and
every figure in the README that depends on routing is missing.


Clocks and resets
-----------------

``core_clk`` must come from the chip clock pad and enter at the ``core_clk``
pin in the middle of the south edge, because the block's clock trunk starts
there. ``apb_clk`` and ``out_clk`` are asynchronous to it and to each other.
``scan_clk`` runs only in shift mode. Insertion and skew inside the block are
the block's own, so the chip's clock tree only has to deliver each clock to
its pin.

The three resets are active low and asynchronous. They can be asserted and
released in any order, but each must stay low for at least its minimum length,
which the specification gives under Resets, with every clock running. After
any core reset every lane reads ``needs_init`` and takes no pixel until you
initialize it.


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


Power
-----

The block is fed through its supply ring on TopMetal1 and TopMetal2. Connect
the chip's grid to the ring on all four sides. The static IR-drop limit of 3%
is shared between the levels, 1.5% inside each lane and 1.5% at the top, and
the top's share is measured from the ring. TopMetal2 lines wider than 5 um keep
5 um to their neighbours where they run side by side for over 50 um, so keep
that spacing where the chip's straps meet the ring.


Test
----

The block has 16 scan chains: three in each lane (``scan_in[3n+2:3n]`` for
lane *n*) and four at the top (``scan_in[15:12]``). In shift mode hold
``scan_mode`` and ``scan_en`` at 1 and clock ``scan_clk``. Each domain's root
mux then selects ``scan_clk``, every clock gate is open and the reset
synchronizers are bypassed, so the reset pins act directly. In the functional
mode hold both at 0.

The SRAM macros' BIST ports are tied off inside their wrappers. Memory test
goes through the functional ports.
