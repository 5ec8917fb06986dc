Top-level slew fixes
====================

1. Trials
---------

The whole sign-off run of the routed top (``top_signoff.rst``) failed
electrical on 136 pins at SS, and the project's flat timing failed setup by
303.7 ps on the net from ``u_link.quad_nb_slice[17]`` to quad 0:

::

   slew/func/SS: 136 pins over; worst _60739_/B 1.45 ns (at most 0.32),
     u_clock_reset.u_reg_clock_mux.u_mux/B2 1.107 ns (at most 0.32)

The fixes below were tried on copies of the databases of run
``top_route (4)``: the globally placed top (``3_3_place_gp.odb``), on which
the flow's repair and detailed placement steps ran again, and the globally
routed top (``5_1_grt.odb``). The quad views came from a copy of the routed
ECO quad. Figures are at SS with placement or global-routing parasitics
unless a line says otherwise. No clock tree, routing or sign-off run
followed, so none of them is a routed figure.

2. test_mode
------------

test_mode is held by case analysis in both modes. ``buffer_ports`` skips
such a port, and ``repair_design`` never repairs a net whose value is
constant, so the port drove seven sinks over 565 um of bare wire: the four
quads' pins, the register clock mux select (two pins) and the OR gate
that drives the top's ``test_enable`` net (``_60739_``).

``flow/kudu_llr/test_mode.tcl`` builds the tree by ``insert_buffer`` as a
hook ahead of repair (``PRE_RESIZE_TCL``). A root buffer stands at the port
just north of the quad row, one buffer over each quad's test_mode pin drives
that pin and the top's sinks nearest to the quad, and a repeater midway
between two quads keeps each stretch of wire near 80 um (with 160 um
stretches the far inputs reached 216 ps). All are BUFx12f, marked
dont_touch with their nets. Detailed placement legalized the eight buffers
within 1.3 um, and repair found the same 34 slew violations as before.

::

   [INFO FLW-0150] test_mode: 8 buffers, worst slew 77.1 ps (placement parasitics)

The slews on the net, placed, are in the table below.

=======================================  ==============  =============
Pin                                      Before (ps)     After (ps)
=======================================  ==============  =============
u_quad_3/test_mode (no limit yet)        2,784.0         12.2
_60739_/B                                2,317.3         72.9
u_clock_reset.u_reg_clock_mux.u_mux/B2   1,265.8         32.9
worst on the tree                        2,784.0         79.0
setup WNS of the placed top              +35.5           +36.9
=======================================  ==============  =============

scan_en does not have the same fault. The flow's SDC leaves it free, so it
has its port buffer (BUFx12) and a tree from ``repair_design``. Its worst
routed slew was 325.5 ps on ``net14502`` (51 loads), a miss of
the kind in section 3.

3. Late slew misses
-------------------

The high-fanout nets of read buffer 1 each feed the nine copies of one bit
in the slot queue (``g_slot[0..2].g_beat[0..2].beat[N]``), spread over 60 to
130 um. None is dont_touch, their loads are SDFHx1 D pins without a limit
of their own, and no fanout limit applies. ``repair_design`` last runs early
in the global routing step, and ``repair_timing`` (36 buffers removed, 451
cells resized, 742 hold buffers) and incremental routes follow it in the
same step. The flow has no slew margin, and after detailed routing the
nets carried 1.09 times the slew of their global route at the median and
1.53 times at the 99th percentile (5,064 nets over 100 ps). Of the 39 such
nets over 320 ps after routing, 33 had been under 320 ps at global routing
and none under 224 ps. ``net15963`` (bit 40) was made by that
``repair_design`` itself (``wire15964``). Its Steiner estimate gives 71 ps,
and the global route that it got afterwards gives 561 ps.

The lines below repair once more after everything else in the step, with
a 30% margin, as a ``POST_GLOBAL_ROUTE_TCL`` hook would. On the copy of
``5_1_grt.odb`` they inserted 387 buffers in 252 nets.

::

   estimate_parasitics -global_routing
   repair_design -slew_margin 30 -cap_margin 30
   global_route -start_incremental
   detailed_placement
   global_route -end_incremental
   estimate_parasitics -global_routing

The worst load slew of each net is given below for the end of global routing,
after routing (sign-off's extraction) and after the second repair, with the
number of pins over 320 ps on the whole top.

==============  ==========  =============  ===========  ==============
Bit             Net         Global (ps)    Routed (ps)  Repaired (ps)
==============  ==========  =============  ===========  ==============
beat[18]        net11454    298.7          360.6        80.8
beat[20]        net11458    312.8          393.8        23.7
beat[36]        net11494    302.2          366.5        87.0
beat[39]        net11536    279.0          332.0        90.3
beat[40]        net15963    561.1          458.8        43.1
whole top       pins over   29             136          7
==============  ==========  =============  ===========  ==============

The seven left are test_mode's four pins, two pins of the register clock
mux and a trunk buffer input on the core clock (322.3 ps), which
``repair_design`` does not touch. Setup in the flow's own view went from
-294.8 to -292.7 ps.

4. Quad pins
------------

The quad's views had no pin limits, so the top's repair saw no limit at a
quad input and hung up to 525 um of bare wire on it. Routed, 34 of the 256
``nb_slice`` pins were over 320 ps, ``scan_in`` reached 3.2 ns and
``nb_slice[17]`` 1.40 ns. That pin's first cell is an HB4 hold buffer, whose
delay at such a slew the view, written with ideal input slews, cannot show.

``flow/common/abstract.tcl`` now adds the limits to each view after
``write_timing_model``. Every input except the PHY lane ports and the clocks
gets a ``max_transition`` of 60 ps (98 pins). Every other output gets the
slew and capacitance limits of the cell that drives it inside, less the
quad's own load on it (110 pins, 89.72 to 92.07 fF, 320 ps). A slew at a
core input costs setup inside the quad at about 0.32 ps per ps at SS: the
worst core input of the ECO quad has 22.9 ps at 0 ps of slew, 11.4 ps at
40 ps and -2.9 ps at 80 ps. The limit of 60 ps keeps that cost near 19 ps.

With these views, ``repair_design`` on the placed top found 224 slew
violations instead of 34 and inserted 465 buffers instead of 97. Every core
input of the quads came under 60 ps (``nb_slice`` 528.1 to 59.1 ps,
``scan_in`` 2,035.4 to 43.3 ps, test_mode 32.8 ps), ``nb_slice[17]`` got
three repeaters, and the area grew by 0.9%. The three placed trials are
compared below.

================================  ========  ===========  ===============
Placed top                        Cells     Area (um2)   Setup WNS (ps)
================================  ========  ===========  ===============
run top_route (4)                 40,839    7,183.4      +35.5
test_mode tree                    40,847    7,185.5      +36.9
test_mode tree and quad limits    41,215    7,247.1      +34.3
================================  ========  ===========  ===============

5. Hold cells at the quad's inputs
----------------------------------

All 90 core data inputs of the ECO quad start with a hold buffer from the
flow's repair, and 77 delay cells from the shift-mode ECO sit behind them.
On ``nb_slice[17]`` the two cells (HB4xp67, HB3xp67) take 160 ps at SS of
the quad's 301 ps share. The quad counts these inputs with ``-min 0``
from the mean clock arrival, which leaves out the top's clock-to-output and
wire. At FF the port flop ``u_tx_steer.slice_q[17]`` is clocked 18.5 ps
after the reference register in func, and 55.1 ps after it in shift, where
the mean runs over the lane trees too (36.6 ps earlier than the core tree).
Without the cells, hold at the worst core input would be -16.9 ps in func
and -53.5 ps in shift at FF. The routed top delivers no core input to a
quad earlier than 37.6 ps after its launching clock at FF (356 paths).

By that arithmetic, a ``-min`` of 30 ps on the core inputs in func, and in
shift the same budget counted from the core tree, would leave none of these
cells at the flow's 10 ps margin. The port rule of the quad's sign-off
configuration allows no ``-min`` above 0 for these ports, so it would
change with them. Neither was run.

6. Open
-------

- ``PRE_RESIZE_TCL`` is not yet set in ``flow/kudu_llr/config.mk``, and the
  quad views have not been published again with the limits.
- The second ``repair_design`` is not in the flow.
- No routed or sign-off figure exists for any of these changes. Whether the
  quad pins stay under 60 ps after detailed routing, and how far the flat
  miss of 303.7 ps closes, is unknown.
- The views still assume ideal input slews, so up to about 19 ps of setup at
  SS inside a quad stays hidden from the top.

Each script stops on a bad input, seen once: ``test_mode.tcl`` on its own
output stopped with "the net is buffered already (test_mode_root_14588)",
and ``abstract.tcl`` stopped with "no pin group for {sb_slice[0]}" when the
written model had lost that pin, and with "no slew or capacitance limit for
the driver of rx_lane_failed[0]" when the driver check reported none.
