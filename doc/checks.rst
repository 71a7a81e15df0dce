Reset and scan checks
=====================

Two checks cover what sign-off leaves out. The reset X check shows that the
control outputs of the top and of an engine are known once a reset has
ended, when every flop and memory starts unknown. The scan shift check
shows that every chain of the placed, stitched netlists shifts a pattern
from its ``scan_in`` bit to its ``scan_out`` bit. Both run in the team's
four-state simulator, whose options are kept in ``tools/checks.mk`` (see
``tools/README.rst``).

=============================  ==============================================
target                         runs
=============================  ==============================================
``make reset-x``               self-test, then the reset X check on the RTL
``make scan-shift``            self-test, then the scan shift check on the
                               placed engine and on the placed top
``make reset-x-netlist``       self-test, then the reset X check on the
                               netlists that ``scan-shift`` wrote
``make checks``                all three
``make checks-eco1``           release 1.1: the scan shift check and the
                               reset X check on the ECO's routed top, each
                               after its self-test
=============================  ==============================================

Output goes to ``build/vscripts/``, one folder a run, with a log for every
simulation. A check fails on a missing file, a crash, a time-out or a log
without the bench's closing ``PASS`` line, whatever the exit code.

Reset X check
-------------

The benches are ``tb/check/reset_x_tb.sv`` for ``chcomp`` with its engines
and ``tb/check/reset_x_engine_tb.sv`` for ``chcomp_engine`` alone, driven
by ``scripts/reset_x.py``. The RTL comes from the file lists in
``design.json`` and ``designs/chcomp_engine.json``, with the SRAM models of
``tb/sram/`` and the clock gate model of ``tb/cells/``. Nothing is
initialized, so every flop and every SRAM word starts at X.

Each run holds its resets low with both clocks at their periods (``clk``
0.9042 ns, ``pclk`` 10 ns) and then idles with every input at a defined
value: valid, select and scan inputs at 0, ``report_ready`` and
``res_ready`` at 1. From the release on, the bench samples the control
outputs on every falling edge of their own clock until the end of the run,
and fails on any X or Z.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - run
     - resets
     - outputs checked
   * - engine
     - ``rst_n`` for 8 cycles, 50 idle cycles, then ``rst_n`` again from
       the running state and 50 more cycles
     - ``ing_ready``, ``res_valid`` and ``res_last``
   * - top, both resets
     - ``rst_n`` and ``presetn`` together for 50 ns (55 ``clk`` and 5
       ``pclk`` cycles), 50 idle ``pclk`` cycles, then a read of every
       register
     - ``ingest_ready``, ``report_valid`` and ``report_last`` on ``clk``,
       ``apb_ready`` and ``apb_slverr`` on ``pclk``, and ``apb_rdata`` with
       ``apb_slverr`` at each read
   * - top, core reset alone
     - as above, then a write of 1 to ``CTRL.enable``, ``rst_n`` alone for
       60 cycles with a ``STATUS`` read inside it, and every register read
       again
     - as above
   * - top, APB reset alone
     - as above, with ``presetn`` alone for 5 ``pclk`` cycles
     - as above

The reads cover every offset from ``0x000`` to ``0x028``, an unmapped
address (``0x100``) and an unaligned one (``0x002``). A read that gets no
``apb_ready`` within 100 ``pclk`` cycles fails.

A reset alone is applied after a power-up reset of both domains, with the
other reset held high all through it. Starting from X with one reset alone
would leave the other domain unknown for good, and its X would reach the
checked outputs through the handshakes whatever the design does.

``scan_out`` is not checked. The RTL ties it to 0 because the chains are
stitched in layout, and in the stitched netlist it shows the last flop of
each chain, which is a data flop without a reset.

An RTL simulation takes an ``if`` on an unknown condition as false, which
can hide an X. For that reason we run the same benches on the placed
netlists as well (``make reset-x-netlist``), where every gate passes an
unknown input on.

The self-test takes one reset line out of a scratch copy of the RTL, or
leaves one flop input open in a scratch copy of a netlist, and expects the
bench to fail with the named output unknown:

=======================  =============================================  ==========================
level                    planted fault                                  seen
=======================  =============================================  ==========================
engine RTL               ``ing_ready <= 1'b0;`` taken out of the reset  ``ing_ready is x``
                         branch in ``rtl/ingest.sv``
top RTL                  ``count <= 3'd0;`` taken out of the reset      ``report_valid is x``
                         branch in ``rtl/report_format.sv``
engine netlist           ``D`` of flop ``u_ingest.ing_ready`` open      ``ing_ready is x``
=======================  =============================================  ==========================

Scan shift check
----------------

``scripts/scan_shift.py`` writes each level's netlist from its placed DEF
(``build/<level>/place/<level>.def``) with OpenROAD
(``scripts/scan_shift.tcl``), the top against the engine's abstract in
``build/chcomp_engine/views/``. It then traces every chain, writes a chain
table and runs ``tb/check/scan_shift_engine_tb.sv`` or
``tb/check/scan_shift_top_tb.sv``. The top's run contains the engine
netlist eight times, so its 34 chains run from port to port.

The kit ships Verilog models for its RVT cells only, while the netlists
use LVT and SLVT cells as well. The script writes ``cells.v`` in its build
folder with the RVT model of each cell under the cell's own name, after it
has checked in the kit's Liberty that the two cells have the same pins,
functions and state. The models run without their specify blocks, and each
flop output is given a 10 ps delay. At zero delay a flop behind a clock
gate gets its edge a step after a flop on the plain clock and could take
that flop's new value. An engine run without the delay passed as well, so
the delay only keeps the result independent of the simulator's event order.

A chain is traced from ``scan_in[k]`` through buffers and inverters to the
``SI`` pin of the next scan flop, on from that flop's output, and so on
until ``scan_out[k]``. At the top an engine's ``scan_in[j]`` pin continues
on that engine's chain ``j``. The trace fails on a chain that forks, stops,
loops or ends on another output, and on a scan flop left on no chain. Its
polarity comes from the Liberty functions: with ``SE`` high the state of
``SDFH`` takes the complement of ``SI``, and ``QN`` gives that state out, so
every flop inverts the bit once and a chain with an odd count of flops and
inverters inverts. The top's chains 0 to 31 must pass through engine
``k / 4``.

The bench holds ``scan_en`` and ``test_mode`` at 1 and runs ``clk`` and
``pclk`` in phase at 100 MHz. It feeds each chain from a 32-bit LFSR with a
seed of its own, on the falling edge, and samples ``scan_out`` on the
falling edge. With ``L`` the length and ``p`` the polarity of a chain, bit
``i`` must come out at cycle ``L + i``, complemented when ``p`` is 1. A
chain fails on any wrong or unknown bit, on a known bit before cycle ``L``
(the flops start at X, so nothing known may come out earlier), and when
fewer than 256 bits were compared.

The self-test cuts the ``SI`` connection of the flop halfway along engine
chain 1 and of the flop halfway along top chain 32, and flips the polarity
of engine chain 0 and top chain 21 and adds one flop to engine chain 2 in
the tables. It expects the trace of the cut engine to fail, exactly chains
0, 1 and 2 of the engine and chains 21 and 32 of the top to fail in
simulation, and every other chain to pass.

Results
-------

All results below come from one run, ``make checks`` started at 2026-12-21
08:43:48 UTC, which took 110 s. It read the RTL with the file lists of
``design.json`` (32 files, sha256 ``7d023701bbcc``) and
``designs/chcomp_engine.json`` (19 files, sha256 ``69019898bf6d``) and the
placed DEF files ``build/chcomp_engine/place/chcomp_engine.def`` (sha256
``46e42da37f3c``) and ``build/chcomp/place/chcomp.def`` (sha256
``5f34b4f7ef66``, placed at 08:30 UTC).

====================================  ======  =========  ======  =============
reset X run                           RTL     samples    reads   netlist
====================================  ======  =========  ======  =============
engine                                pass    108        \-      pass
top, both resets                      pass    1,349/122  13      pass
top, core reset alone                 pass    2,942/266  27      pass
top, APB reset alone                  pass    2,953/267  26      pass
====================================  ======  =========  ======  =============

Samples at the top are ``clk`` samples and ``pclk`` samples. The read data
agree with the register map, for example ``ID`` reads ``43430100``,
``STATUS`` reads 1 after the fetch and 0 inside the core reset, and the two
bad addresses end with ``apb_slverr``.

==============  ======  ===========  ==========  ==========  ============
chains          level   length       polarity    first bit   bits compared
==============  ======  ===========  ==========  ==========  ============
0, 1, 2         engine  2,018        kept        2,018       258
3               engine  2,019        inverted    2,019       257
4e to 4e + 2    top     2,018        kept        2,018       2,758
4e + 3          top     2,019        inverted    2,019       2,757
32 (``clk``)    top     4,519        inverted    4,519       257
33 (``pclk``)   top     75           inverted    75          4,701
==============  ======  ===========  ==========  ==========  ============

Every chain passed, with no wrong or unknown bit. The engine simulation
took 4 s and the top's 14 s. The lengths agree with the stitch lines of the
placement logs (``scan: chain scan_in[32] to scan_out[32], 4519 flops``),
and the 8,073 scan flops of the engine and 4,594 of the top are all on a
chain. The self-tests found every planted fault. Note that chain 32 is more
than twice as long as an engine chain, so it sets the top's shift time at
4,519 cycles a load.

Release 1.1
-----------

``make checks-eco1`` runs both netlist checks on the ECO's routed top
(``build/eco/stall_counters/layout/final/chcomp.def``) with the placed
engine, which release 1.1 leaves as it is. The netlist writer leaves out
the fill cells of the routed DEF (1,230,256 of them; a placed DEF has
none). The reset X runs take the patched copy's bench, whose reads run from
``0x000`` to ``0x030`` and so include INGEST_STALLS and REPORT_STALLS.

In the working tree on 2026-12-23, from the ECO build of release 1.1:

* Scan shift: the same 34 chains as release 1.0, of the same lengths
  (chain 32 4,519 flops, chain 33 75), every chain passed with no wrong or
  unknown bit, and the self-test found every broken chain. The 67 flops
  that the ECO added are on no chain.
* Reset X on the netlists: the engine and the three top runs passed, with
  15, 31 and 30 reads; 0x02C and 0x030 read 0 after every reset and ID
  reads 43430101. Its self-test opens the D input of REPORT_STALLS bit 0,
  and the read of 0x030 then fails; with release 1.0's bench, which does
  not read 0x030, the same fault passed, which is why the copy's bench is
  used.

The reset X check on the RTL reads release 1.1 as well. The target
``make reset-x-eco1`` takes the file list of
``build/eco/stall_counters/design.json`` (33 files, sha256
``a0b6785e2597``) and the copy's bench, and in its run at 06:09 UTC on
2026-12-23 the engine and the three top runs passed with 15, 31 and 30
reads, with 0x02C and 0x030 at 0 after every reset. Its self-test takes
``count <= 32'd0;`` out of the copy's ``rtl/stall_counter.sv``, and both
stall registers then read X (``apb_rdata is xxxxxxxx at address 0x030``),
while release 1.0's bench, which stops at 0x028, passed the same fault in a
trial run.

Release 1.2
-----------

``make checks-eco2`` runs the scan shift on the routed top of release 1.2
(``build/eco/scan_chains/layout/final/chcomp.def``) with the engine of
release 1.0, the reset X check on those netlists with release 1.1's bench,
and ``make reset-x-eco1``. The scan shift also holds the traced lengths to
the chain map (``--expect-length 32=4586 --expect-length 33=75``), and its
self-test cuts chain 32 at the first register of ``u_report_stalls`` that
the chain reaches, so that the break sits at a bit that the ECO added. In
the working tree on 2026-12-23, from the ECO build of release 1.2:

- Scan shift self-test: the cut at ``u_report_stalls.count[20]`` (position
  1,628) fails chain 32 with 257 unknown bits, and chain 21 with its wrong
  parity, as expected. Scan shift: all 34 chains pass, chain 32 with 4,586
  flops, not inverted, 257 bits compared, 0 wrong and 0 unknown.
- Reset X on the netlists: the self-test opens the D input of
  REPORT_STALLS bit 0 and is caught at 0x030, and the engine and the three
  top runs pass.
- Reset X on release 1.1's RTL (``make reset-x-eco1``): its self-test and
  all four runs pass, as in the run above.

Release 1.3
-----------

``make checks-eco3`` runs the same checks on the routed top of release 1.3
(``build/eco/status_hold/layout/final/chcomp.def``), whose chains are
those of release 1.2, with the scan shift's self-test cut at a register
whose input logic the ECO replaced, and the reset X check on the patched
copy's RTL with its own bench (``make reset-x-eco3``). The core side of the
status read has no reset in this release, and ``status_data`` stays X
until the first answer, which no control output shows. In the working
tree on 2026-12-23, from the ECO build of release 1.3:

- Scan shift self-test: the cut at ``u_status_bridge.status_data[18]``
  fails chain 32 with 257 unknown bits and chain 21 with its wrong
  parity. Scan shift: all 34 chains pass, chain 32 with 4,586 flops and
  chain 33 with 75, as the chain map gives.
- Reset X on the netlists: the self-test opens the D input of
  REPORT_STALLS bit 0 and is caught at 0x030, and the engine and the three
  top runs pass.
- Reset X on the RTL: the self-test takes the count's reset out of the
  stall counter and is caught at 0x030, and all four runs pass.

Not covered
-----------

* Capture cycles and the scan outputs' timing are untested. The shift runs
  at zero delay on placed netlists, before clock tree synthesis, so hold
  on the chains needs the routed timing.
* The reset X check sees an X only when it reaches a control output within
  the run. With the reset of the result FIFO's ``fifo_count`` taken out,
  the engine still passed in a trial run on 2026-12-21, because the unit's clock gate closes after the
  reset and the X waits there for the first result.
* The top's netlist was placed against an engine abstract, and the run pairs
  it with whichever engine netlist is placed at the time. A change of the
  engine's ports between the two would show as a failed trace or
  elaboration.

Scan coverage
=============

Every register of both levels belongs on a scan chain, so that a test can
load and unload it. The scan shift check shows that the chains shift, but
not that every register is on one. ``scripts/check_scan.py`` reads a
level's final netlist and the kit's typical Liberty, traces the chains with
the tracer of ``scripts/scan_shift.py`` and lists every register that no
chain passes through.

A register is any standard cell whose Liberty entry has an ``ff`` or
``latch`` group, so plain flops such as ``DFFHQNx1`` count as well as scan
flops. Clock gates (``ICG``) are left out. A cell without a Liberty entry
must be an SRAM, the engine, or a fill or tap cell with no connections,
and any other one fails the check, as does a netlist that can't be read or
a chain that can't be traced. At the top, chain ``k`` below 32 must pass
through chain ``k mod 4`` of engine ``k / 4``, whose table is traced from
the engine netlist given with ``--engine-netlist``. Chains 32 (``clk``) and
33 (``pclk``) stay at the top. A register kept off the chains by design
must be listed in ``OFF_CHAIN_BY_DESIGN`` in the script with its reason. It
is then printed as such and does not fail the check. Release 1.0 scans
every register, so the list is empty.

``make check-scan`` runs the self-test and then the check on the engine and
the top of release 1.0, with logs in ``build/vscripts/scan_check/``. Another
top is checked with ``CHECK_SCAN_TOP=<netlist>``, and ``make
check-scan-eco2`` and ``make check-scan-eco3`` check the tops of releases 1.2
and 1.3. The self-test runs the
check on the routed top of release 1.1, whose stall counters were added as
plain flops, and expects it to fail with exactly 67 registers off chain,
all in ``u_ingest_stalls`` and ``u_report_stalls``.

The results below come from ``make check-scan`` in the working tree on
2026-12-23, which took 65 s with its self-test (29 s). Both tops were
checked with the engine netlist of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 10 8 8 8

   * - netlist
     - registers
     - on chains
     - off chain
     - chains
     - longest
     - result
   * - release 1.0 engine, ``build/chcomp_engine/final/chcomp_engine.v``
       (sha256 ``7f3c33d67789``)
     - 8,073
     - 8,073
     - 0
     - 4
     - 2,019
     - pass
   * - release 1.0 top, ``build/chcomp/final/chcomp.v`` (sha256
       ``e1dff023d419``)
     - 4,594
     - 4,594
     - 0
     - 34
     - 4,519
     - pass
   * - release 1.1 top, ``build/eco/stall_counters/layout/final/chcomp.v``
       (sha256 ``05d7c0e1520c``)
     - 4,661
     - 4,594
     - 67
     - 34
     - 4,519
     - fail
   * - release 1.2 top, ``build/eco/scan_chains/layout/final/chcomp.v``
       (``make check-scan-eco2``)
     - 4,661
     - 4,661
     - 0
     - 34
     - 4,586
     - pass
   * - release 1.3 top, ``build/eco/status_hold/layout/final/chcomp.v``
       (``make check-scan-eco3``)
     - 4,661
     - 4,661
     - 0
     - 34
     - 4,586
     - pass

The chain lengths agree with the scan shift check. Engine chains 0 to 2
hold 2,018 flops and chain 3 holds 2,019. At the top, chains 0 to 31 hold
no flop of the top itself, chain 32 holds 4,519 and chain 33 holds 75. The
67 registers that release 1.1 leaves off the chains are the 32 count bits
and 2 stage flops of ``u_ingest_stalls`` and the 32 count bits and 1 stage
flop of ``u_report_stalls``, all ``DFFHQNx1`` (64 LVT and 3 SLVT).

Flat timing
===========

Sign-off times the top with every engine as its Liberty view, and the
engine alone with budgets on its ports, so no run sees a path through both
levels' wires and both clock trees at once. The flat timing check links
``chcomp`` with the routed engine netlist under all eight ``u_engineN``
instances and times the whole at SS and FF, in ``func`` and ``shift``, one
corner and one mode a session. ``scripts/flat_timing.tcl`` holds the timing
commands and ``scripts/flat_timing.py`` runs the four sessions and judges
them. The timer that runs the script is named in ``tools/checks.mk``.

What is read
------------

Both levels come from their sign-off run folders, ``TOP_SIGNOFF_RUN`` and
``ENGINE_SIGNOFF_RUN``. They default to ``build/signoff/chcomp`` and
``build/signoff/chcomp_engine``, the folders that a plain sign-off run of
each level writes.

=================  ==========================================================
input              files
=================  ==========================================================
netlists           ``layout/final.v`` of the engine run, then of the top run
parasitics         the top's ``parasitics/<corner>.spef``, and the engine's
                   once for every engine instance (``read_spef -path``)
cell libraries     ASAP7 LVT, RVT and SLVT Liberty of the corner from the
                   trimmed kit, chosen as ``flow/common/kit.tcl`` and
                   ``flow/common/corners.tcl`` choose them
SRAM libraries     ``fakeram_256x64`` and ``fakeram7_256x32``, typical only
constraints        ``constraints/chcomp.<mode>.sdc``, then the two SRAM
                   derate lines of ``constraints/chcomp_engine.<mode>.sdc``
=================  ==========================================================

The design is linked from Liberty alone, with no LEF. Clocks are
propagated, the analysis is on-chip variation, and recovery, removal and
clock gating checks are on, as in sign-off. The parasitics are read before
the SDC, because the port budgets count from the mean clock arrival, and
once more after it, because a load set after them is timed wrongly until
they are read again.

Two details keep a session close to what sign-off reads:

* OpenSTA passes no clock edge through an ``ICG`` cell whose ``ENA`` or
  ``SE`` is held at 1, so in ``shift`` every register behind a clock gate
  would be untimed. The session reads copies of the three sequential
  libraries without the ``when`` condition on the gate's clock-to-output
  arc. These are the same 10 lines a library that sign-off takes out.
* In sign-off the engines are macros, and none of their registers counts
  towards the mean clock arrival behind the port budgets. While the SDC is
  read, the budget helper is given the top's own registers only. The
  reference flops then agree with those of sign-off's composed SDC
  (``u_quantizer.s3_u[29]`` at SS and ``u_report_format.entries[3][26]`` at
  FF for ``clk``). In a trial run that counted the engines' registers as
  well, the ``clk`` reference at FF arrived 9.5 ps earlier, and hold from
  ``ingest_data[59]`` read -2.8 ps. The budgets would then mean something
  other than what the constraints were written for.

What is judged
--------------

A session fails on any of the following:

* an exit code other than 0, a time-out (30 minutes), an error line, or a
  warning other than the one that says the design was linked without LEF
* a missing input, a line of the session's facts that does not parse, or a
  session that stops before its last report
* a cell in no Liberty file (``link_design -no_black_boxes``), or a set of
  linked engines that differs from the instances in the top's netlist
* a loaded net without parasitics. Drivers without a net or without a load
  (461 in every session, such as the unused ``CON`` outputs of full adders
  and the ports ``apb_wdata[31:8]``) are counted, not judged
* an item of ``check_setup``, except an input port that drives nothing and a
  port or pin that only a ``set_max_delay`` bounds, where every path through
  it must have a finite slack. In ``func`` that keeps ``rst_n``,
  ``presetn`` and the first stages of both reset synchronizers
* negative worst setup or hold slack, or a negative TNS
* clock gate conditions missing from a sequential library, or SRAM derates
  other than the two lines of the engine's SDC

The worst slack is also found for each level (endpoints in the top and in
each engine), and the smallest of these must equal the session's total.

Running it
----------

``make flat-timing`` runs the self-test and then the four sessions, 4
threads each, one after the other. Other run folders are given on the
command line, for example::

    make flat-timing TOP_SIGNOFF_RUN=build/signoff/top-full-1 ENGINE_SIGNOFF_RUN=build/signoff/engine-full-3

Each session leaves ``session.log``, ``facts.tsv``, ``check_setup.rpt`` and
the five worst setup and hold paths of each path group (``setup.rpt``,
``hold.rpt``) in ``build/vscripts/flat_timing/<mode>_<corner>/``, and
``summary.txt`` lists the figures of all four.

The self-test runs one SS ``func`` session with two faults planted. The
engine's parasitics are left out for the last engine instance, and the
setup uncertainty of ``clk`` is raised by 1 ns. It expects a failure for
nets without parasitics in ``u_engine7`` and one for negative setup slack.
A facts line with one field too many must also be refused.

Results
-------

All figures below come from ``make flat-timing`` started at 2026-12-21
13:39:35 UTC on the run folders ``top-full-1`` and ``engine-full-3``, which
took 215 s, and every session passed. TNS was 0 in every session. Its
self-test saw 56,082 loaded nets without parasitics (55,950 inside
``u_engine7`` and 132 top nets into it) and a setup slack of -955.3 ps.

=======  ======  ==========  =========  ==========  =========
mode     corner  setup (ps)  top setup  hold (ps)   top hold
=======  ======  ==========  =========  ==========  =========
func     SS      17.66       35.73      29.26       29.26
func     FF      237.39      237.39     6.79        6.79
shift    SS      311.71      311.71     29.26       29.26
shift    FF      586.47      586.47     6.79        6.79
=======  ======  ==========  =========  ==========  =========

The worst paths were these:

* ``func`` SS setup lies inside every engine, from
  ``u_transform.g_lane[0].u_lane.u_stage1.g_multiply.twiddle_diff[2]`` to
  ``...u_multiply.k2[28]`` (17.66 ps in each copy).
* ``func`` FF setup runs from ``report_ready`` to
  ``u_report_format.reserved[0]``. In ``shift`` it runs from
  ``u_apb_regs.held_mask[0]`` (``pclk``) to ``u_config_fetch.mask[0]``
  (``clk``), under the 904.2 ps crossing bound.
* Hold in every session runs from ``ingest_data[59]`` to
  ``u_ingest_dispatch.u_input.spare_data[59]``.

The table compares each level with its own sign-off run. The engine rows
take the worst endpoint inside any engine.

======================  =============  =================  ==============
figure                  flat (ps)      sign-off (ps)      run
======================  =============  =================  ==============
engine setup, func SS   17.66          18.51              engine-full-3
engine hold, func SS    30.93          30.90              engine-full-3
engine hold, func FF    13.32          13.33              engine-full-3
top setup, func SS      35.73          37.1               top-full-1
top setup, func FF      237.39         237.4              top-full-1
top hold, func SS       29.26          29.3               top-full-1
top hold, func FF       6.79           6.7                top-full-1
======================  =============  =================  ==============

Hold inside the engines agrees with the engine alone to 0.04 ps, so the
engine needs no extra hold margin for flat timing as it stands, and the
top's figures agree with its sign-off to 1.4 ps. In ``func`` at FF and in both
``shift`` sessions the worst setup endpoint of an engine is a scan input
driven from the top (``scan_in[30]`` into ``u_engine7``, 375.99 ps at FF),
where the engine alone had a port budget.

The final pair, ``top-full-2`` with ``engine-full-5`` (the default run
folders of ``make signoff``), passed every session as well:

=======  ======  ==========  =========  ==========  =========
mode     corner  setup (ps)  top setup  hold (ps)   top hold
=======  ======  ==========  =========  ==========  =========
func     SS      17.66       53.27      26.47       26.47
func     FF      250.72      250.72     7.53        7.53
shift    SS      325.98      325.98     26.47       26.47
shift    FF      627.67      627.67     7.53        7.53
=======  ======  ==========  =========  ==========  =========

Its worst hold path runs from ``g_bus[0].u_stage.u_buffer.spare_data[16]``
to the scan input of ``spare_data[15]``, and agrees with sign-off's hold
slack of the top (7.48 ps at FF in ``top-full-2``) to 0.05 ps.

Not covered
-----------

* The typical corner is not timed here, only by sign-off.
* Both runs have one extraction, so their SS, FF and TT parasitics are the
  same file, and coupling is taken as grounded capacitance.
* ``top-full-1`` was routed against the engine views from before the SRAM
  clock fix of ``engine-full-3``. The pair linked and timed clean, but the
  figures belong to this pair and not to a top routed on the current views.

Sensor keep-out position
========================

The top has a 30 x 30 um keep-out for the chip's thermal sensor, a hard
placement blockage with M1 to M4 obstructions in the channel between the
two engine rows. The sensor should read the hottest point it can reach, so
its keep-out belongs where the smoothed power density of the routed layout
peaks. ``scripts/keepout_power.py`` finds that point and compares the
keep-out with it.

What is read
------------

=======================  ====================================================
input                    use
=======================  ====================================================
top's routed DEF         die, instance placements, engine placements and
                         orientations, and the keep-out blockage
engine's routed DEF      instance placements inside the engine, and its die
power tables             ``power/instances.tsv`` of the top's and the
                         engine's sign-off runs (typical corner, the
                         workload's activity)
LEF files of the kit     cell and SRAM sizes
=======================  ====================================================

Each engine instance carries the engine's whole power map, placed at its
origin and mirrored about the x axis where it is placed ``FS`` (MX). The
top's own table lists the engines with no power, and any power it gave them
would be left out. The engine's table holds the SRAMs' Liberty power only,
so each SRAM also gets the estimate that sign-off adds for the drop run
(``[power] macro_mw`` of ``signoff/chcomp_engine.limits.toml``: 4 mW for a
256x64 and 2.5 mW for a 256x32). Every powered instance must be found in its DEF, and a
line of a power table or of a DEF section that does not parse fails the
check.

The proxy
---------

The power is binned on a 1 um grid. A standard cell goes into the bin of
its center and an SRAM is spread over its outline. The map is then
smoothed by a Gaussian with a full width at half maximum of 100 um
(sigma 42.5 um), with mirror images at the die edges, which treats the
edges as insulating. The result is a power density in W/mm2.

We use a Gaussian rather than a 100 um box filter because its value changes
smoothly with position, so the maximum is well defined. With a box, the
value jumps as an SRAM or a dense cluster enters or leaves the window, and
the best position moves by the width of the step.

The search covers every keep-out center on a 2 um grid for which the whole
keep-out lies in the channel with 4 um to either engine row, as the
floorplan requires, and between the left edge of the leftmost engine and
the right edge of the rightmost one. The proxy of a
position is the smoothed density at the keep-out's center.

The check fails when any point of the keep-out's 30 x 30 um reads below
93% of the peak, when the keep-out lies within 2 um of the block's center,
or when it leaves the channel. The peak is the highest smoothed density over
the keep-out centers of the search. The 7% below it is the most that the
map moved between two layouts of the top (floorplan, Keep-out), so a rule
finer than that could not settle. With ``KEEPOUT_COMPARE_RUNS`` naming other
sign-off runs of the top, the check also holds their maps to this one within
the 7%.

``make keepout-power`` runs the self-test and then the check, with output in
``build/vscripts/keepout_power/``. The self-test plants a point source of
twice the total power at a quarter of the die's width, in the middle of the
channel, and expects the peak within 2 um of it and the current keep-out
outside the hottest area. The same map taken as a second run must move by
more than 7%. It also moves the keep-out to the block's center and expects
that failure, and feeds a power table and a DEF with one broken line each,
which must be refused.

Results
-------

The keep-out was first placed under engine column 3 from the west, in the
middle of the channel. The check then moved it in three steps, each on a
top routed with the keep-out where the step before had put it, with the
top's power from a ``--only power`` sign-off run of that layout and the
engine's from run ``engine-full-3``. The self-test caught every planted
fault in each run.

===============  ====================  =============  ====================  =============  ===========
top run          keep-out (um)         proxy (W/mm2)  best (um)             proxy (W/mm2)  keep-out
===============  ====================  =============  ====================  =============  ===========
``top-ir-1``     (347.76, 185.49)      0.4422         (302.18, 179.65)      0.4887         -9.50%
``top-power-2``  (302.18, 179.79)      0.4847         (326.18, 179.65)      0.5020         -3.44%
``top-power-3``  (318.18, 179.79)      0.5018         (316.18, 189.65)      0.5053         -0.69%
``top-power-4``  (316.18, 184.65)      0.4920         (318.18, 179.65)      0.4978         -1.17%
===============  ====================  =============  ====================  =============  ===========

In x the keep-out settled within one step of the best position, at 316
to 318 um. In y it did not settle under the first rule, a center within
2 um of the best. Most of the peak comes from the top's own logic in the
channel, and those cells move to whichever side of the channel the keep-out
leaves free, so the best center jumped between the channel's lower and
upper limit. The rule is now the hottest area of the map, as above. The
keep-out of ``top-power-3``, kept since, reads 97.12% of the peak at its
coolest point in run ``top-full-2`` (floorplan, Keep-out).

The first run, on ``top-full-1``, had put the best center at (300.18,
175.65) um. That search allowed no clearance to the engine rows and left
the SRAM estimates out, which the check now includes.
