eco1-1: mapping ECO 1 onto the spare gates of release 1.0
=========================================================

ECO 1 adds the reserved-carrier marker, the ``ID`` value 0xCD02 and IDCODE
version 2 to release 1.0's final database (``build/flow/6_final.odb`` of
commit ``a1a04e6``, rebuilt in run rebuild-1). This record covers the
development runs of the ECO stage (``eco/eco1.tcl``): each patch was written
into the database, and sign-off's ``equiv`` check compared the result with
the synthesis of the patched RTL (``build/eco1/synth/1_synth.v``), before
any routing was judged.

Changed registers
-----------------

Sign-off's ``equiv`` check run on release 1.0's unchanged database against
the patched synthesis lists the registers whose next state the patch
changes, 41 of 5,561:

=========================================  =================================
Registers                                  Why
=========================================  =================================
``carrier_seq``: ``state[1:3]``,           the skip of a reserved carrier
``carrier``, ``lane_done``, ``symbol``,    now waits for the credit count
``step``, ``step_phase``, ``word``,        to reach zero
``status_reserved``
``carrier_seq``: ``credit[3:8]``           the skip takes 8 LLRs of credit
``llr_tx``: ``llr_valid``, ``llr_last``    the marker transfer
``spi_regs``: ``read_data[1:0]``           ``ID`` 0xCD02
``jtag_tap``: ``idcode[29:28]``            IDCODE version 2
=========================================  =================================

Patch, attempts
---------------

The synthesized logic has no net that carries the skip alone. The D net of
``status_reserved`` is the skip decision, a nor2 of an estimate-ready term and
a reserved-in-WAIT term, and both terms and the skip net itself also feed the
issue of carriers with LLRs.

====  ==========================================  ==============================
Try   Patch                                       ``equiv``
====  ==========================================  ==============================
1     the skip net gated by credit zero, for      86 registers differ: the issue
      all its loads                               logic reads the skip net too
2     the estimate-ready net gated for a          92 registers differ: synthesis
      reserved carrier with credit in use         shares that net's terms with
                                                  the rest of the sequencer
3     a hold mux in front of each of the 28       27 differ: every hold took the
      sequencer registers that the skip moves     same spare mux (the spare
                                                  search did not mark its picks)
4     as 3, picks marked                          ``state[3]`` differs
5     as 4, ``state[3]`` held at ``state[3]``     pass, 6 of 6 items
      and not drained, as the patched synthesis
      computes it in every state
====  ==========================================  ==============================

The patch that passed works on register inputs only. While a reserved
carrier's skip is held back (old skip and credit in use), each of the 28
registers takes its own value through a spare ``mux2_2``, and the select
reaches the muxes through four spare ``buf_4``, one for each quarter of
them. ``state[3]`` (DRAIN) is the exception: the patched synthesis computes
it as ``state[3]`` and not drained in every state, also those that the
one-hot encoding never reaches, so its hold value is that term, taken from
the a21o that computes the flop's D. The credit count is patched on bits 3
to 8 (an xor2 and five and2 gates), the marker by two muxes in front of
``llr_valid`` and ``llr_last``, ``ID`` by two xor2 gates on ``read_data[1:0]``
when the header of a read of address 0 completes, and IDCODE bits 28 and 29
by exchanging their D cones (three cells each), with no new gate.

Routing, attempts
-----------------

===========================================  ========================================
Run                                          Result
===========================================  ========================================
``repair_antennas -jumper_only`` before       the router stopped in its first pass
detailed routing, fill cells in place         with DRT-1231 (no access point on
                                              ``spare_0_8/A1``) and 3,380 violations
as above, group 0 left out, fill cells        DRT-1231 on a scan input and a spare
taken out and put back                        input, 4,400 violations
full global route in place of the             DRT-0222: three tie cells whose every
incremental one                               load went to the patch drive a net with
                                              no load
no jumpers before routing, unloaded tie       routed: 0 violations after the third
nets removed, fill cells out and back         pass, 6 nets over the antenna ratio
``repair_antennas -jumper_only`` on the       GRT-0012 found 4 violations and no
routed database, after a global reroute      jumper was added; the same 6 nets
of the 6 nets                                 stayed over the ratio
===========================================  ========================================

The stage now keeps the fill cells out while it routes and puts them back
under their own names and places, removes the nets of tie cells left
without a load, and leaves spare group 0 unused. The antenna ratios of the
new nets are not mended yet (see the next run's record).
