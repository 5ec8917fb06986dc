Top static IR drop
==================

1. Cause
--------

The whole sign-off run of the rebuilt top (``top_rebuild (4)``) missed the
2% share of the top on both rails:

::

   fail drop/VSS: 3.9856 % (at most 2), 27.9 mV at hold18191 (302.211, 71.28)
   fail drop/VDD: 3.3364 % (at most 2), 23.4 mV at hold16919 (301.509, 71.01)

Both points lie under retry bank 1, whose lower edge is at y = 72.62 um.
The placement rows end 1 um below a bank, but the SRAM grid's 2 um halo cut
the core M5 straps at y = 70.22 um (VSS) and 70.49 um (VDD). The top two
rails of each net under the bank (VSS at 70.74 and 71.28 um, VDD at 71.01
and 71.55 um) therefore had no via up to the straps between the last straps
on either side of the bank, up to 43.2 um apart, and the cells on them were
fed along the 18 nm M1 and M2 rails alone. The same held under the other
three banks and the two read buffers. Beside each SRAM the halo also
removed the strap nearest the macro, so the rails that end 1 um from its
side ran up to 6.4 um beyond their last via. The group of cells west of
retry bank 2 (VSS 1.89% near x = 398 um) sat on such rail ends.

2. Fix
------

The SRAM grid in ``flow/kudu_llr/pdn.tcl`` has a halo of 0.5 um on every
side, inside the 1 um row halo, so the core M5 straps cross every rail that
ends below or beside an SRAM. Under the banks they now reach y = 71.57 um,
where pdngen trims them to the top rail. Over all six SRAMs the least gap
between a core M5 strap and the SRAM's own M5 straps is 1.05 um (bank 0),
against 2.13 um before. The north side faces the core edge, so the halo
changes nothing there.

The floorplan check (``scripts/check_floorplan.tcl``, ``make -f
flow/flow.mk top-check``) gains the item ``rail feeds``. Every M2 rail must
meet a via up to the straps at least every 10.8 um (two strap pitches) and
within 5.4 um of each end. It ran on the trial databases through
``KUDU_CHECK_DB``. It failed on the routed top's own grid and passed on the
new one and on the quad's placed database:

::

   FAIL  rail feeds  2132 rails, widest gap 43.2 um (at most 10.8), end 6.4 um (at most 5.4); 528 starved
   PASS  rail feeds  2132 rails, widest gap 5.4 um (at most 10.8), end 4.7 um (at most 5.4); 0 starved
   PASS  rail feeds  151 rails, widest gap 5.4 um (at most 10.8), end 5.1 um (at most 5.4); 0 starved

3. Trials
---------

The trials ran on copies of the routed top of ``top_rebuild (4)`` (the
database of the hold ECO's base). ``scripts/regrid_top.tcl`` removes the
special wires and pins of VDD and VSS and runs pdngen with a given
``pdn.tcl``. With the old file it built the routed top's grid again to the
shape (145,847 wires and vias, all equal). With each new halo pdngen
reported no error and the same 24 PDN-0110 warnings as the flow's own grid
step (M6 to M7 vias left out at the quads' pin ends, x = 3.49 and
359.89 um), and check_power_grid found every shape of both nets connected.
Each copy then went through ``signoff run ... --only ir`` with a copy of
the configuration that names it, in 8.1 to 8.4 minutes at 93.7 to 93.8 mW.
On the same run's floorplan database the new file gave the same grid
(18,837 wires and 55,660 vias on VDD). There check_power_grid flags eight
tie cells at the quads' top edges, not yet legalized, with the old file as
well, and the flow's grid step does not run that check.

The table below compares the whole sign-off run with the trials. The
first trial cut the halo to 0.5 um below the SRAMs only, the second on
every side but the pin side (separate grids for the two orientations). The top cells rows leave out the one node at which the
analysis draws each quad's power.

=======================  ===============  ==============  ==============  ======================
Figure                   2 um (sign-off)  0.5 um below    2 um at pins    0.5 um (kept)
=======================  ===============  ==============  ==============  ======================
VSS drop (%)             3.99             2.49            2.49            1.75
VDD drop (%)             3.34             2.26            2.26            2.14
VSS drop, top cells (%)  3.99             2.49            2.49            1.60
VDD drop, top cells (%)  3.34             2.26            2.26            1.50
Worst VSS point (um)     (302.2, 71.3)    (402.3, 102.1)  (402.3, 102.1)  u_quad_0 (90.6, 25.0)
Worst VDD point (um)     (301.5, 71.0)    (402.4, 98.6)   (402.4, 98.6)   u_quad_3 (637.5, 25.4)
Widest rail gap (um)     43.2             5.4             5.4             5.4
Longest rail end (um)    6.4              6.4             6.3             4.7
=======================  ===============  ==============  ==============  ======================

With either side halo at 2 um the worst cells sit on the rail ends at the
pin side of retry bank 2, where a core clock branch buffer
(core_clock_q2_branch6) and sb_decode registers are placed. Only the grid
with 0.5 um on every side passes on VSS, and it misses on VDD only at a
quad point:

::

   fail drop/VDD: 2.1449 % (at most 2), 15 mV at u_quad_3 (637.524, 25.374)

4. Quad current
---------------

The node u_quad_3 is no cell of the top. The analysis gives each quad its
own sign-off power (9.60 mW, 13.7 mA) and draws it at one node in the
middle of the quad's VDD pin, from where it enters the M6 pin strap nearest
to that point (4.3 mA in a single M6 segment beside the middle of quad 0).
The quad's own grid spreads the same current over its eight M6 straps,
174 um long, which the top's M7 straps cross every 10.8 um. The four quad
points read 2.14, 2.09, 1.68 and 1.23% (VDD) for quads 3 to 0, while the
top's own cells read at most 1.50%. The VDD miss is therefore the command's
model of a hardened block, not the grid's.

The ``[power]`` section of the configuration states the mode, corner,
sources, volts and ``macro_mw`` (a macro's power, added to each instance),
and ``[[macro]]`` gives views and the block's report. None of them says
where a macro's current is drawn, so the documented options cannot spread
it. Once the top is rebuilt with this grid, the row below is the candidate
for ``signoff/pending`` in place of the present ``drop/*`` row:

::

   kudu_llr:ir:drop/VDD   tool: the drop analysis draws each quad's 9.60 mW at one node in the middle of its M6 supply pin (u_quad_3 at (637.5, 25.4) reads 2.14%), while the quad's grid spreads it over eight straps 174 um long, and [power] sets a macro's power but not where it is drawn; the top's own cells read 1.50% (VDD) and 1.60% (VSS) with the grid rebuilt into the routed top of top_rebuild (4)

``top_ir_quads.rst`` takes the drop at the quad nodes of ``rebuild (8)``
apart by layer, and M8 straps at 10.8 um bring it under 2% there.

5. Global routing
-----------------

The new straps take routing resources at the SRAM edges. The placed top of
the same run after its clock tree (``4_cts.odb``) was therefore routed
globally with each grid, in sessions of their own with the platform's layer
settings and ``pre_global_route.tcl``, pin access, and ``global_route``
with the flow's arguments (30 congestion iterations), without the repair
steps. No macro or cell pin lacked an access point with any grid. The
table below gives the results.

=================================  ==========  ==========  ==========
Figure                             2 um        2 um at     0.5 um
                                               pins        (kept)
=================================  ==========  ==========  ==========
Macro access points                4,924       4,924       4,924
M5 resource                        1,540,996   1,539,906   1,539,438
Overflow at extra iteration 5      89          2,494       695
Extra iterations to no overflow    17          27          22
Wire length (um)                   892,419     924,396     914,802
=================================  ==========  ==========  ==========

Every grid routed without overflow in the end. Both new grids needed more extra iterations and more wire,
but the one with fewer new straps did worse, so the difference is mostly
the router's negotiation. The one change common to both lies under retry
bank 1, where the new via stacks on the top rails take a track from each
routing cell (capacity 8 to 7, 60 and 64 overflow at the fifth extra
iteration against 5). The column of routing cells at x = 402.4 um beside
the pins of retry bank 2 carried most of the vertical overflow at that
iteration with either new grid (535 and 1,251), although only the kept
grid has a strap pair beside it, in the next column.

6. Open
-------

- No detailed route has run with the new grid, so its effect on the pins
  of the inner retry banks is not known. Keeping 2 um on the pin side
  instead leaves 2.49% (VSS) there, so the rows at that edge would then
  have to end at the last strap.
- The new grid has had no DRC deck run. Its spacing to the SRAM straps was
  measured in the database only, and the trial copies keep signal wires
  that the new straps cross, so they serve the drop analysis alone.
- ``rail feeds`` has not run through ``make top-check``, only on copies
  with the flow's variables set by hand.
- The stand-in for the quad points (the drop read from the analysis's
  voltage files without the four quad nodes) is not written as a check.
  The top cells figures above were read that way by hand.
