# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_final.png)

The picture is the routed top level (run `top_rebuild (4)`): the four quads
along the south edge, the retry banks against the north edge of the band in
its middle and the read buffers beside their controller pins, with filler
cells in green. The routed quad is in `runs/img/kudu_quad_final.png`.

## Status

The design is **not signed off**. **The quad partition is signed off**:
its whole sign-off run gives SIGNOFF PASS on the rebuilt quad (eleven-word
gearbox FIFO, designed clock trees, 176.04 x 42.66 um outline) with its
shift-mode hold ECO. The top is routed on that quad with designed clock
trees and has had one whole sign-off run (SIGNOFF FAIL with 22 checks passing). Its misses
stand in `signoff/pending` and in the open list below. Sign-off figures come
from runs/signoff.csv (quad run at commit 1bf99e9, top run at commit
a6d3639), bench and function figures from those runs, and flow figures from
the runs named in runs/runs.rst.

**RTL freeze** is declared at commit 6cd1b9b. Each later RTL change names
its reason in its commit: the gearbox FIFO went from 10 to 11 words for the
failing bench seed 13 (2b81ef0), the controller ready inputs left the
clock-gate enables for the setup miss of the top's sign-off run (9fa43f4),
and the five reset pipes are kept apart for the RTL comparison (1bf99e9).

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` (quad run) |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` (quad run) |
| Largest nack-to-replay loop | <= 12 cycles | 11 | bench `test=nack,seed=2` (quad run) |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1` (quad run) |
| SB write beats per cycle (own goal) | >= 0.9 | 1.011 | bench `test=workload,seed=1` (quad run) |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | top run at a6d3639, CI |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.81% | top run at a6d3639, CI |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 27 / 19, top 28 / 16 | quad run at 1bf99e9, top run at a6d3639 |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +35.9 ps at SS, hold +9.3 ps at FF, clock skew 86.6 ps, IR 0.35%, 9.60 mW | `signoff run signoff/kudu_quad.toml` at 1bf99e9 (runs/clock_redesign.rst) |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | quad run at 1bf99e9 |
| Quad clock trees, routed, SS | core_clk part of 600 ps; lanes <= 350 ps, skew <= 80 ps | core_clk 123 to 196 ps behind the pin; rx_clk_0 89 to 139 ps | `quad_rebuild` |
| Top global routing | no overflow | 0 | `top_rebuild (4)` |
| Top detailed routing | no violations | 0 (34 min on 10 threads) | `top_rebuild (4)` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass (LVS, equivalence, crossings, gate-level simulation, coverage, mutants, power, routing, levels, goals among them); misses: setup -83.9 ps (func, SS), hold -75.7 ps (func, FF) and -85.7 ps (shift, FF), shift output hold -13.2 ps, 12 slew pins, 9 clock slew pins, IR 3.99%, 3 DRC (V1.S.2), RTL comparison 8 registers | `signoff run signoff/kudu_llr.toml` at a6d3639 |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.2 x 120.7 um, 87,860 um2, 6.0 : 1 | `top_rebuild (4)` |
| Core clock across levels | insertion <= 600 ps, skew <= 100 ps | core_clk 668.3 ps at SS (was 798.2), skew 119.6 ps at SS and 136.4 ps at FF; lane clocks at most 147.0 ps and 41.6 ps of skew | `make own-clock-tree` on `top_rebuild (4)` |
| Flat timing of both levels | met | setup -83.9 ps at SS, hold -75.7 ps at FF (the sign-off slack paths) | `make own-flat-timing` |
| Scan shift, reset simulation on final netlists | pass | pass (20 chains of up to 2,731 flops; 11 control outputs known) | `make own-checks` |
| Gray pointer buses (80), per bus at SS and FF | delay <= 700 ps, spread <= 200 ps | 80 of 80 within; worst delay 294.3 ps (SS) and 140.3 ps (FF), spread 68.1 ps (SS) and 32.8 ps (FF) | `make own-gray-skew` |
| SLVT share | <= 25% per level | 0.00% quad, 0.34% top; quad routed utilization 57.99%, channels 6.26 um | `make own-area` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 20 min 29 s, exit 0 | `.ci/run` on a clean clone of a6d3639 |

Closed:
- Specification, interface, review table and integration notes (doc/),
  with the outline derived from the measured cell area and the band that
  the top's routing needs (plan 11.2), and the clock targets, trees and
  trunk stage derived in plan 12.
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean.
- Testbench of twelve runs from the specification with directed cases for
  the transmit clock phase, reset lengths and reachable mutant survivors,
  all passing, with mutants and coverage at both levels in CI.
- The quad partition: SIGNOFF PASS at the derived outline, with designed
  clock trees (no clock tree synthesis), delay cells on the receive data
  inputs in place of the early capture branch, and its scripted shift-mode
  hold ECO (`make quad-eco`).
- The top on the signed-off quad: designed register trees below a trunk on
  M6 and M7, test_mode buffer tree, quad pin limits in the quad's views,
  supply bumps over the whole strip (scripts/supply_bumps.py), no global
  overflow and no detailed-routing violation.
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  netlists, SPEF, standalone SDCs per mode and corner checked in OpenSTA
  against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.

Open (each sign-off miss also stands in `signoff/pending`):
- The top's sign-off misses (runs/top_signoff.rst, section 7): setup
  -83.9 ps at SS on 133 endpoints (a lockup latch into a scan input, the
  read tracker's head frame from read buffer 1, the controller ready inputs
  into the port registers and the enables of the cloned row clock gates of
  sb_decode), hold -75.7 ps in func on lockup latches into scan inputs and
  -85.7 ps in shift from u_csr into the quad control registers, output hold
  -13.2 ps in shift on axi_rdata, 12 slew pins up to 397 ps, 9 lockup latch
  clock pins up to 298 ps of slew, IR drop 3.99% (VSS) and 3.34% (VDD)
  against 2%, three V1.S.2 DRC errors that the router did not see, and the
  RTL comparison (8 of 11,021 registers, the read tracker's merged poison
  bits, with 69 CRC registers undecided). The scripted hold ECO of the
  routed top (`make -f flow/flow.mk top-eco`) is in the flow but has not
  been run on this top; on the earlier routed top it took hold from
  -199.2 ps to -3.8 ps on one endpoint (runs/top_eco.rst). The IR drop stays above 2% in the rows along the
  retry banks, whose rails are fed only beyond the banks' ends (plan 11.3).
- The core clock's insertion is 668.3 ps at SS against 600 ps and its skew
  119.6 ps against 100 ps, after the second design (trunk on M6 and M7,
  designed trees, about 1,300 delay stages against 2,850). The trunk takes
  about 340 ps to its end points and the quads' trees 123 to 196 ps. The
  lane and transmit clocks meet their 350 ps and 80 ps.
- Findings 20 to 29 of the plan's review stand open in
  doc/design_review.rst. The failing bench seeds of findings 22 and 30 were
  testbench faults and pass (runs/bench_seeds.rst), except seed 10 of the
  workload, which writes 0.818 beats per cycle against the own goal of 0.9
  because the command credits bind first at that seed. It is listed in
  tb/runs.txt as an expected miss but not run, since sign-off takes at most
  twelve runs.
- The quad's core-side inputs take a minimum input delay of 0, so each has
  a hold buffer (about 160 ps at SS with the ECO's delay cell) that the
  top's timing cannot see; the top delivers no such input before 37.6 ps at
  FF (runs/top_fixes.rst).
- A constant idle stream can show marker-like patterns that repeat every
  interval, because the scrambler is reseeded at every alignment frame; the
  bench's idle false-lock case passes.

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
