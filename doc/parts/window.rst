==============================================
Window unit
==============================================

1 Design
========

The window keeps the latest 4,096 samples in eight sky130_sram_2kbyte_1rw1r_32x512_8
macros. Sample n is stored in bank n mod 8 at word (n div 8) mod 512. Port 0
of each macro only writes and port 1 only reads. The unit contains the writer,
one stream reader with its subtractor, the residual reader, one capture
register per bank beside the read pins and the port multiplexers of each bank.

Two clocks drive the unit. The input register, the slot counter, the head and
stored-sample counters, the request registers of both readers and the
residual output register are on the ungated root (clk_root). Everything else,
the macros included, is on the window's regional clock (clk). Every cycle count
below is in core_clk cycles.

2 Writer
========

2.1 Input and slots
-------------------

A sample is accepted in a cycle in which smp_valid and smp_ready are both high,
and it is loaded into the one-entry input register at the end of that cycle.
The head (index of the next sample) and the stored count, which saturates at
4,096, are updated at the same edge. The slot counter counts core_clk cycles
modulo 8 from reset. The writer owns port 0 of bank b in every cycle whose slot
equals b, and it writes the register in the first such cycle for the sample's
bank in which the window clock is known to run.

smp_ready is a register output. It is high when the input register is empty
at the next edge or is written in the next cycle, so samples can pass at one
per cycle while the window clock runs. After an accept it is low for at most
eight cycles. It is low throughout a core reset.

2.2 Epoch tick
--------------

epoch_tick is high for one cycle, in the cycle after each accept that makes the
head a multiple of 2,048. This includes the wrap of the 24-bit head to zero,
so that epochs keep their spacing past 2^24 samples. The reset value zero does
not tick.

3 Sample validity and overwrite
===============================

A read of sample n in cycle t uses the head H(t) and the stored count S(t) of
that cycle. With age = (H(t) - n) mod 2^24, the sample is valid if
1 <= age <= S(t). A sample is overwritten if 4,096 < age < 2^23, that is from
the cycle after the accept of sample n+4096. A sample at or above the head has
not been taken, its age is zero or at least 2^23, and it is neither valid nor
overwritten. A valid sample is read from the macro.
An invalid sample is never read, and its word is zero. Each reader keeps the
age of its next sample in a register, so the check needs no subtraction in
the read cycle.

The residual reader also registers both decisions one cycle ahead, once for
an accept in the current cycle and once for none, because the stored count
and the head move with that accept. The accept is known at the read cycle
from its own register, which selects the decision, so the rule above holds
exactly in every cycle and the reader keeps its timing. It tests the overwrite
as age > 4,096 alone, which is the same rule for its ranges, because they lie
at least 260 samples below the head.

4 Streams
=========

4.1 Read-only streams
---------------------

One stream runs at a time. The requests of the correlator, the estimator and
the regenerator are ORed at the top level. A request (strm_start in cycle c)
is held on the root clock for two cycles while the window clock is requested,
the first read is made in cycle c+3, and the first sample appears on
strm_valid in cycle c+6. The stream then delivers one sample per cycle, in
index order and without a gap, with strm_last on the last one. The read
latency from the read cycle to strm_valid is 3 cycles.

The stream pipeline is listed below.

=======  ============================================================
Cycle    Step
=======  ============================================================
t        address and read enable at port 1 of bank n mod 8
t+1      macro access, data valid after the falling edge
t+2      capture register holds the word
t+3      strm_valid, strm_data (zero for an invalid sample)
=======  ============================================================

strm_busy is high from cycle c+1 until the cycle of strm_last. A request while
strm_busy is high is a protocol error.

4.2 Subtract streams
--------------------

A subtract stream (strm_sub = 1) delivers nothing on strm_valid. The
regenerated words enter a FIFO of depth 8. The first word must arrive no
earlier than cycle c+2 and no later than cycle c+4, and the rest follow on
consecutive cycles. The read starts in the first cycle s after the first word
has entered the FIFO for which (s + D - base) mod 8 is not zero, which is one
or two cycles after the first word. From then on one sample is read per cycle.

Sample base+i is read in cycle s+i and written back on port 0 in cycle
s+i+D, with D = 3. The write-back lands in bank (base+i) mod 8 while the slot
is (s+i+D) mod 8, and the start rule keeps the two apart for every i, so the
write-back never uses the writer's slot and the writer never waits. Each
component of the write-back is the sample minus the regenerated word,
saturated to 16 bits. sub_done is high for one cycle in cycle s+len+3, after
the last write-back has been written, and strm_busy falls after that cycle.

A write-back is dropped in three cases:

* the sample was not valid when it was read (below position zero),
* the sample became overwritten between its read and its write-back,
* the sample lies below H-2307, where H is the head of the running epoch.

The third case keeps the previous epoch's residual final once it is read. The
floor is loaded on the root clock in the cycle of epoch_start, the sequencer's
setup cycle, from head bits 23:11, so a tick that the sequencer holds behind
the previous epoch's rounds does not move it. A dropped write-back leaves the
word unchanged.

4.3 Write-back latency
----------------------

D is 3 because the word is captured two cycles after the read and the
saturated difference is registered before it drives port 0. The register sits
in front of the long route from the read channel to the write pins of both
macro rows. The limit D <= 6 leaves room for three more stages.

5 Residual reader
=================

5.1 Operation
-------------

res_start (one cycle) with res_base and res_len starts a read of res_len
samples from res_base. The reader makes its first read three cycles after
res_start, and the first word can appear on res_valid seven cycles after it.
Words leave in index order through a FIFO of four words and the residual output
register. The reader runs at most four words ahead of the output, so with
res_ready high it sends one word per cycle apart from port conflicts.

res_valid, once high, stays high with res_data unchanged until res_ready is
high. While res_ready is low the reader stops when the FIFO is full.

A res_start that arrives while the reader is still busy continues the run, so
its res_base must be the index after the last sample of the run. The reader
can fall up to 65,535 samples behind. res_start must not be high in two
consecutive cycles, because the start age and the extended length are taken
from the held request one cycle later.

5.2 Zero words
--------------

When the reader reaches a sample that counts as overwritten, it sends the zero
word 0x0000_0000 in its place and pulses res_skip for one cycle. A word that
was read before its sample became overwritten keeps its data. The zero words of
one hold-off are therefore one contiguous run, and the stream carries one word
per sample.

res_sent is high for one cycle after each word taken at the residual port, so
the sequencer can count the words of each range.

6 Requests that meet
====================

The outcome of every pair of requests that can meet on one resource of the
window is given below.

=============================================  ==========================================================================================
Requests                                       Outcome
=============================================  ==========================================================================================
writer and write-back, port 0 of one bank      Never in one cycle. The write-back avoids the writer's slot by the start rule, and the writer never waits.
stream and residual reader, port 1 of a bank   The stream has the bank. The reader waits one cycle and then trails the stream in another bank.
residual read and a write-back in flight       The reader waits until the write-back has been written (at most three cycles).
residual read and overwrite of one sample      Decided in the read cycle by the age rule. An overwritten sample goes out as a zero word with res_skip.
stream read and overwrite of one sample        The stream delivers zero. The sequencer must prevent it, and an assertion flags it.
write-back and overwrite of one sample         The write-back is dropped, so the new sample survives.
read and write of one address in one cycle     Cannot happen. A read needs a valid sample, and the writer writes only the replacement of an overwritten one.
=============================================  ==========================================================================================

7 Window clock request
======================

clk_req is combinational from registers and asks for the window clock one
cycle ahead. It is high while a sample waits in the input register, while a
stream request is held, while a stream or subtract is in progress, and while
the residual reader has a request held, samples to read, or words in its
pipeline or FIFO. The writer writes and the residual output register takes a
word from the FIFO only in cycles for which the window's own request was high
one cycle earlier, so those edges are sure to reach the macros.

8 Reset
=======

The window uses the core reset. A core reset empties the input register,
clears the head, the stored count and the slot counter, drops every held
request, stops the stream and the residual reader, empties both FIFOs and
withdraws res_valid. The macros are not cleared. Because the stored count is
zero, every older position reads as zero after the reset. smp_ready rises
three cycles after core_rst_n is released, two for the reset synchronizer and
one for the ready register.

9 Latencies
===========

The figures that verification needs are collected below. Cycle c holds
strm_start and cycle r holds res_start.

=========================================  =========================
Event                                      Cycle
=========================================  =========================
first read of a stream                     c+3
first strm_valid of a read-only stream     c+6
first regen word accepted                  c+2 to c+4
first read of a subtract stream (s)        one or two after the first regen word
write-back of sample base+i                s+i+3
sub_done                                   s+len+3
first residual read                        r+3
first res_valid                            r+7 or later
smp_ready low after an accept              at most 8 consecutive cycles
epoch_tick                                 cycle after the accept
=========================================  =========================

10 Assertions
=============

The window carries SystemVerilog assertions for its hazards, which Verilator
checks with --assert. They are listed below.

========================  ================================================================
Assertion                 Hazard
========================  ================================================================
read_write_meet           a read and a write meet on one address of one bank
read_in_flight            a read of a word whose write-back is still in flight
stream_overwrite          a stream reads a sample that counts as overwritten
residual_overwrite        the residual reader reads a sample that counts as overwritten
subtract_overwrite        a subtracted sample was overwritten before its write-back
writer_slot_taken         a write-back in the writer's slot
stream_overlap            a stream request while another stream is active
regen_early               a regen word outside a subtract stream
regen_overflow            the regen FIFO overflows
regen_missing             a subtract read finds no regen word
residual_gap              a residual request that does not continue the running one
========================  ================================================================
