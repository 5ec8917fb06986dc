# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_rebuild10.png)

The picture is the routed top level of `rebuild (10)` after its hold
ECO, V1 repair and threshold swaps: the four quads along the south edge,
the retry banks as two facing pairs against the north edge of the band in
its middle, and the read buffers beside their controller pins, with filler
cells in green. The routed quad is in `runs/img/kudu_quad_final.png`.

## Status

**The quad of the current RTL is signed off; no top of it is.** The RTL
was mended after `rebuild (10)` (link restart, alignment frame after a
transmit reset, elastic buffer overwrites, replay timeout; see RTL freeze
below). `rebuild (11)` laid out both levels of it from a fresh clone
(runs/rebuild11.rst): its quad gives **SIGNOFF PASS with 27 checks**
(setup +8.6 ps at SS, hold +1.9 ps at FF, clock slew 51.8 ps at TT,
9.54 mW, record renewed with `--record` because the mends move the replay
loop to 11 cycles and the excepted endpoints to 1,860). Its top was
globally routed without overflow (877,829 um, setup +40.0 ps and hold
+6.5 ps after repair) but **detailed routing did not converge**: two
markers against the supply nets near (375, 94) um stayed from the 32nd
iteration on, each late pass took 17 minutes, and the run was stopped in
the 46th of 64 iterations. So the top of the current RTL has no routed
database, ECO or sign-off yet.

The figures below for the top are those of `rebuild (10)`,
`make signoff FLOW_THREADS=8` of dc97ca8, the RTL before the mends, in one
piece on a fresh clone (4 h 36 min, runs/rebuild10.rst): quad SIGNOFF
PASS with 28 checks, top **SIGNOFF FAIL with 29 checks passed and one
failed, the slew limit**, every own check passing but the current check
on the top's clock nets. **Release 1.0 is commit 01496cd**
(runs/release.rst): its quad passed sign-off and its top was SIGNOFF
OPEN. `rebuild (9)`, the top of ec5fb5a on the older quad, gave SIGNOFF
PASS at both levels, but its quad build was copied and its last route ran
by hand (runs/rebuild9.rst).

- **Quad of `rebuild (10)`** (the flow of `quad_gate_trees`: core_clk root and branch nets
  0.12 um wide, port share 663 ps, gate nets as shallow trees): setup
  +8.1 ps at SS, hold +5.1 ps at FF, clock slew 54.0 ps at TT, 9.61 mW,
  mutants 29 of 30 and 19 of 20, record compared. These are the figures
  of `quad_gate_trees` to the last digit, so the quad's build repeats at
  8 threads.
- **Top of `rebuild (10)`**, the first on that quad: routed with no violation (761,404 um),
  hold ECO from -40.8 ps (29 endpoints, shift, FF) to +3.2 ps, V1 repair
  of 7 pairs with no marker left, and threshold swaps that took setup at
  SS from -136.1 ps to +3.1 ps (95 swaps). Sign-off passes slack (setup
  +3.1 ps at SS, hold +3.2 ps at FF), clocks (43.5 ps of slew at TT), drop
  (VDD 1.70%), drc, LVS, routing, equivalence, the RTL comparison, power
  (93.5 mW) and the record, and **fails on slew**: 36 pins over 320 ps at
  SS and 46 at FF, worst 482.2 ps.
- **Cause of the slew miss** (runs/rebuild10.rst section 5): global
  placement's repair hung 166 inputs of the sel_frame mux, all within
  11 x 12 um, on one BUFx10, and the detailed router strings them on M2
  and M3, so the far pins see a long resistive chain (106 ps of wire
  delay on the ECO's route, 27 ps on the base route, same length); two
  single nets across the band beside the banks took detours of 234 um
  and 207 um for half perimeters of 137 um and 102 um. The flow sets no
  fanout limit, and the hold ECO repairs slew on the base's wires but
  then routes every net again. The same nets carried the setup miss that
  the swaps cleared.
- **Fix under way**: the top's global placement now runs with a fanout
  limit of 64 (`KUDU_MAX_FANOUT`, flow/kudu_llr/pre_global_place.tcl,
  after dc97ca8). Trial `top_fanout_limit` repeated `rebuild (10)`'s top
  from global placement through the hold ECO: after the ECO 1 pin over
  the slew limit at SS (the port `scan_out[2]`, 365.0 ps, whose BUFx2
  port buffer stands 135 um from the port) instead of 36, none at FF
  instead of 46, and setup -27.4 ps (10 endpoints) instead of -136.1 ps
  (103) before the swaps. Its V1 repair, swaps and sign-off have not run.
  The hold ECO now gives the output ports the library's 320 ps limit
  before its slew repair (b9c83d1), since no flow session limited them.
  `rebuild (11)` placed its top with the fanout limit but did not finish
  routing it, so no routed top has either change.
- **Own checks of `rebuild (10)`**, run by `make signoff` with sign-off's
  parasitics: flat timing passes for the first time on the 663 ps split
  (setup +3.1 ps at SS, hold +3.2 ps at FF; review case 25 passes), the
  core clock tree passes (536.9 ps of insertion and 76.8 ps of skew at
  SS, 70.4 ps at FF), and Gray buses, area, scan shift, reset simulation
  and the top's own drop (VDD 1.20%, VSS 1.32%) pass.
  `make own-clock-current` fails on 11 of 28 top clock nets (worst
  core_clock_q1_branch7_net 3.38 MA/cm2 on 0.52 um of minimum M3); its
  quad part passes at 0.53 MA/cm2.
- The V1 repair stage's whole-top route of the repair's leftovers did not
  run in `rebuild (10)`, whose repair left no marker. Run by make on the
  ECO result of `rebuild (9)`, the stage reproduced that build's route by
  hand line for line and ended with exit status 0 (runs/rebuild9.rst
  section 9).

Flow options that no full build has used: the top's wide trunk rule
(`KUDU_TRUNK_WIDE=1`), which kept its marks and LVS through the hold ECO,
V1 repair and swaps of `top_trunk_stages` but whose ECO route left two
spacing errors on rule nets (runs/top_trunk_width.rst sections 12 to 14),
and the balance step's second pass on a trial global route
(`KUDU_BALANCE_ROUTED=1`), which took the skew of `rebuild (8)`'s placed
top from 68.3/79.4 ps to 61.4/69.2 ps at SS/FF but setup at global route
from +37.9 to +3.3 ps (runs/top_clock_balance.rst). Both are off by
default.

Figures in the table come from `rebuild (10)`, on the RTL before the
mends, unless the row names another run.

**RTL freeze** is declared at commit 6cd1b9b. Each later RTL change names
its reason in its commit: the gearbox FIFO went from 10 to 11 words for the
failing bench seed 13 (2b81ef0), the controller ready inputs left the
clock-gate enables for the setup miss of the top's sign-off run (9fa43f4),
the five reset pipes are kept apart for the RTL comparison (1bf99e9), and
each read tracker entry keeps its poison bits as a register of its own for
the RTL comparison, which had paired the widened array's registers by name
(88b319e), and each channel's command buffer holds 12 commands for the
failing workload seed 10 of review case 22 (db47171). Four faults of the
RTL at 7febccc were mended, each with a directed case in `tb/cases.txt` or
the quad bench that fails on 7febccc and passes after the mend: a link
restart now clears the command and write data buffers, the read tracker
and the credit counts (98b7e13); the NB stream restarts with an alignment
frame after a transmit reset, and every quad reads its gearbox FIFOs from
the first word (2d32368); each elastic buffer word carries its lap, so an
overwritten word is always counted, and a held marker is offered only
while the release loop cannot outrun it (6980ae8); and repeated retry
requests come every REPLAY_TIMEOUT cycles, not one more (6021e05).

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` at 2d3704e |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` at 2d3704e |
| Largest nack-to-replay loop | <= 12 cycles | 11 (10 at db47171) | bench `test=nack,seed=2` at 2d3704e |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1` at 2d3704e |
| SB write beats per cycle (own goal) | >= 0.9 | 1.060 (seed 10: 0.944) | bench `test=workload,seed=1` and `seed=10` at 2d3704e |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels; the 11 directed cases and 4 quad runs pass | `rebuild (11)` and CI on 2d3704e |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.82% | CI on 2d3704e |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 28 / 19 (survivors 4, 15 and 93), top 28 / 15 (survivors 6, 24, 95, 100, 101, 106, 107) | `signoff run --only mutants` at 7a4010b |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record renewed): setup +8.6 ps at SS, hold +1.9 ps at FF, clock slew 51.8 ps at TT, 9.54 mW | `rebuild (11)` |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | release run |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 160 ps mean behind the pin; lane clocks 113 ps mean | release run |
| Top global routing | no overflow | 0, 870,523 um | `rebuild (10)` |
| Top detailed routing | no violations | 0 (43 min on 8 threads, 761,404 um), 0 after the hold ECO's new route (761,470 um); the V1 repair closed 7 of 7 V1 corner pairs with no marker left | `rebuild (10)` |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 29 checks passed, failed: electrical (slew: 36 pins over 320 ps at SS, 46 at FF, worst place13937/A 482.2 ps); setup +3.1 ps at SS, hold +3.2 ps at FF, clock slew 43.5 ps at TT, VDD drop 1.70%, 93.5 mW, record compared. `rebuild (9)` on the older quad: SIGNOFF PASS, 30 checks | `rebuild (10)`; `rebuild (9)` |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.16 x 120.66 um, 87,860 um2, 6.0 : 1 | release run |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps at SS | core_clk 536.9 ps and 76.8 ps at SS, 390.3 ps and 70.4 ps at FF (the own check passes at both); lane clocks at most 148.7 ps and 42.7 ps of skew | `make own-checks` in `rebuild (10)` (sign-off's parasitics) |
| Flat timing of both levels | met | pass: setup +3.1 ps at SS and +147.4 ps at FF, hold +20.0 ps at SS and +3.2 ps at FF, with the quad's 663 ps port share | `make own-checks` in `rebuild (10)` (sign-off's parasitics) |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,774 flops, 512 bits each; 11 control outputs and 20 transmit lanes known) | `make own-scan-shift own-reset-sim`, `rebuild (10)` |
| Static drop at the top's own cells | <= 2% per rail | VDD 1.20%, VSS 1.32% (pass) | `make own-ir-cells` on the sign-off drop files of `rebuild (10)` |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 296.7 ps (SS) and 142.1 ps (FF), spread 78.9 ps (SS) and 38.0 ps (FF) | `make own-gray-skew` in the hand-off set, `rebuild (10)` |
| SLVT share | <= 25% per level | 0.00% quad, 1.31% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area`, `rebuild (10)` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 30 min 28 s, exit 0, on 14 cores; the top's mutants took 14 min of it (18 min 9 s on 8 cores for 30e51c4) | `.ci/run` with an empty HOME on a clean clone of 42ef642 |

Closed:
- Specification, interface, review table and integration notes (doc/),
  with the outline derived from the measured cell area and the band that
  the top's routing needs (plan 11.2), and the clock targets, trees and
  trunk stage derived in plan 12.
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean.
- Testbench of twelve runs from the specification with directed cases for
  the transmit clock phase, reset lengths, command buffer overflow and
  reachable mutant survivors,
  all passing, with mutants and coverage at both levels in CI. The failing
  seeds of review findings 22 and 30 were testbench faults (a late lane's
  random words before the host stream, the host receiver's marker
  candidates, a relocked lane after a receive reset) and pass
  (runs/bench_seeds.rst). The skew run gives lane 1 of every quad its own
  give-up four lane words apart, which catches the quad mutant
  `u_rx_steer.suspect[1]` (d9f8940, runs/mutants.rst section 4).
- Directed cases outside the twelve sign-off runs (`make bench-cases`,
  `tb/cases.txt`): a link restart with reads outstanding, with the
  controller not ready and with credits returned (`restart_reads`,
  `restart_overflow`, `restart_credits`), a transmit reset of one quad
  (`tx_reset_align`), the replay timeout at 0, 1 and 7 (`replay_timeout`),
  one lane 5 words late from a stopped stream (`marker_overrun`, three
  seeds) and the 4 ns skew at random offsets and phases (`skew_phases`,
  three seeds). A second testbench runs `kudu_quad` alone at ELASTIC_DEPTH
  6 with the top's release loop and checks every released slice
  (`make bench-quad`). Every case but `skew_phases` fails on 7febccc; all
  pass on the current RTL, and CI runs both lists.
- The quad partition: SIGNOFF PASS at the derived outline in the release
  run and, with its core_clk nets widened and the 663 ps port share, in
  `rebuild (10)` from a clean checkout, with designed clock trees (no clock tree synthesis), delay cells on
  the receive data inputs in place of the early capture branch, and its
  scripted shift-mode hold ECO (`make quad-eco`).
- The top on the signed-off quad: third core clock design (trunk of SLVT
  stages on M6 and M7, quad buffers and quarter roots on the half nets),
  lockup latches on the leaf nearest to the flop they feed, a buffer at
  each quad's test_mode pin, the SRAM grid halo that feeds the rails along
  the banks, and three scripted stages on the routed top: the hold ECO
  (hold from -88.7 ps on 43 endpoints to -0.5 ps on one in
  `top_rebuild (6)`), the V1 repair (no V1.S.2 pair left, sign-off drc
  passes) and the threshold swaps (no hold miss left, setup misses of up
  to about 50 ps cleared, no wire changed). The RTL comparison, LVS, drc,
  equivalence, crossings, gate-level simulation, routing, power and levels
  pass.
- The retry banks stand as two facing pairs, so each pair's read
  multiplexer sits between its two read pin edges (plan 11.1). Global
  routing has no overflow and no long detour, and setup, hold, clock slew
  and flat timing pass in `top_rebuild (7)` (runs/top_closure4.rst).
- Each channel's command buffer holds 12 commands: workload seed 10 writes
  0.944 beats per cycle at 2d3704e, with write beats held behind their
  command (review cases 22 and 31 pass, plan 7.4 to 7.6).
- The top's static drop: with the grid's M8 straps at 10.8 um, half the
  M9 pitch, sign-off's drop check passes on the whole top of `rebuild (9)`
  and `rebuild (10)` at VDD 1.70% (runs/top_ir_quads.rst,
  runs/rebuild9.rst section 6).
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.
- The release run of release 1.0 (runs/release.rst).

Open (the current check's miss stands in `signoff/pending`; the top's slew
miss of `rebuild (10)` does not, since it has had one fix and no full
build of it):
- **No top of the current RTL is routed or signed off.** In `rebuild (11)`
  detailed routing held two markers against the supply nets near
  (375, 94) um (a short of `_07365_` to VDD on M4 and a spacing of
  `net15886` to VSS on M3) from its 32nd iteration, and each late pass
  took 17 minutes, so the run was stopped in its 46th iteration
  (runs/rebuild11.rst section 3). The markers were not traced to their
  cells. The top's hold ECO, V1 repair, swaps, hand-off, sign-off and own
  checks have not run on the mended RTL, and the new paths of the link
  restart in `read_tracker` and `sb_decode` have been timed only at
  global route (+40.0 ps of setup after repair).
- **The top's slew limit** fails in `rebuild (10)`, the one whole
  `make signoff` of the current flow: 36 pins over 320 ps at SS and 46 at
  FF, worst place13937/A at 482.2 ps, on the 166-load select net of the
  sel_frame mux and two detoured long nets (runs/rebuild10.rst section 5).
  The fanout limit at the top's global placement (after dc97ca8) cut the
  pins over after the hold ECO from 36 to 1 in trial `top_fanout_limit`
  (the scan output port `scan_out[2]` at 365.0 ps, whose port buffer
  placement left 135 um away; nothing places port buffers by their
  ports), but no full build has it. Nothing
  keeps the router from detours like those of the two long nets, and the
  hold ECO routes every net again after its slew repair, so a slew repair
  on the final wires, with a route of the repaired nets alone, is not
  built. The limit does not hold after placement either: the clock tree
  step joins the scan enable pins of cloned clock gates on nets of up to
  292 loads, which the repair after global routing splits by slew alone.
- V1 corner pairs come from vias that the router drops on the M1 fingers
  of an ICGx8DC pin, 18.4 or 20.6 nm from the strap's own cut, which the
  technology LEF allows, so every route can make them again. The V1
  repair's scratch routes close the pairs but can leave markers of their
  own: in `rebuild (9)` five on `core_clock_q1_tap34_net`, which reaches
  20 ICGx8DC gates in the sb_decode entry band, and on the ECO route of
  `top_eco_loads` a short at a flop clock pin 27 nm from the supply via
  stacks. The stage routes the nets at such markers again in the whole
  top; on the ECO result of `rebuild (9)` it closed the five (exit status
  0, runs/rebuild9.rst section 9), but that route took up other wires as
  well, two trunk nets among them (section 8). In `rebuild (10)` the
  repair left no marker. A placement rule for the clock gates' pins,
  which would keep the pairs from forming, is not built
  (runs/v1_repair.rst).
- The core clock tree is still balanced at SS on wires estimated on M6,
  and nothing balances it again after routing (review finding 21). The
  routed tops of `rebuild (8)`, `(9)` and `(10)` pass the own check (76.8
  ps of skew at SS and 70.4 ps at FF in `rebuild (10)`), and
  `top_rebuild (7)` failed it at 108.3 ps and 144.6 ps before the
  divider's new feed, so the margin rests on the route.
- The grid's added M8 pairs fall under the deck's M8 spacing rule, which
  sign-off does not judge. The sign-off drop analysis still draws each
  quad's power at one node of its pin while the quad spreads it over eight
  straps; with the M8 straps that node reads 1.70%, within the limit
  (runs/top_ir_quads.rst).
- Findings 21 and 27 of the plan's review stand as misses in
  doc/design_review.rst (core clock skew, current density on the trunk);
  finding 25 (OCV in the port budgets) passes in `rebuild (10)`.
  `make own-clock-current` fails on the built trunk and branches at 32 nm
  (11 of 28 nets over plan 12.5's limit in `rebuild (10)`, worst
  core_clock_q1_branch7_net at 3.38 MA/cm2 on 0.52 um of minimum M3; 17 of
  32 in `rebuild (9)`). With the wide rule, which no full build has yet,
  the routed trial `top_trunk_wide2` still has 7 of 32 nets over, on M2 to
  M4 pieces of minimum width where the router leaves a driver's output pin
  or joins two loads side by side (up to 4.49 MA/cm2), and widening M2 and
  M3 as well left 4 nets over on the router's minimum-width pieces at
  pins. Three attempts stand in the pending row; fixed via stacks at the
  drivers' pins are not built. 58 of the top's 91 taps also carry more
  than a minimum wire could. The quad's part of the check passes in
  `rebuild (10)` at 0.53 MA/cm2, with its core_clk root and branch nets
  0.12 um wide (runs/quad_clock_ndr.rst). A second route of a read
  database loses the TAPER marks of rule wires; with the top's wide trunk
  rule every stage after routing kept those marks and passed LVS (run
  `top_trunk_stages`), but the hold ECO's route left two spacing errors on
  rule nets that sign-off's routing check fails and the V1 repair does not
  close, so that rule stays off by default (runs/top_trunk_width.rst
  section 12).
- The top's taps are sized by load count, not capacitance: 26 of 91 drive
  over 100 fF and 45 give edges slower than 60 ps at TT (up to 176.1 ps)
  at gate and leaf inputs, which no check reads, since sign-off counts
  register and SRAM clock pins only (plan 12.2).
- The divider's new feed relies on the placer keeping the divider near the
  west half's last trunk stage (10 um in `rebuild (8)`; 11.7 um and 11.3
  um between the divider's buffer and `core_clock_west_2` in `rebuild (9)`
  and `(10)`, read once by a script that is not part of the flow); placed
  far off, it would hang a long stub on that net, and no check reads that
  distance.
- The testbench host's serializer counts one underflow a lane (20) in the
  workload runs. These are the host model's own, not the block's gearbox,
  whose sticky underflow bits the testbench checks; they were not read
  further.
- The write data overflow case assumes a port stage of 2 beats ahead of
  the buffer and keeps the first beats of a frame, where the
  specification gives no number and says only that the beats that fit are
  kept. What the controller receives after an overflow, and how the
  channel recovers, are not specified or tested, and no case overflows
  both channels at once or with ready high. The overflow logic was already
  counted as covered and no drawn mutant falls in it, so only the broken
  RTL copies show that the cases catch faults (runs/credits_overflow.rst
  section 5).
- Quad mutant survivor 4 remains: it moves one elastic buffer word's
  capture to the falling edge of rx_clk, which stores the same value, so
  no port shows it in simulation without delays (runs/mutants.rst
  section 6). The control figure of 20 holds only when the proof of
  mutant 93 ends within its minute (sections 4 and 5).
- The quad's core-side inputs take a minimum input delay of 0, so each has
  a hold buffer (about 160 ps at SS with the ECO's delay cell) that the
  top's timing cannot see; the top delivers no such input before 37.6 ps at
  FF (runs/top_fixes.rst).
- A constant idle stream can show marker-like patterns that repeat every
  interval, because the scrambler is reseeded at every alignment frame; the
  bench's idle false-lock case passes.
- The same flow and RTL gave two different routed tops in two checkouts
  (runs/top_closure2.rst section 6). Placement repeats exactly at a fixed
  thread count (the release run and `top_rebuild (6)` placed every cell
  alike), and the route of the band around the banks turns on small
  changes of the clock tree (runs/top_closure3.rst section 4).
- A REPLAY_TIMEOUT written below the retry timer's count while a request
  is pending is not met until the 12-bit timer wraps (7 written after the
  default 512 gave no repeated request for 3,000 cycles). The testbench's
  probe found it; it is not mended, and the `replay_timeout` case writes
  its values in rising order.
- At a link restart, commands still in a command buffer are dropped, and
  a write that has left the buffer gets its missing beats as zeros with
  last on the eighth, so the controller writes zeros to that line. Write
  beats now wait until their command has left the command buffer, which
  takes workload seed 10 from 0.965 to 0.944 write beats per cycle
  (Interface Specification 5.1, Link Layer Specification 7.4 to 7.6).
- After a transmit reset every quad's first word is its marker, but a quad
  on another tx_clk phase can restart one word off its old place, which
  the Link Layer Specification 9.3 allows. A host that deskews only on a
  row where every lane's marker lies then waits for the next regular
  alignment frame (4 of 24 scratch seeds); the testbench's host hunts
  again when a whole quad sends zero words.
- At ELASTIC_DEPTH 6 the quad bench releases rows in one of its four
  runs; in the others every hunt ends in a give-up, as Link Layer
  Specification 7.2 states, and the check passes with no row released.
- The `resets_alone` phase that kills quad mutants 95 and 105 places each
  link enable within about 4 ns of an SB alignment frame, and mutant 95 is
  caught only at some write pointer positions (2 and 3 of 6 attempts).
  Quad mutant 15 (`&lane_tx_running` stuck at 1 in tx_steer) survives: it
  keeps tx_space high one cycle longer at the start of a transmit reset and
  takes a spare map that arrives during the reset one alignment frame
  early, and no requirement that the top-level bench can check tells these
  apart.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, Python 3 and, for `make model` only, the Debian package
`rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, reference model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the quad through placement with its gate and floorplan checks, and `signoff run --early` on both levels |
| `make bench` | Builds the testbench in Verilator and runs every run |
| `make model` | Runs the Murphi models with rumur (outside CI) |
| `make quad-final`, `make quad-eco`, `make quad-views` | The quad to GDS, its shift-mode hold ECO, then its views for the top |
| `make top-place`, `make top-cts`, `make top-final` | The top level through placement, the clock tree, GDS |
| `make top-eco`, `make top-drc-repair`, `make top-vt` | The top's hold ECO, its V1 corner repair with a route in the whole top of the nets that the repair leaves at a marker (variant drc), then threshold swaps on the paths that miss setup or hold (variant vt, which sign-off, the own checks and the hand-off set read) |
| `make quad-handoff`, `make top-handoff` | The hand-off sets under `build/handoff/` |
| `make own-checks` | The project's own checks on the final databases |
| `make signoff` | Both levels from synthesis to GDS, the sign-off command on each, and the own checks (hours) |

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers and package, quad units, top units, SRAM models |
| tb/ | The self-checking testbench and its run list; tb/gate/ holds the netlist simulations of the own checks |
| tests/cases/ | Test inputs written by the project (generated by model/gen_vectors.py) |
| model/ | Reference model, vector generator and Murphi models |
| constraints/ | SDC of each level and mode |
| flow/ | ORFS configurations and hook scripts |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configurations, locked limits and the pending list |
| doc/ | Specification (plan.rst), interface, review table, integration notes |
| runs/ | Run table, run records and layout pictures |
