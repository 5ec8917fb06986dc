# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_final.png)

The picture is the routed top level with its hold ECO (run `top_eco (3)`):
the four quads along the south edge, the retry banks against the north edge
of the band in its middle and the read buffers beside their controller
pins, with filler cells in green. The routed quad is in
`runs/img/kudu_quad_final.png`.

## Status

The design is **not signed off**. **The quad partition is signed off**:
its whole sign-off run gives SIGNOFF PASS (28 checks) on the rebuilt quad
with its shift-mode hold ECO, also with the testbench of c9aea05. **The top is
SIGNOFF OPEN**: its whole sign-off run on the rebuilt top with its hold ECO
passes 24 checks, among them the RTL comparison, LVS, equivalence,
crossings, gate-level simulation, coverage, mutants, power, routing and
levels, and every remaining miss stands in `signoff/pending` and in the open
list below. Sign-off figures come from runs/signoff.csv (quad run at commit
1bf99e9, repeated at c9aea05 with the same figures; top run at commit
6f66550), bench and function figures from those runs, and flow figures from
the runs named in runs/runs.rst. The layout of the top comes from commit
2defb29, whose flow and RTL are those of 6f66550.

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
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` (quad run) |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` (quad run) |
| Largest nack-to-replay loop | <= 12 cycles | 11 | bench `test=nack,seed=2` (quad run) |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1` (quad run) |
| SB write beats per cycle (own goal) | >= 0.9 | 1.011 | bench `test=workload,seed=1` (quad run) |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | quad run at c9aea05, top run at 6f66550 |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.81% | quad run at c9aea05, top run at 6f66550 |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 27 / 19 with the testbench of d9f8940 (26 / 18 at c9aea05), top 28 / 16 at both | mutant checks at d9f8940 (runs/mutants.rst section 4), top run at 6f66550 |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks at 1bf99e9 and 28 at c9aea05: setup +35.9 ps at SS, hold +9.3 ps at FF, clock skew 86.6 ps, IR 0.35%, 9.60 mW | `signoff run signoff/kudu_quad.toml` at 1bf99e9 (runs/clock_redesign.rst), repeated at c9aea05 |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | quad run at 1bf99e9 |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 123 to 196 ps behind the pin; rx_clk_0 89 to 139 ps | `quad_rebuild` |
| Top global routing | no overflow | 0, after three rounds of overflow iterations | `top_rebuild (5)` |
| Top detailed routing | no violations | 0 (42 min on 8 threads), and 0 after the hold ECO's new route | `top_rebuild (5)`, `top_eco (3)` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass (RTL comparison, LVS, equivalence, crossings, gate-level simulation, coverage, mutants, power, routing, levels, goals among them); open: setup -166.4 ps at SS (8 endpoints), -109.0 ps at TT, -80.1 ps at FF; hold -8.4 ps at FF (1 endpoint) in both modes; 1 slew pin (324 ps against 320); 16 clock pins over 60 ps at TT (worst 78.7 ps); VDD drop 2.14% at a quad's current point (tool row), VSS 1.83%; 7 DRC (V1.S.2); 92.38 mW | `signoff run signoff/kudu_llr.toml` at 6f66550 (runs/top_closure.rst) |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.2 x 120.7 um, 87,860 um2, 6.0 : 1 | `top_rebuild (5)` |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps at SS | core_clk 523.8 ps and 79.6 ps at SS (was 668.3 and 119.6); at FF 394.6 ps and 115.8 ps, over the own check's 100 ps; lane clocks at most 141.6 ps and 31.0 ps of skew | `make own-clock-tree` on `top_eco (3)` at 6f66550 |
| Flat timing of both levels | met | setup -166.4 ps at SS and -80.1 ps at FF, hold -8.4 ps at FF (the sign-off slack paths) | `make own-flat-timing` at 6f66550 |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,731 flops; 11 control outputs known) | `make own-checks` at 6f66550 |
| Static drop at the top's own cells (stands in for the tool row) | <= 2% per rail | VDD 1.80%, VSS 1.83% | `make own-ir-cells` at 6f66550 |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 294.3 ps (SS) and 140.3 ps (FF), spread 68.1 ps (SS) and 32.8 ps (FF) | `make own-gray-skew` at 6f66550 |
| SLVT share | <= 25% per level | 0.00% quad, 2.03% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area` at 6f66550 |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 18 min 34 s, exit 0 | `.ci/run` on a clean clone of 6f66550 |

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
  (runs/bench_seeds.rst).
- The quad partition: SIGNOFF PASS at the derived outline, with designed
  clock trees (no clock tree synthesis), delay cells on the receive data
  inputs in place of the early capture branch, and its scripted shift-mode
  hold ECO (`make quad-eco`).
- The top on the signed-off quad, SIGNOFF OPEN: third core clock design
  (trunk of SLVT stages on M6 and M7, quad buffers and quarter roots on the
  half nets, 253 balance stages), lockup latches on the leaf nearest to the
  flop they feed (6 to 16 ps of clock slew at TT, was up to 297.6 ps), a
  buffer at each quad's test_mode pin, the SRAM grid halo that feeds the
  rails along the banks (VSS drop 1.83%, was 3.99%), and the hold ECO as a
  stage of the build with slew repair and output ports (hold from -93.7 ps
  on 52 endpoints to -8.4 ps on one). The RTL comparison passes.
- The core clock meets its targets at SS: insertion 523.8 ps and skew
  79.6 ps across both levels (was 668.3 ps and 119.6 ps).
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.

Open (each sign-off miss also stands in `signoff/pending`):
- Setup -166.4 ps at SS (8 endpoints, -80.1 ps even at FF) from retry
  bank 3's read data into u_nb_frame's select register: the net carries
  75 fF of wire for an 82 um span past the bank's pin edge, where global
  routing needed three rounds to clear, and the SRAM's clock comes 78 ps
  after the capturing register's (runs/top_closure.rst section 4). The next
  build needs buffers beside the bank read pins, or the select logic beside
  the banks, and a balance read on routed wires.
- Hold -8.4 ps at FF on one scan input, which the ECO's new route of the
  whole top moved from +8.8 ps. A second ECO round, tried on a copy, cleared
  that input and the slew pin but left another scan input at -3.8 ps
  (runs/top_closure.rst section 6), so the stage's margin must cover the
  new route's noise.
- One slew pin (324 ps against 320 at SS) and 16 clock pins over 60 ps at
  TT (worst 78.7 ps on a register): the third design's taps drive up to 16
  ICGx8DC clock pins, up to 116 fF.
- VDD drop 2.14% at quad 3's supply pin. The sign-off drop analysis draws
  each quad's power at one node of its pin, while the quad spreads it over
  eight straps (a tool row); the own check of the top's own cells stands in
  (`make own-ir-cells`).
- Seven V1.S.2 DRC errors at ICGx8DC clock pins in the last whole run,
  where the router puts a via beside the cell's own V1 on the pin's M2
  strap, since the kit's LEF has no corner rule for V1. The repair stage
  (`make top-drc-repair`) now runs after the hold ECO in `make signoff`.
  On the ECO's top it left no pair and no new router marker, and sign-off's
  drc and routing checks pass on its result (runs/top_drc.rst). No whole
  sign-off run has read the repaired top yet.
- The core clock's skew at FF is 115.8 ps against the own check's 100 ps,
  with the register clock tree early there.
- Seed 10 of the workload writes 0.818 beats per cycle against the own goal
  of 0.9, because the ten command credits bind before the write credits at
  that seed. It is listed in tb/runs.txt as an expected miss but not run,
  since sign-off takes at most twelve runs. A deeper command queue
  (CMD_DEPTH 12) reached 0.965 in a trial that was not merged.
- Findings 20 to 29 of the plan's review stand open in
  doc/design_review.rst.
- The quad's mutants are at 27 / 19 with the testbench of d9f8940 (26 / 18
  before). The survivor `u_rx_steer.suspect[1]` inverted
  (rtl/quad/rx_steer.sv line 81) flips on every cycle of the deskew hold,
  so it relocks lane 1 after a single give-up only on one parity of the
  hold, which the skew run's single give-up case missed. The skew run now
  also gives lane 1 of every quad its own give-up, four lane words apart,
  so the decisions cover both parities, and the mutant fails that run. The
  control figure of 19 holds only when the proof of mutant 93 ends within
  its minute, which it did not in every run on the shared host. Survivors
  4, 7, 23 and 94 remain (runs/mutants.rst section 4). The quad's coverage
  stays at 100% / 100%, and the top's draw at 28 / 16 with the same
  verdicts. The gate-level checks and the whole sign-off of either level
  were not rerun with this testbench.
- The quad's core-side inputs take a minimum input delay of 0, so each has
  a hold buffer (about 160 ps at SS with the ECO's delay cell) that the
  top's timing cannot see; the top delivers no such input before 37.6 ps at
  FF (runs/top_fixes.rst).
- A constant idle stream can show marker-like patterns that repeat every
  interval, because the scrambler is reseeded at every alignment frame; the
  bench's idle false-lock case passes.
- The release run (`make signoff` from a clean checkout with an empty
  build folder) has not been made.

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
| `make top-eco`, `make top-drc-repair` | The top's hold ECO, then its V1 corner repair into the variant drc, which sign-off and the hand-off set read |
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
