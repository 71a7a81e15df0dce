ECO of release 1.1: stall counters and revision field
=====================================================

Release 1.1 adds INGEST_STALLS (0x02C) and REPORT_STALLS (0x030) and puts
the revision into ID[7:0] (Interface, Registers). It is an ECO on the
routed top of release 1.0 (``build/chcomp/eco/chcomp.odb``, before fill),
built by ``make views-eco1`` from the patches in ``eco/stall_counters`` and
signed off by ``signoff/chcomp_eco1.toml`` (``chcomp-eco1``). The engine's
layout, views and sign-off are release 1.0's.

How the change is made
----------------------

The patched copy is synthesized with the settings of release 1.0 and a
derate of 0.15. We need the derate because the first ECO, synthesized
without it, left the counters' carry logic 25 gates deep: after the change
stage the counter bits missed setup by up to 34.5 ps, and the ECO repair
stage of release 1.0 brought them only to -1.6 ps. With the derate the
counters are 19 gates deep.

``scripts/eco_patch.py`` pairs the registers, clock gates, engine pins and
output ports of the routed netlist and the new synthesis by name, and gives
every net a signature, its value under 2,048 random states with
``scan_en`` at 0. In the modules that the patch touches it compares each
point exactly over every state of its cone where the cone has at most 27
inputs. It found the 40 points whose logic changed, the same ones that a
reading of the patch gives: ``status_data[31:0]`` of the status bridge, and
``apb_rdata[0]``, ``apb_ready``, ``apb_slverr``, ``waiting`` and
``status_index[3:0]`` of the APB register file. Their new cones are copied
from the synthesis, cone by cone, until a net is reached whose function the
routed netlist already has, proved equal over its whole support, and the
nearest such net is taken. 67 registers are new (two stall stages for
ingest, one for report, and the two counters), and they keep their names.
The old logic that drives nothing once the 40 inputs are rewired is
removed.

Two faults of the script were found by the sign-off run and by the check
that followed, and mended before the runs below. Reuse first trusted the
random states alone, so the new inputs of 40 points were connected back to
their old nets (an address decode differs in one state of 4,096): the
sign-off equivalence failed on all 40, and the bench on the netlist read
0x02C as unmapped. And the states held ``test_mode`` at 0, which let a
reset net that differs in test mode pass as equal: equivalence failed on
three registers. ``make check-eco1`` now holds the edited netlist to the
synthesis at every point and fails on the start netlist.

The change stage (``flow/chcomp/eco_change.tcl``) applies the edits, places
each new cell at the mean of what it connects to and legalizes the new
cells alone, old cells locked. It routes what changed incrementally, then
repairs slew, setup and hold with every old cell dont_touch, so that only
new cells are sized and buffers added, to margins just under the least
slack of release 1.0 in the stage's own timing (15 ps setup, 10 ps hold).
A first try at 35 and 15 ps put 1,230 hold buffers on old paths, and was
dropped. The ECO, fill, GDS and view steps of release 1.0 then run as they
are; the ECO stage found nothing to repair.

Where the new cells went
------------------------

.. image:: ../doc/images/eco1_area.png
   :width: 640

The middle channel from x = 100 to 340 um, cells only (fill left out), with
the new cells in blue; the empty square is the sensor keep-out. The first
picture of this record was drawn by the layout viewer in batch mode, which
ignored the highlight, and was redrawn by ``scripts/eco_picture.py``. Each stall is
registered where the stream's valid and ready already meet inside the
block, so no new wire runs to a port. The ingest stage sits at x = 136 um
beside ingest dispatch, which holds the register behind ``ingest_ready``
and the buffered ``ingest_valid``; the report stage at x = 296 um beside
report format. The counters sit at x = 290 um beside the status bridge,
where they are read, and the ingest stall takes a second stage at
x = 276 um on its way east. The new cells landed at most 11.4 um from the
places that the script gave them.

Changes
-------

From the change report of the change stage; the ECO stage of release 1.0
that follows added, removed, resized and moved nothing, and rerouted no net.

=======================  =====  ==============================================
item                     count  what
=======================  =====  ==============================================
cells added              673    67 registers, 437 cells of the new logic, 86
                                buffers for slew and 83 for hold on the new
                                paths
cells removed            121    the old input logic of the 40 changed
                                registers, which drove nothing afterwards
cells resized            0      old cells were dont_touch
cells moved              0      old cells were locked
nets rerouted            1,126  by the change report; 1,303 by the sign-off
                                command's count against the start DEF
=======================  =====  ==============================================

The sign-off run's frozen check (run ``eco1-record``)::

    PASS  frozen       5 of 5 items passed
            pins: 0 changes; pin_order: 0 changes; outline: 0 changes
            placement: 0 changes (frozen.except allows 121 changes)
            listed: 0 frozen.except names that match no change

The ``[frozen]`` table (``signoff/chcomp_eco1.frozen.toml``) keeps pins, pin
order, outline and the placement of every start cell, and lists the 121
removed cells as its exception, with the reason. It is generated from the
change reports by ``signoff/eco_frozen.py``, and ``make check-eco1-frozen``
compares it with the build.

Runs
----

``eco1-record`` is ``signoff run signoff/chcomp_eco1.toml -j 14 --record``
(49 minutes), which wrote the rows ``chcomp-eco1`` of ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 415 of 15212 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 426 of the die's 2128 windows; --seed draws others
    SIGNOFF PASS chcomp-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals, set before the first ECO run from the plan of about 470 patch
cells: cells added at most 800 (673), removed at most 150 (121), resized
and moved 0, nets rerouted at most 1,500 (1,303), and setup and hold no
worse than release 1.0 by more than 10 ps, that is at least +20.6 and +3.7
ps (+29.6 and +13.7).

Before and after
----------------

Release 1.0 figures are those of ``top-full-5`` and its flat timing
(``runs/release.rst``); release 1.1 figures are those of ``eco1-record``
and of ``make flat-timing-eco1`` on it, with the engine run of release 1.0.

======================================  ============  ============
figure                                  1.0           1.1
======================================  ============  ============
setup slack, func, SS                   +30.6 ps      +29.6 ps
hold slack, func, FF                    +13.7 ps      +13.7 ps
setup slack, func, FF                   n/a           +248.5 ps
flat timing, setup SS / hold FF         +15.71 ps     +15.71 ps
                                        / +10.82 ps   / +10.82 ps
flat timing, top paths alone, setup SS  n/a           +24.97 ps
power in the workload                   313.52 mW     313.67 mW
static drop, worst rail                 1.01%         1.02%
cells, synthesis                        22,264        23,180
cells, final netlist (fill left out)    43,122        43,674
cell area                               4,040.5 um2   4,101.1 um2
wire length                             325,843 um    331,707 um
layer, loop, report interval (cycles)   4,181, 8,     4,181, 8,
                                        522.62        522.62
mutants caught, all / control           96.7% / 100%  96.7% / 100%
======================================  ============  ============

The mutant scores count the extra bench of clock-gate checkers; the
design's own bench alone, which binds at a release, catches 93.3% of all
mutants in both releases, the survivor being ``loop_max[6]`` as before. The
worst setup path of the top moved by 1 ps and stays on the path of
release 1.0; the new paths meet with more margin (the change stage's own
timing put the least slack of the new paths above 15 ps). Flat timing is
bound inside the engines, as in release 1.0. The synthesis count of 23,180
is the patched copy's whole top at a derate of 0.15; only the changed
cones were taken from it.

DRC
---

The ECO touched 178 windows of 10 um: those that hold one of the 673 new
cells or a wire of one of the 1,126 rerouted nets (``scripts/drc_windows.py
--touched`` with both change reports and the final DEF). The default draw
of ``eco1-record`` is clean (0 violations, 384,949 markers in the rules
that stock blocks break too) and covers 119 of them. Four planned draws,
seeds 831, 978, 3133 and 39 (``eco1-drc-s831`` and so on, each ``--only
drc`` with its own ``--out``), covered the other 59, each clean with 0
violations, on the same GDS: ``scripts/drc_windows.py`` counts 178 covered
and 0 not (``runs/drc_windows.rst``, The windows of the ECO). A first set
of planned draws had been stopped unfinished and gave no verdict.

What went unchecked
-------------------

- DRC of the top's windows that the ECO did not touch: the five clean
  draws of release 1.1 cover 1,247 of the 2,128, and 881 were drawn by
  none.
- ``make signoff`` with both releases was not run from a clean checkout;
  release 1.1's own target ``make signoff-1.1`` was, at ``df16f24``
  (SIGNOFF PASS for the engine and ``chcomp-eco1``, ``runs/release.rst``).
- Scan: the 67 new registers are plain flip-flops off the scan chains, so
  their faults are not testable by scan; the chains are those of release
  1.0. ``make checks-eco1`` shifts every chain of the ECO's routed top and
  runs the reset X check on its netlists with the patched bench (Reset and
  scan checks, Release 1.1); the reset X check on the RTL reads release
  1.0's RTL only.
- A core reset during a status read (review finding E1) can return a mix
  of the old status word and 0, a hazard of release 1.0 that the change
  leaves as it is.
- The wrap of the counters at 2^32 is never reached in simulation. The
  formal check ``make formal-stall-wrap`` proves it on the counter
  module (both stage counts, any starting value), and the sign-off
  equivalence holds the netlist to that RTL.
