Timing of run eco1-3
====================

These excerpts are read from sign-off's own timing reports of run eco1-3
(its setup and hold reports and the timer's table of endpoint slacks, in
every mode at the ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` corners) by
``tools/timing_excerpts.py`` (``make timing-excerpts``). Slacks are in ns,
with extracted parasitics and 5% on-chip variation. A negative slack is a
miss.

Worst paths
-----------

The worst setup-side and hold-side check of each mode and corner, over
every endpoint (recovery and removal included).

=======  ======  ============  ==============================================  ===========================================================  =====
Mode     Corner  Check         Startpoint                                      Endpoint                                                     Slack
=======  ======  ============  ==============================================  ===========================================================  =====
func     slow    output setup  ``u_core.u_llr_tx.llr_data[31]$_DFF_PN0_``      ``llr_data[31]``                                             0.491
func     slow    hold          ``u_core.u_est_buffer.entry_data[67]$_DFF_P_``  ``u_core.u_est_buffer.u_ram_odd.u_macro``                    0.115
func     fast    setup         ``spi_sclk``                                    ``u_core.u_jtag_tap.boundary[22]$_DFFE_PP_``                 3.580
func     fast    hold          ``u_core.u_slot_buffer.addr[0][9]$_DFFE_PP_``   ``u_core.u_slot_buffer.g_bank[0].g_macro[0].u_ram.u_macro``  0.014
mbist    slow    output setup  ``u_core.u_llr_tx.llr_data[31]$_DFF_PN0_``      ``llr_data[31]``                                             0.491
mbist    slow    hold          ``u_core.u_est_buffer.entry_data[67]$_DFF_P_``  ``u_core.u_est_buffer.u_ram_odd.u_macro``                    0.115
mbist    fast    setup         ``spi_sclk``                                    ``u_core.u_jtag_tap.boundary[22]$_DFFE_PP_``                 3.580
mbist    fast    hold          ``u_core.u_slot_buffer.addr[0][9]$_DFFE_PP_``   ``u_core.u_slot_buffer.g_bank[0].g_macro[0].u_ram.u_macro``  0.014
shift    slow    output setup  ``u_core.u_jtag_tap.tdo_en$_DFF_NN0_``          ``tdo``                                                      1.672
shift    slow    hold          ``u_core.u_est_buffer.entry_data[67]$_DFF_P_``  ``u_core.u_est_buffer.u_ram_odd.u_macro``                    0.115
shift    fast    setup         ``spi_sclk``                                    ``u_core.u_jtag_tap.boundary[22]$_DFFE_PP_``                 3.580
shift    fast    hold          ``u_core.u_slot_buffer.addr[0][9]$_DFFE_PP_``   ``u_core.u_slot_buffer.g_bank[0].g_macro[0].u_ram.u_macro``  0.014
capture  slow    output setup  ``u_core.u_llr_tx.llr_data[31]$_DFF_PN0_``      ``llr_data[31]``                                             0.491
capture  slow    hold          ``u_core.u_est_buffer.entry_data[67]$_DFF_P_``  ``u_core.u_est_buffer.u_ram_odd.u_macro``                    0.115
capture  fast    setup         ``spi_sclk``                                    ``u_core.u_jtag_tap.boundary[22]$_DFFE_PP_``                 3.580
capture  fast    hold          ``u_core.u_slot_buffer.addr[0][9]$_DFFE_PP_``   ``u_core.u_slot_buffer.g_bank[0].g_macro[0].u_ram.u_macro``  0.014
=======  ======  ============  ==============================================  ===========================================================  =====

Port budgets
------------

The worst slack of each port group in the modes where the specification's
budget applies. Inputs count only paths into registers on the clock of the
port's own input delay. The delays are those of the SDC as sign-off read it
(maximum / minimum), and the budget is the specification's.

===========  =======  ======  =======  =========  =========  ========================  =======================
Ports        Mode     Corner  Clock    SDC delay  Budget     Setup slack               Hold slack
===========  =======  ======  =======  =========  =========  ========================  =======================
sample port  func     slow    smp_clk  9 / 2 ns   9 / 2 ns   8.065 (``smp_q[6]``)      1.176 (``smp_i[9]``)
LLR port     func     slow    llr_clk  5 / 0 ns   5 / 0 ns   0.491 (``llr_data[31]``)  2.116 (``llr_data[6]``)
TAP inputs   func     slow    tck      40 / 0 ns  40 / 0 ns  56.442 (``tms``)          0.602 (``tdi``)
TAP output   func     slow    tck      40 / 0 ns  40 / 0 ns  1.672 (``tdo``)           55.699 (``tdo``)
sample port  func     fast    smp_clk  9 / 2 ns   9 / 2 ns   9.363 (``smp_q[6]``)      1.540 (``smp_i[9]``)
LLR port     func     fast    llr_clk  5 / 0 ns   5 / 0 ns   3.858 (``llr_data[31]``)  0.644 (``llr_data[6]``)
TAP inputs   func     fast    tck      40 / 0 ns  40 / 0 ns  58.061 (``tms``)          0.086 (``tdi``)
TAP output   func     fast    tck      40 / 0 ns  40 / 0 ns  5.773 (``tdo``)           52.763 (``tdo``)
sample port  mbist    slow    smp_clk  9 / 2 ns   9 / 2 ns   8.065 (``smp_q[6]``)      1.176 (``smp_i[9]``)
LLR port     mbist    slow    llr_clk  5 / 0 ns   5 / 0 ns   0.491 (``llr_data[31]``)  2.116 (``llr_data[6]``)
TAP inputs   mbist    slow    tck      40 / 0 ns  40 / 0 ns  56.442 (``tms``)          0.602 (``tdi``)
TAP output   mbist    slow    tck      40 / 0 ns  40 / 0 ns  1.672 (``tdo``)           55.699 (``tdo``)
sample port  mbist    fast    smp_clk  9 / 2 ns   9 / 2 ns   9.363 (``smp_q[6]``)      1.540 (``smp_i[9]``)
LLR port     mbist    fast    llr_clk  5 / 0 ns   5 / 0 ns   3.858 (``llr_data[31]``)  0.644 (``llr_data[6]``)
TAP inputs   mbist    fast    tck      40 / 0 ns  40 / 0 ns  58.061 (``tms``)          0.086 (``tdi``)
TAP output   mbist    fast    tck      40 / 0 ns  40 / 0 ns  5.773 (``tdo``)           52.763 (``tdo``)
TAP inputs   shift    slow    tck      40 / 0 ns  40 / 0 ns  56.442 (``tms``)          0.602 (``tdi``)
TAP output   shift    slow    tck      40 / 0 ns  40 / 0 ns  1.672 (``tdo``)           55.699 (``tdo``)
TAP inputs   shift    fast    tck      40 / 0 ns  40 / 0 ns  58.061 (``tms``)          0.086 (``tdi``)
TAP output   shift    fast    tck      40 / 0 ns  40 / 0 ns  5.773 (``tdo``)           52.763 (``tdo``)
sample port  capture  slow    smp_clk  9 / 2 ns   9 / 2 ns   8.065 (``smp_q[6]``)      1.176 (``smp_i[9]``)
LLR port     capture  slow    llr_clk  5 / 0 ns   5 / 0 ns   0.491 (``llr_data[31]``)  2.116 (``llr_data[6]``)
TAP inputs   capture  slow    tck      40 / 0 ns  40 / 0 ns  56.442 (``tms``)          0.602 (``tdi``)
TAP output   capture  slow    tck      40 / 0 ns  40 / 0 ns  1.672 (``tdo``)           55.699 (``tdo``)
sample port  capture  fast    smp_clk  9 / 2 ns   9 / 2 ns   9.363 (``smp_q[6]``)      1.540 (``smp_i[9]``)
LLR port     capture  fast    llr_clk  5 / 0 ns   5 / 0 ns   3.858 (``llr_data[31]``)  0.644 (``llr_data[6]``)
TAP inputs   capture  fast    tck      40 / 0 ns  40 / 0 ns  58.061 (``tms``)          0.086 (``tdi``)
TAP output   capture  fast    tck      40 / 0 ns  40 / 0 ns  5.773 (``tdo``)           52.763 (``tdo``)
===========  =======  ======  =======  =========  =========  ========================  =======================
