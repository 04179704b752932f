..
   ----------------------------------------------------------------------------
   r21_reset_requests.rst
   Run record: core resets that meet a unit's stream request
   ----------------------------------------------------------------------------

#######################################################################
R21 Core resets that meet a unit's stream request
#######################################################################

This record covers a testbench change only. No RTL changed.

1 Gap
=====

Three units request streams from the window: the correlator, the estimator
and the regenerator (specification, section 3.3). Each request is a
one-cycle pulse on strm_start. Each unit runs on a regional clock, and that
clock's gate closes as the core reset is asserted (section 6.3). So if a
reset arrives in the cycle of a request, only the register's own reset can
clear the pulse.

Suppose the reset branch of the estimator's strm_start register in
rtl/estimator.sv loses its assignment `strm_start <= 1'b0`. Then a pulse
that the reset meets stays high after the release, and the window takes a
new request in every cycle. The correlator's streams restart in every
cycle, the next detect pass never ends and no report comes. With that line
removed, every run of the testbench at 9640feb passed: no run asserted a
core reset in the cycle of a stream request.

2 Test
======

The testbench's reset_core run now ends with six trials. Each restarts the
workload case, whose first pass detects a burst. It then asserts a core
reset in the middle of the cycle of one of these two requests, or of the
cycle on either side:

- The estimator's first stream request. Its cycle ends P(L) + 7 edges after
  the edge that takes sample 2047. The seven are the epoch start, the
  sequencer's cycle to pass_start, two cycles from pass_done to est_start
  (section 5.3), and the request's register, with the pass of P(L) cycles
  (section 5.2) in between.
- The regenerator's subtract stream request. Its cycle ends 89 edges after
  the edge that takes the round's report. The report is pushed in the
  cycle of regen_start, and the request is in cycle 90 of the
  regeneration (section 4.3).

The two kinds take turns, and each regenerator trial checks its report
against the model before its own reset. A last first round follows the last
trial. So every reset is followed by a first round whose report must come
within P(L) + 2,000 cycles of sample 2047 and must match the model. Where a
report is missing, the error lists every reset since the last report that
came.

3 Probe runs
============

These runs took the testbench of commit 9364585. They were built with
Verilator 5.046 (`--binary --timing`, C++ at -O1) in a folder outside the
repository. The build bound in a module that prints the three strm_start
registers at each core reset. That module is not committed, and the
committed bench does not reach inside the design. Every run used LANES = 64
and `+test=reset_core`. Where the table says assertions off, the run
passed `+verilator+noassert`, as the sign-off's mutant runs read the RTL
without assertions.

====================================================  ==========  ======================================================================
RTL                                                   Assertions  Result
====================================================  ==========  ======================================================================
present                                               off         BENCH PASS, 4.3 s with three other runs beside it; the resets at offset 0 met the estimator's and the regenerator's strm_start high
estimator's strm_start reset line removed             off         BENCH FAIL: no report after the reset at the estimator's request, offset 0
estimator's strm_start reset line removed             on          the window's stream_overlap assertion fails first
regenerator's strm_start reset line removed           off         BENCH FAIL: no report after the reset at its request, offset 0
correlator's strm_start reset line removed            off         BENCH PASS
====================================================  ==========  ======================================================================

The same run of the testbench of 9640feb, without the trials, took 0.8 s
with one other run beside it.

4 The correlator's request
==========================

Without its reset line, the correlator's strm_start stays high after a
reset only until the correlator's clock next runs, at the next pass start.
The line was removed in a probe build, and two trial forms were run in
working trees that were not committed. Each gave three resets, one in the
cycle of the request and one in the cycle on either side.

- Resets at the correlator's first request of a pass, 5 edges after the
  edge that takes sample 2047. Each was followed by a first round checked
  against the model, and each such round passed.
- Resets at its request of group 16, 5 + 16 x 325 edges after that edge,
  each followed by an epoch with rounds off. In these trials the probe saw
  the request held high through the whole epoch, with the group's base
  769. The residual matched the input, and each range was sent one word a
  cycle, with no cycle beyond its length.

With assertions on, the window's stream_overlap assertion fails in the
second form. With assertions off, neither form failed. So no output that
shows this fault was found, and it was not shown that none exists. The
trials were left out of the testbench because they catch nothing that the
mutant runs see. The README lists the fault under Status.

5 Continuous integration
========================

`.ci/run` ran on a fresh clone of commit 9364585 with an empty HOME, from
01:02 to 02:03 UTC on 2 January 2027, about 61 minutes, and ended with
exit 0. Its sign-off parts gave these results:

- bench: 17 of 17 items passed. The sign-off notes that the runs took 66 s
  in all, against its aim of 40 s, over which gate simulation and the
  mutant runs slow down.
- coverage: 3 of 3 items passed, with 98.3% of lines and 98.0% of branches.
- mutants: 2 of 2 items passed, 96.7% over all modules and 90.0% in control
  logic. The survivors were 10, 93 and 108, as in run records R18 and R20.
  The draw did not hold the fault of section 1.
- The flow through placement, the early sign-off and the floorplan check
  all passed.
