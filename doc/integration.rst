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

Each level is built from this repository with ``make views``, which writes
the hand-off views of both levels to ``build/views/LEVEL``. The lane's views
are the ones that the top is built with.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``LEVEL.gds`` (the top's holds the lanes and the SRAMs)
   * - Abstract
     - ``LEVEL.lef``; the lane's leaves TopMetal1 open between its supply
       straps, where the top's clock trunk crosses
   * - Timing views
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``, each
       written from the routed layout in a session with that corner alone
   * - Netlist and parasitics
     - ``LEVEL.v`` and ``LEVEL.spef`` (the flow's extraction)
   * - Constraints
     - ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``, written from the final
       layout with the port budgets resolved; the sources are in
       ``constraints/``

The timing views carry the level's built clock tree, so their arcs include
its insertion delay. Their SPEF is the flow's single extraction; sign-off
extracts each corner itself, at maximum RC at the slow corner and minimum RC
at the fast one.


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
