Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each row gives
a failing case that was shown, its severity, the fix now in the specification
and the run that must show the fix works. Rows R22 to R24 come from a second
review of the plan. R25 comes from the failing case of run signoff-4 and
the floorplan change that answers it. A serious fault breaks a function or a target, and a minor
one a size, a margin or an open decision.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The modulation codes were decoded on the fill side only. The next
       slot's header arrives 40 ns after a slot ends, while that slot is
       still demapped for about 167 us, so a carrier coded 4-QAM is demapped
       as 64-QAM when the next slot codes it so (1,149 transfers instead of
       383, ``llr_last`` misplaced).
     - serious
     - Each bank has its own 24-bit code register, read only while that bank
       is the read bank.
     - ``test=workload`` with back-to-back slots whose codes differ on every
       carrier, checked carrier by carrier against the model.
     - passed on the RTL (sign-off bench, commit ``4d93e61``)
   * - R2
     - With ``llr_clk`` matched to the data, both leave on one edge through
       equal pads (1.13 to 1.44 ns fast, 3.25 to 3.40 ns slow at 5 pF). With
       5% OCV the receiver's 0 ns hold fails by about 0.5 ns at both corners,
       while setup has 5.7 ns spare.
     - serious
     - The data changes a planned offset after ``llr_clk`` (about 1.5 ns at
       the fast corner), made by an earlier ``llr_clk`` tap or by delay
       cells.
     - Sign-off output hold on ``llr_*`` at the fast and slow corners, and
       the flow's timing report after clock tree synthesis.
     - passed in sign-off run signoff-8: output hold +0.644 ns at the fast corner and +2.116 ns at the slow one
   * - R3
     - The virus first fills a slot (392 us at 50 MHz) and then processes it
       for about 167 us. Averaged over the whole run its power is about 40%
       of the processing power, so IR drop would be signed off on the wrong
       load.
     - serious
     - The virus prints ``power_from_ns`` and ``power_to_ns``, and the
       sign-off power window and the power-ratio script take the processing
       window from them.
     - The workload window in the sign-off report equals the printed window,
       and the power is compared with and without it.
     - passed: sign-off's power window in signoff-8 is the printed 392,245 to 559,307 ns; the project's ratio script reads the virus at 1.350 times the workload on the final netlist of signoff-8 (48.993 against 36.295 mW)
   * - R4
     - Loading ``MBIST`` in mid-slot changes ``A_BIST_EN`` while ``A_MEN`` is
       1, against the macro's rule of no access one cycle before and after,
       and the datapath resumes on overwritten buffers.
     - serious
     - The BIST holds the core and sample sides in reset, keeps both memory
       enables at 0 for two cycles around each ``A_BIST_EN`` change, drives
       ``A_BIST_EN`` from a ``clk`` register and drops the slot with
       ``STATUS.bist_abort``.
     - ``test=mbist`` started and ended in mid-slot, and an assertion in each
       SRAM wrapper on the enables around ``A_BIST_EN``.
     - passed on the RTL (sign-off bench, commit ``4d93e61``); the wrapper assertions ran in every run
   * - R5
     - ``test_mode`` was cleared only by ``trst_n``, whose pad has no pull
       resistor. With ``trst_n`` high and ``tck`` idle, ``test_mode`` powers
       up at random and the four-state run leaves every reset unknown.
     - serious
     - ``rst_n`` also clears ``test_mode`` and the BIST request. In test mode
       the internal resets are held inactive and ``rst_n`` stays high. The
       board holds ``trst_n`` low whenever the TAP is unused.
     - Four-state Icarus run, and a bench run with ``trst_n`` high, ``tck``
       stopped and ``rst_n`` alone.
     - passed: bench run with ``trst_n`` high and ``rst_n`` alone, and the four-state Icarus run (``tools/reset_xcheck.py``) on the RTL and the final netlist
   * - R6
     - A reset of one domain cleared one FIFO pointer. With both pointers at
       13, the read side then sees (0 - 13) mod 32 = 19 stale entries, or the
       write side overflows.
     - serious
     - The sample FIFO is reset as one unit with a two-way handshake. The
       sample port accepts nothing until both sides are released, and the
       slot writer drops input until the next ``smp_start``.
     - Each one-side reset at every pointer value and every ``clk`` phase
       against ``smp_clk``, with the scoreboard checking that no word from
       before the reset is stored.
     - passed on the RTL for random pointer values and phases in ``test=reset_ctrl`` and ``test=reset_chip``; not swept over every pointer value
   * - R7
     - With the scan-out mux selected by ``test_mode``, ``capture`` timed the
       chain tails at ``llr_data`` against ``llr_clk`` at 11.428 ns, the
       ``smp_clk`` chain included (2.86 ns apart at best), and the
       equivalence check could not switch the mux off.
     - serious
     - The scan enable selects the mux, so ``capture`` times the functional
       registers and only ``shift`` times the chain tails.
     - Sign-off timing in ``capture`` and ``shift``, and equivalence with
       only the scan-enable cell held.
     - passed in signoff-8: hold and setup in ``shift`` and ``capture`` at every corner, and equivalence passes with only the scan-enable cell's input held
   * - R8
     - Lane steps that wait at issue for the new phasor give 10 to 13 idle
       cycles a symbol time and up to 1,262 cycles a carrier, over the 1,250
       limit.
     - serious
     - The phase loop takes at most 6 cycles, and the first step of each
       symbol time is issued on a fixed count of the 36-cycle period. The
       derotator asserts that the phasor carries the current symbol index.
     - Derotator assertion, and ``carrier_cycles`` from ``test=workload`` and
       ``test=virus`` (about 1,190).
     - passed on the RTL: no assertion fired, ``carrier_cycles`` 1,193
   * - R9
     - A 64-QAM step gives 12 LLRs, so some cycles complete two words. A FIFO
       that takes one word a cycle gives about 1,326 cycles a carrier.
     - serious
     - The LLR FIFO's write side takes up to two words a cycle.
     - ``carrier_cycles`` from ``test=virus``.
     - passed on the RTL: ``carrier_cycles`` 1,193 in ``test=virus``
   * - R10
     - A stall from the LLR FIFO's tail would freeze the lanes through many
       clock gates across 2 mm, or reach the estimate-buffer arbiter a cycle
       late, so a write and a read meet on one single-port 256x64.
     - serious
     - A step is issued only with credit for every LLR in flight and its own,
       so nothing after issue stalls.
     - Assertion that no estimate macro sees a read and a write in one cycle.
     - passed on the RTL: the assertion never fired
   * - R11
     - The SRAM input hold is about 1.0 ns (``A_DIN``, ``A_BM``) and 0.87 ns
       (``A_ADDR``) at the slow corner, so every macro input needs delay that
       was not counted.
     - minor
     - The SRAM clock pins are tapped about 0.7 ns early, and delay cells
       cover the rest.
     - Sign-off hold at the SRAM pins, and the placed cell count after hold
       repair.
     - passed in signoff-8: hold at every SRAM pin at every corner (worst +0.020 ns); the SRAM clock pins are reached 1.67 to 2.34 ns after the pad against 2.19 to 2.68 ns for the registers
   * - R12
     - The die was sized without the bond pads and seal-ring offset (70 + 70
       um a side) and the fillers beside supply pads. It needs at least 3.92
       mm, not 3.65 mm.
     - minor
     - The die is about 3.95 mm square.
     - Floorplan step and the CI floorplan script.
     - passed: die 3,944 um, floorplan check on the placed database
   * - R13
     - The bank columns were 784 um wide for macros of 784.48 um.
     - minor
     - The columns are 785 um wide.
     - CI floorplan script.
     - passed: floorplan check on the placed database
   * - R14
     - Address bit 7 read as current or next carrier makes the lanes read
       stale estimates after each carrier change, and column 4 did not fit
       bits 6:5.
     - minor
     - Bit 7 is the carrier index mod 2 and bits 6:5 the column div 2.
     - Multi-carrier run with a different channel phase on each carrier.
     - passed on the RTL (sign-off bench, commit ``4d93e61``)
   * - R15
     - With lane l on subcarriers 24l to 24l + 23, a step needs two words
       from one single-port macro.
     - minor
     - Lane l takes subcarrier ``LANES`` x s + l at step s.
     - Comparison with the model.
     - passed on the RTL (sign-off bench, commit ``4d93e61``)
   * - R16
     - Skipping a reserved carrier in the estimator can put both slot-buffer
       read ports on one macro (carriers 4 and 8).
     - minor
     - Every carrier is estimated in order, and a reserved one gets no lane
       steps or LLRs.
     - Slot with three consecutive reserved codes.
     - passed on the RTL (``test=slot_errors``)
   * - R17
     - Carrying a carrier's phase into the next slot adds old phase to an
       exact sync estimate.
     - minor
     - The phase restarts in every slot, and the integrator is kept for each
       carrier.
     - Two-slot run with a phase step between the slots.
     - passed on the RTL (``test=slot_errors``)
   * - R18
     - ``carrier_cycles`` had no definition, and sign-off reads its bench
       figures from the run that is the power workload.
     - minor
     - The figures are defined in the specification, and the virus prints
       them and is the power workload.
     - Sign-off goals check.
     - passed: the bench figures are read by sign-off
   * - R19
     - The 64-QAM budget left out the carrier change and the sync column.
     - minor
     - The lanes skip symbol time 0, and a carrier takes 1,188 cycles plus
       the carrier change.
     - ``carrier_cycles`` from ``test=virus``.
     - passed on the RTL: ``carrier_cycles`` 1,193 in ``test=virus``
   * - R20
     - An asynchronous clear of the LLR output registers can tear a word
       inside the receiver's capture window.
     - minor
     - The output registers clear synchronously (see also R23).
     - Reset runs in traffic, checking every transfer at the port.
     - passed on the RTL (``test=reset_ctrl``, ``test=reset_chip``)
   * - R21
     - The estimator's write queue, write-through on the estimate macros, and
       the estimate format for two and three lanes were left open.
     - minor
     - The queue stalls the estimator when full and is empty before a carrier
       change, a write never sets ``A_REN``, and one format of at most 21
       bits an estimate serves both lane counts.
     - Comparison with the model at two and three lanes.
     - passed on the RTL at two lanes against the model; three lanes only in a unit test
   * - R22
     - The virus cannot draw 1.2 times the workload when both are taken over
       a processing window. With the LLR port binding at 64-QAM the
       all-64-QAM virus issues about 0.67 lane steps a cycle, fewer than a
       4-QAM or 16-QAM carrier (0.80).
     - serious
     - Every modulation is paced to 36 cycles a symbol time (1,188 a
       carrier), so no normal slot loads the lanes more than the virus. The
       workload's power is averaged over whole slot periods and the virus's
       over its processing window.
     - The virus-to-workload power ratio script on the final netlist, and
       ``carrier_cycles`` from the bench.
     - ``carrier_cycles`` 1,193 on the RTL and the final netlist; the virus draws 1.350 times the workload's core power on the final netlist of signoff-8 (48.993 against 36.295 mW)
   * - R23
     - An asynchronous assertion of ``rst_n`` could tear an LLR word with
       ``llr_valid`` high, because the FIFO pointers and the output
       registers' synchronous clear change at different times.
     - serious
     - The core-side reset is asserted synchronously to ``clk``. The LLR
       output registers clear first, at a transfer boundary, and the logic
       that feeds them one cycle later. ``CTRL.core_reset`` follows the same
       order.
     - Bench reset runs checking every transfer around a reset (RTL), and
       sign-off recovery and removal timing of the reset.
     - bench reset runs passed on the RTL and on the first routed netlist (signoff-1); recovery and removal passed in signoff-8 at every corner
   * - R24
     - After a reset in mid-carrier, a decoder that frames on ``llr_last``
       cannot find the carrier boundary again.
     - serious
     - The port is idle for at least 8,192 ``clk`` cycles before the first
       transfer of a slot that follows a reset or memory test, and never that
       long inside a slot. The decoder discards an unfinished carrier after
       that gap.
     - The bench's LLR monitor, which frames only by ``llr_last`` and the
       8,192-cycle rule.
     - passed on the RTL: the monitor frames only by ``llr_last`` and the idle rule
   * - R25
     - Signoff-4 missed setup by 0.199 ns on five lane endpoints and the
       slow-corner slew limit on 54 pins. The two 256x64 macros stood 400 um
       apart in the middle of the centre column, the lanes did not fit
       between them and their logic wrapped round both 784 um macros: nets of
       292 and 319 um half perimeter were routed 1,083 and 1,253 um, and the
       sequencer's modulation code reached both lanes' demappers through
       ``sg13g2_buf_1`` trees at 0.14 to 0.28 pF.
     - serious
     - The gap between the pin edges is sized for the lanes, the phase
       tracker and the LLR transmitter at the placement density (1,000 um,
       specification, floorplan), and each lane registers its own copy of
       the code one cycle after the sequencer (specification, lane schedule
       and throughput).
     - The placed layout picture and global route of the new floorplan, the
       lane's code assertion in every bench run, and sign-off timing and
       electrical checks on the final layout.
     - bench passes with the assertion; on the final layout setup, slew and
       load pass at every corner in signoff-8

ECO 1
-----

The ECO 1 section of the specification (the reserved-carrier marker of
release 1.1) was reviewed in the same way against the requirements and the
released design, by working cases through the sequencer, the credit count,
the scan chains and the layout. Each fault was checked against the RTL and
the testbench before it was taken into the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Carrier 4 reserved, carrier 5 coded. Carrier 5's estimation can
       start only once the lanes have issued carrier 3's last step, so it
       starts about 255 cycles later than after a carrier with LLRs, and its
       ``llr_last`` comes about 1,430 cycles after the marker. Counted as
       consecutive carriers, the marker and carrier 5 break the 1,250-cycle
       limit of the workload run although nothing became slower.
     - serious
     - The 1,250-cycle limit applies between consecutive carriers that both
       carry LLRs, as in release 1.0, and the interface specification
       states the longer gap after a marker (LLR port, throughput).
     - The ECO bench's workload and virus runs (``carrier_cycles``,
       ``slot_latency_cycles``) and the directed marker run, which measures
       the gap from a marker to the next ``llr_last``.
     - closed: marker gap 1,473 cycles at most; ``carrier_cycles`` 1,196
       (workload) and 1,193 (virus), ``slot_latency_cycles`` 14,619; bench
       and goals pass in rebuild-3 and release-1.1
   * - E2
     - The marker held in a spare flop. The spare flops are not scan flops
       and their reset is held off in test mode, so after a shift the flop
       holds an unknown value that reaches the chained ``llr_valid``,
       ``llr_last`` and credit registers, and faults on the marker gates are
       never detected. The floorplan check leaves spare flops out of its
       full-scan count, so it would still pass.
     - serious
     - No flop is added. The marker is sent from the registered skip
       (``status_reserved``), which is on a scan chain; the skip of a
       reserved carrier waits until the credit count is zero, so every LLR
       in flight has left, and the skip takes the marker's 8 LLRs of
       credit.
     - Scan shift on the ECO database with the 20 chains at release 1.0's
       lengths; sign-off's ``frozen`` check (placement unchanged, and each
       added cell named, none of them a flop).
     - no flop added (the 27 new cells are 22 muxes, 3 buffers and 2
       diodes); 20 chains at 260 to 384 shift on the ECO database in
       eco1-2, eco1-3 and rebuild-3
   * - E3
     - A spare flop joined to the nearest ``clk`` leaf. Leaves are built
       with eight sinks, the kit's fanout limit, so a ninth load fails the
       fanout check, a leaf under a clock gate loses the marker while the
       gate is off, and a centre leaf arrives up to 0.65 ns early and takes
       the ``clk`` skew past 0.6 ns.
     - minor
     - Removed with E2: no flop joins the tree.
     - Clock insertion and skew on the ECO database; sign-off's fanout and
       ``frozen`` clock-tree checks.
     - ``clk`` 2.697 ns and 0.508 ns, ``smp_clk`` 2.032 ns and 0.581 ns; the
       tree unchanged; no fanout miss (eco1-3, rebuild-3)
   * - E4
     - The new nets run from the spare groups in the centre to the LLR
       output registers in the east strip, 1.5 mm or more. The flow mends
       antennas with diodes (close-1 added 50 for 87 rerouted nets), no
       spare group holds a diode, and a new cell breaks the base-layer part
       of the ``frozen`` check.
     - minor
     - The ECO stage checks the antennas of the nets it routed and mends
       them by a hop to a higher layer beside the gate input. A diode that
       is still needed is a named exception of the ``frozen`` check with
       its reason.
     - Sign-off's ``antenna`` and ``frozen`` checks of the ECO
       configuration.
     - closed in eco1-3: of five nets over the ratio after routing, lifted
       guides mended three, and a diode beside the LLR register's D pin each
       of the two marker nets (``ANTENNA_451``, ``ANTENNA_452``); no net
       over the ratio. The diodes, the other new cells and the fill they
       displace are named exceptions of the ``frozen`` check, which keeps
       base layers and passes (eco1-3, ``--only frozen``; eco1-4). The
       one-site fill that now closes the gaps beside the new cells
       (``eco1_fill_*``, after eco1-4's pSD.b marker) is named too, and
       with it DRC finds no counted marker and ``frozen`` passes with 182
       named changes (rebuild-3)

Release 2.0 (the 100 MHz grade)
-------------------------------

The section of the specification that plans the 100 MHz grade was reviewed
against the requirements and the records of the released design, for faults
against the budgets and limits, at the corners and at mode changes. Each
fault was checked against the records, constraints and scripts before it was
taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A forwarded clock launched from a register clocked by ``clk`` can
       change only once per 10.0 ns, so ``llr_clk`` would run at 50 MHz:
       the decoder gets every second word, or each word held two cycles
       takes a 64-QAM carrier to about 2,298 cycles against 1,250, and the
       ``-divide_by 1`` generated clock is no longer true.
     - serious
     - ``llr_clk`` stays ``clk`` itself, taken from the leaf that clocks the
       LLR output register nearest its pad through the ``llr_tx`` clock
       buffer beside that leaf's driver, and leaves through a pad of the
       data pads' type with the same ``sg13g2_buf_16`` driver; three delay
       cells in front of each data pad's driver set the offset, derived in
       the integration notes.
     - Sign-off port budgets of ``camborne_demod_100`` at both corners in
       ``func``, ``mbist`` and ``capture``; the virus run's
       ``carrier_cycles``.
     - closed: on the grade's final database (g100-tap-1), sign-off's port
       budgets give +0.877 ns setup at the slow corner and +0.282 ns hold at
       the fast corner in ``func``, ``mbist`` and ``capture``, and
       ``carrier_cycles`` is 1,193 (g100-signoff-2, and the release run
       g100-release-1)
   * - G2
     - Judged at placement with ideal clocks, the SRAM read registers and
       the LLR pins read about -0.15 and -1.23 ns at 10.0 ns, because their
       early tap and offset come only with the tree; a pipeline stage on
       the read path would change the 4-cycle read latency of the lane
       schedule, and repair would spend area chasing both.
     - serious
     - Pipeline changes are decided on register-to-register slack after the
       tree with propagated clocks; the SRAM reads and the LLR pins are
       judged only after the tree.
     - The grade's placement and clock tree records (``make
       g100-report-paths``, ``tools/path_report.tcl``); sign-off ``slack``.
     - closed: at placement the reads read -0.146 ns and the LLR pins -0.370
       ns with register to register at +0.926 ns (g100-place-1); after the
       tree register to register is +0.724 ns (g100-cts-6) and +1.227 ns
       (g100-tap-1), so no pipeline change was made; sign-off's ``slack``
       passes in every mode and corner with +0.047 ns at worst
       (g100-signoff-2, g100-release-1)
   * - G3
     - ECO 1 added 27 cells, not 22: besides the muxes, 3 buffers for a
       ninth load and 2 diodes on the marker nets, which ran 1.8 mm from
       the centre spares to the east strip. Spares only in the centre would
       need new diodes again, and a spare flop with its clock and reset
       tied low shifts nothing on a chain.
     - minor
     - Six muxes and one antenna diode a group; five groups along the east
       strip beside the LLR output registers and more beside any control
       unit's register beyond reach; the spare flops are scan flops on the
       chains, clocked from a tree leaf within the fanout limit, reset tied
       high, no do-not-touch mark.
     - The floorplan check's spare count and reach (every control unit's
       registers within 300 um of a spare mux, and 22 spare muxes within
       300 um of the sequencer); the scan shift check on the grade's
       database with the spare flops on the chains.
     - closed: on the grade's final database the floorplan check counts 48
       groups of 912 cells, every control unit within 246 um of a spare mux
       and 24 spare muxes within 300 um of the sequencer, with full scan and
       the 48 spare flops on the chains, and the scan shift check passes on
       all 20 chains (g100-tap-1)
   * - G4
     - ``constraints/ports.sdc`` bounded ``rst_n``, ``trst_n`` and
       ``spi_miso`` with a literal 11.428 ns whose reason is one core
       period, so a grade that changes only the clock period keeps an untrue
       reason. Every make stamp of release 1.0 and ECO 1 hashes the
       constraint files, so changing their text reruns both builds.
     - minor
     - The bounds read the core period variable (``core_period``); the
       four-state bench stays at its locked 11.428 ns, which a zero-delay run
       does not depend on; one rebuild of release 1.0 and ECO 1 shows their
       final netlists and databases unchanged.
     - That rebuild's record; sign-off ``exceptions`` and ``sdc`` of every
       configuration.
     - closed: an early sign-off run of release 1.0 reads the same effective
       SDC as rebuild-3 in every mode and corner; rebuilt from placement on
       commit ``1dcb98a``, release 1.0's and ECO 1's final netlists and
       databases are byte-equal to rebuild-3's (g4-rebuild-1), and release
       1.0 rebuilt from scan stitching on the later clock tree and ECO
       settings again (g4-rebuild-2); the grade's ``exceptions`` and
       ``sdc`` pass (g100-signoff-2, g100-release-1); releases 1.0 and 1.1
       are withdrawn and were not run again on these files
   * - G5
     - The +1.452 ns internal slack is release 1.1's (rebuild-3), not
       release 1.0's, and the +0.75 ns SRAM read margin assumed a 0.7 ns
       lead where the macro tree arrives about 0.6 ns ahead, about +0.45 ns
       less the on-chip variation of unshared branches.
     - minor
     - Figures cited from their runs; the read margin stated as about
       +0.45 ns, and set per macro by the clock tree (the macro's clock tap,
       then the SRAM lead step where a macro still needs one).
     - The grade's clock tree record: read slack per macro at the slow
       corner.
     - closed: a lead made of delay cells in front of the read registers
       closed the reads but broke the clock's skew (1.724 ns, g100-eco-1);
       with the macros' clocks tapped nearer the pad and no read-register
       lead (g100-cts-6), the slot buffer's reads have +0.381 to +1.096 ns
       per macro on the final extraction at the slow corner and ``clk``'s
       skew is 0.473 ns (g100-tap-1); sign-off's ``slack`` passes
       (g100-signoff-2, g100-release-1)
