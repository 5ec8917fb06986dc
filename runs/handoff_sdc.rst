Hand-off constraints
====================

1. Lane ports in shift
----------------------

In the shift mode the tester drives every clock port with scan_clk, so the
lane ports are launched and captured by the quads on the short lane and
transmit trees. The top's shift SDC counted every data port from the mean
scan_clk arrival over all registers, which at the slow corner lies on the
core tree about 634 ps (early) after the clock pin. The sign-off run of the
routed top (``top_route (4)``) therefore failed output hold on all 640
tx_data bits:

::

   output_hold/shift/*  -396.8 ps (640 of 915 endpoints): tx_data ports in shift mode,
                        judged by the general port rule against the mean arrival over every tree

The specification's limit now times rx_data and tx_data in shift against
their clock pin, with 65% of the scan period outside, as func does with the
lane budget. ``constraints/kudu_llr_shift.sdc`` sets those delays with
``-clock scan_clk`` and no reference pin, and keeps the mean arrival for the
scan, AXI and controller ports. The sign-off command then ran its timing
group on the same routed top, with the quad views of its shift-mode hold ECO
(``signoff run signoff/kudu_llr.toml --only timing``). The sdc check passed
(44 of 44 items, the new limit among them), constrained passed, and the
slack check asked for the pending row to go:

::

   fail pending/output_hold/shift/*: nothing fails under the pending row
        kudu_llr:slack:output_hold/shift/*: remove the row

The worst lane-port slacks in shift are below, before (the whole sign-off
run with the base quad's views) and after. The output hold gained the early
reference arrival (634.2 ps at SS) to within 0.3 ps, and the two runs also
differ in the quad's views.

======  ===================  ===================  ==================  ==================
Corner  tx_data output hold  tx_data output setup rx_data input hold  rx_data setup
        before / after (ps)  before / after (ps)  before / after (ps) before / after (ps)
======  ===================  ===================  ==================  ==================
SS      -396.8 / +237.6      3820.0 / 3081.5      728.2 / 94.2        2481.5 / 3219.8
TT      -346.0 / +165.2      3785.2 / 3194.6      570.2 / 59.2        2711.9 / 3302.3
FF      -315.4 / +122.8      3764.1 / 3256.8      480.3 / 42.2        2838.3 / 3345.5
======  ===================  ===================  ==================  ==================

The worst hold of the top in shift is now the AXI input miss that stays on
the pending list (-85.0 ps at SS, axi_wvalid into ``u_csr.w_data``). The
database is the top before its rebuild, so only the lane port figures are
read from this run.

The quad's shift SDC still counts its lane ports from the mean scan_clk
arrival, which its own configuration asks for (the quad's limits have no
port entry, and the general port rule of ``signoff/kudu_quad.toml`` is
against the mean). Timed against the pin in a session of the hand-off
SDC, the quad's lane ports would pass as well: rx_data hold 57.5 ps at SS
and 25.4 ps at FF, tx_data hold 213.7 ps and 110.9 ps, against 230.6 and
120.3 ps, and 40.6 and 16.0 ps, from the mean. Changing it needs a lane
entry for shift in that configuration first.

2. Standalone SDCs
------------------

The committed SDCs source the sign-off helper at its install path, read the
flow's environment variables, and count many port delays from a register
chosen at run time, so they cannot be read at chip integration.
``scripts/handoff_sdc.tcl`` reads each level's hand-off netlist and SPEF at
one corner, sources the committed SDC as sign-off does, and writes
``LEVEL_MODE_CORNER.sdc``. It resolves the tests on KUDU_FLOW and
KUDU_ABSTRACT as sign-off does (neither is set), drops the helper, and
replaces each ``{*}$outside`` by ``-clock CLOCK`` and a delay that carries
the reference register's arrival after the clock's source: the late
arrival for -max and the early one for -min, added to an input delay and
subtracted from an output delay. At the slow corner of the quad the
reference is 223.4 ps early and 258.1 ps late for core_clk. Two details
were needed before the figures agreed:

- The helper leaves macros' clock pins out of the mean and finds them in
  the database, which a netlist session has not got. The generator names
  the cells of the macro views instead. Without that the top's reference
  in shift at SS moved from ``u_sb_decode.g_channel[0].read_select[25]``
  to ``u_read_tracker.head_frame[25]``, and hold no longer agreed.
- In shift every ICG has its test enable held at 1, and OpenSTA then
  passes no rising edge, which left 3,250 quad endpoints unconstrained. The
  sessions read copies of the kit's sequential libraries without the
  condition on the ICG clock arc (``make -f flow/flow.mk handoff-liberty``).

``make -f flow/flow.mk handoff-sdc-check`` reads each hand-off SDC alone in
``sta`` (OpenSTA 3.1.0) with the hand-off netlist and SPEF, the macro views
and, at the top, the quad's Liberty views. Sign-off times the flat database
in OpenROAD with its own extraction, so the check first makes sure that
like is compared with like: the sign-off run must have read the same
committed SDC and macro views (by their hashes in its report), and the
netlist and SPEF that it exported must equal the hand-off files (the SPEF
but for its date line). It then compares the worst slack of all setup-type
and of all hold-type checks with the run's ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns`` (within 0.01 ps), and the worst slack of
each kind (setup, recovery, output setup, hold, output hold) with the run's
slack items, which have five digits. Pulse width and minimum period are
measured at clock pins by sign-off alone and are not compared.

check_setup must report nothing, apart from two classes that the check
accepts by rule and counts. Inputs without an input delay pass only when a
maximum delay bounds them (the resets and quad_id). An unconstrained
endpoint passes only when it is an input of a macro whose other edge is
bounded by a maximum delay: the quad's view has a setup check for the
rising edge of each lane reset pin and none for the falling one, so at the
top the 24 quad reset pins are unconstrained on assertion.

The quad was compared with its signed-off ECO run
(``build/signoff/kudu_quad.eco``). The top was compared with a slack run of
the sign-off command on the same routed top and quad views as section 1,
from a copy of ``signoff/kudu_llr.toml`` whose database and quad views
point at saved copies. The timing run of section 1 could not serve,
because the quad's abstract link moved to a later quad build while it ran,
and its report holds the later view's hash. Its slack figures equal those
of the copy. The whole sign-off run of the top predates the shift change
and used the base quad's views, and the check rejects it:

::

   handoff_sdc_check kudu_llr shift slow: FAIL .../build/signoff/kudu_llr/report.json is from other inputs:
     constraints/kudu_llr_shift.sdc, build/flow/kudu_quad/abstract/kudu_quad_slow.lib

All twelve files passed. The table gives the worst setup and hold slack of
each, which equal sign-off's to the last digit shown, except the quad's
typical setup, which sign-off gives as 98.641 ps.

=========  =====  =======  ==========  =========  ===============================
Level      Mode   Corner   Setup (ps)  Hold (ps)  check_setup
=========  =====  =======  ==========  =========  ===============================
kudu_quad  func   slow     6.816       25.558     clean, 8 bounded inputs
kudu_quad  func   typical  98.640      14.935     clean, 8 bounded inputs
kudu_quad  func   fast     147.168     8.584      clean, 8 bounded inputs
kudu_quad  shift  slow     688.030     25.558     clean, 6 bounded inputs
kudu_quad  shift  typical  692.343     14.935     clean, 6 bounded inputs
kudu_quad  shift  fast     694.753     4.152      clean, 6 bounded inputs
kudu_llr   func   slow     -69.202     -192.728   clean, 26 inputs, 24 quad pins
kudu_llr   func   typical  -13.527     -197.998   clean, 26 inputs, 24 quad pins
kudu_llr   func   fast     18.355      -199.209   clean, 26 inputs, 24 quad pins
kudu_llr   shift  slow     619.635     -84.985    clean, 26 inputs, 24 quad pins
kudu_llr   shift  typical  646.561     -71.956    clean, 26 inputs, 24 quad pins
kudu_llr   shift  fast     660.400     -64.619    clean, 26 inputs, 24 quad pins
=========  =====  =======  ==========  =========  ===============================

Each kind agreed as well, for example the quad's output setup at SS
(73.456 ps) and the top's output hold in shift at SS (65.083 ps), both of
which rest on the written reference arrivals. A session of the generator
took about 20 s on the quad and 55 s on the top, and one of the check 15 s
and 30 s.

3. Failing demonstrations
-------------------------

The check was run on two doctored copies of the quad's func SDC at the slow
corner, each in a folder of its own with links to the hand-off netlist and
SPEF (``QUAD_HANDOFF=... HANDOFF_MODES=func HANDOFF_CORNERS=slow``).

===================================  ==================================================
Bad input                            Result
===================================  ==================================================
reference arrival left out of the    ``FAIL setup 43.511 ps against 6.816``
input -max of the quad-top inputs
input delays of scan_in removed      ``FAIL check_setup is not clean`` (scan_in has no
                                     input delay and no maximum delay, and the first
                                     scan flops are unconstrained endpoints)
===================================  ==================================================

4. Open
-------

The hand-off sets under ``build/handoff`` still hold the copies of the
committed SDCs. The generated files were written into copies of those sets
(``QUAD_HANDOFF`` and ``TOP_HANDOFF`` moved), and the next ``make
quad-handoff top-handoff`` writes them in place. Both levels are being
rebuilt, so the figures above belong to the quad ECO database and the top
of ``top_route (4)``. ``make signoff`` does not yet run
``handoff-sdc-check``. The files use OpenSTA's ``get_name`` and
``all_inputs -no_clocks`` and have not been read by another timer.
