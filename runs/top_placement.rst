Top floorplan and placement
===========================

Runs ``pd-top-0`` to ``pd-top-8`` took the top through ``make place-top``
on 21 December 2026, with 4 threads, at SS with
``constraints/chcomp.func.sdc``. Runs 0 to 5 used the top netlist of
20,922 cells and 3,992 registers (sha256 ``7b04c874ce07``), and runs 6 to
8 the next synthesis of 21,106 cells (sha256 ``b04bb532921a``). Each used
the abstract and timing view of the engine placed just before it:
``pd-engine-1`` for run 0, ``pd-engine-2`` for runs 1 to 3, ``pd-engine-3``
for runs 4 to 6 and ``pd-engine-4`` for runs 7 and 8
(``runs/engine_placement.rst``).
The outline was 556.416 x 370.980 um in all of them.

Cause
-----

Without any guide the placer pulled the whole top logic toward the engines
and the keep-out, in the middle of the channel. The ingest ports have only
544 ps left of the 904.2 ps cycle after their 360 ps budget, and they
reached the dispatch logic through wires of about 250 um, buffered for
slew all the way. In run ``pd-top-0r``::

    Startpoint: ingest_last (input port clocked by clk)
    Endpoint: u_ingest_dispatch.allow$_DFF_P_
                          360.0  360.0 ^ input external delay
         1    5.9   40.5   16.2  376.2 ^ ingest_last (in)
                    72.3    9.1  569.9 ^ load_slew2902/A (BUFx3_ASAP7_75t_R)
         1   17.3   95.2   73.0  643.0 ^ load_slew2902/Y (BUFx3_ASAP7_75t_R)
                    61.4    9.7  877.4 v load_slew2905/A (BUFx3_ASAP7_75t_R)
         1   18.7   75.4   68.6  946.0 v load_slew2905/Y (BUFx3_ASAP7_75t_R)
                                1052.8   data arrival time
                                -199.6   slack (VIOLATED)

The fan-out of ``ingest_valid`` into the 128 enables of the input skid
buffer (``u_ingest_dispatch.u_input.spare_data``) failed the same way,
which took TNS to -14.4 ns in run 1.

Fix
---

The ingest dispatch unit is held in an inclusive region over the west
60 um of the middle channel, next to the ingest pins. Run 2 also held the
report formatter and the APB registers at the east end. That packed the
formatter's 512 entry flops into a 60 x 50 um box, so ``report_ready``
had to reach all their enables there and failed by 111 ps, and the mask
from the APB registers had to cross the die to dispatch. The east region
was dropped. Run 5 adds the configuration fetch unit to the west region,
because its request feeds the dispatch choice (``fetch_req`` to
``next_engine`` failed by 41.3 ps in run 4).

=========  ============================  ========  ===========  ====================================
run        regions                       WNS (ps)  TNS (ps)     worst endpoint
=========  ============================  ========  ===========  ====================================
pd-top-0   none                          -131.3    -864.7       (report not kept)
pd-top-1   none                          -200.2    -14,379.8    ``next_engine[1]`` from ingest_valid
pd-top-2   dispatch west, report east    -110.9    -5,528.0     report entries from report_ready
pd-top-3   dispatch west                 0         0            (+0.9 ps, met)
pd-top-4   dispatch west                 -41.3     -66.3        ``next_engine[1]`` from fetch_req
pd-top-5   dispatch, fetch west          -19.7     -50.0        ``scan_out[3]`` from engine 0
pd-top-6   dispatch, fetch west          -87.1     -142.1       ``scan_out[7]`` from engine 1
pd-top-7   dispatch, fetch west          -20.7     -36.2        ``next_engine[2]`` from ingest_valid
pd-top-8   as 7, plain channels soft     -43.3     -76.9        ``u_engine6`` from ``scan_in[24]``
=========  ============================  ========  ===========  ====================================

Runs 3 and 4 differ only in the engine view. Run 0 was repeated with
netlist repair allowed in the first global placement, as for the engine
(``pd-top-0r``), and came out worse at -199.6 ps and -1,303.8 ps of TNS, so
the top keeps its netlist in the first pass too.

Scan outputs
------------

In runs 5 and 6 the worst paths ran from the west engines to the scan
outputs on the east edge. The functional mode gives the scan outputs one
cycle, and each engine's chains then ended at its south edge::

     258.1  258.1 v u_engine0/scan_out[3] (chcomp_engine)
     ...
      40.1  696.9 v scan_out[3] (out)
                  -19.7   slack (VIOLATED)

From run 7 the engine's chains end next to its scan ports
(``runs/engine_placement.rst``), and the top's own chains run from west to
east. No scan output path fails in run 7.

Plain channels
--------------

A trial global route of run 7 (the placer's router, M2 to M7, 25% of each
layer held back) overflowed on 190 tracks, with its tightest area at the
north-west corner of engine 0, at 117% of what detailed routing can fill
(log lines in ``tools/logs/pd-top-7-8-grt.txt``).

Moving the pins 3 um further from the engine rows made it worse (579
tracks), and that placement had 527 cells in the 5 um margin west of
engine 0, below the channel. Run 8 puts soft placement blockages over every plain channel and
margin, so the placer keeps logic in the middle channel and repair may
still put buffers there. 51 cells ended up outside the middle channel, and
the same trial route overflowed on 5 tracks, its tightest area at 95%.

Results
-------

In run 8 the keep-out is centered at (347.76, 185.49) um with 9.84 um to
each engine row. Chain 32 holds 3,917 flops and chain 33 holds 75. The scan
enable tree has 174 buffers. The stages took 1.8, 2.6 and 44.2 s.

In run 7 two endpoints fail, ``next_engine[2]`` by 20.7 ps and
``next_engine[1]`` by 15.5 ps, both from ``ingest_valid``. Dispatch decides the next engine in
the same cycle as the valid arrives, behind 360 ps of input budget, so
placement alone cannot close it.

In run 8 the same two endpoints fail by 16.8 and 16.7 ps, and the worst
path is now a scan input of the east engine in the bottom row. The scan
inputs stand on the west edge with a functional budget of 200 ps, so the
wire to ``u_engine6`` takes the rest of the cycle::

      200.0  200.0 ^ input external delay
       10.0  882.5 ^ u_engine6/scan_in[0] (chcomp_engine)
      -37.9  839.3   library setup time
                    -43.3   slack (VIOLATED)

The scan ports only shift at 100 MHz, so this is a matter for their
functional-mode constraint rather than for the floorplan.

Not checked
-----------

Slack is with ideal clocks and placement parasitics, and the engines are
timed through their timing view from a placed, not routed, engine. Hold
was not timed. Run 2's east region was tried only with that one width.
