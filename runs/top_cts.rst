Top-level clock tree
====================

1. Design
---------

The core clock enters at the west end of the strip and runs on a trunk of
BUFx16f stages, placed by ``flow/kudu_llr/clock_trunk.tcl`` in the row
channel between the quads and the retry banks. A spine runs east to the
middle of the quad row, and a binary tree from there reaches a point above
each quad's core_clk pin, so each end point lies 563 um of trunk from the
port. Each end point drives three buffers: one for the quad's pin, one tap
for the top registers of that quarter of the strip, and one tap for the
quarter's clock gates. The tree builder works only below the eight taps and
on reg_clk. Each clock gate drives a buffer beside it and, where its
registers spread, one leaf buffer for every 24 registers or 40 um.

After the tree is built, ``flow/kudu_llr/clock_balance.tcl`` hangs each SRAM
clock pin on the nearest leaf net and levels the branches. The latest
register group sets the target. A quad counts with the arrival at its pin
plus the ``max_clock_tree_path`` of its slow view. Each branch first moves as
a whole, then each leaf group on its own, in BUFx2 stages of about 19 ps.

2. Trials
---------

All trials ran the clock tree step on the placed database of run
top_place (4), with placement parasitics and clock wires estimated on M5.
The table gives the arrival of the latest register group at the slow corner
and the spread of the group means before levelling.

================================================  ===========  ============
Trial                                             Latest (ps)  Spread (ps)
================================================  ===========  ============
Trunk of BUFx12f every 80 um, stock tree below    770          240
Trunk of BUFx16f every 170 um                     750          230
Clock gates on a tap of their own                 750          220
One buffer level below each clock gate            725          190
================================================  ===========  ============

The tree builder's clock net repair cut the trunk's long stages with SLVT
wire buffers of about 30 ps each, so it was left out. Below a clock gate the
builder made an H-tree of three levels for as few as 64 registers, because
the placer spreads a gate's registers over up to 100 um. A single BUFx24 for
all of them took 230 ps, and a clock gate driving four leaf buffers directly
had a 177 ps slew at its output, which is why the gate now drives one
BUFx16f beside it.

3. Failures on the way
----------------------

Four runs of the step failed, each for a cause that the flow now handles.

The register clock divider was first clocked from the trunk root, ahead of
the core registers, so that reg_clk could be levelled. Its reset input comes
from the end of the top reset's fan-out tree, and setup missed by 265 ps
(``u_clock_reset.divider$_SDFF_PN0_/D``). Clocking the divider with the core
registers instead put reg_clk 365 ps behind core_clk. The divider's gate now
takes the reset from the tree's root flop through a buffer or inverter of
its own, and the divider keeps its early branch.

scan_en was timed with an input delay of 0 against the ideal clock edge, so
hold repair found 13,532 endpoints at up to -742 ps on scan enable pins. It
is now timed at the mean clock arrival, as the other ports are.

With both corners in one session, reg_clk took the slow corner's latency up
to its divider at the fast corner too, and hold repair chased 2,786 false
misses on paths between core_clk and reg_clk (worst -247 ps at
``u_csr.axi_rdata[2]``). The flow's constraints leave those hold checks to
sign-off, which times one corner at a time.

Hold repair buffered the lane nets between the port buffers and the quad
pins against the placed quad views, and the detailed placer could not
legalize the buffers under the quads (DPL-0036 on 206 instances). The lane
nets are now left as they are after the tree.

4. Result
---------

On the frozen RTL and the views of the routed quad
(``max_clock_tree_path`` 237.2 ps), the clock tree step gave these figures at
the slow corner, with placement parasitics:

=============================  ==============  =============
Figure                         Before levels   After levels
=============================  ==============  =============
Earliest register group (ps)   547.5           765.7
Latest register group (ps)     785.2           804.2
Quad registers (ps)            655.7 to 660.3  776.7 to 793.4
Delay stages added             none            about 2,850
=============================  ==============  =============

The spread of 39 ps across both levels meets the 100 ps of skew. The
insertion of about 804 ps misses the 600 ps target. The trunk alone takes
376 ps to the end points with wires estimated on M5, and the quad's own tree
adds 237 ps behind its pin, so the target cannot be met without a faster
trunk and a shallower quad tree. After the step's repair the flow showed a
setup slack of -315.9 ps, on the lockup latch paths into the register
clock's first scan flops, which exist only while scan_en is free. The misses
that sign-off would also see were inside sb_decode (-77 ps on 63 endpoints),
on mc1_wdata_ready (-96 ps) and on the quads' stat_data into the registers
(-24 ps). Hold ended at -3.9 ps after 591 hold buffers. These figures were
not read again on a routed database, because none was made.
