Threshold mix at quad synthesis
===============================

1. Cause
--------

The first synthesis of the quad (depth 8) mapped with all three libraries
of ``ASAP7_USE_VT = LVT RVT SLVT``. ABC chose SLVT for close to a third of
the logic, over the specification's share of 25% of cells:

===========  =======  =======
Flavour      Cells    Share
===========  =======  =======
LVT          6,504    28.8%
RVT          9,520    42.2%
SLVT         6,526    28.9%
===========  =======  =======

2. Fix
------

Synthesis now maps with LVT and RVT only (``flow/common/synth.tcl`` adds the
SLVT cells to the synthesis ``DONT_USE_CELLS``), while every OpenROAD stage
loads all three, so repair can move critical cells to SLVT. LVT stays first,
so flops and clock buffers are LVT.

3. Result
---------

The same RTL at depth 8 gave 22,405 cells with no SLVT. The placed quad at
depth 10 (run ``quad_place``) needed no SLVT at all: setup slack at the
slow corner was +106 ps before any Vt swap, so repair found nothing to do.

============================  ===========  ===========
Figure                        All three    LVT and RVT
============================  ===========  ===========
Cells (depth 8, synthesis)    22,550       22,405
SLVT share (synthesis)        28.9%        0%
SLVT share (placed, depth 10) not run      0%
============================  ===========  ===========

The top level uses the same settings. Its share is measured by
``scripts/check_floorplan.tcl`` on each placed database.
