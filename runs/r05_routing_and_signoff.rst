..
   ----------------------------------------------------------------------------
   r05_routing_and_signoff.rst
   Run record: routing to GDS and the first whole sign-off
   ----------------------------------------------------------------------------

###############################################
R05 Routing to GDS and the first whole sign-off
###############################################

Run route_5 took the frozen RTL (6463df4) from synthesis to GDS with the flow
of commit 776d8cd and the global-route changes of section 2. Every figure
below is from that run unless it names another.

1 Macro rows and the read pins
==============================

Global routing works on gcells of 6.9 um from the die's lower edge. In
route_3 and route_4 (run record R04) the last 84 overflowing tracks lay on
read data pins at the top edge of the south row. The macro placement aimed
that edge 0.8 um above a gcell line, but the pin snap of place_macro then
lifted it by 0.55 um, to 1,070.85 um, 1.35 um above the line. The SRAM's
met1 to met4 obstructions end 0.62 um inside its top edge, so they entered
the pins' gcells by 0.73 um, and the router counts a vertical track as
blocked across the whole gcell: the report gave those gcells a capacity of
zero or one::

    violation type: Vertical congestion
        srcs: net:u_win/gen_bank\[2\].bank_rd_data\[10\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1890.6000, 1069.5000) - (1897.5000, 1076.4000)

place_macro puts the pin centres on a 0.68 um grid; the pins lie 0.53 um
inside the edge. The macro placement now searches that grid for the first
south top edge 0.2 to 0.45 um above a gcell line over a 640 um logic band,
and the first north bottom edge (the north row's pin edge) 6.0 to 6.6 um
above a line at least 100 um higher. It checks each macro once placed
(FLW-0914), and check_floorplan holds both windows. On the database of
cts_3 it failed as it should::

    FAIL macro_rows     bank 0 pin edge 1070.85 um is 1.35 um above a gcell line, outside 0.2 0.45; ...

The rows of route_5 lie at 674.03 um (top edge 1,090.57 um, 0.37 um above
a line) and 1,192.87 um (6.07 um above a line), with a read channel of
102.30 um and a logic band of 663.15 um. The window branch of the clock
trunk grew from about 790 to 811 um.

2 Global routing
================

With the macros moved and the layer adjustments of route_3 (0.45, 0.35,
0.10 and 0.10 on met1 to met4), the first route of route_5 left 86 tracks
over capacity after 30 rounds, none at the macro pins: 78 on met3, one
track each, in the read channel beside the central gap (x 1,677 to 1,697 um
and 2,111 to 2,118 um, y 1,097 to 1,193 um). A global route on the same
database of the clock tree, in a session of its own without pin access,
with 0.0 on met3 and 0.05 on met4, left none::

    met3            891015        255190           28.64%             0 /  0 /  0
    Total          2814560        749668           26.68%             0 /  0 /  0

Those adjustments are now the flow's. The flow's route, with pin access,
needed its extra rounds and ended with no overflow::

    met3            891015        251010           28.17%             0 /  0 /  0
    Total          2814560        750852           26.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6820691 um

The first attempt of route_5 stopped in the antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_apb/u_req_sync/stage1_q

The five synchronizer nets are dont_touch through placement, the tree and
timing repair so that no buffer enters them. The antenna step now releases
them, since only diodes follow; the repair after detailed routing reads the
database that it wrote. Repair at global route ended with setup WNS
+0.008 ns and hold above its 0.15 ns margin (61 hold buffers). Five antenna
rounds at a 30% ratio margin inserted 14,789 diodes and 655 jumpers;
check_antennas then found 5 nets over the rule on the global routes, which
were left to the repair after detailed routing. The count of diodes is
large: 2,422 nets broke the rule before repair, long nets on met1 to met4
across a 3.2 mm die.
