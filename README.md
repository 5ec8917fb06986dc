# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Placed top level](runs/img/kudu_llr_place.png)

The picture is the placed top level (run `top_place (4)`): the four quads
along the south edge, the retry banks in the middle of the band above them
and the read buffers near their controller pins. The routed quad is in
`runs/img/kudu_quad_final.png`.

## Status

The design is **not signed off**. The quad is routed to GDS and has been
through a whole `signoff run`; the top level has its clock tree but does not
route yet (global routing overflows), so it has no GDS and no whole sign-off
run. Bench and function figures come from commit aeb81a1, flow figures from
the runs named in runs/runs.rst, on the frozen RTL unless the run says
otherwise.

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
| Bench runs passing | 10 of 10 | 10 of 10 | `make signoff-function` |
| Coverage, lines and branches | >= 90% | quad 99.2% / 98.4%, top 99.5% / 99.2% | `make signoff-function` |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 24 / passes, top 23 / passes (missed) | `make signoff-function` |
| Quad setup slack, slow corner, placed | >= -47 ps (5% of the period) | +77.4 ps | `quad_final` |
| Top setup slack, slow corner, placed | >= -47 ps | +2.7 ps | `top_final` |
| Quad after routing | no overflow, timing met | 0 overflow, 0 router violations, setup +46.2 ps at SS, hold +8.8 ps at FF (func); shift hold -67.1 ps | `quad_final` |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, IR 0.26%, crossings, clocks, gate-level, equivalence among them); slack fails on shift-mode hold | `signoff run signoff/kudu_quad.toml` |
| Top global routing | no overflow | 53,199 (not routed) | `top_route` |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps | about 804 ps, about 39 ps (placement parasitics) | `top_cts` |
| Quad utilization | 58% | 58% placed, 61.1% routed | `quad_final`, `make own-area` |
| SLVT share | <= 25% per level | 0.03% quad, 0.03% top | `make own-area` (development data) |
| Quad cells at first synthesis, ELASTIC_DEPTH 10 | nearest 24,000 | 24,560 | runs/elastic_depth.rst |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 20 min 22 s | `.ci/run` on a clean clone of d87c6a2 |

Closed:
- Specification, interface, review table and integration notes (doc/), with
  the quad and strip outlines derived from the measured cell area (plan 11.2).
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean; RTL freeze declared above.
- Testbench of ten runs from the specification, all passing, with mutants and
  coverage at both levels in CI.
- Constraints by mode (func, shift) for both levels; the flow of both levels
  through the clock tree, with scan chains stitched by the project's script
  (lockup latches between trees, none ending on a synchronizer's first
  stage), a designed core clock trunk balanced across the levels, and the
  quad routed to GDS with its views written one corner per session.
- The project's own checks (flat timing, clock trees across levels, Gray bus
  skew, SLVT share and utilization, scan shift and four-state reset
  simulations), each seen failing on a bad input (runs/own_checks.rst), and
  `make signoff`, which runs the whole chain.

Open (each sign-off miss also stands in `signoff/pending`):
- The top level does not route: global routing ends with 53,199 overflow,
  nearly all on M2, M4 and M6, because the retry banks stand across the band
  and the lane nets cross the quads (runs/top_route.rst). Without a routed
  top there is no top GDS, no whole sign-off run of the top, no top hand-off
  set, and the own checks that need both final levels (flat timing, clock
  trees across levels, scan shift, reset simulation on the final netlists)
  have not run on final databases.
- The core clock's insertion across the levels is about 804 ps against the
  600 ps target (trunk 376 ps, quad tree about 240 ps); skew is about 39 ps.
- The quad misses hold in shift mode by 67.1 ps at SS on the transmit Gray
  pointers into the core-side synchronizers. The flow repairs hold in func
  only; a shift-mode hold ECO on the routed quad is the next step.
- The quad's routed utilization is 61.1% against the 58% target; the outline
  derived in doc/plan.rst (11.2), 157.4 x 47.0 um, is not yet built.
- Mutants at the top: 23 of 30 caught against a bar of 26. The quad meets its
  bars (26 of 30 and 16 of 20). Survivors that remain are listed in
  signoff/pending.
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
