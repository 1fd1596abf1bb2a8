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

The figures are those of sign-off run 13 on main (commit f2779b9;
`runs/leaf_clock_signoff_13.rst`), whose tiles and 1.0 GHz top are run 12's
layouts byte for byte (`runs/early_start_signoff_12.rst`). Both grades carry
release 1.5's power recovery and the mended compute engine, and are not
released: release 1.4's signed-off figures are in
`runs/release_1_4.rst`. A cell that names another run says so. The SRAM
macros have a typical view only, so every timing, power and leakage figure
that includes them is an estimate.

| Target | Requirement | 1.0 GHz, run 13 | 1.2 GHz, run 13 | Where |
|---|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz; 1.2 GHz (0.833 ns); setup aim +10 ps at every level | setup +22.0 ps tile, +69.6 ps top; flat +21.9 ps | +18.1 ps tile, +15.4 ps top; flat +11.6 ps | sign-off `slack`, `make flat-timing` |
| Scan shift | 100 MHz; release 1.3: top setup at least +65.6 ps | +75.2 ps top, flat +82.2 ps | +18.5 ps top, flat +15.7 ps | sign-off `slack`, `make flat-timing` |
| Hold at FF | no violation; aim +8 ps at every level | +14.0 ps tile, +16.2 ps top; flat +11.0 ps | +9.2 ps tile, +11.4 ps top; flat +11.4 ps | sign-off `slack`, `make flat-timing` |
| Joint switching of a gate's inputs | not modelled by sign-off | not read (the tile's stages keep the default) | **flat -53.2 ps at SS** (open, `signoff/pending`) | `make flat-timing-joint-1g2` |
| Register clock | 250 MHz, asynchronous | met in every mode and corner | met | sign-off `slack`, `crossings` |
| Multiplies per column per cycle | 2 | 2.0 (256 a cycle at 16 columns) | 2.0 | bench `test=workload` |
| Fill bus latency | exactly 2 cycles | 2 | 2 | goal `bench_fill_latency_cycles` |
| Bank read to accumulator update | at most 8 cycles | 6 | 7 | specification, Pipeline and 1.2 GHz grade |
| Starting utilization, tile | inside the plan check's window (57% to 59%) | 57.30% (CI on f2779b9) | 57.27% (CI on f2779b9) | `make tile-plan-check` |
| Starting utilization, top | 52% | 51.92% | 51.99% | `make top-plan-check` |
| Channels between tiles | at most 10 um | 5.08 um | 5.08 um | `make top-plan-check` |
| Fill stage 1 at its pins | within 5.4 um (specification, Top) | worst 3.91 um, 0 of 288 beyond | worst 3.91 um | `make top-plan-check` |
| SLVT cells | at most 28% per level | tile 3.6%, top 7.4% | tile 10.6%, top 11.9% | `make vt-check-tile vt-check-top` |
| Leakage at SS | not above release 1.4's (0.0641 and 1.2233 mW; 0.1196 and 1.2878 mW) | tile 0.0623 mW, top's own cells 1.2091 mW | **tile 0.1315 mW** (open), top's own 1.2593 mW | `make power-check` |
| Power at the workload, TT | release 1.5: at most 104.65 and 136.04 mW | **top 106.55 mW** (open), tile 6.571 mW, own logic 63.44 mW | top 135.83 mW, tile 8.895 mW, own logic 84.43 mW | sign-off `power`, `make power-check` |
| Energy of the workload | release 1.5: at most 679.09 and 736.98 nJ | **691.40 nJ** (open), 6,443 cycles | 735.89 nJ, 6,446 cycles | goal `workload_energy_nj` |
| SRAM macros' estimate | not above 43.07 and 51.41 mW | **43.106 mW** (open) | 51.399 mW | `make power-check` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.263%, top 1.99% (VSS) | tile 0.283%, top 2.33% (VSS) | sign-off `ir` |
| Die area | at most 2,989 and 49,591 um2; 3,371 and 53,276 um2 | 2,988.7 and 49,590.9 um2 | 3,370.8 and 53,276.0 um2 | goal `die_area_um2` |
| Slew, capacitance, fanout | library limits | clean at both levels | clean at both levels | sign-off `electrical` |
| Clock slew | sign-off's 60 ps at TT | met | met (51.5 ps at worst) | sign-off `clocks` |
| DRC | no error beyond a stock block's | none at either level (the top's deck on a draw of its windows) | none | sign-off `drc` |
| Equivalence, final netlist to RTL | proved | both levels | both levels | sign-off `equiv`, `rtl` |
| Spare cells | about 1.5% of the standard-cell area | top 1.69% in its plan check; 240 and 346 spare and revision cells as placed | top 1.66%; as placed | `make spare-checks` |
| Layout revision in `ID` | base layers in bits 15:12, metal in 11:8 | 0x4D58_3010 | 0x4D58_4010 | goal `bench_id_register` |
| `ERROR.empty_drain` after a `DRAIN` that follows reset | set (release 1.2 on) | `ERROR` reads 0x2 | 0x2 | goal `bench_error_after_empty_drain` |
| Slice registers on their sites after routing | all | 1,504 of 1,504 | 1,712 of 1,712 | `make tile-slice-check` |
| North and south tile pins | within one track | 516 pairs 0.000 um apart in the DEF and the LEF | the same | `make tile-pin-check` |
| Outline and pins | release 1.4's | tile and top LEFs equal release 1.4's tables | equal | `make lef-check` |
| Sign-off | SIGNOFF PASS at every level | tile PASS; top OPEN on its power and energy goals | tile PASS; top PASS | `signoff/`, run record |

## Status

Both grades are **signed off** and released as release 1.4 (commit
b0395ff, `runs/release_1_4.rst`). Release 1.5, a power recovery of both
grades as their next base layers (`ID` 0x4D58_3010 and 0x4D58_4010), is in
work on main and is not released (`runs/power_1_baseline.rst`,
`runs/power_2_trials.rst`, `runs/power_3_signoff_11.rst`).

Main also mends two faults of the compute engine behind a `LOAD_B` (commit
cb710ff): a `COMPUTE` behind a one-beat `LOAD_B` read A for its first group
a cycle late, and a `COMPUTE` of one or two groups whose group 0 issued early
completed late. The bench's `slots` run holds both to the cycle
(`+test=early_start` runs its cases alone), and an aimed mutant draw
(`make ci-mutants-early`) puts 10 of 50 mutants on the new logic at each
grade and catches them. Both tops were laid out again with it (sign-off
run 12, `runs/early_start_signoff_12.rst`), and the grade top's routing
stage then moved one far leaf clock buffer of the drain entries to its
flops (commit f2779b9), which run 12 had failed on clock slew at TT.
Sign-off run 13 (`runs/leaf_clock_signoff_13.rst`) gave SIGNOFF PASS at
`mxu_tile`, `mxu_tile_1g2` and `mxu_top_1g2`, and OPEN at `mxu_top` on its
listed power and energy goals. Every project check passed but the
base-view check, which has no release 1.5 manifest yet, and the power
check, whose misses are listed.

Open (`signoff/pending` and the run records give the causes):

- The 1.0 GHz power, energy and SRAM estimate targets of release 1.5
  (106.55 mW, 691.40 nJ, 43.106 mW) and the grade tile's leakage at SS
  (0.1315 mW). The macros' accesses in the workload are the same before
  and after the compute engine's mend, so the SRAM estimate's rise comes
  from the layout; which part of it was not measured.
- The grade's stack timed with a gate's joint inputs switching together,
  the router's default that sign-off does not model, reads -53.2 ps at SS on
  the tiles' accumulators (`make flat-timing-joint-1g2`).
- `make base-views-check` has no release 1.5 manifests until a release run
  writes them.
- Five mutant survivors of the command engine have no proof
  (`make survivor-proofs`: four undecided, one that differs only after a
  reset below the minimum) and no testbench check yet. The aimed draw of
  the early start adds one that changes `STATUS` bit 1 in the cycle in
  which a load's last A beat is written. A `STATUS` read that samples that
  cycle shows it; the testbench has no such read yet.
- The testbench cannot see one request-side synchronizer stage fewer.
- The top's DRC deck runs on a draw of about a fifth of the die's windows.
- CI took 48.2 minutes on f2779b9 at the lowest priority beside sign-off
  run 13, against the 20-minute aim (27.7 minutes on release 1.4's commit).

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
levels. Three mutant draws aimed at the command block (`make ci-mutants-cmd`),
at the compute engine's early start (`make ci-mutants-early`) and at the
grade's pipeline (`make ci-mutants-1g2-pipe`) must land on that logic and
catch every mutant there. CI also runs the testbench's failure
cases (`make bench-faults`), a directed bench of one-group `COMPUTE`
commands with its failure case (`make one-group-check one-group-fault`),
the flows through placement of both 1.0 GHz
levels and of the grade's tile with their floorplan and scan checks, the
spare check, the placed tile's equivalence proof at each grade, the early
sign-off run of each placed level, the placed netlists' scan shift and
reset checks, the failure cases of these checks, of the leakage check and
of the timer comparison, and every bench run in the simulator. The
steps run in three lanes side by side at 6, 4 and 5 threads (`CI_LANES`
and `CI_STEPS_*` in the Makefile), and each step's log is kept in
`build/ci/logs`. CI took 48.2 minutes from a clean checkout of f2779b9 at
the lowest priority beside sign-off run 13 (27.7 minutes on b0395ff beside
release 1.4's release run).

`make signoff` builds and judges all four levels in sequence, the 1.0 GHz
levels first, with the project's own checks of each. It holds each grade's
rebuilt views to release 1.5's manifests (`make base-views-check`,
`runs/release_1_5.manifest` and `runs/release_1_5_1g2.manifest`, which a
release run writes and which do not exist yet, so the step fails) and runs
the view check of each top. `make timer-compare`
sets the slack of every end as the layout stages read it beside sign-off's,
a report for the run records and not a check. Sign-off run 13 took about
85 minutes for each grade from empty build folders, the two side by side on
seven threads each and beside CI: at 1.0 GHz 18 minutes for the tile's
layout, 20 for its sign-off, 3 for the top's layout, 28 for its sign-off
and 15 for the own checks. Make `build/` a link to a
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
| `tests/` | the gate-level scan and reset benches, the directed bench of one-group computes, the view check and the failure cases of each check |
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
