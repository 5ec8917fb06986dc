Top hold ECO and supply bumps
=============================

1. Cause
--------

The whole sign-off run of the routed top (``top_signoff.rst``, run
``top_route (4)``) missed hold in both modes:

::

   fail hold/func/FF: -0.19921 ns, scan_lockup_17_1/Q to
        u_link.u_deskew_ctrl.failed_held[6]$_SDFFE_PP0P_/SI; 62 of 24239 endpoints miss
   fail hold/shift/SS: -0.084985 ns, axi_wvalid to u_csr.w_data[28]$_DFFE_PP_/D;
        77 of 24239 endpoints miss

Most functional misses lie between the two clocks. At the fast corner
reg_clk reaches the register block about 200 ps before core_clk reaches the
core registers, because the core clock runs its trunk first. The
configuration registers that feed the core tree therefore miss hold
(``cfg_lane_disable`` into ``quad_lane_disable`` by up to 179 ps,
``cfg_replay_timeout`` into the retry timer and counters of ``u_sb_frame``
by up to 88 ps, ``stat_select`` and ``cfg_link_enable``), and so do three
lockup latches into scan inputs of the core tree. The flow's SDC drops hold
between the two clocks, because its session holds both corners and mixes
their register clock latency, so nothing repaired these paths. In shift
mode the AXI inputs, timed from the scan clock's mean arrival over every
tree, reach the register block's short tree early, and a few core counters
reach its read data early as well.

2. Fix
------

The ECO is a scripted stage (``make -f flow/flow.mk top-eco``, scripts
``flow/kudu_llr/eco_slack.tcl``, ``eco_hold.tcl``, ``eco_liberty.tcl`` and
``eco_compare.py``) in three steps, which can also run alone:

=================  ==============================================================
Step               Work
=================  ==============================================================
top-eco-base       one session for each mode and corner on the routed top with
                   sign-off's parasitics: slack of every endpoint, and of every
                   startpoint of the endpoints within 20 ps of a hold miss
top-eco-cells      delay cells, legalization of the new cells alone, global and
                   detailed routing, fill, ``6_1_fill.odb`` of the variant eco,
                   then the flow's final report and GDS
top-eco-slack      the same sessions on the result, and a comparison that fails
                   on any hold miss, or on a setup miss that the ECO made
=================  ==============================================================

Every endpoint within 5 ps of a hold miss in either mode at any corner is
brought to 10 ps. A register that launches such paths and has setup to
spare behind it gets one chain of SLVT HB delay cells after its output, and
what remains goes on the endpoint's own pin within its setup at the slow
corner. The startpoint chains matter here. The retry timer bits missed hold
by 55 ps at FF from ``cfg_replay_timeout`` but had only 100 ps of setup at
SS from their own logic, and a cell costs about 2.2 times more setup at SS
than it gains hold at FF. Chains are sized from a table of the cells'
gains with the SDC's derates, which came within 2 ps of trial insertions.
On the routed top the stage placed 425 cells, 103 startpoint chains and 71
endpoint chains for 165 endpoints, each expected at 10 ps or more.

Three findings shaped the scripts:

- In shift mode OpenSTA times no register behind a clock gate with the
  stock Liberty, because SE held at 1 disables the conditioned GCLK arc. The
  sessions saw 9,406 hold endpoints instead of 24,239. They now read
  run-time copies of the sequential libraries without that condition, and
  then matched sign-off's slack to 0.01 ps on every endpoint.
- A session with three corners read the hold slack of
  ``quad_lane_disable[13]`` at SS as -79.9 ps, against +72.8 ps in a session
  of its own, since reg_clk takes the slow latency up to its divider.
  Measuring the cells live failed too: an edited net loses its parasitics,
  so the first HB4 on a long net read 4.6 ps at FF instead of 27 ps.
- Routing only the touched nets stopped three times in the first pass with
  DRT-1231 (a pin without access point) on untouched registers of the write
  data buffers, also after the nets of every cell beside a new one had been
  routed again. The stage now destroys every wire and routes the whole top
  again from the guides.

3. Result
---------

The stage ran on copies of the routed top of ``top_route (4)`` and its
views, in a clean checkout of 4404550 (the working tree's flow and
testbench were being changed for the rebuild), with a home of its own. A
sign-off timing run (``--only slack``) on the result, through a copy of the
configuration that names it, agreed with the stage's own sessions to
0.1 ps. The table below compares the routed top's whole sign-off run with
that run. The counts in parentheses are the endpoints that miss.

=======================  ====================  ====================
Figure                   Routed top            ECO
=======================  ====================  ====================
Hold, func, SS (ps)      -192.7 (21)           +16.9
Hold, func, TT (ps)      -198.0 (50)           +11.9
Hold, func, FF (ps)      -199.2 (62)           -3.8 (1)
Hold, shift, SS (ps)     -85.0 (77)            +16.9
Hold, shift, TT (ps)     -72.0 (80)            +11.9
Hold, shift, FF (ps)     -64.6 (93)            -3.8 (1)
Setup, func, SS (ps)     -69.2 (224)           -61.6 (130)
Setup, func, TT (ps)     -13.5 (1)             -12.9 (1)
Setup, func, FF (ps)     +18.4                 +18.6
Setup, shift, SS (ps)    +797.6                +797.6
Delay cells              none                  425
Cell area (um2)          7,848.0               7,886.2
Router violations        0                     0 (8 passes)
=======================  ====================  ====================

Every targeted endpoint passed. The one hold miss that is left was not a
target:

::

   fail hold/func/FF: -0.003796 ns, u_sb_decode.g_channel[1].cmd_out[8]$_SDFF_PN0_/QN
        to u_sb_decode.g_channel[1].g_bank[1].g_row[1].stored[36]$_DFF_P_/SI; 1 of 24239 endpoints miss

It had +0.5 ps before the ECO. The new route of the whole top moved every
path by a few ps. At SS in func the setup misses fell from 224 to 130,
but 36 endpoints came out worse than before, up to 10 ps (for example
``u_link.u_nb_frame.sel_frame[89]`` from +6.1 to -4.2 ps). No delay cell
lies on their worst paths. The stage's comparison therefore fails, as it
should:

::

   func   fast     hold         -199.2      62         -3.8       1
   func   slow     setup         -69.2     224        -61.6     130
   38 endpoint misses after the ECO:
     hold/func/fast u_sb_decode.g_channel[1].g_bank[1].g_row[1].stored[36]$_DFF_P_/SI: 0.5 -> -3.8 ps

The comparison was also seen to fail on the routed top's own lists given
as the result (383 misses) and on a missing list. The shift-mode hold misses
at the lane outputs (-400.4 ps, 640 ports) are a matter of the constraints
and were left alone.

4. Supply bumps
---------------

The supply bumps now cover the whole strip in a staggered array, each
rail's bumps 43.2 um apart, with the derivation in section 11.3 of the
specification. The list in ``signoff/kudu_llr.toml`` is written by
``scripts/supply_bumps.py`` from the latest strip of section 11.2 (728.2 x
120.7 um: 48 VDD and 51 VSS bumps), or with ``--def`` from a routed top's
DEF. The generator stops when the plan has no strip row, when the
configuration has no written section, and on a pitch that is no even
multiple of the 21.6 um strap pitch (each seen once).

The trials ran ``signoff run ... --only ir`` on copies of the first build's
top and views, through a copy of the configuration that names them. The
table below lists the drop of each source list, worst and more than 5.5 um
from an SRAM.

=================================  =====  =====  =========  =========
Sources on the first build         VSS    VDD    VSS away   VDD away
=================================  =====  =====  =========  =========
Two rows of single points (old)    8.42   5.64   6.09       2.35
43.2 um, one point a bump          5.16   5.52   3.23       3.38
43.2 um, 5 points a bump           4.54   5.27   1.77       2.07
43.2 um, 9 points a bump (kept)    4.54   5.23   1.78       1.95
86.4 um, 5 points a bump           7.40   6.86   4.21       3.45
=================================  =====  =====  =========  =========

The rebuild's whole sign-off run read 3.99% (VSS) and 3.34% (VDD) with the
kept array fitted to its DEF, and 1.89% and 2.14% more than 5.5 um from an
SRAM. Both builds keep their worst drop in the cells along the retry
banks: the core grid's M5 straps stop at the SRAM grid's 2 um halo, while
the rows reach 1 um from a bank, so those rails are fed only beyond the
bank's ends. ``flow/kudu_llr/pdn.tcl`` must change before the top can meet
2%. Away from the SRAMs the quads come next, since the analysis draws each
quad's power at one point in its middle.

5. Run times
------------

The table below lists the time of each step on the first build. Detailed
routing is most of the stage, and it needs 26 to 27 GB on 4 threads, so it
cannot run beside another route of the top.

==================================  =============================================
Step                                Time
==================================  =============================================
top-eco-base, six sessions          5 min
ECO session up to the router        4 min (reading, 425 cells, legalization,
                                    incremental global route)
Detailed route of the whole top     96 min on 4 threads, passes of 28, 30 and
                                    13 min, then 465, 42, 7, 7 and 0 violations
Final report and GDS                5 min
top-eco-slack, six sessions         4 min
Sign-off timing of the result       3 min
==================================  =============================================

The routes of the touched nets alone stopped with DRT-1231 after 5 to
19 minutes of their first pass, each after 5 to 6 minutes of pin access.
Two complete routes were stopped for memory while the rebuilt top was
routed and signed off beside them. Each drop trial (``--only ir`` with the
workload that it needs) took 10 to 12.5 minutes.

6. Open
-------

- One hold miss at FF in both modes (-3.8 ps above) and 36 setup endpoints
  made worse by the new route. A second round of the stage on the variant
  eco would take another route of about 100 minutes and was not run.
- The variant eco has had no DRC, LVS, routing or power check, and the
  top's whole sign-off run has not read it.
- The stage has not run on the rebuilt top. It reads the flow's own
  configuration and constraints, so on the rebuild it runs unchanged
  (``make -f flow/flow.mk top-eco``), once no other top route needs the
  memory.
- The legalization and fill steps repeat those of the quad's
  ``flow/kudu_quad/eco_hold.tcl``.
- The drop stays above 2% on both builds until the core grid reaches the
  rows along the retry banks (``flow/kudu_llr/pdn.tcl``), and the quads'
  single current point reads 2.14% on the rebuild.
