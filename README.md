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

The design is **not signed off**. In the last `make signoff` run from a
clean checkout (commit a38d2de, `runs/signoff_2_clean_checkout.rst`) the
tile gave SIGNOFF PASS and the top SIGNOFF OPEN. The top's open items, each
with its figure, are in `signoff/pending`: static IR drop over its 2.5%
share, 105 V6 spacing markers in the supply via stacks, four fill runs over
the 320 ps slew limit, and four rewired scan inputs of `u_tile_0` that the
sign-off command cannot take as inserted scan (a `tool:` row, with the scan
shift check standing in).

## Targets

Figures come from the sign-off run above unless a row says otherwise.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +20.8 ps tile, +51.9 ps top; flat +11.1 ps | sign-off `slack`, `make flat-timing` |
| Hold at FF | no violation | +9.7 ps tile, +11.6 ps top; flat +12.0 ps | sign-off `slack`, `make flat-timing` |
| Register clock | 250 MHz, asynchronous | met in every mode and corner | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | met; every chain shifts | sign-off `slack`, `make check-scan-top` |
| Multiplies per column per cycle | 2 | 2.0 (256 a cycle at 16 columns) | bench `test=workload` |
| Fill bus latency | exactly 2 cycles | 2 | bench `test=workload` |
| Bank read to accumulator update | at most 8 cycles | 6 | `doc/specification.rst`, Pipeline |
| Starting utilization, tile | 58% | 58.01% (scan netlist) | `make tile-plan-check` |
| Starting utilization, top | 52% | 51.86% (scan netlist) | `make top-plan-check` |
| Channels between tiles | at most 10 um | 5.08 um | `make top-plan-check` |
| SLVT cells | at most 28% per level | tile 10.9%, top 7.7% | `make vt-check-tile vt-check-top` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.300%, top 4.13% (open) | sign-off `ir` |
| Slew, capacitance, fanout | library limits | tile clean; top 4 fill runs at up to 483 ps (open) | sign-off `electrical` |
| Slice registers on their sites after routing | all | 1,536 of 1,536 | `make tile-slice-check` |
| North and south tile pins | within one track | 516 pairs 0.000 um apart in the DEF and the LEF | `make tile-pin-check` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top OPEN | `signoff/` |

## RTL freeze

The RTL is frozen as of commit a38d2de; it has not changed since commit
2f1c985. At freeze the tile synthesizes to 10,359 cells (1,683 registers)
and the top's own logic to 8,989 cells. The outlines that the starting
utilization gives are:

| Level | Die | Core |
|---|---|---|
| `mxu_tile` (58%) | 94.608 x 31.590 um | 92.448 x 29.430 um |
| `mxu_top` (52% outside the stack) | 121.878 x 406.890 um | 119.718 x 404.730 um |

After freeze an RTL change needs a reason from a report, a review or a
failing test. Coverage of the benches (100% of lines, 99% of branches) is
held in CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and SRAM models for the simulator |
| `model/` | the reference model of the unit and its tests |
| `constraints/` | SDC of each level, for functional and scan shift modes |
| `flow/` | one script per layout stage for each level, driven by make |
| `tools/` | the synthesis script, the tool hooks and the note on which tool runs each step |
| `tests/` | the scan shift and four-state reset benches of the gate-level netlists |
| `signoff/` | the sign-off configuration and limits of each level, and the open items |
| `doc/` | the specification, the interface note and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the sign-off command `signoff`, which judges each level. The
synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`.

## Use

    make tile top        # both levels to GDS and their hand-off views
    make sim             # every bench run in the simulator
    make ci              # the test command: the checks that CI runs

`make ci` runs the model's tests, the bench, coverage and mutants of both
levels under the sign-off command, the tile and top flows through placement
with their floorplan and scan checks, the tile's equivalence proof, the
early sign-off run of each placed level, the scan shift and reset checks of
the placed netlists with their failure cases, and every bench run in the
simulator. It takes about nine minutes on four threads.

    make signoff         # every level to GDS, the sign-off command on each, and the own checks

`make signoff` took 11 minutes 37 seconds on six threads from a clean
checkout. Make `build/` a link to a roomy disk before a long run.
