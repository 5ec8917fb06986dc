# Kudu-LLR

Kudu-LLR is the link layer of a server memory buffer: one host link of
sixteen 16 Gb/s lanes in each direction, with one spare lane in every group
of four, CRC-32 and go-back-N retry on 256-bit frames, a retry store of four
64x256 SRAMs, two 256x64 read buffers, a 64-entry read tracker and two DDR5
controller channels. It is built in ASAP7 at a 1.0625 GHz core clock as one
lane-quad partition (`kudu_quad`, placed four times) and a top level
(`kudu_llr`), on OpenROAD-flow-scripts with the project's own hook scripts.

![Routed top level](runs/img/kudu_llr_rebuild15.png)

The picture is the routed top level of `rebuild (15)` after its hold
ECO, V1 repair, threshold swaps and slew repair: the four quads along the
south edge, the retry banks as two facing pairs against the north edge of
the band in its middle, and the read buffers beside their controller pins,
with filler cells in green. The routed quad is in
`runs/img/kudu_quad_final.png`.

## Status

**Both levels of the current RTL are signed off.** Figures below come from
`rebuild (15)` (runs/rebuild15.rst) for the top and from `rebuild (14)`
(runs/rebuild14.rst) for the quad, unless a row names another run.
`rebuild (14)` is the whole build from a fresh clone in the steps of
`make signoff` on 10 threads, on the RTL before 531e83d; the quad's RTL
has not changed since. `rebuild (15)` is the top of the current RTL, from
an empty top build folder on the flow of bd08f00 and the quad of
`rebuild (14)`. The quad's and the top's sign-off of the current tree ran
from a checkout of 8eba7f5, whose RTL and flow are those of the current
commit. Both run records were written at the commit that completes
runs/rebuild15.rst (0291aae).

The testbench now also requires SPARE_MAP at its reset value of 0 after
every core reset, before the link is enabled (46085a4, runs/mutants.rst
section 8). No RTL, constraint or flow file changed, and the logs of the
workload run and both resets_min runs equal those of the bench before it
but for a line number and the wall time, but both sign-off runs below
read the bench before that check. The bench, coverage and
mutant checks of both levels ran on the current bench in CI on a clean
clone of 46085a4 (`make signoff-function`, SIGNOFF PARTIAL as `--only`
gives) with the figures of the sign-off runs; gate-level simulation of
the synthesized and final netlists has not run on the current bench,
since it needs the layouts of a new build.

**Quad: SIGNOFF PASS with 28 checks** (setup +8.6 ps at SS, hold +1.9 ps
at FF, clock slew 51.8 ps at TT, 9.54 mW, record compared, 22 of 22), run
again on the current tree with the figures of `rebuild (14)` to the last
digit.

**Top: SIGNOFF PASS with 30 checks** on the swapped and slew-repaired top
of `rebuild (15)` (variant slew), levels and record (22 of 22) among them:
setup +0.3 ps at SS, hold +3.6 ps at FF, clock slew 55.1 ps at TT, worst
data slew 306.6 ps at SS (limit 320), VDD drop 1.69%, 93.9 mW, 46,779
cells, 8,452.9 um2, 764,856 um, drc, LVS, routing, equivalence, the RTL
comparison, gate-level simulation, mutants and coverage passing. Its setup
slack at SS leaves almost no margin (open items). Its first sign-off run
failed only on the levels check, because the quad's report of
`rebuild (14)` lists rtl/top/sb_frame.sv among the files it read; the
quad's sign-off then ran again on the current tree, and the top's passed.

The four RTL faults found at 7febccc and the one found at d018fd5 are
mended (link restart, alignment frame after a transmit reset, elastic
buffer overwrites, replay timeout, and a replay timeout lowered while a
request is pending; see RTL freeze below). `rebuild (10)`, on the RTL before the mends, gave
quad SIGNOFF PASS and top SIGNOFF FAIL on slew; **release 1.0 is commit
01496cd** (runs/release.rst), whose top was SIGNOFF OPEN.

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
requests come every REPLAY_TIMEOUT cycles, not one more (6021e05). A fifth
fault, found at d018fd5 in the same comparator, is mended too: a
REPLAY_TIMEOUT written below the cycles since the last request now raises
the next request at once, where the retry timer had to wrap first
(531e83d). Its directed case `replay_timeout_lowered` fails on d018fd5 and
passes on 531e83d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| SB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` at 2d3704e |
| NB cycles per frame, workload | <= 1.0625 | 1.0622 | bench `test=workload,seed=1` at 2d3704e |
| Largest nack-to-replay loop | <= 12 cycles | 11 | bench `test=nack,seed=2` at 2d3704e |
| NB read beats per cycle (own goal) | >= 1.0 | 2.000 | bench `test=workload,seed=1` at 2d3704e |
| SB write beats per cycle (own goal) | >= 0.9 | 1.060 (seed 10: 0.944) | bench `test=workload,seed=1` and `seed=10` at 2d3704e |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels; the 14 directed cases and 4 quad runs pass | CI on 46085a4 (current bench); sign-off of both levels of the current RTL (`rebuild (15)` top) on the bench before it |
| Coverage, lines and branches | >= 90% | quad 100% / 100%, top 99.85% / 99.82% | CI on 46085a4 (current bench); the same in sign-off of both levels (`rebuild (15)` top) |
| Mutants caught, all / control | >= 26 of 30 / 14 of 20 | quad 28 / 19 (survivors 4, 15 and 93), top 28 / 16 (survivors 6, 24, 95, 100, 101, 106) | CI on 46085a4 (current bench); the same in sign-off of both levels (`rebuild (15)` top) |
| Quad whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record 22 of 22: setup +8.6 ps at SS, hold +1.9 ps at FF, clock slew 51.8 ps at TT, 9.54 mW | quad of `rebuild (14)`, signed off again on the current tree |
| Quad outline | die 7,300 to 7,550 um2 | 176.04 x 42.66 um, 7,509.9 um2, routed utilization 58.0% | release run |
| Top global routing | no overflow | 0, 871,935 um | `rebuild (15)` |
| Top detailed routing | no violations | 0 after 15 passes (45.7 min, 764,583 um); 0 after the hold ECO's new route (764,818 um); V1 repair closed 6 of 6 pairs in six rounds with no marker left; the slew repair's route of its 10 resized drivers' nets: 0 after three stops on pins without access point (764,856 um), no V1 pair | `rebuild (15)` |
| Top slack after swaps (flow's extraction) | met | setup +4.2 ps at SS, hold +3.6 ps at FF, 46,760 cells, 8,451.9 um2, SLVT 1.6% | `rebuild (15)`, variant vt |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, levels passing, record 22 of 22: setup +0.3 ps at SS, hold +3.6 ps at FF, clock slew 55.1 ps at TT, worst data slew 306.6 ps at SS (limit 320), VDD drop 1.69%, 93.9 mW, 46,779 cells, 8,452.9 um2, 764,856 um, drc 0 | `rebuild (15)`, second sign-off run |
| Strip outline | <= 88,000 um2, about 6 : 1 | 728.16 x 120.66 um, 87,860 um2, 6.0 : 1 | release run |
| Own checks | pass | 7 of 8 pass: flat timing (setup +0.3 ps at SS, hold +1.8 ps at FF), core clock tree (557.8 ps of insertion and 86.8 ps of skew at SS, 69.1 ps at FF), Gray buses (80 of 80), area (SLVT 1.59% top, 0.00% quad), scan shift, reset simulation, drop at the top's cells (VDD 1.24%, VSS 1.31%); **clock current fails** (13 of 29 top clock nets over 1 MA/cm2, pending) | `make own-checks` in `rebuild (15)` |
| Protocol models (Murphi) | no error, under 5 min each | pass, 2 min 40 s in all | `make model` |
| CI time | about 20 minutes | 25 min 11 s, exit 0 | `.ci/run` with an empty HOME on a clean clone of 46085a4 |

Closed:
- Specification, interface, review table and integration notes (doc/),
  with the outline derived from the measured cell area and the band that
  the top's routing needs (plan 11.2), and the clock targets, trees and
  trunk stage derived in plan 12.
- Reference model with its vectors and the two protocol models (model/).
- Full RTL of every unit at full size, lint clean, with the five faults
  above mended.
- Testbench of twelve runs from the specification with directed cases for
  the transmit clock phase, reset lengths, command buffer overflow and
  reachable mutant survivors, all passing, with mutants and coverage at
  both levels in CI. The failing seeds of review findings 22 and 30 were
  testbench faults and pass (runs/bench_seeds.rst). The skew run requires
  every lane to flag a gearbox underflow once the link is disabled. Every
  run requires SPARE_MAP at 0 after each core reset, and the quad bench
  requires the same of `rx_spare_map` (runs/mutants.rst section 8).
- Directed cases outside the twelve sign-off runs (`make bench-cases`,
  `tb/cases.txt`): a link restart with reads outstanding, with the
  controller not ready and with credits returned (`restart_reads`,
  `restart_overflow`, `restart_credits`), a transmit reset of one quad
  (`tx_reset_align`), the replay timeout at 0, 1 and 7 (`replay_timeout`),
  a replay timeout lowered from 512 to 7 while a request is pending
  (`replay_timeout_lowered`),
  one lane 5 words late from a stopped stream (`marker_overrun`, three
  seeds), the 4 ns skew at random offsets and phases (`skew_phases`,
  three seeds) and lanes in lockstep that must count the same overflows
  when a new hunt meets an overwrite (`hunt_overrun`, two seeds). A second
  testbench runs `kudu_quad` alone at ELASTIC_DEPTH 6 with the top's
  release loop and checks every released slice (`make bench-quad`). Every
  mend case fails on 7febccc; all pass on the current RTL, and CI runs
  both lists.
- The quad partition: SIGNOFF PASS in `rebuild (14)` from a clean
  checkout, and again on the current tree, with designed clock trees, delay cells on the receive data
  inputs and its scripted shift-mode hold ECO (`make quad-eco`).
- The top: SIGNOFF PASS in `rebuild (15)` on the current RTL, with the
  fanout limit at global placement, via resistance in the flow's
  extraction and the slew repair.
- The top's flow, in scripted stages after routing: the hold ECO, the V1
  repair (no V1.S.2 pair left), the threshold swaps (no wire changed) and
  the slew repair (`make top-slew`, added in `rebuild (14)`): drivers of
  nets within 5% of the 320 ps limit on the swapped top's own extraction
  get a larger size of their family, a clock leaf net whose register clock
  pins come within 5% of 60 ps at TT and that no size mends is split in
  two, and only their nets are routed again; a check at every corner fails
  on any pin over either limit (`make top-slew-check`, seen failing on the
  ECO and swapped databases of `rebuild (14)`, runs/own_checks.rst
  section 8).
- The flow's final extraction of the top gives each cut layer the
  platform's via resistance, as sign-off's does (40f0c84); without it two
  long nets passed the hold ECO's slew repair and failed sign-off at up to
  423 ps in `rebuild (13)` (runs/rebuild12.rst section 7).
- Each channel's command buffer holds 12 commands: workload seed 10 writes
  0.944 beats per cycle at 2d3704e, with write beats held behind their
  command (review cases 22 and 31 pass, plan 7.4 to 7.6).
- The top's static drop, with the grid's M8 straps at 10.8 um (sign-off's
  drop check passes on the whole top of `rebuild (9)` and `(10)`).
- Hand-off sets of both levels from make (GDS, LEF, Liberty per corner,
  each corner written in a session of its own from an SDC without a port
  driver, netlists, SPEF, standalone SDCs per mode and corner checked in
  OpenSTA against sign-off's slack, and the per-bus Gray table).
- The project's own checks, each seen failing on a bad input
  (runs/own_checks.rst), and `make signoff`, which runs the whole chain.

Open (the current check's miss stands in `signoff/pending`):
- **The top's setup slack at SS is +0.3 ps** at sign-off in
  `rebuild (15)` (from `u_read_tracker.skid_valid` to a head select bit of
  channel 1), so any later change of the top's layout has
  almost no margin (runs/rebuild15.rst).
- **The core clock's current density** (`make own-clock-current`, plan
  12.5) fails on the top's trunk and branches at the minimum width: 13 of
  29 nets over in `rebuild (15)` (worst core_clock_end1_net 8.55 MA/cm2 on
  0.33 um of minimum M3; 20 of 26 in `rebuild (14)`, 11 of 28 in
  `rebuild (10)`). A wide trunk rule exists
  (`KUDU_TRUNK_WIDE=1`, off by default) but still left 4 to 8 nets over
  on the router's minimum-width pieces at pins, and its ECO route left two
  spacing errors on rule nets (runs/top_trunk_width.rst). Fixed via stacks
  at the drivers' pins are not built. Review findings 21 (core clock skew,
  balanced at SS on estimated wires and not again after routing) and 27
  (current density on the trunk) stand as misses in doc/design_review.rst.
- The slew limits are met by a repair after the last route, and that
  repair rests on the router's incremental routes. Global placement's
  repair sizes long-net buffers on estimated wires, and the hold ECO routes
  every net again after its own slew repair, so detours there broke the
  limit on four nets across the band (up to 385.6 ps) and one clock leaf
  net (68.3 ps at TT) in `rebuild (14)`. With a 15% margin the slew repair
  resized 24 drivers and five of their new routes detoured by 30 to 63 um
  and ended worse (up to 534.3 ps, setup -81.8 ps); at 5% it resized six
  and passed. Its first route attempts stopped three times on pins without
  access point (DRT-1231) on untouched scan enable nets, and the stage
  keeps their list in the build folder for the next run, so a build from
  an empty folder repeats those attempts (about 10 minutes each). Nothing
  keeps the earlier stages from the detours; `make top-slew-check` fails
  when they remain (runs/rebuild14.rst section 5).
- V1 corner pairs come from vias that the router drops on the M1 fingers
  of an ICGx8DC pin, which the technology LEF allows, so every route can
  make them again; the V1 repair closes them after the fact (6 in
  `rebuild (14)`). A placement rule that would keep them from forming is
  not built (runs/v1_repair.rst).
- The same global route gave two markers after 32 passes of detailed
  routing in `rebuild (11)` and `(12)` and none after 14 or 15 in
  `rebuild (13)` and `(14)`; placement repeats exactly at a fixed thread
  count, but where the difference arises was not found. The quad step took
  49 minutes in `rebuild (14)` against 38 in `rebuild (13)` with the same
  figures; the cause was not looked into.
- CI takes 25 min 11 s (46085a4), over the 20-minute aim; the top's
  mutants are most of it.
- The sign-off runs of both levels read the bench before the SPARE_MAP
  reset check; gate-level simulation on the current bench waits for the
  next build (Status).
- The grid's added M8 pairs fall under the deck's M8 spacing rule, which
  sign-off does not judge, and the sign-off drop analysis draws each
  quad's power at one node of its pin while the quad spreads it over eight
  straps (runs/top_ir_quads.rst).
- The top's taps are sized by load count, not capacitance: in
  `rebuild (10)` 26 of 91 drove over 100 fF and 45 gave edges slower than
  60 ps at TT at gate and leaf inputs, which no check reads (plan 12.2).
  The divider's feed relies on the placer keeping the divider near the
  west half's last trunk stage; no check reads that distance.
- Mutants: quad survivor 4 (an elastic buffer word captured on the falling
  edge, which stores the same value) and 15 (`&lane_tx_running` stuck at 1
  in tx_steer, which no top-level requirement can tell apart) remain, and
  the control figure of 19 holds only when the proof of mutant 93 ends
  within its minute (runs/mutants.rst). Top survivors 6, 24, 95, 100 and
  106 remain, and 101 is caught only by the directed case `hunt_overrun`,
  which is not one of sign-off's twelve runs, so sign-off's draw still
  lists it. That case depends on the phase of the core clock to the lane
  clocks at link-up: one more register read before the link is enabled
  makes its seed 41 fail with every step counting overflows
  (runs/mutants.rst section 8).
- At a link restart, commands still in a command buffer are dropped, and
  a write that has left the buffer gets its missing beats as zeros with
  last on the eighth, so the controller writes zeros to that line
  (Interface Specification 5.1). Write beats wait until their command has
  left the command buffer, which takes workload seed 10 from 0.965 to
  0.944 write beats per cycle.
- After a transmit reset every quad's first word is its marker, but a quad
  on another tx_clk phase can restart one word off its old place, which
  Link Layer Specification 9.3 allows; a host that deskews only on a row
  where every lane's marker lies then waits for the next regular alignment
  frame (4 of 24 scratch seeds).
- At ELASTIC_DEPTH 6 the quad bench releases rows in one of its four runs;
  in the others every hunt ends in a give-up, as Link Layer Specification
  7.2 states, and the check passes with no row released.
- The testbench host's serializer counts one underflow a lane (20) in the
  workload runs; these are the host model's own and were not read
  further. The write data overflow case assumes a port stage of 2 beats,
  where the specification gives no number, and no case overflows both
  channels at once (runs/credits_overflow.rst section 5).
- The quad's core-side inputs take a minimum input delay of 0, so each has
  a hold buffer that the top's timing cannot see (runs/top_fixes.rst). A
  constant idle stream can show marker-like patterns that repeat every
  interval, because the scrambler is reseeded at every alignment frame;
  the bench's idle false-lock case passes.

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
| `make top-eco`, `make top-drc-repair`, `make top-vt`, `make top-slew` | The top's hold ECO, its V1 corner repair with a route in the whole top of the nets that the repair leaves at a marker (variant drc), threshold swaps on the paths that miss setup or hold (variant vt), then the slew repair of nets near the slew or clock slew limit with a route of their nets alone (variant slew, which sign-off, the own checks and the hand-off set read) |
| `make top-slew-check` | The slew and clock slew limits on the final top (`TOP_SLEW_CHECK=folder` for another database) |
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
