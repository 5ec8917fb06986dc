Quad placement
==============

1. First attempt
----------------

The first run of the quad through placement stalled in the floorplan step.
After the scan swap every one of the 5,607 scan flops and 100 clock gates
takes ``scan_en`` on one unbuffered net, and in the flow ``scan_en`` is left
free (timed as a core input) so that repair can see the shift paths. The
stock floorplan repair then found every scan enable pin late by 23 ns:

::

   [INFO RSZ-0094] Found 5707 endpoints with setup violations.
          0* | ... | -23107.543 | -23107.5 | -122394504.0 | 5707 | g_rx_lane\[0\].u_rx_lane.g_word\[0\].u_word_gate.u_icg/SE
         85* | ... | -23107.543 | -23107.5 | -122394504.0 | 5707 | g_rx_lane\[0\].u_rx_lane.g_word\[0\].u_word_gate.u_icg/SE

That repair only sizes and swaps cells and cannot buffer a net, so it ran
through more than 80 passes without progress and was stopped after about
five minutes.

2. Fix
------

``REMOVE_ABC_BUFFERS = 1`` replaces the floorplan repair by a plain removal
of the synthesis buffers, and ``flow/common/place_repair.tcl`` (hook after
detailed placement) repairs setup once ``repair_design`` has built the scan
enable tree and the wires are known, then legalizes again.

3. Result
---------

The figures below compare the two runs of the same RTL at depth 10.

===============================  ====================  ===============
Figure                           First attempt         After the fix
===============================  ====================  ===============
Floorplan step                   stopped after 5 min   40 s
Whole flow to placement          not reached           6 min
Setup WNS, slow (ps)             -23,108 (floorplan)   +106.4
Setup WNS, fast (ps)             n/a                   +188.2
Hold WNS, fast, ideal clocks     n/a                   +0.7
Cells (no taps)                  23,842                23,196
Utilization                      58.4% (floorplan)     58.0%
SLVT share                       0%                    0%
===============================  ====================  ===============

The placement repair found no setup violation. The worst core paths are the
quad-top outputs (``tx_space`` 166.8 ps of its 273 ps) and the worst crossing
is a Gray pointer into ``read_ahead`` at 530.8 ps of its 700 ps bound.
``scripts/check_floorplan.tcl`` passed all 13 checks on the placed database.
A second run on the RTL of about 22:00 gave +107.2 ps, 23,755 cells, 57.9%
utilization and a die of 155.2 x 44.9 um, and a third on the RTL of about
22:20 (scan inputs on each flop's own QN) gave +105.1 ps, 23,591 cells,
57.7% and 155.1 x 44.9 um.

4. Unchecked
------------

Hold and the port budgets that count from the mean clock arrival are only
meaningful after the clock tree, which this run did not build. The scan
chains are not stitched.
