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

The design is **not signed off**. **Release 1.0 is commit 01496cd.** Its
release run (`make signoff FLOW_THREADS=8` in a fresh clone with an empty
build folder, runs/release.rst) built both levels from the committed files:

- **The quad partition is signed off**: SIGNOFF PASS, 28 checks.
- **The top is SIGNOFF OPEN** in the sign-off run repeated on the release
  build with `--record` and the pending rows renewed as committed after the
  release (25 checks pass; open: ir, drc, slack, clocks). Setup misses by
  8.9 ps at SS and hold by 1.4 ps at FF, each on one endpoint; 16 register
  clock pins see up to 79.4 ps of slew at TT; sign-off's drc finds 4 V1.S.2
  pairs; and the VDD drop reads 2.14% at a quad's supply pin (a tool row)
  and 2.03% over the top's own cells. Every miss stands in
  `signoff/pending` and in the open list below. The sign-off step inside
  `make signoff` itself ended SIGNOFF FAIL, on the pending row of a slew
  pin that now passes and on the record check, since setup moved from the
  -166.4 ps recorded at 6f66550.

Figures in the table come from the release run at 01496cd unless the row
names another run. The commits after the release add the V1 repair stage to
`make signoff` (96dc86a), clone the top's clock gates by span (fbe65e9) and
catch quad mutant survivors (d9f8940, d7c152e). No whole build has run with them
yet, so the next one is expected to clear the V1.S.2 pairs and the clock
slew pins (runs/top_drc.rst, runs/top_closure2.rst).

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
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | release run |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.81% | release run |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 26 / 19 in the release run, 27 / 19 with the testbench of d9f8940, 29 / 20 with that of d7c152e; top 28 / 16 | release run; runs/mutants.rst sections 4 and 5 |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +35.9 ps at SS, hold +9.3 ps at FF, clock skew 86.6 ps, drop 0.35%, 9.60 mW | release run |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | release run |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 160 ps mean behind the pin; lane clocks 113 ps mean | release run |
| Top global routing | no overflow | 0, after two rounds of overflow iterations | release run |
| Top detailed routing | no violations | 0 (46 min on 8 threads), and 0 after the hold ECO's new route | release run |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass (RTL comparison, LVS, equivalence, crossings, gate-level simulation, coverage, mutants, power, routing, electrical, levels, goals among them): setup -8.9 ps at SS (1 endpoint), +89.0 ps at TT; hold -1.4 ps at FF (1 endpoint) in both modes; no slew or capacitance pin over; 16 clock pins over 60 ps at TT (worst 79.4 ps); VDD drop 2.14% at a quad's supply pin (tool row), VSS 1.86%; 4 DRC (V1.S.2); 92.2 mW | release run, sign-off repeated with `--record` |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.16 x 120.66 um, 87,860 um2, 6.0 : 1 | release run |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps at SS | core_clk 522.1 ps and 78.9 ps at SS, 378.7 ps and 98.2 ps at FF; lane clocks at most 141.6 ps and 31.0 ps of skew | `make own-clock-tree`, release run |
| Flat timing of both levels | met | setup -8.9 ps at SS, hold -1.4 ps at FF (the sign-off slack paths) | `make own-flat-timing`, release run |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,731 flops, 512 bits each; 11 control outputs and 20 transmit lanes known) | `make own-checks`, release run |
| Static drop at the top's own cells (stands in for the tool row) | <= 2% per rail | VDD 2.03% (fails), VSS 1.86%, both at core_clock_q1_tap13 between retry banks 0 and 1 | `make own-ir-cells`, release run |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 294.3 ps (SS) and 140.3 ps (FF), spread 68.1 ps (SS) and 32.8 ps (FF) | `make own-gray-skew`, release run |
| SLVT share | <= 25% per level | 0.00% quad, 1.74% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area`, release run |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 25 min 34 s, exit 0, with the release's sign-off sharing the machine | `.ci/run` on a clean clone of c15a4b1 |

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
- The top on the signed-off quad, SIGNOFF OPEN: third core clock design
  (trunk of SLVT stages on M6 and M7, quad buffers and quarter roots on the
  half nets), lockup latches on the leaf nearest to the flop they feed, a
  buffer at each quad's test_mode pin, the SRAM grid halo that feeds the
  rails along the banks, and the hold ECO as a stage of the build (hold
  from -105.5 ps on 51 endpoints to -1.4 ps on one in the release run). The
  RTL comparison, LVS, equivalence, crossings, gate-level simulation,
  routing, power and levels pass, and so do every slew and capacitance pin.
- The core clock meets its targets at SS across both levels (522.1 ps and
  78.9 ps), and the own check's 100 ps at FF (98.2 ps).
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.
- The release run of release 1.0 (runs/release.rst).

Open (each sign-off miss also stands in `signoff/pending`):
- Setup -8.9 ps at SS on one endpoint (`u_link.u_sb_frame.s2_crc_ok`). In
  `top_rebuild (5)`, with the same flow and RTL, the global route took
  three of retry bank 3's read data nets round quad 2 (about 410 um of wire
  for an 80 um span) and setup missed by 166.4 ps; the release run's route
  did not. The band between the quads and the banks is nearly full, so the
  router's choices decide that path. Three attempts at it did not help: a
  timing-driven global route, less routing room under the quads (overflow
  that did not clear), and setup repair on the extracted wires inside the
  ECO (runs/top_closure2.rst sections 2 and 4).
- Hold -1.4 ps at FF on one scan input after the ECO's new route of the
  whole top, which moves endpoints near the margin by up to 25 ps. Wider ECO
  targets with 20 ps on scan inputs, and a second round that routes only
  the touched nets, were tried: the first left -12.0 ps and a new slew miss,
  the second 627 router violations (runs/top_closure2.rst sections 4 and 5).
  A second round that swaps cells on the failing path for a slower
  threshold flavour, which keeps every wire, has not been tried.
- 16 register clock pins over 60 ps at TT (worst 79.4 ps): one clock gate
  drives 40 registers spread over 77 um. Gates are cloned by span from
  fbe65e9 (worst register clock pin 59.3 ps at SS on the placed tree, was
  95.1 ps); not yet routed.
- VDD drop 2.14% at quad 3's supply pin, where the sign-off drop analysis
  draws each quad's power at one node of its pin while the quad spreads it
  over eight straps (a tool row, tried again with signoff 1.6d). The own
  check of the top's own cells, which stands in for it, reads 2.03% on VDD
  and fails as well, at a clock tap between retry banks 0 and 1 (VSS
  1.86%), so the grid beside the banks needs more VDD feed.
- Four V1.S.2 DRC errors at ICGx8DC clock pins, where the router puts a via
  beside the cell's own V1 on the pin's M2 strap, since the kit's LEF has
  no corner rule for V1. The repair stage (`make top-drc-repair`) joined
  `make signoff` after the release (96dc86a). On the routed top of 6f66550
  it left no pair and no new router marker, and sign-off's drc and routing
  checks pass on its result (runs/top_drc.rst).
- Seed 10 of the workload writes 0.818 beats per cycle against the own goal
  of 0.9, because the ten command credits bind before the write credits at
  that seed. It is listed in tb/runs.txt as an expected miss but not run,
  since sign-off takes at most twelve runs. A deeper command queue
  (CMD_DEPTH 12) reached 0.965 in a trial that was not merged.
- Findings 20 to 29 of the plan's review stand open in
  doc/design_review.rst.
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
  (runs/top_closure2.rst section 6), so a build's figures can differ from
  the release run's.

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
