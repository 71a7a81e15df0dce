Interface
=========

This page describes what is seen at the ports of ``chcomp`` and of each
``chcomp_engine``, and the registers, fully enough to verify the block
from. The arithmetic behind the report words is in the specification
(Transform, Pursuit, Quantizer, Report).

Ports
-----

Top
~~~

==================  ====  =====  ======  ===================================
port                dir   width  clock   use
==================  ====  =====  ======  ===================================
clk                 in    1      \-      core clock, 1,105.92 MHz
rst_n               in    1      \-      core reset, active low
pclk                in    1      \-      APB clock, 100 MHz, asynchronous
presetn             in    1      \-      APB reset, active low
ingest_valid        in    1      clk     beat offered
ingest_ready        out   1      clk     beat taken when both are high
ingest_data         in    128    clk     four samples, beam 4p+k in [32k+31:32k]
ingest_last         in    1      clk     last beat of a layer
report_valid        out   1      clk     report word offered
report_ready        in    1      clk     word taken when both are high
report_data         out   64     clk     report word
report_last         out   1      clk     word 7 of a layer
apb_sel             in    1      pclk    APB select
apb_enable          in    1      pclk    APB access phase
apb_write           in    1      pclk    write when high
apb_addr            in    12     pclk    byte address
apb_wdata           in    32     pclk    write data
apb_rdata           out   32     pclk    read data
apb_ready           out   1      pclk    transfer completes
apb_slverr          out   1      pclk    transfer error
scan_en             in    1      \-      scan shift enable
test_mode           in    1      \-      scan test mode
scan_in             in    34     \-      chain inputs
scan_out            out   34     \-      chain outputs
==================  ====  =====  ======  ===================================

The ingest pins are on the west edge and the report and APB pins on the
east edge. Port timing, as the specification's targets at SS 0.63 V 100 C:

===========  ===============  ==============================================
ports        budget           note
===========  ===============  ==============================================
ingest_*     360 ps           both directions, so ``ingest_ready`` has a
                              360 ps output delay
report_*     405 ps           both directions
apb_*        5.0 ns           on ``pclk``
===========  ===============  ==============================================

Each budget counts from the mean clock arrival at the block's registers.
Drivers are ``BUFx2_ASAP7_75t_L`` and loads 5 fF.

Engine
~~~~~~

=============  ====  =====  =================================================
port           dir   width  use
=============  ====  =====  =================================================
clk            in    1      core clock
rst_n          in    1      core reset, active low, synchronous (registered
                            in the top)
ing_valid      in    1      beat offered
ing_ready      out   1      beat taken when both are high; high one cycle in
                            four at most
ing_data       in    128    beat, as on ``ingest_data``
cfg_shift      in    3      the layer's shift, taken with its first beat
res_valid      out   1      result word offered
res_ready      in    1      word taken when both are high
res_data       out   64     result word (specification, Engine result)
res_last       out   1      word 33 of a layer
scan_en        in    1      scan shift enable
test_mode      in    1      scan test mode
scan_in        in    4      chain inputs
scan_out       out   4      chain outputs
=============  ====  =====  =================================================

Every engine port is registered inside the engine, and each input and
output is given half the clock period outside it. Pins are on the north
edge, ingest toward the west end and results toward the east end. An engine
takes exactly 64 beats a layer; framing is done in the top.

Streams
-------

Both streams are valid/ready: a word moves on a rising edge of ``clk``
where valid and ready are both high, and the source must hold the word
and valid until then. ``report_valid`` may stay low for any time, and the
block takes any amount of backpressure on ``report_ready`` without losing
or reordering a word; the ingest side then stalls once the engines and the
order FIFO are full. Reports leave in ingest order.

Registers
---------

APB is 32 bits wide with ``apb_ready`` and ``apb_slverr``. A write completes
in its first access cycle. A read of a ``pclk`` register completes in its
first access cycle; a read of a core register waits for the status
handshake, except during a core reset (see Where requests meet). Outside a
core reset, a read of a core register completes at most 6 ``pclk`` cycles
after its setup phase begins, or at most 7 when its setup phase begins at
the edge that completes another core read. An address that is not
in the table, or not a multiple of 4, and a write to a read-only register
end with ``apb_slverr`` high and read data 0; such a write changes nothing.
Bits outside a field are ignored on write and read as 0.

=======  =============  ====  ============  =====  ====================================
offset   name           kind  reset         since  content
=======  =============  ====  ============  =====  ====================================
0x000    CTRL           rw    0             1.0    [0] enable: dispatch starts new
                                                   layers
0x004    MASK           rw    0xFF          1.0    [7:0] engines in the rotation
0x008    SCALE          rw    5             1.0    [2:0] transform shift
0x00C    STATUS         ro    0             1.0    [0] configuration fetched since
                                                   the core reset; [1] a layer is in
                                                   flight
0x010    LAYERS_IN      ro    0             1.0    layers whose first beat the
                                                   ingest port has taken
0x014    LAYERS_OUT     ro    0             1.0    reports sent (after word 7)
0x018    MALFORMED      ro    0             1.0    reports with the malformed flag
0x01C    SATURATED      ro    0             1.0    reports with the saturation flag
0x020    LOOP_MAX       ro    0             1.0    [7:0] longest pass-to-pass gap of
                                                   any layer reported
0x024    LAYER_MAX      ro    0             1.0    [15:0] most layer cycles of any
                                                   layer reported
0x028    ID             ro    see content   1.0    block identifier: [31:8] 0x434301,
                                                   [7:0] revision, 0x00 in 1.0 and
                                                   0x01 in 1.1 (0x43430100 and
                                                   0x43430101)
0x02C    INGEST_STALLS  ro    0             1.1    core cycles with ``ingest_valid``
                                                   high and ``ingest_ready`` low
0x030    REPORT_STALLS  ro    0             1.1    core cycles with ``report_valid``
                                                   high and ``report_ready`` low
=======  =============  ====  ============  =====  ====================================

In release 1.0 the offsets 0x02C and 0x030 are unmapped, so an access to
them ends with ``apb_slverr`` high, as at any other address outside the
table. Software tells the revisions apart by ID[7:0].

The registers from STATUS to LAYER_MAX, INGEST_STALLS and REPORT_STALLS
are kept in the core and cleared by a core reset, and an APB reset alone
leaves them as they are; the counters wrap at 2^32. LAYERS_IN counts a layer
when the ingest port takes its first beat. LAYERS_OUT, MALFORMED,
SATURATED, LOOP_MAX and LAYER_MAX change when word 7 of a report leaves the
port, and STATUS[1] follows one cycle later. CTRL, MASK, SCALE and ID are kept in
``pclk``.

The stall counters count the core cycles in which the core is out of reset
and the stream's valid is high and its ready low at the ports. After a core
reset, the first cycle counted is the one that begins at the second rising
edge of ``clk`` after ``rst_n`` rises (with ``test_mode`` at 1, the cycle in
which ``rst_n`` rises). A counter that counts every cycle wraps after
2^32 cycles, 3.88 s, so software that takes differences modulo 2^32 must
read it at least that often. A stall is
registered on its way to the counter, so INGEST_STALLS takes it into
account three core cycles after the stall cycle and REPORT_STALLS two. A
read returns the counter's value in the core cycle in which the status
handshake is answered, which lies between the read's setup phase and its
completion. Which of the stall cycles in that window a read counts is
therefore free: the value lies between the count of stall cycles up to
three core cycles (two for REPORT_STALLS) before the setup phase and the
count up to the completion. With ``CTRL.enable`` at 0 or ``MASK`` at 0 dispatch starts no new
layer; a layer already started is completed.

Where requests meet
-------------------

==========================================  =================================
case                                        outcome
==========================================  =================================
APB write to CTRL, MASK or SCALE while the  The write completes at once.
core fetches the configuration              The fetch takes either the old
                                            or the new value, and a fetch
                                            that took the old value is
                                            followed by another at the next
                                            layer boundary, so the new value
                                            always arrives.
Write to MASK with layers in flight         Reports of every accepted layer
                                            leave once each, in ingest
                                            order. The new mask applies
                                            from the next layer whose first
                                            beat the ingest port takes after
                                            the fetch.
Write to SCALE in mid-traffic               Each layer uses one shift, the
                                            one fetched before the ingest
                                            port took its first beat.
Read of a core register during a core       Returns 0 with ``apb_ready`` in
reset                                       the first access cycle, once the
                                            reset has crossed into ``pclk``
                                            (about 2 ``pclk`` cycles after
                                            ``rst_n`` falls).
Core reset during a status read             The read ends with 0, with the
                                            value captured before the reset,
                                            or with the value when the core
                                            answers after the reset ends,
                                            never with a mix of two values.
                                            A read still unanswered once the
                                            reset has crossed into ``pclk``
                                            ends with 0 there. A reset too
                                            short for ``pclk`` to see leaves
                                            the read waiting for the core's
                                            answer.
Ingest during a core reset                  ``ingest_ready`` and the report
                                            outputs are 0 from the third
                                            rising edge of ``clk`` after
                                            ``rst_n`` falls (the first with
                                            ``test_mode`` at 1), and
                                            ``ingest_ready`` stays 0 until
                                            the first fetch after the reset.
                                            Layers in flight are lost, with
                                            any beat taken up to that edge.
Ingest during an APB reset alone            Ingest goes on; at the next layer
                                            boundary the fetched defaults
                                            (enable 0) stop it. Layers in
                                            flight still report.
APB access during an APB reset              ``apb_ready`` is 0 from the
                                            third rising edge of ``pclk``
                                            after ``presetn`` falls (the
                                            first with ``test_mode`` at 1)
                                            until the reset ends. A
                                            write, a read of a ``pclk``
                                            register or an access that ends
                                            in an error, whose setup phase
                                            falls inside the reset, completes
                                            one cycle after it ends. A read
                                            of a core register waits for the
                                            status handshake.
APB access set up before ``presetn``        It either completes no later
falls                                       than the edge at which the reset
                                            acts, and a write is then lost
                                            to the reset, or it is held
                                            through the reset and ends as
                                            one set up inside it.
Read of a core register in the first        Returns 0 in its first access
``pclk`` cycle after a core reset ends      cycle: the end of the reset takes
                                            about 3 ``clk`` and 2 ``pclk``
                                            cycles to cross, and until then
                                            the core is taken as in reset.
                                            Later reads return the stall
                                            cycles counted since the reset.
Read of a core register in the first        Waits for the status handshake
``pclk`` cycle after an APB reset ends      and returns the core's value:
                                            the stall counters hold what
                                            they counted before and during
                                            the APB reset.
Stall cycle during a read of its counter    The read may or may not count
                                            it (see Registers).
Long backpressure on ``report_ready``       Nothing is lost; ingest stalls.
Two reads of one status register            Each returns the value at its
                                            own handshake; the order of a
                                            read against a counter update in
                                            the same cycle is free.
==========================================  =================================
