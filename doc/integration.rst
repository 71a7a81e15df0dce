Integration notes
=================

The channel compressor is delivered as one hardened block, ``chcomp``, that
contains eight copies of the hardened engine ``chcomp_engine``. This page
lists what chip integration needs to place, connect and time it.

Placement and pins
------------------

The block is a 3:2 rectangle of 556.416 x 370.980 um, one macro of class
BLOCK in its LEF, with the origin at its lower-left corner. Ingest,
``clk``, ``rst_n``, the test controls and the scan inputs are on the west
edge, because the channel estimator adjoins there. The report stream, APB,
``pclk``, ``presetn`` and the scan outputs are on the east edge, toward the
fronthaul packer. Signals use M2 to M7 inside the block, and the power
grid has rails on M1 and M2 and straps on M7 to M9. The LEF covers M1 to
M9 over the whole outline except the sensor's keep-out and corridor
(below), and ASAP7 has no layer above M9, so the chip cannot route across
the block and must route around it.

Every signal pin is an M4 rectangle of 0.084 x 0.024 um on its edge. The
pins are 0.24 um apart, with bit 0 of a bus lowest, and all of them lie
within the height of the middle channel (y 161.6 to 205.6 um), so the
chip's wires to the block converge there. The positions below are pin
centers from the hand-off LEF, and the top's final DEF places the same
355 pins (353 signal pins on M4, and the two supplies):

=======================  ===  =====  =====  ======================
pins                     dir  edge   layer  y (um)
=======================  ===  =====  =====  ======================
``clk``                  in   west   M4     161.628
``ingest_data[127:0]``   in   west   M4     161.868 to 192.348
``ingest_last``          in   west   M4     192.588
``ingest_ready``         out  west   M4     192.828
``ingest_valid``         in   west   M4     193.068
``rst_n``                in   west   M4     193.308
``scan_en``              in   west   M4     193.548
``scan_in[33:0]``        in   west   M4     193.788 to 201.708
``test_mode``            in   west   M4     201.948
``apb_addr[11:0]``       in   east   M4     161.628 to 164.268
``apb_enable``           in   east   M4     164.508
``apb_rdata[31:0]``      out  east   M4     164.748 to 172.188
``apb_ready``            out  east   M4     172.428
``apb_sel``              in   east   M4     172.668
``apb_slverr``           out  east   M4     172.908
``apb_wdata[31:0]``      in   east   M4     173.148 to 180.588
``apb_write``            in   east   M4     180.828
``pclk``                 in   east   M4     181.068
``presetn``              in   east   M4     181.308
``report_data[63:0]``    out  east   M4     181.548 to 196.668
``report_last``          out  east   M4     196.908
``report_ready``         in   east   M4     197.148
``report_valid``         out  east   M4     197.388
``scan_out[33:0]``       out  east   M4     197.628 to 205.548
``VDD``, ``VSS``         \-   top    M9     straps, see Power
=======================  ===  =====  =====  ======================

That is 169 pins on the west edge and 184 on the east edge. The LEF also
lists the M8 straps and the M1 and M2 rails under the supply pins, but the
chip connects on M9 only. ``apb_wdata[31:8]`` have no load inside the
block, because no register is wider than 8 bits (Interface, Registers).

Port budgets
~~~~~~~~~~~~

Each budget is the time the chip may use outside the block, as a delay at
the port. It counts from the mean clock arrival at the block's registers
of that clock (in the hand-off SDC, from the register clock pin nearest
that mean, see Clocks). Every minimum delay is 0. Every input is driven by
a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF, in both modes.

=========================  =====  ======================  ======================
ports                      clock  input delay             output delay
=========================  =====  ======================  ======================
``ingest_*``               clk    360 ps, 39.8%           360 ps, 39.8%
                                                          (``ingest_ready``)
``report_*``               clk    405 ps, 44.8%           405 ps, 44.8%
                                  (``report_ready``)
``apb_*``                  pclk   5.0 ns, 50%             5.0 ns, 50%
``scan_in``, ``scan_out``  clk    200 ps, 22.1%           200 ps, 22.1%
bits 0 to 32
``scan_in[33]``,           pclk   200 ps, 2%              200 ps, 2%
``scan_out[33]``
``rst_n``, ``presetn``     \-     none, asynchronous      \-
every port, shift mode     both   5.0 ns, 50%             5.0 ns, 50%
=========================  =====  ======================  ======================

The shares are of the clock period in the mode (904.2 ps for ``clk`` and
10 ns for ``pclk`` in the functional mode, 10 ns for both in shift). The
scan ports are idle in the functional mode, so their small budget only
keeps them timed. ``clk``, ``pclk``, ``scan_en`` and ``test_mode`` have no
budget. The clocks define the timing, and the test controls are held
constant in each mode (0 in the functional mode, 1 in shift). The resets
are asynchronous in the functional mode, and inside the block each one's
wire to its synchronizer is held to one core period (904.2 ps). In shift
the tester drives them like data, with the 5.0 ns budget.

Engine pins
~~~~~~~~~~~

The chip never places an engine, but its views are in the hand-off for the
top's timing. An engine is 128.736 x 155.520 um, and all its signal pins
are M5 rectangles of 0.024 x 0.084 um on the north edge. They sit on free
M5 tracks between the power straps, so their spacing varies, and bit 0 of
a bus is the westmost:

=====================  ===  =====  ======================
pins                   dir  layer  x (um)
=====================  ===  =====  ======================
``cfg_shift[2:0]``     in   M5     0.972 to 2.124
``ing_data[127:0]``    in   M5     2.508 to 56.652
``ing_ready``          out  M5     56.844
``ing_valid``          in   M5     57.996
``clk``                in   M5     58.188
``rst_n``              in   M5     60.108
``scan_en``            in   M5     61.260
``scan_in[3:0]``       in   M5     63.180 to 68.748
``scan_out[3:0]``      out  M5     69.900 to 75.468
``test_mode``          in   M5     77.388
``res_data[63:0]``     out  M5     77.580 to 125.388
``res_last``           out  M5     125.964
``res_ready``          in   M5     127.116
``res_valid``          out  M5     127.692
``VDD``, ``VSS``       \-   M6     straps
=====================  ===  =====  ======================

Every engine port has half the period outside the engine (452.1 ps, 50%)
in the functional mode and 5.0 ns in shift, with the same driver and load
as the top.

Sensor keep-out
---------------

The chip's thermal sensor and process monitor are placed inside the block,
in a keep-out in the middle channel between the engine rows, and their
signals reach the block's south edge through a corridor on M5 and M6. The
block's LEF leaves both free of obstruction. Coordinates are in the
block's frame, with the origin at its lower-left corner:

===========================  ===================================================
item                         value
===========================  ===================================================
keep-out                     30 x 30 um, from (303.18, 164.79) to (333.18,
                             194.79) um
free in the keep-out         M1 to M4 and the threshold-voltage implant layers
                             (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP)
above the keep-out           M5 to M9, covered, since the block's signals and
                             supply straps pass over it
corridor                     4 um wide, free on M5 and M6
sideways leg                 x 276.208 to 307.180 um, y 164.790 to 168.790 um
down the channel             x 276.208 to 280.208 um, y 0 to 168.790 um
corridor at the block edge   x 276.208 to 280.208 um on the south edge (y = 0)
sensor signals               eight, at the M5 and M6 pitch with shielding
===========================  ===================================================

The keep-out holds no cells of the block and no wires or supply rails on
M1 to M4. The sensor's pins are expected on M4 and go up to M5 in the
4 x 4 um square at the keep-out's south-west corner, where the sideways leg
reaches into the keep-out. From there the signals run west on M5 and M6,
then south between engine columns 2 and 3 to the block's edge. The count of
eight signals is an assumption still to be confirmed by chip integration.

The block's LEF is one rectangle of class BLOCK. ASAP7's technology LEF
defines no OVERLAP layer, so the LEF cannot cut the keep-out out of the
block's outline, and the chip's placement must allow the sensor inside the
outline within the keep-out. The corridor's shapes move with the keep-out,
whose position follows the power of each layout (Floorplan, Keep-out).

The hand-off LEF is written from the top's current layout, in which the
corridor reaches into the keep-out. Its M5 and M6 obstructions leave open
exactly the two legs in the table, the 4 um reach included, and
``make check-floorplan-lef`` passes on it.

Clocks
------

======  ============  ====================================================
port    frequency     note
======  ============  ====================================================
clk     1,105.92 MHz  nine times the 122.88 MHz carrier sample rate
pclk    100 MHz       asynchronous to ``clk``
======  ============  ====================================================

In the shift mode both clocks run at 100 MHz. Both clocks have their own
trees inside the block, and the chip should balance its tree to the
block's clock pins against the insertion delay below, because the port
budgets count from the mean arrival at the block's registers.

The table gives the insertion delay from the clock port to the port
registers, which are the registers that a port's path starts or ends on,
and the skew among them (the largest minus the smallest delay). It is the
arrival of the rising edge at the register clock pins, with the
propagated trees and the extracted parasitics of the hand-off views and
without the constraints' OCV derates, in ps, with the skew in
parentheses. A register that several ports reach counts once in its
interface's row and once in the row of all port registers:

======  =====  ========================  =====  =====================  =====================  =====================
level   clock  port registers            count  slow                   typical                fast
======  =====  ========================  =====  =====================  =====================  =====================
top     clk    ``ingest_*``              290    491.6 to 498.3 (6.7)   370.4 to 376.6 (6.3)   300.1 to 306.4 (6.3)
top     clk    ``report_*``              75     485.1 to 499.5 (14.4)  361.0 to 372.4 (11.4)  288.4 to 298.4 (9.9)
top     clk    scan bits 0 to 32         66     479.5 to 495.6 (16.0)  356.5 to 374.3 (17.8)  286.0 to 304.4 (18.4)
top     clk    ``rst_n``                 1      495.5                  375.2                  305.5
top     clk    all                       430    479.5 to 499.5 (20.0)  356.5 to 376.6 (20.1)  286.0 to 306.4 (20.5)
top     clk    all, mean                 430    493.3                  371.1                  300.5
top     pclk   ``apb_*``                 52     265.6 to 278.8 (13.2)  205.0 to 215.1 (10.1)  169.5 to 178.5 (9.0)
top     pclk   ``presetn``               1      269.3                  209.7                  174.7
top     pclk   scan bit 33               2      269.3 to 270.2 (0.8)   209.7 to 210.3 (0.6)   174.7 to 175.2 (0.5)
top     pclk   all                       54     265.6 to 278.8 (13.2)  205.0 to 215.1 (10.1)  169.5 to 178.5 (9.0)
top     pclk   all, mean                 54     274.7                  212.5                  176.5
engine  clk    ``ing_*``                 130    234.1 to 236.7 (2.6)   169.3 to 171.5 (2.2)   132.3 to 134.4 (2.1)
engine  clk    ``cfg_shift``             3      234.9 to 235.4 (0.5)   170.1 to 170.4 (0.3)   133.0 to 133.3 (0.3)
engine  clk    ``res_*``                 73     239.7 to 241.8 (2.1)   174.6 to 176.4 (1.9)   137.0 to 138.9 (1.9)
engine  clk    ``scan_*``                8      230.6 to 236.5 (5.9)   166.5 to 171.4 (4.9)   130.5 to 134.2 (3.7)
engine  clk    ``rst_n``                 1      259.1                  184.3                  141.9
engine  clk    all                       211    230.6 to 259.1 (28.5)  166.5 to 184.3 (17.8)  130.5 to 141.9 (11.3)
engine  clk    all, mean                 211    237.5                  172.4                  135.1
======  =====  ========================  =====  =====================  =====================  =====================

The figures come from ``make clock-latency`` on the hand-off views of the
release layout (that of ``engine-full-8`` and ``top-full-5``). It runs ``scripts/clock_latency.tcl``, which times each
level in OpenSTA once per corner with the hand-off netlist, SPEF and
functional SDC, the kit's cell Liberty of that corner and the SRAMs'
typical Liberty, and for the top the engine's hand-off Liberty of that
corner. The top's session sees an engine as a timing model, which stops
at the engine's ``clk`` pin, so the registers of scan chains 0 to 31 lie
beyond what it reports. The script adds the engine's own insertion delay
to those registers, from the engine's session of the same corner, to the
top's arrival at the engine's ``clk`` pin (248.9 to 257.1 ps at slow,
190.0 to 200.7 at typical, 155.4 to 167.4 at fast). The top's tree reaches
the engines about 240 ps earlier than its own registers, which the
engines' trees make up, so the top's clock skew at its port registers
stays near 20 ps. The script fails on a missing view, a session that
reports an error or does not finish, and any line of its report section
that it cannot read. Its self-test (``make clock-latency-self-test``)
feeds it a made-up report section, a garbled and a cut-off copy of it, and
a hand-off folder without the engine's SPEF, and only the first may pass.

Resets
------

Both resets are active low. Each passes a two-stage synchronizer clocked
by its own domain, and the resets are synchronous, so the clock must run
while a reset is held. ``rst_n`` resets the registers on ``clk`` that the
specification gives a reset (Clocks and resets), the engines through one
more register in the top next to each engine. The core side of the status
read (its request synchronizer, ``status_ack`` and ``status_data``) has
none and follows the APB side's request. ``presetn`` resets every register
on ``pclk`` but the two stages of its own synchronizer, the APB register
file among them. Either reset may be asserted and released at any time,
and either may be applied alone. A reset must last at least four cycles
of its own clock, which covers the two synchronizer stages, the engines'
reset register and one cycle in reset. For the APB side to see a core
reset (reads of core registers then end with 0 at once), ``rst_n`` must
stay low for at least three ``pclk`` periods (30 ns). A shorter core reset
resets the core, but a read may then wait for the handshake instead, and
ends with 0, with the value from before the reset or with one from after
it (Interface, Where requests meet).

A core reset alone loses the layers in flight and keeps ``CTRL``,
``MASK`` and ``SCALE``. After it ends, the core fetches the configuration
again and then accepts layers. An APB reset alone returns the registers
to their defaults, which the core fetches at the next layer boundary, so
ingest stops there (``CTRL.enable`` is 0) while the layers in flight
still report. The interface description gives every case in which a
reset meets a transfer (Interface, Where requests meet).

==================  ===========================  ===========================
ports               during a core reset          during an APB reset
==================  ===========================  ===========================
``ingest_ready``    0 from the third rising      unchanged, until the next
                    edge of ``clk`` after        layer boundary
                    ``rst_n`` falls (the first
                    with ``test_mode`` at 1),
                    until the first fetch after
                    the reset
``report_valid``,   0 from the same edge         unchanged
``report_last``,
``report_data``
``apb_ready``       reads of ``pclk`` registers  0 from the third rising
                    complete as usual, reads of  edge of ``pclk`` after
                    core registers complete at   ``presetn`` falls (the first
                    once with data 0 (about 2    with ``test_mode`` at 1); a
                    ``pclk`` cycles after        transfer begun in the reset
                    ``rst_n`` falls)             completes one cycle after it
                                                 ends
``apb_rdata``,      0 for core registers         0
``apb_slverr``
``scan_out``        follows the last register    the same
                    of its chain
==================  ===========================  ===========================

Scan and test
-------------

=============  =====  ==================================================
port           width  use
=============  =====  ==================================================
``scan_en``    1      high shifts every chain and holds every clock gate
                      open
``test_mode``  1      high passes ``rst_n`` and ``presetn`` straight to
                      the registers, past both synchronizers (the
                      engines still through their register in the top).
                      Nothing else changes, so with ``scan_en`` at 0 the
                      block works as in functional operation, with the
                      resets taken straight from their ports.
``scan_in``    34     chain inputs, west edge
``scan_out``   34     chain outputs, east edge
=============  =====  ==================================================

Both test controls must be held at 0 in functional operation, where the
constraints set them constant. Scan shift holds both at 1 and runs both
clocks at up to 100 MHz (the shift mode of the hand-off SDC).

Each engine has four chains and the top one chain in each clock domain,
so the block has 34 chains. Bits ``4e`` to ``4e + 3`` of ``scan_in`` and
``scan_out`` are the four chains of engine ``e`` (``u_engine0`` to
``u_engine7``), stitched through the top to the engine's ``scan_in[3:0]``
and ``scan_out[3:0]`` with no register of the top between them. Bit 32 is
the top's ``clk`` chain and bit 33 its ``pclk`` chain. The stitching was
read back from the hand-off netlist by the clock-latency sessions, in
which each of the 64 paths from these ports ends at the matching engine
pin. The chains' lengths, which set the shift time, are given with the
floorplans (Floorplan, Scan). No chain ends on a synchronizer's first
stage.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps, which the chip feeds from its bump array directly above the
block. The drop runs model the bumps as 16 um pads on a 50 um pitch for
each rail, with the two rails offset by 25 um in both directions. 77 pads
of each rail lie wholly on the block, in 11 columns and 7 rows, centered
at x = 36 + 50i and y = 25 + 50j um for ``VDD`` and at x = 11 + 50i and
y = 50 + 50j um for ``VSS``. Under each pad the rail's M9 strap is a
bundle of four 1.6 um straps, and the model feeds each rail at three
points on every strap under a pad (924 points a rail). The list is
written from the routed grid by ``signoff/bumps.py`` into
``signoff/chcomp.bumps.toml``, and ``make check-bumps`` fails when it no
longer matches the grid that the flow builds. A chip whose bumps differ
from this model must run its own drop analysis.

The static drop limit of 2.5% per rail is shared between the levels,
because their drops add: 2.0% in the top, from the bumps to the engines'
M6 pins, and 0.5% inside each engine (specification, Floorplan, Power).

Sign-off measures power in the functional mode only, at the typical
corner, with both clocks at their functional periods and the activity of
the testbench's workload. That simulation has no cell delays, so glitch
power is left out. The shift mode has no power run.

The total is the sum of the clock network, sequential, combinational and
macro rows. In the engine the macro row holds the six SRAMs, 5.8 mW from
their typical Liberty and 21 mW that sign-off adds for them (4 mW for each
256x64 and 2.5 mW for each 256x32), so it is an estimate. In the top it
holds the eight engines, each counted with the total of the engine's own
run, so the two columns must not be added. The internal, switching and
leakage rows split the power that the Liberty views give, the SRAMs'
share included. Each level's drop run feeds its supply pins as ideal
sources, the engine's on its 108 M6 pin shapes a rail and the top's at the
bump points above.

====================  =================  ===============
figure                engine             top
====================  =================  ===============
run                   ``engine-full-8``  ``top-full-5``
total (mW)            38.001             313.524
internal (mW)         11.591             6.231
switching (mW)        4.541              3.255
leakage (mW)          0.869              0.031
clock network (mW)    1.428              2.130
sequential (mW)       4.798              5.028
combinational (mW)    5.021              2.359
macros (mW)           26.755             304.008
workload (ns)         19,081.6           19,081.6
workload energy (nJ)  725.1              5,982.6
static drop, VDD      0.09% (0.649 mV)   0.79% (5.54 mV)
static drop, VSS      0.10% (0.696 mV)   1.01% (7.04 mV)
drop limit            0.5%               2.0%
====================  =================  ===============

The engine's figures are those of run ``engine-full-8``, the sign-off of
the release engine, whose verdict is a pass. Its worst drop is at the high
half of residual bank A on VDD and at its low half on VSS. The top's come
from run ``top-full-5``, the sign-off of the release top (SIGNOFF PASS).
Its worst drop on both rails is at ``u_report_format``'s ``pending_gap``
registers, at about (302, 194) um beside the keep-out. The release run
repeats both (``runs/release.rst``).

Views
-----

``make views`` collects the hand-off views of both levels in
``build/handoff/chcomp_engine`` and ``build/handoff/chcomp``. It first runs
whatever layout step is out of date, and it is the first step of
``make signoff``. Both folders hold the same set of files, each named after
its level (``chcomp_engine.lef``, ``chcomp.lef`` and so on):

================  ============================================  =============
file              content                                       corners
================  ============================================  =============
``.gds``          layout, with the SRAMs as empty cells         every
``.lef``          abstract                                      every
``.slow.lib``     timing model of the functional mode           slow (SS)
``.typical.lib``  timing model of the functional mode           typical (TT)
``.fast.lib``     timing model of the functional mode           fast (FF)
``.v``            routed netlist, fill and tap cells included   every
``.spef``         parasitics                                    every
``.func.sdc``     constraints of the functional mode            every
``.shift.sdc``    constraints of the scan shift mode            every
================  ============================================  =============

The GDS is streamed from the final DEF with the kit's cell layouts. The kit
has no layout for its SRAMs, so they stay empty cells, to be filled from the
memory release. Each Liberty view is written in a session of its own with
one corner loaded, because with several corners loaded the fast view took
the slow clock-to-output. It is written from the functional SDC without its
``set_driving_cell`` lines, which the timing model would otherwise count
into every arc. The top's views are timed with the engine's views of the
same corner. The kit has one set of extraction rules, so a single SPEF
serves all three corners. It is written with the netlist from the slow
session.

The SDC of each mode is written by the layout tool from the final database,
at the slow corner and after extraction. The committed constraints count
the port budgets from the registers' mean clock arrival through the
sign-off command's helper, which a consumer of the views does not have. In
the hand-off files every port delay names its reference pin instead (the
register clock pin nearest that mean), the clocks are propagated, and no
file is sourced. The writer drops comments, so the reasons for the timing
exceptions stand only in the committed constraints (``constraints/``).

Two checks run on the views, and both are part of ``make signoff``.
``make check-handoff`` reads each SDC back in OpenSTA, in a fresh session
for each level, mode and corner, with the hand-off netlist, SPEF and
Liberty of that corner (the top with the engine's hand-off Liberty). It
fails on a missing file, a session that does not finish, a line that
sources a file or names ``/opt`` or the sign-off installation, a port delay
without its reference pin, and any warning or error except two that the
clean views give: the kit's Liberty warning about timing groups on output
pins (STA 1212), and the black boxes of fill and tap cells, which have no
timing view. Its self-test reads four copies of the engine's functional
SDC. The clean copy must pass, and those with a renamed port, without the
SPEF, or sourcing the sign-off helper must fail. ``make check-withdrawn-handoff``
fails if a hand-off netlist or LEF names the withdrawn SRAM shape
(Residual banks without the 256x128 macro).

Figures resting on the SRAM models are estimates, because the kit gives the
SRAMs a typical timing view only.

Release 1.1
-----------

Release 1.1 changes the top alone, as an ECO on its routed layout; the
engine's layout, views and sign-off are release 1.0's, byte for byte. For
chip integration:

=====================  =======================================================
item                   change from release 1.0
=====================  =======================================================
registers              INGEST_STALLS (0x02C) and REPORT_STALLS (0x030), read
                       only; in 1.0 both offsets end with ``apb_slverr``
ID                     0x43430101; ID[7:0] is the revision (0x00 in 1.0).
                       Drivers compare ID[31:8] with 0x434301 and read the
                       revision from ID[7:0]
pins and outline       none: the same pins in the same places, the same die,
                       the same port budgets and scan ports
top views              new: GDS, Liberty at each corner, netlist,
                       SPEF and both SDCs, in ``build/eco/stall_counters/
                       handoff/chcomp`` (``make views-eco1``); the LEF is
                       unchanged, and the engine's files beside them are
                       release 1.0's
scan                   the 67 new registers are not on a scan chain, so the
                       chains and their lengths are those of release 1.0
                       (release 1.2 puts them on chain 32)
=====================  =======================================================

The top's LEF of release 1.1 is the one of release 1.0, byte for byte
(``make views-eco1`` against ``make views`` at the same commit), because
the ECO moved no cell and changed no pin (``runs/eco_stall_counters.rst``).

Release 1.2
-----------

Release 1.2 puts the 67 registers of release 1.1 on the top's ``clk``
chain, as a scan ECO on the routed top of release 1.1. Nothing of the
function changes, and the engine is release 1.0's. For chip integration:

=====================  =======================================================
item                   change from release 1.1
=====================  =======================================================
chain 32 (``clk``)     4,586 flops (4,519 in 1.0 and 1.1), not inverting: a
                       bit shifted into ``scan_in[32]`` leaves
                       ``scan_out[32]`` 4,586 shifts later with the same
                       value (in 1.0 and 1.1 it left inverted)
chains 0 to 31, 33     unchanged: 2,018 or 2,019 flops through each engine,
                       no register of the top between ``scan_in[4e+k]`` and
                       the engine pin, and 75 flops on the ``pclk`` chain
shift time per load    45.86 us at 100 MHz (45.19 us in 1.0 and 1.1)
registers, pins,       none: the same register map, ID 0x43430101, the same
outline                pins in the same places, the same die and budgets
top views              new GDS, Liberty at each corner, netlist, SPEF and
                       both SDCs, in ``build/eco/scan_chains/handoff/chcomp``
                       (``make views-eco2``); the LEF is that of release
                       1.0 byte for byte, and the engine's files are
                       release 1.0's
=====================  =======================================================

Each new register stands in chain 32 next to the old flops that it lies
among, so the old flops behind it move down the chain and the patterns of
chain 32 must be generated again from the hand-off netlist of release 1.2.
The positions below count from ``scan_in[32]`` (position 1 is the flop
that the port feeds), and the value of the flop at position p reaches
``scan_out[32]`` after 4,586 - p shifts. Every link runs from a flop's QN
through buffers alone, so a flop at an odd position holds a shifted bit as
it entered and one at an even position holds it inverted. They were read back from the routed database by the
scan ECO stage (``build/eco/scan_chains/layout/scan/chain.rpt``) and agree
with the scan shift simulation of the final netlist (``make checks-eco2``).

===========  =================================================================
positions    new registers, in chain order
===========  =================================================================
789          ``u_ingest_stalls.stage[0]``
1406         ``u_ingest_stalls.stage[1]``
1512-1521    ``u_ingest_stalls.count`` bits 28, 29, 5, 25, 31, 2, 10, 7, 13, 14
1534-1542    ``u_ingest_stalls.count`` bits 11, 12, 18, 6, 17, 0, 24, 21, 27
1545-1548    ``u_ingest_stalls.count`` bits 30, 3, 8, 15
1550         ``u_ingest_stalls.count[16]``
1608, 1613,  ``u_ingest_stalls.count`` bits 20, 4, 1
1625
1628-1633    ``u_report_stalls.count`` bits 20, 6, 7, 0, 14, 13
1703         ``u_report_stalls.count[15]``
1750-1751    ``u_report_stalls.count[28]``, ``u_ingest_stalls.count[22]``
1755         ``u_ingest_stalls.count[23]``
1757-1760    ``u_ingest_stalls.count`` bits 19, 9, 26, then
             ``u_report_stalls.count[10]``
1762         ``u_report_stalls.count[2]``
1985, 1998,  ``u_report_stalls.count`` bits 27, 9, 31, 21, 24, 30, 16, 25, 29,
2000, 2005,  8, 4
2007, 2016,
2021, 2024,
2027, 2030,
2032
2065-2076    ``u_report_stalls.count[11]``, ``u_report_stalls.stage``, then
             ``u_report_stalls.count`` bits 3, 22, 19, 26, 23, 5, 18, 1, 12, 17
===========  =================================================================

Release 1.3
-----------

Release 1.3 holds the status word through a core reset, as an ECO on the
routed top of release 1.2. A read of a core register that a core reset
overlaps now never ends with a mix of two values, so software need not
discard such a read. The engine is release 1.0's. For chip integration:

=====================  =======================================================
item                   change from release 1.2
=====================  =======================================================
status reads           a core reset no longer changes the word of a read
                       under way, and a read whose request the reset leaves
                       unanswered ends with 0 (Interface, Where requests
                       meet)
resets                 the core side of the status read (request
                       synchronizer, ``status_ack``, ``status_data``) has no
                       reset and follows the APB side's request
registers, ID, pins,   none: the same register map, ID 0x43430101, the same
outline, scan          pins in the same places, the same die and budgets,
                       and the chains of release 1.2 with their lengths and
                       positions
top views              new GDS, Liberty at each corner, netlist, SPEF and
                       both SDCs, in ``build/eco/status_hold/handoff/chcomp``
                       (``make views-eco3``); the LEF is that of release
                       1.0 byte for byte, and the engine's files are
                       release 1.0's
=====================  =======================================================

The ECO changes the input logic of 36 registers and moves none, so the
scan patterns of release 1.2 shift as they did. The logic that they
capture into ``u_status_bridge`` and ``apb_ready`` is new, so patterns
whose capture reaches those registers must be generated again from the
hand-off netlist of release 1.3.

Known limits
------------

SRAM timing views
    The kit gives both SRAM shapes a typical Liberty only, and every
    session reads it at the slow and fast corners too. The engine's slow
    and fast hand-off Liberty, the top's views built on them and every
    figure on this page that rests on an SRAM path are therefore
    estimates.

SRAM layout
    The kit has no layout for its SRAMs, so they are empty cells in both
    GDS files, to be filled from the memory release. The engine's DRC and
    LVS take them as their LEF pins, and the top's DRC sees them as
    nothing.

DRC windows
    On ASAP7 the sign-off command runs the DRC deck on 10 um windows and,
    on a die of more than 36 windows, only on a fifth of them, drawn by a
    seed. On the release layout 26 draws of the engine (the default one
    of ``engine-full-8`` and 25 seeds) cover all of its 208 windows, and
    every draw passes (runs record, DRC windows of the engine). The
    top's draws with the default seed (``top-full-5``) and seeds 1 and 2
    (``top-rowvia-seed1``, ``top-rowvia-seed2``) and seeds 783, 2081 and
    1200 (``top-rowvia-seed783``, ``top-rowvia-seed2081``,
    ``top-rowvia-seed1200``, together 926 distinct windows) cover 426 of
    its 2,128 windows each, and all six pass. The windows that no run drew
    are unchecked.

Supply vias onto the SRAMs
    The engine's M4 to M5 vias onto the SRAM supply bars have one row of
    cuts and a 46 nm M4 pad centred on the 96 nm bar. With the SRAM cells
    empty, the top's DRC sees these pads on their own, and a pad as tall
    as the bar would break M4.W.3 (an even multiple of the 24 nm minimum
    width; 11,018 markers in run ``top-full-4`` before the pads were
    redrawn). Once the memories' layout fills the cells, each pad lies
    wholly on its bar; ``make sram-vias`` checks that for every via, and
    that each pad keeps 40 nm from the SRAM signal pins. The top's DRC
    has no M4.W.3 marker in runs ``top-full-5``, ``top-rowvia-seed1`` and
    ``top-rowvia-seed2``.

Equivalence with the RTL
    The sign-off command compares the routed top with the synthesized
    netlist and proves all its compare points (101 outputs, the next
    states, clocks and resets of 4,594 registers and 1,128 macro inputs,
    run ``top-full-5``), with ``scan_en`` at 0 and without the 34 scan
    outputs. Its separate comparison of the synthesized netlist with the
    RTL leaves 418 of 15,011 points, ``u_quantizer.cmax_power`` among them,
    resting on 64 random runs of 20,000 cycles rather than a proof. The
    project's own proof (``make equivalence``, in CI) covers that step, so
    the chain from the RTL to the routed netlist is proved in both steps.
