# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_rebuild7.png)

The picture is the routed top level of `top_rebuild (7)` after its hold
ECO, V1 repair and threshold swaps: the four quads along the south edge,
the retry banks as two facing pairs against the north edge of the band in
its middle, and the read buffers beside their controller pins, with filler
cells in green. The routed quad is in `runs/img/kudu_quad_final.png`.

## Status

The design is **not signed off**. **Release 1.0 is commit 01496cd**
(runs/release.rst): its quad passed sign-off and its top was SIGNOFF OPEN.

The latest whole build, `top_rebuild (7)`, ran the top's steps of
`make signoff FLOW_THREADS=8` at 7abf487 from synthesis, on the quad of
`top_rebuild (6)` (quad at a5a1555; no file that the quad reads changed
since), and is recorded in runs/top_closure4.rst section 5. Its changes:
the retry banks stand as two facing pairs (7abf487), each channel's command
buffer holds 12 commands (db47171), and leaves and gates of the clock tree
stay among their registers (2297cf6).

- **The quad partition is signed off**: SIGNOFF PASS with 27 checks,
  run again at 7abf487 on the quad of `top_rebuild (6)` with `--record`,
  because the command buffers moved its bench figures (28 checks in
  `top_rebuild (6)` and the release run, where the record was compared).
- **The top is SIGNOFF FAIL**, 23 checks passing. Setup (+3.1 ps at SS),
  hold (+2.5 ps at FF), clock slew and flat timing now pass: the facing
  pairs removed the read data detours (global route without overflow and
  with 8% less wire, routed wire 754,845 um against 808,354 um), and the
  ECO's four setup misses went to the threshold swaps. What fails: one
  delay cell of the hold ECO drives a 104 um scan net (slew 0.411 ns
  against 0.32 ns at 4 pins, 24.7 fF against 23.04 fF), one V1 corner pair
  in the drc windows (the V1 repair left 2 of 14 and stopped
  `make signoff`, whose later steps were run by hand), the record (figures
  moved with the command buffers and the floorplan), levels (the quad's
  sign-off folder was copied from `top_rebuild (6)` and is older than
  sb_decode.sv) and the slack and clocks rows of `signoff/pending`, which
  nothing fails any more. The VDD drop at a quad's pin node stays a tool
  row (2.15%). `signoff/pending` now lists the misses of this build, and
  the checks run again with `--only` on the same result give slack,
  clocks and levels PASS (the last after the quad's sign-off was run
  again) and electrical, drc and ir OPEN on their rows. No whole run has
  been made with that list, and with open rows the top cannot read
  SIGNOFF PASS.
- **Own checks**: flat timing passes at both corners (setup +3.1 ps, hold
  +3.2 ps); the core clock skew fails at both corners (108.3 ps at SS,
  144.6 ps at FF, against 100 ps); Gray buses, area, scan shift, reset
  simulation and the top's own drop (VDD 1.54%, VSS 1.65%) pass.

Since that build the flow and the verification changed, and no later build
has gone through sign-off, so `make signoff` at HEAD builds a different top
from the one measured:

- The hold ECO places a startpoint's delay chain among its loads, not at
  the driver, its route stops after 32 passes, and the V1 repair opens a
  stuck pin's closed places and reroutes the router's own leftovers
  (8ca8e76 to 77d62cf). `make signoff` goes on past a failed V1 repair.
  The run `top_eco_loads` took the routed base of `top_rebuild (7)`
  through the ECO and the V1 repair again: no delay cell drives a net over
  44.9 um (116.3 um before), the ECO leaves -13.2 ps of setup and -8.8 ps
  of hold, and the V1 repair did not converge (one pair and 24 shorts of rerouted
  clock nets left after six rounds, more after a second pass). The swaps and
  sign-off were not run on it (runs/top_closure5.rst).
- The register clock divider takes its clock from the west half's last
  trunk stage (eda43ae). On the placed top of `top_rebuild (7)` the core
  clock skew after global routing goes from 81.2 to 68.3 ps at SS and
  from 109.4 to 79.4 ps at FF; no routed build has it yet
  (runs/top_cts_corners.rst).
- The reference model starts the host with 12 command credits a channel,
  and `+test=controller` overfills a command buffer (case `cmd_overflow`),
  so review findings 32 and 34 pass (runs/credits_overflow.rst).
- Plan 11.1 derives the bank gaps from the pin fields, 12.2 gives the tree
  scripts' sizes, and the new 12.5 sets a current limit for clock nets,
  under which the built trunk at 32 nm fails and the next build needs
  0.16 um on M6 and M7 (findings 26 and 33 pass, 27 stays a miss).

Figures in the table come from `top_rebuild (7)` unless the row names the
release run or another run.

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
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | `top_rebuild (7)` and the quad's sign-off at 7abf487 |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.81% | `top_rebuild (7)` and the quad's sign-off at 7abf487 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 29 / 20 (survivor 4), top 28 / 16; at 28f5197 quad 29 / 19 (survivors 4 and 93; the cause of 93 was not read, see the open list) and top 28 / 16 | quad: sign-off at 7abf487 (runs/top_closure4.rst section 6); top: `top_rebuild (7)`; 28f5197: `--only coverage,mutants` (runs/credits_overflow.rst) |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record renewed): setup +35.9 ps at SS, hold +9.3 ps at FF, 9.60 mW | sign-off at 7abf487 on the quad of `top_rebuild (6)` (quad at a5a1555) |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | release run |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 160 ps mean behind the pin; lane clocks 113 ps mean | release run |
| Top global routing | no overflow | 0 after 12 overflow iterations, 854,337 um; no SRAM net with guides over twice its span plus 40 um (78 in `top_rebuild (6)`) | `top_rebuild (7)` (`top_pairs`) |
| Top detailed routing | no violations | 0 (41 min on 8 threads, 754,845 um), 0 after the hold ECO's new route; the V1 repair closed 12 of 14 V1 corner pairs and left 2 | `top_rebuild (7)` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass (slack timing itself, clock slew, LVS, RTL comparison, equivalence, crossings, gate-level simulation, routing, power, goals among them): setup +3.1 ps at SS, hold +2.5 ps at FF; 4 slew pins over 0.32 ns (worst 0.411 ns) and 1 pin over 23.04 fF behind one ECO delay cell; 1 V1.S.2 pair in the drc windows; VDD drop 2.15% at a quad's pin node (tool row); record (figures moved); levels (quad sign-off folder older than sb_decode.sv); stale slack and clocks rows of the old pending list; 92.5 mW | `top_rebuild (7)` |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.16 x 120.66 um, 87,860 um2, 6.0 : 1 | release run |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps at SS | core_clk 535.3 ps and 108.3 ps at SS, 406.3 ps and 144.6 ps at FF (the own check fails at both); lane clocks at most 141.6 ps and 31.0 ps of skew. With the divider's new feed, after global routing only: 558.8 ps and 68.3 ps at SS, 79.4 ps at FF | `make own-clock-tree`, `top_rebuild (7)`; global route of `top_feed_slvt` (runs/top_cts_corners.rst) |
| Flat timing of both levels | met | pass: setup +3.1 ps at SS and +159.1 ps at FF, hold +26.3 ps at SS and +3.2 ps at FF | `make own-flat-timing`, `top_rebuild (7)` |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,774 flops, 512 bits each; 11 control outputs and 20 transmit lanes known) | `make own-checks`, `top_rebuild (7)` |
| Static drop at the top's own cells (stands in for the tool row) | <= 2% per rail | VDD 1.54%, VSS 1.65% (pass) | `make own-ir-cells`, `top_rebuild (7)` |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 294.3 ps (SS) and 140.3 ps (FF), spread 68.1 ps (SS) and 32.8 ps (FF) | `make own-gray-skew`, `top_rebuild (7)` |
| SLVT share | <= 25% per level | 0.00% quad, 1.81% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area`, `top_rebuild (7)` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 23 min 38 s, exit 0 (29 min 32 s on 0bc692c with 3 sign-off jobs a level beside a top run) | `.ci/run` on a clean clone of f9cc110 |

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
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.
- The release run of release 1.0 (runs/release.rst).

Open (each sign-off miss also stands in `signoff/pending`):
- Slew 0.411 ns at SS on 4 pins and 24.7 fF on one pin in
  `top_rebuild (7)`: the hold ECO placed the delay cells of one lockup path
  (scan_lockup_18_1 to rx_sb_slice[117]) at the latch, and the last one
  drives the 104 um scan net. The ECO now places such chains among their
  loads; sign-off has not read a result of it (runs/top_closure5.rst
  section 1).
- One V1.S.2 pair in sign-off's drc windows of `top_rebuild (7)`: the V1
  repair closed 12 of 14 pairs on core clock tap nets and left 2. Run again
  with fresh places it closed both, and it now opens a stuck pin's places
  itself, but on the new ECO route of `top_eco_loads` it did not converge:
  one pair and 24 shorts were left after six rounds and a second pass made
  it worse, since each scratch route of five passes left violations in
  the dense band of sb_decode's entry clock gates. With nine passes (now
  the script's setting) a trial went from 15 pairs to none and from 28 to
  13 markers in three rounds before its time limit stopped it; a whole
  repair with nine passes has not been run (runs/top_closure5.rst
  section 4).
- Core clock skew 108.3 ps at SS and 144.6 ps at FF against 100 ps in
  `top_rebuild (7)` (68.1 ps and 113.7 ps in `top_rebuild (6)`): the
  register clock's registers in u_csr and the core registers of
  u_clock_reset at the west end arrive up to 21 ps (SS) and 56 ps (FF)
  before the earliest of the rest, since
  the balance step levels them with delay stages at SS on estimated wires
  (review finding 21). Without those 219 pins the skew is 87.0 ps and
  88.8 ps. The divider's feed from the west half's last trunk stage
  (eda43ae) takes the stages off those groups and gives 68.3 ps and
  79.4 ps after global routing; the routed figure is open, and the rest
  of the tree is still balanced at SS on wires estimated on M6.
- VDD drop 2.15% at quad 3's supply pin, where the sign-off drop analysis
  draws each quad's power at one node of its pin while the quad spreads it
  over eight straps (a tool row, tried again with signoff 1.6d). The own
  check of the top's own cells stands in for it.
- The record check fails because the command buffers and the floorplan
  moved the bench figures, the cell count and the wire length.
  runs/signoff.csv is renewed with `--record` once a whole build passes
  the other checks.
- `top_rebuild (7)` reused the quad's sign-off folder of `top_rebuild (6)`,
  which is older than rtl/top/sb_decode.sv, so its levels check failed;
  with the quad's sign-off run again on the same quad, `--only levels`
  passes (runs/top_closure4.rst section 6). The V1 repair's failure also
  stopped `make signoff`, so this build is not one unbroken run of it.
- Findings 21, 25 and 27 of the plan's review stand as misses in
  doc/design_review.rst (core clock skew, OCV in the port budgets, current
  density on the trunk). Under the current limit of plan 12.5 the built
  trunk is too narrow, and the next build must route it 0.16 um wide on M6
  and M7; 58 of the top's 91 taps also carry more than a minimum wire
  could, and nothing below the trunk has been widened.
- The top's taps are sized by load count, not capacitance: 26 of 91 drive
  over 100 fF and 45 give edges slower than 60 ps at TT (up to 176.1 ps)
  at gate and leaf inputs, which no check reads, since sign-off counts
  register and SRAM clock pins only (plan 12.2).
- No case sends write data beyond its credits, so WDATA_OVERFLOW and the
  partial keep of a write data frame are never exercised, and the command
  overflow case covers mc0 only.
- The divider's new feed relies on the placer keeping the divider near the
  west half's last trunk stage (10 um in the trial); placed far off, it
  would hang a long stub on that stage.
- The testbench host's serializer counts one underflow a lane (20) in the
  workload runs. These are the host model's own, not the block's gearbox,
  whose sticky underflow bits the testbench checks; they were not read
  further.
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
| `make top-eco`, `make top-drc-repair`, `make top-vt` | The top's hold ECO, its V1 corner repair (variant drc), then threshold swaps on the paths that miss setup or hold (variant vt, which sign-off, the own checks and the hand-off set read) |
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
