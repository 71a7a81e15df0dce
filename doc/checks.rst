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
