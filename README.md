# Pollucite-MXU

Pollucite-MXU is the 2:4 structured-sparse INT8 outer-product unit of a
server CPU's matrix extension. It computes C += A x B for one four-core
cluster, with A compressed two values out of four along the reduction
dimension, dense B, and 8 x 16 accumulators of 32 bits. The block is
hardened in ASAP7 at 1.0 GHz as eight copies of one tile (`mxu_tile`, one
output row of 16 columns) under a top level (`mxu_top`) that holds eight
SRAM macros, the feeders, the command and load engines, the drain
collection, the register block and a 288-bit pass-through fill bus.

<img src="runs/mxu_top_place.png" alt="mxu_top after placement" height="420">

The design is **not signed off yet**. The tile passes its sign-off run
(SIGNOFF PASS, `runs/tile_4_signoff_pass.rst`). The top is placed at full
size on its floorplan and is being taken through routing, and its open
items are listed in `signoff/pending` as they appear.

## Targets

Figures of the tile come from its sign-off run at commit be40450, and
figures of the top from its placement at commit 49219d8, with ideal clocks
and estimated parasitics.

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | tile +29.0 ps setup and +10.2 ps hold (FF) at sign-off; top +48.6 ps at placement | `runs/tile_4_signoff_pass.rst`, `runs/top_1_placement.rst` |
| B broadcast across eight tiles | in one cycle | +248 ps at placement (tile views) | `runs/top_1_placement.rst` |
| Multiplies per column per cycle | 2 | 2.0 (256 a cycle at 16 columns) | bench `test=workload` |
| Fill bus latency | exactly 2 cycles | 2 | bench `test=workload` |
| Bank read to accumulator update | at most 8 cycles | 6 | `doc/specification.rst`, Pipeline |
| Starting utilization, tile | 58% | 57.79% (scan netlist) | `make tile-plan-check` |
| Starting utilization, top | 52% | 51.87% (scan netlist) | `make top-plan-check` |
| Channels between tiles | at most 10 um | 5.08 um | `make top-plan-check` |
| SLVT cells | at most 28% per level | tile 13.3% routed, top 4.2% placed | `flow/check_vt.py` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.468%, top not measured yet | tile sign-off |
| Slice registers on their sites after routing | all | 1,536 of 1,536 | `make tile-slice-check` |
| North and south tile pins | within one track | 516 pairs 0.000 um apart in the routed DEF and the LEF | `make tile-pin-check` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top not run yet | `signoff/` |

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

    make tile top        # both levels through placement
    make sim             # every bench run in the simulator
    make ci              # the test command: the checks that CI runs

`make ci` runs the model's tests, the bench and mutants of both levels
under the sign-off command, the tile and top flows through placement with
their floorplan and scan checks, the tile's equivalence proof and the early
sign-off run of each placed level. It takes about six minutes on four
threads. Make `build/` a link to a roomy disk before a long run.
