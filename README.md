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
and the read buffers near their controller pins.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS and the whole `signoff run` are not done
yet. Bench figures come from the commit that adds this sentence, flow figures from
the runs named in runs/runs.rst on the same RTL (unchanged since commit
4d43f57).

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload` |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload` |
| Largest nack-to-replay loop | <= 12 cycles | 10 | bench `test=nack` |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload` |
| SB write beats per cycle (own goal) | >= 0.9 | 0.471 (missed) | bench `test=workload` |
| Bench runs passing | 10 of 10 | 8 of 10 | `signoff run --only lock,design,bench` |
| Quad setup slack, slow corner, placed | >= -47 ps (5% of the period) | +98.4 ps | `quad_place (4)` in runs/runs.rst |
| Top setup slack, slow corner, placed | >= -47 ps | -6.5 ps (one endpoint) | `top_place (4)` in runs/runs.rst |
| Quad cells at first synthesis, ELASTIC_DEPTH 10 | nearest 24,000 | 24,560 | runs/elastic_depth.rst |
| Quad utilization, placed | 58% | 57.6% | `quad_place (4)` |
| SLVT share | <= 25% per level | 0% quad, 0.1% top | `quad_place (4)`, `top_place (4)` |
| Constraints judged early (`signoff run --early`) | lock, constrained, exceptions, sdc pass | pass at both levels (best verdict PARTIAL) | `make early` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |

Closed:
- Specification, interface and review table (doc/).
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean under Verilator.
- Constraints by mode (func, shift) for both levels, and the flow through
  placement for both levels with the floorplan, pin placement, power grid and
  scan flop swap as scripts of the project.
- CI: the flow gate (`scripts/check_place.tcl`) and the floorplan and scan
  check (`scripts/check_floorplan.tcl`), each seen failing on a bad input
  (runs/flow_gate.rst, runs/quad_place.rst).

Open (each miss also stands in `tb/pending` or `signoff/pending`):
- Two testbench runs fail and are listed with their symptoms in
  `signoff/pending`: after a short rx_rst_n pulse on one SB lane no SB frame
  is acknowledged again, after a core reset alone the receive aligners keep
  their old marker phase (`resets_alone`), and after a short core reset with
  an immediate link enable one quad's NB lanes stand out of step
  (`resets_min`). The runs use one seed each.
- The SB write rate of the workload (0.471 beats per cycle) misses the
  project's goal of 0.9: the bench measured a write credit loop of 133
  cycles, and 4 write credits of 8 beats per channel cannot cover it.
- Mutants and coverage do not run in CI yet, because the bench does not pass.
- Scan chains are swapped but not stitched; no lockup latches yet.
- No clock tree, routing, GDS or whole `signoff run` at either level. A clock
  tree trial on the quad stopped at -172 ps of hold on the receive data
  inputs (runs/quad_cts_trial.rst).
- The top's own logic is 36,876 cells at synthesis against the planned
  16,000 (the write data buffers alone are 4,096 flops); the size bar of the
  limits allows 48,000.
- The top's last setup path runs from `mc1_cmd_ready` through 12 logic levels;
  a register at each controller ready input would remove it.
- The gearbox FIFO has no margin left at the worst clock phases since the
  transmit pacing change (doc/plan.rst, section 7.3).
- A constant idle stream can show marker-like patterns that repeat every
  interval, because the scrambler is reseeded at every alignment frame; the
  quads relock a lane that disagrees with the others, which covers every case
  seen so far (doc/plan.rst).
- Not yet written: the per-bus Gray skew report, the scan shift simulation,
  the four-state reset simulation of the whole block and flat timing of the
  hierarchy.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 and,
for `make model` only, the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, reference model tests, `signoff run --only lock,design,bench` at both levels, the quad through placement with its gate and floorplan checks, and `signoff run --early` on both levels |
| `make bench` | Builds the testbench in Verilator and runs every run |
| `make model` | Runs the Murphi models with rumur (outside CI) |
| `make quad-place`, `make top-place` | The flow of each level through placement, under `build/flow/` |
| `make quad-check`, `make top-check` | The floorplan and scan check on a placed level |

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers and package, quad units, top units, SRAM models |
| tb/ | The self-checking testbench and its run list |
| tests/cases/ | Test inputs written by the project (generated by model/gen_vectors.py) |
| model/ | Reference model, vector generator and Murphi models |
| constraints/ | SDC of each level and mode |
| flow/ | ORFS configurations and hook scripts |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configurations, locked limits and the pending list |
| doc/ | Specification (plan.rst), interface, review table, integration notes |
| runs/ | Run table, run records and layout pictures |
