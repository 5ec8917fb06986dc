Top-level placement
===================

1. First run
------------

The top level was placed with the four quads as hardened blocks, read
through the abstract of the placed quad (LEF and one Liberty view per
corner, ideal clocks), and the six SRAMs at the positions of
``flow/kudu_llr/floorplan.tcl``. The strip came out at 644.2 x 106.9 um.
Synthesis gave 36,936 cells of the top's own, against the plan's estimate
of 16,000 (10,683 flops, of which the write data buffers are 4,096).

Setup misses at the slow corner, all on controller ready inputs:

::

   Startpoint: mc1_wdata_ready (input port clocked by core_clk)
   Endpoint: u_sb_decode.g_channel[1].write_credit[6]$_SDFFE_PN0P_
     517.0  517.0 ^ input external delay
      96.7  613.7 ^ mc1_wdata_ready (in)
      ...   (NOR2, AO21, OR3, two wire buffers of 87.6 and 112.6 ps, OR3, OR3, OR2, XOR2, AND2)
            1079.6   data arrival time
             884.7   data required time
            -194.9   slack (VIOLATED)

The violating endpoints fall into four groups, each a ready input used
without a register on its way into a credit or count register:

==============================================  ============  ========  ===========
Path (start to end)                             Worst (ps)    Levels    Endpoints
==============================================  ============  ========  ===========
mc1_wdata_ready to write_credit (channel 1)     -194.9        12        14
mc1_cmd_ready to command_credit (channel 1)     -65.6         13        12
mc1_wdata_ready to wdata_count (channel 1)      -20.9         13        6
mc0_wdata_ready to write_credit (channel 0)     -3.5          12        3
==============================================  ============  ========  ===========

Every other path meets: the worst register-clock path has +230 ps, and the
reset bounds have more than 570 ps to spare. Channel 1 is worse because its
pins are 170 um east of the middle, where the credit logic of both channels
sits, and the wire alone takes about 200 ps.

The placement repair changed 233 cells and inserted 12 buffers without
closing these paths. The SLVT share is 0.4% (174 of 39,808 cells), and
``scripts/check_floorplan.tcl`` passed all 32 checks.

2. Cause and fix
----------------

The cause is in the RTL. The controller port budget leaves 425 ps inside the
block, and these paths spend 12 or 13 logic levels there. Registering each
ready input at the port (and the credit update one cycle later) removes all
four groups. No flow setting closes 195 ps on a path that must also cross
the strip.

3. Second run
-------------

The same flow ran again on the top RTL with the reworked ``sb_decode``, and
with the views of a quad placed from later quad RTL (155.2 x 44.9 um). The
ready inputs no longer reach the credit registers through long logic, and
only one group of 8 endpoints still misses, by 16 ps:

::

   Startpoint: mc0_cmd_ready (input port clocked by core_clk)
   Endpoint: u_sb_decode.g_channel[0].read_entry[4]$_SDFF_PN0_
     517.0  517.0 ^ input external delay
      11.6  528.6 ^ mc0_cmd_ready (in)
      ...   (two buffers, NOR2, NOR2, two buffers, NAND3, OR3, buffer, OAI21, AND3)
             899.9   data arrival time
             884.0   data required time
             -16.0   slack (VIOLATED)

A third run used the same top RTL with the views of the quad placed once
more (quad RTL of about 22:20, scan inputs on the flop's own QN, see
``quad_cts_trial.rst``), with the top's scan flops swapped the same way.
Setup then met at the slow corner. The figures of the three runs are below.

================================  ==============  ==============  ==============
Figure                            First run       Second run      Third run
================================  ==============  ==============  ==============
Own cells at synthesis            36,936          36,886          36,876
Strip (um)                        644.2 x 106.9   644.8 x 106.9   644.4 x 106.9
Setup WNS, slow (ps)              -194.9          -16.0           +2.8
Setup TNS, slow (ps)              -3,047.9        -105.2          0
Violating endpoints               35              8               0
Setup WNS, fast (ps)              -2.8            +108.2          +138.2
Hold WNS, fast, ideal clocks      -17.2           -15.0           -11.0
Cells placed (no taps)            39,808          39,792          40,244
SLVT share                        0.4%            0.1%            0.0%
check_floorplan                   32 of 32        32 of 32        32 of 32
================================  ==============  ==============  ==============

The worst paths of the third run still end in ``sb_decode`` channel 1
(``command_room`` +2.8 ps, ``write_freed`` +7.2 ps, ``read_entry`` +8.7 ps).
With 3 ps of margin before the clock tree and routing, a register on the
controller ready inputs at the port is still advised. A fourth run on the
RTL of 23:17, with the supplies of added cells connected after placement,
gave -6.5 ps on one endpoint (``sb_decode`` channel 1 ``read_entry[3]``),
40,196 cells and a strip of 648.0 x 107.1 um, so this group moves by a few
picoseconds from run to run and stays within 1% of the period.

4. Unchecked
------------

Clock tree, hold, routing, overflow and DRC were not run. The quad views are
those of the placed quad, before its clock tree.
