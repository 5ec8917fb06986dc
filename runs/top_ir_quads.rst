Top static drop at the quads
============================

1. Cause
--------

The whole sign-off run of ``rebuild (8)`` misses the top's 2% share on VDD
at one quad node only:

::

   fail drop/VDD: 2.1481 % (at most 2), 15 mV at u_quad_3 (637.524, 25.374)

The drop analysis joins each quad's pin node at (637.524, 25.374) through
1 mohm to one node on each of the quad's eight M6 pin straps, in the column
x = 637.524 um, and draws the quad's 13.71 mA (9.60 mW) there. The nearest
VDD straps of the top's M7 cross the pin straps at x = 640.962 um (3.44 um
east) and 630.162 um (7.36 um west). The nearest VDD bumps in that row are
at x = 611.8 and 655.0 um, each on an M9 strap of its own, and the VDD
strap of M9 between them (x = 632.6 um) has no bump.

``scripts/quad_drop.py path`` follows the largest current from the pin node
up to a bump, with the resistors of the routed top's VDD network
(``scripts/supply_network.tcl``) and the currents of the sign-off run. The
table below gives the drop of each kind of resistor on that path in
``rebuild (8)``. It adds up to the node's 15.04 mV.

==============================================  ========  =========  =========
Part of the path                                mA        Ohm        Drop (mV)
==============================================  ========  =========  =========
M6 pin strap, 3.44 um (y = 28.074 um)           1.46      4.54       6.60
V6 into the M7 strap at x = 640.962 um          1.04      0.29       0.31
V7 up to the M8 strap at y = 27.9 um            0.89      0.27       0.24
M8 strap, 13.1 um east to the M9 strap          2.1-3.4   3.28       7.63
V8 and M9 to the bump's points                  0.47      0.53       0.25
Total                                                                15.03
==============================================  ========  =========  =========

Nearly half of the drop lies in the 3.44 um of M6 pin strap between the
drawing column and the first M7 crossing, and half in the M8 strap that
carries the current sideways from the bump's M9 strap. The vias add under
1 mV together. On this path the pin strap lies under the M8 strap, so the
M7 strap carries none of the current lengthwise.

2. Spread current
-----------------

Inside the quad the same 13.71 mA is drawn along its eight M6 straps,
174 um long, and enters them at every M7 crossing. To see what the top's
grid gives the quad with that current, ``scripts/quad_drop.py solve`` keeps
the VDD network from M6 to M9, loads every M6 node of the top with the
current that the sign-off run sent down its V5 vias, holds the M9 nodes at
the bumps' 432 points at 0.7 V, and draws each quad's current either at the
analysis' own node (point) or at the nodes of its M6 straps in proportion
to their length (spread). The point case reads up to 0.2 mV above the
analysis, because the V5 currents are read as magnitudes (80.6 mA in all,
against 77.9 mA of the top's cells).

The table below compares both cases with the analysis on the grid of
``rebuild (8)``. The spread figures are the worst M6 node of each quad's
straps. Between two M7 crossings a uniformly loaded strap adds at most
0.2 mV to them.

==========  ==================  ==================  ===================
Quad        Analysis (mV)       Point (mV)          Spread, worst (mV)
==========  ==================  ==================  ===================
u_quad_0    8.61                8.80                6.25
u_quad_1    11.76               11.82               4.32
u_quad_2    14.44               14.56               4.14
u_quad_3    15.04               15.24               4.00
==========  ==================  ==================  ===================

With its current spread over the straps each quad sees at most 6.25 mV
(0.89%) from the top's grid, below the top's own cells (1.54%), and the M6
level of the top reads at most 7.09 mV. The worst quad node lies at quad 0's
west end, where pdngen leaves out the M6 to M7 vias at the pin ends
(x = 3.49 um, PDN-0110). The miss at the quad nodes therefore comes
from drawing the current at one column, and the real supply path to the
quads needs no strengthening for its own sake. A grid change is worth
having only if it also lowers the drop of the top's own cells.

3. Trials
---------

The trials ran like those of ``top_ir.rst``: ``scripts/regrid_top.tcl``
built each grid into a copy of the routed top of ``rebuild (8)``
(``vt/6_final.odb``), and ``signoff run ... --only ir`` read the copy
through a copy of the configuration. Every regrid found all shapes of both
nets connected. The grids were:

- M7 at 5.4 um over the quads. Each quad gets a macro grid of its own with
  M7 pairs 5.4 um apart, on the core pairs' tracks and halfway between,
  joined to the pin straps (-cut_pitch 0.078) and to M8. The extra pairs
  take 344 more of the 2,750 M7 tracks over each quad (25% instead of
  13%).
- M8 at 10.8 um. The core grid's M8 pairs stand 10.8 um apart instead of
  21.6 um, at the same width (1.6 um) and offset, so every second pair is
  new. M8 and M9 carry power only.
- Both together, estimated only.

More V6 cuts were not tried. A crossing of a 0.544 um M7 strap and a
0.288 um pin strap holds 28 cuts at the 0.078 um pitch that the V6 spacing
allows, and the vias carry 0.31 mV of the 15 mV. Wider M7 over the quads
was not tried either, since the M7 strap carries almost none of the drop
and a wider strap would move the first crossing by 0.3 um at most.

The table below gives the sign-off analysis of each trial and the
estimate of section 2. The top cells rows leave out the four quad nodes
(``make own-ir-cells`` on the trial's folder). The last column was only
estimated, and its drop row is the point estimate.

==================================  =============  =============  =============  =============
Figure                              rebuild (8)    M7 5.4 um      M8 10.8 um     Both
                                                   over quads
==================================  =============  =============  =============  =============
VDD drop (%)                        2.15           2.05           1.70           1.46
VSS drop (%)                        1.75           1.94           1.40           not run
VDD at u_quad_0 (mV)                8.6            8.3            5.9            5.5
VDD at u_quad_1 (mV)                11.8           11.1           8.3            7.6
VDD at u_quad_2 (mV)                14.4           14.3           10.9           10.2
VDD at u_quad_3 (mV)                15.0           14.2           11.9           10.1
VSS, worst quad node (mV)           12.3           13.6           8.9            not run
VDD, top cells (%)                  1.54           1.53           1.22           not run
VSS, top cells (%)                  1.65           1.64           1.40           not run
Spread, worst quad node (mV)        6.25           6.32           4.79           4.28
Spread, top M6 level (mV)           7.09           7.06           4.73           4.58
M7 tracks taken over each quad      344-366        688-710        344-366        688-710
Time of ``--only ir`` (min)         n/a            35             20             n/a
==================================  =============  =============  =============  =============

The M7 pairs over the quads gain less than 1 mV. The extra pair at
x = 635.56 um shortens the M6 path to 1.96 um, but the current still has to
reach M8 and travel east along it. They also make VSS worse at quad 0
(12.3 to 13.6 mV), because the core M7 straps are now cut at the quad's
edges and the macro grid's straps stop at the last pin strap, so the M8
strap above the quads no longer joins them. The change costs a quarter of
the M7 tracks over the quads and passes neither rail, so it was not taken
further.

The M8 pairs at 10.8 um lower every figure. On the path of section 1 the
new M8 strap at y = 38.7 um takes the current of the upper pin straps, and
the M8 part falls to 4.6 mV, while the M6 part stays at 6.1 mV (11.4 of the
11.9 mV along the path, the rest in the M9 strap down to the pad's points).
With the current spread, the worst quad node falls from 6.25 to 4.79 mV and
the top's M6 level from 7.09 to 4.73 mV. The top's own cells gain as well
(VDD 1.54 to 1.22%, VSS 1.65 to 1.40%), since every cell's current also
crosses M8 from the bump columns, 43.2 um apart along a row. No signal,
clock or M7 track is touched.

Both rails now pass in the sign-off analysis:

::

   PASS  ir           2 of 2 items passed, 1195 s
   drop/VDD: 1.7007 % (at most 2), 11.9 mV at u_quad_3 (637.524, 25.374)
   drop/VSS: 1.4 % (at most 2), 9.8 mV at core_clock_q1_tap13 (259.416, 95.04)

4. Routing
----------

No signal or clock wire of the top runs on M6 or M7 over a quad in
``rebuild (8)`` (15,415 wire segments on those layers read from the routed
DEF). The core clock trunk runs on M6 along y = 46.7 um, just north of the
quads' top edge (46.17 um), and the core_clk port comes in on M7 at
x = 1.42 um, west of quad 0. The only other wires south of the quads' top
edge are the M7 stubs of the receive clock ports below the quads
(y = 0.2 to 3.4 um). The quads' tracks on M7 are therefore free today, but
extra straps there would take room from any later route across a quad.

The placed top of ``rebuild (8)`` after its clock tree (``base/4_cts.odb``)
was routed globally in sessions of their own on one thread, once as it is
and once with the kept grid (M8 at 10.8 um) built into a copy: the
platform's layer settings, ``pre_global_route.tcl``, pin access, and
``global_route`` with the flow's arguments (30 congestion iterations),
without the repair steps. The table below compares both with the first
global route of the flow's own run of ``rebuild (8)``, which used the same
arguments on three threads.

=================================  =============  =============  =============
Figure                             Flow's run     Trial,         Trial,
                                                  21.6 um        10.8 um
=================================  =============  =============  =============
M6 resource (derated)              1,225,329      1,225,329      1,225,329
M7 resource (derated)              1,236,388      1,236,388      1,236,388
Macro access points, none missing  4,403          4,403          4,403
Extra iterations to no overflow    12             12             12
Overflow at the end                0              0              0
M7 usage                           1.15%          0.88%          0.88%
Wire length (um)                   856,881        856,757        856,757
Pin access and route (min)         5.4 and 3.5    34.3 and 1.5   54.7 and 1.5
=================================  =============  =============  =============

Both trial sessions end with the same demand on every layer and the same
wire length, and every layer from M2 to M7 keeps its resources to the last
unit, since the new straps lie on M8 and their V7 cuts on the existing M7
straps. The M8 change therefore costs no routing. The trial sessions read
no constraints, so the router found no clock net (GRT-0019, 1,892 in the
flow) and routed the 12 trunk nets as signals with their spacing rule,
which most likely accounts for their lower M7 usage. The pin access of the
10.8 um session shared its core with other work.

5. Open
-------

- No full build has run with M8 at 10.8 um. The figures above come from the
  routed top of ``rebuild (8)`` with its grid built again, and the tool row
  for ``drop/*`` in ``signoff/pending`` stays until a whole run reads the
  new grid.
- The new M8 pairs have had no DRC deck run. They repeat the existing
  pairs' width, spacing and via arrays (V7 by default, V8 at -cut_pitch
  0.114). The deck asks 1.0 um beside an M8 or M9 edge of 1 um or more,
  while every pair keeps 0.4 um between VDD and VSS. In the sign-off run of
  ``rebuild (8)`` this gave 6 M8.S.8 and 24 M9.S.8 markers (190 of 949
  windows), which sign-off counts among the rules that stock blocks break
  and does not judge. The new pairs will add more of them.
- The spread estimate is no sign-off figure. It keeps only M6 to M9, reads
  the top's load at the V5 vias of the sign-off run of ``rebuild (8)`` for
  every trial, and lumps the quad's current at the M7 crossings.
- The M6 part of the point drop (6.1 mV with M8 at 10.8 um) is the
  analysis' own and stays with any grid of the top.
