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
