# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_final.png)

The picture is the routed top level (run `top_route (4)`): the four quads
along the south edge, the retry banks against the north edge of the band in
its middle and the read buffers beside their controller pins, with filler
cells in green. The routed quad is in `runs/img/kudu_quad_final.png`.

## Status

The design is **not signed off**. Both levels are routed to GDS and have been
through a whole `signoff run`. **The quad partition is signed off**
(SIGNOFF PASS on the routed quad with its shift-mode hold ECO). The top,
whose runs used the quad before that ECO, passes DRC, LVS, routing,
crossings, equivalence, gate-level simulation, coverage and mutants, and
fails slack, slew, clock slew, IR drop, the RTL comparison and the levels
check (runs/top_signoff.rst). Bench and function figures come from commit
97c5f12, sign-off figures from runs/signoff.csv (quad recorded in efb3746, top in
7f680aa), and flow figures from the runs named in runs/runs.rst, all on the
frozen RTL.

**RTL freeze** is declared at commit 6cd1b9b. The RTL first froze at
1f0abfa; three changes followed, each for a failing bench run or the reset
simulation and with its reason in the commit (2dcd972 and 95080bd in the
receive aligner, 6cd1b9b in the register reset). Any later RTL change needs
a reason from a report, a review or a failing test, written in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` |
| Largest nack-to-replay loop | <= 12 cycles | 11 | bench `test=nack,seed=2` |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1` |
| SB write beats per cycle (own goal) | >= 0.9 | 1.032 | bench `test=workload,seed=1` |
| Bench runs passing | 10 of 10 | 10 of 10 (30.8 s) | `make signoff-function` |
| Coverage, lines and branches | >= 90% | quad 99.2% / 98.4%, top 99.5% / 99.2% | `make signoff-function` |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 27 / 17, top 27 / 15 | `make signoff-function` |
| Quad setup slack, slow corner, placed | >= -47 ps (5% of the period) | +77.4 ps | `quad_final` |
| Quad after routing | no overflow, timing met | 0 overflow, 0 router violations; before the ECO shift hold -67.1 ps, after it every mode and corner met | `quad_final`, `quad_eco` |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks, setup +6.8 ps at SS, hold +4.2 ps (shift, FF), IR 0.26%, 9.14 mW | `signoff run signoff/kudu_quad.toml` (variant eco, runs/quad_eco.rst) |
| Top global routing | no overflow | 0 after the clock tree and repair (78 um band) | `top_route (4)` |
| Top detailed routing | no violations | 0 after seven rounds (58 min on 10 threads) | `top_route (4)` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup -69.2 ps (func, SS), hold -199.2 ps (func), shift port hold, 136 slew misses, IR 8.42%, rtl, levels; 23 checks pass | `signoff run signoff/kudu_llr.toml` |
| Flat timing of both levels | met | setup -303.7 ps at SS, hold -199.2 ps | `make own-flat-timing` |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains; 11 control outputs known) | `make own-checks` |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 278.4 ps (SS) and 142.8 ps (FF), spread 102.9 ps (SS) and 58.3 ps (FF) | `make own-gray-skew` on `top_route (4)` with `quad_eco` (runs/own_checks.rst) |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps | 798.2 ps at SS; skew 685.3 ps counting the register clock divider's early branch, 26 ps over the levelled groups at the tree step | `make own-clock-tree` |
| Strip outline | about 6 : 1 | 647.8 x 123.1 um, 5.3 : 1 (derived 722.8 x 120.5 um not built) | plan 11.2 |
| Quad utilization | 58% | 58% placed, 61.1% routed | `quad_final`, `make own-area` |
| SLVT share | <= 25% per level | 0.00% quad, 0.82% top | `make own-area` |
| Quad cells at first synthesis, ELASTIC_DEPTH 10 | nearest 24,000 | 24,560 | runs/elastic_depth.rst |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 18 min 32 s, exit 0 | `.ci/run` on a clean clone of efb3746 |

Closed:
- Specification, interface, review table and integration notes (doc/), with
  the quad and strip outlines derived from the measured cell area and the
  routed band height (plan 11.2).
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean; RTL freeze declared above.
- Testbench of ten runs from the specification, all passing, with mutants and
  coverage at both levels in CI; both levels meet their mutant bars.
- The quad partition: SIGNOFF PASS in every mode and corner, with a
  scripted shift-mode hold ECO on its routed database (`make quad-eco`).
- Constraints by mode (func, shift) for both levels; scan chains stitched by
  the project's script (lockup latches between trees, none ending on a
  synchronizer's first stage); a designed core clock trunk balanced across
  the levels; both levels routed to GDS, the quad with its views written one
  corner per session.
- The project's own checks (flat timing, clock trees across levels, Gray bus
  skew, SLVT share and utilization, scan shift and four-state reset
  simulations), each seen failing on a bad input (runs/own_checks.rst), and
  `make signoff`, which runs the whole chain.

Open (each sign-off miss also stands in `signoff/pending`):
- The top's sign-off runs used the quad before its shift-mode hold ECO;
  the configuration now names the ECO quad, but the top has not been merged
  with it and run again, so its levels check stays open.
- The top's sign-off misses (runs/top_signoff.rst): setup on the enable of
  a clock gate fed by a controller ready input (-69.2 ps), hold on lockup
  latches into scan inputs (-199.2 ps), port hold in shift mode on the lane
  outputs and the AXI inputs, slew on test_mode (never buffered, since it is
  under case analysis) and high-fanout nets, IR drop of 8.42% with supply
  bumps placed for the shorter strip, and the RTL comparison (8,877 of
  10,710 registers reported as different while equivalence passes; cause
  not found). Flat timing adds an unbuffered 300 um net into quad 0
  (-303.7 ps).
- The core clock's insertion across the levels is 798 ps at SS against the
  600 ps target (trunk about 380 ps, quad tree about 235 ps).
- The strip is 5.3 : 1, not about 6 : 1: the band had to grow from 62 to
  78 um before global routing cleared (runs/top_route.rst), and the quad was
  not rebuilt at the outline derived for that band (174.7 x 42.5 um).
- The quad's routed utilization is 61.1% against the 58% target.
- Mutant survivors that no short run reaches (a transmit write in the first
  cycle after a reset, a 16-bit saturation constant, the test-mode clock
  mux) and five control survivors are listed in runs/mutants.rst. One new
  check (held marker row) reaches its mutant only because of the draw of
  seed 3, and nothing flags it if that draw changes.
- The lane clock skew counted over every register stays above 80 ps by
  design, because the 32 capture flops of each lane sit on a short branch at
  the lane pins to meet the PHY's 0 ps hold. Sign-off's clock and port skew
  checks pass on the quad.
- Bench seed 13 of resets_alone and resets_min (not in the run list) fails at
  link-up with one gearbox underflow counted on lane 0 of quad 0: the
  gearbox FIFO has no margin left at some transmit clock phases (plan 7.3).
- A constant idle stream can show marker-like patterns that repeat every
  interval, because the scrambler is reseeded at every alignment frame; the
  quads relock a lane that disagrees with the others, and an idle spare now
  prefers its idle marker after a receive reset, which covers every case seen
  so far.
- Synthesis merges the top's last core reset flop with quad 0's, so quad 0
  has no reset end flop of its own.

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
| `make quad-final`, `make quad-views` | The quad to GDS, then its views for the top |
| `make top-place`, `make top-cts`, `make top-final` | The top level through placement, the clock tree, GDS |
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
