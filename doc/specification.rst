.. =====================================================================
.. specification.rst   Natural-PRD block specification
.. =====================================================================

==================================
Natural-PRD block specification
==================================

1. Design
=========

Natural-PRD detects NR long PRACH preambles (839 subcarriers, unrestricted
set and restricted set type A) on four receive antennas, for up to eight
roots per occasion. It is one flat block, ``natural_prd``, hardened on
ASAP7 with a 1.0625 GHz core clock (941 ps), a 500 MHz AHB-Lite clock, ten
``fakeram_256x128`` SRAMs and about 50,000 standard cells. Four instances
sit on the SoC, one per carrier.

Samples arrive on a 128-bit AXI4-Stream, one subcarrier of all four
antennas a beat. For every configured root and every antenna the block
correlates the subcarriers with the root's Zadoff-Chu transform, runs a
1,024-point inverse transform, and then runs eight cancellation iterations
on the four profiles. Each iteration takes the strongest bin of the
antenna-combined power, fits its fractional delay and per-antenna gains
jointly with its two Doppler aliases, judges it with the three-window
thresholds of the reference paper ("An Improved Preamble Detection Method
for LTE PRACH in High-Speed Railway Scenario", Section III.B), sends one
detection record, and subtracts the fitted template from every profile.
Records leave on a 64-bit AXI4-Stream. The configuration is written over
AHB-Lite.

Every root runs the same fixed sequence of steps, so the time from the
last input beat to every output beat depends only on the number of roots.
The ports, registers and record format are specified in Natural-PRD
interface. The arithmetic of section 5 is
implemented bit-exactly by the reference model in ``model/``.

2. Targets
==========

The targets of the block are listed in the following table.

=============================  ==============================================
Item                           Target
=============================  ==============================================
Core clock ``clk``             941 ps at SS, 0.63 V, 100 C; hold also at FF
Core uncertainty               30 ps setup, 8 ps hold
Bus clock ``hclk``             2.0 ns, asynchronous to ``clk``
Bus uncertainty                60 ps setup, 8 ps hold
Scan shift                     both clocks at 10 ns
Sample stream (west)           330 ps input delay
Detection stream (east)        470 ps output delay
AHB-Lite (north)               900 ps input and output delay
Throughput                     one root per 40,000 cycles or less
Latency                        equal on every occasion with the same root
                               count, at most 40,000 cycles per root
Outline                        rectangle of about 2.2:1, long axis west to
                               east, 54% starting utilization
Routing layers                 signals on M1 to M7, grid on M8 and M9
Static IR drop                 3% per rail, each SRAM taken at 4 mW
SLVT share                     at most 28% of cells
=============================  ==============================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

``clk`` clocks all of the datapath, the SRAMs and the core copy of the
configuration. ``hclk`` clocks the AHB-Lite slave, the staging registers,
the held copy and the status registers. The two clocks are asynchronous.

Clock gates are ``prd_clock_gate`` instances (ICG cells) on the enables of
the correlator, the transform, the cancellation unit (with further gates
on its window sums, power history and gains), the input and output data
registers and the SRAM read-data registers.
Their test enable is ``scan_en``. Every clock gate is enabled while its
domain is in reset, so that synchronous resets take effect.

3.2 Resets
----------

``rst_n`` and ``hresetn`` are asserted asynchronously and released
through ``prd_reset_sync`` in their own domain (two flip-flops with an
asynchronous clear). The synchronizer output then passes through two
ordinary flip-flops on the free-running clock before it reaches any
synchronous reset or clock-gate enable, so that assertion and release are
both timed. The internal reset is therefore asserted two to three cycles
after the port falls and released four cycles after the port rises. Every
other register uses a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous clear. In ``test_mode`` the synchronizers are bypassed
by the reset port.

A core reset alone (``rst_n``) drops the occasion in progress, clears the
core configuration, clears the output FIFO, holds ``s_axis_tready`` and
``m_axis_tvalid`` low while asserted, and keeps ``s_axis_tready`` low
after release until a commit has been taken. The AHB side is not
affected, except that the status counters restart from zero.

An AHB reset alone (``hresetn``) returns the staging registers and the
handshake to their reset values. The core keeps its configuration and
finishes the occasion in progress. The held copy has no reset. After an
AHB reset, a commit is refused until the synchronized acknowledge is low.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset. An
AHB transfer whose data phase starts while the internal AHB reset is
asserted gets wait states until it ends, so that a transfer in the first
``hclk`` cycle after ``hresetn`` rises completes normally.

3.3 Modes
---------

``func`` is the functional mode. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``test_mode`` high. Nine scan chains are stitched by
the flow: chains 0 to 7 hold the ``clk`` registers and chain 8 the
``hclk`` registers. Every register but the reset synchronizers is a scan
flip-flop, and no chain mixes clocks or ends on a synchronizer's first
stage. The scan ports are declared in the RTL, with ``scan_out`` tied low
until the chains are stitched.

4. Processing sequence
======================

4.1 Occasions
-------------

An occasion is 839 beats on the sample stream, one a subcarrier, with
``s_axis_tlast`` on the last. ``s_axis_tready`` is high only while the
engine is idle, the core holds a configuration and no commit request has
reached the core outside a frame. It falls after the beat with
``s_axis_tlast``. A frame whose ``s_axis_tlast`` is not on beat 839
exactly, counting from 1, is discarded: no root starts and no record is
sent, the frame-error counter counts it, and the next beat is taken as
subcarrier 0. Beats after the 839th of a frame without ``s_axis_tlast``
are accepted and dropped.

The first root starts a fixed number of cycles after the ``s_axis_tlast``
beat. Because the engine is always idle when a frame can be received, an
occasion never waits for the engine, and its latency depends only on its
root count.

4.2 Steps of a root
-------------------

Each root runs the following steps in order. The cycle counts are those
of the RTL at ``CANCEL_LANES`` = 2 and are measured by the testbench.

======================  ================================================  ==========
Step                    Work                                              Cycles
======================  ================================================  ==========
Root set-up             inverse of u mod 839 by an 838-step search,
                        then the Zadoff-Chu phase recurrence to k = 768
                        and the cyclic shifts of the root                 see 9.2
Correlate, per antenna  1,024 points, one a cycle, zero padding included  see 9.2
Transform, per antenna  10 radix-2 passes of 256 word reads and 256 word
                        writes, each followed by the pipeline drain       see 9.2
First sweep             power, running maximum, mean, sliding sum and
                        window sums over 1,024 bins                       see 9.2
Eight iterations        fit and decision (fixed length), then
                        subtract-and-search sweep                         see 9.2
======================  ================================================  ==========

An iteration holds at its start only while the output FIFO has no room
for a record, which happens only when ``m_axis_tready`` has been low.

5. Arithmetic
=============

5.1 Conventions
---------------

All values are two's complement integers. The following operators are
used throughout.

=====================  ====================================================
Operator               Meaning
=====================  ====================================================
``rhu(x, s)``          floor((x + 2^(s-1)) / 2^s), rounding half up
``sat16(x)``           x limited to -32,767 .. 32,767
``x >> s``             floor(x / 2^s)
``rev8(r)``            r with its 8 bits in reverse order
``rev2(s)``            s with its 2 bits in reverse order
``cmul(a, b)``         (sat16(rhu(ar*br - ai*bi, 14)),
                       sat16(rhu(ar*bi + ai*br, 14)))
``tab(x)``             floor(16384 * x + 0.5), a table entry
``d(n, m)``            ((n - m + 512) mod 1024) - 512, signed bin distance
=====================  ====================================================

A complex sample is 32 bits, with I in bits 15:0 and Q in bits 31:16. A
128-bit memory word holds four samples, slot s in bits 32s+31 to 32s.

5.2 Input buffers
-----------------

Beat k (k = 0 to 838) carries antenna a in bits 32a+31 to 32a. It is
written to input buffer IB\ *a*, word k >> 2, slot k mod 4. Slot 3 of word
209 has no subcarrier and is written as zero. Words 210 to 255 are never
written or read.

5.3 Root set-up
---------------

For a root u (1 to 838) and its cyclic-shift length N_CS (2 to 839):

============  ===================================================  ======
Value         Definition                                           Bits
============  ===================================================  ======
inv           the p in 1 .. 838 with (p u) mod 839 = 1             10
d_u           inv if inv < 420, else 839 - inv                     9
D_q           floor((d_u * 65536 + 419) / 839), alias offset in
              1/64 bin                                             15
D16           (D_q + 2) >> 2, alias offset in 1/16 bin             13
Dr            (D_q + 32) >> 6, alias offset in whole bins          9
W_q           floor((N_CS * 65536 + 419) / 839), window length in
              1/64 bin                                             17
Wb            (W_q + 32) >> 6, window length in whole bins         11
Nwin          number of preambles, below                           7
============  ===================================================  ======

The cyclic shifts are those of TS 38.211, section 6.3.3.1. For an
unrestricted root the preambles are C_v = v N_CS for v = 0 to Nwin - 1,
with Nwin = min(64, floor(839 / N_CS)). For a restricted root (set type
A) the set-up derives the following values from d_u and N_CS.

======================================  =======================================================
Range of d_u                            Values
======================================  =======================================================
N_CS <= d_u < 839/3                     n_shift = floor(d_u / N_CS),
                                        d_start = 2 d_u + n_shift N_CS,
                                        n_group = floor(839 / d_start),
                                        n_bar = max(floor((839 - 2 d_u - n_group d_start) / N_CS), 0)
839/3 <= d_u <= (839 - N_CS)/2          n_shift = floor((839 - 2 d_u) / N_CS),
                                        d_start = 839 - 2 d_u + n_shift N_CS,
                                        n_group = floor(d_u / d_start),
                                        n_bar = min(max(floor((d_u - n_group d_start) / N_CS), 0), n_shift)
any other d_u                           no restricted cyclic shift, Nwin = 0
======================================  =======================================================

The preambles are C_v = d_start floor(v / n_shift) + (v mod n_shift) N_CS
for v = 0 to Nwin - 1, with Nwin = min(21, n_shift n_group + n_bar). The
limit of 21 keeps the three windows of every preamble within the 64
window sums of a sweep (5.6). The restricted N_CS values of TS 38.211
(15 and up) give at most 18 preambles, so the limit only cuts
configurations with N_CS below 15. For example u = 500 with N_CS = 46
gives d_u = 99, n_shift = 2, d_start = 290, n_group = 2 and n_bar = 1,
so five preambles at 0, 46, 290, 336 and 580.

The shifts are derived in the set-up, which already finds d_u and holds
a divider, rather than written by software, so that a root register
(u, N_CS and the set) fully defines the root and no configuration can
hold shifts that do not belong to it. In 1/64 bin the preamble position
is S_v = floor(v / n_shift) DS_q + (v mod n_shift) W_q, with
DS_q = floor((d_start * 65536 + 419) / 839), and S_v = v W_q for an
unrestricted root.

The Zadoff-Chu phase index of subcarrier k is
phi(k) = (420 * (inv * k^2 + k)) mod 839, since 420 is the inverse of 2
mod 839. It follows the recurrence phi(k+1) = (phi(k) + delta(k)) mod 839,
delta(k+1) = (delta(k) + inv) mod 839, from phi(0) = 0 and
delta(0) = (420 * (inv + 1)) mod 839. The set-up runs the recurrence from
k = 0 to 768 and keeps phi and delta at k = 256m for m = 0 to 3.

5.4 Zadoff-Chu transform and correlator
---------------------------------------

The root's transform at subcarrier k is Z(k) = (C(phi(k)), S(phi(k))),
with C(p) = tab(cos(2 pi p / 839)) and S(p) = tab(sin(2 pi p / 839)). The
table holds p = 0 to 419. For p = 420 to 838, C(p) = C(839 - p) and
S(p) = -S(839 - p).

The correlator forms Y(k) = X(k) conj(Z(k)) for k = 0 to 838:

    Y_I = sat16(rhu(X_I * C + X_Q * S, 15))

    Y_Q = sat16(rhu(X_Q * C - X_I * S, 15))

and Y(k) = 0 for k = 839 to 1023. The shift by 15 halves the product, so
that full-scale input stays within 16 bits.

Points are produced in the order that fills each work-bank word in
bit-reversed order. For r = 0 to 255, word rev8(r) of work bank WB0 holds
Y(r + 256 rev2(s)) in slot s. The four phase recurrences, one for each
m = rev2(s), each step k by one when r steps by one.

5.5 Inverse transform
---------------------

Let x(i), i = 0 to 1023, be the array in which word w, slot s holds
x(4w + s). The correlator leaves x(i) = Y(rev10(i)). The transform is a
radix-2 decimation-in-time transform with ten passes, h = 1, 2, 4 to 512.
In the pass with half size h, every i with bit h clear pairs with
j = i + h, with twiddle index t = (i mod h) * (512 / h) and twiddle
(Cw, Sw) = (tab(cos(2 pi t / 1024)), tab(sin(2 pi t / 1024))):

    p_I = Cw * x_I(j) - Sw * x_Q(j)

    p_Q = Cw * x_Q(j) + Sw * x_I(j)

    x'(i) = sat16(rhu(x(i) * 16384 + p, 15))

    x'(j) = sat16(rhu(x(i) * 16384 - p, 15))

for each of I and Q. Every pass halves with round-half-up and saturates.
Pass 1 reads WB0 and writes WB1, the passes alternate between the two
banks, and pass 10 writes the antenna's profile bank PB\ *a*. After pass
10, word w slot s of PB\ *a* holds bin 4w + s in natural order.

5.6 Power and sweep statistics
------------------------------

For bin n of antenna a with sample (I, Q), p_a(n) = (I^2 + Q^2) >> 6
(25 bits), and the antenna-combined power is P(n) = p_0 + p_1 + p_2 + p_3
(27 bits). A sweep computes, over n = 0 to 1023:

==============  =========================================================
Statistic       Definition
==============  =========================================================
Peak            the smallest n with the largest P(n)
PeakVal         P(Peak)
Mean            (sum of P(n)) >> 10
SlideMax        the largest sum of P over L consecutive bins n-L+1 .. n,
                for n = L-1 to 1023 (no wrap), L from ``SLIDE_LEN``
Runs            one sum (sum of P(n) over the run) >> 5 for each run of
                consecutive bins that lie in one window, in bin order,
                each with the preamble v of its window
Peak window     the window that holds Peak, if any
==============  =========================================================

Each preamble v has its own window, which starts at
start(v, 0) = (-S_v) mod 65536 in 1/64 bin, where the preamble appears
for a delay of zero. A restricted root's preamble also has the windows of
its two Doppler aliases, at cyclic shifts C_v - d_u and C_v + d_u, which
lie D bins above and below it: start(v, o) = (o D_q - S_v) mod 65536 for
the offset o = +1 or -1. Every window is W_q long. Bin n lies in the
window that starts at s when s <= 64n < s + W_q, so a window does not
wrap past bin 1023. Where windows overlap, which happens only at a bin
of their edges by rounding, the preamble's own window is taken first,
then the window at +D, then the window at -D. The label of a bin is the
preamble v and the offset o of the window that takes it, and a bin in no
window has no label and belongs to no preamble. A root with Nwin = 0 has
no window at all. A sweep has at
most 64 runs.

5.7 Fit
-------

Iteration i takes Peak p and PeakVal of the sweep before it. The fit
reads the residual profiles. Pm = P(p-1) and Pp = P(p+1), with bins taken
mod 1024, are computed as in 5.6.

* num = Pp - Pm and den = 2 (2 PeakVal - Pm - Pp). The fractional delay is
  delta = 0 when den = 0, and otherwise
  delta = sign(num) floor((32 abs(num) + den) / (2 den)), in 1/16 bin
  (-8 to 8).
* tau_p = (16p + delta) mod 16384 is the delay of the peak in 1/16 bin.
  A peak in an alias window of its preamble (offset o, from 5.6) lies D
  from the preamble's own position, so the components are centred there:
  tau_c = (tau_p + (c - o) D16) mod 16384 for c = -1, 0, +1, with o = 0
  for a peak in the preamble's own window, in no window, or of an
  unrestricted root.
* n_c = ((tau_c + 8) >> 4) mod 1024 is the nearest bin, and
  f_c = ((tau_c + 8) mod 16) - 8 its offset (-8 to 7), for c = -1, 0, +1.
* The kernel is K(j) = tab of (1/839) sum over k = 0 .. 838 of
  exp(+i 2 pi k (j/16) / 1024), real and imaginary parts, for
  j = -72 to 72. The reciprocal table is R(f) = tab(1 / k(-f)) for
  f = -8 to 7, where k(j) is the kernel sum before tab.
* Zero-order gains: h_{a,c} = cmul(y_a(n_c), R(f_c)).
* Joint gains: e_{a,c} = sat16(y_a(n_c) - sum of cmul(h_{a,c'},
  K(16 d(n_c, n_c') - f_c')) over c' != c with abs(d(n_c, n_c')) <= 4),
  with the sum taken at full precision, and g_{a,c} = cmul(e_{a,c}, R(f_c)).

The correction term is non-zero only when two components lie within four
bins of each other, which happens for d_u of 3 or less and, since the two
aliases then lie 2D apart modulo 1,024 bins, for 839 - 2 d_u of 3 or less.

5.8 Subtraction
---------------

The active components are c = -1, 0, +1 for a restricted-set root and c = 0
alone for an unrestricted-set root. For an unrestricted root the aliases of
one user can be another user's preamble, so only the peak's own component
is subtracted.

In sweep i, for each bin n and antenna a, the component used is the
active c with the smallest abs(d(n, n_c)) among those with abs(d(n, n_c)) <= 4,
ties taken in the order 0, -1, +1. With j = 16 d(n, n_c) - f_c and
t = cmul(g_{a,c}, K(j)), the residual is
(sat16(y_I - t_I), sat16(y_Q - t_Q)) and is written back to PB\ *a*. A bin
with no component is written back unchanged. The statistics of 5.6 are
then taken on the residual. The first sweep of a root subtracts nothing.

5.9 Decision
------------

MaxValue is the PeakVal of the first sweep of the root. For iteration i
with peak p in the window of preamble v at offset o (o = 0 when p lies in
no window):

* The positions of the user are x_c = (p + (c - o) Dr) mod 1024 for
  c = -1, 0, +1, so x_o = p. Pl and Pr are P at the two positions other
  than p, from the residual, Pl at the lower c. They lie at p - Dr and
  p + Dr for o = 0, at p - 2 Dr and p - Dr for o = +1, and at p + Dr and
  p + 2 Dr for o = -1. With the peak they are the powers at the
  preamble's own position and at its two aliases.
* SumWinA = PeakVal + max(Pl, Pr), SumWinB = PeakVal + max(Pm, Pp),
  SumWinC = SlideMax. For a peak in an alias window SumWinA departs from
  the reference paper, which takes the preamble's own position alone.
* Step 1 passes when 16 SumWinB > K_B Mean, or 16 SumWinC > K_C Mean, or,
  for a restricted root, 16 SumWinA > K_A Mean. The K are unsigned with
  four fraction bits.
* SumThree = 32 times the sum of every run of preamble v, which is the
  preamble's own window for an unrestricted root and its three windows
  for a restricted root. Bins(v) is the number of bins of 0 to 1023 that
  carry a label of preamble v (5.6), which are the bins that SumThree sums.
* For a restricted root, SumWinD = PeakVal + Pl + Pr, the powers at p and
  the two other positions. For an unrestricted root, SumWinD = SumWinB,
  the powers at p and at the neighbour q = p - 1 when Pm > Pp, and
  q = p + 1 otherwise (mod 1024), because a user between two bins puts
  its energy into both.
* M is the set of positions of SumWinD whose bin carries a label of
  preamble v, at any offset. When p lies in a window, M holds p.
* NoiseNum = max(0, SumThree - sum of P(x) over x in M) and
  NoiseDen = max(1, Bins(v) - m), where m is the number of positions in
  M.
* Step D passes when 16 SumWinD NoiseDen > K_D NoiseNum.
* Step E passes when 256 PeakVal > K_E MaxValue, with K_E unsigned with
  eight fraction bits.
* The preamble is detected when step 1, step D and step E pass and p lies
  in a window.

A peak in an alias window is decided for its preamble v. The timing
advance is TA = 4 tau_p - start(v, o) in 1/64 bin, from the start of the
window that holds the peak, taken mod 65536 and set to 0 when it is
65,472 or more. The preamble index is (PREAMBLE_BASE + v) mod 64.
The metric is min(2^23 - 1, SumWinD >> 5). When p lies in no window, v
and start are taken as 0, SumThree is 0, NoiseNum is 0, NoiseDen is 1
and the record's window flag is low, so step D passes when SumWinD is
above 0. A restricted root with no restricted shift therefore gives
records with the window flag and the detected flag low in every
iteration, and still runs every step, so its latency is unchanged. The
record carries the gains g_{a,o} of the component that holds the peak.
Iteration i takes the statistics of sweep i (sweep 0 being the first
sweep) and its template is subtracted in sweep i + 1.

The alias windows lie D bins either side of the preamble's own window,
as the reference paper places them. The noise reference holds exactly
the bins that it counts. A window holds Wb - 1, Wb or Wb + 1 whole bins
by the rounding of its edges, and each of them is counted. A position
of SumWinD outside the windows of v, such as the neighbour q of a peak
in the first bin of a window, is neither subtracted from SumThree nor
taken off Bins(v). Release 1.0 (commit add06da) used the constant
denominators 3 Wb - 3 and Wb - 2.

5.10 Noise count
----------------

The decision derives Bins(v) and M from the window bounds and from the
bins that two windows share, without a label per bin.

The windows of preamble v start at s_o' = (start(v, o) + (o' - o) D_q)
mod 65536, from the start of the window that holds the peak, for
o' = 0, +1 and -1 of a restricted root and o' = 0 alone of an
unrestricted root. A window that starts at s holds the bins from
first(s) = ceil(s / 64) up to, but not including,
end(s) = ceil(min(s + W_q, 65536) / 64), so end(s) - first(s) of them.

Where two windows hold one bin, the later window in the order own, +D,
-D loses it (5.6). This happens only at window edges, by rounding, and
only for restricted roots. The peak search keeps each such bin of a
sweep, in bin order, as a loser record: the bin, the preamble of the
window that loses it, and a same flag that is set when the window that
keeps it belongs to that preamble too. The list holds 5 records, and a
further one is dropped. An enumeration of every restricted root (u = 1
to 838, N_CS = 2 to 839, where each d_u stands for its two roots) finds
at most 5 shared bins in a root and no bin in three windows. Of the
58,241 pairs of d_u and N_CS that have windows, 225 share bins, and
only d_u = 415 with N_CS = 8 (u = 93 and 746) shares 5. Unrestricted
windows never share a bin. The figures are printed by the model test.

With these records:

* Bins(v) is the sum of end(s_o') - first(s_o') over the windows of v,
  less the number of loser records of preamble v.
* A position x carries a label of v when first(s_o') <= x < end(s_o')
  for some o' and no loser record of bin x and preamble v has its same
  flag clear.

The same enumeration finds no window that reaches past bin 1023, in
either set, so end(s) = ceil((s + W_q) / 64). A window therefore holds
floor(W_q / 64) bins, or one more when the fractions of s and W_q carry
into another bin.

These bounds, Bins(v) and M are used only when p lies in a window. For a
peak in no window, or a root with Nwin = 0, the decision still walks the
bounds formed from start 0 (which can then reach past bin 1023), but
NoiseNum is 0 and NoiseDen is 1 whatever they give.

The decision computes Bins(v) and M while the fit runs, from values that
change only in a sweep and so hold from the first fit step to the
record: the peak, its window and offset, Dr, D_q, W_q, the powers at the
positions and the loser records. The powers of the positions of SumWinD
outside M start the window total, so that SumThree less SumWinD, as
release 1.0 formed it, comes out as SumThree less the powers of M. The
steps are listed in the following table. They count from the cycle after
the fit starts, as in the fit itself.

==========  ==========================================================
Step        Work
==========  ==========================================================
1           start of the peak's window (bin and fraction), operands of
            the two positions other than the peak: x_c for c other
            than o for a restricted root, p - 1 and p + 1 for an
            unrestricted root
2, 3        the two positions, five bits a step
3 to 11     the windows of v, one every three steps (one window for an
            unrestricted root), with the start moved by D or 2 D in
            between: bin count, then membership of both positions
4 to 9      the five loser records, read one a step from step 4 and
            taken into the count a step later
24          choice of the neighbour q (Pm > Pp)
25          M, in which an unrestricted root keeps only the position
            that is q
26 to 29    sum of P over the positions outside M, seven bits a step
26 to 28    NoiseDen = max(1, Bins(v) - m), or 1 when p lies in no window
30 to 95    window total, from the powers outside M
52          NoiseDen enters the step D product
96          NoiseNum = max(0, SumThree - sum of P over M)
111         record
==========  ==========================================================

The fit and decision still take 113 cycles, so every root takes the
same cycles as in release 1.0.

6. Memories
===========

Each SRAM is reached only through ``prd_sram_256x128``, which registers
every input and registers the read data at the macro, so that a read
issued in cycle c returns data in cycle c + 3. The macro has no write
mask, so every write is a whole word.

=============  =====  =====================================  =========================  ===================
Macro          Count  Contents                               Written by                 Read by
=============  =====  =====================================  =========================  ===================
IB0 to IB3     4      one antenna, 4 subcarriers a word      input packer               correlator
WB0, WB1       2      one antenna's 1,024 points, 4 a word   correlator, transform      transform
PB0 to PB3     4      one antenna's profile, natural order   last pass, lanes           lanes, fit
=============  =====  =====================================  =========================  ===================

Each macro port serves one unit at a time. The schedule of section 4
decides which, so no port is ever requested by two units in one cycle.

7. Floorplan
============

The outline is a rectangle of about 2.2 to 1, long axis west to east,
sized for 54% utilization (cells, taps and macros over the core) from the
first synthesis. The ten macros stand in one row in data-flow order, flush
with the south core edge, in facing pairs (one in MY with pins east, one in
R0 with pins west) so that the pin edges of a pair look into one channel.
Channels are sized from their contents at about 55% density: the input
pairs hold the packer and correlator muxes, the work-bank pair the two
butterflies, and each profile pair two lanes and the pair's wrapper
registers. The north strip carries the data flow above the macros, with
the AHB slave under its pins. Sample-stream pins are on the west edge,
detection-stream pins on the east edge, and AHB, clock, reset and test
pins on the north edge. The core clock enters at the north edge centre.

7.1 Sizes
---------

The outline is sized from the first synthesis at two lanes (7,660 um2 of
standard cells and 14,045 um2 of SRAMs) at 54%, which gives the figures
below. Each channel holds its pair's contents at 55% density over the
84 um height of the macros, plus a 2 um halo on each side. Scan
flip-flops and one hold delay cell per SRAM input are counted.

====================================  ====================================
Item                                  Size
====================================  ====================================
Core                                  298.78 x 135.81 um (2.20:1)
Die                                   303.10 x 140.13 um
Input pairs (two wrappers, muxes)     12 um channel, kept for the 274 pins
Work-bank pair (transform)            36 um channel (1,486 um2)
Profile pairs (one lane each)         23 um channel (836 um2)
SRAM row                              167.2 um of macros, 106 um of
                                      channels, 25.4 um east margin
Macro halo                            2 um
====================================  ====================================

7.2 Power grid
--------------

Rails on M1 and M2 follow the rows. M9 straps 1.6 um wide run north to
south with VDD and VSS 2.7 um apart, so that both nets cross every row
piece and every SRAM lies under several straps of each. Each SRAM's M4
supply stripes rise to the M9 straps by stacked vias. M8 straps run west
to east, 0.32 um wide and each centred on a rail of its own net (a pitch
of 11.34 um), and stop 2 um short of the SRAMs, where the SRAM stacks
would short to them. No supply strap lies on M3 to M7. Stacks are held to
two cuts across, so that they do not close the signal tracks under the
straps.

8. Timing plan
==============

The SRAM access (218 ps, 240 ps with the 10% derate of a typical-only
view) leaves no room for logic behind a read or ahead of a write, so every
macro input and output is registered in its wrapper. At FF a scan
flip-flop's clock-to-output into an SRAM input is about 50 ps against
50 ps of hold plus 8 ps of uncertainty, so each SRAM input gets a hold
delay cell from the flow. The correlator and butterfly complex multipliers
and the lane squarers are split into two register stages each. The
butterfly path from work-bank read address to write data takes at most 9
cycles. The running maximum compare-and-select closes in one cycle from a
registered power. Template, gain and pass-control registers that feed all
lanes are cloned per lane pair from placed timing.

The port budgets count from the mean clock arrival at the registers. The
specification gives no budget to the scan, test and reset ports in
functional mode, so they carry a zero port delay and a maximum delay of
one period, with no hold check. The
configuration crossing from ``hclk`` to ``clk`` carries held data
qualified by a synchronized request, and is bounded by a maximum delay of
one ``clk`` period.

9. Verification
===============

9.1 Reference model and testbench
---------------------------------

The bit-exact reference model writes the test cases in ``tests/cases/``
and the ROM tables of the RTL. The self-checking testbench compares every
record with the model, bit for bit, measures the latency of every
occasion, and prints the following figures.

==================================  ========================================  ========
Figure line                         Meaning                                   Bound
==================================  ========================================  ========
``FIGURE root_cycles N``            largest cycles from one root's start to
                                    the next in sustained operation           40,000
``FIGURE latency_per_root N``       largest (last input beat to first
                                    output beat) over root count              40,000
``FIGURE latency_spread_cycles N``  largest spread of that latency among
                                    occasions with the same root count        0
==================================  ========================================  ========

9.2 Cycle budget
----------------

The block is built with ``CANCEL_LANES`` = 2. The cycle counts below count
from the edge that accepts the ``s_axis_tlast`` beat. The steps up to the
first sweep were measured in simulation of the RTL, the sweep length of
2,064 cycles in the unit testbench of the cancellation unit, and the first
record beat (18,494) by the top-level testbench on every occasion.

========================================  =========  ==========
Step                                      Start      Length
========================================  =========  ==========
Root 0 set-up                             3          1,609
Correlate, antenna 0                      1,613      1,031
Transform, antenna 0                      2,645      2,642
Antennas 1 to 3                           5,288      3,675 each
First sweep                               16,313     2,064
Iteration 0 fit and decision              18,379     113
Iteration 0 sweep                         18,493     2,064
Each further iteration                    +2,180     2,180
Root 1 set-up                             35,818
========================================  =========  ==========

The set-up takes the same number of cycles for every root register,
whatever the set, N_CS or number of preambles, because the derivation of
the cyclic shifts runs on the set-up's divider while the phase recurrence
runs, and ends before it. A root takes 35,815 cycles, against the bound
of 40,000. The first record beat leaves 18,494 cycles after the
``s_axis_tlast`` beat for every root count, so the latency per root is at
most 18,494. The noise count of section 5.10 runs within the fit and
changes none of these figures. The testbench measures 18,494 cycles on
every occasion of the ``latency`` run. In the ``workload`` run it reads
``root_cycles`` 36,672 at 941 ps and 36,680 at 869 ps across occasions,
which includes the next occasion's input and the host's steps on
``hclk`` between occasions, and 35,815 within an occasion (runs Y3 and
Y4 of the run records).

At four lanes a sweep takes 1,040 cycles, an iteration 1,156 and a root
26,599, and the first record beat leaves 17,470 cycles after the
``s_axis_tlast`` beat.

10. Noise count patch
=====================

The step D noise reference of section 5.9, counted as section 5.10
describes, is held as the patch in ``eco/``. Make applies it to a copy of
``rtl/``, ``model/``, ``tests/`` and ``tb/`` under ``build/eco``, and the
layout is built from that copy. The patch changes the reference model
together with the RTL and regenerates the cases and unit dumps from it,
so the copy's model is the bit-exact model of the patched design. The
copy's testbench compares every record of every case with that model,
two cases among them in which the exact count decides step D
(``noise_count_restricted`` and ``noise_count_unrestricted``). The same
two cases must fail on the unpatched RTL of ``rtl/`` in the step D and
detected flags of record 0 alone (``make eco-noise-count``).

Release 1.1 was made from the same patch as a functional ECO on the
routed database of release 1.0 (commit add06da). That ECO, with its
stages, its sign-off configuration and its targets, runs at commit
c4da6a1 (``make eco-gds``, ``make eco-equiv`` and ``make signoff``
there) and is not part of the build. Its scripts (``flow/eco_*.tcl``,
``scripts/eco_cones.py``, ``scripts/eco_frozen.py`` and
``signoff/natural_prd_eco*.toml``) stay in the tree.
