Status word held through a core reset (release 1.3)
===================================================

A core reset no longer changes the status word while the ``pclk`` side can
still take it. In ``status_bridge`` the request synchronizer and the answer
register (``status_ack``, ``status_data``) have no core reset. They follow
the ``pclk`` side's request alone, which an APB reset lowers, so the word
changes only when the core answers a new request (Specification, Clocks and
resets). It is built as an ECO on the routed top of release 1.2. The
patches apply, after those of ``eco/stall_counters``, to a copy under
``build/eco/status_hold``, which make writes before anything else.

=============  ==============================================================
patch          content
=============  ==============================================================
``rtl.patch``  the request synchronizer and the answer register in
               ``rtl/status_bridge.sv``
``tb.patch``   the checker of the word, bound into ``apb_regs`` and
               ``config_fetch`` in the bench that binds checkers, and the
               runs that sweep a core reset across a status read and an
               APB reset across a configuration fetch
=============  ==============================================================

The ECO and its figures are recorded in ``runs/eco_status_hold.rst``.
