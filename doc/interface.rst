Tours-DDU interface
===================

Tours-DDU takes four detector streams on its west edge, one per lane, and sends
candidate records to the host link on its east edge. An APB target beside the
host link holds the configuration, the commands and the counters. Inside, each
``ddu_lane`` partition talks to the top through a write-back port, a
weight-write port, a candidate port and its configuration and status signals.
This document gives every port of both levels and every register. The record and
word formats and the cycle rules that the ports refer to are in the
specification.

A port never accepts a transfer while the logic behind it is in reset. A reset
is in force from its assertion until its own synchronizer has released it.


Top-level ports
---------------

.. list-table:: ``tours_ddu`` ports (N = 0 to 3)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``detN_valid``
     - in
     - 1
     - ``core_clk``
     - pixel valid for lane N
   * - ``detN_sof``
     - in
     - 1
     - ``core_clk``
     - start of frame, this pixel has index 0
   * - ``detN_chan``
     - in
     - 48
     - ``core_clk``
     - unsigned channels: [11:0] collector A parallel, [23:12] A
       perpendicular, [35:24] B parallel, [47:36] B perpendicular
   * - ``detN_seg``
     - in
     - 8
     - ``core_clk``
     - pattern segment from upstream registration
   * - ``out_valid``
     - out
     - 1
     - ``out_clk``
     - record valid, from a register
   * - ``out_data``
     - out
     - 64
     - ``out_clk``
     - record {lane[1:0], ``cand_data``}
   * - ``out_ready``
     - in
     - 1
     - ``out_clk``
     - host takes the record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - error, valid with ``apb_pready``
   * - ``core_clk``
     - in
     - 1
     -
     - 133.3 MHz core clock
   * - ``apb_clk``
     - in
     - 1
     -
     - 50 MHz APB clock
   * - ``out_clk``
     - in
     - 1
     -
     - 100 MHz host-link clock
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz shift clock
   * - ``core_rst_n``, ``apb_rst_n``, ``out_rst_n``
     - in
     - 1 each
     - asynchronous
     - active-low reset of each domain
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs: [3n+2:3n] reach lane n's chains behind a segment of the
       top's flops, [15:12] the top's own chains (specification, Scan)
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, same order

Detector
   There is no backpressure. A lane takes the pixel in every cycle with
   ``detN_valid`` at 1 if it is enabled, initialized and not initializing.
   Otherwise the pixel is dropped without a count.

Host link
   A record is taken at an ``out_clk`` edge with ``out_valid`` and
   ``out_ready`` both at 1. Once ``out_valid`` is 1, it and ``out_data`` hold
   until the record is taken, unless a reset ends them. The records of one lane
   arrive in pixel order. The merger interleaves the lanes round-robin, so the
   order between lanes is free.

APB
   The target follows APB with wait states and errors. Every access is 32
   bits wide, and an address with ``apb_paddr[1:0]`` not 0 is unmapped. Accesses
   to registers in the APB domain complete in their first access cycle. A read
   of a core register (section Registers) holds ``apb_pready`` low until the
   value has crossed back, which is the handshake's round trip (about five
   ``apb_clk`` cycles, not fixed), and longer while an ``INIT`` or
   ``CNT_CLEAR`` command written before it has not been taken by the core.
   While ``apb_rst_n`` is in force, ``apb_pready`` is 0. An access
   started in the first cycle after ``apb_rst_n`` rises waits for the release.
   In an access started in the first three ``apb_clk`` cycles after
   ``apb_rst_n`` rises, ``STATUS[7]`` reads 1, and a core register read or a
   command write is refused as in a core reset. Later accesses are not refused
   for it. A rise within a setup or hold time of an ``apb_clk`` edge can move
   the end of this window by one cycle either way.


Lane ports
----------

Every lane output is driven by a register and every lane input is captured by
one. The inputs that must open the lane's gate are captured on the ungated
branch.

.. list-table:: ``ddu_lane`` ports (all timed on the lane's ``core_clk`` pin)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - lane clock, carries ``scan_clk`` in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, asserted asynchronously
   * - ``det_valid``, ``det_sof``, ``det_chan[47:0]``, ``det_seg[7:0]``
     - in
     - 58
     - detector pixel, as at the top (ungated capture)
   * - ``wb_valid``
     - out
     - 1
     - one-cycle write-back pulse
   * - ``wb_seg``
     - out
     - 8
     - segment of the write-back
   * - ``wb_cov``
     - out
     - 96
     - packed covariance word
   * - ``wt_valid``
     - in
     - 1
     - weight write (ungated capture)
   * - ``wt_ready``
     - out
     - 1
     - from an ungated register, the lane can take a write in the next
       cycle
   * - ``wt_seg``
     - in
     - 8
     - word address
   * - ``wt_data``
     - in
     - 64
     - weight word
   * - ``wt_mask``
     - in
     - 4
     - bit f writes bits 16f + 15 to 16f of the word
   * - ``cand_valid``
     - out
     - 1
     - one-cycle candidate pulse
   * - ``cand_data``
     - out
     - 62
     - candidate record
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.lane_en[n]``, and neither ``needs_init[n]`` nor an
       initialization of lane n taken by the core (ungated capture)
   * - ``cfg_learn``
     - in
     - 1
     - ``CTRL.learn[n]``, used as captured in the pixel's L7 cycle
   * - ``cfg_rate``
     - in
     - 4
     - ``RATE.k``, below 2 acts as 2, above 12 as 12
   * - ``cfg_flush_pixels``
     - in
     - 16
     - ``FLUSH``, updating pixels per run before a flush, 0 means never
   * - ``cfg_idle_cycles``
     - in
     - 16
     - ``IDLE``, 0 acts as 1
   * - ``cfg_cov_init``
     - in
     - 16
     - ``COV_INIT``
   * - ``cfg_init``
     - in
     - 1
     - one-cycle initialization request (ungated capture)
   * - ``sts_idle``
     - out
     - 1
     - the lane's gated clock has stopped (lane fully drained), from a
       register that toggles behind the gate; two cycles after the enable
   * - ``sts_init_busy``
     - out
     - 1
     - initialization in progress, from two cycles after ``cfg_init``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - chain ends, outputs tied low in the RTL and stitched at layout

Detector
   A pixel with ``det_valid`` at 1 in cycle *a* - 1 is captured at the edge
   that starts cycle *a*. Its ``cand_valid`` pulse, if it is a candidate, is in
   cycle *a* + 8.

Write-back and candidates
   ``wb_valid`` and ``cand_valid`` are one-cycle pulses with their data valid
   in the same cycle. The top takes every pulse, because the lane cannot wait.
   The cycle rules of both are given in the specification (section "Lane
   pipeline").

Weight write
   The top drives one ``wt_seg``, ``wt_data`` and ``wt_mask`` to all four lanes
   and a ``wt_valid`` to each, at most one write per cycle in all. Bits of
   ``wt_data`` outside the mask are arbitrary. The lane takes a write in every
   cycle in which its ``wt_valid`` is 1. The top may set ``wt_valid`` for a
   lane only in a cycle that follows one in which that lane's ``wt_ready`` was
   1, so a write can still arrive in the cycle after ``wt_ready`` falls. The
   lane's two-entry buffer is sized for this.


Registers
---------

Addresses are byte addresses. Bits not listed read as 0 and ignore writes.

.. list-table:: APB registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DD0_0100
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0010
     - [3:0] lane_en, [4] solver_en, [11:8] learn (one bit per lane)
   * - 0x008
     - ``RATE``
     - RW
     - 0x0000_0006
     - [3:0] k, the forgetting rate
   * - 0x00C
     - ``FLUSH``
     - RW
     - 0x0000_0400
     - [15:0] flush_pixels
   * - 0x010
     - ``IDLE``
     - RW
     - 0x0000_0040
     - [15:0] idle_cycles
   * - 0x014
     - ``COV_INIT``
     - RW
     - 0x0000_0100
     - [15:0] diagonal value written at initialization
   * - 0x018
     - ``SIG01``
     - RW
     - 0x0000_4000
     - [15:0] s0, [31:16] s1, signed
   * - 0x01C
     - ``SIG2``
     - RW
     - 0x0000_0000
     - [15:0] s2, signed
   * - 0x020
     - ``INIT_W01``
     - RW
     - 0x0000_0000
     - [14:0] W0, [30:16] W1 of the initialization word
   * - 0x024
     - ``INIT_W2``
     - RW
     - 0x0000_0000
     - [14:0] W2, [18:16] wexp of the initialization word
   * - 0x028
     - ``INIT_THR``
     - RW
     - 0x0000_FFFF
     - [15:0] threshold of the initialization word
   * - 0x02C
     - ``INIT``
     - W1, RO
     - 0
     - write: bit n starts initialization of lane n. Read: [3:0] busy, where
       bit n is 1 from an accepted ``INIT`` write that names lane n until
       lane n's own initialization ends, also while it waits its turn, and
       [7:4] needs_init
   * - 0x030
     - ``THR_SEL``
     - RW
     - 0
     - [7:0] segment, [9:8] lane
   * - 0x034
     - ``THR_DATA``
     - RW
     - 0
     - write [15:0]: threshold write to the lane and segment that ``THR_SEL``
       holds at this write. Read: the last value written
   * - 0x038
     - ``STATUS``
     - RO
     -
     - [3:0] lane idle (its gated clock stopped), [4] write-back work
       outstanding (queued, being solved or waiting for the lane), [5]
       command pending, [6] configuration pending, [7] core in reset
       (also in an access started in the first three ``apb_clk`` cycles
       after ``apb_rst_n`` rises, section APB), [11:8] threshold write
       waiting for lane n (bit 8 + n)
   * - 0x03C
     - ``CNT_CLEAR``
     - W1
     -
     - write bit 0: clear all core counters. Reads as 0
   * - 0x100 + 0x40 n
     - lane n counters
     - RO
     - 0
     - see below
   * - 0x200
     - ``OUT_LOST``
     - RO
     - 0
     - records lost to ``out_rst_n``
   * - 0x204
     - ``CYCLES``
     - RO
     - 0
     - core cycles since the last counter clear
   * - 0x208
     - ``SOLVER_BUSY``
     - RO
     - 0
     - core cycles with a solve running

.. list-table:: Lane n counters (offset from 0x100 + 0x40 n)
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - 0x00
     - ``WB_COUNT``
     - write-backs received from the lane
   * - 0x04
     - ``WB_MERGES``
     - write-backs merged into a queued entry of the same segment
   * - 0x08
     - ``WB_DROPS``
     - queued entries replaced when the queue was full
   * - 0x0C
     - ``SOLVES``
     - solves that produced a result
   * - 0x10
     - ``NPD``
     - solves of a covariance that was not positive definite
   * - 0x14
     - ``CAND_COUNT``
     - records taken from the lane into its candidate FIFO
   * - 0x18
     - ``CAND_DROPS``
     - records dropped because that FIFO was full
   * - 0x1C
     - ``LAST_SEG``
     - [7:0] segment of the last result written to the lane
   * - 0x20
     - ``LAST_W01``
     - [14:0] W0, [30:16] W1 of that result
   * - 0x24
     - ``LAST_W2``
     - [14:0] W2, [18:16] wexp of that result

The registers from 0x100 up are core registers. They are read through the
status read handshake and cleared by a core reset. The lane counters are
16-bit, saturate at 0xFFFF and read zero-extended. ``OUT_LOST``, ``CYCLES`` and
``SOLVER_BUSY`` are 32-bit. ``CNT_CLEAR`` clears every counter but not
``LAST_SEG``, ``LAST_W01`` and ``LAST_W2``. A result that no wexp fits is
written and counted in ``SOLVES``. Entries that initialization removes from a
queue, and a solve that it discards, are counted nowhere, and a write-back that
arrives while its lane is initialized is counted only in ``WB_COUNT``. With no
initialization since the last clear, no counter saturated, and the queues empty
and no solve running both at the clear and at the read (``STATUS[4]`` at 0),
``WB_COUNT`` = ``SOLVES`` + ``NPD`` + ``WB_MERGES`` + ``WB_DROPS``.

``OUT_LOST`` can count up to three records more than were lost to
``out_rst_n`` (the specification gives the rule, section "Resets"). It is
cleared by ``CNT_CLEAR`` and by a core reset, so records lost to a core reset
are not counted.

``STATUS`` comes through two-stage synchronizers and completes without wait
states. The read fields of ``INIT`` are core state, so ``INIT`` is read as a
core register, through the status read handshake with its wait states.
``STATUS[5]`` is 1 from a command write (``THR_DATA``, ``INIT``,
``CNT_CLEAR``) until the core has taken it, and ``STATUS[6]`` while a
configuration transfer is under way or queued. The core takes a ``THR_DATA``
command into the named lane's threshold register, where the write waits until
the lane can take it (specification, "Result registers and the weight-write
bus"). ``STATUS[8 + n]`` is 1 while a threshold write for lane *n* waits
there, taken by the core and not yet sent to the lane. Before you write
another threshold for that lane, poll ``STATUS[8 + n]`` or retry on an
error.

An access is refused with ``apb_pslverr`` = 1, no effect and ``apb_prdata`` = 0
in these cases:

* an unmapped address, or a write to a read-only register,
* a command write while ``STATUS[5]`` or ``STATUS[7]`` is 1,
* a ``THR_DATA`` write while ``STATUS[8 + n]`` is 1 for the lane *n* in
  ``THR_SEL``,
* an ``INIT`` write that names a lane with ``CTRL.lane_en`` at 1 or
  ``STATUS`` lane idle at 0 (no lane is started then),
* a read of a core register, ``INIT`` included, while the core is in reset
  or in an access started in the first three ``apb_clk`` cycles after
  ``apb_rst_n`` rises (section APB), or when a core reset falls during the
  read.

An ``INIT`` write with bits [3:0] at 0 and a ``CNT_CLEAR`` write with bit 0 at
0 are not commands. They have no effect and no error at any time.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests on one address or resource
     - Outcome
   * - Weight write and a read of the same segment
     - A write whose ``wt_valid`` is 1 at the lane port in a cycle no later
       than *a* + 3 applies to the pixel captured at the edge that starts
       cycle *a*. Later writes apply to later pixels. The held word and the
       macro both end with every write's masked fields.
   * - Two weight writes to one word
     - Applied in the order the lane accepted them, each changing only its
       masked fields.
   * - Solver and host writes to one word
     - The masks do not overlap (``0111`` and ``1000``), so both land. When
       both can go in one cycle the host's write goes first.
   * - Threshold writes waiting for several lanes
     - They go out lowest lane first among the lanes that can take a write,
       ahead of every result.
   * - Initialization words and other writes to the same lane
     - Solver results and write-backs for the lane are discarded from the
       moment the top takes the command until the initialization ends. A
       result that the lane accepted earlier lands first and is overwritten. A
       threshold write still waiting for the lane when the core takes the
       ``INIT`` is dropped. A threshold write taken while the lane is
       initializing goes after all the initialization words and stands.
   * - Write-back and read of one segment in the lane
     - The reference mean comes from the newest write-back of that segment
       formed in time (the specification gives the cycles), whatever the
       path. So does the loaded entry, unless the kept entry holds that
       segment, whose wide values are loaded instead. A port A read that would meet a port B write of the
       same address in one cycle is skipped and the bypass supplies the word.
   * - Two write-backs of one segment in a queue
     - The newer replaces the queued word (merge), and only it is solved.
   * - Write-back to a full queue of other segments
     - It replaces the entry that the lane's replacement LFSR selects and
       takes that entry's position in age order, and that entry is dropped.
       Lanes that replace in one cycle each draw on their own LFSR.
   * - Write-back of a segment that is being solved
     - Appended as a new entry. The older result is written first.
   * - Write-back in the cycle in which the solver takes the queue's head
     - The head counts as removed. The write-back merges with a remaining
       entry of its segment or is appended, also to a queue that was full.
   * - Result or threshold write for a lane whose ``wt_ready`` is 0
     - Waits in the lane's result or threshold register while the solver and
       the command crossing serve the other lanes.
   * - Pixel, weight write or initialization request at a closed lane
     - Captured on the ungated branch, opens the gate, never lost.
   * - Full candidate FIFO, or ``out_ready`` held at 0
     - The merger stops when the output FIFO is full, the lane's FIFO fills,
       and a record that finds four records in it at the edge at which it
       arrives is dropped and counted.
   * - Core register read while the core runs
     - The value is taken at one core clock edge while the read waits.
   * - Core register read, ``INIT`` included, while the core is in reset
     - Refused (``apb_pslverr`` = 1, data 0).
   * - Core register read after an ``INIT`` or ``CNT_CLEAR`` write
     - The read waits until the core has taken the command, so ``INIT``
       shows the named lanes busy and a counter returns the count since the
       clear. A pending ``THR_DATA`` command does not hold the read.
   * - Configuration write while the core is busy or in reset
     - Taken into the register file at once. The core receives it in the next
       transfer, after its release if it is in reset.
   * - Configuration write while a transfer is pending
     - Taken. Another transfer follows, and the core ends with the last values.
       An intermediate value may never reach the core.
   * - Command written after a configuration write, or after a reset of
       either side
     - The command is sent only after every configuration transfer queued or
       under way has been applied, the one after the reset included.
   * - Configuration write while a command is pending or waits for its lane
     - The configuration crosses in its own handshake and is applied without
       waiting for the command.
   * - Configuration change while pixels are in flight
     - Takes effect in one core cycle for all lanes. Which pixel sees it first
       is free.
   * - ``SIG01`` or ``SIG2`` write while a solve runs
     - Each solve uses the signature latched at its start.
   * - ``INIT``, ``THR_DATA`` or ``CNT_CLEAR`` while a command is pending
     - Refused and ignored. A threshold write that waits in its lane's
       threshold register is not pending, and it blocks only a further
       threshold write for its lane.
   * - ``THR_DATA`` for a lane whose earlier threshold write still waits
       (``STATUS[8 + n]`` at 1)
     - Refused, and ``THR_DATA`` keeps its value. Commands for other lanes,
       ``INIT`` and ``CNT_CLEAR`` are taken meanwhile.
   * - ``INIT`` while the lane is disabled but still draining in the core
     - The top holds the command until the lane is idle, then starts.
   * - ``INIT`` naming several lanes
     - The lanes are initialized one at a time, lowest first.
   * - Initialization of one lane and results for the others
     - The bus arbitrates in every cycle. An initialization word goes in each
       cycle in which the initializing lane can take a write, and the other
       lanes' threshold writes and results use the other cycles.
   * - Initialization with a solve in progress for the lane
     - The solve is discarded and counted nowhere, the result register and
       the lane's queue are cleared.
   * - ``CTRL.lane_en`` set during initialization or while ``needs_init``
     - The lane takes pixels only once initialization is done. Initialization
       starts when the core takes the ``INIT`` command, so a ``lane_en`` write
       that reaches the core before a later-taken command lets the lane take
       pixels until the command arrives. Those pixels are decided and give
       their records. The lane writes their entry back before the
       initialization starts, and the top discards that write-back (counted
       only in ``WB_COUNT``).
   * - Threshold write to a lane that needs initialization
     - Written, or dropped if it still waits when the core takes the ``INIT``,
       and then overwritten by the initialization.
   * - Initialization value (``COV_INIT``, ``INIT_W01``, ``INIT_W2``,
       ``INIT_THR``) written during an initialization
     - The words not yet written take the new value.
