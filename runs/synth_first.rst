First synthesis of both levels
==============================

These runs took the first complete RTL of the engine and the top through
synthesis (``make synth``) and held both levels' constraints to the limits
with an early sign-off run on each netlist. All timing is at the slow
corner with the functional constraints. The WNS and TNS in the run table
are synthesis's own report with ideal clocks and fan-out wires before any
repair. The layout estimate below is its model of the placed design with a
clock tree. Area in the run table is the cell area of the netlist, macros
included, because no core exists yet.

Flops in SLVT
-------------

``synth-engine-1`` read the LVT Liberty first and expected LVT flops.
Synthesis mixes every threshold voltage it is given, though, and the
latest path started at an SLVT flop::

    95.739    4.7995    59.479     6  DFFHQNx1_ASAP7_75t_SL (u_transform.g_lane[1]...twiddle_re[9]$_DFF_P_)

We barred the RVT and SLVT flops, latches and clock gates in
``tools/synth.tcl``. ``synth-engine-2`` is the same RTL with that change.

=========================  ===============  ===============
figure                     synth-engine-1   synth-engine-2
=========================  ===============  ===============
standard cells             46,305           46,908
LVT / RVT / SLVT           10,167 / 24,010  18,309 / 16,755
                           / 12,128         / 11,844
SLVT share                 26.2%            25.2%
WNS, ideal clocks (ps)     -162.8           -128.8
slack, layout estimate     +1 ps            +8 ps
=========================  ===============  ===============

Keeping the flops in LVT cost 600 cells and gave up nothing on the
estimate.

Constraints against the limits
------------------------------

The first early run of the engine (``build/signoff/synth-engine-early-1``)
failed two checks::

    FAIL  constrained  fail input_delay/func: 1 inputs have no set_input_delay: test_mode
    FAIL  sdc          fail input_delay/func: cfg_shift[0], ... no [[timing.port]] gives input_ns

The engine reads ``test_mode`` as its reset bypass, so both engine SDCs now
hold it by case analysis (0 in ``func``, 1 in ``shift``). The engine's
port budgets are not in its locked limits, so its sign-off configuration
needs ``[[timing.port]]`` entries for every port: half the period outside
in each mode, ``BUFx2_ASAP7_75t_L`` and 5 fF. With both, the second run
(``synth-engine-early-2``) passed lock, exceptions, constrained and sdc.

The top's first early run (``synth-top-early-1``) passed constrained and
exceptions, so the bounded crossings between ``clk`` and ``pclk`` and the
bounded reset inputs are accepted as written. It failed sdc on every port
that the locked limits do not cover (scan ports, clocks, resets and all
ports in shift mode). With entries for those in a scratch configuration,
``synth-top-early-2`` still failed on the scan ports, whose functional
budget was 0::

    fail input_delay/func: scan_in[0], ... [0, 0] ns as written at SS (max above 0)

The functional SDC now gives every scan port 200 ps outside, and
``synth-top-early-3`` passed all four checks. The engine was a black box
without timing in that run.

Results
-------

=====================  ===============  ===============
figure                 chcomp_engine    chcomp
=====================  ===============  ===============
run                    synth-lanes2     synth-top-1
standard cells         47,605           20,914
logic cells            47,510           20,911
registers              7,978            3,992
clock gates            11               2
macros                 6 SRAMs          8 engines
SLVT share             20.5%            11.5%
slack, layout est.     +5 ps            +18 ps
=====================  ===============  ===============

The top was synthesized against the engine's first placed timing view
(``build/chcomp_engine/views/chcomp_engine.slow.lib``) and holds none of
the engine's logic. Its worst path with ideal clocks (-241 ps) runs from
``report_ready`` into the report formatter's entries, because ideal clocks
give the 405 ps input budget no clock tree to start from. The layout
estimate times that path with +51 ps. The engine netlist of the table,
which is the same netlist as ``synth-lanes2``, was proved equivalent to its
RTL (exit 0). The top was built from every file in ``rtl/``.

``synth-top-2`` took the top's file list from ``design.json`` and read the
engine's abstract beside its timing view. It gave 22,807 cells, 4,594
registers, an SLVT share of 8.3% and +4 ps by the layout estimate, and was
proved equivalent to its RTL. The placed netlists of both levels, with scan
stitched, were then proved equivalent to these synthesized ones with
``scan_en`` held at 0 (``make equivalence-placed``).

Settings tried
--------------

With the engine RTL at 8,073 registers we tried two settings that trade
area for margin, each once, on the same RTL and constraints
(``synth-engine-3`` is the plain build of ``make synth``). The derate
is a synthesis-only margin on paths between registers.

========================  ================  ===================  ===================
figure                    synth-engine-3    synth-effort-high    synth-derate-5
========================  ================  ===================  ===================
setting                   plain             ``-effort high``     estimate derate
                                                                 of 5%
synthesis cells           44,685            43,491               46,488
area (um², with SRAMs)    9,886.0           9,794.7              10,030.4
slack, layout estimate    0 ps              +3 ps                -6 ps (derated)
WNS, ideal clocks (ps)    -115.4            -225.3               -155.6
TNS, ideal clocks (ps)    -11,360           -28,403              -8,588
run time                  25 s              77 s                 26 s
========================  ================  ===================  ===================

Neither setting changes the picture by more than the 3% by which layouts
part from the estimate, and the engine's placement on the plain netlist
already reported ``timing: wns 0.0 ps, tns 0.0 ps``. We keep the plain
build and will come back to these once the routed engine shows where the
margin is lost.

Not checked
-----------

Hold is not timed in synthesis, and the synthesized netlists have no scan
yet. The early runs do not judge slack, and the top's early run with the
engine's timing view stopped because that view exists for the slow corner
only (``a macro's lib has no entry for TT``).
