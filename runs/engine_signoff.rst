First whole sign-off of the engine
==================================

Run ``engine-full-1`` was the first whole ``signoff run`` of
``chcomp_engine``, on the routed database of ``route-engine-4`` (DEF and
GDS as named in ``signoff/chcomp_engine.toml``), with 6 cores. It took
21.6 minutes and ended ``SIGNOFF FAIL`` with 18 checks passed.

What passed
-----------

The layout and timing groups that read the database directly all passed:
placement, macros, grid, routing (0 router markers), DRC (0 markers beyond
the rules that stock blocks break, on 42 of 208 windows), LVS, corners,
clocks, electrical, sdc, constrained, exceptions and slack, with these
figures::

    setup_slack_ns=0.022752 hold_slack_ns=0.012273 period_ns=0.9042
    synth_cells=44860 core_area_um2=20021 cell_area_um2=7541 wire_length_um=2.443e+05

The bench passed through the top's bench on all eight copies, and the goals
passed (layer period 4,181 cycles, loop 8 cycles).

What failed, and why
--------------------

Eight checks stopped on one cause. The netlist written from the database
named a scan enable buffer and the net it drives alike
(``scan_en_tree_0_0``), which the netlist reader refuses::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

That stopped rtl, structure, crossings, equiv, power, ir and gatesim, and
left 352 nets of the scan enable tree without parasitics in ``parasitics``.
The tree's buffers are now named ``scan_en_buffer_*`` and their nets
``scan_en_tree_*`` (``flow/common/scan.tcl``).

Second and third runs
---------------------

``engine-full-2``, on the engine placed and routed again with that change,
read the netlist and passed structure, but equiv then proved the routed
netlist different from the synthesized one at the six SRAM clock gates::

    fail registers: 6 of 8082 registers' next states differ from the synthesised netlist: g_bank[0].u_bank.u_high.u_gate.u_icg, ...
    fail macros: 6 of 386 macro inputs differ from the synthesised netlist: g_matrix[1].u_matrix.u_sram.u_macro/clk, ...

The clock tree stage hangs each SRAM's clock gate on the register leaf
nearest to it, and that leaf could lie below a unit's own clock gate, so
the unit's enable would also have stopped its SRAM. This was a real fault
of the layout, which no timing check sees. The stage now takes only leaves
of the free clock (``flow/chcomp_engine/cts.tcl``), and the SRAMs land 23
to 38 ps after the mean register latency of 251.8 ps. ``engine-full-2`` was
stopped there.

``engine-full-3``, on the engine routed once more, took 43 minutes and
passed 27 checks, among them equiv, rtl, crossings, gatesim (24 of 24),
slack, DRC, LVS, power and ir. It failed only coverage and record, which
stand in ``signoff/pending``::

    setup_slack_ns=0.018508 hold_slack_ns=0.013329 power_mw=38.036
    ir_drop_pct=0.133 clock_skew_ns=0.0159 clock_slew_ps=36.4
    mutants 28 of 30 (93.3%), control 16 of 20 (80%)
    SIGNOFF FAIL chcomp_engine (not signed off): 27 passed; failed: coverage, record

The drop of 0.13% is within the engine's 0.5% share; the SRAMs count with
the 4 and 2.5 mW of the limits.

==================  ==============  ==============  ==============
check               engine-full-1   engine-full-2   engine-full-3
==================  ==============  ==============  ==============
structure           error           pass            pass
equiv, rtl          error           fail (6 ICG)    pass
crossings           error           not reached     pass
gatesim             error           not reached     pass
parasitics          fail (352)      pass            pass
slack (setup)       +22.8 ps        pass            +18.5 ps
DRC, LVS            pass            LVS pass        pass
power, ir           error           not reached     38.0 mW, 0.13%
coverage (lines)    83.5%           not reached     84.3%
==================  ==============  ==============  ==============

The other misses are real and are the next work:

=================  ==========================================================
check              miss
=================  ==========================================================
coverage           lines 83.5%, branches 86.0% (bar 90%); the uncovered
                   lines are listed in the run's ``coverage/uncovered.txt``
mutants            25 of 30 with the workload run alone; with all twelve
                   runs in the engine's configuration, 28 of 30 (run
                   ``mutants-engine-1``, see the test plan)
record             no row in ``runs/signoff.csv`` yet
=================  ==========================================================

Not run
-------

The top has had no whole sign-off run. frozen, rebuilt, levels and faults
had nothing to judge at this level.

Fourth and fifth runs
---------------------

Run ``engine-full-4`` (9 cores, 35 minutes) was the first whole run after
the bench's coverage and mutant work and with ``--record``. The engine's
RTL and layout were those of ``engine-full-3``, streamed again to a GDS
without time stamps. Every check passed but record, which failed only
because ``signoff/pending`` still held its row::

    PASS  coverage     69 of 69 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 2039 s
    PASS  ir           2 of 2 items passed, 2099 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row chcomp_engine:record: remove the row
    SIGNOFF FAIL chcomp_engine (not signed off): 28 passed; failed: record

The top's levels check needs the engine's run to say PASS, so the
engine's and the top's record rows and the top's levels row left
``signoff/pending``, and the engine ran whole once more as
``engine-full-5`` (9 cores, 36 minutes), on the same layout and bench::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chcomp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============  ==============
figure                 engine-full-3   engine-full-4   engine-full-5
=====================  ==============  ==============  ==============
setup slack            +18.5 ps        +18.5 ps        +18.5 ps
hold slack             +13.3 ps        +13.3 ps        +13.3 ps
power                  38.0 mW         38.04 mW        38.04 mW
coverage, lines        84.3%           100%            100%
coverage, branches     87.2%           99.78%          99.78%
mutants                28/30, 16/20    29/30, 17/20    29/30, 17/20
verdict                FAIL            FAIL (record)   PASS
=====================  ==============  ==============  ==============

The engine is signed off as of ``engine-full-5``. Its figures are in
``runs/signoff.csv``, which the sign-off command writes with ``--record``.

Seventh run: the closing layout
-------------------------------

Run ``engine-full-7`` (10 cores, 31 minutes, ``--record``) judged the
engine laid out again from the power grid on, with the SRAM supply vias
beside the signal pins removed (``runs/sram_pin_access.rst``), the new
route, eco and final stages (the ECO changed nothing), and the bench with
its clock-gate checks. The commit was ``ab077db``. Run ``engine-full-6``
of the same layout was stopped after 13 minutes, when the bench changed.
::

    PASS  slack        36 of 36 items passed, 399 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 1870 s
    SIGNOFF PASS chcomp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
figure                 engine-full-5   engine-full-7
=====================  ==============  ==============
setup slack            +18.5 ps        +15.3 ps
hold slack             +13.3 ps        +11.1 ps
power                  38.04 mW        38.11 mW
static drop, VDD/VSS   0.13%           0.088% / 0.095%
cell area              7,568.8 um2     7,579.9 um2
coverage, lines        100%            100%
coverage, branches     99.78%          99.78%
mutants                29/30, 17/20    29/30, 19/20
verdict                PASS            PASS
=====================  ==============  ==============

The new layout gives away 3.2 ps of setup and 2.2 ps of hold against
``engine-full-5``. Removing the 32 vias changed the routing near the
matrix SRAM's pins, and the layout from the grid on settled differently:
the worst setup path is now inside the transform's third stage
(``u_stage2``), and the worst hold path runs from the port ``res_ready``
to ``u_result.send_done`` at FF. Both stay positive, and the ECO stage, whose margins are 0 for setup and 5 ps for
hold, had nothing to repair. The mutant score counts the extra bench with
the clock-gate checkers. By the design's own bench alone, which binds at a
release, it is 96.7% and 85.0%, as before. The two survivors are the reset
value of ``bank_wr_half``, which no output can show, and a stuck bit of the
``buffer_shift`` write, which the bounded check ``make formal-shift``
catches and the bench does not (test plan, Mutants).

Eighth run: the SRAM vias redrawn
---------------------------------

Run ``engine-full-8`` (11 cores, 27 minutes, ``--record``) judged the
engine laid out again from the power grid on, with every M4-M5 via onto an
SRAM bar redrawn with one row of cuts and a 46 nm pad
(``runs/sram_pin_access.rst``, M4.W.3: the pads redrawn). The inputs were
those of commit ``576520d``; a build of that commit from an empty folder
gave the same GDS, DEF, netlists and views, byte for byte
(``runs/release.rst``).
::

    PASS  drc          3 of 3 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  ir           2 of 2 items passed, 1604 s
    SIGNOFF PASS chcomp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ================  ================
figure                 engine-full-7     engine-full-8
=====================  ================  ================
setup slack            +15.3 ps          +20.9 ps
hold slack             +11.1 ps          +10.8 ps
power                  38.11 mW          38.00 mW
static drop, VDD/VSS   0.088% / 0.095%   0.093% / 0.099%
cell area              7,579.9 um2       7,576.2 um2
wire length            244,768 um        246,171 um
coverage, lines        100%              100%
coverage, branches     99.78%            99.78%
mutants                29/30, 19/20      29/30, 19/20
verdict                PASS              PASS
=====================  ================  ================

Setup gains 5.6 ps and hold gives away 0.3 ps against ``engine-full-7``.
Against ``engine-full-5`` (+18.5 and +13.3 ps), setup is 2.4 ps better and
hold 2.5 ps worse; the hold given away is stated here, as it was for
``engine-full-7``. The worst setup path lies in the
transform's second stage multiplier (``u_stage1``, ``twiddle_sum[1]`` to
``k3[26]``), and the worst hold path is a scan shift path at FF, from an
SRAM read register of ``g_bank[1]`` to the ``SI`` pin of a stage-2 flop.
The smaller pads change the router's blockage over the SRAMs a little, and
the placement and routing settled differently from the grid on. Half the
cuts onto the SRAM bars (one row in place of two on 4,234 of the 4,258
vias) raise the drop by 0.005 points, at the SRAMs themselves. By the design's own bench alone the mutant score is 96.7% and
85.0%, with the same two survivors as before.
