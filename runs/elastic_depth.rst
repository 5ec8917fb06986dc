Elastic depth at first synthesis
================================

1. Run
------

The quad was synthesized once at each elastic depth that the specification
accepts, from the same RTL, with the flow's own synthesis settings (slow
corner libraries, LVT and RVT mapping, ``-noabc``, no adder map, ABC at
941 ps). ``ELASTIC_DEPTH`` reached ``rx_lane`` through the quad's top
parameter, set for each run by ``VERILOG_TOP_PARAMS`` (a ``read_slang -G``
override), so the RTL was left as it is. Each depth ran in a flow variant of
its own (``make -f flow/flow.mk quad-depths``, 3 minutes for all four).

2. Result
---------

The counts below are the cells of ``synth_stat.txt`` for each variant, ties
and buffers included, before the scan flops are swapped in. The sweep ran on
two versions of the quad RTL (the second has the later receive steering and
lane health logic).

The first sweep gave these figures.

===========  ========  =======  ==========
Depth        Cells     Flops    Area (um2)
===========  ========  =======  ==========
6            21,522    4,996    2,967
8            22,405    5,336    3,095
**10**       23,925    5,686    3,323
12           24,629    6,026    3,442
===========  ========  =======  ==========

The repeat on the later RTL gave these.

===========  ========  =======  ==========
Depth        Cells     Flops    Area (um2)
===========  ========  =======  ==========
6            22,223    5,006    3,055
8            23,181    5,336    3,204
**10**       24,560    5,676    3,408
12           25,361    6,006    3,537
===========  ========  =======  ==========

Every two words of depth add 340 flops (five lanes of two 34-bit words), and
the count grows by 700 to 1,400 cells a step. Depth 10 is nearest to the
planned 24,000 cells per quad in both sweeps (75 below, then 560 above; depth
8 was 819 below in the repeat), so depth 10 is chosen.

3. Follow-up
------------

The flow builds the quad at depth 10. The RTL default of ``ELASTIC_DEPTH`` is
still 8, and the top instantiates the quad without an override, so the
default must move to 10 before sign-off compares the layout with the RTL.
