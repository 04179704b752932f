..
   ----------------------------------------------------------------------------
   integration.rst
   Integration datasheet of the bolan_rrx hard block
   ----------------------------------------------------------------------------

##############################################
bolan_rrx integration notes
##############################################

==============================================
1 Block
==============================================

bolan_rrx is the ranging front end of the LEO gateway return-link chip, which
places four copies of it. It is one flat hardened level in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The
outline is a 3,185.72 x 2,130.72 um rectangle. Signals use met1 to met4
inside the block, and met5 carries only its supply grid.

Every figure in this document comes from the final database of run eco_14,
the release 1.1 build, and its hand-off views. eco_14 is the flow through
the finish stage (route_12), then make eco, the repair on the final
database. The block is not signed off on that run, because its core_clk
insertion delay is over the specification's limit (section 2.2). The
README lists that miss, and every view described here carries it. The
tables are the parts to refresh when a later run replaces eco_14.

==============================================
2 Clocks
==============================================

2.1 Clock ports and modes
-------------------------

The block has three clock ports, listed below. scan_clk reaches the two roots
through the root multiplexers u_core_mux (beside the core_clk pin) and
u_apb_mux (beside the apb_clk pin), which scan_mode selects. core_clk and
apb_clk are asynchronous to each other.

=========  ======  =========  ==========  ================================================
Port       Edge    Frequency  Mode        Use
=========  ======  =========  ==========  ================================================
core_clk   south   82.5 MHz   func        datapath, SRAM macros, register file
apb_clk    north   40 MHz     func        APB3 side of the bridge
scan_clk   west    25 MHz     shift       both trees in place of core_clk and apb_clk
=========  ======  =========  ==========  ================================================

The chip must hold the two test inputs as below in each mode. In shift mode
scan_en also opens the four regional clock gates, and each reset passes its
synchronizer.

=====  =========  =======  ======================
Mode   scan_mode  scan_en  Clocks at the roots
=====  =========  =======  ======================
func   0          0        core_clk and apb_clk
shift  1          1        scan_clk on both trees
=====  =========  =======  ======================

2.2 Insertion delay
-------------------

The insertion delay below is the earliest and latest arrival of the rising
clock edge at the block's clock sinks, counted from the clock port with an
ideal edge. It is the pair of clock tree path arcs (min_clock_tree_path,
max_clock_tree_path) in each Liberty model, without the 5% OCV derate of the
block's constraints (run eco_14).

=========  =================  =================  =================
Clock      slow               typ                fast
=========  =================  =================  =================
core_clk   3.231 to 3.752 ns  1.743 to 2.069 ns  1.146 to 1.351 ns
apb_clk    2.122 to 2.402 ns  1.179 to 1.346 ns  0.781 to 0.890 ns
=========  =================  =================  =================

With the derate the latest core_clk pin is at 4.01 ns at the slow corner,
against the specification's 3.5 ns. The four copies of the block carry the
same tree, so the chip can balance them to one figure, but not to the 3.5 ns
that was planned. The shift mode has no model, and its insertion delay is
given only by flat timing with the shift constraints.

==============================================
3 Port budgets
==============================================

The external delays of each interface, counted from the mean clock arrival at
the block's port registers, are listed below. Every input is assumed driven
by a sky130_fd_sc_hd__buf_4 and every output loaded with 20 fF. The minimum
delay is 0 ns for every port.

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

The hand-off constraints state these budgets as numbers on the ideal clock
edge at the port, one file for each mode and corner. The reference is the
port register whose clock arrival lies nearest the mean. Each number is the
budget plus the clock arrival at that register for an input delay, and the
budget less that arrival for an output delay, taking the late arrival for the
maximum and the early arrival for the minimum. The arrivals of run
eco_14 are listed below, with the OCV derate.

=========  =====  ==================  ==================  ==================
Clock      Mode   slow, early / late  typ, early / late   fast, early / late
=========  =====  ==================  ==================  ==================
core_clk   func   3.4527 / 3.8176 ns  1.8953 / 2.0954 ns  1.2393 / 1.3698 ns
apb_clk    func   2.2289 / 2.4660 ns  1.2412 / 1.3727 ns  0.8178 / 0.9040 ns
scan_clk   shift  5.2299 / 5.7818 ns  2.8880 / 3.1924 ns  1.8765 / 2.0740 ns
=========  =====  ==================  ==================  ==================

For example, smp_data at the slow corner reads an input delay of 8.6176 ns
(-max) and 3.4527 ns (-min), and res_data an output delay of 0.9824 ns (-max)
and -3.4527 ns (-min). The numbers move with every new layout, because they
follow the block's own tree.

The constraints keep three exceptions, each with a reason in the block's
constraints. The resets are bounded to 6.0 ns in func and 20.0 ns in shift
without a hold check, and the crossings between apb_clk and core_clk to
12.121 ns without a hold check.

==============================================
4 Pins
==============================================

Every signal pin stands on a routing track at the die edge, on met2 on the
south and north edges and on met3 on the west edge. Pins within a group are
10.12 um apart on the south and north edges and 20.40 um apart on the west
edge. The east edge has no pins. The groups are listed below in order from
the west, or from the south on the west edge, with the centre coordinates of
their first and last pins from the die's lower left corner (run eco_14).

=====  ============================  =====  =====  ===========  ======================
Edge   Group                         Pins   Layer  Order        Position
=====  ============================  =====  =====  ===========  ======================
south  smp_data[0..31]               32     met2   1 to 32      x 853.99 to 1,167.71
south  smp_valid, smp_ready          2      met2   33, 34       x 1,177.83, 1,187.95
south  res_data[0..31]               32     met2   35 to 66     x 1,228.43 to 1,542.15
south  res_valid, res_ready          2      met2   67, 68       x 1,552.27, 1,562.39
south  core_clk, core_rst_n          2      met2   69, 70       x 1,592.75, 1,602.87
south  rpt_data[0..63]               64     met2   71 to 134    x 1,633.23 to 2,270.79
south  rpt_valid, rpt_ready          2      met2   135, 136     x 2,280.91, 2,291.03
north  apb_clk to apb_pwrite         5      met2   1 to 5       x 1,177.83 to 1,218.31
north  apb_paddr[0..11]              12     met2   6 to 17      x 1,228.43 to 1,339.75
north  apb_pwdata[0..31]             32     met2   18 to 49     x 1,349.87 to 1,663.59
north  apb_prdata[0..31]             32     met2   50 to 81     x 1,673.71 to 1,987.43
north  apb_pready, apb_pslverr       2      met2   82, 83       x 1,997.55, 2,007.67
west   scan_clk, scan_mode, scan_en  3      met3   1 to 3       y 100.30 to 141.10
west   scan_in[0..7]                 8      met3   4 to 11      y 161.50 to 304.30
west   scan_out[0..7]                8      met3   12 to 19     y 324.70 to 467.50
=====  ============================  =====  =====  ===========  ======================

The five north control pins are apb_clk, apb_rst_n, apb_psel, apb_penable and
apb_pwrite, in that order. The pin table bolan_rrx.pins.csv gives every pin
with its side, layer, centre and order along its edge, written from the
database.

==============================================
5 Resets
==============================================

core_rst_n and apb_rst_n are active low. Each is asserted asynchronously and
released through a two-register synchronizer in its own domain, so the chip
needs no synchronization of its own. Both clocks must run while either reset
is asserted, because each reset is completed by logic in the other domain.
The minimum lengths are listed below. They hold for each reset alone and for
both together.

==========  =======================  ========
Reset       Minimum length           Time
==========  =======================  ========
core_rst_n  16 core_clk periods      193.9 ns
apb_rst_n   8 apb_clk periods        200.0 ns
==========  =======================  ========

While a domain is in reset, no port of that domain accepts a transfer. In
shift mode both resets bypass their synchronizers and must be held inactive.

==============================================
6 Scan
==============================================

The block holds eight scan chains, stitched by location, which the macros do
not join. Chain k runs from scan_in[k] to scan_out[k]. The chip shifts them
at 25 MHz on scan_clk with scan_mode and scan_en at 1. In func mode scan_out
carries the last flop of each chain and has no defined value. The chains of
run eco_14 are listed below.

=======  ==========  =========================
Chains   Clock tree  Length
=======  ==========  =========================
0 to 6   core_clk    1,891 to 1,892 flops each
7        apb_clk     87 flops
=======  ==========  =========================

==============================================
7 Supplies and IR drop
==============================================

The block has two supply pins, VPWR and VGND, both as east-west met5 straps
1.6 um wide at a pitch of 27.2 um over the whole core. The chip's grid must
join every strap at the west and east core edges, which were the sources of
the block's own IR analysis. The SRAM macros take their supplies (vccd1 and
vssd1) from the block's grid.

The analysis took 4 mW for each macro (32 mW in all) and the logic's power
from the activity of the workload run, 140.0 mW in all at the typical corner.
The static IR drop inside the block was 0.040% on VGND and 0.027% on VPWR on
run eco_14. The chip's drop up to the block's feed points adds to these
figures, and the two together must stay within the specification's 3%.

==============================================
8 SRAM model and estimates
==============================================

The SRAM macro has a timing model at the typical corner only (tt, 1.8 V,
25 C). The slow and fast Liberty models of the block, and the slow and fast
figures of this document, use that typical view for the macros. The block's
constraints derate the macro's delay arcs by 10% and add setup and hold
uncertainty at its clock pins, so that its setup check is taken at 2.5 times
the typical value and its hold check at zero (specification, section 7.3).
The models carry neither. Release 1.1 was timed with the
10% delay derate alone, so its setup and hold checks at the macro pins used
the typical values (0.103 ns and -0.056 ns) at every corner. Every arc whose path passes a macro, the insertion delay at the macro
clock pins and the block's internal read paths are therefore estimates at the
slow and fast corners. The read-back
in section 10 does not separate those arcs from the others.

==============================================
9 Hand-off files
==============================================

make handoff writes the files below into build/handoff/. Per-corner files are
named with slow (ss, 100 C, 1.60 V, max RC), typ (tt, 25 C, 1.80 V, nominal
RC) or fast (ff, -40 C, 1.95 V, min RC), and mode files with func or shift.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
bolan_rrx.gds                  layout of the block
bolan_rrx.lef                  abstract: outline, signal pins, met5 supply pins, obstructions
bolan_rrx.v                    final netlist
bolan_rrx.CORNER.spef          parasitics extracted with OpenRCX at that corner
bolan_rrx.CORNER.lib           timing model of the func mode at that corner
bolan_rrx.MODE.CORNER.sdc      constraints of that mode at that corner, budgets as numbers
bolan_rrx.pins.csv             every signal pin with side, layer, centre and edge order
=============================  ==============================================================

The LEF obstructs li1 and met1 to met4 over the whole block. The SDC files
source no other file. They read with the netlist, the SPEF and the Liberty of
the kit and of the SRAM alone.

The Liberty models hold no OCV derate and no clock uncertainty, so the chip
applies its own. Setup and hold arcs are single values without a slew table.
Each data input's arcs already count the delay of a buf_4 driving that input,
as the block's constraints assume. A chip driver's delay into the pin
capacitance comes on top of that, which makes setup pessimistic and hold
optimistic by about one buf_4 delay. The clock ports were modelled with an
ideal edge, without the constraints' buf_4 driver. Each clock-to-output arc is
one table against load, used for both the late and the early arrival.

==============================================
10 Checks on the views
==============================================

make handoff-readback reads every view back in a fresh session. It runs all
three corners and fails on any disagreement. Its checks are listed below with
the result of run eco_14.

=============================================================  =========================================================  =======================================
Check                                                          Tolerance                                                  eco_14
=============================================================  =========================================================  =======================================
stand-alone SDC: no sourced file, reference pin or variable    none                                                       pass, six files
port slacks with the stand-alone SDC against the project SDC   1 ps at every port, both modes, three corners              pass, largest difference 0.1 ps
LEF with the kit's technology and cell LEF                     loads, pins equal to the database within 5 nm              pass, 238 signal pins
LEF pins on their edge, supplies on met5, obstructions         met1 to met4 obstructed, nothing on met5                   pass
Liberty with the kit's Liberty in a one-instance netlist       loads, instance bound to the model                         pass
setup and hold at nine named inputs against flat timing        1% or 5 ps, whichever is larger                            pass, within 0.1 ps at every corner
clock-to-output at seven named outputs against flat timing     1% or 5 ps, whichever is larger                            pass, within 0.1 ps at every corner
=============================================================  =========================================================  =======================================

Flat timing here is the final database with the corner's SPEF and the
written SDC of the func mode, without derate or uncertainty, with the clock
ports ideal and the named ports at zero delay and no external load, as the
models were written. The model figures come from the same constraints on a
netlist of one bolan_rrx instance. The read-back of run eco_14 is listed
below at the slow corner.

================  ===============  ===========  ===========  ========
Port              Arc              Liberty      flat         diff
================  ===============  ===========  ===========  ========
smp_data[0]       setup            -1.6372 ns   -1.6371 ns   -0.1 ps
smp_data[0]       hold              1.8222 ns    1.8222 ns    0.0 ps
rpt_ready         setup             0.2460 ns    0.2460 ns    0.0 ps
apb_pwdata[31]    hold              0.1106 ns    0.1106 ns    0.0 ps
smp_ready         clock to output   6.1292 ns    6.1291 ns    0.1 ps
res_data[31]      clock to output   5.6684 ns    5.6684 ns    0.0 ps
rpt_data[63]      clock to output   6.0215 ns    6.0215 ns    0.0 ps
apb_prdata[0]     clock to output   5.2591 ns    5.2591 ns    0.0 ps
================  ===============  ===========  ===========  ========

The models are written with no external load on the outputs. Written with
the constraints' 20 fF in place, the clock-to-output arcs would read later
than flat timing, because the arcs would already hold the 20 fF and the
chip's load would come on top of it. That load case was not measured on
eco_14.

The following were not checked on the hand-off. The GDS was copied from the
flow and was not read back, and the block's DRC and LVS come from the
sign-off of the same database. The netlist and the SPEF were not compared
with the sign-off's own. No view of the shift mode was written, so scan
timing at the chip rests on the shift constraints with the netlist. The
abstract was not placed in a chip.

==============================================
11 Rebuilding the views
==============================================

The make targets that rebuild each view are listed below. Each OpenROAD
session runs on four threads, and each Liberty model is written in a session
that loads only its own corner.

=======================  ===================================================================
Target                   Views
=======================  ===================================================================
make finish              the final database and bolan_rrx.gds of the flow
make eco                 the repair on the final database, which the views read
make handoff             the flow through make eco, then make handoff-views
make handoff-views       SPEF and Liberty at each corner, LEF and netlist, SDC, pin table, GDS
make handoff-readback    the read-back of section 10, which fails on any disagreement
make checks              the per-region clock report and the project's other checks
make signoff             the block from a clean checkout, views, read-back and sign-off
=======================  ===================================================================

make handoff-views took eleven minutes on the final database of run
eco_14, and make handoff-readback about nine, beside other runs.
