# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_rebuild9.png)

The picture is the routed top level of `rebuild (9)` after its hold
ECO, V1 repair and threshold swaps: the four quads along the south edge,
the retry banks as two facing pairs against the north edge of the band in
its middle, and the read buffers beside their controller pins, with filler
cells in green. The routed quad is in `runs/img/kudu_quad_final.png`.

## Status

**Both levels give SIGNOFF PASS in `rebuild (9)`**, but the design is not
yet released: that build is not a `make signoff` from a clean checkout,
the own current check fails, and the quad flow that the main branch now
holds has not been built with a top. **Release 1.0 is commit 01496cd**
(runs/release.rst): its quad passed sign-off and its top was SIGNOFF OPEN.

The latest build, `rebuild (9)`, is the top level of ec5fb5a built from
synthesis to its hand-off set with `FLOW_THREADS=8`, on the routed quad of
`rebuild (8)` (runs/rebuild9.rst). No input of the quad's build had changed
since 8530d79, so the quad's results were copied from the build of
`rebuild (8)`, and this is not a run of `make signoff` from a clean
checkout. It is the first full build with the grid's M8 straps and the V1
repair of 3eee0b4. `rebuild (8)`, the last run of `make signoff` in one
piece on a fresh clone (8530d79), is in runs/rebuild8.rst.

- **The quad partition is signed off**: SIGNOFF PASS with 28 checks, run
  again from ec5fb5a on the quad of `rebuild (8)` with the record compared
  and passing (setup +35.9 ps at SS, hold +9.3 ps at FF, 9.60 mW, mutants
  29 of 30 and 19 of 20, the bench with the overflow cases).
- **The top of `rebuild (9)`** routed with no violation (757,099 um). Its
  hold ECO took hold from -50.5 ps (68 endpoints, shift, FF) to +0.2 ps
  with no delay cell driving a net over 35.7 um, and the threshold swaps
  took setup at SS from -24.9 ps to +4.7 ps (8 swaps) and hold at FF to
  +2.5 ps (12 swaps). The V1 repair closed all 8 V1 corner pairs, but its
  rounds ended with five router markers on one clock tap net
  (`core_clock_q1_tap34_net`, three M2 shorts with small nets beside it
  and an M6 spacing to VDD), and the first sign-off failed routing, drc
  and LVS at that one place, with 27 checks passed. The nets at those
  markers were then routed again in the whole top, which ended with no
  violation (a step that `make top-drc-repair` now takes, 1c1e24b), and
  after the swaps again (setup +4.3 ps at SS, hold +2.3 ps at FF) the
  top's sign-off gives **SIGNOFF PASS with 30 checks**, with the record
  compared and passing. The **drop check passes** for the first time on a
  whole top (VDD 1.70%, 11.9 mV), so its tool row is removed
  (runs/rebuild9.rst sections 5 to 7).
- **Own checks of `rebuild (9)`**, with sign-off's parasitics: flat timing
  (setup +4.4 ps at SS, hold +0.9 ps at FF), the core clock tree (79.9 ps
  of skew at SS and 79.3 ps at FF, insertion 531.4 ps), Gray buses, area,
  scan shift, reset simulation and the top's own drop (VDD 1.22%, VSS
  1.40%) pass. `make own-clock-current` fails on 17 of 32 top clock nets
  (15 before the whole-top route, which moved two trunk nets onto minimum
  M3) and on the quad's core_clk root net (4.84 MA/cm2).

No top build has used the flow changes below. The first two came after
ec5fb5a; the whole-top route of the V1 repair's leftovers, also after
ec5fb5a, ran in `rebuild (9)` from a script of the same commands.

- The quad's core_clk root and branch nets are 0.12 um wide on M4 and M5
  through windows in the grid's via stacks, its core-domain port delays
  are 663 ps so that the OCV of the clock paths that the two levels do not
  share stays in the budget (review case 25), and global routing draws
  each clock gate's net as a shallow tree. That quad
  (`quad_gate_trees`) gives SIGNOFF PASS with 28 checks (setup +8.1 ps at
  SS, hold +5.1 ps at FF, clock slew 54.0 ps at TT) and passes the quad's
  part of `make own-clock-current` at 0.53 MA/cm2
  (runs/quad_clock_ndr.rst section 7).
- One final report serves both levels and restores the TAPER marks that
  write_def drops from a rule's tapered wire pieces after a second route.
  The top's wide trunk rule (`KUDU_TRUNK_WIDE=1`, off by default) kept its
  marks and passed LVS through the hold ECO, V1 repair and swaps of
  `top_trunk_stages`, but the ECO's route left two spacing errors on rule
  nets, so the rule stays off (runs/top_trunk_width.rst sections 12 to
  14).
- The balance step can measure the register groups again on a trial
  global route and add stages there (`KUDU_BALANCE_ROUTED=1`, off by
  default). On the placed top of `rebuild (8)` this took the global
  route's skew from 68.3/79.4 ps to 61.4/69.2 ps at SS/FF, but setup at
  global route fell from +37.9 to +3.3 ps through the port repair of one
  input (runs/top_clock_balance.rst).

Figures in the table come from `rebuild (9)` unless the row names
another run.

**RTL freeze** is declared at commit 6cd1b9b. Each later RTL change names
its reason in its commit: the gearbox FIFO went from 10 to 11 words for the
failing bench seed 13 (2b81ef0), the controller ready inputs left the
clock-gate enables for the setup miss of the top's sign-off run (9fa43f4),
the five reset pipes are kept apart for the RTL comparison (1bf99e9), and
each read tracker entry keeps its poison bits as a register of its own for
the RTL comparison, which had paired the widened array's registers by name
(88b319e), and each channel's command buffer holds 12 commands for the
failing workload seed 10 of review case 22 (db47171).

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` at db47171 |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` at db47171 |
| Largest nack-to-replay loop | <= 12 cycles | 10 | bench `test=nack,seed=2` at db47171 |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1` at db47171 |
| SB write beats per cycle (own goal) | >= 0.9 | 1.061 (seed 10: 0.965) | bench `test=workload,seed=1` and `seed=10` at db47171 |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | `rebuild (9)` (sign-off from ec5fb5a) |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.81% | `top_rebuild (7)` and the quad's sign-off at 7abf487 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 29 / 19 (survivors 4 and 93), top 28 / 16 (survivors 6, 24, 94, 100, 105, 106) | `rebuild (9)` |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (record compared): setup +35.9 ps at SS, hold +9.3 ps at FF, 9.60 mW; with the quad flow after ec5fb5a, SIGNOFF PASS, 28 checks: setup +8.1 ps at SS, hold +5.1 ps at FF, clock slew 54.0 ps at TT | quad of `rebuild (8)` signed off from ec5fb5a in `rebuild (9)`; `quad_gate_trees` |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | release run |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 160 ps mean behind the pin; lane clocks 113 ps mean | release run |
| Top global routing | no overflow | 0, 856,881 um | `rebuild (9)` |
| Top detailed routing | no violations | 0 (39 min on 8 threads, 757,099 um), 0 after the hold ECO's new route; the V1 repair closed 8 of 8 V1 corner pairs and left 5 router markers on one tap net, which a route of its nets in the whole top closed (0 violations, 757,255 um) | `rebuild (9)` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (record compared): setup +4.4 ps at SS, hold +2.3 ps at FF, no slew or capacitance pin over, clock slew 48.5 ps at TT, VDD drop 1.70%, 93.0 mW | `rebuild (9)`, sign-off from ec5fb5a with a pending list holding only the own current check's row |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.16 x 120.66 um, 87,860 um2, 6.0 : 1 | release run |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps at SS | core_clk 531.4 ps and 79.9 ps at SS, 394.9 ps and 79.3 ps at FF (the own check passes at both); lane clocks at most 141.6 ps and 31.0 ps of skew | `make own-checks` on `rebuild (9)` (sign-off's parasitics) |
| Flat timing of both levels | met | pass: setup +4.4 ps at SS and +157.1 ps at FF, hold +22.9 ps at SS and +0.9 ps at FF | `make own-checks` on `rebuild (9)` (sign-off's parasitics) |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,774 flops, 512 bits each; 11 control outputs and 20 transmit lanes known) | `make own-scan-shift own-reset-sim`, `rebuild (9)` |
| Static drop at the top's own cells | <= 2% per rail | VDD 1.22%, VSS 1.40% (pass) | `make own-ir-cells` on the sign-off drop files of `rebuild (9)` |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 294.3 ps (SS) and 140.3 ps (FF), spread 68.1 ps (SS) and 32.8 ps (FF) | `make own-gray-skew` in the hand-off set, `rebuild (9)` |
| SLVT share | <= 25% per level | 0.00% quad, 1.66% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area`, `rebuild (9)` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 19 min 1 s, exit 0, on 8 cores, beside a sign-off run for its last 8 minutes | `.ci/run` with an empty HOME on a clean clone of 1c1e24b |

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
- The quad partition: SIGNOFF PASS at the derived outline in the release
  run, with designed clock trees (no clock tree synthesis), delay cells on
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
  0.965 beats per cycle (review cases 22 and 31 pass, plan 7.4 to 7.6).
- The top's static drop: with the grid's M8 straps at 10.8 um, half the
  M9 pitch, sign-off's drop check passes on the whole top of `rebuild (9)`
  at VDD 1.70% (runs/top_ir_quads.rst, runs/rebuild9.rst section 6).
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.
- The release run of release 1.0 (runs/release.rst).

Open (each sign-off miss also stands in `signoff/pending`):
- V1 corner pairs come from vias that the router drops on the M1 fingers
  of an ICGx8DC pin, 18.4 or 20.6 nm from the strap's own cut, which the
  technology LEF allows, so every route can make them again. The V1
  repair's scratch routes close the pairs but can leave markers of their
  own: in `rebuild (9)` five on `core_clock_q1_tap34_net`, which reaches
  20 ICGx8DC gates in the sb_decode entry band, and on the ECO route of
  `top_eco_loads` a short at a flop clock pin 27 nm from the supply via
  stacks. The stage now routes the nets at such markers again in the
  whole top, which closed the five in `rebuild (9)` but took up other
  wires as well, two trunk nets among them (runs/rebuild9.rst section 8).
  Its make lines ran only as `make -n`. A placement rule for the clock
  gates' pins, which would keep the pairs from forming, is not built
  (runs/v1_repair.rst).
- The core clock tree is still balanced at SS on wires estimated on M6,
  and nothing balances it again after routing (review finding 21). The
  routed top of `rebuild (9)` passes the own check with 79.9 ps of skew at
  SS and 79.3 ps at FF, and `top_rebuild (7)` failed it at 108.3 ps and
  144.6 ps before the divider's new feed, so the margin rests on the
  route.
- The grid's added M8 pairs fall under the deck's M8 spacing rule, which
  sign-off does not judge. The sign-off drop analysis still draws each
  quad's power at one node of its pin while the quad spreads it over eight
  straps; with the M8 straps that node reads 1.70%, within the limit
  (runs/top_ir_quads.rst).
- Findings 21, 25 and 27 of the plan's review stand as misses in
  doc/design_review.rst (core clock skew, OCV in the port budgets, current
  density on the trunk). `make own-clock-current` fails on the built trunk
  and branches at 32 nm (17 of 32 nets over plan 12.5's limit in
  `rebuild (9)`, worst core_clock_end2_net at 6.88 MA/cm2 on 13.17 um of
  minimum M3 that the whole-top route of the V1 repair's leftovers left;
  15 of 32 before it, worst 3.89 MA/cm2 on a 24 nm M5 piece). With the wide rule, which no full build has yet, the routed
  trial `top_trunk_wide2` still has 7 of 32 nets over, on M2 to M4 pieces
  of minimum width where the router leaves a driver's output pin or joins
  two loads side by side (up to 4.49 MA/cm2), and widening M2 and M3 as
  well left 4 nets over on the router's minimum-width pieces at pins.
  Three attempts stand in the pending row; fixed via stacks at the
  drivers' pins are not built. The quad's core_clk root and branch nets
  have not been widened, and 58 of the top's 91 taps also carry more than
  a minimum wire could.
- The quad's core_clk root net fails the quad's part of
  `make own-clock-current` (4.84 MA/cm2 on 0.30 um of minimum M3 at its
  driver in `rebuild (8)`, whose quad `rebuild (9)` also uses). A quad built with 0.12 um on M4/M5, wider M2
  and M3 pieces and windows in its grid's via stacks passed that check at
  0.57 MA/cm2, and its port share of 663 ps keeps the OCV of the unshared
  clock paths (review case 25), but its sign-off failed the clock slew of
  one lane gate (72.0 ps at TT). With the gates' nets routed as shallow
  trees the same quad, built again from its global route
  (`quad_gate_trees`), gives SIGNOFF PASS with the record renewed (54.0 ps
  at TT, setup +8.1 ps) and passes the current check at 0.53 MA/cm2. No
  top has been built on it (runs/quad_clock_ndr.rst). The first build also showed that a second route
  of a read database loses the TAPER marks of rule wires, which drew a
  wide piece over a signal wire in the GDS. With the top's wide trunk rule
  every stage after routing kept those marks and passed LVS (run
  `top_trunk_stages`), but the hold ECO's route left two spacing errors on
  rule nets that sign-off's routing check fails and the V1 repair does not
  close, so that rule stays off by default (runs/top_trunk_width.rst
  section 12).
- The top's taps are sized by load count, not capacitance: 26 of 91 drive
  over 100 fF and 45 give edges slower than 60 ps at TT (up to 176.1 ps)
  at gate and leaf inputs, which no check reads, since sign-off counts
  register and SRAM clock pins only (plan 12.2).
- The divider's new feed relies on the placer keeping the divider near the
  west half's last trunk stage (10 um in `rebuild (8)`, not read in
  `rebuild (9)`); placed far off, it would hang a long stub on that stage, and no check reads that distance.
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
