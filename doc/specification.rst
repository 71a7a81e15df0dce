Channel compressor specification
================================

The channel compressor takes the SRS channel estimate of one UE layer at a
time and reduces it to eight delay taps for all eight beams, which it sends
to the fronthaul packer as an 8-word report. The top, ``chcomp``, frames the
ingest stream into layers and hands each layer to one of eight identical
engines, ``chcomp_engine`` (``u_engine0`` to ``u_engine7``). Each engine
transforms its layer from subbands to delays and picks the taps by greedy
energy pursuit. The top quantizes the coefficients and formats the report.

The block runs on one core clock, ``clk`` at 1,105.92 MHz (904.2 ps, nine
times the 122.88 MHz carrier sample rate), and reads its configuration over
APB on ``pclk`` at 100 MHz, which is asynchronous to ``clk``. The process is
ASAP7. Every figure in this document that rests on an SRAM timing view is an
estimate, because both SRAM shapes have only a typical view.

Data
----

A sample is 32 bits, ``{I[15:0], Q[15:0]}``, both signed two's complement.
A layer is a matrix ``x[b, n]`` of 8 beams by 32 subbands. It arrives as 64
beats of 128 bits. Beat ``t`` (0 to 63) holds subband ``n = t / 2`` and
polarization ``p = t % 2``, and bits ``[32k+31:32k]`` hold beam ``4p + k``.

Operation
---------

Normal operation
~~~~~~~~~~~~~~~~

After both resets and a write of 1 to ``CTRL.enable``, the top accepts
layers on the ingest stream. The first layer goes to engine 0 and each next
layer to the next engine in the fixed rotation 0, 1, ..., 7, 0, skipping
engines whose ``MASK`` bit is 0. Dispatch waits for the chosen engine and
never skips a busy one. For every layer it pushes the engine number and the
layer's malformed flag into an order FIFO of 17 entries when the layer
closes, since only then is the flag known. ``result_merge``
pops that FIFO and takes the result of the engine it names, so reports leave
in ingest order whatever the mask does.

An engine holds up to two layers: one in pursuit and one waiting or being
transformed. It takes a beat every fourth cycle at most, so a layer takes 256
cycles to enter an engine. Under sustained load an engine finishes a layer
about every 4,200 cycles and the block sends a report about every 525 cycles.

Framing
~~~~~~~

The top counts beats. Beat 64 always ends a layer. An ``ingest_last`` on an
earlier beat ends the layer there, and the top sends the engine zero beats
for the rest. A beat 64 without ``ingest_last`` still ends the layer, and the
next beat starts a new one. Either case sets the layer's malformed flag.
For example, a source that sends 65 beats with ``ingest_last`` on the 65th
gives a malformed layer of beats 1 to 64 and a malformed one-beat layer,
zero-filled, after which well-formed layers are reported normally.

Transform
~~~~~~~~~

The engine computes, for each beam ``b`` and delay ``d = 4m + r`` (``m`` 0 to
31, ``r`` 0 to 3)::

    X[d, b] = sum over n of x[b, n] * exp(-j 2 pi n d / 128)

as a pre-rotation followed by a 32-point FFT. The fixed-point steps below
are exact, and the reference model repeats them bit for bit. ``rnd14(v)`` is
``(v + 8192) >> 14`` with an arithmetic shift, applied to each component of
a complex product, and every twiddle is ``W(k, N) = (round(16384 cos(2 pi k
/ N)), round(-16384 sin(2 pi k / N)))``, rounded half away from zero.

1. Pre-rotation: ``y[n] = rnd14(x[b, n] * W(n r, 128))``.
2. Five radix-2 decimation-in-frequency stages ``s`` = 0 to 4 with span
   ``h = 16 >> s``. In each group of ``2h`` values and for ``i`` = 0 to
   ``h - 1``: ``a = v[i]``, ``c = v[i + h]``; then ``v[i] = a + c`` and
   ``v[i + h] = rnd14((a - c) * W(i << s, 32))``. The output in position
   ``k`` is ``Y[bitrev5(k)]`` and ``X[4m + r, b] = Y[m]``.
3. Scaling by the layer's shift ``s`` (``SCALE``, 0 to 7): for ``s > 0`` each
   component becomes ``(v + (1 << (s - 1))) >> s``, then it is saturated to
   -32768 to 32767. A saturated component sets the layer's saturation flag.

A multiply by ``W = (16384, 0)`` or ``(0, -16384)`` is exact in this
arithmetic, so an implementation may skip it. No intermediate value exceeds
22 signed bits (at most 32 x 46,341 in magnitude).

Pursuit
~~~~~~~

Pursuit finds eight taps, one a pass. The residual of pass 1 is ``R1 = X``.
Pass ``p`` (2 to 8) forms, for every delay and beam::

    R_p[d, b] = sat16(R_(p-1)[d, b] - rnd14(c_(p-1),b * K[(d - d_(p-1)) mod 128]))

where ``d_(p-1)`` and ``c_(p-1),b`` are the previous tap's delay and its
coefficient for beam ``b``, and ``sat16`` saturates each component. A
saturation here sets the layer's saturation flag. The kernel is the
transform of a unit path::

    K[D] = (1/32) * sum over n = 0..31 of exp(-j 2 pi n D / 128)

held as 128 entries in Q2.14 (each component ``round(16384 x)``, half away
from zero), so ``K[0] = (16384, 0)`` exactly and the chosen delay of the
previous pass is left at exactly zero.

The energy of a delay is ``E[d] = sum over b of (I^2 + Q^2)``, exact (35
bits unsigned). Pass ``p`` picks ``d_p``, the delay of largest ``E``; on
equal energy the lower delay wins. The coefficients of tap ``p`` are
``c_p,b = R_p[d_p, b]``. A delay may be picked again in a later pass, when
the subtraction of a neighbour's tap restores energy there. The receiver
then adds all coefficients reported for that delay. An all-zero layer picks
delay 0 in every pass, with zero coefficients.

The strongest coefficient ``c_max`` is the one of largest ``I^2 + Q^2`` over
all 64, taken in the order tap 0 to 7 and within a tap beam 0 to 7; on equal
magnitude the first in that order wins. Its index is ``{tap[2:0], beam[2:0]}``.

Quantizer
~~~~~~~~~

For each coefficient ``c`` the top forms ``P = I^2 + Q^2`` of ``c`` and
``M = I^2 + Q^2`` of ``c_max``, and ``z = c * conj(c_max)``.

The amplitude code is the number of ``j`` in 1 to 7 for which
``65536 * P >= A_j * M``, with ``A_j = round(65536 * 10^(-(19.5 - 3(j - 1)) /
10))``, rounded half away from zero:

=====  ======  =====  =====  =====  =====  ======  ======
j      1       2      3      4      5      6       7
=====  ======  =====  =====  =====  =====  ======  ======
dB     -19.5   -16.5  -13.5  -10.5  -7.5   -4.5    -1.5
A_j    735     1467   2927   5841   11654  23253   46396
=====  ======  =====  =====  =====  =====  ======  ======

So code 7 is 0 dB, code 1 is -18 dB and code 0 is below -19.5 dB.

The phase code is ``round(16 * angle(z) / (2 pi)) mod 16`` in this exact
form. With ``u = |Re z|`` and ``v = |Im z|``, ``q`` is the number of ``T``
in (13036, 43790, 98082, 329472), which are ``round(65536 tan(k pi / 16))``
for k = 1, 3, 5, 7, for which ``65536 * v >= T * u``. Then the code is ``q``
for ``Re >= 0, Im >= 0``; ``8 - q`` for ``Re < 0, Im >= 0``; ``8 + q`` for
``Re < 0, Im < 0``; and ``(16 - q) mod 16`` for ``Re >= 0, Im < 0``. A zero
``z`` has phase code 0. When ``c_max`` is zero, every amplitude and phase
code is 0 and the strongest index is 0.

Report
~~~~~~

Each layer gives 8 words of 64 bits on the report stream, word ``k`` for
tap ``k`` in the order found, with ``report_last`` on word 7.

==========  ============================================================
bits        content
==========  ============================================================
[63]        side bit: words 0 to 5 carry the strongest index
            ``{tap[2:0], beam[2:0]}``, MSB first; word 6 the saturation
            flag; word 7 the malformed flag
[62:56]     delay ``d_k``
[7b+6:7b]   beam ``b`` (0 to 7): ``{amplitude[2:0], phase[3:0]}``
==========  ============================================================

Engine result
~~~~~~~~~~~~~

An engine sends 34 words of 64 bits per layer on ``res_``, with ``res_last``
on word 33.

=========  ===============================================================
word       content
=========  ===============================================================
0          [31:0] ``c_max``; [34:32] its beam; [37:35] its tap; [38]
           saturation flag; [54:39] layer cycles; [62:55] longest
           pass-to-pass gap; [63] 0
1          [7k+6:7k] delay of tap ``k``; [63:56] 0
2 to 33    word ``2 + 4k + j``: [31:0] tap ``k`` beam ``2j``, [63:32] tap
           ``k`` beam ``2j + 1``
=========  ===============================================================

Layer cycles count from the first residual read of pass 1 to the last read
of pass 8, both included, saturating at 65,535. A pass-to-pass gap is the
number of cycles from the last read of one pass to the first read of the
next (so reads on adjacent cycles make a gap of 1), saturating at 255. The
hand-over between layers is not a gap.

Engine structure
----------------

The engine keeps the layer's samples in one of two 256x32 matrix buffers at
address ``{beam[2:0], subband[4:0]}``. The residual banks A and B each hold
128 delays by 8 beams of 32 bits in two 256x64 halves, L for beams 0 to 3 and
H for beams 4 to 7. A half word is ``{X[d, b], X[d + 2, b]}`` (``X[d, b]`` in
bits [63:32]) at address ``{m[4:0], r[0], b[1:0]}`` with ``d = 4m + r`` and
``r`` 0 or 1. A pursuit access enables both halves at one address.

With ``LANES`` = 2, both transform lanes take the same sample stream, one
beam at a time: lane 0 computes ``r`` = 0 then 1 and lane 1 ``r`` = 2 then 3,
so every cycle writes one half word. A beam takes 64 cycles and a layer 512.
Pursuit reads a 128-bit word every second cycle and handles two beam values
a cycle, so a pass takes 512 cycles. With ``LANES`` = 1 the transform needs a
32-word pairing buffer and takes twice as long. Pursuit then reads a word
every fourth cycle, and passes 2 to 8 read their first word two cycles
early, so a pass spans 1,021 cycles (pass 1) or 1,023 from its first read
to its last, the loop stays at 8 cycles and ``LAYER_MAX`` reads 8,231
(the pursuit unit testbench run with ``LANES`` at 1). A one-lane build is
held only to the loop's limit of 9 cycles, because the limits of 4,250 and
531 cycles are those of two lanes.

The banks swap roles every pass: the transform writes bank A for even
layers of an engine and B for odd ones; pass 1 reads that bank, passes 2 to 7
read one bank and write the other, and pass 8 only reads. The bank that pass
7 reads is free after its last read, and the transform of the next layer
writes it. The pursuit loop, from the last read of one pass to the first
read of the next, takes at most 9 cycles.

Coefficients are written, eight a pass, into the matrix buffer of their
layer at address ``{tap[2:0], beam[2:0]}``, since that layer's transform has
finished with it. ``result`` reads them back after pass 8. A matrix buffer is
given to the next layer once its result has been sent.

Every SRAM sits behind a wrapper that gates its clock and registers its read
data, so read data appears two cycles after the address. No SRAM is read
and written in the same cycle.

Cycle budget
------------

========================================  ===============================
step                                      cycles at 2 lanes
========================================  ===============================
ingest of a layer into an engine          256, under pursuit
transform of a layer                      512 plus about 45 of fill
one pass                                  512
pursuit loop between passes               at most 9, planned 8
engine period (8 passes, 7 gaps, fill)    about 4,200, limit 4,250
block, one report every (mean)            about 525, limit 531
========================================  ===============================

The transform of the next layer starts at the last read of pass 7 and
finishes about 45 cycles after pass 8, so the engine period is about
8 x 512 + 7 x 8 + 45 = 4,197 cycles.

Size
----

The first synthesis set the planned size (runs ``synth-lanes1``,
``synth-lanes2`` and ``synth-top-1``, recorded in ``runs/``). With two lanes
an engine is 47,605 cells (6,794 um² of cells beside 3,511 um² of SRAMs)
and the top 20,914 cells, so the block holds about 402,000 cells, against
the first estimate of 29,000 cells an engine and 242,000 in all. Most of the
difference is in the transform's six complex multipliers and FFT delay
lines and in pursuit's lanes. One lane would save about 16,000 cells an
engine but double the engine period to about 8,400 cycles, far over the
4,250-cycle limit, so ``LANES`` stays at 2 and the planned size is the
synthesized one. Both stay within the planned sizes of the sign-off limits
(58,000 cells an engine and 20,000 at the top, each with the check's
margin of 1.5 times).

Cells by unit
~~~~~~~~~~~~~

The current synthesis gives 44,860 standard cells an engine and 22,264 at
the top, beside an engine's six SRAMs and the top's eight engines. Both
tables below are made by ``make cells-by-unit`` (``scripts/cells_by_unit.py``)
from the synthesis netlists ``build/chcomp_engine/synth/chcomp_engine.v`` and
``build/chcomp/synth/chcomp.v``. The netlists are flat and only registers,
clock gates and SRAMs keep their unit's name, so every other cell is
counted with the unit whose registers or SRAMs it feeds, the nearest
first. A cell that feeds two units at the same depth goes to the one that
most of its loads belong to, and logic that feeds only ports or engines
goes to the nearest unit that drives it.

The flip-flop counts, the totals and the figures for the FFT stages and
pursuit lanes match the earlier one-off count exactly. That count broke
such ties in a way that was not kept, so most cell rows differ from it, by
up to 116 cells (the matrix buffer wrappers gain 116, engine control loses
97, the quantizer loses 98 and report format gains 98), and the
transform's lanes hold 711 more.

=========================================  ======  ==========
engine unit                                cells   flip-flops
=========================================  ======  ==========
transform (``u_transform``)                26,071  4,279
pursuit (``u_pursuit``)                    11,558  1,866
result (``u_result``)                      4,116   1,073
residual bank wrappers (``g_bank``)        1,202   260
engine control (``u_control``)             905     333
ingest (``u_ingest``)                      650     196
matrix buffer wrappers (``g_matrix``)      358     66
total                                      44,860  8,073
=========================================  ======  ==========

The transform's two lanes hold 25,756 of its cells. In both lanes together,
the first two FFT stages take 14,756 (``u_stage0`` and ``u_stage1``, with
their complex multipliers and delay lines), the pre-rotation 3,495
(``u_rotate``) and the last two stages 4,524. Pursuit's two lanes hold
7,301 cells, and its history and coefficient registers most of the rest.

=========================================  ======  ==========
top unit                                   cells   flip-flops
=========================================  ======  ==========
quantizer (``u_quantizer``)                10,720  1,424
ingest stages (``g_bus``, four)            3,961   1,096
result merge (``u_result_merge``)          2,616   839
report format (``u_report_format``)        2,011   532
ingest dispatch (``u_ingest_dispatch``)    1,206   321
status bridge (``u_status_bridge``)        1,006   197
order FIFO (``u_order_fifo``)              387     88
APB registers (``u_apb_regs``)             286     73
configuration fetch (``u_config_fetch``)   62      20
reset synchronizers                        6       4
a tie cell and two port buffers            3       0
total                                      22,264  4,594
=========================================  ======  ==========

The status bridge's count includes the eight registers of ``engine_rst_n``,
which carry no unit's name.

Layout then adds cells and replaces a few. The same script counts them by
instance name against the synthesis netlists in the final-stage netlists
``build/chcomp_engine/final/chcomp_engine.v`` (the layout of sign-off run
``engine-full-8``) and ``build/chcomp/final/chcomp.v`` (that of
``top-full-5``). Fill cells (296,793 in an engine and 1,232,340 at the top)
are left out.

=========================================  ======  ======
cells                                      engine  top
=========================================  ======  ======
synthesized cells kept                     44,434  22,191
logic remapped by repair                   317     82
port buffers                               209     276
repair buffers and inverters               1,428   2,370
scan-enable buffer tree                    352     200
tap cells                                  2,514   14,556
clock tree buffers                         283     182
hold buffers                               3,926   3,265
tie cells                                  1       0
total                                      53,464  43,122
=========================================  ======  ======

Repair removed 299 synthesized cells of an engine and 2 of the top.
Placement puts in the taps, the scan-enable tree and the first repair
buffers, and the clock tree and hold buffers come after it. Many hold
buffers (2,911 of 3,926 in an engine and 1,509 of 3,265 at the top) stand
on shift paths into scan inputs, which layout times with ``scan_en`` free.
The top's taps stand every 25 um in every row of its core, also in the
channels around the engines, so they are over two thirds of what layout
adds there.

The first estimate was 29,000 cells an engine and 10,000 at the top, about
242,000 in all. The current synthesis gives 8 x 44,860 + 22,264 = 381,144
cells, 1.57 times the estimate, and the final netlists 8 x 53,464 + 43,122
= 470,834, 1.95 times. The transform alone nearly fills the estimate for a
whole engine, and the quantizer alone exceeds the one for the top. Layout
adds another 19% to an engine, hold buffers the largest part, and 94% to
the top, mostly taps.

Clocks and resets
-----------------

======  ============  ====================================================
clock   frequency     use
======  ============  ====================================================
clk     1,105.92 MHz  engines, dispatch, merge, quantizer, report
pclk    100 MHz       APB register file
======  ============  ====================================================

Each of ``rst_n`` and ``presetn`` passes a two-stage synchronizer in its own
domain. Every control flip-flop has a synchronous reset, except the core
side of the status read (see Configuration crossing). Datapath registers
in the engine that are always written before they are read have none,
which saves about a tenth of the engine's cells; the top resets every
other flip-flop. ``test_mode`` selects
the reset port over the synchronizer. The top sends each engine a registered
``rst_n``.

A core reset alone clears the engines, the order FIFO and the status
counters, and loses the layers in flight, while the APB registers keep their
values. After it ends the core fetches the configuration again. An APB reset
alone returns the registers to their defaults; the core fetches them at the
next layer boundary, so ingest is disabled from then on and layers in flight
still report. No port accepts a transfer while its domain is in reset:
``ingest_ready`` is low during a core reset and until the first fetch, and
``apb_ready`` is low during an APB reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The core fetches ``CTRL``, ``MASK`` and ``SCALE`` by a four-phase request and
acknowledge handshake when it leaves reset, and at each layer boundary
(no layer in the framer) after a write to any of them. APB writes never
wait for it. The zero fill of a short layer does not hold the framer, so a
fetch can run during the fill. A write that lands between the core's
request and the capture in ``pclk`` is taken by that same fetch, and a
later one by the next fetch. After a core reset the core waits until the
acknowledge is low before its first request, and no layer starts in the
cycle in which a fetch loads. The transform shift travels with each layer.
The shift is taken when the layer's first beat is taken at the port, so a
write first affects the first layer whose first beat is taken after the
fetch. If the framer holds no layer from a write's completion until the
next layer's first beat, that layer and every later one use the written
value when that beat is taken at least 4 ``pclk`` cycles after the write
completes, or at least 7 when the write lands during a fetch.

Status reads cross back by the same kind of handshake, which the core
answers. A read of a core register waits until the core has answered.
During a core reset, or while the core is still leaving it, a read of a
core register returns 0 without waiting.

A word that one side takes on a synchronized request or acknowledge must
stay still while that side can still see the handshake. The core takes
the held configuration, and the register index of a status read, at most
four ``clk`` cycles (3.6 ns) after the ``pclk`` edge that raised the
acknowledge or the request. The next ``pclk`` edge, the first at which an
APB reset could change them, comes 10 ns after that edge, so the APB reset
never meets them. This rests on four ``clk`` periods being shorter than
one ``pclk`` period. The status word goes the other way, and ``pclk`` takes
it up to three ``pclk`` cycles after the acknowledge rises, so a core reset
can come in between. The core side of the status read therefore has no
core reset. Its request synchronizer and its answer register
(``status_ack``, ``status_data``) follow the request alone, which an APB
reset lowers, and the word changes only when the core answers a new
request. A read that a core reset overlaps never ends with a mix of two
values (its outcomes are in Interface, Where requests meet). Once the
reset has crossed into ``pclk``, a read still waiting for its answer drops
its request and never asks again. After power-up the acknowledge and
the request synchronizer settle to 0 within four ``clk`` cycles of the APB
reset, which holds the request at 0. ``status_data`` keeps its power-up
value until the first answer, and is only taken with an acknowledge.

Test
----

The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs every
clock at 100 MHz. Each engine has four chains and the top one chain in each
clock domain, so the top's ``scan_in`` and ``scan_out`` carry 34 chains:
bits ``4e`` to ``4e + 3`` for engine ``e``, bit 32 for the top's ``clk``
chain and bit 33 for its ``pclk`` chain. No chain ends on a synchronizer's
first stage. Every register of both levels is on a chain. From release 1.2
the ``clk`` chain holds 4,586 flops and does not invert, where release 1.0
had 4,519 and an inverting chain and release 1.1 left its 67 new registers
off the chains (integration notes, Release 1.2, which give the positions
of the new bits). Clock gates sit behind one wrapper with its test enable on
``scan_en``; each engine unit with an idle phase, each SRAM, the quantizer
and the APB register file has one.

Registers
---------

The port list, the register map and the outcome wherever two requests meet
are given in the interface description (Interface, sections Ports and
Registers), which describes release 1.1 and gives the release in which each
register appears. Release 1.1 adds INGEST_STALLS (0x02C) and REPORT_STALLS
(0x030), which count the core cycles in which a stream is held off at the
ports, and ID[7:0] holds the revision (0x00 in 1.0, 0x01 in 1.1). Nothing
else changes: ports, streams, report format and cycle counts are those of
release 1.0.

Each counter sits beside the status bridge, at x = 290 um in the middle
channel, because its value is only read there. Each stall is registered
where the stream's valid and ready already meet inside the block: the
ingest stall beside ingest dispatch at x = 136 um, which holds the register
behind ``ingest_ready`` and the buffered ``ingest_valid``, and the report
stall beside report format at x = 296 um. The ingest stall then takes one
more register stage on its way east to the counter (run
``eco1-record``, placement of the ECO's DEF).

Floorplan
---------

Engine
~~~~~~

The engine is a rectangle sized as (cells + taps + macros) / 0.53, which
is how sign-off counts utilization, from the synthesis with scan flops.
The macros take 3,511 um²: four 256x64 halves of 16.72 x 42.0 um and two
256x32 macros of 8.36 x 42.0 um. With the first synthesis's 6,446 um² of
cells, the scan flops, the scan enable tree and the taps, the core is
20,021 um², 128.7 x 155.5 um (run ``pd-engine-4``). Bank A stands on the west edge
as a stack of two halves mirrored (MY) and bank B on the east edge (R0), so
both have their pins, which are all on one edge and on M4, facing the
center, and every pass runs across the middle. The two matrix macros stand
at the south end of the center. No macro is turned by 90 degrees. Pins are
on the north edge, ingest toward the west end and results toward the east
end. Signals route on M1 to M6. The grid is M1 and M2 rails with M5 and M6
straps, and the supply pins are the M6 straps.

Top
~~~

The engines stand in two rows of four, the bottom row R0 with pins north
and the top row MX with pins south, so every engine faces the middle
channel. With engine width w and height h, the outline is 4w + 3g + 2e
wide and 2h + c + 2e high at 3:2, with g = 10 um between engines, e = 5 um
to the die edge and a middle channel c of at least 38 um (the keep-out
plus 4 um each side). With the 128.7 x 155.5 um engine that gives
556.4 x 371.0 um with a middle channel of 49.7 um (run ``pd-top-9``). The middle channel carries the ingest bus with its register stages,
the result buses and the top logic: dispatch at the west, merge, quantizer
and APB at the east. The other channels are plain and at most 12 um wide.

A 30 x 30 um keep-out in the middle channel holds the chip's thermal sensor
and process monitor. It is a hard placement blockage with routing blocked
on M1 to M4. It lies between the engine rows, off the block's center, and
wholly inside the hottest area of a temperature proxy: the per-instance
power of the routed top and engines, spread over about 100 um. The hottest
area is where the proxy comes within a fixed fraction of its peak over the
keep-out's possible centers. The fraction is set by how much the proxy
moves from one layout to the next, because each layout moves the top's
cells around the keep-out, and a rule finer than that shift cannot
settle. The floorplan document (Keep-out) derives the fraction from the
routed layouts. A corridor 4 um wide on M5 and M6 leads from the
keep-out along its south side to the nearest plain channel between engine
columns, and down that channel to the south die edge, for the sensor's
signals. It reaches 4 um into the keep-out, where the sensor's M4 pins
can go up to M5. It is blocked to the top's router, and the top's LEF
leaves it and the keep-out below M5 open, so chip integration can place
the sensor and route there (integration notes, Sensor keep-out). The
corridor is sized for eight signals at the M5 and M6 pitch with
shielding; the count is to be confirmed at chip integration.

Ingest, ``clk``, ``rst_n`` and the scan inputs are on the west edge; the
report, APB, ``pclk``, ``presetn`` and the scan outputs on the east edge.
The top routes signals on M1 to M7 and may cross engines on M7.

Power
~~~~~

Power enters on M9 from the chip's bump array, modelled as feed points on
the M9 straps under 16 um pads, each rail on a 50 um pitch with the two
rails offset by 25 um. The top mesh is M8 and M9, with M7 landing on the
engines' M6 straps. The static drop limit of 2.5% per rail is shared out
as 2.0% at the top (bumps to the engines' M6 pins) and 0.5% inside an
engine, because the drops of the levels add. Drop runs add 4 mW per 256x64
and 2.5 mW per 256x32 macro. At the top each engine is loaded with the
power of its own routed sign-off run, never with its SRAM power alone, and
a top drop run without that load fails. The M8 and M9 straps are sized
for 2.5 W/mm² over the engines with margin.
