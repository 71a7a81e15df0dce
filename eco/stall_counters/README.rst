Stall counters and revision field (release 1.1)
===============================================

Release 1.1 adds the read-only core registers INGEST_STALLS (0x02C) and
REPORT_STALLS (0x030) and sets ID[7:0] to the revision, 0x01
(Interface, Registers). It is built as an ECO on the routed top of
release 1.0, so the sources of release 1.0 stay as they are and these
patches apply to a copy under ``build/eco/stall_counters``, which make
writes before anything else.

=============  ==============================================================
patch          content
=============  ==============================================================
``rtl.patch``  ``rtl/stall_counter.sv`` (new), the two counters in
               ``rtl/chcomp.sv``, the address decode and ID in
               ``rtl/apb_regs.sv``, the status selection in
               ``rtl/status_bridge.sv``, and the file list in
               ``design.json``
``tb.patch``   the bench's own stall count at the ports, the runs
               ``stalls``, ``stall_resets`` and ``revision``, the 1.1 ID,
               and the plusargs in ``design.json``
=============  ==============================================================

``formal/`` holds the unbounded check of the counter module
(``make formal-stall-wrap``, through ``scripts/stall_wrap.sh``): the count
steps by the registered stall modulo 2^32 from any start, a core reset
clears it, and the wrap from 0xFFFFFFFF to 0 is reached.

The ingest ports are on the west edge and the status bridge on the east,
so the ingest stall takes two register stages across the die and the
report stall one. The ECO and its figures are recorded in
``runs/eco_stall_counters.rst``.
