Scan ECO of release 1.2
=======================

Release 1.1 added 67 registers to the top (the stall stages and the two
stall counters) as plain ``DFFHQNx1`` flops on no scan chain, so the top
lost the full scan that both levels must have. Release 1.2 puts them on
the top's ``clk`` chain, chain 32, as a scan ECO on the routed top of
release 1.1 before fill (``build/eco/stall_counters/layout/eco/chcomp.odb``).
Nothing of the function changes. It is built by ``make views-eco2`` into
``build/eco/scan_chains`` and signed off by ``signoff/chcomp_eco2.toml``
(``chcomp-eco2``) against release 1.1's synthesis, with the scan insertion
as ``[[inserted]]``. The engine's layout, views and sign-off are release
1.0's, and release 1.0 and 1.1 build from their own scripts as before.

Which chain
-----------

All 67 registers are in the ``clk`` domain. Two places were open: chain 32,
the top's ``clk`` chain (4,519 flops, already the longest), or the engine
chains where they pass through the top near the new registers (2,018
flops each). We took chain 32. It keeps the rule that the top has one
chain for each clock domain and no register of the top between
``scan_in[4e+k]`` and the engine pin, on which the reuse of engine-level
patterns rests (integration notes, Scan and test). The cost is a longer
load: 4,586 flops instead of 4,519, 1.5% more shift time.

How the ECO is made
-------------------

The scan stage (``flow/chcomp/eco_scan.tcl``) finds the registers by query:
every edge-triggered register of the top whose master has no scan enable,
67 of them. Each is rebuilt under its own name as the scan twin that the
flow's scan insertion uses (``flow/common/scan.tcl``), ``SDFHx1`` for
``DFFHQNx1`` with its QN output, so no output inverter is needed, and put
back at its old place. A scan flop is wider, so the twins alone are then
legalized with every other cell locked. 56 of them moved, by 5.4 um on
average and 12.1 um at most, into the nearest free sites of a dense part
of the middle channel.

Each twin is then linked into chain 32 in front of the member where it
adds the least wire (the distance from what feeds that member, through the
twin, to the member, less the old link), one twin at a time in name order,
so that twins can follow one another. That kept the added wire at 0 to
3.2 um for 65 of them. ``u_ingest_stalls.stage[0]``, alone near ingest
dispatch at x = 136 um, adds 24.9 um and ``stage[1]`` 8.1 um. A twin takes
the scan enable of the nearest old member of the chain, so the enable tree
keeps its buffers. No new register becomes the end of the chain, so the
chain still ends on ``u_report_format.report_data[63]``. The stage reads
the chain back from ``scan_in[32]`` through the buffers of its links and
stops if it is not 4,586 flops long.

The first build of the stage routed the changes and left the rest to the
ECO repair stage of release 1.0, and setup failed on the counters' carry
paths::

    timing: wns -15.6 ps, tns -43.8 ps, worst setup -15.6 ps, worst hold -21.2 ps, hold tns -178.0 ps

The scan twin costs about 30 ps on the path from ``u_ingest_stalls.count[1]``
to ``count[29]``: its setup is 11.9 ps later where the plain flop's was
4.3 ps early, its QN takes 113.9 ps into 7.8 fF against 103.2 ps into
6.2 fF, and the moved cell's clock arrives 5 ps later. The ECO stage of
release 1.0 then resized six cells of release 1.1 and moved one, which the
ECO must not do. So the scan stage now repairs the twins' paths itself,
with every old cell dont_touch and the scan cells allowed for sizing, to a
setup margin of 13 ps and a hold margin of 5 ps: the least setup slack of
release 1.1 in this stage's timing (13.7 ps) and the margin of the ECO
stage that follows. A hold margin of 13 ps, tried first, took 406 buffers
and 917 rerouted nets, and was dropped.

The first sign-off run of that build (``eco2-record-1``) failed the clock
slew at TT, and was stopped before its DRC::

    FAIL  clocks       14 of 16 items passed, 1435 s
            fail slew/func/TT: 68.016 ps (at most 60), u_report_stalls.count[8]$_DFFE_PP_/CLK; 72 of 4661 pins over

The 72 pins are every sink of one clock leaf, ``clknet_leaf_35_clk``.
Release 1.1 had put 40 of its registers on that leaf of 32 flops (and 19 on
``clknet_leaf_38_clk`` of 33), and its slew stood at 58.6 ps in
``eco1-record``. The twins' clock pins and the leaf's new route, 112 um
against 76 um with 30 um of it on M7, took it over. The stage now gives
each leaf on which the twins are at least a quarter of the sinks a clone of
its buffer (``BUFx8``, on the same parent net) that drives the twins alone,
so both leaves are split. Our own TT timing of the routed result, with the
sign-off corner's libraries, gives the worst sink slew as 30.3 and 31.5 ps
on the two old leaves and 45.6 and 24.9 ps on the clones (60.6 ps on
``clknet_leaf_35_clk`` of release 1.1 in the same timing).

In the build that was signed off, repair resized 9 twins (to ``SDFHx2``,
``SDFHx4`` or SLVT) and added 42 hold buffers, whose worst endpoints were scan inputs of the
new links, beside the two clock clones. The ECO stage then found nothing to
do::

    scan: 44 cells added, 0 removed, 67 resized, 56 moved, 225 nets rerouted
    timing: wns 0.0 ps, tns 0.0 ps, worst setup 17.2 ps, worst hold 9.8 ps, hold tns 0.0 ps
    eco: 0 cells added, 0 removed, 0 resized, 0 moved, nothing to reroute

Where the cells are
-------------------

.. image:: ../doc/images/eco2_area.png
   :width: 640

The middle channel from x = 100 to 340 um, cells only (fill left out),
drawn from the final DEF by ``scripts/eco_picture.py``: rebuilt registers
in red and added buffers and clock clones in blue, the engines pale, and
the empty square
is the sensor keep-out. The counters and the later stall stages sit beside
the status bridge at x = 276 to 300 um, and the first ingest stage alone
at x = 136 um.

Changes
-------

From the change report of the scan stage; the ECO stage of release 1.0 that
follows added, removed, resized and moved nothing, and rerouted no net.

=======================  =====  ==============================================
item                     count  what
=======================  =====  ==============================================
cells added              44     42 hold buffers (``BUFx2``, ``BUFx4``) and
                                2 clock leaf clones (``BUFx8``)
cells removed            0
cells resized            67     the rebuilt registers (58 ``SDFHx1``, 9
                                sized further by repair)
cells moved              56     rebuilt registers that legalization moved,
                                5.4 um on average and 12.1 um at most
nets rerouted            225    by the change report; 471 by the sign-off
                                command's count against the start DEF
=======================  =====  ==============================================

The ``[frozen]`` table (``signoff/chcomp_eco2.frozen.toml``) starts from the
netlist and DEF that the start stage writes from release 1.1's database,
keeps pins, pin order, outline and the placement of every start cell, and
lists the 56 moved registers as its exception, with the reason. It is
generated by ``signoff/eco_frozen.py --moved`` from the two change reports,
and ``make check-eco2-frozen`` compares it with the build. The sign-off
run's frozen check (``eco2-record``)::

    PASS  frozen       5 of 5 items passed, 338 s
            note: placement: frozen.except allows 56 changes

Runs
----

``eco2-record`` is ``signoff run signoff/chcomp_eco2.toml -j 13 --record``
(57 minutes, at ``294ab0f``), which wrote the rows
``chcomp-eco2`` of ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 185 s
            note: compared only with scan_en = 0
    PASS  rtl          7 of 7 items passed, 1097 s
            note: not a full proof: 402 of 15212 compare points rest on 20000 random cycles
    PASS  clocks       16 of 16 items passed, 1462 s
    PASS  drc          3 of 3 items passed, 3423 s
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS chcomp-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals, set before the first sign-off run from the plan: cells added at
most 150 (44), removed 0 (0), resized at most 67 (67), moved at most 67
(56), nets rerouted at most 600 (471), and setup and hold no more than
10 ps under release 1.1, the margin that 1.1 kept against 1.0: setup at
least +19.6 ps (+29.6), hold at least +3.7 ps (+9.4), shift setup at SS at
least +192.8 ps (+200.7) and shift hold at FF at least +3.7 ps (+9.4).

Before and after
----------------

Release 1.1 figures are those of ``eco1-record`` and of ``make
flat-timing-eco1`` on it; release 1.2 figures are those of ``eco2-record``
and of ``make flat-timing-eco2`` on it (2026-12-23, 5.8 minutes), both with
the engine's sign-off run of release 1.0.

=========================================  ================  ================
figure                                     1.1               1.2
=========================================  ================  ================
setup slack, func, SS / FF (ps)            +29.6 / +248.5    +29.6 / +248.5
hold slack, func, SS / FF (ps)             +37.9 / +13.7     +29.7 / +9.4
setup slack, shift, SS / FF (ps)           +202.8 / +554.9   +200.7 / +553.7
hold slack, shift, SS / FF (ps)            +37.9 / +13.7     +29.7 / +9.4
flat timing, setup func SS / hold FF (ps)  +15.71 / +10.82   +15.71 / +9.36
clock slew at TT, worst sink               58.6 ps           44.2 ps
power in the workload                      313.66 mW         313.69 mW
static drop, worst rail                    1.019%            1.019%
placed cells (sign-off count)              29,118            29,162
cell area                                  4,101.1 um2       4,110.1 um2
wire length                                331,707 um        332,380 um
registers on no chain (top)                67                0
chain 32, the longest                      4,519 flops       4,586 flops
shift time a load at 100 MHz               45.19 us          45.86 us
=========================================  ================  ================

The worst hold of release 1.2, at FF in both modes, is a new link: from
``u_report_stalls.count[2]`` to the scan input of
``u_status_bridge.saturated_count[11]``, +9.4 ps in sign-off and +9.36 ps
in flat timing, against the 5 ps margin of the repair. The flat setup
stays inside the engines (+15.71 ps) and the top's own paths are at
+24.97 ps as in release 1.1.

What went unchecked
-------------------

- The positions of the new bits in chain 32 come from the stage's
  read-back of the database and agree with the chain that the scan shift
  check traces, but no tester pattern set was generated for the new chain.
- The scan shift check shifts a pattern through chain 32 and compares 257
  bits at its output. It shows that the links shift, not that each new
  register captures its functional value in a capture cycle.
- Our TT timing of the clock leaves is a probe outside the repository; the
  sign-off run's clocks check is the record (44.2 ps at worst).

Project checks
--------------

``make check-scan`` lists every register of a level's final netlist that
no chain reaches. In the working tree on 2026-12-23:

================================================  =========  =========  ======
netlist                                           registers  off chain  result
================================================  =========  =========  ======
release 1.0 engine (``engine-full-8``)            8,073      0          pass
release 1.0 top (``top-full-5``)                  4,594      0          pass
release 1.1 top (``eco1-record``), the bad input  4,661      67         fail
release 1.2 top (``eco2-record``)                 4,661      0          pass
================================================  =========  =========  ======

The 67 of release 1.1 are the 32 count bits and 2 stages of
``u_ingest_stalls`` and the 32 count bits and the stage of
``u_report_stalls``. No register is left off a chain by design in either
release, so the check's list of such registers is empty.

``make checks-eco2`` on the final layout of ``eco2-record``: the scan
shift's self-test cut chain 32 at ``u_report_stalls.count[20]`` (position
1,628) and that chain failed with every compared bit unknown, and then all
34 chains shifted, chain 32 with 4,586 flops, not inverted, 257 bits
compared, 0 wrong. The reset X check passed on the netlists after its
self-test (REPORT_STALLS bit 0 opened and caught at 0x030), and on release
1.1's RTL (``make reset-x-eco1``). ``make equivalence-eco1`` proved release
1.1's synthesis, which the sign-off equivalence compares the layout with,
equal to its RTL. The hand-off views of release 1.2 were read back by
``make check-handoff-eco2`` and searched by ``make
check-withdrawn-handoff-eco2`` (results below).

DRC of the touched windows
--------------------------

Counted with ``scripts/drc_windows.py --start``, the ECO touched 70 of the
top's 10 um windows. The default draw of ``eco2-record`` and seeds 946 and
2010 (``eco2-drc-s946``, ``eco2-drc-s2010``), all clean, cover all 70
(runs record, DRC windows, The windows of the scan ECO).
