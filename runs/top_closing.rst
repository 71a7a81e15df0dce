Top clock tree, routing and GDS
===============================

These runs took the placed top through ``make cts-top grt-top route-top
gds-top views-top`` on 21 December 2026, on the top netlist of 22,807
cells (sha256 ``3e9b0da1b292``) and the routed engine's views of each
corner (``runs/engine_closing.rst``). The stages are those of the engine,
with ``flow/chcomp/closing_settings.tcl``: repair at SS and FF, a buffer
at each port, trees for ``clk`` and ``pclk`` at 30 ps of skew and 50 ps of
slew, a hold margin of 15 ps, and signals on M2 to M7. Slack is in ps. The
die is 556.416 x 370.980 um in every run.

Engine pins
-----------

The first detailed route, ``route-top-1``, left 2,478 violations, 2,445
of them shorts between the top's wires and the engine's obstruction at
the engine pins::

    violation type: Short
        srcs: net:net18662 inst:u_engine0
        bbox = (6.1330, 160.5760) - (6.2020, 160.6080) on Layer M6

The engine's bloated abstract covered its pins on M5 and M6, so no wire
could reach them. We then cut windows over the pins in the abstract:

==============  ==================================================  ==========
run             engine abstract                                     violations
==============  ==================================================  ==========
route-top-1     M1 to M6 covered, pins included                     2,478
route-top-2     M5 window of one spacing beside each pin            4,921
route-top-3     M5 and M6 windows of two spacings                   8,461
scratch         as 3, all of M5 and M6 at DESIGNRULEWIDTH           0
route-top-4     as 3, DESIGNRULEWIDTH on the strips between them    0
==============  ==================================================  ==========

Runs 2 and 3 traded the shorts for spacing violations to the obstruction
(6,933 on M5 and M6 in run 3). The technology LEF prices obstructions as
wide metal (``USEMINSPACING OBS OFF``), and wide metal on M5 asks for
0.072 um, which no window of two spacings leaves. A scratch run in
``/var/cache/gundi-csi/pd2/top_drw`` gave the whole M5 and M6 cover the
layers' own width as ``DESIGNRULEWIDTH`` and routed clean. Run 4 gives it
only to the strips along the north edge between the windows. The rest of
the cover keeps wide spacing, since the engine's supply straps reach its
edges. The engine blocks its own router from each window but for the
pin's track, so the opening is true (``doc/floorplan.rst``).

Sign-off of run 4
-----------------

``signoff run ... --only slack,electrical`` on run 4
(``build/signoff/top-slack-1``, with the engine's routed views of all
three corners) found setup met by 49.2 ps and two faults::

    fail slew/func/SS: 9 pins over; worst scan_en_tree_1_7/A 0.663 ns (at most 0.32)
    fail hold/shift/FF: -0.003568 ns (at least 0), presetn to u_apb_reset.stage1$_DFF_P_/D

The port buffer on ``scan_en`` drove the root of the scan enable tree
across the whole die, and no stage after placement repaired slew. Run 5
runs ``repair_design`` after ``buffer_ports``, which buffered 19 long
nets. The functional constraints leave the hold of the reset ports out,
while the shift mode times them as plain inputs, so the flow never
repaired that path. Run 5 takes the hold exception off ``rst_n`` and
``presetn`` and gives them a minimum input delay of 0 against their
clocks, for repair only. A trial with ``repair_design`` after global
routing as well buffered 3,646 nets and left the detailed route stage
with global routing overflow in the west margin, so that step was dropped.

Results
-------

==========================  ============  ============  ============
figure                      route-top-1   route-top-4   route-top-5
==========================  ============  ============  ============
CTS setup, hold             +15.7, +14.9  +16.4, +15.0  +19.7, +15.0
GRT before repair           +15.8, -1.8   -7.3, +6.1    +8.7, +3.7
GRT after repair            +15.8, +15.0  +30.1, +15.0  +20.5, +15.0
GRT overflow                none          none          none
ROUTE setup, hold           +20.5, +12.6  +43.3, +12.4  +23.4, +12.5
router violations           2,478         0             0
utilization, GRT            79.73%        79.75%        79.76%
==========================  ============  ============  ============

WNS and TNS were 0 after repair in every run, and the route figures are on
extracted wires. In run 5 the ``clk`` tree has 186 buffers and 4,527
sinks, with a latency of 364.1 ps at the engine pins to 623.2 ps at the
top's flops, because each engine adds its own tree of about 255 ps behind
its pin. ``pclk`` has 13 buffers and 7.5 ps of skew. Hold repair added
1,195 buffers after the tree and 1,425 after global routing, and
``buffer_ports`` put 143 input and 135 output buffers on the ports. The
routed wire is 329,240 um on M2 to M7. The stages took 35, 20 and 35 s.

``top-slack-2`` on run 5 passed slack, with setup met by 28.1 ps and
hold by 13.6 ps, and still failed electrical on the same nine pins
(``scan_en_tree_1_7/A`` at 0.652 ns against 0.32). The functional SDC
holds ``scan_en`` at 0 by case analysis, and ``repair_design`` passes
over constant nets. A trial that freed the test controls before that
repair (``route-top-6``) buffered 36 nets, overflowed 22 gcells at the
north-west corner of engine 0 in the route stage's global route, and its
detailed route swung between 88 and 483 violations until the 28-minute
limit of the make call stopped it. The scripts are back at run 5, whose
routed database, abstract and GDS are the ones in ``build/chcomp``
(``cts`` and ``grt`` there still hold the trial).

A trace of the routed DEF of run 4 found no signal wire or via on M5 or M6
inside the sensor corridor. The top's abstract
(``build/chcomp/views/chcomp.lef``) is written with bloated obstructions
and the corridor cut out of M5 and M6, down past the die edge::

    abstract: 2 areas open on M5, M6 in chcomp.lef

The check behind that line failed as it should on an area 10 um east of
the corridor.

Not checked
-----------

The scan enable root of the top still breaks the slew limit. Only slack
and electrical of sign-off have run on the top. The top was
timed with the engines' views, so paths inside the engines are left out,
and hold between top and engine rests on the views' clock latency. The keep-out is still covered on
M1 to M4 in the top's abstract, and how the sensor's pins reach the
corridor is for chip integration to settle.
