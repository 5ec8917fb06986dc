# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_final.png)

The picture is the routed top level of the release run with its hold ECO:
the four quads along the south edge, the retry banks against the north edge
of the band in its middle and the read buffers beside their controller
pins, with filler cells in green. The routed quad is in
`runs/img/kudu_quad_final.png`.

## Status

The design is **not signed off**. **Release 1.0 is commit 01496cd**
(runs/release.rst): its quad passed sign-off and its top was SIGNOFF OPEN.

The latest whole build, `top_rebuild (6)`, ran the steps of
`make signoff FLOW_THREADS=8` in a fresh clone with an empty build folder:
the quad at a5a1555 and the top at 138d368, which changes nothing that the
quad reads (runs/top_closure3.rst section 6).

- **The quad partition is signed off**: SIGNOFF PASS, 28 checks.
- **The top is SIGNOFF FAIL**, 25 checks passing (failed: slack, clocks,
  electrical, record; open: ir). The new stages did their part: the V1
  repair left no pair (drc passes), the threshold swaps cleared every hold
  miss (+4.3 ps at FF) and the setup misses on paths through logic, and
  the top's own cells read 1.48% of VDD drop (was 2.03%). Setup misses by
  181.9 ps at SS on 23 endpoints: nine read data nets of retry bank 0 were
  routed under quad 1, although the placement was the release run's own,
  and 14 registers behind two read data bits of read buffer 1 miss by up
  to 31.3 ps with no cell between the SRAM and the register. 18 register clock pins see up to 81.7 ps at TT behind a leaf
  that the new tree rule had moved away from its registers, which
  2297cf6 undoes for leaves and gates (not yet routed); 4 pins miss the
  slew limit by up to 79 ps on two long nets; the VDD drop at a quad's
  pin node stays a tool row; and the record check fails, since setup and
  wire length moved from the release run's figures. Each miss stands in
  `signoff/pending` and in the open list below.
- **Own checks**: flat timing fails on the same setup paths, and the core
  clock skew at FF is 113.7 ps against 100 ps; the clock tree at SS, Gray
  buses, area, scan shift, reset simulation and the top's own drop pass.

Figures in the table come from `top_rebuild (6)` unless the row names the
release run or another run. The testbench cases for three quad mutants
(merged after 138d368) ran only in the sign-off command's `--only` checks.

**RTL freeze** is declared at commit 6cd1b9b. Each later RTL change names
its reason in its commit: the gearbox FIFO went from 10 to 11 words for the
failing bench seed 13 (2b81ef0), the controller ready inputs left the
clock-gate enables for the setup miss of the top's sign-off run (9fa43f4),
the five reset pipes are kept apart for the RTL comparison (1bf99e9), and
each read tracker entry keeps its poison bits as a register of its own for
the RTL comparison, which had paired the widened array's registers by name
(88b319e).

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1`, release run |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1`, release run |
| Largest nack-to-replay loop | <= 12 cycles | 11 | bench `test=nack,seed=2`, release run |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1`, release run |
| SB write beats per cycle (own goal) | >= 0.9 | 1.011 | bench `test=workload,seed=1`, release run |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | `top_rebuild (6)` |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.81% | `top_rebuild (6)` |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 27 / 18 in `top_rebuild (6)`'s sign-off (testbench of a5a1555; the proof of mutant 93 did not end in its minute), 29 / 20 with the testbench of d7c152e; top 28 / 16 | `top_rebuild (6)`; runs/mutants.rst section 5 (`--only mutants`) |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +35.9 ps at SS, hold +9.3 ps at FF, 9.60 mW | `top_rebuild (6)` (quad at a5a1555), as in the release run |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | release run |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 160 ps mean behind the pin; lane clocks 113 ps mean | release run |
| Top global routing | no overflow | 0, after two rounds of overflow iterations; 78 macro nets with guides over twice their span (41 in the release run) | `top_rebuild (6)` |
| Top detailed routing | no violations | 0 (41 min on 8 threads), 0 after the hold ECO's new route, no V1 pair after the V1 repair | `top_rebuild (6)` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass (drc, LVS, RTL comparison, equivalence, crossings, gate-level simulation, routing, power, levels, goals among them): setup -181.9 ps at SS (23 endpoints, bank 0 read data under quad 1); hold +4.3 ps at FF; 18 clock pins over 60 ps at TT (worst 81.7 ps); 4 slew pins over 0.32 ns at SS (worst 0.399 ns); VDD drop 2.14% at a quad's pin node (tool row); record fails on setup and wire length; 93.7 mW | `top_rebuild (6)` |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.16 x 120.66 um, 87,860 um2, 6.0 : 1 | release run |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps at SS | core_clk 531.5 ps and 68.1 ps at SS; 398.6 ps and 113.7 ps at FF (the own check's 100 ps at FF fails); lane clocks at most 141.6 ps and 31.0 ps of skew | `make own-clock-tree`, `top_rebuild (6)` |
| Flat timing of both levels | met | setup -181.9 ps at SS and -106.7 ps at FF (the sign-off setup paths); hold +18.6 ps at SS, +4.5 ps at FF | `make own-flat-timing`, `top_rebuild (6)` |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,731 flops, 512 bits each; 11 control outputs and 20 transmit lanes known) | `make own-checks`, `top_rebuild (6)` |
| Static drop at the top's own cells (stands in for the tool row) | <= 2% per rail | VDD 1.48%, VSS 1.61% (pass; release run 2.03% and 1.86%) | `make own-ir-cells`, `top_rebuild (6)` |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 294.3 ps (SS) and 140.3 ps (FF), spread 68.1 ps (SS) and 32.8 ps (FF) | `make own-gray-skew`, `top_rebuild (6)` |
| SLVT share | <= 25% per level | 0.00% quad, 2.12% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area`, `top_rebuild (6)` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 19 min 49 s, exit 0 (18 min 42 s on 46de148) | `.ci/run` on a clean clone of 368af9d |

Closed:
- Specification, interface, review table and integration notes (doc/),
  with the outline derived from the measured cell area and the band that
  the top's routing needs (plan 11.2), and the clock targets, trees and
  trunk stage derived in plan 12.
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean.
- Testbench of twelve runs from the specification with directed cases for
  the transmit clock phase, reset lengths and reachable mutant survivors,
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
- The core clock meets its targets at SS across both levels (531.5 ps and
  68.1 ps in `top_rebuild (6)`).
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.
- The release run of release 1.0 (runs/release.rst).

Open (each sign-off miss also stands in `signoff/pending`):
- Setup -181.9 ps at SS on 23 endpoints in `top_rebuild (6)`: nine read
  data nets of retry bank 0 were routed under quad 1 (about 450 um for an
  80 um span) to muxes beside bank 1's pin edge, and 14 registers behind
  bits 4 and 15 of read buffer 1's read data miss by 5.9 to 31.3 ps.
  The placement was the release run's, whose route took no such way
  (-8.9 ps, and +4.8 ps with
  the threshold swaps of `make top-vt` on that database), so the clock
  tree's changes alone tipped the route. Tried without success: a
  timing-driven global route, the rows under the quads held, setup repair
  inside the hold ECO, threshold swaps (they need a cell on the path)
  and SRAM pin fields kept free of cells (global routing then
  overflowed). The floorplan, in which the read data of banks 0 and 3 must
  pass the inner banks, is the next thing to change
  (runs/top_closure2.rst, runs/top_closure3.rst).
- 18 register clock pins over 60 ps at TT (worst 81.7 ps): the rule that
  keeps tree cells off macro sides moved a leaf 7 um from its registers
  beside read buffer 0. From 2297cf6 only root, branch and tap buffers
  keep off; on the placed tree no register clock pin is then over 60 ps
  (worst 48.7 ps). Not yet routed, and the drop at the leaves and gates
  that return beside the macros has not been measured.
- 4 pins over the 0.32 ns slew limit at SS (worst 0.399 ns) on two nets of
  about 173 um behind repair buffers. The release run had none; the cause
  has not been read. The threshold swap stage does not check slew, which
  a slower flavour can worsen.
- VDD drop 2.14% at quad 3's supply pin, where the sign-off drop analysis
  draws each quad's power at one node of its pin while the quad spreads it
  over eight straps (a tool row, tried again with signoff 1.6d). The own
  check of the top's own cells, which stands in for it, passes at 1.48%
  (VDD) and 1.61% (VSS) since the taps keep off the rail ends beside the
  banks (the release run read 2.03%).
- Core clock skew 113.7 ps at FF against the own check's 100 ps (68.1 ps
  at SS). The tree is balanced at SS on estimated wires, and the FF spread
  follows the route (98.2 ps in the release run, review finding 21).
- The record check fails because setup and wire length moved from the
  figures recorded for the release run. runs/signoff.csv is renewed with
  `--record` once a whole build passes the other checks.
- Seed 10 of the workload writes 0.818 beats per cycle against the own goal
  of 0.9, because the ten command credits bind before the write credits at
  that seed. It is listed in tb/runs.txt as an expected miss but not run,
  since sign-off takes at most twelve runs. A deeper command queue
  (CMD_DEPTH 12) reached 0.965 in a trial that was not merged.
- Findings 21, 22, 25, 26 and 27 of the plan's review stand as misses in
  doc/design_review.rst (core clock skew at FF, workload seed 10, OCV in
  the port budgets, clock slew of the built trees, current density on the
  trunk).
- Quad mutant survivor 4 remains, since no port shows it in simulation
  without delays, and the control figure of 20 holds only when the proof
  of mutant 93 ends within its minute (runs/mutants.rst sections 4 and 5).
  The gate-level checks and the whole sign-off of either level have not run
  with the testbench of d7c152e.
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
