# Pollucite-MXU

Pollucite-MXU is the 2:4 structured-sparse INT8 outer-product unit of a
server CPU's matrix extension. It computes C += A x B for one four-core
cluster, with A compressed two values out of four along the reduction
dimension, dense B, and 8 x 16 accumulators of 32 bits. The block is
hardened in ASAP7 at 1.0 GHz as eight copies of one tile (`mxu_tile`, one
output row of 16 columns) under a top level (`mxu_top`) that holds eight
SRAM macros, the feeders, the command and load engines, the drain
collection, the register block and a 288-bit pass-through fill bus.

<img src="runs/mxu_top.png" alt="mxu_top after routing" height="420">

Release 1.3 lays both levels out anew from RTL that holds release 1.2's
fix (`ERROR.empty_drain`, `ID` 0x4D58_1010). Both levels are **signed
off**: `make signoff` from a clean checkout gave SIGNOFF PASS for `mxu_tile`
and `mxu_top` with `signoff/pending` empty and every project check passing
(sign-off runs 7 and 8, `runs/signoff_7_release_1_3.rst`,
`runs/signoff_8_release_1_3.rst`; run 8 rebuilt run 7's layouts and views
byte for byte) and in the release run of dd4a46e
(`runs/release_1_3_final.rst`). The release sections
below give releases 1.0 to 1.3.

A second speed grade at 1.2 GHz (`mxu_tile_1g2`, `mxu_top_1g2`) builds
from the same RTL and scripts beside release 1.3. Sign-off run 10 gave
SIGNOFF PASS at both grade levels and both 1.0 GHz levels in one
`make signoff` (1.2 GHz grade, below); the grade is not released yet.

## Targets

Figures come from sign-off run 7 (release 1.3), which run 8 repeated, unless a row says otherwise.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +25.0 ps tile, +135.5 ps top; flat +16.4 ps | sign-off `slack`, `make flat-timing` |
| Scan shift | 100 MHz; release 1.3: top setup at least +65.6 ps (release 1.2's) | setup +78.8 ps at the top, flat +71.3 ps; all seven chains shift (17,466 flops) | sign-off `slack`, `make check-scan-top` |
| Hold at FF | no violation; release 1.3: top at least +12.6 ps | +13.0 ps tile, +15.6 ps top; flat +14.0 ps | sign-off `slack`, `make flat-timing` |
| Register clock | 250 MHz, asynchronous | met in every mode and corner | sign-off `slack`, `crossings` |
| Multiplies per column per cycle | 2 | 2.0 (256 a cycle at 16 columns) | bench `test=workload` |
| Fill bus latency | exactly 2 cycles | 2 | bench `test=workload` |
| Bank read to accumulator update | at most 8 cycles | 6 | `doc/specification.rst`, Pipeline |
| Starting utilization, tile | 58% | 58.73% without spares, spares 1.74% beside it | `make tile-plan-check` |
| Starting utilization, top | 52% | 51.88% (scan netlist), spares 1.76% beside it | `make top-plan-check` |
| Channels between tiles | at most 10 um | 5.08 um | `make top-plan-check` |
| Fill stage 1 at its pins | within 5.4 um (specification, Top) | worst 3.9 um, 0 of 288 beyond | `make top-plan-check` |
| SLVT cells | at most 28% per level | tile 4.4%, top 7.9% | `make vt-check-tile vt-check-top` |
| Tile leakage at SS | at most 0.102 mW (release 1.0) | 0.0641 mW | `make leakage-check` |
| Power at the workload, TT | release 1.3: at most 109.69 mW (release 1.0) | tile 6.874 mW, top 108.58 mW with the tiles | sign-off `power` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.359%, top 2.01% (worst rail) | sign-off `ir` |
| Slew, capacitance, fanout | library limits | clean at both levels | sign-off `electrical` |
| DRC | no error beyond a stock block's | none at either level (the top's deck on a draw of its windows) | sign-off `drc` |
| Equivalence, final netlist to RTL | proved | both levels | sign-off `equiv`, `rtl` |
| Spare cells | about 1.5% of the standard-cell area | tile 1.62% of 1,711.4 um2, top 1.51% of 2,526.6 um2, all as placed after routing | `make spare-checks` |
| Layout revision in `ID` | base-layer revision in bits 15:12, metal in 11:8 | 0x4D58_1010 | bench `test=registers`, goal `bench_id_register` |
| `ERROR.empty_drain` after a `DRAIN` that follows reset | set (release 1.2 on) | `ERROR` reads 0x2 | bench, goal `bench_error_after_empty_drain` |
| Slice registers on their sites after routing | all | 1,536 of 1,536 | `make tile-slice-check` |
| North and south tile pins | within one track | 516 pairs 0.000 um apart in the DEF and the LEF | `make tile-pin-check` |
| Sign-off | SIGNOFF PASS at both levels | PASS at both, `signoff/pending` empty | `signoff/`, `runs/signoff_8_release_1_3.rst` |

## RTL freeze

The RTL is frozen as of commit a38d2de. At freeze the tile synthesizes to 10,359 cells (1,683 registers)
and the top's own logic to 8,989 cells. The outlines that the starting
utilization gives are:

| Level | Die | Core |
|---|---|---|
| `mxu_tile` (58%) | 94.608 x 31.590 um | 92.448 x 29.430 um |
| `mxu_top` (52% outside the stack) | 121.878 x 406.890 um | 119.718 x 404.730 um |

After freeze an RTL change needs a reason from a report, a review or a
failing test. One change followed: the top's scan ports grew from five to
seven chains (commit 87402cf), so that the top's own registers have chains
of their own and the tiles' chains run port to port, because sign-off's
`equiv` and `rtl` checks take inserted scan at ports only and failed on the
four rewired scan inputs of `u_tile_0`. The top's own logic then
synthesizes to 8,995 cells. A second change came with release 1.1: `ID`
has a metal revision field from tie cells that synthesis keeps (commit
1f9e93c), because that release asks for a fix path in the metal layers
alone. The top's own logic then synthesizes to 9,225 cells. The third came
with release 1.3 (commit e901eb5), which takes release 1.2's metal fix,
`ERROR.empty_drain`, into the RTL and sets `ID` to 0x4D58_1010, since that
release is a new layout of the base layers. The top's own logic then
synthesizes to 9,002 cells. Coverage of the benches (100% of lines, 99% of
branches) is held in CI.

## 1.2 GHz grade

The cluster's fast bin runs the unit at 1.2 GHz. The grade is a second
build of the same RTL with `MXU_GRADE_1G2` defined, as the levels
`mxu_tile_1g2` and `mxu_top_1g2` (`signoff/mxu_tile_1g2.toml`,
`signoff/mxu_top_1g2.toml`), in its own folders (`build/mxu_tile_1g2`,
`build/mxu_top_1g2`, `build/handoff_1g2`) from the same stage scripts, with
its settings in `flow/grade_1g2.mk`, `flow/tile/settings_1g2.tcl`,
`flow/top/settings_1g2.tcl` and `constraints/*_1g2_*.sdc`. `clk` is
0.833 ns; everything else is the 1.0 GHz grade's. The pipeline gains an
addend stage (bank read to accumulator update in 7 cycles), the drain has
12 credits, and `ID` reads 0x4D58_2010 (specification, 1.2 GHz grade).
Release 1.3 stays on main unchanged: without the define the RTL
synthesizes to its netlists byte for byte, and `make base-views-check`
holds the rebuilt 1.0 GHz views to release 1.3's manifest
(`runs/release_1_3.manifest`).

    make tile-1g2 top-1g2          # STEP-1g2 runs any make step on the grade
    make signoff                   # both grades, every level, and the own checks

The grade is **signed off** at commit 0ad6710: sign-off run 10, one
`make signoff` from a clean checkout, gave SIGNOFF PASS at all four levels,
`mxu_tile`, `mxu_top`, `mxu_tile_1g2` and `mxu_top_1g2`, with
`signoff/pending` empty, every own check passing and the 1.0 GHz views equal
to release 1.3's (`runs/grade_6_signoff_10.rst`). It is not a release; the
release of the grade is a later step.

The first full pass (sign-off run 9 on commit a32d7d8,
`runs/grade_2_first_pass.rst`) left both grade levels SIGNOFF OPEN. The
closure mended the testbench at the grade's clock ratio, traced the flat
miss to the flat check's timer and extraction (`runs/grade_3_flat.rst`),
rebuilt the top's grid for the grade's current (`runs/grade_4_drop.rst`),
cut the tile's clock power (`runs/grade_5_power.rst`) and set the fill
inputs' hold aim from routed trials. Placed timing at SS met the 5% bar at
both levels before routing (`runs/grade_1_placed.rst`).

### Grade RTL freeze

The grade's RTL is frozen as of commit d2a6b17 and did not change in the
closure. The tile's synthesis aims 15% inside the period
(`SYNTH_AIM = 0.85`); at 0.90 the tile no longer fits its frozen outline.

| Level | Cells at synthesis | Die | Core |
|---|---|---|---|
| `mxu_tile_1g2` (58%, 109 rows) | 11,603 (release 1.3: 10,359) | 106.704 x 31.590 um | 104.544 x 29.430 um |
| `mxu_top_1g2` (52% outside the stack) | 9,468 (release 1.3: 9,002) | 133.866 x 397.980 um | 131.706 x 395.820 um |

### Grade targets

Figures from sign-off run 10 (commit 0ad6710); run 9's in brackets.

| Target | Requirement | Run 10 (run 9) | Where |
|---|---|---|---|
| Compute clock at SS | 1.2 GHz (0.833 ns) | setup +21.4 ps tile, +12.9 ps top (+27.3); flat +16.8 ps (-33.6) | sign-off `slack`, `make flat-timing-1g2` |
| Scan shift | 100 MHz | setup +21.4 ps tile, **+3.2 ps** top (+29.8), flat +7.4 ps | sign-off `slack` |
| Hold at FF | no violation | +12.0 ps tile (+8.5), +8.9 ps top (+10.6), flat +5.3 ps | sign-off `slack` |
| Bank read to accumulator update | at most 8 cycles | 7 | specification, 1.2 GHz grade |
| Multiplies per column per cycle | 2 | 2.0 | bench `test=workload` |
| `ID` | 0x4D58_2010 | 0x4D58_2010 | goal `bench_id_register` |
| Power at the workload, TT | at most 143 mW (0.466 pJ a multiply) | 141.43 mW (143.01), 0.460 pJ; tile 9.616 mW (9.83) | sign-off `power`, goal `power_mw` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.308% (0.499%), top 2.45% VSS, 2.23% VDD (3.91%) | sign-off `ir` |
| Die area | at most 3,371 and 53,276 um2 | 3,370.8 and 53,276.0 um2 | goal `die_area_um2` |
| SLVT cells | at most 28% per level | tile 8.3%, top 14.5% | `make vt-check-tile-1g2 vt-check-top-1g2` |
| Leakage at SS | beside release 1.3's | tile 119.6 uW (146.4), top's own cells 1,287.8 uW with the SRAM estimate | `make leakage-1g2` |
| Sign-off | SIGNOFF PASS | PASS at all four levels | run 10 |

### What is closed and what is open

Closed: the testbench runs every run at both grades on the RTL and the
netlists (the `registers` race at any clock ratio, the acknowledge figure
derived from the two periods, the drain port's valid and ready rule, with
failure cases in `make bench-faults`), coverage and mutants of the grade
with every run, the top's drop under 2.5%, power under 143 mW and the
141.5 mW aim, the tile's drop under 0.45%, flat timing at SS and FF in both
modes, the fill inputs' setup and hold without an early clock branch (K3),
and one `make signoff` for all four levels. Review rows L1 to L8 are in
`doc/design_review.rst`.

Open, none of them a sign-off item:

- The grade top's shift setup at SS is +3.2 ps on `rst_n` to
  `u_regs.rdata_q` against the reset's 1.0 ns bound, under the +10 ps aim.
  It fell from +20.7 ps with the tile whose clock leaves cluster 32
  registers, so it was traded for the tile's clock power, and the ECO
  stage could not raise it.
- The grade's flat hold at FF reads +5.3 ps on the fill inputs, under the
  +8 ps aim, where the top's sign-off reads +8.9 ps: in the stack the port
  budgets' reference takes in the tiles' registers.
- The top's drop aim of 2.3% is missed on VSS (2.45%, south strip).
- The joint switching of a gate's inputs is modelled by no check.
- The top's 4,902 hold cells draw about 0.6 mW; the scan order of the
  drain entries, which carry a third of them, was not changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and SRAM models for the simulator |
| `model/` | the reference model of the unit and its tests |
| `constraints/` | SDC of each level, for functional and scan shift modes |
| `flow/` | one script per layout stage for each level, driven by make |
| `tools/` | the synthesis script, the tool hooks and the note on which tool runs each step |
| `tests/` | the scan shift and four-state reset benches of the gate-level netlists, the view check and the failure cases of each check |
| `signoff/` | the sign-off configuration and limits of each level of both grades, the mutant draws aimed at the command block and at the grade's pipeline, the grade's supply bumps, and the list of open items |
| `doc/` | the specification, the interface note, the integration note and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the sign-off command `signoff`, which judges each level. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`.

## Use

    make tile top        # both levels to GDS and their timing views
    make handoff         # every view of both levels into build/handoff, with a manifest
    make sim             # every bench run in the simulator
    make ci              # the test command: the checks that CI runs

`make ci` runs the model's tests, the bench, coverage and mutants of both
levels under the sign-off command, a mutant draw aimed at the command block
(`make ci-mutants-cmd`), which must land on the logic of
`ERROR.empty_drain` and catch every mutant there, the testbench's failure
cases on patched copies of the RTL at both grades (`make bench-faults`:
the clear of `ERROR.empty_drain` winning over the set, one acknowledge
synchronizer stage fewer, a drain that waits for `dr_ready` before it
offers a beat), the tile and top flows
through placement with their floorplan and scan checks (the moved stage 1
flop case among them) and the spare check with its failure case, the
tile's equivalence proof, the early sign-off run of each placed level, the
scan shift and reset checks of the placed netlists with their failure
cases, the failure cases of the leakage check and of the timer
comparison, and every bench run in the simulator. For the 1.2 GHz grade it
runs the bench, coverage and mutants of both grade levels with every run,
a mutant draw aimed at the grade's new pipeline (`make ci-mutants-1g2-pipe`),
which must land on its lines and catch every mutant there, the grade tile's
flow through placement with its plan check and equivalence proof, and its
early sign-off run. The steps run in three lanes side by side, at 6, 4 and
5 threads (`CI_LANES` in the Makefile); each step's log is kept in
`build/ci/logs` and shown when the step fails.
It took 25 minutes from a clean checkout of commit 0ad6710 (21 steps; the
layout lane is the longest, 25 minutes), beside a `make signoff` run.

    make signoff         # every level of both grades to GDS, the sign-off command on each, and the own checks

`make signoff` builds and judges all four levels in sequence, the 1.0 GHz
levels first. It took 111.5 minutes on twelve threads from a clean checkout
of 0ad6710 (sign-off run 10, with CI beside it); release 1.3's levels alone
took 39 minutes 12 seconds in sign-off run 7. The 1.0 GHz part's last step, `make timer-compare`, sets the
slack of every end as the tile's leakage recovery and the top's ECO stage
read it beside the sign-off run's (`build/*/reports/timer_vs_signoff.rpt`);
it is a report for the run records, not a check.
Make `build/` a link to a roomy disk before a long run.

    make spare-checks                     # each level's spare and revision cells as the spare step placed them
    make check-views check-views-faults   # the top's abstract and timing views against the routed block
    make leakage                          # each level's leakage at SS, TT and FF
    make leakage-check                    # the tile's leakage at SS against 0.102 mW
    make integration-figures TOP_POWER_REPORT=build/mxu_top/signoff/report.json

The last one writes the generated tables of `doc/integration.rst` from the
views and reports of a run. The view check is not part of CI.


## Releases

The repository holds no tags. Each release is named by its commit.

| Release | Commit | Release run | Signed off in |
|---|---|---|---|
| 1.0 | 2a9d7b5 | `runs/release_1_0.rst` | sign-off run 3 (3de5384) |
| 1.1 | 4499d2f | `runs/release_1_1.rst` | sign-off run 4 (80d846e) |
| 1.2 | d74d215 | `runs/release_1_2.rst` | sign-off run 5 (7f19cb6); fixed top open on two `tool:` goals |
| 1.3 | dd4a46e | `runs/release_1_3_final.rst` | sign-off run 8 (cf2359c), layouts equal to run 7 (d07eedd) |

Each release builds from its own commit: `make signoff` on a clean
checkout of it rebuilds its layouts, its views and, for release 1.2, the
metal fix with its own sign-off configuration (`make eco` builds the fix
alone there). Release 1.0 did so on this machine (`make signoff` on a
clean checkout of 2a9d7b5 gave `signoff: 10 passed, 0 failed` and the
figures of sign-off run 3, as `runs/signoff_4_clean_checkout.rst`
records). Main holds none of release 1.2's ECO build, since its patch
applies to release 1.1's RTL, which main no longer holds.

## Release 1.3

Release 1.3 is commit dd4a46e, the next base-layer revision: release 1.2's
fix is in the RTL, and both levels are laid out anew from it. Its release
run, `make tile top handoff signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, gave SIGNOFF PASS for both levels under the
release bars, every project check passing and the views of sign-off run 7
byte for byte (`runs/release_1_3_final.rst`). CI passed on the same commit. Both levels are signed off
in sign-off run 8 (`make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of cf2359c: SIGNOFF PASS for `mxu_tile` and `mxu_top`,
`signoff/pending` empty, every project check passing), which repeated the
layouts of sign-off run 7 (d07eedd) byte for byte. An earlier
candidate, 5948a10, left the top SIGNOFF OPEN on shift setup (+64.8 ps,
`runs/release_1_3.rst`).

What changed since 1.2:

- `ERROR.empty_drain` is in the command block's RTL, and `ID` reads
  0x4D58_1010: bits 15:12 are the base-layer revision and 11:8 the metal
  revision. The bench is release 1.2's bench, unchanged. Release 1.2's
  metal ECO, its patch and its sign-off configuration left main; release
  1.2 builds from d74d215.
- Top: every fill stage 1 flop stands at its pin (within 5.4 um, worst
  3.9 um, where release 1.1 had 63 flops beyond 10 um), which brought hold
  at FF from +5.5 to +15.6 ps. The flops are sized to `SDFHx2` in place
  at routing. The ECO stage repairs hold to 16 ps and setup to 66 ps, and
  moves hold cells that a failing setup path passes after a shared gate
  ahead of the gate's inputs that need them, which took shift setup from
  +64.8 to +78.8 ps (top run 10).
- Tile: the routing stage's setup repair no longer closes near misses
  (512 buffers in 1.1 for 1.4 ps on the B feedthrough ends), hold is
  repaired to 13 ps, every output port buffer drives its port alone, the B
  feedthrough buffer is held at `BUFx3`, and a leakage recovery stage swaps
  cells to a higher threshold voltage on the routed database. Leakage at
  SS fell from 0.141 to 0.0641 mW and power at the workload from 7.34 to
  6.874 mW.
- Power at the workload with the tiles is 108.58 mW (112.56 mW in 1.2,
  109.69 mW in 1.0).
- The tile's leakage recovery and the top's ECO stage write every end's
  slack, and `make timer-compare` sets them beside sign-off's.

What is signed off: both levels, with SIGNOFF PASS in sign-off runs 7 and 8.

Given away against 1.2: the tile's static drop rose from 0.341% to 0.359%
(limit 0.5%), because the B feedthrough buffers now stand under their pins
in the tile's top rows, 22 side by side in one row where release 1.2
spread them over six (`runs/signoff_7_release_1_3.rst`). Hold at FF at the
top is +15.6 ps, above release 1.2's +5.5 ps and release 1.0's +12.6 ps, but
with 4,511 hold cells, 1,154 more than release 1.1.

Open and weak points, beyond those of 1.2:

- The tile's scan enable tree keeps 170 buffers against 129 without
  spares. The spares act through global placement alone.
- The routing stage's reading of the fill inputs against sign-off, on
  which their 30 ps hold margin rests, is not measured again (design
  review H7).
- A second review of the ECO stage's move of hold cells and the timer
  comparison (design review J1 to J6) found no fault in the move. Its
  findings on the ECO floors, the comparison's stop conditions and the
  records are mended.
- The default mutant draw of the top puts no mutant on the new logic. CI's
  draw aimed at the command block puts one there, which the bench catches,
  and its four survivors are listed in the specification.

## Release 1.2

Release 1.2 is commit d74d215, a change of function of the top made in
metal only, on release 1.1's routed top, which make rebuilds unchanged from
the frozen `rtl/`, `tb/`, `model/` and scripts. Its release run,
`make tile top handoff signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, is recorded in `runs/release_1_2.rst`: SIGNOFF
PASS for the tile and release 1.1's top, the fixed top failing the release
bars only on the two goals that the frozen check miscounts, every project
check passing, and the views of all three equal to those of sign-off run 5.
CI passed on the same commit. The files and make targets that this section
names (`eco/`, `make eco`, `make eco-base-check`, `build/handoff_eco`) are
those of commit d74d215; main no longer holds them.

What changed since 1.1:

- `ERROR` bit 1, `empty_drain`, is set when the compute engine takes a
  `DRAIN` with no `COMPUTE` taken since reset or the previous `DRAIN`, and
  a write of 1 to bit 1 clears it alone. The metal revision is 1, so `ID`
  reads 0x4D58_0110. The interface note gives the rule and its cycle.
- The change of RTL, bench and model is `eco/release_1_2_rtl.patch`, which
  make applies to a copy in `build/eco/src`. The metal patch
  `eco/release_1_2_metal.tcl` rewires 4 spare flops and 17 spare gates of
  four north-band clusters and revision bit 0, one connection a line, and
  the ECO stage (`flow/top/metal_eco.tcl`) routes the changed nets anew on
  release 1.1's final database. Release 1.1's netlist had no write data
  bit 1 beyond the port, so two of the four flops carry it to the compute
  domain.
- The fixed top has its own sign-off configuration
  (`signoff/mxu_top_eco.toml`) with the locked limits, a frozen table from
  release 1.1's final layout and its own goals. The tile is unchanged, and
  its views and release 1.1's top's are equal byte for byte to release
  1.1's (`make eco-base-check`). The fixed top's views are in
  `build/handoff_eco`: its abstract is unchanged, and its GDS, netlist,
  parasitics, timing views, constraints and spare map are new.

What is signed off: the tile and release 1.1's top, with SIGNOFF PASS in
sign-off run 5. The fixed top passed every check of the command (29) but
the two goals that the frozen check miscounts, which stand in
`signoff/pending` as `tool:` rows, and every project check on it passed
(spare check with the used cells, scan shift through the longer chains,
four-state reset, flat timing, SLVT share).

Given away against 1.1 in the fixed top: 2.2 ps of shift setup on the path
into `addr_hold_q[3]`, 0.6 ps on `dr_valid`, 0.4 ps of setup and 0.2 ps of
hold on fill inputs that the fix does not touch, and 13 ps of worst slew,
on the unbuffered 75 um net from `empty_drain_q`'s flop to its read gate.
The run record gives each with its cause.

Open and weak points, beyond those of 1.1:

- The two goal rows of the frozen check's count (`tool:`). Tried again
  with the sign-off command's version 1.6d on a clean build of d74d215,
  they count 1 and 1 as before (`runs/release_1_2_tool_rows.rst`).
- The default mutant draw of the patched top lands no mutant on the new
  lines; three draws aimed at the command block did, and the bench killed
  all three, but those ran in scratch configurations.
- Chains 4 and 6 each gained one inverting flop, so a tester's description
  of release 1.1's chains no longer holds for them (integration note).
- The two margins given away in 1.1, top hold at FF on `fill_in[145]` and
  the tile's leakage at SS, need a new placement and stay as they were.

## Release 1.1

Release 1.1 is commit 4499d2f. Its release run,
`make tile top handoff signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, is recorded in `runs/release_1_1.rst`: SIGNOFF
PASS at both levels, the figures of sign-off run 4, and views equal byte
for byte to those built on run 4's layout. CI passed on the same commit.

What changed since 1.0:

- Both levels carry fixed clusters of spare cells for a fix in the metal
  and via layers alone: 16 clusters of 15 cells in each tile and 22 at the
  top, about 1.5% of each level's standard-cell area. A spare step places
  them before global placement, and `make spare-checks` holds them as
  placed. `make handoff` adds each level's spare map to the views.
- `ID` has an 8-bit metal revision in bits 15:8 (0 in this release), set by
  eight tie pairs beside the register port. It reads 0x4D58_0010 as
  before. The RTL carries it as `METAL_REVISION` in `mxu_release_pkg`, from
  which the bench and the model take it.
- The bench now checks how soon a compute-register access is acknowledged
  after a reset of the bridge's register end, which kills the last
  surviving mutant of the top's control draw (`idle` of the bridge with its
  register-end reset held at 1).
- The specification has a section on engineering changes, and the design
  review has its cases E1 to E5.

What is signed off: both levels, with SIGNOFF PASS in sign-off run 4 and
in the release run, every project check passing, and nothing in
`signoff/pending`.

Given away against 1.0: hold at FF at the top fell from +12.6 to +5.7 ps,
on the fill input `fill_in[145]`, whose stage 1 flop stands 60 um from its
pin in both releases (the run record gives the detail). The tile's leakage
at SS rose by 38%, from a larger setup repair at routing. Every other
timing margin grew or stayed.

Open and weak points, beyond those of 1.0:

- No metal fix had been made yet, so the ECO flow that uses a spare was
  described but not exercised. Release 1.2 exercised it.
- The cause of the larger scan enable tree with the tile's clusters on
  the group lines was not found; the clusters stand 3 um east of them.
- Whether the top's south cluster moved the hold buffer of `fill_in[145]`
  was not traced.

## Release 1.0

Release 1.0 is commit 2a9d7b5. Its release run,
`make tile top handoff signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, is recorded in `runs/release_1_0.rst`, and its
hand-off views are described in `doc/integration.rst`.

What is signed off: both levels, `mxu_tile` and `mxu_top`, with SIGNOFF
PASS in sign-off run 3 and in the release run, and every project check
passing (flat timing of the hierarchy, scan shift through every chain,
four-state reset, plan checks, SLVT shares, slice sites and pin pairs).
Nothing is open in `signoff/pending`.

Known weak points of release 1.0, which release 1.1 keeps unless its
section says otherwise:

- Mutant survivors without a test that can reach them: bit 3 of the two
  4-bit command counters (`u_load.ahead_q[3]`, `u_cmd.loads_open_now[3]`),
  a tile's `product_shift_q` set during reset, and mutants that hold
  `scan_en` or `test_mode`, which the scan shift check of the netlists
  exercises instead. The specification lists them with the bench's gaps
  (no scan capture or `test_mode` reset bypass in the bench, resets shorter
  than the minimum, the 2^32 wrap of the counters).
- The SRAM macros have a typical view only, so every timing, power and
  leakage figure that includes them is an estimate.
- The sign-off DRC deck at the top runs on a draw of 107 of the die's 533
  windows, not the whole die.
- The layout stages before the ECO stage time on the router's own
  extraction, which reads long nets faster than sign-off does. The fill
  inputs therefore keep a hold margin of 40 ps, set from measurements on
  this layout rather than derived. The ECO stage and sign-off extract with
  OpenROAD.
- The ECO stage changed nothing in the signed-off layouts. It was seen to
  repair scratch copies with margin taken out, but a tile changed by it has
  not yet been taken through its views and the top's rebuild.
- Why a fill run routed at 0.16 um shows less slew at sign-off than one at
  the minimum width, at the same extracted resistance, was not traced
  (design review F2).
- The view check allows the top's timing model to read up to 15 ps worse
  than the routed block, because the model takes a port's worst data
  arrival and its registers' earliest clock separately.
- The design is about 88,000 cells at all levels, far below the
  requirements' estimate of about 220,000. By the plan's rule the column
  count stayed at 16 and the estimate was corrected.
