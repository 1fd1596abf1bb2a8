# Pollucite-MXU

Pollucite-MXU is the 2:4 structured-sparse INT8 outer-product unit of a
server CPU's matrix extension. It computes C += A x B for one four-core
cluster, with A compressed two values out of four along the reduction
dimension, dense B, and 8 x 16 accumulators of 32 bits. The block is
hardened in ASAP7 at 1.0 GHz as eight copies of one tile (`mxu_tile`, one
output row of 16 columns) under a top level (`mxu_top`) that holds eight
SRAM macros, the feeders, the command and load engines, the drain
collection, the register block and a 288-bit pass-through fill bus.

A second speed grade at 1.2 GHz (`mxu_tile_1g2`, `mxu_top_1g2`) builds from
the same RTL with `MXU_GRADE_1G2` defined and the same stage scripts, with
its own settings (`flow/grade_1g2.mk`) and constraints. Its pipeline has one
stage more, and `ID` reads 0x4D58_4010 (specification, 1.2 GHz grade).

<img src="runs/mxu_top.png" alt="mxu_top after routing" height="420">

## Targets

The 1.0 GHz figures are those of sign-off run 7 (commit d07eedd, release
1.3), whose layouts and views run 8 (cf2359c), release 1.3's release run
(dd4a46e) and release 1.4's release run (b0395ff) rebuilt byte for byte.
The 1.2 GHz figures are those of sign-off run 10 (commit 0ad6710), which
release 1.4's release run repeated with the same layouts. A cell that names
another run says so, and "passed" marks a check that run 10 passed without
a figure in its record. The SRAM macros have a typical view
only, so every timing, power and leakage figure that includes them is an
estimate.

| Target | Requirement | 1.0 GHz, run 7 | 1.2 GHz, run 10 | Where |
|---|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz; 1.2 GHz (0.833 ns) | setup +25.0 ps tile, +135.5 ps top; flat +16.4 ps | +21.4 ps tile, +12.9 ps top; flat +16.8 ps | sign-off `slack`, `make flat-timing` |
| Scan shift | 100 MHz; release 1.3: top setup at least +65.6 ps (release 1.2's) | +78.8 ps top, flat +71.3 ps; all seven chains shift (17,466 flops) | +21.4 ps tile, **+3.2 ps** top, flat +7.4 ps | sign-off `slack`, `make check-scan-top` |
| Hold at FF | no violation; release 1.3: top at least +12.6 ps | +13.0 ps tile, +15.6 ps top; flat +14.0 ps | +12.0 ps tile, +8.9 ps top; flat +5.3 ps | sign-off `slack`, `make flat-timing` |
| Register clock | 250 MHz, asynchronous | met in every mode and corner | passed | sign-off `slack`, `crossings` |
| Multiplies per column per cycle | 2 | 2.0 (256 a cycle at 16 columns) | 2.0 | bench `test=workload` |
| Fill bus latency | exactly 2 cycles | 2 | passed | bench `test=workload`, goal `bench_fill_latency_cycles` |
| Bank read to accumulator update | at most 8 cycles | 6 | 7 | specification, Pipeline and 1.2 GHz grade |
| Starting utilization, tile | 58% | 58.73% without spares, spares 1.74% beside it | passed | `make tile-plan-check` |
| Starting utilization, top | 52% | 51.88% (scan netlist), spares 1.76% beside it | passed | `make top-plan-check` |
| Channels between tiles | at most 10 um | 5.08 um | passed | `make top-plan-check` |
| Fill stage 1 at its pins | within 5.4 um (specification, Top) | worst 3.9 um, 0 of 288 beyond | passed | `make top-plan-check` |
| SLVT cells | at most 28% per level | tile 4.4%, top 7.9% | tile 8.3%, top 14.5% | `make vt-check-tile vt-check-top` |
| Leakage at SS | tile at most 0.102 mW (release 1.0); grade beside release 1.3's | tile 0.0641 mW | tile 119.6 uW, top's own cells 1,287.8 uW | `make leakage-check`, `make leakage-1g2` |
| Power at the workload, TT | release 1.3: at most 109.69 mW (release 1.0); grade at most 143 mW (0.466 pJ a multiply) | top 108.58 mW with the tiles, tile 6.874 mW | top 141.43 mW (0.460 pJ), tile 9.616 mW | sign-off `power`, goal `power_mw` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.359%, top 2.01% (worst rail) | tile 0.308%, top 2.45% VSS, 2.23% VDD | sign-off `ir` |
| Die area | at most 2,989 and 49,591 um2; 3,371 and 53,276 um2 | 2,988.7 and 49,590.9 um2 (run 10) | 3,370.8 and 53,276.0 um2 | goal `die_area_um2` |
| Slew, capacitance, fanout | library limits | clean at both levels | passed | sign-off `electrical` |
| DRC | no error beyond a stock block's | none at either level (the top's deck on a draw of its windows) | passed | sign-off `drc` |
| Equivalence, final netlist to RTL | proved | both levels | passed | sign-off `equiv`, `rtl` |
| Spare cells | about 1.5% of the standard-cell area | tile 1.62% of 1,711.4 um2, top 1.51% of 2,526.6 um2, as placed after routing | passed | `make spare-checks` |
| Layout revision in `ID` | base layers in bits 15:12, metal in 11:8 | 0x4D58_1010 | 0x4D58_2010 | bench `test=registers`, goal `bench_id_register` |
| `ERROR.empty_drain` after a `DRAIN` that follows reset | set (release 1.2 on) | `ERROR` reads 0x2 | passed | goal `bench_error_after_empty_drain` |
| Slice registers on their sites after routing | all | 1,536 of 1,536 | passed | `make tile-slice-check` |
| North and south tile pins | within one track | 516 pairs 0.000 um apart in the DEF and the LEF | passed | `make tile-pin-check` |
| Sign-off | SIGNOFF PASS at every level | PASS at both, `signoff/pending` empty (runs 7 and 8) | PASS at all four levels, `signoff/pending` empty | `signoff/`, run records |

## Status

Both grades are **signed off** and released as release 1.4 (commit
b0395ff). Its release run, `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout, gave SIGNOFF PASS under the release bars at `mxu_tile`,
`mxu_top`, `mxu_tile_1g2` and `mxu_top_1g2`, with `signoff/pending` empty,
every project check passing, the 1.0 GHz views equal to release 1.3's
manifest and the grade's to `runs/release_1_4_1g2.manifest`
(`runs/release_1_4.rst`). Its layouts and figures are those of sign-off
run 10 (`runs/grade_6_signoff_10.rst`). The 1.0 GHz levels are release
1.3's, signed off in sign-off runs 7 and 8
(`runs/signoff_7_release_1_3.rst`, `runs/signoff_8_release_1_3.rst`).

Release 1.5, a power recovery of both grades as their next base layers
(`ID` 0x4D58_3010 and 0x4D58_4010), is in work on main and is not released.
Its RTL and flow are in, with the outlines and pins of release 1.4 held by
`make lef-check`, and its routed trials (`runs/power_2_trials.rst`) give:

| | 1.0 GHz | 1.2 GHz |
|---|---|---|
| tile at the workload, TT | 6.874 -> 6.569 mW | 9.616 -> 8.895 mW |
| own logic at the workload (target) | 65.51 -> 63.14 mW (61.58) | 90.02 -> 84.40 mW (84.63) |
| own logic at the second activity | 38.90 -> 37.93 mW | 53.09 -> 50.86 mW |
| tile leakage at SS (release 1.4) | 0.0630 mW (0.0641) | 0.1315 mW (0.1196) |

The 1.0 GHz power and energy targets are missed and the grade tile's
leakage at SS is over release 1.4's, each in `signoff/pending` with its cause
and best trial. Release 1.4's baseline at both activities is
`runs/power_1_baseline.rst`. Sign-off run 11 on 99a7b62
(`runs/power_3_signoff_11.rst`) gave SIGNOFF PASS at `mxu_tile_1g2` and
`mxu_top_1g2` with the grade's targets met, and also left open the view check of the
top's `reg_req` (0.35 ps outside its window); the tile's hold goal, the
moved top pins and the missing second-activity folder that it found are
mended, the first in a routed trial only.

Open, none of them a sign-off item (`doc/releases.rst` gives the causes):

- The grade top's shift setup is +3.2 ps on `rst_n` to `u_regs.rdata_q`,
  under the +10 ps aim. Fixing the reset buffers at their pins gave
  +30.5 ps but took the fill inputs' setup to +4.8 ps, so run 10's layout
  was kept (`runs/grade_7_shift_reset.rst`).
- The grade's flat hold at FF is +5.3 ps on the fill inputs, under the
  +8 ps aim, where the top's sign-off reads +8.9 ps.
- The grade top's drop misses its 2.3% aim on VSS (2.45%).
- Five mutant survivors of the command engine have no proof
  (`make survivor-proofs`: four undecided, one that differs only after a
  reset below the minimum) and no testbench check yet.
- No check models the joint switching of a gate's inputs, and the
  testbench cannot see one request-side synchronizer stage fewer.
- The grade top's 4,902 hold cells draw about 0.6 mW.
- The top's DRC deck runs on 107 of the die's 533 windows.
- CI took 27.7 minutes on the release commit, against the 20-minute aim.

## Build and check

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the sign-off command `signoff`, which judges each level. The
synthesis, layout, simulation and equivalence tools, their versions and
which of them runs each step are given in `tools/README.rst`.

    make tile top        # both levels to GDS and their timing views
    make tile-1g2 top-1g2  # STEP-1g2 runs any make step on the 1.2 GHz grade
    make handoff         # every view of both levels into build/handoff, with a manifest
    make handoff-1g2     # the grade's views into build/handoff_1g2
    make sim             # every bench run in the simulator
    make ci              # the test command: the checks that CI runs
    make signoff         # every level of both grades to GDS, the sign-off command on each, and the own checks

`make ci` runs the model's tests and, under the sign-off command, the
bench, coverage (100% of lines, 99% of branches) and mutants of all four
levels. Two mutant draws aimed at the command block (`make ci-mutants-cmd`)
and at the grade's pipeline (`make ci-mutants-1g2-pipe`) must land on that
logic and catch every mutant there. CI also runs the testbench's failure
cases (`make bench-faults`), the flows through placement of both 1.0 GHz
levels and of the grade's tile with their floorplan and scan checks, the
spare check, the placed tile's equivalence proof at each grade, the early
sign-off run of each placed level, the placed netlists' scan shift and
reset checks, the failure cases of these checks, of the leakage check and
of the timer comparison, and every bench run in the simulator. The
steps run in three lanes side by side at 6, 4 and 5 threads (`CI_LANES`
and `CI_STEPS_*` in the Makefile), and each step's log is kept in
`build/ci/logs`. CI took 27.7 minutes from a clean checkout of b0395ff,
beside the release run.

`make signoff` builds and judges all four levels in sequence, the 1.0 GHz
levels first, with the project's own checks of each. It holds each grade's
rebuilt views to its release's manifest (`make base-views-check`,
`runs/release_1_3.manifest` and `runs/release_1_4_1g2.manifest`) and runs
the view check of each top. `make timer-compare`
sets the slack of every end as the layout stages read it beside sign-off's,
a report for the run records and not a check. The run took 114.4 minutes on
eleven threads (release 1.4's release run). Make `build/` a link to a
roomy disk before a long run.

    make spare-checks                     # each level's spare and revision cells as placed
    make survivor-proofs                  # the command engine's mutant survivors at the ports
    make check-views check-views-faults   # the top's abstract and timing views against the routed block
    make leakage leakage-check            # each level's leakage, and the tile's against 0.102 mW
    make integration-figures TOP_POWER_REPORT=build/mxu_top/signoff/report.json

The last one writes the generated tables of `doc/integration.rst` from the
views and reports of a run (`make integration-figures-1g2` writes the
grade's, in `doc/integration_1g2`). The view check runs in `make signoff`
and not in CI, and the survivor proofs (about an hour on four threads) in
neither.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | the RTL, one module per file; the self-checking testbench; the reference model |
| `constraints/` | SDC of each level and grade, for functional and scan shift modes |
| `flow/` | one script per layout stage for each level, driven by make |
| `tools/` | everything that names a tool, and the note on which tool runs each step |
| `tests/` | the gate-level scan and reset benches, the view check and the failure cases of each check |
| `signoff/` | the sign-off configuration and limits of each level, the aimed mutant draws and the list of open items |
| `doc/` | the specification, the interface note, the integration note, the design review and the release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Releases

The repository holds no tags. Each release is named by its commit and
builds from it. `doc/releases.rst` gives each release's changes, what is
signed off, what was given away and what stays open.

| Release | Commit | Summary | Release run | Signed off in |
|---|---|---|---|---|
| 1.4 | b0395ff | the 1.2 GHz grade beside release 1.3 | `runs/release_1_4.rst` | sign-off run 10 (0ad6710), layouts equal in the release run |
| 1.3 | dd4a46e | new base layers with release 1.2's fix in the RTL | `runs/release_1_3_final.rst` | sign-off run 8 (cf2359c), layouts equal to run 7 (d07eedd) |
| 1.2 | d74d215 | `ERROR.empty_drain` as a metal fix on release 1.1's top | `runs/release_1_2.rst` | sign-off run 5 (7f19cb6); fixed top open on two `tool:` goals |
| 1.1 | 4499d2f | spare cells and a metal revision in `ID` | `runs/release_1_1.rst` | sign-off run 4 (80d846e) |
| 1.0 | 2a9d7b5 | first release of both levels | `runs/release_1_0.rst` | sign-off run 3 (3de5384) |
