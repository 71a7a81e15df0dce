Engine lanes at first synthesis
===============================

Runs ``synth-lanes1`` and ``synth-lanes2`` (``make synth-lanes``) synthesized
the same engine RTL twice, from scratch copies of ``rtl/chcomp_pkg.sv`` with
``LANES`` set to 1 and to 2. Both used the functional-mode engine
constraints at 904.2 ps, the slow-corner Liberty of the trimmed kit and the
same synthesis settings. The input stamps were ``b30144aee3db`` (1 lane) and
``6d0fa108c67b`` (2 lanes) in ``build/chcomp_engine/synth_lanes*/inputs.sha``.
The one-lane build contains the 32-word pairing buffer of the transform.

Results
-------

The slack with ideal clocks is synthesis's own report before any repair.
The estimate is its model of the placed and clock-tree-built layout. Cell
counts are standard cells, and the cell area leaves out the six SRAMs
(3,439.9 um² in both builds).

=========================  ==========  ==========
figure                     LANES = 1   LANES = 2
=========================  ==========  ==========
standard cells             31,626      47,605
buffers and ties           5           95
registers                  6,688       7,978
clock gates                11          11
cell area (um²)            4,647.6     6,793.6
SLVT share                 16.0%       20.5%
WNS, ideal clocks (ps)     -61.5       -98.5
TNS, ideal clocks (ps)     -4,339.8    -15,160.0
slack, layout estimate     +1 ps       +5 ps
=========================  ==========  ==========

The synthesis log lines behind the last row are kept with the tools, in
``tools/logs/synth-lanes.txt``.

In both builds the latest paths run through the 16x16 products (the kernel
multiply in pursuit, the twiddle multiply of the second transform stage),
which is where the layout will have to work.

Decision
--------

We keep ``LANES`` = 2. One lane saves about 16,000 cells and 2,150 um² per
engine, a third of the engine logic, or about 128,000 cells over the eight
engines. It also doubles the transform and every pursuit pass, so the engine
period grows to about 8,400 cycles and a report leaves about every 1,050
cycles, against the limits of 4,250 and 531. No saving in area buys that
back.

Two lanes come out at 47,605 cells, well above the plan's estimate of
29,000 for an engine but below the planned size of 58,000 in the engine's
limits. The engine outline has to be sized from this netlist, not from the
estimate: 6,794 um² of cells and 3,440 um² of SRAMs at 53% need about
19,300 um² of core before taps and scan flops.

Cycle counts at one lane
------------------------

The pursuit unit testbench (``tb/unit/pursuit_tb.sv`` with the files of
``tb/unit/pursuit.f``), built in Verilator with ``LANES`` overridden to 1
and run on ``tests/cases/engine_random`` for 4 layers, printed for every
layer::

    layer 0: gap 8 cycles, pass 1023 cycles (first to last read), layer 8231 cycles, sat 0
    PASS pursuit_tb: /work/main/tests/cases/engine_random LANES 1, 4 layers

At two lanes the same bench gives 4,137 cycles a layer and passes of 511
cycles. One lane reads a word every fourth cycle, and passes 2 to 8 read
their first word two cycles early, so the loop stays at 8 cycles. The
one-lane figures rest on the unit bench alone, not on a synthesized or laid
out one-lane engine.

Not checked
-----------

Neither build has scan flops yet, and hold is not timed in synthesis. The
SRAM paths rest on their typical-only view, so all slack figures here are
estimates. Only the two-lane netlist was proved equivalent to its RTL.
