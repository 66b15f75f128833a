Timing of run g100-signoff-2
============================

These excerpts are read from sign-off's own timing reports of run g100-signoff-2
(its setup and hold reports and the timer's table of endpoint slacks, in
every mode at the ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` corners) by
``tools/timing_excerpts.py`` (``make timing-excerpts``). Slacks are in ns,
with extracted parasitics and 5% on-chip variation. A negative slack is a
miss.

Worst paths
-----------

The worst setup-side and hold-side check of each mode and corner, over
every endpoint (recovery and removal included).

=======  ======  ============  ===========================================================  =====================================================================  =====
Mode     Corner  Check         Startpoint                                                   Endpoint                                                               Slack
=======  ======  ============  ===========================================================  =====================================================================  =====
func     slow    setup         ``u_core.u_slot_buffer.g_bank[0].g_macro[2].u_ram.u_macro``  ``u_core.u_slot_buffer.g_bank[0].g_macro[2].u_ram.dout[23]$_DFF_P_``   0.381
func     slow    hold          ``u_core.u_pilot_est.slot_sample[19]$_DFF_P_``               ``u_core.u_pilot_est.slot_read[1]$_DFF_PN0_``                          0.174
func     fast    output setup  ``u_core.u_llr_tx.llr_data[15]$_DFF_PN0_``                   ``llr_data[15]``                                                       3.161
func     fast    hold          ``u_core.u_smp_rx.fifo_data[17]$_DFF_P_``                    ``u_core.u_smp_fifo.entry[13]$_DFF_P_``                                0.036
mbist    slow    setup         ``u_core.u_slot_buffer.g_bank[0].g_macro[2].u_ram.u_macro``  ``u_core.u_slot_buffer.g_bank[0].g_macro[2].u_ram.dout[23]$_DFF_P_``   0.381
mbist    slow    hold          ``u_core.u_pilot_est.slot_sample[19]$_DFF_P_``               ``u_core.u_pilot_est.slot_read[1]$_DFF_PN0_``                          0.174
mbist    fast    output setup  ``u_core.u_llr_tx.llr_data[15]$_DFF_PN0_``                   ``llr_data[15]``                                                       3.161
mbist    fast    hold          ``u_core.u_smp_rx.fifo_data[17]$_DFF_P_``                    ``u_core.u_smp_fifo.entry[13]$_DFF_P_``                                0.036
shift    slow    output setup  ``u_core.u_jtag_tap.tdo$_DFF_NN0_``                          ``tdo``                                                                1.397
shift    slow    hold          ``u_core.u_pilot_est.slot_sample[19]$_DFF_P_``               ``u_core.u_pilot_est.slot_read[1]$_DFF_PN0_``                          0.174
shift    fast    setup         ``spi_sclk``                                                 ``u_core.u_jtag_tap.boundary[22]$_DFFE_PP_``                           3.324
shift    fast    hold          ``u_core.u_smp_rx.fifo_data[17]$_DFF_P_``                    ``u_core.u_smp_fifo.entry[13]$_DFF_P_``                                0.036
capture  slow    setup         ``u_core.u_mbist.enable_flop$_DFF_P_``                       ``u_core.u_slot_buffer.g_bank[0].g_macro[3].u_ram.read_done$_DFF_P_``  0.047
capture  slow    hold          ``u_core.u_pilot_est.slot_sample[19]$_DFF_P_``               ``u_core.u_pilot_est.slot_read[1]$_DFF_PN0_``                          0.174
capture  fast    output setup  ``u_core.u_llr_tx.llr_data[15]$_DFF_PN0_``                   ``llr_data[15]``                                                       3.161
capture  fast    hold          ``u_core.u_smp_rx.fifo_data[17]$_DFF_P_``                    ``u_core.u_smp_fifo.entry[13]$_DFF_P_``                                0.036
=======  ======  ============  ===========================================================  =====================================================================  =====

Port budgets
------------

The worst slack of each port group in the modes where the specification's
budget applies. Inputs count only paths into registers on the clock of the
port's own input delay. The delays are those of the SDC as sign-off read it
(maximum / minimum), and the budget is the specification's.

===========  =======  ======  =======  =========  =========  ========================  ========================
Ports        Mode     Corner  Clock    SDC delay  Budget     Setup slack               Hold slack
===========  =======  ======  =======  =========  =========  ========================  ========================
sample port  func     slow    smp_clk  9 / 2 ns   9 / 2 ns   7.430 (``smp_valid``)     1.089 (``smp_i[2]``)
LLR port     func     slow    llr_clk  5 / 0 ns   5 / 0 ns   0.877 (``llr_data[15]``)  1.332 (``llr_data[26]``)
TAP inputs   func     slow    tck      40 / 0 ns  40 / 0 ns  56.095 (``tdi``)          0.715 (``tms``)
TAP output   func     slow    tck      40 / 0 ns  40 / 0 ns  1.397 (``tdo``)           55.373 (``tdo``)
sample port  func     fast    smp_clk  9 / 2 ns   9 / 2 ns   9.178 (``smp_valid``)     1.508 (``smp_i[2]``)
LLR port     func     fast    llr_clk  5 / 0 ns   5 / 0 ns   3.161 (``llr_data[15]``)  0.282 (``llr_data[26]``)
TAP inputs   func     fast    tck      40 / 0 ns  40 / 0 ns  57.903 (``tdi``)          0.146 (``tms``)
TAP output   func     fast    tck      40 / 0 ns  40 / 0 ns  5.712 (``tdo``)           52.573 (``tdo``)
sample port  mbist    slow    smp_clk  9 / 2 ns   9 / 2 ns   7.430 (``smp_valid``)     1.089 (``smp_i[2]``)
LLR port     mbist    slow    llr_clk  5 / 0 ns   5 / 0 ns   0.877 (``llr_data[15]``)  1.332 (``llr_data[26]``)
TAP inputs   mbist    slow    tck      40 / 0 ns  40 / 0 ns  56.095 (``tdi``)          0.715 (``tms``)
TAP output   mbist    slow    tck      40 / 0 ns  40 / 0 ns  1.397 (``tdo``)           55.373 (``tdo``)
sample port  mbist    fast    smp_clk  9 / 2 ns   9 / 2 ns   9.178 (``smp_valid``)     1.508 (``smp_i[2]``)
LLR port     mbist    fast    llr_clk  5 / 0 ns   5 / 0 ns   3.161 (``llr_data[15]``)  0.282 (``llr_data[26]``)
TAP inputs   mbist    fast    tck      40 / 0 ns  40 / 0 ns  57.903 (``tdi``)          0.146 (``tms``)
TAP output   mbist    fast    tck      40 / 0 ns  40 / 0 ns  5.712 (``tdo``)           52.573 (``tdo``)
TAP inputs   shift    slow    tck      40 / 0 ns  40 / 0 ns  56.095 (``tdi``)          0.715 (``tms``)
TAP output   shift    slow    tck      40 / 0 ns  40 / 0 ns  1.397 (``tdo``)           55.373 (``tdo``)
TAP inputs   shift    fast    tck      40 / 0 ns  40 / 0 ns  57.903 (``tdi``)          0.146 (``tms``)
TAP output   shift    fast    tck      40 / 0 ns  40 / 0 ns  5.712 (``tdo``)           52.573 (``tdo``)
sample port  capture  slow    smp_clk  9 / 2 ns   9 / 2 ns   7.430 (``smp_valid``)     1.089 (``smp_i[2]``)
LLR port     capture  slow    llr_clk  5 / 0 ns   5 / 0 ns   0.877 (``llr_data[15]``)  1.332 (``llr_data[26]``)
TAP inputs   capture  slow    tck      40 / 0 ns  40 / 0 ns  56.095 (``tdi``)          0.715 (``tms``)
TAP output   capture  slow    tck      40 / 0 ns  40 / 0 ns  1.397 (``tdo``)           55.373 (``tdo``)
sample port  capture  fast    smp_clk  9 / 2 ns   9 / 2 ns   9.178 (``smp_valid``)     1.508 (``smp_i[2]``)
LLR port     capture  fast    llr_clk  5 / 0 ns   5 / 0 ns   3.161 (``llr_data[15]``)  0.282 (``llr_data[26]``)
TAP inputs   capture  fast    tck      40 / 0 ns  40 / 0 ns  57.903 (``tdi``)          0.146 (``tms``)
TAP output   capture  fast    tck      40 / 0 ns  40 / 0 ns  5.712 (``tdo``)           52.573 (``tdo``)
===========  =======  ======  =======  =========  =========  ========================  ========================
