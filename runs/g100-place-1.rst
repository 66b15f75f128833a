g100-place-1: the 100 MHz grade synthesized and placed at 10.0 ns
=================================================================

The grade's first run: ``make g100-place`` at seven threads from an empty
``build/g100`` (commit ``1dcb98a`` for the flow; the stage scripts up to
placement are release 1.x's, unchanged), with synthesis mapped for 10.0 ns
(``ABC_CLOCK_PERIOD_IN_PS`` 10000) and every stage reading the constraints at
``CORE_PERIOD_NS`` 10.0. Release 1.0's pad ring, die, macro places and
orientations are the start; no macro moved.

What the tools printed
----------------------

::

  floorplan: removed 45075 synthesis buffers
  place: slow corner WNS -0.370 ns, TNS -73.849 ns, fast corner hold -0.152 ns
  Design area 4930080 um^2 53% utilization.

Release 1.0's placement, from the rebuild of the same commit's stage scripts
at 11.428 ns (run g4-rebuild, the same log lines)::

  floorplan: removed 44747 synthesis buffers
  place: slow corner WNS 0.451 ns, TNS 0.000 ns, fast corner hold -0.233 ns
  Design area 4927059 um^2 53% utilization.

Synthesis at 10.0 ns gave 90,745 cells with ABC's buffers (release 1.0:
90,089) and the same chip area within 0.02% (6,552,899 against 6,553,816
um2 in Yosys's count, SRAMs included), so the grade's logic fits the same
outline at the same placed utilization.

Paths at placement
------------------

With ideal clocks at the slow corner, the worst endpoints by kind
(``/tmp`` query on ``3_place.odb`` with the flow's estimate; the kinds are
the ones that review row G2 names):

==========================  =======  ====================================================================
Kind                        Slack    Worst path
==========================  =======  ====================================================================
LLR pins                    -0.370   ``llr_valid`` output register to ``llr_valid``
boundary register           -0.227   the ``clk`` pin as data into ``boundary[60]``, bounded to one period
SRAM read                   -0.146   bank 0 macro 1 ``A_DOUT[42]`` to its wrapper register
register to register        +0.926   ``slot_buffer.read_bank`` to ``carrier_seq.lane_done[1]``
==========================  =======  ====================================================================

The three negative kinds are the ones that the clock tree settles: the LLR
pins get their offset and the SRAMs their early tap only in the tree stage
(about -1.23 and -0.15 ns were expected here), and the ``clk`` pin reaches
``boundary[60]`` through the unbuffered clock net until the tree is built.
The worst path that the tree does not change has 0.926 ns to spare, so no
RTL pipeline change is called for at this stage; it is judged again after
the tree (review row G2).

Decision
--------

Go on to scan stitching and the clock tree with this placement.
