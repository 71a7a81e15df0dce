Status ECO of release 1.3
=========================

A read of a core register crosses from ``clk`` to ``pclk`` by a four-phase
handshake, and in releases 1.0 to 1.2 a core reset cleared ``status_data``
and ``status_ack`` in one edge while ``pclk`` could still see the
acknowledge for two more of its edges. A read that a core reset overlapped
could then end with a word that the register never held, some bits old and
some 0 (Design review, E1). Release 1.3 mends that as an ECO on the routed
top of release 1.2 before fill (``build/eco/scan_chains/layout/eco/chcomp.odb``).
It is built by ``make views-eco3`` into ``build/eco/status_hold`` and signed
off by ``signoff/chcomp_eco3.toml`` (``chcomp-eco3``). The engine is release
1.0's, and releases 1.0 to 1.2 build from their own scripts as before.

The change
----------

``eco/status_hold/rtl.patch`` applies after release 1.1's patch:

- In ``status_bridge`` the request synchronizer and the answer register
  (``status_ack``, ``status_data``) lose the core reset. They follow the
  ``pclk`` side's request alone, which an APB reset lowers, so the word
  changes only when the core answers a new request.
- In ``apb_regs`` a read whose request drops unanswered because the core
  is in reset ends with 0 at that edge. Before, the read asked again once
  ``core_alive`` returned, and after a core reset that ``pclk`` saw for a
  single cycle it could end with a value from after the reset (STATUS 0x1
  where 0x3 was held).

The configuration copy goes the other way and is unchanged. The core takes
it within four ``clk`` cycles of the ``pclk`` edge that raised the
acknowledge, before the next ``pclk`` edge at which an APB reset could
change it, and the same holds for the register index of a status read
(Specification, Configuration crossing).

The first patch held the first point alone. A review of it, worked by hand
and in a simulation of the crossing with resets swept down to one ``clk``
cycle, found the second case (Design review, H1), and the bench's
``status_sweep`` found it too, on STATUS. Its layout (run ``eco3-first``
below) was dropped and the ECO built again from the second patch. The
first patch's goals all passed, so the figures below are those of the
second.

How the ECO is made
-------------------

The steps are those of release 1.1's functional ECO. ``make`` writes the
patched copy, synthesizes it with release 1.1's derate (0.15), and
``scripts/eco_patch.py`` draws the edits against the netlist and DEF of
release 1.2's routed top, comparing ``u_apb_regs`` and ``u_status_bridge``
exactly::

    eco-patch: 36 points changed, 0 new registers, 138 cells to add, 36 pins to rewire, 148 cells to remove

The 36 points are the 32 bits of ``status_data``, ``status_ack``, the two
synchronizer stages and ``apb_ready``. No register is added, so every
register stays on its chain. The input logic of ``status_data`` was merged
with the reset into complex gates, so the patch copies the whole selection
of each bit and removes the old one, 138 cells in place of 148.

The change stage (``flow/chcomp/eco_edit.tcl``) is release 1.1's change
script with its margins and cell prefix read from
``flow/chcomp/eco_status_settings.tcl``, so that release 1.1's script and
database stay as they are. It places the new cells at their wanted places
(at most 7.9 um off), legalizes them alone with every old cell locked,
routes the changed nets incrementally, and repairs the new paths with the
old cells dont_touch: a setup margin of 15 ps, under release 1.2's least
slack, and a hold margin of 5 ps, that of the ECO stage that follows. The
stage's own timing::

    timing: wns 0.0 ps, tns 0.0 ps, worst setup 17.2 ps, worst hold 9.8 ps, hold tns 0.0 ps   (start)
    timing: wns -0.7 ps, tns -0.7 ps, worst setup -0.7 ps, worst hold 10.7 ps, hold tns 0.0 ps   (first route)
    change: 173 cells added, 148 removed, 0 resized, 0 moved, 451 nets rerouted
    timing: wns 0.0 ps, tns 0.0 ps, worst setup 16.6 ps, worst hold 12.9 ps, hold tns 0.0 ps

The repair added 35 buffers (12 for slew and long edges, 15 for setup and 8
for hold) and resized two of the new cells. The ECO stage of
release 1.0 then found nothing to do (``eco: 0 cells added, 0 removed, 0
resized, 0 moved, nothing to reroute``), and fill, GDS and views followed.
The picture of the changed area is ``doc/images/eco3_area.png``.

``make check-eco3`` holds the edited netlist to the patched synthesis at
every register and port (``eco-patch: 5892 points, 0 differ, 0 registers
missing``), after a self-test on the start netlist, which differs.
``make equivalence-eco3`` proves the patched synthesis equal to its RTL
(EQUIVALENT, exit 0).

Sign-off
--------

The goals were set from the edits before the first sign-off run: at most
200 cells added and 160 removed, none resized or moved, at most 900 nets
rerouted, and setup within 10 ps and hold within 5 ps of release 1.2
(``eco2-record``) in both modes. The ``[frozen]`` table
(``signoff/chcomp_eco3.frozen.toml``, ``make check-eco3-frozen``) starts
from release 1.2's database and lists the 148 removed cells.

The whole sign-off with ``--record`` (run ``eco3-record``, 2026-12-23,
-j 8, 43 minutes, drc the longest at 2,559 s) passed and wrote the rows
``chcomp-eco3`` of ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 147 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  gatesim      24 of 24 items passed, 532 s
    PASS  drc          3 of 3 items passed, 2559 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS chcomp-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals read 173 cells added, 148 removed, 0 resized, 0 moved and 802
nets rerouted (sign-off counts every net whose wiring differs, where the
change report lists the 451 whose pins changed), setup +29.59 ps, hold
+12.45 ps, shift setup at SS +199.85 ps and shift hold at FF +12.45 ps.
The mutant scores are those of release 1.2 (93.3% of all and 100% of
control by the design's own bench); the survivor ``loop_max[6]`` stuck at
0 stands as before. Coverage is 99.94% of lines and 99.61% of branches.

The ECO touched 59 of the top's 10 um windows (counted with
``scripts/drc_windows.py --start``). The default draw of ``eco3-record``
covers 37 of them, and two planned seeds, 2010 and 2267, cover the other
22. All three draws are clean (runs record, DRC windows, The windows of
the status ECO).

Release 1.2's figures are those of ``eco2-record`` and ``make
flat-timing-eco2``; release 1.3's those of ``eco3-record`` and ``make
flat-timing-eco3`` on it (2026-12-23, 1.8 minutes), both with the engine's
sign-off run of release 1.0.

=========================================  ================  ================
figure                                     1.2               1.3
=========================================  ================  ================
setup slack, func, SS / FF (ps)            +29.6 / +248.5    +29.6 / +248.5
hold slack, func, SS / FF (ps)             +29.7 / +9.4      +32.6 / +12.5
setup slack, shift, SS / FF (ps)           +200.7 / +553.7   +199.9 / +558.2
hold slack, shift, SS / FF (ps)            +29.7 / +9.4      +32.6 / +12.5
flat timing, setup func SS / hold FF (ps)  +15.71 / +9.36    +15.71 / +10.82
flat timing, setup shift SS (ps)           +200.30           +199.51
clock slew at TT, worst sink               44.2 ps           44.3 ps
power in the workload                      313.69 mW         313.69 mW
static drop, worst rail                    1.019%            1.019%
placed cells (sign-off count)              29,162            29,187
cell area                                  4,110.1 um2       4,112.1 um2
wire length                                332,380 um        332,295 um
registers on no chain (top)                0                 0
=========================================  ================  ================

The worst hold path of release 1.2, the scan link from
``u_report_stalls.count[2]`` into ``u_status_bridge.saturated_count[11]``
(+9.4 ps), is no longer among the ten worst at FF. The worst is now the
scan link from ``u_status_bridge.layer_max[15]`` into
``u_report_stalls.count[31]``, +12.45 ps in both modes. Why the old link
gained 3 ps was not traced. The worst shift setup at
SS is a new path, from ``u_apb_regs.status_index[2]`` through the copied
selection into ``u_status_bridge.status_data[12]`` (+199.5 ps flat), a
crossing that the functional mode does not time and the shift mode times
at 100 MHz on both clocks. Flat timing keeps its worst paths inside the
engines.

What went unchecked
-------------------

- The mixed word itself shows only in the checker of the bench that binds
  checkers, which does not count at a release, and the mutant check finds
  no instance to bind it to (Verification, Release 1.3).
- The configuration copy and the status index rest on the clock ratio.
  Below about 300 MHz on ``clk`` the configuration checker fails
  (``fetch_sweep`` at a 3.0 ns clock).
- No tester patterns were generated. The scan shift check shows that the
  chains shift; the new logic that ``status_data``, ``status_ack``, the
  synchronizer and ``apb_ready`` capture is not simulated in capture.
- A read whose request drops unanswered and whose late acknowledge comes
  after ``releasing`` has ended was not shown to fail; at the specified
  clocks it falls in time, with one ``pclk`` cycle of margin in the
  review's trace.
