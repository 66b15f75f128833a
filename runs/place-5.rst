place-5: estimate pair 1,000 um apart, judged at placement and global route
===========================================================================

Signoff-4 missed setup by 0.199 ns on five lane endpoints and broke the
slow-corner slew limit on 54 pins. The two 256x64 estimate macros stood
400 um apart in the middle of the centre column, so the lanes, which do not
fit in that gap, were placed round both 784 um macros. Lane nets of 292 and
319 um half perimeter were routed 1,083 and 1,253 um, and the sequencer's
modulation code reached the two lanes' demappers through ``sg13g2_buf_1``
trees. Signoff-4's global route read -1.525 ns before repair.

Fix
---

The gap is sized from the cell area of the lanes, the phase tracker and the
LLR transmitter (76% of the synthesized cells, about 684,000 um2 of the
routed chip's cell area) at the placement density of 0.55 over the 1,250 um
between the bank columns' keep-outs, which gives about 995 um. The pair now
stands 1,000 um apart (specification, floorplan). Each lane also registers
its own copy of the modulation code (specification, lane schedule and
throughput). No placement region or guide is used: the placed picture below
shows the lanes' logic as one block between the two pin edges, with the
estimator and sequencer north of the odd macro and a little logic beside the
even macro's east end.

.. image:: ../doc/placement.png

The same run also placed the spare cells (41 groups of 13 cells, inputs tied,
after the scan stitch) and built the clock tree with the new skew step
(cts-2 below).

Figures
-------

Slow corner with 0.35 ns setup uncertainty and 5% OCV, wires estimated from
placement (place, tree) or from the global route. Hold at the fast corner.
Both runs from the flow's own stage logs.

============================  ===============  ===============
Figure                        signoff-4 flow   place-5
============================  ===============  ===============
place, WNS (ideal clocks)     +0.205 ns        +0.451 ns
clock tree, WNS after repair  +1.582 ns        +1.498 ns
global route, before repair   -1.525 ns        +1.085 ns
global route, after repair    +0.074 ns        +1.392 ns
global route, hold            +0.021 ns        +0.032 ns
global route overflow         0                0
Metal2 / Metal3 usage         not recorded     12.9% / 12.5%
utilization at global route   not recorded     54%
============================  ===============  ===============

The congestion report of the global route (``5_1_grt.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1154218        148621           12.88%             0 /  0 /  0
   Metal3         1804113        224770           12.46%             0 /  0 /  0
   Metal4         1892120         93915            4.96%             0 /  0 /  0
   Metal5         2417506         47214            1.95%             0 /  0 /  0
   Total          7267957        514520            7.08%             0 /  0 /  0

The global route's electrical report (slow and fast corners loaded) lists no
slew or load miss but on the output pads' pad pins, which carry the board's
5 pF and are listed under ``[[timing.macro_pin]]``, and two fanout misses of 9
and 11 on placement repair buffers, which the ECO's ``repair_design`` takes.
With setup at +1.392 ns, no overflow and no slew or load miss, the run went on
to detailed routing.

Not judged here: extracted timing, the typical corner, antennas and DRC,
which come from sign-off on the final layout.
