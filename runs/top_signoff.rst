Top-level sign-off
==================

1. Run
------

The sign-off command ran whole on the routed top of run ``top_route (4)``
(``signoff run signoff/kudu_llr.toml -j 8``), with the base quad's views and
GDS. That first run started while the quad's own sign-off run was being
written again, so power and IR drop stopped on the quad's missing report,
and structure failed on two unlisted allowances. A second whole run with
``--record`` followed once both were settled, and its figures are in
``runs/signoff.csv``:

::

   SIGNOFF FAIL kudu_llr (not signed off): 23 passed; failed: rtl; open: ir, slack,
     clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows of the RTL comparison were written during the second run,
which had read the list at its start, so rtl shows as failed rather than
open. Its points file lists 7,684 registers that differ, 1,193 unmatched and
123 undecided, and 53 differing and 14 unmatched quad inputs. Equivalence
against the synthesized netlist passes on the same layout.

2. Result
---------

Every check is below, from the two runs. Power is 87.42 mW with each quad
at the 9.12 mW of its own run.

===========  =======  ==============================================================
Check        Verdict  Note
===========  =======  ==============================================================
lock         pass
design       pass
placement    pass
size         pass     cells inside kudu_quad are not counted
structure    pass     after AXI response bit 0 and byte-address bits 1:0 were listed
                      as constant and unread with their reasons (failed before)
crossings    pass
bench        pass
equiv        pass
coverage     pass
mutants      pass     27 of 30, control 15 of 20
grid         pass
parasitics   pass
corners      pass
lvs          pass
routing      pass
macros       pass
gatesim      pass
exceptions   pass
constrained  pass
sdc          pass
drc          pass
power        pass     87.42 mW
goals        pass
electrical   fail     136 pins over the slew limit at SS
slack        fail     setup, hold and shift-mode port misses, table below
clocks       fail     46 clock pins over 60 ps of slew at TT
ir           fail     VSS 8.42%, VDD 5.64% against 2%
rtl          fail     registers and quad inputs reported as different, cause not found
levels       open     the quad's own run is OPEN on its shift-mode hold
===========  =======  ==============================================================

The misses are these.

===============================  ===========  ==============================================
Item                             Worst        Cause
===============================  ===========  ==============================================
setup/func/SS                    -69.2 ps     mc1_wdata_ready to the enable of channel 1's
                                 (224 ends)   write-data clock gate. The port's budget counts
                                              from the mean register clock, and the gate's
                                              clock is earlier by the branch below it.
setup/func/TT                    -13.5 ps     a lockup latch into a register-clock scan input
hold/func/SS, TT, FF             -199.2 ps    lockup latches into scan inputs of the core
                                 (21 to 62)   tree (scan_lockup_17_1 to deskew_ctrl), which
                                              the flow timed with scan_en free
hold/shift/SS, TT, FF            -85.0 ps     axi_wvalid into u_csr.w_data, a port path
                                 (77 to 93)   timed against the scan clock's mean arrival
output_hold/shift/SS, TT, FF     -396.8 ps    tx_data ports in shift mode, judged by the
                                 (640 ends)   general port rule against the mean arrival over
                                              every tree, while the quads launch them from
                                              the short transmit trees
electrical slew                  1.45 ns      test_mode, which port buffering skips because
                                              it is under case analysis, and high-fanout nets
                                              of read buffer 1 (about 0.46 ns)
clocks slew                      213.5 ps     46 clock pins, the lockup latches among them
ir drop                          8.42 %       VSS at the middle of the band (257, 74 um); the
                                              bump rows at y = 28.68 and 71.88 um date from
                                              the 107 um strip and leave the grown band
                                              fed from one side
===============================  ===========  ==============================================

3. Flat timing
--------------

The project's flat timing of both levels (``make own-flat-timing``) found a
miss that the quad's Liberty view hides. The net from the top's
``u_link.quad_nb_slice[17]`` to quad 0, about 300 um long, is driven by an
INVx4 without repeaters and ends on the quad's own hold buffer at its input
pin. Flat, that path misses by 303.7 ps at the slow corner (181 endpoints
miss, TNS -2,463 ps); at the fast corner setup passes and hold misses by
199.2 ps on the same lockup-latch paths as above. The script first read the
top's constraints without the flag that makes port budgets count from the
mean clock arrival, which gave -628 ps on every port. It now sets the flag,
as the sign-off command does.

4. Quad
-------

Both top runs used the routed quad before its shift-mode hold ECO, whose
own run was OPEN, so levels stayed open. The ECO quad has since passed its
whole sign-off run, and the configuration (the top's GDS merge and its
quad entry) now names it, but the top has not been merged with it and run
again.

5. Next steps
-------------

The changes that these misses call for, none of which was run here:
buffer test_mode by insert_buffer after the floorplan, give the quad's core
pins a maximum transition so that repair buffers the long top-to-quad nets,
keep the clock gates fed by controller ready inputs at the mean clock (or
register those enables), judge the lane ports against their clock pin in
shift mode as in func, place the supply bumps for the 123 um strip, and
merge the signed-off ECO quad into the top and run it again.

6. RTL changes after the run
----------------------------

Two misses of this run led to changes in the top's RTL. Neither change has
been through the flow or a sign-off run of the top yet. The figures after
the change come from the ORFS synthesis target run on the changed RTL, the
bench, lint and the sign-off command's function checks.

6.1 Controller ready into a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup miss at SS (-69.2 ps) ended on the ENA pin of the clock gate of
channel 1's write data port register. The gate opened on
``wd_out_open & (wd_skid_valid | wdata_push)``, and ``wd_out_open`` holds
``mc1_wdata_ready``, so an input port reached a clock gate within the cycle,
and that gate's clock arrives ahead of the mean register clock that the
port budget counts from. The command port register of each channel was
built the same way.

The gates of the four port registers now open on the skid flag, the push
and the reset alone, which all come from registers. The ready port selects
between the new word and the held one at the register's D pins. The port
outputs change in the same cycles as before, so the controller handshake
of the Interface Specification (section 2.5) is unchanged. A walk of the
synthesized netlist from each ready port through combinational cells,
stopped at flops, clock gates and macros, found these loads.

=================  ==================  ==================  ===================
Port               ICG enables before  ICG enables after   Flop D pins after
=================  ==================  ==================  ===================
mc0_cmd_ready      1                   0                   42
mc0_wdata_ready    1                   0                   67
mc1_cmd_ready      1                   0                   42
mc1_wdata_ready    1                   0                   67
=================  ==================  ==================  ===================

No input port of the changed netlist reaches an ICG enable, and the walk
reported all four gates on the netlist synthesized before the change. The
bench figures below are from the RTL of commit 1653d8c (gearbox FIFO of 11
words), without and with the change. The deeper gearbox FIFO, not this
change, moved the write rate from the 1.032 of the sign-off run.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
SB write beats per cycle        1.011           1.011
NB read beats per cycle         2.000           2.000
SB and NB cycles per frame      1.0622          1.0622
Largest nack-to-replay loop     11              11
Synthesized cells (both items)  38,051          37,949
==============================  ==============  ==============

All 12 bench runs pass with the change, and lint is clean. The sign-off
command's design, bench, coverage and mutant checks pass on the changed
RTL: 27 of 30 and 16 of 20 mutants caught with the same draw as the
sign-off run, and 525 of 527 branches covered. Timing was not run, so the
slack of each ready into its 42 or 67 D pins at the 425 ps port budget is
not known yet.

6.2 Merged core reset pipes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five core reset pipes of ``clock_reset`` (the top's and one for each
quad) are equal, and synthesis had merged all five, not only the top's and
quad 0's. The netlist held two flops, ``top_pipe[0]`` and
``g_quad_pipe[0].quad_pipe[1]``, and the second drove the top's synchronous
resets and the core reset pins of all four quads through one buffer tree.
The RTL comparison lists ``g_quad_pipe[0].quad_pipe`` as different and the
first stage of the other three quad pipes as only in the RTL.

The registers that its points file lists were sorted by what their next
state reads in the RTL, one cycle of logic back to registers, ports and the
quads' outputs.

==========  =========  ===================================================
Listed as   Registers  Next state reads
==========  =========  ===================================================
unmatched   1,175      ``top_rst_n``, the end flop of the top's pipe
unmatched   18         an unmatched register (csr read data)
differs     7,262      an unmatched register
differs     397        a differing register only
differs     14         no listed register (``g_quad_pipe[0].quad_pipe``,
                       ``tracker_entry``, ``u_nb_crc.out_frame[21:19]``)
undecided   123        120 of them read-tracker poison bits, which synthesis
                       also merged
==========  =========  ===================================================

The reset end flop is therefore at the root of about 95% of the report, but
not of all of it. 338 registers that read ``top_rst_n`` were proved, and
the 14 registers without a listed register behind them include copies of
proved registers (``tracker_entry`` takes ``read_entry``). Their cause and
that of the undecided points were not found.

A small design with the same ``clock_reset.sv`` and a few registers behind
its resets was synthesized by the ORFS synthesis target with the top's
settings and linked into a database, once as synthesized and once with the
flow's scan swap and a stitched chain. The synthesis merged its pipes into
the same two flops as in the top, and the RTL comparison passed in every
case (32 of 32 registers). The command pairs the merged flops there, so no
fault of the command was shown.

Each pipe's ``always_ff`` now carries a keep attribute. The changed netlist
holds the ten flops of the five pipes, and each quad's core reset comes
from its own end flop. The quad needs no change, since the pipes are in
the top and the synchronizers have nothing to merge. The RTL comparison
was not run on the change, because the configuration names the flow's own
netlist and database, which have not been rebuilt, so whether the report
clears is not yet known.

7. Run on the rebuilt top
-------------------------

The top of run ``top_rebuild (4)`` (the rebuilt quad with its ECO, designed
clock trees, test_mode tree, quad pin limits, the ready inputs off the clock
gates and the reset pipes kept apart) went through a whole sign-off run at
commit a6d3639 in a clean worktree: SIGNOFF FAIL, 22 checks pass, rtl, drc,
slack and levels fail, and ir, clocks and electrical are open. levels and
the RTL comparison of quad inputs failed only on pending rows that had
nothing left under them. The command's lines for the rest:

::

   fail setup/func/SS | -0.083921 ns (at least 0), scan_lockup_19_0/Q to
        u_csr.cfg_lane_disable[17]$_SDFFE_PN0P_/SI; 133 of 25094 endpoints miss
   fail hold/func/FF | -0.075681 ns (at least 0), scan_lockup_17_1/Q to
        stat_data[16]$_SDFF_PN0_/SI; 32 of 25090 endpoints miss
   fail hold/shift/FF | -0.08566 ns (at least 0), u_csr.cfg_lane_disable[9]$_SDFFE_PN0P_/QN
        to quad_lane_disable[9]$_SDFF_PN0_/D; 35 of 25090 endpoints miss
   fail output_hold/shift/FF | -0.013188 ns, u_csr.axi_rdata[31]$_SDFFE_PN0P_/QN to axi_rdata[31]
   fail registers | 8 of 11021 registers' next states differ from the RTL
   fail rule/V1.S.2 | 3 of 'Min. corner-to-corner spacing between two V1 instances'
   fail drop/VSS | 3.9856 % (at most 2), 27.9 mV at hold18191 (302.211, 71.28)
   fail slew/func/TT | 297.64 ps (at most 60), scan_lockup_19_1/CLK; 9 of 10937 pins over

The table compares the two whole runs of the top.

=================================  =====================  =====================
Figure                             top_route (4)          top_rebuild (4)
=================================  =====================  =====================
Checks passing                     23                     22
Setup, func, SS (ps)               -69.2 (224 endpoints)  -83.9 (133 endpoints)
Hold, func, FF (ps)                -199.2                 -75.7
Hold, shift, FF (ps)               -85.0                  -85.7
Output hold, shift, FF (ps)        -396.8                 -13.2
Slew pins over, SS                 136 (worst 1.45 ns)    12 (worst 397 ps)
Clock slew pins over 60 ps, TT     46 (worst 213.5 ps)    9 (worst 297.6 ps)
IR drop VSS / VDD                  8.42% / 5.64%          3.99% / 3.34%
RTL comparison, registers differ   8,877 of 10,710        8 of 11,021
DRC                                pass                   3 (V1.S.2)
Levels                             fail (base quad)       pass
=================================  =====================  =====================

The setup misses that are not scan paths lie on the read tracker's head
frame from read buffer 1 (43 endpoints), on the controller ready inputs into
the command and write-data port registers (26), which now meet the clock
gates no more but still miss their port budget, and on the enables of the
cloned row clock gates of sb_decode (about 50), whose clocks come one tap
earlier than their registers'. The flow repaired setup with scan_en free,
where the lockup latch paths came first. The routed top has no hold ECO,
so the lockup latch and shift-mode hold misses stand as routed. The three
V1.S.2 errors were not seen by the detailed router and need a routing ECO.
