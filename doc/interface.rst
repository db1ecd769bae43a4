.. =====================================================================
.. interface.rst   Natural-PRD ports, registers and records
.. =====================================================================

==================================
Natural-PRD interface
==================================

1. Ports
========

The block has the following ports. Directions are seen from the block.

=======================  =====  ======  ==========================================
Port                     Dir    Clock   Function
=======================  =====  ======  ==========================================
``clk``                  in     --      core clock, 941 ps
``rst_n``                in     --      core reset, active low, asynchronous
``hclk``                 in     --      AHB-Lite clock, 2.0 ns
``hresetn``              in     --      AHB reset, active low, asynchronous
``s_axis_tdata[127:0]``  in     clk     four antennas, 16-bit I and Q each
``s_axis_tvalid``        in     clk     sample beat valid
``s_axis_tready``        out    clk     sample beat accepted when high
``s_axis_tlast``         in     clk     last subcarrier of an occasion
``m_axis_tdata[63:0]``   out    clk     detection record beat
``m_axis_tvalid``        out    clk     record beat valid
``m_axis_tready``        in     clk     record beat accepted when high
``m_axis_tlast``         out    clk     last beat of a record
``ahb_hsel``             in     hclk    slave select
``ahb_haddr[11:0]``      in     hclk    byte address
``ahb_htrans[1:0]``      in     hclk    transfer type
``ahb_hwrite``           in     hclk    write when high
``ahb_hsize[2:0]``       in     hclk    transfer size
``ahb_hburst[2:0]``      in     hclk    burst type, not used
``ahb_hprot[3:0]``       in     hclk    protection, not used
``ahb_hmastlock``        in     hclk    locked transfer, not used
``ahb_hwdata[31:0]``     in     hclk    write data
``ahb_hready``           in     hclk    previous transfer complete
``ahb_hreadyout``        out    hclk    this slave's transfer complete
``ahb_hrdata[31:0]``     out    hclk    read data
``ahb_hresp``            out    hclk    0 OKAY, 1 ERROR
``scan_en``              in     --      scan shift enable
``test_mode``            in     --      test mode, bypasses reset synchronizers
``scan_in[8:0]``         in     --      scan chain inputs
``scan_out[8:0]``        out    --      scan chain outputs
=======================  =====  ======  ==========================================

2. Sample stream
================

A beat carries one subcarrier of all four antennas. Antenna a occupies
bits 32a+31 to 32a, with I in the low 16 bits and Q in the high 16 bits,
both signed. An occasion is 839 beats with ``s_axis_tlast`` on the last.

``s_axis_tready`` is high only while all of the following hold: the core
is out of reset, a commit has been taken since the last core reset, no
commit request has reached the core outside a frame, and no occasion is
being processed. It falls in the cycle after the beat with
``s_axis_tlast`` is accepted, and rises again when the last sweep of the
occasion's last root has ended. ``s_axis_tvalid`` may fall between beats
at any time.

A commit request reaches the core at most three ``clk`` cycles after the
data phase of its write ends. One that reaches it while a frame is being
received leaves ``s_axis_tready`` high until that frame ends and is taken
after the frame's occasion.

A frame ends at every beat with ``s_axis_tlast``. A frame of 839 beats
starts processing. A frame of any other length is discarded: no root
starts, no record is sent, ``FRAME_ERRORS`` counts it and
``s_axis_tready`` stays high. Beats past the 839th are accepted and
dropped until ``s_axis_tlast``.

3. Detection stream
===================

Each cancellation iteration sends one record of three beats, whether or
not a preamble was detected, so an occasion of R roots sends 8 R records
(24 R beats) in a fixed order: root slot 0 to R-1, iteration 0 to 7 within a root.
``m_axis_tlast`` is high on the third beat of every record.

The record is laid out as follows.

========  =============  ================================================
Beat      Bits           Field
========  =============  ================================================
0         63             detected
0         62             step 1 passed
0         61             step D passed
0         60             step E passed
0         59             peak lies in a window
0         58:56          root slot (0 to 7)
0         55:53          iteration (0 to 7)
0         52:47          preamble index
0         46:39          ``CONFIG_TAG`` of the configuration in use
0         38:23          timing advance in 1/64 bin
0         22:0           decision metric
1         15:0, 31:16    gain g of antenna 0, component o (the one that
                         holds the peak), I and Q
1         47:32, 63:48   gain g of antenna 1, component o, I and Q
2         15:0, 31:16    gain g of antenna 2, component o, I and Q
2         47:32, 63:48   gain g of antenna 3, component o, I and Q
========  =============  ================================================

The preamble index, the window flag (bit 59) and the timing advance
follow the windows of the root's cyclic shifts, which for a restricted
root are those of restricted set type A (Natural-PRD block
specification, sections 5.3 and 5.6). A peak in an alias window is
reported for the preamble that the alias belongs to, with the timing
advance counted from the start of that alias window. A restricted root
for which the standard defines no cyclic shift (for example u = 129 with
N_CS = 46, where d_u = 13 is below N_CS) has no window, so every one of
its records has the window flag and the detected flag low. Its records
keep their place and timing in the stream.

The output FIFO holds two records. Before each iteration the engine
checks that the FIFO has room for one record, and holds at that
iteration boundary until it has. With ``m_axis_tready`` held high the
engine never holds, and the latency is fixed.

4. Registers
============

The registers are 32 bits wide at word addresses. Only 32-bit transfers
(``ahb_hsize`` = 2) to an aligned address are accepted; any other size
gets an ERROR response and changes nothing. Reads of unmapped addresses
return zero with OKAY, and writes to them get ERROR. Every register but
``CTRL`` and the read-only ones is a staging register, which is copied to
the core only by a commit.

========  ==============  ====  ============================================  ==============
Address   Name            Type  Fields                                        Reset
========  ==============  ====  ============================================  ==============
0x000     ID              RO    31:0 0x50524431                               0x50524431
0x004     CTRL            WO    0 COMMIT, write 1 to request a commit         --
0x008     STATUS          RO    0 COMMIT_PENDING, 1 CORE_CONFIGURED,          0
                                2 BUSY
0x00C     OCCASIONS       RO    15:0 occasions completed since core reset     0
0x010     FRAME_ERRORS    RO    15:0 frames discarded since core reset        0
0x014     GLOBAL          RW    3:0 NUM_ROOTS (1 to 8), 11:8 SLIDE_LEN        NUM_ROOTS 1,
                                (1 to 15), 23:16 CONFIG_TAG                   SLIDE_LEN 7,
                                                                              CONFIG_TAG 0
0x018     K_AB            RW    11:0 K_A, 27:16 K_B, unsigned, 4 fraction     K_A 192,
                                bits                                          K_B 288
0x01C     K_CD            RW    11:0 K_C, 27:16 K_D, unsigned, 4 fraction     K_C 736,
                                bits                                          K_D 208
0x020     K_E             RW    7:0 K_E, unsigned, 8 fraction bits            230
0x040+8r  ROOT\ *r*       RW    9:0 U (1 to 838), 12 RESTRICTED,              U 1, N_CS 13,
                                25:16 N_CS (2 to 839)                         RESTRICTED 0
0x044+8r  PREAMBLE\ *r*   RW    5:0 PREAMBLE_BASE                             0
========  ==============  ====  ============================================  ==============

A write whose field lies outside the range in the table gets ERROR and
changes nothing, and so does a write to a read-only register. ``CTRL``
reads as zero, and a write of zero to it gets OKAY and does nothing, even
while a commit is pending. Bits that no field uses are ignored on write
and read as zero.

``BUSY`` is high from the end of a valid frame until the occasion's last
sweep has ended, and ``OCCASIONS`` counts at that point. ``OCCASIONS`` and
``FRAME_ERRORS`` wrap modulo 2^16. ``STATUS`` bits 1 and 2,
``OCCASIONS`` and ``FRAME_ERRORS`` are copies on ``hclk`` that follow the
core within 15 ``hclk`` cycles.

5. Commit
=========

Writing 1 to ``CTRL.COMMIT`` copies the staging registers into a held
copy and raises the request to the core. The core takes the commit only
between occasions: when no occasion is being received or processed. It
copies the held copy into the core configuration, which applies from the
next occasion's first root, and acknowledges. ``COMMIT_PENDING`` is high
from the commit write until the acknowledge has returned and the
handshake is idle again.

6. Ordering and conflicts
=========================

Where two requests meet on one address or resource, the outcome is as
follows.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
staging write while a commit is pending      ERROR response, no change
commit write while a commit is pending       ERROR response, no change
commit write after an AHB reset, before the  ERROR response, no change
synchronized acknowledge is low
commit reaching the core during an occasion  pending until the occasion has ended, then
                                             taken; applies to the next occasion, and
                                             ``s_axis_tready`` is low from the end of the
                                             frame until it is taken
input while the engine is busy               ``s_axis_tready`` low
output back-pressure                         records wait in the FIFO; with the FIFO full the
                                             engine holds at the next iteration boundary
AHB transfer while ``ahb_hready`` is low     the address phase is not sampled
AHB transfer during the internal AHB reset   wait states until the reset ends, then completes
IB ports: packer and correlator              packer only while idle, correlator only while
                                             processing
WB ports: correlator and transform           correlator during the correlate step, transform
                                             during the transform step
PB ports: transform, lanes and fit           last transform pass, then fit and sweeps in turn
===========================================  ==================================================

7. Resets
=========

The behaviour of each reset alone is as follows.

======================  ====================================================================
Reset                   Effect
======================  ====================================================================
``rst_n`` alone         occasion in progress dropped; core configuration cleared; output
                        FIFO emptied; ``s_axis_tready`` and ``m_axis_tvalid`` low from the
                        fourth rising edge of ``clk`` after ``rst_n`` falls, and a sample
                        beat taken before that edge dropped with its frame;
                        ``s_axis_tready`` low after the reset until a commit is taken; a
                        pending commit that the core has not taken is taken after the
                        reset, and one that it has taken is cleared with the core
                        configuration (``CORE_CONFIGURED`` shows which); status counters
                        cleared; the AHB side keeps its registers
``hresetn`` alone       staging registers and handshake to reset values; held copy kept;
                        core keeps its configuration and finishes its occasion; commits
                        refused until the synchronized acknowledge is low
======================  ====================================================================

``rst_n`` and ``hresetn`` must be held low for at least three cycles of
their own clock. A transfer in the first ``hclk`` cycle after ``hresetn``
rises then completes with wait states and takes effect. A sample beat in
the first ``clk`` cycle after ``rst_n`` rises is not accepted, because
``s_axis_tready`` stays low until a commit is taken.

``rst_n`` is the reset of both streams. A record in flight when it is
asserted ends without ``m_axis_tlast``, so the sink must be reset with
``rst_n`` or drop the unfinished record.

An occasion dropped by ``rst_n`` leaves nothing behind in the work and
profile banks: from the fourth rising edge of ``clk`` after ``rst_n``
falls until the first sample beat of the next occasion is accepted, no
work bank and no profile bank is written. Within an occasion each work
bank is written in full before it is read, so no word written before the
reset can reach a record.
