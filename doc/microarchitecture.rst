.. =====================================================================
.. microarchitecture.rst   Natural-PRD units and their ports
.. =====================================================================

==================================
Natural-PRD microarchitecture
==================================

1. Conventions
==============

Every unit below the top runs on ``clk`` (or a gated copy of it) with
``rst``, an active-high synchronous reset taken from the reset pipeline
of section 3.2 of the specification. Unit boundaries are registered where
the table says so. A unit is started by a one-cycle ``start`` pulse and
answers with a one-cycle ``done`` pulse. The length of every step is
independent of the data, so the schedule is fixed.

An SRAM port is the bundle ``req``, ``we``, ``addr[7:0]``,
``wdata[127:0]`` into ``prd_sram_256x128`` and ``rdata[127:0]`` out of
it. A read requested in cycle c returns ``rdata`` in cycle c + 3, and
``rdata`` holds its value until the next read returns. A write requested
in cycle c reaches the macro at the edge that ends cycle c + 1.

2. Units
========

The RTL holds the following modules, one a file in ``rtl/``.

=========================  ============================================================
Module                     Function
=========================  ============================================================
``natural_prd``            top: reset pipelines, clock gates, SRAM port selection
``prd_axis_in``            register slice, frame check, packer, input-buffer writes
``prd_ahb_regs``           AHB-Lite slave, staging registers, held copy, status
``prd_config_cdc``         commit handshake, core copy of the configuration, status
                           counters back to ``hclk``
``prd_sequencer``          occasions, roots, antennas, steps and iterations
``prd_root_setup``         inverse of u, d_u, alias offsets, window sizes, phase
                           recurrence starting values
``prd_zc_gen``             four interleaved phase recurrences and the sine and cosine
                           table lookup
``prd_zc_rom``             generated table of section 5.4 of the specification
``prd_correlator``         input-buffer reads, complex multiply by the conjugate,
                           work-bank writes
``prd_fft``                address generator, two butterflies a cycle, pass control
``prd_twiddle_rom``        generated twiddle table of section 5.5
``prd_cancel``             cancellation unit: sweep and fit control, lanes, peak search,
                           fit and decision, record assembly
``prd_cancel_lane``        one lane: template multiply and subtract, squarer, profile
                           read-modify-write; ``CANCEL_LANES`` instances
``prd_peak_search``        combined power, running maximum, mean, sliding sum, window
                           trackers, run sums and the window of the peak
``prd_fit``                fractional delay, joint gains at the peak and its aliases
``prd_kernel_rom``         generated kernel table of section 5.7
``prd_recip_rom``          generated reciprocal table of section 5.7
``prd_decision``           window sums of the peak's preamble, thresholds, record fields
``prd_divider``            restoring divider of the fit's fractional delay
``prd_axis_out``           record formatter, output FIFO, register slice
``prd_sram_256x128``       SRAM wrapper with registered inputs and read data
``prd_clock_gate``         ICG wrapper
``prd_sync``               two-flop synchronizer
``prd_reset_sync``         reset synchronizer with test bypass
=========================  ============================================================

3. Unit ports
=============

3.1 Root set-up
---------------

``prd_root_setup`` takes ``start``, ``u[9:0]``, ``n_cs[9:0]`` and
``restricted``, and returns ``done`` with the registered values of
section 5.3 of the specification: ``inv[9:0]``, ``alias_q16[12:0]``
(D16), ``alias_bins[8:0]`` (Dr), ``window_q[16:0]`` (W_q),
``window_bins[10:0]`` (Wb), ``num_windows[6:0]`` (Nwin), ``phase_init[39:0]``
and ``delta_init[39:0]`` (phi and delta at k = 256m, m in bits 10m+9 to
10m). It also returns what the window trackers of the peak search need
to step through each family of windows in bin order, which the set-up
finds by walking v from 0 after its divider has given n_shift, DS_q,
n_group and n_bar, as listed in the following table.

==============================  ==============================================
Output                          Meaning
==============================  ==============================================
``group_step[16:0]``            start increase from the first preamble of a
                                group to the last of the group before, in
                                1/64 bin
``wrap_step[16:0]``             start increase from preamble 0 to preamble
                                Nwin - 1 within a family
``group_last[5:0]``             n_shift - 1, the last index within a group
``last_index[5:0]``             index within its group of preamble Nwin - 1
``first_preamble[1:0][5:0]``    first preamble in bin order of the +D and -D
                                families
``first_index[1:0][5:0]``       its index within its group
``first_start[1:0][15:0]``      its window start in 1/64 bin
==============================  ==============================================

The outputs change only at ``done``, and the set-up takes 1,609 cycles
for every root register.

3.2 Correlator
--------------

``prd_correlator`` takes ``start``, ``antenna[1:0]``, ``inv``,
``phase_init`` and ``delta_init``. It drives one input-buffer read port
(``ib_req``, ``ib_addr``, ``ib_rdata``), which the top connects to
IB\ *antenna*, and the write side of WB0 (``wb_req``, ``wb_we``,
``wb_addr``, ``wb_wdata``). ``done`` follows the last write.

3.3 Transform
-------------

``prd_fft`` takes ``start`` and drives two full SRAM ports, ``wb0_*`` and
``wb1_*``, and the write side of one profile port (``pb_req``, ``pb_we``,
``pb_addr``, ``pb_wdata``), which the top connects to PB\ *antenna* during
the last pass. ``done`` follows the last write of pass 10. The correlator
needs ``inv``, ``phase_init`` and ``delta_init`` held from ``start`` to
``done``; the root set-up changes them only at its own ``done``.

3.4 Cancellation unit
---------------------

``prd_cancel`` takes ``sweep_start`` with ``sweep_first`` (no subtraction,
and no write-back), ``fit_start`` with ``iteration[2:0]``, the root's
values from ``prd_root_setup``, and the root's configuration:
``restricted``, ``slide_len[3:0]``, ``k_a``, ``k_b``, ``k_c``, ``k_d`` (12
bits), ``k_e[7:0]``, ``root_slot[2:0]``, ``preamble_base[5:0]`` and
``config_tag[7:0]``. It drives four full profile ports as packed arrays
(``pb_req[3:0]``, ``pb_addr[3:0][7:0]`` and so on, bank b at index b) and
takes ``scan_en`` for its own clock gates. ``sweep_done`` ends a sweep.
``fit_done`` ends a fit and comes with ``record_valid`` and
``record[191:0]``, whose bits 64b+63 to 64b are beat b of the record; the
record holds until the next ``fit_start``. The fit uses lane 0's template
multiplier between sweeps. There are two kernel tables, one for each pair
of profile banks. The unit registers the root values and configuration at
its boundary, so it needs one cycle of its clock after a set-up before
the first ``sweep_start``. The peak search keeps one window tracker for
each family of windows (the preambles' own windows, and for a restricted
root the windows at +D and -D), and pushes one sum and one preamble
number for each run of bins in a window into a chain of 64 entries. The
decision rotates the chain once during the fit and adds the fresh entries
of the peak's preamble. The record carries the gains of the component
that holds the peak, chosen by the peak's window offset kept at
``fit_start``.

3.5 Input, output and configuration
-----------------------------------

``prd_axis_in`` drives the write side of the four input-buffer ports with
one address, and reports ``frame_done`` (a valid frame), ``frame_error``
and ``frame_active``. It accepts beats only while ``accept`` from the
sequencer is high. ``prd_axis_out`` takes ``record_valid`` and ``record``
and reports ``space`` (room for one record) and ``busy``.
``prd_config_cdc`` presents the core configuration to the sequencer as
named fields and takes a commit only while ``take_allowed`` from the
sequencer is high. The AHB slave's held copy is 288 bits: NUM_ROOTS in bits
3:0, SLIDE_LEN in 7:4, CONFIG_TAG in 15:8, K_A to K_D in 27:16, 39:28,
51:40 and 63:52, K_E in 71:64, and root r from bit 72 + 27r (U in 9:0,
RESTRICTED in 10, N_CS in 20:11, PREAMBLE_BASE in 26:21).

3.6 AHB timing
--------------

Every transfer has two wait states, and an ERROR response takes four
cycles in all. After an AHB reset, transfers wait for the internal reset
and 15 further ``hclk`` cycles, which cover the handshake round trips and
the refresh of the status counters. A data phase still open when the
reset is entered is dropped. A commit written while a frame is being
received is taken when the frame has been processed, and
``s_axis_tready`` stays high until that frame ends.
