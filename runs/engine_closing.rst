Engine clock tree, routing and GDS
==================================

These runs took the placed engine through ``make cts-engine grt-engine
route-engine gds-engine views-engine`` on 21 December 2026, from the
netlist with sha256 ``a07808f18f6c`` (44,679 cells, 8,073 registers).
Repair ran at SS and FF in one session with
``constraints/chcomp_engine.func.sdc``, read again after the tree, with
``scan_en`` and ``test_mode`` left free so that the scan shift paths got
hold repair too. The clock tree used 4 threads and the router 6. Slack is
in ps. CTS and GRT columns are on estimated wires, ROUTE on extracted
wires. The core is 128.736 x 155.520 um (20,021 um²) in every run.

SRAM clocks
-----------

Each SRAM is clocked through the ICG of its wrapper. The gates' clock
inputs come off the clock before the tree is built, and each goes onto
the register leaf nearest to it afterwards (or onto that leaf driver's
input, whichever lands the SRAM closer to the mean register latency).

In ``cts-engine-1`` the gates were still the ICGx1 of synthesis. An ICGx1
cannot drive the 25 fF clock pin of an SRAM::

     1   26.8  332.6  158.0  379.4 ^ g_bank[0].u_bank.u_high.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
               250.0   10.0  389.3 ^ g_bank[0].u_bank.u_high.u_macro/clk (fakeram_256x64)

so the SRAMs were clocked 100 to 117 ps after the registers (mean register
latency 254.9 ps) and hold repair had to make up for it on every SRAM
input. From ``cts-engine-2`` the six SRAM gates become ICGx5 before the
tree, and the SRAMs land 11 to 23 ps after the registers:

==============  ===============  ================  ============
run             SRAM latency     register latency  utilization
==============  ===============  ================  ============
cts-engine-1    356 to 372       254.9 (mean)      55.73%
cts-engine-2    266 to 278       254.9 (mean)      55.15%
==============  ===============  ================  ============

Port buffers
------------

``signoff run ... --only slack,electrical`` on ``route-engine-1``
(``build/signoff/engine-slack-1``) passed slack and failed electrical::

    fail port_buffers: 109 ports meet logic with no buffer or pad between: cfg_shift[1], ing_data[0], ...

From ``cts-engine-3`` the clock tree stage starts with ``buffer_ports``,
which put 138 input and 71 output buffers on the ports, and
``engine-slack-2`` passed both groups.

Pin windows
-----------

The top's first detailed route on the engine's abstract left 2,445 shorts
at the engine pins (``runs/top_closing.rst``). ``write_abstract_lef
-bloat_occupied_layers`` covers M1 to M6 of the whole engine, the pins
included. From ``cts-engine-4`` (floorplan onwards) every signal pin gets
a window on M5 and M6, and the engine's floorplan blocks its own router
from the window except on the pin's track. Run 5 makes the windows four
spacings deep instead of two and gives the strips of cover between them
the layer's own width as ``DESIGNRULEWIDTH``, with which the top routed
clean. The engine routes as before with the windows in place.

Results
-------

==================  ============  ============  ============  ============
figure              run 2         run 3         run 4         run 5
                    (ICGx5)       (port bufs)   (windows)     (deeper)
==================  ============  ============  ============  ============
CTS setup, hold     +16.0, +14.6  +17.2, +14.9  +13.4, +15.0  +0.9, +14.8
GRT before repair   +13.5, +10.3  +15.1, +9.0   -8.6, +8.3    -0.4, +4.9
GRT after repair    +13.5, +15.0  +10.5, +15.0  +9.9, +15.0   +11.8, +15.0
GRT overflow        none          none          none          none
ROUTE setup, hold   +12.3, +13.0  +12.5, +13.4  +11.4, +13.1  +15.7, +11.3
router violations   0             0             0             0
utilization, GRT    55.44%        55.44%        55.59%        55.57%
sign-off setup      +19.2         +17.3         n/a           +22.8
sign-off hold       +10.6         +12.2         n/a           +12.3
==================  ============  ============  ============  ============

Run N is ``cts-engine-N``, ``grt-engine-(N-1)`` and
``route-engine-(N-1)``; sign-off is ``engine-slack-1``, ``-2`` and ``-3``.
Run 1 reached only the tree (+24.3 and +15.0 ps). WNS and TNS were 0
after repair in every run. The tree of run 5 has 209 buffers, a latency of
254.6 to 263.3 ps at SS (8.7 ps of skew) and at most 50.3 ps of slew at a
register, and the SRAMs are clocked at 264.6 to 286.0 ps. Hold repair
added 2,877 buffers after the tree and 777 after global routing, most of
them on scan links from one flop's QN to the next one's SI. The worst
hold path of run 3 is such a link at FF, +13.4 ps. The routed wire of run
5 is 244,300 um, on M2 to M6 only. The stages took about 40, 19 and 23 s,
the GDS about two minutes.

The GDS (``build/chcomp_engine/gds/chcomp_engine.gds``) holds the kit's
cell layouts and the two SRAM shapes as empty cells, since fakeram has no
layout. A stream with only the RVT cell GDS and no empty shapes allowed
stopped as it should::

    stream: no layout for 129 cells: AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL ...

Layout checks
-------------

``engine-layout-1`` ran the layout groups of sign-off on run 5 (``--only
placement,macros,grid,routing,antenna,clocks,drc,lvs``). All passed, and
antenna had nothing to judge::

    PASS  routing      5 of 5 items passed, 860 s
    PASS  drc          3 of 3 items passed, 923 s
            note: the deck ran on 42 of the die's 208 windows; --seed draws others
            note: 38793 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  clocks       10 of 10 items passed, 1021 s

=============================  ===============
figure (engine-layout-1)       value
=============================  ===============
utilization                    55.57%
cell area                      7,541 um²
placed cells                   50,549
router and deck violations     0 and 0
clock latency at SS            231 ps
clock skew                     11.8 ps
port register skew             7.3 ps
clock slew at TT               36.6 ps
wire, vias                     244,300 um, 461,962
=============================  ===============

Not checked
-----------

Sign-off's deck ran on 42 of the 208 windows of the die. Power, static
drop and the constraint checks (sdc, constrained, exceptions) were not
run. The SRAM timing rests on their typical-only views.
