Top power grid and crossings
============================

Run ``top-full-1`` left the top open on static drop (6.8% on VDD against
the top's 2.0%) and on crossings (``presetn`` reaching 74 ``pclk`` flops
beside its synchronizer). Run ``top-ir-1`` is a partial sign-off
(``--only crossings,grid,power,ir``, 4 cores) of the top rebuilt from
synthesis with both fixes.

Drop
----

The worst point of ``top-full-1`` sat in the rows under the sensor
corridor's sideways leg, next to the keep-out's south-west corner. The leg
blocks M5 and M6, so the grid had no via stack from those rails to M7 for
56 um, and the rails were fed from the leg's west end only. That run also
fed the supplies over the whole length of every M9 strap, and the engines
counted with no power at all (9.5 mW in the drop run), so its figure said
little about the mesh.

We removed the rows under the leg, built M8 and M9 as bundles of 1.6 um
straps (three on M8 at 25 um, four on M9 at 50 um, 4 um apart), and fed
the drop run at bumps: ``signoff/bumps.py`` writes three points on every
M9 strap under each 16 um pad, 77 bumps a rail, into
``signoff/chcomp.bumps.toml``. The power check now loads each engine with
its own run's power::

    note: each chcomp_engine counts with the 38.04 mW of its own run
    figures: power_mw=313.85

=========================  ==============  ==============
figure                     ``top-full-1``  ``top-ir-1``
=========================  ==============  ==============
power in the drop run      9.5 mW          313.85 mW
supplies fed at            M9 pin shapes   77 bumps a rail
static drop, VDD           6.80%           1.19%
static drop, VSS           6.40%           0.84%
worst point                corridor leg    keep-out east edge
=========================  ==============  ==============

The worst VDD point is now a clock buffer at (363.7, 184.9) um on the
keep-out's east edge, whose rail is fed by the first M7 strap east of the
keep-out, 7 um away. The drop passes the top's 2.0% share.

Crossings
---------

Synthesis had built the reset bypass ``test_mode ? presetn : stage2`` as a
mux with a consensus term (an OA222 whose third term reads ``presetn``
and the synchronizer's output), and used its output inside each flop's
reset gate. With ``test_mode`` held at 0 the consensus term still leaves
``presetn`` sensitized, so the structural search reported it at the
``pclk`` flops. ``reset_sync`` now keeps the port's term
(``test_mode & rst_n_in``) and the synchronizer's term as nets of their
own. In ``top-ir-1`` the crossings check passed every item but the stale
pending row, which was removed.

Not run here: everything else, in particular timing, DRC and LVS of the
rebuilt top. The next whole run follows the engine's own whole run.
