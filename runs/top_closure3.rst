Third top closure round
=======================

1. Threshold swaps on the routed top
------------------------------------

The release run's top (``release.rst``) missed setup by 8.9 ps at SS on
one endpoint and hold by 1.4 ps at FF on one scan input. Both paths are
short of a few ps, and each new route of the whole top moves endpoints
near the margin by up to 25 ps, so a repair that adds cells and wires
again trades one miss for another (``top_closure2.rst`` sections 4 and 5).

The flavours of an ASAP7 cell (R, L, SL) share one layout apart from the
threshold implant layers (the LEFs of all 212 common cells compare equal
without those), so a swap changes no wire. ``make top-vt`` (variant vt,
``flow/kudu_llr/vt_swap.tcl``) runs after the V1 repair:

* the worst hold slack through each cell output at FF, one session for
  each mode;
* at SS, for each endpoint below the target of 3 ps, the cells of its
  worst path (the launching register first, then by arc delay) are tried
  one at a time in the next faster flavour, and a swap stays if the
  endpoint gains and the cell's FF hold slack was at least 15 ps;
* the worst setup slack through each cell output at SS;
* at FF, the same for hold with the next slower flavour, where the cell's
  SS setup slack is at least 30 ps;
* the flow's final report and GDS, and the slack sessions of every mode
  and corner on the result, compared with those of the hold ECO.

Each session holds one mode and one corner, as the ECO's do. Run
``top_vt_trial``: the stage on the release run's routed top (eco
variant of 01496cd), 3 threads, 19 minutes.

::

   setup  slow  u_link.rx_sb_slice[186]  SDFHx1_ASAP7_75t_L -> SL  -8.94 -> 7.32 ps
   hold   fast  u_sb_decode.g_channel[0].g_bank[0].g_row[2].stored[14]
                                         SDFHx1_ASAP7_75t_L -> R   -1.40 -> 7.53 ps

The table below gives the worst slack of the flow's slack sessions before
and after the two swaps.

=====  =======  =====  ===========  ==========
Mode   Corner   Kind   Before (ps)  After (ps)
=====  =======  =====  ===========  ==========
func   SS       setup  -8.9         +4.8
func   FF       hold   -1.4         +4.0
func   TT       hold   +12.3        +15.2
shift  FF       hold   -1.4         +4.0
shift  SS       setup  +663.8       +663.8
=====  =======  =====  ===========  ==========

The sign-off command's parasitics, slack and electrical checks on that
result (``--only``, same checkout and views) pass but for the three
pending rows of setup and hold, which it reports as stale. The stage
joined ``make signoff`` in 6a575f3, and sign-off and the own checks read
its variant.

2. Clock tree cells beside macros
---------------------------------

The own check of the top's cells read 2.03% of VDD drop in the release
run, at ``core_clock_q1_tap13`` between retry banks 0 and 1. The voltage
file of the sign-off run shows the drop local to one rail:

::

   y = 82.3 um, x = 251.9 to 256 um   14.2 14.2 14.2 14.2 12.8 9.0 8.1 7.9 mV
   rows above and below                6.0 to 7.1 mV

That rail starts at 251.86 um, 1.04 um right of bank 0 (250.82 um), and
its first via up to the M5 straps is at 256.47 um. The strap that would
lie at 251.06 um falls in the SRAM grid's halo. The tap, a BUFx16f of the
core tree, sits 1.1 um from the bank on the 4.6 um of rail fed from one
side. The next hot spots are alike: ``core_clock_q1_tap7`` 1.1 um left of
bank 0 (10.5 mV) and the rail end at 251.9, 99.1 um (11.5 mV). Clock
buffers switch every cycle and are the largest loads on a rail.

``flow/common/clock_tree.tcl`` now keeps every tree buffer and clock gate
8 um from a macro's side (the rail end lies up to 6.4 um from it). On the
placed top of ``top_rebuild (5)``, the tree step with the change
(``top_cts_edge``, 4 threads) put no tree cell closer than 5.8 um to a
macro's side after legalization, where the release run had 148 within
7 um, among them tap7 and tap13 at 1.1 um. The quad has no macro, so its
tree is unchanged.

3. Bump rows (not kept)
-----------------------

A second bump array with eight rows instead of six (64 VDD and 68 VSS
bumps, rows 14.4 um apart) was read by the sign-off drop check on the
release run's top (run ``top_ir_rows8``). VDD read 2.128% at
``core_clock_q1_tap13`` (14.9 mV, was 14.2 mV with six rows), and the
quads' pin nodes 2.10% (quad 3, was 2.14%) to 1.19%. Denser bumps hardly
move a drop that lies in the last um of rail, so the array stays at six
rows.

4. Read data of bank 0 under quad 1
-----------------------------------

The whole build at 138d368 (run ``top_rebuild (6)``, 8 threads, quad
built at a5a1555 with the same quad inputs) placed the top exactly as the
release run did: the two placed databases hold the same cells in the same
places. Its clock tree differs by the cloned gates and the tree cells kept
off macro sides, and from there the global route took nine read data nets
of retry bank 0 round quad 1, where the release run took none:

::

   rd_out[187]  wire 460.2 um for a span of 76.0 um  (x 183.5 to 362.2, y 2.1 to 89.9)
   rd_out[152]  wire 446.7 um for a span of 80.2 um
   setup at SS before the hold ECO: -173.0 ps at sel_frame[126], 22 endpoints below 0

Bank 0 faces east into the 40 um gap before bank 1, and the read mux of
such a bit stands in the centre gap, 2.7 um from bank 1's pin edge. Over
bank 1 only M6 runs east and west, and in the middle of the bank it
carried 347 wires (58 of them bank 0's read data) of about 650 tracks, so
the bank itself is not full. The pin edge is: about every other M4 track
along it carries one of bank 1's 521 signal pins, whose escapes fill M4
and M5 for some um, and the placer had put 944 cells (114.7 um2, 41% of the area) within
6 um of that edge. The routes suggest that a net coming over the bank on
M6 found no way down to a cell in that field: the router reached those
cells from below, through the channels between the quads and the rows
under quad 1. This reading has not been tested beyond the trial below. The guides of
the global route show it before any wire is drawn: 78 macro nets have
guides longer than twice their span plus 40 um (41 in the release run),
and the longest is 898.9 um for 77.5 um.

5. Pin fields kept free (not kept)
----------------------------------

A soft placement blockage 6 um wide along the pin edge of every SRAM
(banks and read buffers) was tried from synthesis to global routing on 4
threads (run ``top_pin_field``, 138d368 with the blockage in
``floorplan.tcl``). The placer then left 3.8 to 9.0 um2 of cells in each
field, against 29.6 to 134.7 um2 in the release run and 138d368. Global
routing did not converge: after 60 minutes of overflow iterations it
stopped with 174 overflows (3 horizontal and 4 vertical at the worst
gcell), and 1,026,065 um of wire against 927,556 um at 138d368. The cells
that left the fields crowded the gaps between the banks, which then had
too little room. The blockage is not kept, and bank 0's read data stays a
setup miss of this floorplan.

6. Whole build and sign-off
---------------------------

``top_rebuild (6)`` ran the steps of ``make signoff FLOW_THREADS=8`` in a
fresh clone with an empty build folder. The quad was built and signed off
at a5a1555, and the top at 138d368, whose changes since a5a1555 touch
nothing that the quad reads (the tree rule acts only beside macros, and
the quad has none). The quad repeated the release run exactly: SIGNOFF
PASS with 28 checks, setup +35.9 ps, hold +9.3 ps, 9.60 mW. The top took
3 h 50 min from synthesis to the sign-off verdict on a shared machine. Its
routed picture is ``img/kudu_llr_rebuild6.png``.

The table below gives the top's stages in the flow's slack sessions (SS
setup and FF hold in func, with the flow's extraction).

=============================  ============  ======  ===========  ======
Stage                          Setup (ps)    Misses  Hold (ps)    Misses
=============================  ============  ======  ===========  ======
Routed (base)                  -173.0        22      -65.8        28
Hold ECO (eco)                 -181.9        28      -0.5         1
V1 repair and swaps (vt)       -181.9        23      +4.5         0
=============================  ============  ======  ===========  ======

The V1 repair rerouted two clock nets and left no pair among 5,055,785
cuts. The swap stage changed 24 cells for setup and 7 for hold (mostly
launching scan flops, L to SL or L to R). It cleared every hold miss
and the setup misses on paths through logic. The 23 setup misses left are
the nine read nets of bank 0 (-38.4 to -181.9 ps) and 14 registers behind
bits 4 and 15 of read buffer 1's read data (-5.9 to -31.3 ps), whose paths
hold no cell between the SRAM and the register.

The sign-off command gave SIGNOFF FAIL with 25 checks passing::

   FAIL  slack        setup/func/SS: -0.18192 ns ... rd_out[152] to sel_frame[152]; 23 of 24965 endpoints miss
   FAIL  clocks       slew/func/TT: 81.72 ps (at most 60), u_read_buffer_0.stage_data[33]/CLK; 18 of 10937 pins over
   FAIL  electrical   slew/func/SS: 4 pins over; worst _47158_/B 0.3991 ns (at most 0.32)
   OPEN  ir           drop/VDD: 2.1444 % (at most 2), 15 mV at u_quad_3 (637.524, 25.374)
   FAIL  record       setup_slack_ns -0.18192, recorded as -0.008943; wire_length_um 8.0766e+05, recorded as 7.7231e+05
   PASS  drc, lvs, routing, power (93.7 mW), rtl, equiv, gatesim, crossings, mutants (28 / 16), coverage

The clock pins over the limit hang on ``core_clock_q0_leaf33``, which the
tree rule of 6a575f3 put at 185.5 um, 8 um east of read buffer 0, where the
release run had it at 178.7 um beside its 28 registers. 2297cf6 keeps
leaves and gates among their registers and applies the rule to root,
branch and tap buffers only. The tree step on this build's placed top
with that change (run ``top_cts_leaf``) gives no register clock pin over
60 ps at TT with placement parasitics (worst 48.7 ps, against 68.7 ps and
13 pins for 138d368's tree read the same way), and no tap or branch within
7 um of a macro side. It has not been routed.

The own checks: flat timing fails on the setup paths (-181.9 ps at SS,
-106.7 ps at FF; hold +18.6 and +4.5 ps), the clock tree check passes at
SS (531.5 ps, 68.1 ps) and fails at FF (core_clk skew 113.7 ps against
100 ps), and the Gray buses, area (SLVT 2.12% at the top), the top's own
drop (VDD 1.48%, VSS 1.61%), the scan shift through all 20 chains and the
four-state reset simulation pass.

7. Global route of the next tree
--------------------------------

The tree step of 2297cf6 (``top_cts_leaf``) was taken on through global
routing on 8 threads (same placed top as ``top_rebuild (6)``). It ended
without overflow and with 917,065 um of estimated wire, but three read
data nets of bank 0 still have guides of 465 to 485 um for spans of 76 to
88 um (nine in ``top_rebuild (6)``, none in the release run), and 82 macro
nets have guides longer than twice their span plus 40 um. A whole build
from 2297cf6 is therefore expected to miss setup on bank 0's read data as
well, and the floorplan has to change before the next one.
