cts-1: clock tree insertion and skew
====================================

The first tree came from the tree builder with ``sg13g2_buf_4`` to
``sg13g2_buf_16`` every 100 um and leaf clusters of eight. Placement repair
had left a buffer named ``split`` on the ``clk`` root, and the builder skipped
that net::

    [WARNING CTS-0105] Net "core_clk" already has clock buffer split. Skipping...

Half the ``clk`` registers then hung on one unbuffered net and the slow corner
showed 5.33 ns of latency against 1.54 ns. With the stray buffer removed the
tree was built, but ``tools/clock_insertion.tcl`` still failed it (3.954 ns
insertion, 1.027 ns skew). The latest path had twenty ``sg13g2_buf_16``
stages of about 0.12 ns each, and the pad drove the 1.5 mm wire to the tree
root with a 0.98 ns edge, which cost the root buffer 1.13 ns.

Each trial below started from the same stitched placement (``3_5_scan.odb``)
and was measured by the same script at the slow corner, with wires estimated
from placement at the platform's clock wire resistance (no extraction yet).

======  ==============================================  =========  ======  =======
Trial   Change                                          Insertion  Skew    smp_clk
======  ==============================================  =========  ======  =======
first   buffers every 100 um, clusters of 8 in 60 um    3.954      1.027   2.497
A       every 200 um, only buf_8 and buf_16             3.853      0.906   3.124
B       every 300 um, clusters in 100 um                3.695      0.875   3.124
E       B with a buf_16 at each clock pad               3.472      0.875   2.776
F       E with delay buffers on the early leaves        3.969      1.230   2.393
G       every 150 um, clusters in 50 um, trunks         3.969      1.230   2.393
======  ==============================================  =========  ======  =======

Trials C and D put the pad buffer in before the tree builder, which then skipped the root for the same reason as the first tree (CTS-0105), so the pad buffers go in after it. F and G do not share a cause. F inserted 1,275 buffers in its first round and
3,276 in its second while the latest arrival moved from 2.43 to 2.98 ns, so it
was stopped. G's stages every 150 um doubled the tree's depth. The flow keeps
B's tree with a pad buffer and repeaters at most 400 um apart on each trunk
from the pad to a tree root, which took the pad-to-root delay from 1.24 to
about 0.6 ns.

On the clock-tree database of the flow (``4_cts.odb``) the script reads 3.390
ns insertion and 0.958 ns skew for ``clk`` and 2.405 ns and 0.414 ns for
``smp_clk``. The SRAM clock pins are reached at 2.02 to 2.48 ns, ahead of the
registers. The skew of ``clk`` misses the 0.6 ns target, with the latest
registers in the east strip and the earliest next to the tree root in the
centre. The final figures come from extracted parasitics and are in the
README.
