First whole sign-off of the top
===============================

Run ``top-full-1`` was the first whole ``signoff run`` of ``chcomp``, with
4 cores, on the top routed against the engine's views before the SRAM clock
fix of ``engine-full-3`` (``runs/engine_signoff.rst``). The top was not
routed again in this session, so its figures rest on those earlier engine
views.

Passed: lock, size, design, equiv, bench, placement, gatesim (24 of 24
runs from random and all-ones starts), parasitics, electrical, slack,
corners, grid, LVS, power, macros, exceptions, constrained, clocks and
sdc. Slack is timed with the engines' Liberty views, not flat.

Failed:

==========  ===============================================================
check       miss, and what followed
==========  ===============================================================
structure   24 unread inputs, ``apb_wdata[31:8]``: no register field lies
            above bit 7, so an ``[[allow]]`` entry with that reason now
            lists them
ir          static drop 6.8% on VDD and 6.4% on VSS against the top's
            2.0%, worst at the keep-out's south-west corner::

                fail drop/VDD: 6.8026 % (at most 2), 47.6 mV at _34373_ (332.1, 171.45)

            The supplies were fed over the M9 pin shapes, with no bump
            sources given yet, and the mesh thins where the keep-out and
            the corridor block it. Open in ``signoff/pending``
crossings   254 crossings without an entry. The handshake levels, both
            reset synchronizers and the held configuration and status words
            now have entries. ``presetn`` also reaches the ``pclk`` flops
            beside its synchronizer, because synthesis folded the
            ``test_mode`` bypass into every flop's reset gate; that stays
            open in ``signoff/pending``
coverage    lines 89.7% against 90%
==========  ===============================================================

The power check notes that the engines count only with what their Liberty
and ``power.macro_mw`` give, so the top's power and drop figures are
estimates without the engines' own load. That is review case S3, and the
top's drop run needs the engines' routed power before it means anything.
The rest of the run (drc, routing, mutants, rtl, levels, record) had not
finished when this record was written.

Second whole run
================

Run ``top-full-2`` (11 cores, 81 minutes, with ``--record``) judged the top
rebuilt from synthesis after the reset-bypass fix, on the power grid with
M8 and M9 bundles and bump feed points, with the keep-out at (318.18,
179.79) um and the engines' routed views of ``engine-full-5``. It passed
28 checks and failed one::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  drc          3 of 5 items passed, 4714 s
            fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' ... stock blocks have none
            fail rule/M4.W.3: 11114 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none
    SIGNOFF FAIL chcomp (not signed off): 28 passed; failed: drc

=============================  ==============  =========================
figure                         ``top-full-1``  ``top-full-2``
=============================  ==============  =========================
setup slack, func SS           +37.1 ps        +57.4 ps
hold slack, func FF            +6.7 ps         +7.5 ps
power (engines at 38.04 mW)    not counted     313.85 mW
static drop, VDD / VSS         6.80% / 6.40%   0.77% / 1.10%
crossings                      254 unlisted    pass
coverage, lines / branches     89.7%           99.94% / 99.60%
mutants                        28/30, 20/20    28/30, 20/20
levels                         open            pass (``engine-full-5``)
DRC                            not finished    14,956 markers in 2 rules
=============================  ==============  =========================

The DRC markers
---------------

All 14,956 markers (the lyrdb files of the 426 windows hold more than the
summary line counts) lie inside the footprint of an SRAM in one of the
engines, in both rows, so they come from the engine's layout and not from
the top's. The M4.W.3 markers sit on the M4 layer of the
``via4_5_216_96`` arrays that join the engine's M5 straps to the SRAMs'
M4 supply bars, and the M4.S.2 markers at the pin edge of the second
matrix SRAM (engine x 72.68 um), where the router's wires end on the SRAM
pins. The SRAMs have no layout. The engine's own run takes them as their
LEF pins, so the via pads merge into the supply bars there and its DRC
passes, but at the top the SRAMs inside the engine's GDS stay empty and
the same via pads stand alone. The engine's run samples 42 of its 208
windows and the top's run 426 of 2,128, so neither covers every window.

We tried the obvious fix on a scratch copy of the streaming script, which
drew the SRAMs' LEF pin shapes (M4, datatype 251 in the layer map) as M4
metal in the otherwise empty SRAM cells of the engine's GDS, and ran the
engine's drc and lvs on that GDS (run ``try-sram-pins-engine``, ``--only
drc,lvs``, same 42 sampled windows). LVS passed, the M4.W.3 markers were
gone, and 20 M4.S.2 markers remained::

    PASS  lvs          7 of 7 items passed, 221 s
    FAIL  drc          3 of 4 items passed, 801 s
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (56.06, 6.92) in chcomp_engine ...

They sit at the pin edge of the first matrix SRAM (engine x 56.0 um), as
the top's sit at the second one's (x 72.7 um): the router's wire ends on
one SRAM pin come within 24 to 30 nm of the next pin. So M4.W.3 is an
effect of the SRAMs' empty cells, while M4.S.2 is a real spacing fault of
the engine's SRAM pin access, which its own run with sampled windows had
not shown. The scratch change was not kept, because it alters the GDS that
``engine-full-5`` signed off without curing the spacing. Both steps are
the next work: LEF pins drawn in the SRAM cells, and pin access at the
SRAM edge that keeps 40 nm to the neighbouring pin (for example an M4
obstruction strip between the pins in a run-time copy of the SRAM LEF).

Other notes of this run: the rtl check, which compares the synthesized
netlist with the RTL, rests 417 of its 15,011 compare points
(``u_quantizer.cmax_power`` among them) on 64 random runs of 20,000 cycles
rather than a proof. The equiv check proves the routed netlist equal to
the synthesized one at every point, and the project's own proof covers the
synthesized and the placed netlists against the RTL (``make equivalence``
and ``equivalence-placed``, in CI). An earlier version of this record put
the 417 points on the routed netlist's check, which was wrong. Flat timing on this run and ``engine-full-5`` passes in all
four sessions (worst setup 17.66 ps inside the engines at SS, worst hold
7.53 ps at FF, ``make flat-timing``). The first drop run with SRAM power
alone (``chcomp-sram-drop``, 177.6 mW) read 0.72% on VDD and 1.09% on VSS.

Third and fourth runs
=====================

Run ``top-full-3`` (10 cores, 76 minutes, ``--record``) judged the top laid
out again on the engine of ``engine-full-7``, with the corridor reaching
into the keep-out and the new route, eco and final stages. M4.S.2 was gone
(``runs/sram_pin_access.rst``), and two M5.S.2 markers at an engine's north
edge were new (``runs/engine_edge.rst``); a draw with seed 1 on the same
layout (``top-drc-seed1``) found the same pair::

    FAIL  drc          3 of 5 items passed, 4556 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (299.58, 160.66) in chcomp, ...
            fail rule/M4.W.3: 11018 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF FAIL chcomp (not signed off): 28 passed; failed: drc

With the engine's abstract grown at its edges the top was laid out once
more, and run ``top-full-4`` (10 cores, 61 minutes, ``--record``) gave::

    OPEN  drc          3 of 4 items passed, 3628 s
            fail rule/M4.W.3: 11018 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN chcomp (not signed off): 28 passed; open: drc

All 11,018 M4.W.3 markers lie inside the SRAM outlines of the engines,
counted against the engines' placements in the final DEF.

=============================  ================  ================  ================
figure                         ``top-full-2``    ``top-full-3``    ``top-full-4``
=============================  ================  ================  ================
setup slack, func SS           +57.4 ps          +56.2 ps          +54.7 ps
hold slack, func FF            +7.5 ps           +13.6 ps          +9.6 ps
power (engines at own run)     313.85 mW         314.47 mW         314.47 mW
static drop, VDD / VSS         0.77% / 1.10%     0.91% / 0.84%     0.91% / 0.84%
coverage, lines / branches     99.94% / 99.60%   99.94% / 99.60%   99.94% / 99.60%
mutants                        28/30, 20/20      29/30, 20/20      29/30, 20/20
M4.S.2 / M5.S.2 / M4.W.3       32 / 0 / 11,114   0 / 2 / 11,018    0 / 0 / 11,018
verdict                        FAIL              FAIL              OPEN
=============================  ================  ================  ================

The final top gives away 2.7 ps of setup against ``top-full-2``; its worst
setup path runs from the port ``report_ready`` into ``u_report_format``,
with 54.7 ps left. Hold gained 2.1 ps. Flat timing of ``top-full-4`` with
``engine-full-7`` passes in all four sessions (``make flat-timing``)::

    flat-timing: func SS: setup 8.82 ps (TNS 0.00), hold 30.38 ps (TNS 0.00), 31 s
    flat-timing: func FF: setup 252.16 ps (TNS 0.00), hold 9.70 ps (TNS 0.00), 33 s
    flat-timing: shift SS: setup 321.80 ps (TNS 0.00), hold 30.38 ps (TNS 0.00), 27 s
    flat-timing: shift FF: setup 623.13 ps (TNS 0.00), hold 9.70 ps (TNS 0.00), 30 s

The worst flat setup, 8.82 ps, lies inside the engines, in the first
stage's multiplier of the transform, against 15.3 ps for the engine alone
and 17.66 ps for the earlier pair. So the new pair gives away 8.8 ps of flat
setup margin, while flat hold rose from 7.53 to 9.70 ps. The keep-out check
(``make keepout-power``) passes on ``top-full-4``: the keep-out's coolest
point reads 97.39% of the peak, against the 93% that the hottest area
asks.

The mutant score counts the extra bench with the clock-gate checkers. By
the design's own bench alone it is 93.3% of all mutants, and the survivor
is bit 6 of the status copy of ``LOOP_MAX``, which the gap never reaches
(test plan, Mutants).

Fifth run: the SRAM vias redrawn
--------------------------------

Run ``top-full-5`` (11 cores, 66 minutes, ``--record``) judged the top
laid out again on the engine of ``engine-full-8``, whose supply vias onto
the SRAM bars now have one row of cuts and a 46 nm pad
(``runs/sram_pin_access.rst``, M4.W.3: the pads redrawn). The M4.W.3 row
had left ``signoff/pending`` before the run, so any marker of it would
have failed the run. The inputs were those of commit ``576520d``.
::

    PASS  ir           2 of 2 items passed, 1929 s
    PASS  drc          3 of 3 items passed, 3981 s
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS chcomp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ================  ================
figure                         ``top-full-4``    ``top-full-5``
=============================  ================  ================
setup slack, func SS           +54.7 ps          +30.6 ps
hold slack, func FF            +9.6 ps           +13.7 ps
power (engines at own run)     314.47 mW         313.52 mW
static drop, VDD / VSS         0.91% / 0.84%     0.79% / 1.01%
clock latency, mean            532.9 ps          513.5 ps
coverage, lines / branches     99.94% / 99.60%   99.94% / 99.60%
mutants                        29/30, 20/20      29/30, 20/20
M4.W.3 markers                 11,018            0
verdict                        OPEN              PASS
=============================  ================  ================

The top gives away 24.1 ps of setup against ``top-full-4`` (and 26.8 ps
against the +57.4 ps of ``top-full-2``), and gains 4.1 ps of hold. The
engine's views changed with its new layout, and the top's placement and
clock tree settled differently from its floorplan on: the tree came out
19 ps shorter. The worst setup path is now an input, from the port
``ingest_last`` to ``u_ingest_dispatch.allow``. Its budget counts from the
mean clock arrival at the registers (0.545 ns at SS), while the tree
clocks ``allow`` at 0.479 ns, 66 ps earlier, and the path carries three
hold buffers (82 ps) that hold repair put on the port's net for its other
loads. The path before, from ``report_ready`` into ``u_report_format``,
keeps more than it needs. No ECO was run for it, since nothing fails;
the ECO stage of this layout had nothing to repair.

Flat timing of ``top-full-5`` with ``engine-full-8`` passes in all four
sessions (``make flat-timing``)::

    flat-timing: func SS: setup 15.71 ps (TNS 0.00), hold 26.16 ps (TNS 0.00), 48 s
    flat-timing: func FF: setup 249.10 ps (TNS 0.00), hold 10.82 ps (TNS 0.00), 47 s
    flat-timing: shift SS: setup 286.22 ps (TNS 0.00), hold 26.16 ps (TNS 0.00), 38 s
    flat-timing: shift FF: setup 607.04 ps (TNS 0.00), hold 10.82 ps (TNS 0.00), 32 s

The worst flat setup, 15.71 ps, lies inside the engines, on the path that
binds the engine alone (``u_stage1``'s multiplier, +20.9 ps there); the
top's own worst flat setup is 24.68 ps. Against the +17.66 / +7.53 ps of
the earlier pair, flat setup gives away 1.95 ps and flat hold gains
3.29 ps. The keep-out check (``make keepout-power``) passes on
``top-full-5``: the keep-out's coolest point reads 96.87% of the peak,
against the 93% that the hottest area asks.

By the design's own bench alone the mutant score is 93.3% of all
mutants and 100% of the control ones, with the same survivor,
``loop_max[6]`` of the status bridge.
