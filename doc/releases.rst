Pollucite-MXU releases
======================

The repository holds no tags, so each release is named by its commit. Each
release builds from its own commit: ``make signoff`` on a clean checkout of
it rebuilds its layouts, its views and, for release 1.2, the metal fix with
its own sign-off configuration (``make eco`` builds the fix alone there).
Release 1.0 did so on this machine: ``make signoff`` on a clean checkout of
2a9d7b5 gave ``signoff: 10 passed, 0 failed`` and the figures of sign-off
run 3, as ``runs/signoff_4_clean_checkout.rst`` records. Main holds none of
release 1.2's ECO build, since its patch applies to release 1.1's RTL,
which main no longer holds.

Release 1.4
-----------

Release 1.4 is commit b0395ff. Its release run,
``make signoff THREADS=11 SIGNOFF_FLAGS=--release`` from a clean checkout of
that commit with an empty build folder, gave SIGNOFF PASS under the release
bars at ``mxu_tile`` (27 checks), ``mxu_top`` (29), ``mxu_tile_1g2`` (27)
and ``mxu_top_1g2`` (29), ``record`` included, with ``signoff/pending``
empty and all 31 steps passing, in 114 minutes (``runs/release_1_4.rst``).
The 1.0 GHz views equal release 1.3's manifest, the grade's views equal
``runs/release_1_4_1g2.manifest``, and the final DEFs and netlists of all
four levels equal those of sign-off run 10. CI passed on the same commit
in 27.7 minutes.

Release 1.4 adds the 1.2 GHz grade beside release 1.3, which it keeps
unchanged. Before the release run the grade was signed off at commit
0ad6710 in sign-off run 10 (``runs/grade_6_signoff_10.rst``). One
``make signoff`` from a clean checkout gave SIGNOFF PASS at all four
levels, ``mxu_tile``, ``mxu_top``, ``mxu_tile_1g2`` and ``mxu_top_1g2``,
with ``signoff/pending`` empty, every project check passing and the
1.0 GHz views equal to release 1.3's.

The release run's figures equal those of sign-off run 10 (0ad6710) at
every level:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top``
     - ``mxu_tile_1g2``
     - ``mxu_top_1g2``
   * - Setup at SS, functional and shift
     - +25.0, +25.0 ps
     - +135.5, +78.8 ps
     - +21.4, +21.4 ps
     - +12.9, +3.2 ps
   * - Hold at FF
     - +13.0 ps
     - +15.6 ps
     - +12.0 ps
     - +8.9 ps
   * - Power at the workload, TT
     - 6.874 mW
     - 108.58 mW
     - 9.616 mW
     - 141.43 mW
   * - Static drop, worst rail
     - 0.359%
     - 2.01%
     - 0.308%
     - 2.45%
   * - Die area
     - 2,988.7 um2
     - 49,590.9 um2
     - 3,370.8 um2
     - 53,276.0 um2

Flat timing (setup at SS functional and shift, hold at FF): +25.4, +70.4
and +13.1 ps at 1.0 GHz, +16.8, +7.4 and +5.3 ps for the grade.

What changed since 1.3:

- The 1.2 GHz grade is a second build of the same RTL with
  ``MXU_GRADE_1G2`` defined, as the levels ``mxu_tile_1g2`` and
  ``mxu_top_1g2`` (``signoff/mxu_tile_1g2.toml``,
  ``signoff/mxu_top_1g2.toml``). They build in their own folders
  (``build/mxu_tile_1g2``, ``build/mxu_top_1g2``, ``build/handoff_1g2``)
  from the same stage scripts, with the grade's settings in
  ``flow/grade_1g2.mk``, ``flow/tile/settings_1g2.tcl``,
  ``flow/top/settings_1g2.tcl`` and ``constraints/*_1g2_*.sdc``. ``clk`` is
  0.833 ns, and the other clocks, the port delays and the corners are the
  1.0 GHz grade's. The pipeline gains an addend stage (bank read to accumulator
  update in 7 cycles), the drain has 12 credits, and ``ID`` reads
  0x4D58_2010 (specification, 1.2 GHz grade).
- Without the define the RTL synthesizes to release 1.3's netlists byte
  for byte, and ``make base-views-check`` holds the rebuilt 1.0 GHz views
  to release 1.3's manifest (``runs/release_1_3.manifest``).
- The testbench takes the amendments of design review rows L1 to L3 and
  runs every run at both grades on the RTL and the netlists. The
  ``registers`` run's empty-drain race holds at any clock ratio (L1), the
  least acknowledge is derived from the two periods (L2), and every run
  checks the drain port's valid and ready rule (L3). ``make bench-faults``
  holds the failure cases of each.
- The grade top has its own power grid for the grade's current
  (``runs/grade_4_drop.rst``, design review L4): an M5 pair in the west
  band, VDD on the westmost M9 strap, VDD inward on the M7 pairs over the
  tiles and 21-cut V6 arrays, each behind a grade setting. Its drop fell
  from 3.91% in sign-off run 9 to 2.45%.
- The grade tile's clock tree has leaf clusters of up to 32 registers,
  where the tree builder's own held about 16. Its clock buffers fell from
  113 to 100 and its clock power from 1.25 to 1.10 mW
  (``runs/grade_5_power.rst``, design review L6).
- The flat check times each input of a gate alone, as sign-off does, and
  reads each level's final wires as OpenROAD extracts them from the DEF,
  as sign-off and the ECO stages do (``runs/grade_3_flat.rst``, design
  review L7). The grade's flat functional setup at SS went from -33.6 to
  +16.8 ps, and at 1.0 GHz the check reads the tile's multiply path within
  0.4 ps of the tile's own sign-off.
- The fill inputs' hold aim at the grade top is 16.0 ps, set from routed
  trials on the grade's final tile, and the fill inputs meet setup and hold
  without an early clock branch (design review K3).
- One ``make signoff`` builds and judges all four levels in sequence, and
  CI runs in three lanes side by side (design review L8).
- Each grade's hand-off is held to its release's manifest, and the view
  check of each top runs in ``make signoff``. The integration note has the
  grade's generated tables (``doc/integration_1g2``), its drop against the
  3% limit on each rail, the flat check's port reference and the reset
  pins' rules in scan test (design review M1, M3).
- ``make survivor-proofs`` holds the command engine's mutant survivors to
  the unpatched top at its ports (design review M2).

The grade's RTL is frozen as of commit d2a6b17 and did not change in the
closure. The tile's synthesis aims 15% inside the period
(``SYNTH_AIM = 0.85``). At 0.90 the tile no longer fits its frozen outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Die
     - Core
   * - ``mxu_tile_1g2`` (58%, 109 rows)
     - 11,603 (release 1.3: 10,359)
     - 106.704 x 31.590 um
     - 104.544 x 29.430 um
   * - ``mxu_top_1g2`` (52% outside the stack)
     - 9,468 (release 1.3: 9,002)
     - 133.866 x 397.980 um
     - 131.706 x 395.820 um

What is signed off: the 1.0 GHz levels of release 1.3 and both grade
levels, with SIGNOFF PASS in sign-off run 10 and in the release run.

Given away and open, none of them a sign-off item:

- The grade top's shift setup at SS is +3.2 ps on ``rst_n`` to
  ``u_regs.rdata_q[19]`` against the 1.0 ns bound of the reset crossing,
  under the +10 ps aim. It read +29.8 ps in sign-off run 9 and +20.7 ps
  with the new grid on run 9's tile, and fell to +3.2 ps with the tile
  whose clock leaves cluster 32 registers. It was traded for the tile's
  0.21 mW of clock power, and the ECO stage's setup repair could not raise
  it. The grade's flat shift setup, +7.4 ps, is the same path. One attempt
  at its cause on the top alone, the reset buffers fixed at their pins, gave
  +30.5 ps but took the fill inputs' functional setup to +4.8 ps, so run
  10's layout was kept (``runs/grade_7_shift_reset.rst``, design review
  M1). The integration note gives a tester's rules for the reset pins.
- The grade's flat hold at FF is +5.3 ps on the fill inputs, under the
  +8 ps aim, where the top's sign-off reads +8.9 ps. In the stack the
  reference of the port budgets takes in the tiles' registers too.
- The top's drop is 2.45% on VSS in the south strip, against the 2.3% aim
  and within its 2.5% share. VDD reads 2.23%.
- The joint switching of a gate's inputs is modelled neither by sign-off
  nor by the flat check.
- An RTL copy with one request-side synchronizer stage fewer in the
  register bridge is not visible to the testbench at either grade. The
  copy with one acknowledge stage fewer fails at both (design review L2).
- The grade top's 4,902 hold cells draw about 0.6 mW. The scan order of
  the drain entries, which carry a third of them, was not changed.
- The 1.0 GHz tile's scan enable tree keeps 170 buffers against 129
  without spares, as in release 1.3. The grade tile's took 67 at placement
  in sign-off run 9, counted the same way, and the cause of the difference
  was not traced.
- Five survivors of the command engine's mutant draws have no proof:
  ``compute_oldest[0]`` in both selects, bit 3 of ``load_pos_now`` and
  ``a_read[1]`` in ``a_enable[1]`` are undecided, and ``rst_n`` in the
  reset of ``ready_q`` differs at ``cmd_ready`` after a reset of one cycle,
  below the minimum (specification, Verification). Their testbench checks
  wait for the next change of the locked testbench. Five survivors of the
  grade's aimed draw are listed but not analysed.
- CI took 27.7 minutes on the release commit beside the release run,
  against the 20-minute aim.

Release 1.3
-----------

Release 1.3 is commit dd4a46e, the next base-layer revision: release 1.2's
fix is in the RTL, and both levels are laid out anew from it. Its release
run, ``make tile top handoff signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, gave SIGNOFF PASS for both levels under the
release bars, every project check passing and the views of sign-off run 7
byte for byte (``runs/release_1_3_final.rst``). CI passed on the same
commit. Both levels are signed off in sign-off run 8
(``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of cf2359c:
SIGNOFF PASS for ``mxu_tile`` and ``mxu_top``, ``signoff/pending`` empty,
every project check passing), which repeated the layouts of sign-off run 7
(d07eedd) byte for byte. An earlier candidate, 5948a10, left the top
SIGNOFF OPEN on shift setup (+64.8 ps, ``runs/release_1_3.rst``).

What changed since 1.2:

- ``ERROR.empty_drain`` is in the command block's RTL, and ``ID`` reads
  0x4D58_1010. Bits 15:12 are the base-layer revision and 11:8 the metal
  revision. The bench is release 1.2's bench, unchanged. Release 1.2's
  metal ECO, its patch and its sign-off configuration left main, and
  release 1.2 builds from d74d215.
- Top: every fill stage 1 flop stands at its pin (within 5.4 um, worst
  3.9 um, where release 1.1 had 63 flops beyond 10 um), which brought hold
  at FF from +5.5 to +15.6 ps. The flops are sized to ``SDFHx2`` in place
  at routing. The ECO stage repairs hold to 16 ps and setup to 66 ps. It
  also moves hold cells that a failing setup path passes after a shared
  gate ahead of the gate's inputs that need them, which took shift setup
  from +64.8 to +78.8 ps (top run 10).
- Tile: the routing stage's setup repair no longer closes near misses
  (512 buffers in 1.1 for 1.4 ps on the B feedthrough ends), hold is
  repaired to 13 ps, every output port buffer drives its port alone, the B
  feedthrough buffer is held at ``BUFx3``, and a leakage recovery stage
  swaps cells to a higher threshold voltage on the routed database.
  Leakage at SS fell from 0.141 to 0.0641 mW and power at the workload
  from 7.34 to 6.874 mW.
- Power at the workload with the tiles is 108.58 mW (112.56 mW in 1.2,
  109.69 mW in 1.0).
- The tile's leakage recovery and the top's ECO stage write every end's
  slack, and ``make timer-compare`` sets them beside sign-off's.

What is signed off: both levels, with SIGNOFF PASS in sign-off runs 7
and 8.

Given away against 1.2: the tile's static drop rose from 0.341% to 0.359%
(limit 0.5%), because the B feedthrough buffers now stand under their pins
in the tile's top rows, 22 side by side in one row where release 1.2
spread them over six (``runs/signoff_7_release_1_3.rst``). Hold at FF at
the top is +15.6 ps, above release 1.2's +5.5 ps and release 1.0's
+12.6 ps, but with 4,511 hold cells, 1,154 more than release 1.1.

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

Release 1.2
-----------

Release 1.2 is commit d74d215, a change of function of the top made in
metal only, on release 1.1's routed top, which make rebuilds unchanged from
the frozen ``rtl/``, ``tb/``, ``model/`` and scripts. Its release run,
``make tile top handoff signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, is recorded in ``runs/release_1_2.rst``. It gave
SIGNOFF PASS for the tile and release 1.1's top, the fixed top failing the
release bars only on the two goals that the frozen check miscounts, every
project check passing, and the views of all three equal to those of
sign-off run 5. CI passed on the same commit. The files and make targets
that this section names (``eco/``, ``make eco``, ``make eco-base-check``,
``build/handoff_eco``) are those of commit d74d215, and main no longer
holds them.

What changed since 1.1:

- ``ERROR`` bit 1, ``empty_drain``, is set when the compute engine takes a
  ``DRAIN`` with no ``COMPUTE`` taken since reset or the previous
  ``DRAIN``, and a write of 1 to bit 1 clears it alone. The metal revision
  is 1, so ``ID`` reads 0x4D58_0110. The interface note gives the rule and
  its cycle.
- The change of RTL, bench and model is ``eco/release_1_2_rtl.patch``,
  which make applies to a copy in ``build/eco/src``. The metal patch
  ``eco/release_1_2_metal.tcl`` rewires 4 spare flops and 17 spare gates
  of four north-band clusters and revision bit 0, one connection a line,
  and the ECO stage (``flow/top/metal_eco.tcl``) routes the changed nets
  anew on release 1.1's final database. Release 1.1's netlist had no
  write data bit 1 beyond the port, so two of the four flops carry it to
  the compute domain.
- The fixed top has its own sign-off configuration
  (``signoff/mxu_top_eco.toml``) with the locked limits, a frozen table
  from release 1.1's final layout and its own goals. The tile is
  unchanged, and its views and release 1.1's top's are equal byte for
  byte to release 1.1's (``make eco-base-check``). The fixed top's views
  are in ``build/handoff_eco``. Its abstract is unchanged, and its GDS,
  netlist, parasitics, timing views, constraints and spare map are new.

What is signed off: the tile and release 1.1's top, with SIGNOFF PASS in
sign-off run 5. The fixed top passed every check of the command (29) but
the two goals that the frozen check miscounts, which stand in
``signoff/pending`` as ``tool:`` rows, and every project check on it
passed (spare check with the used cells, scan shift through the longer
chains, four-state reset, flat timing, SLVT share).

Given away against 1.1 in the fixed top: 2.2 ps of shift setup on the path
into ``addr_hold_q[3]``, 0.6 ps on ``dr_valid``, 0.4 ps of setup and 0.2 ps
of hold on fill inputs that the fix does not touch, and 13 ps of worst
slew, on the unbuffered 75 um net from ``empty_drain_q``'s flop to its
read gate. The run record gives each with its cause.

Open and weak points, beyond those of 1.1:

- The two goal rows of the frozen check's count (``tool:``). Tried again
  with the sign-off command's version 1.6d on a clean build of d74d215,
  they count 1 and 1 as before (``runs/release_1_2_tool_rows.rst``).
- The default mutant draw of the patched top lands no mutant on the new
  lines. Three draws aimed at the command block did, and the bench killed
  all three, but those ran in scratch configurations.
- Chains 4 and 6 each gained one inverting flop, so a tester's description
  of release 1.1's chains no longer holds for them (integration note).
- The two margins given away in 1.1, top hold at FF on ``fill_in[145]``
  and the tile's leakage at SS, need a new placement and stay as they
  were.

Release 1.1
-----------

Release 1.1 is commit 4499d2f. Its release run,
``make tile top handoff signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, is recorded in ``runs/release_1_1.rst``. It gave
SIGNOFF PASS at both levels, the figures of sign-off run 4, and views equal
byte for byte to those built on run 4's layout. CI passed on the same
commit.

What changed since 1.0:

- Both levels carry fixed clusters of spare cells for a fix in the metal
  and via layers alone: 16 clusters of 15 cells in each tile and 22 at the
  top, about 1.5% of each level's standard-cell area. A spare step places
  them before global placement, and ``make spare-checks`` holds them as
  placed. ``make handoff`` adds each level's spare map to the views.
- ``ID`` has an 8-bit metal revision in bits 15:8 (0 in this release), set
  by eight tie pairs beside the register port. It reads 0x4D58_0010 as
  before. The RTL carries it as ``METAL_REVISION`` in ``mxu_release_pkg``,
  from which the bench and the model take it.
- The bench now checks how soon a compute-register access is acknowledged
  after a reset of the bridge's register end, which kills the last
  surviving mutant of the top's control draw (``idle`` of the bridge with
  its register-end reset held at 1).
- The specification has a section on engineering changes, and the design
  review has its cases E1 to E5.

What is signed off: both levels, with SIGNOFF PASS in sign-off run 4 and
in the release run, every project check passing, and nothing in
``signoff/pending``.

Given away against 1.0: hold at FF at the top fell from +12.6 to +5.7 ps,
on the fill input ``fill_in[145]``, whose stage 1 flop stands 60 um from
its pin in both releases (the run record gives the detail). The tile's
leakage at SS rose by 38%, from a larger setup repair at routing. Every
other timing margin grew or stayed.

Open and weak points, beyond those of 1.0:

- No metal fix had been made yet, so the ECO flow that uses a spare was
  described but not exercised. Release 1.2 exercised it.
- The cause of the larger scan enable tree with the tile's clusters on
  the group lines was not found. The clusters stand 3 um east of them.
- Whether the top's south cluster moved the hold buffer of
  ``fill_in[145]`` was not traced.

Release 1.0
-----------

Release 1.0 is commit 2a9d7b5. Its release run,
``make tile top handoff signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, is recorded in ``runs/release_1_0.rst``, and its
hand-off views are described in the integration note.

What is signed off: both levels, ``mxu_tile`` and ``mxu_top``, with SIGNOFF
PASS in sign-off run 3 and in the release run, and every project check
passing (flat timing of the hierarchy, scan shift through every chain,
four-state reset, plan checks, SLVT shares, slice sites and pin pairs).
Nothing is open in ``signoff/pending``.

Known weak points of release 1.0, which release 1.1 keeps unless its
section says otherwise:

- Mutant survivors without a test that can reach them: bit 3 of the two
  4-bit command counters (``u_load.ahead_q[3]``,
  ``u_cmd.loads_open_now[3]``), a tile's ``product_shift_q`` set during
  reset, and mutants that hold ``scan_en`` or ``test_mode``, which the scan
  shift check of the netlists exercises instead. The specification lists
  them with the bench's gaps (no scan capture or ``test_mode`` reset bypass
  in the bench, resets shorter than the minimum, the 2^32 wrap of the
  counters).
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
  repair scratch copies with margin taken out, but a tile changed by it
  has not yet been taken through its views and the top's rebuild.
- Why a fill run routed at 0.16 um shows less slew at sign-off than one at
  the minimum width, at the same extracted resistance, was not traced
  (design review F2).
- The view check allows the top's timing model to read up to 15 ps worse
  than the routed block, because the model takes a port's worst data
  arrival and its registers' earliest clock separately.
- The design is about 88,000 cells at all levels, far below the
  requirements' estimate of about 220,000. By the plan's rule the column
  count stayed at 16 and the estimate was corrected.

RTL freeze
----------

The RTL of the 1.0 GHz grade is frozen as of commit a38d2de. At freeze the
tile synthesizes to 10,359 cells (1,683 registers) and the top's own logic
to 8,989 cells. The outlines that the starting utilization gives are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``mxu_tile`` (58%)
     - 94.608 x 31.590 um
     - 92.448 x 29.430 um
   * - ``mxu_top`` (52% outside the stack)
     - 121.878 x 406.890 um
     - 119.718 x 404.730 um

After freeze an RTL change needs a reason from a report, a review or a
failing test. Three changes followed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Release
     - Change and reason
     - Top's own logic at synthesis
   * - 87402cf
     - 1.0
     - The top's scan ports grew from five to seven chains, so that the
       top's own registers have chains of their own and the tiles' chains
       run port to port. Sign-off's ``equiv`` and ``rtl`` checks take
       inserted scan at ports only and failed on the four rewired scan
       inputs of ``u_tile_0``.
     - 8,995 cells
   * - 1f9e93c
     - 1.1
     - ``ID`` has a metal revision field from tie cells that synthesis
       keeps, because that release asks for a fix path in the metal layers
       alone.
     - 9,225 cells
   * - e901eb5
     - 1.3
     - Release 1.2's metal fix, ``ERROR.empty_drain``, is taken into the
       RTL, and ``ID`` is set to 0x4D58_1010, since that release is a new
       layout of the base layers.
     - 9,002 cells
