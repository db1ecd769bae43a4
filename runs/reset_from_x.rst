.. =====================================================================
.. reset_from_x.rst   AHB slave state unknown after reset in gates
.. =====================================================================

=========================================
AHB slave state unknown after reset
=========================================

1. Failing check
================

The four-state reset check (``scripts/check_reset_x.py``) passed on the
RTL and failed on the routed netlist of f816277d1297: ``ahb_hreadyout``
and ``ahb_hresp`` were unknown at all 327 samples after the release, and
``s_axis_tready`` from 46 ns on.

2. Cause
========

The data-phase state ``u_ahb_regs.phase`` is set to IDLE only by
``drop``, which read a binary wait counter ``reset_wait``. That counter
was cleared only while ``phase`` was known and not ACCESS, so from an
unknown start neither became known in gates. The RTL passed because a
``case`` on an unknown state takes its ``default`` branch.

3. Fix
======

The wait is now a thermometer code that fills with ones during the
internal reset and is cleared when a transfer is taken. While the bus is
idle in reset it becomes all ones from any start, so ``drop`` and then
``phase`` become known. A transfer taken in the first cycle after
``hresetn`` rises still clears the wait and completes after the reset,
as before.

4. Results
==========

The checks below were run on a copy of the tree with the fix, the
netlist being that of synthesis.

======================================  ==============  ==============
Check                                   Before          After
======================================  ==============  ==============
Reset from X, RTL                       pass            pass
Reset from X, netlist                   fail            pass (ID read
                                                        0x50524431)
Testbench, both simulators              24 of 24        24 of 24
Synthesized cells                       50,619          50,333
======================================  ==============  ==============

5. Reset entry pulse
====================

The first whole sign-off run (``build/signoff/whole2``) left one item
open: ``crossings:reset/hresetn#2``. Through the test bypass of the bus
reset synchronizer, ``hresetn`` reaches ``hrst_early`` directly, so that
flip-flop is the first stage of a two-stage reset chain and must feed
``hrst`` alone. It also fed the reset entry pulse of the AHB slave. The
pulse is now taken from ``hrst`` and a third flip-flop ``hrst_late``, one cycle
later than before. A data phase open at that point cannot complete in
between, because the slave holds ACCESS while ``hrst`` is asserted, and
a phase already in CHECK completes into staging registers that are in
reset. The testbench passed 24 of 24 runs in both simulators and the
reset check passed on the RTL after the change.
