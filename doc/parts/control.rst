..
   ----------------------------------------------------------------------------
   control.rst
   Sequencer, registers, counters and report queue
   ----------------------------------------------------------------------------

=======
Control
=======

1. Design
=========

The control unit runs the epochs and rounds of the receiver, holds the APB
registers, counts events and queues the reports. Its state that changes every
cycle, or that must react in the cycle of an event, is placed on the ungated
branch core_root: the sequencer, the timers, the queue pointers, the report
output register and the access handshake. Everything that changes only at
events is placed behind the control gate on ctl_clk: the registers, the epoch
settings, the skip list, the ownership decision and the queue storage. The
sequencer requests each regional gate a cycle ahead of the edge that it needs.

The unit is built from the modules below.

=============  ===============  ==========================================================
Module         Clock            Contents
=============  ===============  ==========================================================
control        both             the unit, wiring only
sequencer      core_root        epoch and round states, deadline, residual reads, gate requests
ctl_epoch      ctl_clk          epoch settings, skip list, deferred entries, ownership, report word
regfile        both             access handshake on core_root, registers and flags on ctl_clk
ctl_counters   both             timers on core_root, counts on ctl_clk
report_queue   both             pointers and output register on core_root, storage on ctl_clk
=============  ===============  ==========================================================

After synthesis to sky130_fd_sc_hd (Yosys, typical library) the unit has
3,455 cells, of which 1,370 are flops. About 180 flops are on core_root, 75
of them in the report pointers and output register.

2. Epoch schedule
=================

2.1 Epoch start
---------------

An epoch starts in the cycle in which the window asserts epoch_tick, with head
H, a nonzero multiple of 2,048. The pass covers the offsets H-2303 to H-256,
so pass_t0 = H-2303. In the first epoch after reset (H = 2,048) the 255
offsets below zero are skipped (pass_skip_below = 255). The epoch takes
CTRL.enable, ROUND_LIMIT, THR_SCALE and THR_FLOOR from the registers in its
setup cycle and keeps them to its end. A tick that arrives while the rounds of
the previous epoch still run is held and starts the epoch when they end.

2.2 Rounds
----------

A round is one detect pass and, after a detection, one estimation, the
ownership decision and, for a handled burst, one report and one regeneration
with its subtraction. The states of the sequencer are listed below. Each
state marked with an edge needs a ctl_clk edge at its end.

=========  ====  =============================================================
State      Edge  Action
=========  ====  =============================================================
IDLE             wait for epoch_tick
SETUP      yes   sample the registers, load the carried skip entry, count the epoch
CHECK      yes   start a pass if the round may start, else end the rounds
PASS             pass_start in the first cycle, wait for pass_done
PASS_END   yes   store PASS_CYCLES, start the estimator on a detection
EST              est_start in the first cycle, wait for est_done
DECIDE1    yes   rounded time R = t_floor + frac[4], report amplitudes
DECIDE2    yes   position of R in the offset range
DECIDE3    yes   ownership outcome
COMMIT     yes   skip entry, deferred entries, report or drop, round count
REGEN            regen_start in the first cycle, wait for regen_done
=========  ====  =============================================================

Rounds repeat until ROUND_LIMIT rounds have run, until a pass detects
nothing, or until a round may not start for the deadline. With CTRL.enable at
0, at the epoch start or at a CHECK, no further round starts. A round in
progress always finishes, so STATUS bit 0 falls after the round that was
running when the enable was cleared. The sequencer never waits for the report
port or for the residual reader.

The estimate (est_t_floor, est_frac, est_dop, est_amp_i, est_amp_q) must stay
unchanged from est_done until the next est_start, because DECIDE1 to COMMIT
and the regenerator read it after est_done.

2.3 Round budget and deadline
-----------------------------

Sample H-2307, the oldest sample that an epoch may change or send, is
overwritten when sample H+1789 is accepted, 1,790 x 27.5 = 49,225 cycles
after the epoch starts. Rounds must end by cycle 49,152, which leaves the
residual reader 73 cycles to read that sample. Each round is charged a fixed
budget, derived below for L = 64.

============================================  ===========  ==========================
Item                                               Cycles  Source
============================================  ===========  ==========================
detect pass, 32 groups of L + 255 + 6              10,400  correlator, window delay 6
correlator pipeline after the last group               63  correlator
estimation, est_start to est_done                     789  estimator
regeneration, regen_start to regen_done               362  regenerator and window
states CHECK to COMMIT and the start pulses             9  sequencer
spare                                                  77
budget B                                           11,700  pass and an allowance of 1,300
============================================  ===========  ==========================

The phase lengths are the longest of the testbench's workload run, measured
by make round-figures. There each round took 11,622 or 11,623 cycles, and the
four rounds of an epoch ended 46,490 to 46,493 cycles after the epoch start.

A round may start only if it would end by cycle 49,152 after every earlier
round of the epoch had taken its whole budget. Round r (from 0) therefore
starts only if r x B <= 49,152 - B, which allows four rounds at L = 64. The
sequencer also counts the cycles since the epoch tick and refuses a round
that would start after cycle 49,152 - B, which happens if a round overruns
its budget or if the epoch's tick was held behind the rounds of the previous
epoch. A round refused by either rule sets FLAGS bit 2.
Because the first rule depends on L alone, the reference model makes the
same decision without a cycle count.

The number of rounds that can start is given below for the accepted range
of L.

====  ======  ======  ===========  ======
L     Pass    B       49,152 - B   Rounds
====  ======  ======  ===========  ======
56    11,729  13,029       36,123       3
60    11,235  12,535       36,617       3
61    10,948  12,248       36,904       4
64    10,400  11,700       37,452       4
96     7,854   9,154       39,998       5
====  ======  ======  ===========  ======

Four rounds therefore need L of 61 or more. The correlator takes only
multiples of 8 (Correlator, section 1), so the rows of 60 and 61 show only
where the count changes, and 64 is the smallest L with four rounds. At
L = 64 the fourth round starts by cycle 35,100 and the rounds end by cycle
46,800 at the full budget.

2.4 Residual reads
------------------

When the rounds of an epoch end, the sequencer authorizes the residual read of
that epoch, samples H-2307 to H-260. It issues res_start while at most one
earlier read is unfinished, so a waiting read continues the reader's run
without the request latency. The first read after reset starts at sample 0
and has 1,789 samples, and every later read has 2,048 samples and starts where
the previous one ended, so read j covers samples j x 2048 - 259 to
j x 2048 + 1788. The sequencer counts the res_sent pulses of the oldest
unfinished read, and the read counts as done in the cycle of its last one.
Up to eight authorized reads may wait behind the one being sent, one of them
already issued. A demodulator that falls behind by more than that loses the
alignment of its stream until a core reset.

3. Ownership and carry
======================

3.1 Outcomes
------------

The rounded refined time R = t_floor + 1 when frac >= 16, else t_floor,
decides the outcome of a detection. The first epoch after reset uses the
refined time itself at its lower edge, so a burst with t_floor below zero is
never owned, even where R = 0. The outcomes are listed below.

=========  =========================================  ============================================
Outcome    Condition                                  Action
=========  =========================================  ============================================
owned      H-2303 <= R <= H-256 (first epoch: R >= 0  report, regenerate and subtract, skip entry
           and t_floor >= 0)                          at R
deferred   R > H-256                                  skip entry at the peak offset, recorded for
                                                      the next epoch, no report
accepted   R < H-2303 and a deferred entry of the     as owned, and the deferred entry is used up
           previous epoch lies within one chip of R
skipped    any other R below the range, or in the         skip entry at the peak offset, no report
           first epoch a t_floor below 0
=========  =========================================  ============================================

Owned and accepted bursts are called handled. A skip entry makes the
correlator pass over every offset within three of it, and over every offset
within 263 of it whose spread metric does not exceed its floor, for the rest
of the epoch. The floor is taken from the window power Pw(p) that the
correlator gives with the peak as peak_power, the power of the 256 samples
from the first offset of the peak's block of eight lanes (Correlator,
section 2). It is floor(Pw(p) / 256) for a handled burst and floor(Pw(p) / 4)
for any other, and it is held in 30 bits. Entries are kept as signed
12-bit indices from the epoch's first offset (R - pass_t0 for a handled
burst, p - pass_t0 for any other). An epoch has at most ROUND_LIMIT entries
of its own and one carried entry, in slots 1 to 4 and slot 0 of the skip
list. Slots 5 to 7 stay invalid.

3.2 Carry rules
---------------

Two decisions carry into the next epoch, whose first offset is H-255.

1. A handled burst whose skip entry reaches H-255, that is one handled at
   R = H-258 to H-256, is entered in slot 0 of the next epoch's skip list
   with its floor and its index less 2,048, and in the next epoch it keeps
   the residue at the first offsets from being found again. The entry is not
   carried a second time. Any later peak of the epoch lies at least four
   offsets from the entry, so no second handled R falls in those three
   offsets and one slot is enough.
2. A deferred burst is offered to the next epoch. That epoch accepts a burst
   below its range if a deferred entry lies within one chip of R. A deferred
   entry has R >= H-255 and the accepted burst has R <= H-256, so only an
   entry at exactly H-255 can ever be used, and only by a burst at
   R = H-256. The hardware therefore keeps a count of bursts deferred to
   exactly H-255, and each acceptance uses one of them.

An accepted burst is reported and regenerated with its own estimate, which is
not clamped to the first offset. The estimate puts the burst between H-256.5
and H-255.5, where it is. Clamping would move the regenerated pulse by up to
a chip, leave most of the burst in the residual and report a time one chip
off.

The estimator gives R = p or p + 1 (when the fraction reaches 16/32), and
R = p - 1 only when it clamps the timing low. A burst is then deferred only
from the last offset, accepted only after a low clamp at the next epoch's
first offset, and skipped below the range only after such a clamp or in the
first epoch. The boundary case of the model exercises the first of these.

4. Registers
============

The register map and the error cases are those of the interface
specification (section 7). The reset values and the outcomes of the
accesses that the control unit decides are given below.

============  =============  ================================================================
Register      Reset value    Access outcome
============  =============  ================================================================
CTRL          0x0000_0000    written at once, used at the next CHECK and the next epoch start
ROUND_LIMIT   0x0000_0004    values 1 to 4 of bits 2:0 taken, others refused, used from the next epoch
THR_SCALE     0x0000_0040    used from the next epoch
THR_FLOOR     0x0000_1000    used from the next epoch
SIG0 to SIG7  0x0000_0000    refused while STATUS bit 0 is set, otherwise written
FLAGS         0x0000_0000    ones clear, an event in the same cycle wins
DROP_COUNT    0x0000_0000    any write clears, an event in the same cycle leaves 1
SKIP_COUNT    0x0000_0000    any write clears, an event in the same cycle leaves 1
============  =============  ================================================================

An access takes three core_root cycles from reg_req to reg_ack and two
ctl_clk edges. The first edge registers the address decode, the read data and
the error, and the second lands the write. A write that lands in the setup cycle of an epoch is not seen by that
epoch. A signature write that is accepted in the cycle before an epoch starts
lands before its first pass, because SETUP and CHECK come between.

STATUS bit 0 is high from the cycle after epoch_tick until the rounds end, and bit 1
while a residual read is waiting or active. Bits 7:4 hold the number of
reports held, 0 to 8, counting the output register, and bit 2 is high when
that number is not 0.

5. Report queue
===============

A handled burst is reported in its COMMIT cycle. The queue holds eight
reports: seven in its storage and one in the report output register, which
takes the oldest stored report whenever it is empty or rpt_ready takes its
report. A report that finds eight reports held is dropped, DROP_COUNT is
incremented and FLAGS bit 0 is set. A report that comes in the cycle in which
rpt_ready takes the output register is judged on the count before that
cycle, so it is dropped.

The report amplitude is the estimate's amplitude divided by 32, rounded half
away from zero and saturated to -1,024 and 1,023.

6. Counters
===========

The counters are defined below. A read returns the count as it stands at the
first ctl_clk edge of the access.

============  =====  ===================================================================
Counter       Bits   Definition
============  =====  ===================================================================
DROP_COUNT    16     reports dropped, saturating
SKIP_COUNT    16     res_skip pulses from the window, saturating
PASS_CYCLES   18     d - s for the last pass, with pass_start in cycle s and pass_done in d
EPOCH_CYCLES  18     e - s for the last timed epoch, with the epoch start in cycle s and
                     the end of its residual read in cycle e
EPOCH_COUNT   16     epoch starts since reset, with or without rounds, wrapping
============  =====  ===================================================================

An epoch is timed when no earlier epoch is being timed at its start, so with
the demodulator always ready every epoch is timed. The testbench's figures
pass_cycles and epoch_cycles are these two counts. In the workload run they
were 10,463 and 48,550 cycles.

7. Clock requests
=================

Each request below is the next-state input of its gate's enable flop, so a
request in cycle k opens the gate for the edge at the end of cycle k+1. The
requests are formed from state flops and from the units' own done and busy
flops, an AND and an OR tree at most.

==============  ==============================================================================
Request         Terms
==============  ==============================================================================
corr_clk_req    CHECK, PASS, corr_busy
est_clk_req     PASS_END, EST, COMMIT, REGEN, est_busy, regen_busy
win_clk_req     any round state (registered), a residual read waiting
ctl_clk_req     a tick in IDLE, SETUP, PASS with pass_done, EST with est_done, DECIDE1 to
                COMMIT, REGEN with regen_done, an access request and its decode cycle,
                res_skip, the end of a timed residual read
==============  ==============================================================================

A request may stay up for one edge more than its unit needs, which keeps it
shallow. Every done pulse of a unit is cleared at an edge that the
sequencer has requested.

8. Ports
========

The ports of module control are listed below. Inputs from the units are
their registered outputs.

================  ===  ======  =======================================================
Port              Dir  Width   Description
================  ===  ======  =======================================================
clk_root          in   1       core_root
clk               in   1       ctl_clk
rst_n             in   1       core reset, asynchronous assertion
reg_req           in   1       access request from the bridge, synchronized
reg_write         in   1       access direction, held
reg_addr          in   12      byte address, held
reg_wdata         in   32      write data, held
reg_ack           out  1       access done, high until reg_req falls
reg_rdata         out  32      read data, 0 for a write or an error
reg_err           out  1       access refused
head              in   24      window head, bits 23:11 used
epoch_tick        in   1       epoch start
epoch_start       out  1       setup cycle of an epoch, loads the window's write-back floor
res_start         out  1       residual read start, one cycle
res_base          out  24      first sample of the read
res_len           out  12      samples in the read
res_sent          in   1       a residual word taken at the port, one cycle later
res_skip          in   1       one overwritten sample sent as zero
sig               out  256     signature, chip c in bit c
thr_scale         out  16      THR_SCALE of the epoch
thr_floor         out  32      THR_FLOOR of the epoch
pass_start        out  1       pass start, one cycle
pass_t0           out  24      first offset
pass_skip_below   out  9       leading offsets skipped
skip_valid        out  8       skip entries valid
skip_index        out  8 x 12  skip entry indices from pass_t0, signed, packed
skip_floor        out  8 x 30  skip entry spread metric floors, packed
pass_done         in   1       pass done, one cycle
det               in   1       detection
peak_t            in   24      peak offset
peak_power        in   32      window power of the peak's block
corr_busy         in   1       correlator busy
est_start         out  1       estimation start, one cycle
est_peak          out  24      peak offset for the estimator
est_done          in   1       estimation done, one cycle
est_t_floor       in   24      estimate, held after est_done
est_frac          in   5
est_dop           in   16
est_amp_i         in   16
est_amp_q         in   16
est_busy          in   1       estimator busy
regen_start       out  1       regeneration start, one cycle
regen_done        in   1       regeneration and subtraction done, one cycle
regen_busy        in   1       regenerator busy
rpt_valid         out  1       report port
rpt_ready         in   1
rpt_data          out  64
corr_clk_req      out  1       gate requests
win_clk_req       out  1
est_clk_req       out  1
ctl_clk_req       out  1
================  ===  ======  =======================================================

9. Model and verification
=========================

model/receiver.py runs the whole block on a sample stream with the unit
models and the rules of sections 2 and 3, and gives the reports in order and
the residual from sample 0. Subtraction below H-2307 is dropped, as in the
window. model/make_cases.py writes the testbench's cases from fixed seeds,
and the bolan_rrx specification, section 11.3, lists them.

The unit bench tb/unit/ctl runs the control unit with stand-ins for the other
units on gated clocks of the same kind as clock_gate, so a missing request
loses a start or done pulse and fails the run. It checks the reset values,
refused accesses, every outcome of section 3.1, both carry rules, the
residual reads, the report format and queue overflow, the counters and the
deadline. It runs with ``make -C tb/unit/ctl``.
