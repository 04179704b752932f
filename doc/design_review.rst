..
   ----------------------------------------------------------------------------
   design_review.rst
   Review findings against the plan and their fixes
   ----------------------------------------------------------------------------

##############################################
bolan_rrx design review
##############################################

==============================================
1 Findings
==============================================

Each row below is a case that failed when worked through the plan, with its
severity, the fix now in the specification, and the testbench run or flow
report that covers it. R1 to R14 come from the review of the plan before design
work. R15 to R19 come from a second review of the plan, and their fixes are the
decisions recorded in the specification. R20 to R25 come from a review of
the clock plan after release 1.1 (sections 7.1 to 7.4: gates at the hub,
three-stage trees, balancing to the latest pin, the scan clock delay),
against the tree-step trials of run record R14. R26 and R27 come from
reading rel_13's clock report on its global route and its shift-mode hold
paths on that route. Section numbers refer to
the bolan_rrx specification, and run names to its section 11.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The fractional timing came from the energy parabola. At one sample per
       chip the pulse is only -0.077 of its peak one chip away, so the
       neighbouring energies carry almost no timing. A burst at 0.3 chip was
       estimated at 0.015 chip, cancelled by only 8 dB and detected again in
       the next round.
     - serious
     - The estimator forms the coherent lag -1, 0 and +1 correlations and maps
       their ratio, which is monotonic in the timing, to the fraction
       (section 4.2).
     - +test=timing_sweep, model case timing_sweep
   * - R2
     - The Doppler from sums 32 chips apart wraps at 46.875 kHz, but a burst
       at 50 kHz is still detected with 4.5 dB loss. It was estimated at
       -43.8 kHz, nothing was cancelled, and the same burst was reported in
       all four rounds.
     - serious
     - A coarse Doppler from 16-chip sums, unambiguous to 93.75 kHz, unwraps
       the fine one. The report field is in 2^-20 cycles per sample, and
       offsets within three of a handled burst are skipped (sections 4.1
       and 4.2).
     - +test=doppler, model case doppler
   * - R3
     - The residual read held the only read port. With the demodulator taking
       the residual at 3 Msps, the read of 2,048 samples lasted into the next
       epoch and blocked every later round.
     - serious
     - Port 1 has an address multiplexer per bank, and the residual reader
       uses any bank that the stream leaves free, alongside the next epoch's
       rounds (section 3.4).
     - +test=residual_paced
   * - R4
     - The window gate followed the passes, so the writer and the macros had
       no clock between passes and samples were lost. The control gate
       stopped the register file, so the block could not be set up after
       reset.
     - serious
     - Every enable covers all the work of its unit, including a sample
       waiting for its slot and a synchronized APB request, whose write strobe
       comes a cycle after the gate opens (section 7.1).
     - +test=registers, +test=residual_paced
   * - R5
     - The end offsets of a pass have no outer neighbour. A burst at H-2303.5
       was estimated half a chip off in both epochs, reported twice and
       cancelled by 12.5 dB in total.
     - serious
     - The estimator computes its own lags, and an epoch owns a burst only if
       the rounded refined time lies in its own offset range. Otherwise the
       offset is skipped (section 4.2).
     - +test=boundary, model case boundary
   * - R6
     - The signature lock followed the enable bit. A disable in mid-round
       followed by signature writes changed the chips under the estimator and
       the regenerator, so the report and the residual were wrong.
     - serious
     - The signature can be written only while the sequencer is idle. A
       write while it is busy ends with PSLVERR and changes nothing.
     - +test=apb_errors
   * - R7
     - With rpt_ready low for two epochs, the round waited on the full report
       queue, passed the overwrite deadline and stopped the residual output.
     - serious
     - The sequencer never waits for reports. The queue holds eight, and a
       report that finds it full is dropped, counted and flagged.
     - +test=backpressure
   * - R8
     - The core side samples the held address and data up to about 36 ns
       after the request rises. An APB reset that cleared them turned a
       pending write into a write of zeros to address 0.
     - serious
     - Only the request, acknowledge and state registers are reset. A write
       in flight completes with its own address and data or has no effect
       (section 6.3).
     - +test=reset_apb
   * - R9
     - The correlator's 5,240 flops need a tree of 2.1 to 2.4 ns below the
       gate. With its gate at 1.35 ns the insertion delay reached 3.45 to
       3.9 ns against the limit of 3.5 ns.
     - serious
     - The correlator sits around the clock entry with its gate at the hub,
       at about 0.9 ns, the macros lie north, and every branch is padded to
       one target of about 3.2 ns (section 7).
     - per-region clock report, slow and fast corners. After the first
       tree the correlator's gate is at 0.78 ns and its tree about 2.5 ns,
       but the window and estimator branches are later, and with every
       branch padded to the latest the insertion delay reaches 4.8 ns and
       the skew 1.2 ns at the slow corner (run record R04; open). After
       routing (route_5, extracted) the correlator's flops reach 4.38 to
       4.64 ns; the window's SRAM clock pins on leaf nets up to 1,366 um
       across reach 5.61 ns, with a skew of 1.33 ns (run record R05). With
       the root mux driving the trunk, each gate where its tree's root
       lands and the SRAM pins on a subtree of the project's own, route_6
       reaches 3.38 to 4.24 ns with a skew of 0.864 ns after routing (run
       record R06; open)
   * - R10
     - The root was budgeted at 0.35 ns, but the port buffer and the clock
       multiplexer take about 0.45 ns, and a falling edge 0.3 ns more.
     - minor
     - The root is budgeted at 0.50 ns, the trunk runs on met3 and met4 at
       double width and spacing, and each other gate stands where its
       tree's root lands, the estimator and control gates 1,190 um from the
       hub and the window gate 550 um (sections 7.1 and 7.2).
     - per-region clock report: root 0.37 ns, far gates 1.22 to 1.29 ns
       at the slow corner after the first tree (run record R04); root
       0.35 ns and far gates 1.19 to 1.27 ns after routing (route_5, run
       record R05); with a mux2_8 driving the trunk and no buffer behind it,
       root 0.53 ns, correlator gate 0.54 ns and far gates 1.00 to 1.31 ns
       (route_6, run record R06)
   * - R11
     - Four rounds fit below L = 64, so L = 64 is not the floor. The 38,000
       cells are placed cells, which include 2,000 to 4,000 clock tree, port
       and repair buffers.
     - minor
     - L is set from the placed and repaired count, and not below 64, which
       keeps four rounds at least 2,000 cycles before the deadline with the
       measured round length (section 5.4).
     - trial synthesis and placement record in runs/, FIGURE epoch_cycles of
       +test=workload
   * - R12
     - Seven of the nine read address pins of each macro lie away from the
       read channel.
     - minor
     - The read address drivers stand in the gaps between columns, and the
       read channel is 100 um wide (section 8.2).
     - placement and global route of the trial netlist
   * - R13
     - After a core reset the residual started at position -259, and reports
       could carry negative times.
     - minor
     - The residual starts at sample 0, and no burst with a time below zero
       is owned.
     - +test=sidelobe, +test=reset_core
   * - R14
     - A residual reader catching up after a hold-off could read a word in
       the cycle in which it is rewritten.
     - minor
     - A sample counts as overwritten from the cycle in which its replacement
       is accepted into the input register (section 3.6).
     - assertion read_write_meet in +test=backpressure, with res_ready held
       off past the limit
   * - R15
     - A burst at about H-255.5 is estimated at H-255.47 by one epoch, which
       leaves it to the next, and at H-255.53 by the next epoch, which finds
       it below its range and skips it. The burst is never handled. If
       instead the first epoch handles it, the next epoch can report its
       residue again, because the skip list lasted only one epoch.
     - serious
     - Edge decisions carry into the next epoch. A burst above the last
       offset is deferred, the next epoch owns it with its own estimate, and
       skip entries near the boundary carry over (section 4.2).
     - +test=boundary, model case boundary
   * - R16
     - Overwritten residual samples were skipped. After four rounds at
       L = 64, a hold-off of 5,400 cycles loses about 40 samples, and every
       later word arrives 40 positions early against the report times.
     - serious
     - An overwritten sample is sent as a zero word, counted and flagged, so
       the stream always carries one word per input sample (section 3.4).
     - +test=backpressure
   * - R17
     - The report's time fields allowed two readings. A first chip at 999.75
       gives the same bits as index 1000 with fraction -8/32 and as index 999
       with fraction 24/32, so a receiver could be one chip late for about
       half of the bursts.
     - serious
     - Bits 18:0 hold the floor of the refined time and bits 23:19 an
       unsigned fraction, with a carry into the index when the fraction
       rounds up to one (the bolan_rrx interface, section 5.2).
     - +test=timing_sweep, +test=boundary
   * - R18
     - A burst starting at H-128 with a chip power of 10 times the noise
       belongs to the next epoch, but its code sidelobes raise the last
       offsets of the pass to about five times the mean metric, and the
       threshold accepts a false burst that is then reported and subtracted.
     - serious
     - An offset can become the pass peak only if its spread metric, twice
       the smaller half of its metric, passes the window test against the
       power of its own 256 samples, or if its first two segments pass the
       prefix test against the power of their spans, in a window whose power
       is well above the prefix's (section 4.1).
     - +test=sidelobe, +test=detection, model cases sidelobe,
       masked_pairs, masked_half and prefix_doppler
   * - R19
     - The residual stream was undefined while the block is disabled. If the
       enable stopped the sequencer, whole blocks of 2,048 samples could be
       missing from the stream without a mark, and after a reset with the
       enable at 0 sample 0 could be overwritten before setup ends.
     - serious
     - The enable stops rounds only. While it is 0, and after reset,
       samples are accepted, epochs advance without rounds, and the residual
       stream continues without a gap (section 5.1).
     - +test=apb_errors, +test=reset_core
   * - R20
     - The latest pin after balancing in trial cts_14b is an SRAM write
       clock at 3.338 ns, above the 3.3 ns gate for detailed routing. On
       route_12 the window region's latest pin grew 0.224 ns from the tree
       step to extraction, and 3.338 + 0.224 = 3.56 ns is over the 3.5 ns
       limit.
     - serious
     - The long root, group and SRAM root nets carry the trunk's rule of
       double width and spacing, since on rel_12's global routes the
       window's latest pin came from a detoured root net at minimum width
       (3.86 ns) rather than from the write path (run record R14). A
       second window gate on the same enable flop for the SRAM roots, or
       write drivers nearer the hub, are the fixes left if the routed
       database still misses.
     - clock report of the next routed build (rel_13 stopped in global
       routing, run record R14)
   * - R21
     - The gate for detailed routing allowed a spread of 0.45 ns, and with
       the 0.2 ns of growth that section 7.2 allows the skew would reach
       0.65 ns against the limit of 0.6 ns. On route_12 the window's spread
       grew 0.27 ns.
     - moderate
     - The gate is a spread of 0.40 ns (section 7.2). Balancing brings
       every part to within 0.35 ns of the latest pin, or 0.40 ns where a
       cell would overshoot.
     - clock report of rel_13 at the tree step (0.381 ns)
   * - R22
     - The roots' slew is set by their wires and no rule holds it; the
       worst read root of trial cts_14w2 reads 0.89 ns on placement
       parasitics, and route_7 saw a clock net grow from 0.58 to 1.69 ns of
       slew once routed.
     - moderate
     - Section 7.2 no longer claims a slew the roots are built to. The
       clock report and the sign-off read the slew at every clock pin of
       the routed database against 1.0 ns.
     - clock report of the next routed build
   * - R23
     - The requirement's trunk runs to four regions with a gate at each
       region's tap; with the gates at the hub the trunk ends 320 um from
       the pin.
     - moderate
     - Section 7.1 states the hub as the tap of all four regions: each
       region's branch, its long wire included, leaves the trunk behind
       its own gate and stops while the region idles.
     - clock report (gated share)
   * - R24
     - With SCAN_EN_FREE the functional constraints still give scan_in[7]
       and the APB inputs 0.4 ns more hold, for an apb_clk tree that took
       scan_clk later than the mean. The scan clock delay now aligns the
       two trees' means to within 0.1 ns, so the flow repairs about 80
       inputs for up to 0.4 ns more than they need.
     - minor
     - Derived again on the global route of trial col1: the apb_clk
       tree's flops take scan_clk up to 0.36 ns after the shift
       constraints' reference pin at the fast corner (0.76 ns on rel_13,
       finding R27), and apb_paddr[11] keeps 0.294 ns of hold slack with
       the allowance of 0.4 ns. The allowance stays at 0.4 ns.
     - sign-off slack, shift mode
   * - R25
     - Section 7.1 put the root multiplexer's five loads within 60 um of
       each other; the gates stand 100 um apart.
     - minor
     - Corrected to 110 um.
     - floorplan script (FLW-0934)
   * - R26
     - Run record R14 called both of rel_13's clock reports passing, but
       the report on the global route missed in the shift mode at the slow
       corner: 1.141 ns of slew at the window's channel leaf of the west
       column and 0.817 ns of skew. Each session of the report routes
       globally on its own. The far window and ungated groups hung on
       drivers at the hub over 1,700 um of wire through the central gap and
       the read channel; in the report's sessions the inputs below those
       nets ramped 0.59 to 1.14 ns, and a separate global route of the same
       database took clock_free_channel_0_net over 3,322 um of guides.
     - serious
     - The groups of a far column join into one group a branch, driven
       from the foot of the column's gap by a column driver at the hub
       (section 7.4). R14 is corrected.
     - clock report on the global route of trial col2 and of rel_15
   * - R27
     - Placement put scan_clk's buffers to the apb_clk multiplexer on a
       straight line across a south and a north macro. On rel_13's global
       route their nets were routed over 2,400 and 1,650 um for hops of
       520 um, the apb_clk tree took scan_clk 0.76 ns after the shift
       constraints' reference pin at the fast corner, and apb_paddr[11]
       had -0.097 ns of hold slack in the shift mode. The flow times only
       the functional constraints, so it would not have repaired that.
     - serious
     - The buffers stand at equal steps along a way through the gap nearest
       the multiplexer (section 7.1); on trial col1 the offset is 0.36 ns
       and the slack +0.294 ns.
     - sign-off, shift mode, fast corner
