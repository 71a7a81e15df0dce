Engine floorplan and placement
==============================

Runs ``pd-engine-1`` to ``pd-engine-4`` took the engine through
``make place-engine`` (floorplan, power grid, scan swap and stitch,
timing-driven placement) on 21 December 2026, with 4 threads, at SS with
``constraints/chcomp_engine.func.sdc``. Runs 1 and 2 used the netlist of
45,036 cells and 7,989 registers, and runs 3 and 4 the next synthesis of
44,685 cells and 8,073 registers (sha256 ``d43d6464537a``).
``pd-engine-1r`` is run 1 again with netlist repair allowed in the first
global placement.

First global placement
----------------------

The timing-driven placer buffers and resizes during global placement
unless it is told to leave the netlist alone. Every cell it adds comes on
top of the 53% that the outline was sized for, and the repair after the
second placement adds more. We compared both ways on the same database:

========================  ==============  =================
figure                    pd-engine-1     pd-engine-1r
                          (netlist kept)  (repair allowed)
========================  ==============  =================
utilization, placed       53.67%          53.83%
worst setup slack         +15.0 ps        +25.0 ps
========================  ==============  =================

The 10 ps lie within what a new placement seed moves at this period, and
both runs meet. We keep the netlist unchanged in the first pass, so the
placed utilization follows from the outline. Timing repair belongs to the
steps after the clock tree.

Power grid
----------

Run 1 had M5 straps 0.12 um wide every 2.16 um. Its static drop,
estimated in the placer's own analysis at SS with an input activity of
0.1, was 0.33% on VDD, against an engine share of 0.5%. Sign-off adds
about twice the SRAM power that the typical SRAM views give, so the
margin was thin. We tried three grids on the placed database of run 1:

==========================  ==========  ==============
M5 straps (width, pitch)    VDD drop    M5 tracks used
==========================  ==========  ==============
0.12 um every 2.16 um       0.33%       14%
0.12 um every 1.08 um       0.21%       29%
0.216 um every 2.16 um      0.24%       23%
==========================  ==========  ==============

The report lines for the first and last::

    Total power      : 2.94e-02 W
    Worstcase IR drop: 2.05e-03 V
    Percentage drop  : 0.33 %

    Worstcase IR drop: 1.50e-03 V
    Percentage drop  : 0.24 %

Wider straps at the same pitch give most of the gain for fewer routing
tracks, so run 2 and later use 0.216 um. On an earlier placement of the
same netlist, M6 straps of twice the width moved the drop from 0.35% to
0.34% only, because the drop is in the rails between the M5 straps.

Chain shape
-----------

Up to run 3 each chain walked its band from north to south, so it ended
at the south edge, about 150 um from its scan output on the north edge.
At the top, that wire came on top of the path from the engine to the
east edge, and ``scan_out[7]`` missed its cycle by 87.1 ps
(``runs/top_placement.rst``, run ``pd-top-6``). From run 4 each chain runs
down the west half of its band and back up the east half, so both ends lie
near the scan ports. The placement changed with it, and run 4 met setup
where run 3 had missed by 24.1 ps. We do not count that as a gain of the
chain shape, since it lies within what a new placement draw moves.

Results
-------

==========================  ==============  ==============  ==============
figure                      pd-engine-2     pd-engine-3     pd-engine-4
==========================  ==============  ==============  ==============
outline (um)                128.736 x       128.736 x       128.736 x
                            155.520         155.520         155.520
utilization, floorplan      53.33%          53.25%          53.25%
utilization, placed         53.66%          53.67%          53.67%
WNS, TNS (ps)               0, 0            -24.1, -39.1    0, 0
worst setup slack           +17.0 ps        -24.1 ps        +21.9 ps
chains (flops)              1,997 x 3,      2,018 x 3,      2,018 x 3,
                            1,998           2,019           2,019
scan enable tree (buffers)  348             352             352
static drop VDD, VSS        0.24%, 0.23%    0.20%, 0.21%    0.22%, 0.20%
floorplan, pdn, place (s)   1.7, 1.6, 36.0  1.8, 1.7, 35.2  2.2, 1.9, 52.4
==========================  ==============  ==============  ==============

The worst paths of run 3 ran inside the second transform lane, from
``u_transform.g_lane[1].u_lane.held_re[0]`` to ``result[19]`` (-24.1 ps)
and ``result[20]`` (-15.0 ps). In run 4 the worst path is a twiddle
multiply of the first transform lane at +21.9 ps, followed by the pursuit
lane's kernel multiply at +24.0 ps. Run 4 took longer because other jobs
shared the machine.

Not checked
-----------

Slack is with ideal clocks and placement parasitics, and the SRAM paths
rest on their typical-only view, so every slack here is an estimate.
Hold was not timed. The drop figures are the placer's estimate with a
default activity, not sign-off's, which uses the workload and the SRAM
power of the limits file. No run here repaired timing, since repair comes
after the clock tree.
