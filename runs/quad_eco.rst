Quad hold ECO for the shift mode
================================

1. Cause
--------

The routed quad (``quad_signoff.rst`` and the final build of RTL 95080bd)
passed its sign-off run except hold in the shift mode:

::

   fail hold/shift/SS: -0.067112 ns (at least 0), g_tx_lane[2].u_tx_lane.read_gray[1]$_SDFFE_PN0P_/QN
        to g_tx_lane[2].u_tx_lane.g_read_gray_sync[1].u_sync.stage[0]$_DFF_P_/D; 66 of 11523 endpoints miss
   fail hold/shift/TT: -0.052353 ns ... 95 of 11523 endpoints miss
   fail hold/shift/FF: -0.046183 ns ... 147 of 11523 endpoints miss

The flow's branch of the functional SDC sets a minimum delay of 0 between
the core clock and each lane clock, so that the crossings get hold repair.
The SDC that the flow carried after the clock tree held that minimum delay
and also the hold false paths between the same clocks. The false paths came
from the SDC written at synthesis, which was made before the branch was
changed, and ``read_sdc`` in the clock tree step adds to the constraints
that are already loaded. A false path overrides a minimum delay, so the
clock tree step never saw the crossings. Read alone, the flow's branch shows
the same -67.1 ps at the slow corner as the shift mode.

In a session with the shift SDC, 149 endpoints miss at one corner or more.
Most are first stages of synchronizers in the core clock tree, fed from the
transmit and receive trees, which arrive about 100 ps and 60 ps earlier.
The rest are core flops behind input ports (``nb_slice`` into
``u_tx_steer.slice_q`` and a few control inputs), whose input delay counts
from the mean arrival of the scan clock over every tree.

2. Fix
------

The ECO is a scripted stage on the routed database
(``flow/kudu_quad/eco_hold.tcl``, ``make -f flow/flow.mk quad-eco``). It
reads ``6_final.odb`` of the base variant, its extracted parasitics at the
slow, typical and fast corners, and the shift SDC. Each failing endpoint
gets HB delay cells on its own D pin (``insert_buffer -load_pins``) until
its hold slack is at least 15 ps at every corner, so no other load of the
same driver is delayed. ``repair_timing -hold`` was not used, because about
2,500 endpoints lie within 30 ps at the fast corner in the shift mode, and
a margin there would have buffered hundreds of scan paths that pass.

An endpoint fed from an input port gets a margin of 5 ps instead, because
its delay comes out of the functional input budget. The first version gave
every endpoint 15 ps, and its second round stacked a further cell on the
port endpoints, which left 4.4 ps of functional setup at the slow corner
(section 3).

Every other cell is locked while the detailed placer legalizes the new
ones. The wires of every net of a new cell are destroyed and routed again
by incremental global routing and detailed routing, then fill is placed
and the result is written as ``6_1_fill.odb`` of the variant ``eco``. The
flow's final report and GDS steps then run there (``do-6_report do-gds``).

The functional mode was not timed in the ECO session. OpenSTA here can hold
two modes (``read_sdc -mode``, ``define_scene``), but it crashed on the
input delays with a reference pin. Before the ECO, every target had at
least 56 ps of functional setup slack at the slow corner (478 ps on the
crossings under their 700 ps bound). The functional mode was therefore
timed on the legalized database in a session of its own.

The first detailed route stopped in its first pass on a net that the ECO
had not touched:

::

   [ERROR DRT-1231] Pin g_tx_lane\[0\].u_tx_lane.g_word\[5\].word_q\[27\]$_DFF_P_/SE does not have access point

A second route in the same session went on from the broken first pass and
did not converge (1,085 violations after the first pass, 963 after the
second). The script therefore lists such nets and stops, and the next run
destroys their wires with the others (``net2161``, a scan enable branch).

3. Result
---------

The table below compares the routed quad with the first version of the ECO
(227 cells, 15 ps on every endpoint), timed after legalization on the
extracted wires of the untouched nets. The nets of the new cells carry only
pin capacitance there, so their delay is a little low. The counts in
parentheses are the endpoints below 0 ps.

=========================  ====================  ====================
Figure                     Routed quad           ECO, first version
=========================  ====================  ====================
Shift hold, slow (ps)      -67.1 (78)            +25.9
Shift hold, typical (ps)   -52.4 (132)           +10.7
Shift hold, fast (ps)      -46.2 (149)           +0.6
Func setup, slow (ps)      +47.0                 +4.4
Func hold, slow (ps)       +25.4                 +25.4
Func hold, typical (ps)    +15.0                 +15.0
Func hold, fast (ps)       +8.8                  +8.8
Delay cells                none                  227 (149 + 78)
=========================  ====================  ====================

The routed quad's figures here are those of the ECO session with the stock
Liberty. Sign-off reads a copy of the sequential Liberty in which the clock
gates pass a clock with the enable held, so its shift figures differ at the
ports (66, 95 and 147 endpoints). The worst functional setup of the first
version fell on ``u_tx_steer.slice_q[60]``, behind ``nb_slice``, which got
an HB3 and an HB1. The current version (5 ps on port endpoints) adds 209
cells (149 + 60).

With ``net2161`` rerouted from the start, the detailed route of the first
version took 14 minutes for its first pass, converged slowly and stopped in
its third pass on a second untouched net, which is now listed as well
(``g_tx_lane\[0\].u_tx_lane.scrambled\[2\]``):

::

   [INFO DRT-0199]   Number of violations = 824.
   Viol/Layer          M1     M2     M3     V3     M4     V4
   Metal Spacing      223    471      9      0      0      0
   [INFO DRT-0199]   Number of violations = 702.
   [ERROR DRT-1231] Pin g_tx_lane\[0\].u_tx_lane.g_word\[7\].word_q\[18\]$_DFF_P_/D does not have access point

Both nets that lost pin access lie in the gearbox of transmit lane 0. The
first pass of the 209-cell version ended with the same 824 violations.
Without ``net2161`` rerouted the first pass had been clean up to its stop,
so the reroute of that 110-pin net, rather than the delay cells, appears to
slow the route. The
steps ahead of detailed routing (reading, targets, 209 to 227 cells,
legalization and incremental global routing) take about 3.5 minutes on 4
threads.

4. First complete run
---------------------

The 209-cell version routed to 0 violations (824, 700, 691, then 0 after
further passes on 4 threads), and its final report and GDS were made. The
sign-off checks on that variant failed in three places:

::

   FAIL  lvs      fail gds/wires: 8 wires, vias or pins of the database are missing
                  from the GDS: on M2 at 9.114 4.977 um, ...
   FAIL  routing  fail rules/Min_Area/M2: 8691 ...  rules/Corner_Spacing/M3: 1726 ...
                  note: no wire has a patch: extract_parasitics drops them, so write
                  the database and the DEF before it
   OPEN  slack    fail hold/shift/FF: -0.000536 ns, nb_slice[51] to
                  u_tx_steer.slice_q[51]$_DFF_P_/D; 1 of 11523 endpoints miss

The script wrote ``6_1_fill.odb`` after its own extraction, which removes
the detailed router's patch wires, so every minimum-area patch was missing.
The eight missing M2 shapes are short paths that the GDS conversion joined
(``Joining path ... because of short-edged begin or end segments``). The
script now writes the stage before extracting, and endpoints fed from an
input port get 10 ps of margin instead of 5 ps.

5. Second complete run
----------------------

With both changes (211 cells) the route reached 0 violations again, and a
whole sign-off run on a copy of the quad's configuration whose files name
the variant ``eco`` passed every check but one:

::

   PASS  lvs, routing, drc, crossings, equiv, rtl, gatesim, electrical, clocks,
         power, ir, coverage, bench and the rest
   FAIL  slack  fail hold/shift/FF: -0.000535 ns (at least 0), nb_slice[51] to
                u_tx_steer.slice_q[51]$_DFF_P_/D; 1 of 11523 endpoints miss

That endpoint passed in the ECO's own session by a fraction of a
picosecond and was not a target. Sign-off reads a copy of the sequential
Liberty in which the clock gates pass a clock with the enable held, which
moves the scan clock's mean arrival, and so the input delay of every port,
a little. Port-fed endpoints within 5 ps are now targets as well (162
endpoints, 224 cells).

6. Third complete run
---------------------

The third run placed 224 delay cells (162 endpoints), routed to 0
violations, and passed the quad's whole sign-off run, now on the variant
``eco`` (``signoff/kudu_quad.toml``, recorded in ``runs/signoff.csv``):

::

   SIGNOFF PASS kudu_quad: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record

=========================  ====================  ====================
Figure                     Routed quad           ECO, third run
=========================  ====================  ====================
Setup, func, SS (ps)       +46.2                 +6.8
Hold, func, FF (ps)        +8.8                  +8.6
Hold, shift, SS (ps)       -67.1                 +25.6
Hold, shift, FF (ps)       -46.2                 +4.2
Cell area (um2)            4,013.4               4,032.8
Power (mW)                 9.12                  9.14
IR drop                    0.26%                 0.26%
=========================  ====================  ====================

The functional setup margin fell to 6.8 ps at the slow corner, on the port
endpoints that received delay cells.

7. Unchecked
------------

Each detailed route of the ECO passes over the whole quad, 7 to 14 minutes
a pass on 4 or 5 threads, about 40 minutes in all. The own checks (flat
timing, Gray bus spread) ran on the routed quad before the ECO, not on the
variant ``eco``. Every bit of the 10 pointer buses that crossed into the core
tree received cells, so their spread should change little, and their delay
stays far below 700 ps. The top's sign-off runs used the quad before the
ECO, and the top has not been merged with the ECO quad and run again.
