Timing of run g100-signoff-1
============================

These excerpts are read from sign-off's own timing reports of run g100-signoff-1
(its setup and hold reports and the timer's table of endpoint slacks, in
every mode at the ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` corners) by
``tools/timing_excerpts.py`` (``make timing-excerpts``). Slacks are in ns,
with extracted parasitics and 5% on-chip variation. A negative slack is a
miss.

Worst paths
-----------

The worst setup-side and hold-side check of each mode and corner, over
every endpoint (recovery and removal included).

=======  ======  ============  ============================================  ====================================================  =====
Mode     Corner  Check         Startpoint                                    Endpoint                                              Slack
=======  ======  ============  ============================================  ====================================================  =====
func     slow    setup         ``u_core.u_slot_buffer.read_bank$_DFF_PN0_``  ``u_core.u_carrier_seq.carrier_loop[2]$_DFFE_PN1P_``  0.220
func     slow    hold          ``u_core.u_smp_rx.fifo_data[14]$_DFF_P_``     ``u_core.u_smp_fifo.entry[308]$_DFF_P_``              0.220
func     fast    output setup  ``u_core.u_llr_tx.llr_data[13]$_DFF_PN0_``    ``llr_data[13]``                                      3.022
func     fast    hold          ``tms``                                       ``u_core.u_jtag_tap.state[7]$_DFF_PN0_``              0.031
mbist    slow    setup         ``u_core.u_slot_buffer.read_bank$_DFF_PN0_``  ``u_core.u_carrier_seq.carrier_loop[2]$_DFFE_PN1P_``  0.220
mbist    slow    hold          ``u_core.u_smp_rx.fifo_data[14]$_DFF_P_``     ``u_core.u_smp_fifo.entry[308]$_DFF_P_``              0.220
mbist    fast    output setup  ``u_core.u_llr_tx.llr_data[13]$_DFF_PN0_``    ``llr_data[13]``                                      3.022
mbist    fast    hold          ``tms``                                       ``u_core.u_jtag_tap.state[7]$_DFF_PN0_``              0.031
shift    slow    setup         ``spi_sclk``                                  ``u_core.u_spi_regs.u_pin_sync.stage[2]$_DFF_PN0_``   1.680
shift    slow    hold          ``u_core.u_smp_rx.fifo_data[14]$_DFF_P_``     ``u_core.u_smp_fifo.entry[308]$_DFF_P_``              0.220
shift    fast    setup         ``spi_sclk``                                  ``u_core.u_spi_regs.u_pin_sync.stage[2]$_DFF_PN0_``   3.324
shift    fast    hold          ``tms``                                       ``u_core.u_jtag_tap.state[7]$_DFF_PN0_``              0.031
capture  slow    setup         ``u_core.u_slot_buffer.read_bank$_DFF_PN0_``  ``u_core.u_carrier_seq.carrier_loop[2]$_DFFE_PN1P_``  0.220
capture  slow    hold          ``u_core.u_smp_rx.fifo_data[14]$_DFF_P_``     ``u_core.u_smp_fifo.entry[308]$_DFF_P_``              0.220
capture  fast    output setup  ``u_core.u_llr_tx.llr_data[13]$_DFF_PN0_``    ``llr_data[13]``                                      3.022
capture  fast    hold          ``tms``                                       ``u_core.u_jtag_tap.state[7]$_DFF_PN0_``              0.031
=======  ======  ============  ============================================  ====================================================  =====

Port budgets
------------

The worst slack of each port group in the modes where the specification's
budget applies. Inputs count only paths into registers on the clock of the
port's own input delay. The delays are those of the SDC as sign-off read it
(maximum / minimum), and the budget is the specification's.

===========  =======  ======  =======  =========  =========  ========================  ========================
Ports        Mode     Corner  Clock    SDC delay  Budget     Setup slack               Hold slack
===========  =======  ======  =======  =========  =========  ========================  ========================
sample port  func     slow    smp_clk  9 / 2 ns   9 / 2 ns   7.833 (``smp_q[6]``)      1.062 (``smp_i[5]``)
LLR port     func     slow    llr_clk  5 / 0 ns   5 / 0 ns   0.732 (``llr_data[13]``)  1.318 (``llr_data[26]``)
TAP inputs   func     slow    tck      40 / 0 ns  40 / 0 ns  56.896 (``tdi``)          0.414 (``tms``)
TAP output   func     slow    tck      40 / 0 ns  40 / 0 ns  2.072 (``tdo``)           55.295 (``tdo``)
sample port  func     fast    smp_clk  9 / 2 ns   9 / 2 ns   9.264 (``smp_start``)     1.482 (``smp_i[5]``)
LLR port     func     fast    llr_clk  5 / 0 ns   5 / 0 ns   3.022 (``llr_data[13]``)  0.278 (``llr_data[7]``)
TAP inputs   func     fast    tck      40 / 0 ns  40 / 0 ns  58.238 (``tdi``)          0.031 (``tms``)
TAP output   func     fast    tck      40 / 0 ns  40 / 0 ns  5.994 (``tdo``)           52.568 (``tdo``)
sample port  mbist    slow    smp_clk  9 / 2 ns   9 / 2 ns   7.833 (``smp_q[6]``)      1.062 (``smp_i[5]``)
LLR port     mbist    slow    llr_clk  5 / 0 ns   5 / 0 ns   0.732 (``llr_data[13]``)  1.318 (``llr_data[26]``)
TAP inputs   mbist    slow    tck      40 / 0 ns  40 / 0 ns  56.896 (``tdi``)          0.414 (``tms``)
TAP output   mbist    slow    tck      40 / 0 ns  40 / 0 ns  2.072 (``tdo``)           55.295 (``tdo``)
sample port  mbist    fast    smp_clk  9 / 2 ns   9 / 2 ns   9.264 (``smp_start``)     1.482 (``smp_i[5]``)
LLR port     mbist    fast    llr_clk  5 / 0 ns   5 / 0 ns   3.022 (``llr_data[13]``)  0.278 (``llr_data[7]``)
TAP inputs   mbist    fast    tck      40 / 0 ns  40 / 0 ns  58.238 (``tdi``)          0.031 (``tms``)
TAP output   mbist    fast    tck      40 / 0 ns  40 / 0 ns  5.994 (``tdo``)           52.568 (``tdo``)
TAP inputs   shift    slow    tck      40 / 0 ns  40 / 0 ns  56.896 (``tdi``)          0.414 (``tms``)
TAP output   shift    slow    tck      40 / 0 ns  40 / 0 ns  2.072 (``tdo``)           55.295 (``tdo``)
TAP inputs   shift    fast    tck      40 / 0 ns  40 / 0 ns  58.238 (``tdi``)          0.031 (``tms``)
TAP output   shift    fast    tck      40 / 0 ns  40 / 0 ns  5.994 (``tdo``)           52.568 (``tdo``)
sample port  capture  slow    smp_clk  9 / 2 ns   9 / 2 ns   7.833 (``smp_q[6]``)      1.062 (``smp_i[5]``)
LLR port     capture  slow    llr_clk  5 / 0 ns   5 / 0 ns   0.732 (``llr_data[13]``)  1.318 (``llr_data[26]``)
TAP inputs   capture  slow    tck      40 / 0 ns  40 / 0 ns  56.896 (``tdi``)          0.414 (``tms``)
TAP output   capture  slow    tck      40 / 0 ns  40 / 0 ns  2.072 (``tdo``)           55.295 (``tdo``)
sample port  capture  fast    smp_clk  9 / 2 ns   9 / 2 ns   9.264 (``smp_start``)     1.482 (``smp_i[5]``)
LLR port     capture  fast    llr_clk  5 / 0 ns   5 / 0 ns   3.022 (``llr_data[13]``)  0.278 (``llr_data[7]``)
TAP inputs   capture  fast    tck      40 / 0 ns  40 / 0 ns  58.238 (``tdi``)          0.031 (``tms``)
TAP output   capture  fast    tck      40 / 0 ns  40 / 0 ns  5.994 (``tdo``)           52.568 (``tdo``)
===========  =======  ======  =======  =========  =========  ========================  ========================
