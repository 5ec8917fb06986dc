Second top closure round
========================

1. Causes
---------

The whole sign-off run of ``top_eco (3)`` at 6f66550 left setup, hold,
slew, clock slew, drop and DRC misses (``top_closure.rst`` section 5). Each
was read again on that database before anything was changed.

Clock slew. A diagnosis session at TT (sign-off's TT parasitics, every
clock pin of the top) lists exactly the 16 pins of sign-off's clock check,
and every one is a register of ``u_sb_decode.g_channel[0].cmd_skid``. Their
clock gate drives 40 registers spread over 77 um (width plus height), and
the tree script clones a gate only above 40 registers:

::

   78.74  u_sb_decode.g_channel[0].cmd_skid[0]$_DFF_P_/CLK   u_cmd_skid_gate.u_icg/GCLK  ICGx8DC  40 loads
   60.05  u_sb_decode.g_channel[0].cmd_skid[21]$_DFF_P_/CLK  u_cmd_skid_gate.u_icg/GCLK  ICGx8DC  40 loads

The earlier record put the cause on taps that drive up to 16 clock gates.
Those taps give the gates' own clock pins up to 166.6 ps at TT, which
sign-off's clock check does not count (it counts 10,937 register and macro
clock pins), and the gates' outputs are not slowed by it enough to matter.

Setup. The routed length of every net on a macro pin was compared with its
span. Three nets stand out, all read data of retry bank 3 and all on the
failing endpoints, each with about 410 um of wire for an 80 um span:

::

   339.1 um extra  wire 418.5  span 79.4  g_bank[3] rd_out[71]
   334.7 um extra  wire 417.5  span 82.8  g_bank[3] rd_out[107]
   326.9 um extra  wire 409.2  span 82.3  g_bank[3] rd_out[15]
    97.2 um extra  wire 172.8  span 75.7  g_bank[3] wd_in[81]   (next worst)

The wire of ``rd_out[107]`` leaves the bank's west edge, runs down the
channel between quads 2 and 3, west on M2 through the rows under quad 2 and
up the channel between quads 1 and 2. The detour is already in the global
route (-280.5 ps at SS there, with the SRAM clocked 89 ps after the
capturing register). The other failing endpoints are the clock gate enable
of ``u_cmd_out_gate`` and a few command registers of write channel 0, from
``head_select[8]``, behind ten BUFx3 in a chain and three BUFx16f wire
repeaters (-99.8 ps at the global route, -47.3 ps signed off).

Hold. Of the 12,874 hold endpoints that the first ECO did not touch, the
new route of the whole top moved 99.9% by less than 7.3 ps at FF, and one
scan input by 17.1 ps, from +8.8 ps to -8.4 ps.

2. Global routing trials
------------------------

Two changes aimed at the detour were judged at global routing, each from
the clock tree database of the trial in section 3 on 4 threads (run
``top_grt_trials``). Neither is kept in the flow.

===================================  ==============  ==============  ==================
Item                                 top_rebuild     Timing-driven   Rows under quads
                                     (5)             (2% critical)   held at 10%
===================================  ==============  ==============  ==================
Overflow after the rounds            0 (3 rounds)    0 (2 rounds)    6 / 3 / 166, stops
Global route command (s)             1,834           1,444           not finished
Setup at SS after repair (ps)        -281.4          -304.2          not reached
Setup total (ps)                     -855.7          -1,422.2        not reached
Worst endpoint                       sel_frame[107]  sel_frame[199]  n/a
===================================  ==============  ==============  ==================

With ``-critical_nets_percentage 2`` the router keeps the nets of least
slack on their routes through the overflow rounds. The read data nets have
slack when their route is short, so they are not among them, and another bit
of bank 3 (``sel_frame[199]``) took the long way instead. Holding the M2
and M4 capacity of the rows under the quads at a tenth
(``set_global_routing_region_adjustment``) closed that way, and the router
could not clear the band above the quads in two rounds of 30 iterations:
it stopped with GRT overflow on 6 horizontal and 3 vertical edges beside
the spine, where the trunk's spacing rule counts 200 tracks. The band
between the quads and the banks carries the traffic of the whole strip and
the outer banks' data, so the remaining fix is a floorplan with more
horizontal room there or fewer nets across it, which the die area limit
leaves little room for.

3. Clock gates by span
----------------------

The top's tree script now clones a clock gate whose registers spread over
more than 40 um (width plus height), in the same groups as the leaves (32
registers within 30 um), in ``flow/common/clock_tree.tcl`` with the span
set in ``flow/kudu_llr/clock_trunk.tcl``. The quad keeps no such limit, and
its tree is unchanged. Five gates were cloned (1,050 to 1,055 tree cells).
On the clock tree database with placement parasitics at SS:

=====================================  ==========  ==========
Clock pin slew at SS                   Before      After
=====================================  ==========  ==========
Worst register clock pin (ps)          95.1        59.3
Worst ``cmd_skid`` register (ps)       95.1        46.1
=====================================  ==========  ==========

The worst register clock pin is then a read buffer register
(``u_read_buffer_0.return_data[44]``). The change has not been routed: the
next build of the top takes it.

4. Hold ECO with wider targets (not kept)
-----------------------------------------

A variant of the ECO stage (``flow/kudu_llr/eco_hold.tcl`` at 56e15c2, on
a side branch) took every endpoint within 10 ps of a hold miss (was 5 ps),
gave scan inputs 20 ps of hold margin and the rest 10 ps, and ran setup
repair on the extracted wires after its slew repair, with the delay cells
held. It ran on the routed top of ``top_rebuild (5)`` with that build's
slack lists on 4 threads, as run ``top_eco (4)``: 267 endpoints, 214
startpoint and 76 endpoint chains, 338 delay cells, 30 cells from slew and
setup repair, and a new route of the whole top without violation in 68
minutes (15.3 GB at its peak). Setup repair took the slack on the extracted
wires from -163.5 ps to -127.8 ps by pin swaps and sizing, and could not
buffer the long nets (``RSZ-0075 makeBufferedNet failed``). The stage's
comparison, from its own sessions with the flow's extraction:

======  =======  =====  ===============  ================  ================
Mode    Corner   Kind   Before (misses)  top_eco (3)       top_eco (4)
======  =======  =====  ===============  ================  ================
func    slow     setup  -163.5 (8)       -166.4 (8)        -165.4 (5)
func    typical  setup  -106.5 (2)       -109.0 (2)        -108.0 (2)
func    fast     setup  -78.2 (2)        -80.1 (1)         -79.0 (1)
func    fast     hold   -64.3 (36)       -8.4 (1)          -4.1 (1)
func    typical  hold   -37.7 (13)       +4.8              +5.6
shift   fast     hold   -93.7 (52)       -8.4 (1)          -4.1 (1)
======  =======  =====  ===============  ================  ================

The setup gain of the repair did not survive the new route, since the
router took the same long way for ``rd_out[107]``. The hold miss moved
again: ``u_sb_decode.g_channel[0].g_bank[3].g_row[5].stored[13]`` went
from +20.9 ps, outside the targets, to -4.1 ps. A new route of the whole top
therefore moves endpoints by up to 25 ps, more than a margin can cover.

The V1 repair stage (``top_drc.rst``) then ran on this result (4 V1 pairs
to 0, no new checker marker, no other net changed), and the whole sign-off
command ran on the repaired top at 4636ec7 with 6 jobs. It was stopped
after 28 of its checks, before drc had reported, to leave the machine to
the release run. Routing, LVS, ir and power passed. Against the whole run
at 6f66550 it was no better: setup -165.4 ps at SS (5 endpoints), hold
-12.0 ps at FF on the same scan input (2 endpoints) with sign-off's
extraction, the same 16 clock pins, and a new electrical miss, since one
of the startpoint delay cells (``eco_hold_delay18783``, an HB cell) drove a
long net of 33.9 fF against its 23.0 fF limit, with 0.73 ns of slew at the
next buffer's input. The ECO's slew repair had not seen it, because new
nets carry no parasitics until they are routed. The stage therefore stays
as it was.

5. Hold ECO, second round with a partial route (not kept)
---------------------------------------------------------

A second round took the 32 endpoints within 10 ps after round one (49
delay cells, 11 cells from repair) and routed only the nets that the
incremental global route had released. The first detailed route stopped
with DRT-1231 on three untouched registers (two SE pins and one D pin);
with their nets released too, the second route ran all 64 iterations and
ended with 627 violations (135 shorts on M2, 108 on M3), since the router
does not move the wires of nets it was not given. The round is not part of
the flow. A second round that keeps the routing as it is, by swapping
cells on the failing paths for the slower threshold flavour of the same
footprint, was not tried.

6. The release run's route
--------------------------

The release run (``release.rst``) built the top from the same flow and RTL
as ``top_rebuild (5)``, in another checkout, on 8 threads. Its global route
needed two rounds of overflow iterations instead of three and took no long
way: the longest macro net carries 181.5 um of wire for an 80.1 um span
(``g_bank[0] rd_out[123]``), and no read data net of bank 3 is among the
first six. Its routed top had -4.3 ps of setup at SS on one endpoint
before the hold ECO (was -163.5 ps on 8), and the whole wire length was
772,049 um (was 781,117 um). The detour is therefore a matter of the
router's choices in a band that is nearly full, not of the design, and the
build's result depends on it. The miss after the release's ECO is -8.9 ps
at SS on ``u_link.u_sb_frame.s2_crc_ok`` from ``rx_sb_slice[186]``.
