..
   ----------------------------------------------------------------------------
   interface.rst
   Ports, registers and handshakes of bolan_rrx
   ----------------------------------------------------------------------------

##############################################
bolan_rrx interface
##############################################

==============================================
1 Ports
==============================================

bolan_rrx has three stream interfaces on core_clk, an APB3 slave on apb_clk and
the scan ports. Every port name starts with its interface prefix. The ports are
listed below. The reset value is the value while the reset of the port's own
domain is asserted. Data outputs have no defined value while their valid or
ready qualifier is low. apb_prdata is the exception. It is 0 in every cycle
other than the last cycle of a read without error, idle cycles included, and
in an APB reset from the first apb_clk edge.

===========  ===  =====  ========  ===========  ==============================================
Name         Dir  Width  Clock     Reset value  Description
===========  ===  =====  ========  ===========  ==============================================
core_clk     in       1                         core clock, 82.5 MHz
core_rst_n   in       1  async                  core reset, active low
smp_valid    in       1  core_clk               a sample is offered
smp_ready    out      1  core_clk  0            the block accepts a sample
smp_data     in      32  core_clk               sample, I in bits 15:0, Q in bits 31:16
res_valid    out      1  core_clk  0            a residual word is offered
res_ready    in       1  core_clk               the demodulator accepts a residual word
res_data     out     32  core_clk  not defined  residual word, I in bits 15:0, Q in bits 31:16
rpt_valid    out      1  core_clk  0            a report is offered
rpt_ready    in       1  core_clk               the gateway controller accepts a report
rpt_data     out     64  core_clk  not defined  report (section 5)
apb_clk      in       1                         APB clock, 40 MHz
apb_rst_n    in       1  async                  APB reset, active low
apb_psel     in       1  apb_clk                APB select
apb_penable  in       1  apb_clk                APB enable, access phase
apb_pwrite   in       1  apb_clk                APB direction, 1 for a write
apb_paddr    in      12  apb_clk                APB byte address
apb_pwdata   in      32  apb_clk                APB write data
apb_prdata   out     32  apb_clk   0            APB read data
apb_pready   out      1  apb_clk   0            APB access ends
apb_pslverr  out      1  apb_clk   0            APB access ends with an error
scan_clk     in       1                         scan clock, 25 MHz, shift mode only
scan_mode    in       1  static                 0 in func, 1 in shift
scan_en      in       1  static                 0 in func, 1 in shift
scan_in      in       8  scan_clk               chain inputs, bit k feeds chain k
scan_out     out      8  scan_clk  not defined  chain outputs, bit k ends chain k
===========  ===  =====  ========  ===========  ==============================================

Samples and residual words are two's complement, with I in bits 15:0 and Q in
bits 31:16.

==============================================
2 Port timing
==============================================

External delays count from the mean clock arrival at the port registers, which
is the ideal clock before the tree is built. Every input is driven by a
sky130_fd_sc_hd__buf_4 and every output loaded with 20 fF. The budgets are given
below. The minimum input delay and output delay are 0 for every port.

=================  ====================================  ========  =====  ===========  ============
Interface          Ports                                 Clock     Mode   Input delay  Output delay
=================  ====================================  ========  =====  ===========  ============
samples            smp_*                                 core_clk  func        4.8 ns        4.8 ns
residual           res_*                                 core_clk  func        4.8 ns        4.8 ns
reports            rpt_*                                 core_clk  func        6.6 ns        6.6 ns
APB3               apb_p*                                apb_clk   func       12.5 ns       12.5 ns
scan, core chains  scan_en, scan_in[6:0], scan_out[6:0]  core_clk  func       4.85 ns       4.85 ns
scan, APB chain    scan_in[7], scan_out[7]               apb_clk   func       10.0 ns       10.0 ns
scan               scan_in, scan_out                     scan_clk  shift      16.0 ns       16.0 ns
=================  ====================================  ========  =====  ===========  ============

Ports without a budget of their own get 40% of the period of their clock, which
covers the scan ports in both modes. scan_mode is held static in each mode. The
resets are asynchronous, and the delay from each reset port to the first stage
of its synchronizer is held within 6.0 ns.

==============================================
3 Sample input
==============================================

A sample is transferred on a rising edge of core_clk at which smp_valid and
smp_ready are both high. smp_ready comes from a register and does not depend on
smp_valid in the same cycle. After an accept it is low while the sample waits
for its bank's write slot, at most eight cycles, and it is low throughout a
core reset. Consecutive samples go to consecutive banks, so a burst of samples
can pass at one per cycle once it is in step with the slots.

The first sample accepted after a core reset is sample 0, and each accept takes
the next index. While no round runs, the channelizer may offer samples at any
rate that smp_ready allows. With rounds on, every round must end before any
sample that it reads is overwritten. Input at 3 Msps (one sample per 27.5
core_clk cycles) or slower on average from each epoch tick meets this through
the deadline of the bolan_rrx specification (section 5.3), and faster input
that breaks it is outside this specification. At 3 Msps smp_ready is always
high when the next sample comes.

==============================================
4 Residual output
==============================================

A residual word is transferred on a rising edge of core_clk at which res_valid
and res_ready are both high. Once res_valid is high it stays high, with
res_data unchanged, until the word is accepted. Only a core reset withdraws a
word.

The residual stream carries one word for every input sample, in index order,
starting at sample 0 after each core reset. The word of sample n is sample n
less every burst that the block subtracted from it, each component saturated to
16 bits. It is sent after the rounds of the epoch whose residual range holds n.
The range of the epoch with head H is H-2307 to H-260, and the first epoch
after reset sends samples 0 to 1,788. res_valid may be low between the ranges
of two epochs while the rounds run. With CTRL.enable at 0 the words equal the
input samples.

The block never waits for res_ready. The demodulator may fall behind the input
by the residual hold-off limit of the bolan_rrx specification (section 5.5), at least
2,425 cycles with four rounds at L = 64. Every sample that is overwritten before
the residual reader reaches it is sent as the zero word 0x0000_0000, counted in
SKIP_COUNT and flagged in FLAGS bit 1, so later words keep their position in
the stream. The zero words of one hold-off form one contiguous run, which ends
once the demodulator takes words faster than the input. Up to eight epoch
ranges can wait behind the one being sent. A demodulator that falls behind by
more than that, about eight epochs or 5.5 ms, loses the alignment of the stream
until a core reset.

==============================================
5 Report output
==============================================

5.1 Handshake
-------------

A report is transferred on a rising edge of core_clk at which rpt_valid and
rpt_ready are both high. rpt_valid and rpt_data follow the same rules as the
residual port. Reports leave in the order in which they are made. The queue
holds eight reports, seven in its storage and one in the output register, which
takes the oldest stored report whenever it is empty or its report is accepted.
A report that finds eight reports held is dropped, DROP_COUNT is incremented
and FLAGS bit 0 is set. The block never waits for rpt_ready. A report made in
cycle c is offered on rpt_valid from cycle c+2 when the queue is empty.

5.2 Format
----------

The fields of rpt_data are given below.

=====  ===========  ===============================================================
Bits   Field        Coding
=====  ===========  ===============================================================
18:0   time         floor of the refined first-chip time, sample index mod 2^19
23:19  fraction     unsigned fraction of the refined time, 1/32 chip, 0 to 31
39:24  Doppler      NCO phase increment, signed, 2^-20 cycles per sample (2.861 Hz)
50:40  amplitude I  signed, 32 sample LSBs per LSB
61:51  amplitude Q  signed, 32 sample LSBs per LSB
63:62  round        round of the epoch, 0 to 3
=====  ===========  ===============================================================

The refined first-chip time is bits 18:0 plus bits 23:19 divided by 32, in
samples counted from core reset. Should a fraction round up to a whole chip,
it is sent as 0 with the carry added to the index. The estimator clamps its
timing to half a chip above its peak and 17/32 chip below it, so this does
not arise in practice. A time of 999.75 is sent as index 999 and fraction 24.

The Doppler field is the phase increment that regenerates the burst, so a
positive value means a positive frequency offset, and the full range is plus or
minus 93.75 kHz. The amplitude is the complex amplitude of the first chip at
the phase origin t_floor, shifted right by five bits, rounded half away from
zero and saturated to 11 bits. The round field counts the rounds of the epoch
from 0.

As an example, a burst in round 1 at time 999.75, with a Doppler of +10 kHz
(increment 3,495) and an amplitude of 100 - 50j in report units, is sent as
0x7E70_640D_A7C0_03E7.

==============================================
6 APB3 slave
==============================================

6.1 Accesses
------------

The slave follows APB3. An access starts with a setup cycle (apb_psel high,
apb_penable low) and continues with access cycles (both high) until apb_pready
is high. apb_pslverr and, for a read, apb_prdata are valid in that last cycle.
The bridge takes up an access in any cycle in which apb_psel and apb_penable
are high and no access is in progress, so an access whose setup cycle fell in
an APB reset is still served. Address, direction and write data must stay
stable until the access ends.

Registers are 32 bits wide at a 12-bit byte address. apb_paddr bits 1:0 are
ignored. Reserved bits read as 0 and are ignored on a write.

6.2 Wait states
---------------

Every access crosses to core_clk. The bridge raises a request, which the core
side sees through a two-register synchronizer. The core side performs the
access in three core_clk cycles and raises an acknowledge, which returns
through a two-register synchronizer. Both then
return to zero before the bridge takes up the next access. The number of wait
states depends on the phase of the two clocks and on how closely the access
follows the previous one. In the bridge's unit simulation an access to an idle
bridge had five to seven wait states, and an access that directly followed
another had seven. The testbench must not rely on a fixed count.

6.3 Errors
----------

An access ends with apb_pslverr high in the cases below. apb_prdata is 0
except in the last cycle of a read without error.

=============================================================  ==================
Access                                                         Outcome
=============================================================  ==================
any address not in the register map                            PSLVERR
write to ID, STATUS, PASS_CYCLES, EPOCH_CYCLES or EPOCH_COUNT  PSLVERR, no change
write to ROUND_LIMIT with bits 2:0 outside 1 to 4              PSLVERR, no change
write to SIG0 to SIG7 while STATUS bit 0 is set                PSLVERR, no change
any access while the bridge sees the core domain in reset      PSLVERR, no change
=============================================================  ==================

An access that the bridge takes up while it sees the core domain in reset does
not cross to core_clk and ends after one wait state.

==============================================
7 Registers
==============================================

7.1 Register map
----------------

The access codes are defined below.

======  =====  ============================================================
Code    Read   Write
======  =====  ============================================================
RO      value  PSLVERR, no change
RW      value  new value
RW1C    value  each bit written as 1 is cleared, bits written as 0 are kept
RO, WC  value  any write clears the whole count, the data is ignored
======  =====  ============================================================

The registers are listed below. LL in the ID value is the value of LANES.

==============  ============  ======  =============  ====================================================================================
Address         Name          Access  Reset value    Fields
==============  ============  ======  =============  ====================================================================================
0x000           ID            RO      0x4252_00LL    31:16 block code 0x4252, 7:0 LANES (LL)
0x004           CTRL          RW      0x0000_0000    0 enable
0x008           STATUS        RO      0x0000_0000    0 rounds busy, 1 residual reader busy, 2 report queue not empty, 7:4 queue count
0x00C           FLAGS         RW1C    0x0000_0000    0 report dropped, 1 residual sample overwritten, 2 round not started at the deadline
0x010           ROUND_LIMIT   RW      0x0000_0004    2:0 rounds per epoch, 1 to 4
0x014           THR_SCALE     RW      0x0000_0040    15:0 threshold scale, unsigned, 4 fractional bits
0x018           THR_FLOOR     RW      0x0000_1000    31:0 spread metric floor
0x01C           DROP_COUNT    RO, WC  0x0000_0000    15:0 reports dropped, saturating
0x020           SKIP_COUNT    RO, WC  0x0000_0000    15:0 residual samples sent as zero, saturating
0x024           PASS_CYCLES   RO      0x0000_0000    17:0 core_clk cycles of the last detect pass
0x028           EPOCH_CYCLES  RO      0x0000_0000    17:0 core_clk cycles from the last epoch's start to the end of its residual read
0x02C           EPOCH_COUNT   RO      0x0000_0000    15:0 epochs started since reset
0x040 to 0x05C  SIG0 to SIG7  RW      0x0000_0000    31:0 chips 32k to 32k+31 in SIGk, bit 0 the lowest chip
==============  ============  ======  =============  ====================================================================================

7.2 Fields
----------

CTRL.enable starts rounds. It is read at each epoch start and before each
round. While it is 0, samples are still accepted, epochs still advance and
count, and the residual stream continues with the input unchanged. A disable
stops rounds after the round in progress, and STATUS bit 0 falls once that
round has drained.

STATUS bit 0 is high from the cycle after each epoch tick until the rounds of
the epoch end. Even with CTRL.enable at 0 it is high for two cycles at each
epoch start, and a signature write that meets them is refused. Bit 1 is high
while a residual range is waiting or being sent. Bits 7:4 hold the number of
reports held, 0 to 8, with the output register, and bit 2 is high when that
number is not 0.

FLAGS bits are set by their events and stay set until a 1 is written to them.
Bit 0 is set by a dropped report, bit 1 by a residual sample sent as zero, and
bit 2 when a round is not started because it could not end before the
overwrite deadline.

THR_SCALE, THR_FLOOR and ROUND_LIMIT are sampled at the start of each epoch.
The detection rules that use them are given in the bolan_rrx specification, section
4.1. ROUND_LIMIT accepts only the values 1 to 4, and bits 31:3 of its write
data are ignored.

DROP_COUNT and SKIP_COUNT count up to 0xFFFF and stay there. PASS_CYCLES holds
d - s for the last detect pass, with its start pulse in cycle s and its done
pulse in cycle d. EPOCH_CYCLES holds e - s for the last timed epoch, with the
epoch start in cycle s and the end of its residual read in cycle e, the cycle
after the last word of its range is taken at the residual port. An epoch is
timed when no earlier epoch is being timed at its start, so with the
demodulator always ready every epoch is timed. Both saturate at 0x3FFFF.
EPOCH_COUNT counts epoch starts since reset, with or without rounds, and wraps.
A read returns a count as it stands when the core side takes up the access.

SIG0 to SIG7 hold the 256-chip signature. Chip c is bit c mod 32 of
SIG[c div 32], and bit value 0 stands for +1 and 1 for -1. Chip 0 is the first
chip of a burst.

==============================================
8 Requests that meet
==============================================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is free.

===========================================================  =================================================================================================================================
Requests that meet                                           Outcome
===========================================================  =================================================================================================================================
writer and subtract write-back, port 0 of one bank           The write-back avoids the writer's slot, and the writer does not wait.
active stream and residual reader, port 1 of one bank        The stream has the bank. The reader waits one cycle and does not meet the stream again.
residual read and overwrite of one sample                    Decided in the read cycle. An overwritten sample is sent as a zero word, counted and flagged. A word read earlier keeps its data.
residual read and a write-back in flight                     Arises only at the word shared by two residual ranges, whose write-back is dropped below the floor. The reader waits for the write-back, three to four cycles.
stream read and overwrite of one sample                      Prevented by the deadline. The stream would deliver zero, and an assertion fails.
subtract write-back and overwrite of one sample              The write-back is dropped, and the new sample stays.
stream read and a write-back still in flight                 Cannot happen, because the next phase starts after the last write-back.
THR_SCALE, THR_FLOOR or ROUND_LIMIT written during an epoch  Takes effect at the next epoch start. A write that lands in the first cycle of an epoch is not seen by that epoch.
CTRL.enable written from 1 to 0 during an epoch              The round in progress finishes with its report and subtraction, and no further round starts.
CTRL.enable written from 0 to 1                              Rounds start at the next epoch start, or at the next round of an epoch that started with CTRL.enable at 1.
SIG0 to SIG7 written while STATUS bit 0 is set               Refused with PSLVERR, and nothing changes.
SIG0 to SIG7 written while STATUS bit 0 is low               Written, and seen by the next pass, also in an epoch's tick cycle.
event and a write of 1 to its FLAGS bit, same cycle          The event wins and the bit stays set.
event and a write to its count, same cycle                   The count reads 1 afterwards.
report and a full queue                                      The report is dropped and counted, FLAGS bit 0 is set, and the sequencer does not wait.
report and a full queue that rpt_ready frees, same cycle     The report is dropped and counted, because the count before that cycle decides.
read of a count register during its update                   Gives the old or the new value, never a mix.
===========================================================  =================================================================================================================================

==============================================
9 Resets at the ports
==============================================

core_rst_n and apb_rst_n act asynchronously when asserted and are released
through a two-register synchronizer in their own domain. Each must be held low
for its minimum length, 16 core_clk cycles for core_rst_n and 8 apb_clk cycles
for apb_rst_n, with both clocks running. The derivation and the internal
effects are in the bolan_rrx specification, section 6.3. The ports behave as below.

=======================  =========================  ===================  ==========================================================================
Port                     During a core reset        During an APB reset  After release
=======================  =========================  ===================  ==========================================================================
smp_ready                0                          unchanged            low at the first three rising edges of core_clk after core_rst_n rises
                                                                         and high from the fourth, or from the fifth where the release falls close
                                                                         to an edge
res_valid                0                          unchanged            the stream starts again at the new sample 0 after the first epoch's rounds
rpt_valid                0                          unchanged            no report is held
apb_pready, apb_pslverr  accesses end with PSLVERR  0                    see the text
=======================  =========================  ===================  ==========================================================================

A core reset alone ends every APB access that needs the core side with
PSLVERR and no effect. This includes an access in flight when the reset is
asserted, unless its acknowledge has already reached the bridge, in which case
it ends normally and the register is then reset. An access that starts within
110 ns after core_rst_n rises may still end with PSLVERR and no effect, and any
later access completes normally.

An APB reset alone holds apb_pready low. A write that the core side has
already taken up completes there with its own address and data, and any other
access in flight has no effect. An access whose setup cycle falls in the first
apb_clk cycle after apb_rst_n rises waits with apb_pready low until the bridge
is out of reset and then completes normally. The core side, the stream ports
and the registers are not disturbed.

==============================================
10 Scan
==============================================

In func mode scan_mode and scan_en are held at 0, scan_clk may stop, and
scan_in is ignored. In shift mode both are held at 1, scan_clk replaces core_clk
and apb_clk, both resets are held high, and each bit of scan_in shifts through
its chain to the same bit of scan_out. Chains 0 to 6 are on the core_clk tree
and chain 7 on the apb_clk tree.
