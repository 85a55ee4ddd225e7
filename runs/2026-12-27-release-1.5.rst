Release 1.5
===========

Release 1.5 mends four faults of the RTL and lays both levels out again. A core read now waits
behind an ``INIT`` or ``CNT_CLEAR`` that has not reached the core, so ``INIT`` reads busy from the
accepted write. A threshold write waits in a register of its own lane instead of in the command
crossing, and a further one for that lane is refused. The core takes the command word into a
``core_clk`` register on the synchronized request and decodes it only there. The queue's
replacement LFSR steps twice per replacement, so no position of a repeated row starves. This record
holds the faults, the tests that show them, the review of the change and the release build.

Built from a clean clone into an empty build folder::

    make final-lane final-top                       # at 92d9e0a
    make signoff SIGNOFF_RECORD=--record JOBS=8     # at b6db5e6, same checkout and build folder
    make signoff-top-extra-rules JOBS=4             # at b6db5e6, once the lane's full run had passed
    signoff run signoff/ddu_lane.toml --release -j 4 --out build/signoff/ddu_lane_release
    signoff run signoff/tours_ddu.toml --release -j 4 --out build/signoff/tours_ddu_release
    make antenna-diodes doc-images doc-pins

The flow ran at 92d9e0a (about ten minutes for both levels). Commit b6db5e6 adds only the
testbench, the model and the generated cases, so ``make`` found both layouts current and ran the
sign-off runs, the views and the own checks on them. ``make signoff`` took 57 minutes (exit 0):
``SIGNOFF PASS ddu_lane: 29 passed`` and ``SIGNOFF PASS tours_ddu: 30 passed``, and every own check
and every selftest passed. The release runs and the top's DRC with the extra rules are in the last
sections. The lane's RTL, constraints and flow are unchanged, and its layout is release 1.4's cell
for cell (the same area to the hundredth of a um2, the same slacks and the same 621 hold cells).

The four faults
---------------

INIT read done too early
~~~~~~~~~~~~~~~~~~~~~~~~

An ``INIT`` written behind a configuration write waits on the APB side until that configuration has
been applied, while the ``INIT`` read showed only the core's pending flags, which are set when the
core takes the command. Read as the next access, ``INIT`` gave 0 about 24 core cycles after the
write, and the lane's initialization started after that. The APB side now holds the status read
request while an ``INIT`` or ``CNT_CLEAR`` written before it has not been taken. The same cause made
a counter read right after a ``CNT_CLEAR`` written behind a configuration return the count before
the clear; the interface already said that it returns the count since the clear, and now it does.

The init run writes ``COV_INIT``, then ``INIT`` for a disabled, idle lane, and reads ``INIT`` as the
cold start does, for lane 1 alone and for lanes 1 and 3. Before (21de9d9)::

    ERROR INIT read right after an accepted INIT of lanes 0010 gave 00000000, busy 0000
    ERROR lane 1 read done 24 core cycles after its INIT write, before its 256 words could be written

After::

    INIT read 00000002 40 core cycles after the INIT write
    lane 1 read done 573 core cycles after the INIT write

A threshold write blocked every command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core held a threshold write in the command handshake until the weight-write bus granted it, which
needs the lane's ``wt_ready``, and a lane whose weight macro is read in every cycle never raises it.
``STATUS[5]`` stayed 1 and every ``CNT_CLEAR``, ``INIT`` and threshold write for another lane was
refused for as long as the lane's pattern lasted. The core now takes a threshold write at once into
a register of its lane, where it waits as a result does. The first form of the mend (66fae6d) held a
second threshold write for a waiting lane in the crossing; the review of the change (below, R6-1)
showed that this brings the hang back for a host that writes two thresholds to such a lane, so
c84067a refuses that write on the APB side and shows the waiting lanes in ``STATUS[11:8]``. The
waiting flag rises at the core edge that raises the command's acknowledge, and the flag's
synchronizer has one stage fewer than the acknowledge's, so the APB side sees the flag before it can
accept the next command. A newly taken threshold write is offered to the bus in the cycle after the
take, as before: offered a cycle later, it shifted lane 0's weight-macro phase by one cycle in the
weights run, whose write-back-to-weights probe then read 47 cycles instead of 49 and whose sweep
deadline, derived from it, failed one result by a cycle.

The weights run keeps lane 0 on segments 3 and 4 in turn, one pixel a cycle. Before (21de9d9)::

    ERROR threshold write for lane 0, which reads its weights in every cycle, held STATUS[5] at 1 for 160 core cycles (STATUS 0000003e)
    ERROR 6 of 6 counter clears were refused while a threshold write waited for lane 0
    ERROR THR_DATA write for lane 1 was refused while a threshold write waited for lane 0
    ERROR INIT of lane 3 was refused while a threshold write waited for lane 0

With the first form (66fae6d)::

    ERROR second THR_DATA write for lane 0 was accepted while the first still waited
    ERROR counter clear refused after the second threshold write for lane 0

After::

    threshold write for lane 0 taken by the core in 24 core cycles, STATUS 0000011e
    0 of 6 counter clears refused while lane 0's threshold write waits, CYCLES after a clear at most 14
    lane 3 initialized in 539 core cycles while lane 0's threshold write waits
    second THR_DATA write for lane 0 at STATUS 0000011e: error 1, data 00000000
    lane 0 after its pattern: records from 8 of 8 pixels of segment 3 and 0 of 8 of segment 4
    second threshold write for lane 0 accepted: records from 8 of 8 pixels of segment 4

The weight bus sampled the held command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``host_lane``, ``host_seg`` and ``host_thr`` were wired from the APB side's held command word, and
the weight-write bus loaded ``wt_data[63:48]`` from it in any cycle in which a result went out,
while the APB side could be reloading the word. The core side now takes the word into ``cmd_q``
behind a clock gate that the synchronized request alone opens, and decodes the command only from
there. The test is the crossing check: the qualified entry of ``u_apb.cmd_held`` in the top's
sign-off configuration now lists ``u_core_if.cmd_q`` as its only receiver. On the top layout of
21de9d9 (built on this build's lane, whose RTL is unchanged) the check fails::

    FAIL  crossings    10 of 12 items passed, 30 s
        fail unlisted/func: 100 crossings with no [[crossing]] entry: u_apb.cmd_held[3] (apb_clk) to u_wtbus.wt_valid[3] (core_clk).

.. list-table:: Receivers of ``u_apb.cmd_held`` on the layout of 21de9d9 (crossings.tsv)
   :header-rows: 1

   * - Receiver
     - Bits
   * - ``u_wtbus.wt_seg``, ``wt_data``, ``wt_mask``, ``wt_valid``, ``last_lane``, bus gate
     - 24, 16, 8, 8, 4, 2
   * - ``u_sched.result_valid``, the counters' last-result gates
     - 8, 8
   * - ``u_core_if.init_request``, ``cmd_ack``, ``cmd_busy``, ``count_clear``
     - 12, 4, 4, 2

On this build the check passes (12 of 12 items, in the full run). The check does not judge
glitches or the data's stability; the bench covers the command path's function.

The queue's replacement starved two positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replaced position was the low two bits of an LFSR that stepped once per replacement as a shift
register, so each draw's bit 1 was the previous draw's bit 0. The LFSR now steps twice, in the
RTL, the model and the testbench's queue model. The model test ``test_repeated_row_renewal`` runs
20,000 rows of ten 8-pixel segments and a long run through the model's queue:

.. list-table:: Share of rows in which each segment of the row is renewed (model test)
   :header-rows: 1

   * - Rule
     - Segments 1 to 4
     - Segments 5 to 10
     - Longest gap
   * - one step (before)
     - 0.264, 0.062, 0.063, 0.267
     - 0.219 to 1.000
     - 127 rows
   * - two steps
     - 0.178, 0.178, 0.178, 0.177
     - 0.241 to 1.000
     - 53 rows

The overflow run drives 100 rows of the same pattern (a 400-pixel run) in all four lanes, lane *n*
starting *n* cycles after lane 0, and counts lane 0's results from back-to-back ``LAST_SEG``
reads. It requires at least 9 rows for every segment. Before (21de9d9): 26, 5, 3, 26, 22, 34, 45,
70, 69, 100 (``ERROR segment 2 ... 5 of 100 rows``, ``ERROR segment 3 ... 3 of 100 rows``). After:
16, 12, 14, 17, 25, 43, 42, 57, 74, 100. The count is one fixed sample: by a queue model that
reproduces both RTLs' counts, about 1.6% of the LFSR's starting states would fail the new rule
against this bound, and about 4.5% would let the old one pass.

Review of the change
--------------------

The change was reviewed against the requirements, the plan, the specification and the interface
alone (design review, round R6): twelve findings, one serious. R6-1 is the second threshold write
above. The others asked the documents to state what the block does: the life of the command
register during a multi-lane ``INIT``, the clock of the threshold registers, a command that meets
``apb_rst_n``, the bus's arbitration during an initialization, a write-back in the cycle in which
the solver takes the queue's head, commands after a reset, and five wordings. Rows R6-2, R6-4,
R6-6, R6-7, R6-9 have no test of their own.

Tracking over seeds
-------------------

The listed tracking miss was one seed's figure. The model's three-segment tracking procedure
(``track_step(12, 10.0, seed=s, segments=3)`` and ``tracking_check`` of the model tests, seeds 1 to
8) gives:

.. list-table:: Worst entry error, three segments in rotation, k = 12, 10 counts
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Error
     - 4.61%
     - 4.78%
     - 4.52%
     - 4.52%
     - 6.79%
     - 5.98%
     - 4.97%
     - 3.87%

The documents give 6.79%, the worst of the eight. The model test itself runs seed 1.

Release 1.4 against the build for release 1.5
---------------------------------------------

Sign-off's full runs, the flat timing and clock report across both levels, ``make clock-slew``,
``make hold-cells``, ``make check-scan-top``, ``make cell-breakdown`` and ``make
check-utilization`` of each build (release 1.4: 1a0b604; release 1.5: 92d9e0a, signed off at
b6db5e6); the targets of release 1.4 in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Build for 1.5
     - Target
   * - longest scan chain (at most 1,150 flops); lockup latches top / lane
     - 1,097; 15 / 1
     - 1,105 (124 of the top and 981 of the lane); 15 / 1
     - met
   * - shift cycles of one pattern at 25 MHz
     - 1,098 (43.9 us)
     - 1,106 (44.2 us)
     -
   * - gate enables flat, setup / hold (at least +0.740 / +0.202 ns)
     - +0.703 / +0.204 ns
     - +1.057 / +0.201 ns
     - hold missed by 1 ps
   * - worst clock-tree pin, lane / top (at most 0.19 ns)
     - 0.188 / 0.197 ns
     - 0.188 / 0.187 ns
     - met
   * - setup lane / top / flat (at least +0.15 / +0.15 / +0.10 ns)
     - +0.492 / +0.287 / +0.252 ns
     - +0.492 / +0.176 / +0.175 ns
     - met
   * - hold lane / top / flat (at least +0.04 ns)
     - +0.056 / +0.066 / +0.056 ns
     - +0.056 / +0.045 / +0.042 ns
     - met
   * - hold cells a lane / top (at most 634 / 638)
     - 621 / 373
     - 621 / 562
     - met (581 a lane not reached)
   * - placed standard-cell area, all levels (at most 2,301,400 um2 and the latches)
     - 2,308,951 um2 (top 630,399)
     - 2,310,974 um2 (top 632,422)
     - missed
   * - power of the block on the workload (at most 69.5 mW)
     - 69.74 mW
     - 69.76 mW (top's own cells 9.909 mW)
     - missed
   * - skew with SRAM pins, lane / block (at most 0.35 / 0.45 ns)
     - 0.312 / 0.447 ns
     - 0.312 / 0.325 ns
     - met
   * - skew of the solver / rest of the top, slow
     - 0.193 / 0.434 ns
     - 0.278 / 0.287 ns
     -
   * - core_clk insertion; lane pins (spread), slow
     - 3.126 ns; 0.833 to 0.838 ns (5 ps)
     - 3.201 ns; 0.982 to 0.985 ns (3 ps)
     - met
   * - apb_clk, out_clk insertion / skew, slow
     - 1.628 / 0.140, 1.550 / 0.087 ns
     - 1.823 / 0.175, 1.360 / 0.147 ns
     - met
   * - antenna diodes at the top (traced, at most 10)
     - 8
     - 3
     - met
   * - utilization; gated share over all levels
     - 56.91%; 98.6%
     - 56.94%; 98.5% (17,419 of 17,679)
     - met
   * - clock wire model within 10%, lane / top
     - 98.2% / 98.6%
     - 98.2% / 99.0%
     - met
   * - cells synthesized / placed at the top; registers
     - 25,747 / 32,953; 5,776
     - 25,547 / 32,910; 5,907
     -

Area and power of the top by class (``make cell-breakdown``), release 1.4 -> the build:

.. list-table::
   :header-rows: 1

   * - Class
     - Top area (um2)
     - Top power (mW)
   * - flip-flops, lockup latches, synchronizers
     - 367,873 -> 375,971
     - 3.796 -> 3.794
   * - clock buffers
     - 18,846 -> 20,202
     - 2.534 -> 2.700
   * - clock gates
     - 4,627 -> 4,781
     - 0.293 -> 0.303
   * - repair buffers
     - 44,507 -> 41,581
     - 0.845 -> 0.694
   * - hold cells
     - 4,075 -> 5,098
     - 0.002 -> 0.005
   * - other logic
     - 183,287 -> 177,691
     - 2.123 -> 2.123
   * - all standard cells
     - 630,399 -> 632,422
     - 9.885 -> 9.909

The top gains 131 flops: the command register (28 bits) and its full flag, the four lanes'
threshold registers (96) with their waiting flags (4) and the flags' synchronizers (8), less the
former command-busy flag and the registered init request and counter clear (6). With their scan twins they add 8,098 um2, against
2,926 um2 fewer repair buffers and 5,596 um2 less other logic, as the new placement came out. The
area and power targets stay missed, both in ``signoff/pending``.

Worst paths (flat, sign-off parasitics)::

    PASS func slow_1p08V_125C setup: worst slack 0.1754 ns at u_solver.u_mult_z.product[45]$_DFF_P_/D
    PASS func fast_1p32V_m40C hold: worst slack 0.0563 ns at u_lane0/g_cov[1].u_macro.u_macro/B_DIN[7]
    PASS shift fast_1p32V_m40C hold: worst slack 0.0422 ns at u_apb.sig2[11]$_DFF_PP0_/D
    PASS func slow_1p08V_125C setup of path group gate_enable: worst slack 1.0573 ns at u_lane0/clockgate$_387/GATE
    PASS func fast_1p32V_m40C hold of path group gate_enable: worst slack 0.2009 ns at u_apb.u_address_gate.u_cell/GATE

The gate-enable hold now ends at the APB register file's read address gate, whose enable is decoded
from the APB ports, 1 ps under release 1.3's target; the RTL of that enable is unchanged, and the
path moved with the new placement. The top's setup falls to
+0.176 ns in its own run, at a solver multiplier register, as the new placement came out; it stays
above the specification's +0.15 ns.

Antenna diodes at the top (``make antenna-diodes``)::

    ANTENNA_1 on scan_in[6]: driven by port scan_in[6]; received by input5171/A (sg13g2_buf_1); routed Metal2 3 um, Metal3 1 um, Metal4 7 um, Metal5 578 um, TopMetal1 668 um
    ANTENNA_2 on _00422_: driven by u_lane1/cand_data[37] (ddu_lane); received by rebuffer9825/A (sg13g2_buf_2); routed Metal3 2 um, Metal5 45 um, TopMetal1 348 um, TopMetal2 56 um
    ANTENNA_3 on _00275_: driven by u_lane0/cand_data[61] (ddu_lane); received by hold13443/A (sg13g2_dlygate4sd1_1); routed Metal2 8 um, Metal3 52 um, Metal4 45 um, Metal5 155 um, TopMetal1 3 um, ...

Each sits on a net that crosses a lane, where the lanes leave only the top metals free, as in
release 1.4.


The top's DRC with the kit's extra rules
----------------------------------------

``make signoff-top-extra-rules JOBS=4`` was started at 06:31, once the lane's full run had passed
on the lane GDS built, beside the top's full run, the own checks and the two release runs. It passed
with 0 markers from 862 KLayout rules in 3,517 s (``PASS drc 3 of 3 items passed, 3517 s``), the
lanes as black boxes (checked GDS 182 MB). The sign-off command again ran four decks at a time.

.. list-table:: Decks of the top's DRC with the extra rules, release 1.4's layout (alone on the
   machine it ran on) and release 1.5's (beside other runs, on this machine); times from the decks'
   command and log files
   :header-rows: 1

   * - Deck
     - Release 1.4
     - Release 1.5
     - Markers
   * - ``extra0``
     - 65.3 min
     - 42.6 min
     - 0
   * - ``extra1`` (LU.a)
     - 20.8 min
     - 13.7 min
     - 0
   * - ``extra2`` (LU.d)
     - 13.1 min
     - 8.6 min
     - 0
   * - ``extra3`` (LU.d1)
     - 11.5 min
     - 8.5 min
     - 0
   * - ``extra4`` (LU.c, LU.c1)
     - 92.5 min
     - 54.0 min
     - 0
   * - ``extra5``
     - 8.6 min
     - 6.1 min
     - 0
   * - main decks (front, back, wells)
     - 7.0, 6.4, 7.4 min
     - 4.4, 6.1, 5.4 min
     - 0

The two layouts differ only at the top, and the machine differs too (the earlier one was replaced),
so the times do not compare the layouts. Density stays unchecked, since neither level has metal fill.


Release runs
------------

Both were started at 06:43, beside the top's DRC with the extra rules and the own checks.
``signoff run signoff/ddu_lane.toml --release`` passed in 15 minutes::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS ddu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff run signoff/tours_ddu.toml --release`` in 20 minutes::

    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS tours_ddu: 31 passed; not applicable: frozen, rebuilt, faults
