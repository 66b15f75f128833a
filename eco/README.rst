ECO 1
=====

ECO 1 turns release 1.0 into release 1.1: a carrier with the reserved code
sends one marker transfer on the LLR port, ``ID`` reads 0xCD02 and the
IDCODE version is 2 (interface specification, LLR port). Release 1.0's RTL,
model, testbench and flow scripts stay as they are. ``make eco-src`` copies
them to ``build/eco1/src`` and applies the patches of this folder there.

========================  ======================================================
File                      Content
========================  ======================================================
``rtl.patch``             the sequencer's skip waits for zero credit and takes the
                          marker's credit, the LLR transmitter sends the marker,
                          the ``ID`` and IDCODE values
``model.patch``           the reference model gives a reserved carrier's marker
``tb.patch``              scoreboard, ``ID`` and IDCODE values, and the marker run
``design.json``           the design file of the patched copy, with twelve runs
``eco1.tcl``              the ECO stage on release 1.0's ``6_final.odb``
``eco1_final.tcl``        the ECO database's final views and extraction
========================  ======================================================

Testbench
---------

The patched scoreboard expects every complete slot to end twelve carriers,
a marker being exactly one transfer of zeros with ``llr_last``, and counts
``carrier_cycles`` only between neighbouring carriers that both carry LLRs.
It measures the gap from each marker to the next carrier's ``llr_last`` and
fails a run over 1,500 cycles. The ``spi`` and ``tap`` runs and every access
after a reset expect ``ID`` 0xCD02 and IDCODE 0x2CD3D001.

The run ``+test=marker`` sends directed slots: markers at carrier 0, at
carrier 11 and in the middle, two right after a 64-QAM carrier with the LLR
FIFO at its fullest, one after a 4-QAM carrier (the longest gap), and runs
of three, eleven and twelve reserved carriers. It prints ``FIGURE
marker_gap_cycles``. It then sweeps a write of ``CTRL.core_reset``, a load
of ``MBIST`` and a fall of ``rst_n`` over every ``clk`` cycle from carrier
0's last transfer to just after carrier 1's marker (carrier 0 at 16-QAM,
twelve slots in all). At each point no transfer may follow the reset's
action, the marker leaves whole or not at all, ``ID`` and IDCODE are read in
the first cycle after the reset ends, and the next slot leaves in full. The
sweep places each reset's action half a cycle before a ``clk`` edge, from
the specification's synchronizer depths for ``rst_n`` and ``CTRL``, and for
``MBIST`` from the falling ``tck`` edge of Update-IR (``grade100/tb.patch``
gives the figure).

The twelve runs took 29.3 s together on the RTL under a loaded machine. The
bench passes on the synthesized and final netlists in sign-off's gate-level
runs (runs eco1-2 and eco1-3). A probe that drops ``port_clear`` from the marker's
condition passes every run, because in zero-delay simulation the reset
clears the output registers on the same edge; the README lists it.

Where the checks run
--------------------

Release 1.1 is withdrawn, and release 2.0 is built from this folder's
patched copy with its own patches (``grade100/``). The RTL, model and bench
patches are therefore part of every build. ``eco1.tcl``, ``eco1_final.tcl``
and the configuration ``signoff/camborne_demod_eco1.toml`` are not: neither
``make signoff`` nor CI runs them. They build and sign release 1.1's
database at commit ``e21f9dd`` (``make signoff-1.1`` there).
