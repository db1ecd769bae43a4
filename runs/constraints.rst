.. =====================================================================
.. constraints.rst   Scan ports in functional mode
.. =====================================================================

==============================
Scan ports in functional mode
==============================

1. Run E1
=========

The functional constraints first gave the scan ports a port delay on the
clock of their chain: 470 ps on ``clk`` for chains 0 to 7 and 1,000 ps on
``hclk`` for chain 8. The early sign-off (``make early``) on the detailed
placement of P1 (DEF 172ed98b169d) failed the ``sdc`` group, 19 of 21
items:

::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]]
      gives input_ns (the SDC has [0, 0.47] ns as written at SS); scan_in[8]: no [[timing.port]]
      gives input_ns (the SDC has [0, 1] ns as written at SS)
    fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns

2. Cause
========

The specification gives the scan ports a budget in shift mode only, so a
port delay in functional mode is a budget that no limit allows. With no
delay at all the scan ports are not timed: on the same placement the
flow's constraint check found 9 inputs without an input delay, 9 outputs
without an output delay and 18 unconstrained endpoints (the first stage of
every chain and every chain end).

3. Fix
======

In functional mode each scan port now gets an input or output delay of 0
on the clock of its chain, which only gives the paths an arrival, and a
``set_max_delay`` of one core period with ``-ignore_clock_latency`` and no
hold check. The resets got the same input delay of 0 beside their
existing bound of one period of their own clock, so that every bounded
port counts from a defined arrival.

4. After
========

E2, the early sign-off of the same placement with the constraints as
committed, passed every group it runs.

=============  ===============  ===============
Group          E1               E2
=============  ===============  ===============
lock           1 of 1           2 of 2
placement      2 of 2           2 of 2
constrained    19 of 19         19 of 19
sdc            19 of 21         21 of 21
exceptions     3 of 3           3 of 3
Verdict        FAIL             PARTIAL
=============  ===============  ===============

The flow's own check (``check_setup``) on P1 is clean in every stage.

5. Not checked
==============

An early run times with ideal clocks and no parasitics, and does not
judge what a port delay counts from or the clock latencies; that waits for
a whole sign-off run after the clock tree. The shift-mode constraints were
judged only by these early runs.
