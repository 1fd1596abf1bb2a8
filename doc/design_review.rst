Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second
reading of the plan later added cases D1 and D2. Every case below was fixed
in the plan or in the specification before its RTL was written. The last
column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A COMPUTE ends, the unit idles and ``rst_n`` is held low. The column
       clock gates stay closed, so the accumulators keep the old C and the
       next drain returns old C plus A x B.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Bench runs ``reset_compute`` and ``reset_both`` (reset while idle
       with the gates closed, then compute and drain against the model).
       The sign-off gate-level runs of every bench run from random starts
       and from all ones.
   * - R2
     - With scan flops as reset synchronizers, ``rst_n`` reaches the logic
       only on later edges, so ports accept transfers while the reset pin
       is low, and the two ends of the register bridge enter reset up to
       9 ns apart.
     - high
     - Superseded by D1 and D2: both edges of each reset are taken on the
       clock by a two-flop synchronizer, the domain is in reset from that
       edge on, and the port handshakes are gated by the registered
       synchronized reset. Each end of the bridge is reset by either reset
       pin and acts on no toggle caused by the other end's reset.
     - Bench runs ``reset_compute``, ``reset_register``, ``reset_both``
       and ``random_reset``: each reset in mid-traffic and while idle, an
       access on each port in the first cycle after it ends, and a sweep of
       the reset over every cycle of a register access. The four-state
       reset check of the gate-level top (``make check-reset-top``).
   * - R3
     - With the conflict released only after the last read, each A
       ping-pong handover loses one or two issue slots (255 or 254
       multiplies per cycle), and a B reload costs 257 or 258 slots.
     - medium
     - Conflicts are judged at the bank ports with look-ahead from the
       counters. A load's first write lands in the cycle after the bank's
       last read, and a read in the cycle after the last write.
     - Bench runs ``workload`` (rate of exactly 256 multiplies a cycle)
       and ``slots`` (0 idle slots at each handover, 256 for a B reload).
   * - R4
     - With one in-order queue for both engines, a LOAD_A behind a DRAIN
       waits for the drain, and a block of 256 groups takes about 514
       cycles.
     - medium
     - Commands are dispatched in order within each engine. The listed
       conflicts are the only links between the engines.
     - Bench run ``drain_load``, with LOAD_A, COMPUTE, DRAIN blocks on
       alternating banks, which measures the overlap.
   * - R5
     - A DRAIN between computes waits for the last group and the whole
       shift, so it costs 38 slots instead of 32.
     - low
     - A drain shift is issued only when the drain buffer has room for its
       beat, and the next COMPUTE follows the last shift slot directly.
     - Bench run ``drain_stall``: COMPUTE, DRAIN, COMPUTE costs exactly 32
       slots, and ``dr_ready`` is dropped in every cycle of the overlap.
   * - R6
     - Scan stitching by location can end the ``reg_clk`` chain on the
       first stage of a synchronizer, which the crossing check fails.
     - low
     - Synchronizer stages are kept out of the scan swap, and the
       stitching keeps each chain's ends on ordinary registers.
     - The plan checks in CI (``make tile-plan-check``, ``make
       top-plan-check``) and the scan shift simulation through every chain
       (``make check-scan-tile``, ``make check-scan-top``).
   * - R7
     - A fill bit crosses about 406 um of minimum-width M7 with no
       repeater: about 334 ps of transition against 320 ps, and 73 fF
       against the flop's 46 fF.
     - medium
     - The strongest SLVT inverter drives each bit from its own track,
       one repeater per bit stands on reserved rows north of the stack, and
       the router lays the bus first, at the minimum width, because the
       double-width rule could not be routed over the stack. Each run
       keeps its own track (pins on their tracks and guides, top run 7),
       and the worst run reaches 243 ps at sign-off.
     - Slew and capacitance of the 288 fill nets in the top's timing
       reports and the sign-off electrical check.
   * - R8
     - With single feed points 50 um apart, the top's own drop is about
       2.7%, which fails a 2% share of the 3% budget.
     - medium
     - 0.5% inside the tile and 2.5% in the top, each bump modelled as the
       strap points under a 16 um pad.
     - The sign-off ``ir`` check at each level.
   * - R9
     - The scan swap grows a tile sized at 58% to about 60%, and the top's
       912 macro inputs need about 4,600 hold buffers that the cell
       estimate left out.
     - low
     - Outlines are sized from the scan netlist, and the hold buffers are
       carried in the top's cell budget.
     - The plan checks on the placed scan netlist of each level, which
       measure the starting utilization.
   * - D1
     - ``rst_n`` alone falls just before a ``reg_clk`` edge while an
       acknowledge is due. An asynchronously asserted bridge reset can be
       sampled by the acknowledge flop and the pending flop on different
       sides of the edge, which gives a second acknowledge after the reset,
       and ``reg_rst_n`` alone can start a spurious write into the compute
       domain.
     - high
     - Both edges of every reset are taken on the clock of the end that
       uses it. The register block keeps the access state and restarts an
       access that the bridge dropped, and each bridge end ignores toggle
       changes until both ends have been through reset.
     - Bench runs ``reset_compute``, ``reset_register`` and ``reset_both``,
       which assert each reset in every cycle of a register access and check
       one acknowledge per access and no unrequested write.
   * - D2
     - ``rst_n`` falls late in a ``clk`` cycle. A ready output gated by an
       asynchronously asserted synchronizer falls in mid-cycle, inside the
       core's 400 ps input budget, so the core and the unit can disagree on
       a transfer.
     - high
     - The reset's assertion is synchronized as well as its release, and
       the port outputs are gated by the registered result, so they change
       only after a ``clk`` edge.
     - Bench reset runs, which check that no transfer completes after a
       domain has entered reset. Sign-off timing of the ready and valid
       outputs, which start at registers.

Supply grid and scan chains of the top
--------------------------------------

An independent review of the changed sections of the specification and
the interface note (Power, Floorplan, Scan, Clocks and resets) worked cases
through the top's supply grid and its scan chains. The figures come from
top run 6 (``4_pdn.def``) and its sign-off ir run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Four fill runs reach 483 ps of slew against 320 ps, and the text
       leaves them open.
     - medium
     - Fill runs keep their tracks (top run 7), and the worst reaches
       243 ps.
     - Sign-off electrical (top run 7 and the release run).
   * - G2
     - The south strip's VSS is 1.6% by hand and 2.07% in sign-off, and
       the stated reason (the tiles' current left out) contradicts a mesh
       term that includes two tiles.
     - low
     - The reason is restated. The hand mesh term spreads the current over
       a bump's area (16 VSS bumps over 49,600 um2, R = 31 um, so the
       reviewer's 5,985 um2 a bump does not hold), while the analysis puts
       ``u_tile_7``'s 10.0 mA on one node 18 um north of the strip, at
       10.6 mV. The strip's worst pin is at 14.5 mV, that node's 10.6 mV
       and 3.9 mV of its own path.
     - Sign-off ir (VSS 2.07%, worst pin (62.99, 4.32)).
   * - G3
     - The band table adds the assumed macro power on top of the Liberty
       power, and the Power section says that the analysis uses 3 mW and
       1 mW alone.
     - low
     - The sentence was wrong, the table was not. The specification's
       limits set ``macro_mw`` to 3.0 and 1.0, which sign-off adds to each
       macro's Liberty power: its ir input carries 5.87 to 5.94 mW for each
       256x128 and 3.83 to 3.84 mW for each 256x32, as the table does. A
       ``macro_mw`` of 0.15 in the top's configuration cannot be set,
       because the included limits already set it (``signoff validate``:
       "already set, to another value, by an included file"). The index
       bank's hand term is recomputed with the six or seven stacks that
       meet its strap (0.81% instead of 0.43%). The 90% share holds
       (43.1 mW of macros and 56.0 mW of tiles in 110.0 mW).
     - Sign-off ir (macro row VDD 1.17%, VSS 0.96%).
   * - G4
     - M7 straps of 0.544 um against a width table said to allow only
       0.032 or 0.16 um.
     - low
     - Not a fault of the grid, but the Top section's sentence is
       incomplete. The technology LEF's M7 width table lists 0.032, 0.16,
       0.288, 0.416 and 0.544 um, and the deck's M7.W.2 and M7.W.3 allow
       up to 0.64 um and no even multiple of 0.032 um. The rule is given in
       the Power section.
     - Sign-off drc, two draws of 107 windows with no M7.W marker. The
       V6 cuts under the pairs give V6.M7.AUX.2 markers (342 in the first
       draw), a rule that stock blocks break too and that is not judged.
       The router's check with the technology LEF (sign-off routing).
   * - G5
     - The rail term takes one row for each rail, but adjacent rows share
       their rails, so it is half the true figure.
     - low
     - Each rail carries j x 0.54 um. The local terms are 0.17% and 0.23%
       (north and feeder bands), 0.60% (south strip) and 0.75% (fill
       repeater rows).
     - Sign-off ir.
   * - G6
     - The M5 pairs in the west column, east of the stack and in the
       macro channels have no listed path to M8.
     - low
     - The text was incomplete. Every one of them has M5-to-M8 stacks at
       each M8 crossing of its net: 49 and 50 on the west pair, 67 and 68
       east of the stack, 14 or 15 on each channel pair. None is fed
       through another pair. The via list now says so.
     - Sign-off grid (every net in one piece) and ir.
   * - G7
     - A fill run is about 400 um long, not 500 um.
     - low
     - The length is restated as about 400 um, the core's height.
     - Sign-off electrical and the fill run report of top run 7.
   * - S1
     - The interface note puts every port but the register port on
       ``clk``, but ``reg_rst_n``, ``scan_in[4]`` and ``scan_out[4]`` are
       on ``reg_clk``.
     - low
     - The ``clk`` and ``reg_clk`` rows list their ports, and the note
       gives the shift delays of the port constraints (400 ps, 1,600 ps
       for chain 4).
     - Sign-off slack in shift mode, and the gate-level scan shift check
       (``make check-scan-top``).
   * - S2
     - Chain lengths stand in both documents and move with the netlist.
     - low
     - The lengths stand in the specification's Scan table only, from the
       stitching reports. The interface note gives each chain's clock and
       the bound. The scan check reads the lengths from the stitching
       reports.
     - ``make check-scan-top``.

An independent review of the changed sections on the fill bus (the top's
floorplan and the timing budget) worked cases through its width and the
way each run keeps its track.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Top run 7 is named as the source of the minimum-width result
       (243 ps) and of the 0.16 um result (206 ps), which one database
       cannot both hold.
     - low
     - The 0.16 um result is a trial on the placement and guides of top
       run 7, routed again with the wide rule, and the text says so. Its
       run record gives both routings.
     - Run record of top run 7.
   * - F2
     - The 0.16 um run keeps the same resistance at sign-off but must carry
       more capacitance, so its slew cannot fall from 243 to 206 ps.
     - low
     - Not settled. Both figures are measured (sign-off electrical of each
       routing), but the run's capacitance was not compared between the
       two widths, so the cause of the lower slew is not known. The text
       says so and rests the width decision on routing (18.5% of the die
       over capacity) and setup (+19.6 against +62.4 ps), not on slew.
     - Run record of top run 7. Open as a weakness.
   * - F3
     - The run is longer than 400 um, since the budget gives 400 to 430 um
       for paths that span the stack alone, and the single repeater leaves
       the whole stack to the driver.
     - low
     - The run is about 400 um, the core's height (404.7 um), since the
       stack is 287.8 um tall (eight tiles of 31.6 um and seven channels of
       5 um). The segments are now given: about 292 um from the driver to
       the repeater, about 100 um on to stage 2. The 400 and 430 um rows of
       the budget are the plan's estimates for the B feeder and row launch
       paths, which run through the tiles and the west column. The first
       segment meets the slew limit at sign-off (worst 243 ps).
     - Sign-off electrical and the fill run report of top run 7.

Spare cells and metal revision
------------------------------

An independent review of the engineering-change section of the
specification, the ``ID`` register of the interface note and the structure
table worked cases through the cluster mix, the areas and places, and the
way a metal fix would use a spare and change the revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A fix uses a spare NAND2. Its inputs leave the tie, so the spare
       check, which requires every spare as the spare step left it, fails
       on every fix, and the not-to-be-touched mark keeps the ECO off the
       cell. A revision flip fails the same way.
     - high
     - A metal fix is an ECO script on the release database. It clears the
       mark of each spare it uses and lists those cells, and the spare
       check takes the list: listed cells keep master and place but may
       change their pins. A revision flip lists both cells of its pair.
     - ``flow/check_spares.py`` with a list, run on a copy of the tile's
       final map with one spare's pins rewired: fails without the list,
       passes with it, fails on a listed name that is no spare.
   * - E2
     - A fix raises ``METAL_REVISION`` in the package. Make then rebuilds
       the release's database from the changed RTL, so the base that the
       ECO edits is no longer the taped-out one.
     - medium
     - The package change is part of the ECO's patch in ``eco/``, applied
       to a copy. The release's RTL keeps its value, so make rebuilds the
       release's database unchanged, and the ECO's checks run on the
       patched copy.
     - Specification, Engineering changes. No metal fix has been made yet.
   * - E3
     - A used spare flop left with ``SE`` and ``SI`` on the tie is clocked
       but on no chain, against the full-scan target.
     - medium
     - Every used spare flop joins a chain of its own clock, and the scan
       shift check runs through the longer chain.
     - Specification, Engineering changes. No metal fix has been made yet.
   * - E4
     - A bit with a synchronous active-low reset and a load enable needs
       the inverted enable and the inverted ``QN`` (``SDFHx1`` has no
       ``Q``), two inverters, and the cluster had one.
     - low
     - The cluster has a second ``INVx2``: 15 cells, 6.43 um of row,
       1.74 um2.
     - Spare map of each level (``make spare-checks``).
   * - E5
     - ``mxu_seq`` and ``mxu_load`` are in no band of the top's split, so
       neither the split nor the reach can be checked for them.
     - low
     - Both are units of the north band. The text names them and gives
       each band's unit area behind the split.
     - Spare step report of the top (``reports/4_spares.rpt``).

Release 1.2 metal fix
---------------------

An independent review of release 1.2's change worked the new bit through
the ordering rules, reset, the register write and read paths, the metal
patch gate by gate against the patched RTL (exhaustively for each used
cluster), scan, the clock leaves, the timing of the new paths and the
frozen layers. It found no fault in the new logic or its gates. The faults
it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The reviewed patch in ``eco/`` changed the RTL alone. After reset a
       ``DRAIN`` makes ``ERROR`` read 0x2 and ``ID`` 0x4D58_0110, which the
       bench and model of release 1.1 do not expect, and the new logic had
       no test to kill its mutants.
     - medium
     - The patch carries the bench and model of release 1.2 with tests of
       the new bit (after reset, after a drain, after a compute, behind a
       queued compute, set and clear in one cycle, each bit's clear alone).
     - ``make ci-bench-mxu_top_eco``, ``make ci-model-eco`` at commit
       d74d215 (release 1.2); the bench and model in the RTL since
       release 1.3
   * - F2
     - The interface note had the first shift of every ``DRAIN`` one cycle
       after the take. A ``DRAIN`` that finds the engine idle is taken in
       cycle 5 and shifts first in cycle 7.
     - low
     - The note gives both cases.
     - Interface note, Register port
   * - F3
     - The note tied an issued group to the A bank read, which a cancelled
       early group 0 also makes.
     - low
     - An issued group is one that enters the stage after the A read
       uncancelled, as ``GROUPS`` counts. The bit is unaffected, since it
       is decided at the take of a ``COMPUTE``.
     - Interface note, Register port
   * - F4
     - The fix's sign-off configuration had no goal for ``ID`` and
       ``ERROR``, so a layout with revision bit 0 left on its tie-low
       failed only through equivalence.
     - low
     - Goals on the bench's figures: ``ID`` reads 0x4D58_0110 and
       ``ERROR`` reads 0x2 after a ``DRAIN`` that follows reset.
     - ``signoff/mxu_top_eco.toml``, goals, at commit d74d215; the same
       goals in ``signoff/mxu_top.toml`` since release 1.3
   * - F5
     - The fix renews no metal fill around its new wires.
     - low
     - The frozen top has no metal fill in its database; the flow places
       filler cells only, which stay. The GDS is streamed anew from the
       fixed database.
     - Sign-off ``drc`` and ``frozen`` of the fix
   * - F6
     - Chains 4 and 6 each gain one flop, and every flop inverts, so their
       end-to-end inversion changes. A tester's chain description of
       release 1.1 would then expect the wrong polarity.
     - low
     - The integration note gives each chain's length and inversion after
       the fix.
     - ``make eco-scan-check`` at commit d74d215, integration note

Release 1.3
-----------

An independent review of release 1.3 covered the roll-in of
``ERROR.empty_drain`` and the layout revision in ``ID``, the placement of
fill stage 1 at its pins with its plan check and hold repair, and the
tile's repair at routing and leakage recovery. We worked the new bit
through reset, scan and the register bridge and found it as the interface
note states. The ``ID`` reads 0x4D58_1010 in the package, the bench, the
reset check, the model and the top's netlist, which keeps the 16 tie cells
with bit 12 on its tie-high. The plan check cannot pass on a missing flop,
and the recovery swapped no driver of a clock net. Flat timing of top
run 8 with the tile of run 5 gave setup +14.3 ps at SS and hold +13.5 ps at
FF, with +261.1 ps on the B path through seven feedthroughs. The faults
below are the ones we could show. The second round of each level (tile
run 6, top run 9) and the ECO stage's floors came after this review and
were not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``signoff/pending`` is empty, but release 1.3's goals already fail
       on the runs on record. The tile's ``hold_slack_ns`` goal (at least
       0.0113) meets +10.1 ps in tile run 5, and the top's ``power_mw``
       goal (at most 109.69) meets 112.88 mW in top run 8. ``make
       signoff`` would give SIGNOFF FAIL on both goals with no entry to
       carry them.
     - high
     - The tile meets its hold goal (+13.0 ps) after the routing stage
       repairs hold to 13 ps, and the top its power goal (108.58 mW). The
       top's shift setup goal, missed by 0.8 ps, stands in
       ``signoff/pending`` with its figure and cause.
     - Sign-off run 6, ``signoff/pending``
   * - H2
     - The top's power goal cannot be met by mending the tile. Top run 8
       puts the top's own cells and macros at 54.13 mW. With tile run 5's
       7.068 mW the total is 54.13 + 8 x 7.068 = 110.67 mW, so the goal is
       still missed by 0.98 mW. Top run 8 says instead that the tile's
       own flow is mending 2.71 mW of the rise.
     - medium
     - The tile's B feedthrough buffers are held at ``BUFx3`` (tile
       6.874 mW) and the top's fill stage 1 flops are sized to ``SDFHx2``
       in place, which takes 0.28 mW off the fill drivers (top's own part
       53.59 mW). The top with its tiles reads 108.58 mW.
     - Sign-off run 6 ``power``, tile run 6, top run 9
   * - H3
     - The leakage recovery row of the specification says that the 12 ps
       hold margin keeps sign-off at +11.3 ps. The stage accepts any
       design hold down to min(12 ps, its starting figure) and lets a cell
       keep a lower slack that it had already. Tile run 5 entered the stage
       at +2.7 ps hold at FF in its timer and ended at +10.1 ps in
       sign-off. No stage of the tile aims at +11.3 ps, since routing
       repairs hold to 8 ps and the ECO stage to 2 ps.
     - medium
     - The routing stage repairs hold to 13 ps, so every register end
       enters the stage at 12 ps or more, and the specification's row
       says so. Sign-off reads +13.0 ps.
     - Tile run 6, sign-off run 6 ``slack``
   * - H4
     - The room kept beside the stage 1 flops does not survive placement.
       The specification says that each flop keeps the room of
       ``SDFHx4`` for a later change. In top run 8's ``8_final.def``, 65
       of the 288 flops have less than the 0.324 um that ``SDFHx1`` needs
       to grow to ``SDFHx4``, counting the free space on both sides
       (``fill_q[0]``, ``[11]``, ``[55]``, ``[66]`` and ``[77]`` have none,
       with ``hold5327``, ``hold5320``, ``hold5209``, ``hold5158`` and
       ``hold5153`` beside them). In ``5_place.def`` no flop is short of
       room. The reserve is used only where the placement script searches
       for a flop's site, and later cells can still fill it.
     - low
     - The claim is dropped. The specification says that the room lasts
       until global placement only, and that the routing stage's sizing to
       ``SDFHx2`` lets the legalizer move the neighbours.
     - Specification, Top; plan check on the final layout (worst
       3.9 um)
   * - H5
     - The integration note still says that bits 15:8 of ``ID`` hold the
       metal revision, 0x00 in release 1.1 and 0x01 in release 1.2. It
       gives neither 0x4D58_1010 nor the rule of a base nibble and a metal
       nibble, and its table of what software sees stops at release 1.2.
       The README's row for ``ID`` does the same. Software that takes
       ``ID[15:8]`` = 0x01 to mean that ``ERROR.empty_drain`` is present
       reads release 1.3 (0x10) as a part without it.
     - medium
     - The integration note and the README give the nibble rule,
       0x4D58_1010, and how software tells whether ``ERROR.empty_drain``
       exists.
     - Integration note, Spares and layout revision
   * - H6
     - Documents name targets that main no longer has. The README and the
       integration note name ``make eco``, ``eco-flat-timing``,
       ``eco-scan-check`` and ``eco-base-check``, and each one stops with
       "No rule to make target". Cases F1, F4 and F6 above give
       ``ci-bench-mxu_top_eco``, ``ci-model-eco``, ``eco-scan-check`` and
       ``signoff/mxu_top_eco.toml`` as their coverage, and all of these
       were removed. The comment in ``signoff/mxu_top_cmd.toml`` names
       ``flow/check_mutant_draw.py``, but the check is
       ``tests/mutants/check_draw.py``.
     - low
     - The README and the integration note point release 1.2's targets
       to commit d74d215, the cases F1, F4 and F6 name their coverage
       there, and the configuration's comment names
       ``tests/mutants/check_draw.py``.
     - README, integration note, this table
   * - H7
     - The recovery's margins rest on figures that no run record gives:
       the stage's timer read register ends at most 0.13 ps (setup) and
       0.54 ps (hold) above sign-off, and ``b_out`` 24.33 to 24.38 ps
       below it, over 3,378 register ends and 532 port ends of release
       1.1's tile. No record gives the command, the table or the run. The
       one record that can be compared disagrees: after the recovery, tile
       run 5 reads ``b_out`` at +1.2 ps in the stage and +25.3 ps in
       sign-off, which is 24.1 ps apart. The same applies to the 6.2 ps
       that the top's fill margin of 30 ps rests on.
     - low
     - Mended for the tile's leakage recovery and the top's ECO stage:
       each writes every end's slack, and ``make timer-compare``, the last
       step of ``make signoff``, sets them beside the sign-off run's, end by
       end. In sign-off run 7 the recovery read register ends at most
       0.56 ps (setup at SS) and 0.10 ps (hold) above sign-off, and
       ``b_out`` 23.88 to 23.96 ps below it at SS; the specification's
       margins table gives both the release 1.1 figures and these. The
       routing stage's reading of the fill inputs (the 6.2 ps) was not
       measured again.
     - Sign-off run 7 record; ``make timer-compare``; the routing stage's
       fill figure open

Release 1.3, last change
------------------------

An independent review of the last change to release 1.3 (commits d07eedd
and 53e380b) covered the ECO stage's move of hold cells ahead of a shared
gate, the stage timers' end tables with ``flow/timer_compare.py``, and the
records of top run 10 and sign-off run 7. We worked the move through the
routed top of sign-off run 7 (``7_eco.odb`` on its own extraction, both
modes, two threads), calling the stage's own procedures. Timed this way,
the top gives the ECO report's figures after the stage (shift setup
+77.18 ps, hold at FF +16.34 ps). The move did no harm there. We raised
its setup aim to 250, 400, 700 ps and then without bound, which took
in up to 315 ends with a row of hold cells after a gate that drives nothing
else. No move left an end under 16 ps of hold at FF or with less setup
than before. Each input was
read, the tile macros' too, whose clock pin carries the launch path (hold
+63.4 ps through ``u_tile_1/clk`` to ``u_drain.words_q[25]``). The cells'
delay was the same through every input of each gate. Hold at SS never fell
under the aim where hold at FF stayed above it. The report lists the two
removed and the one added cell, and their nets were routed again. Top
run 10 and sign-off run 7 give byte for byte the same ECO report, end
table and ``8_final.def``. The faults below are the ones we could show.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The top's floors do not keep release 1.3's goals. ``flow/top/eco.tcl``
       sets ``hold_floor 14`` and ``setup_floor 64`` (lines 25 and 26), and
       ``flow/eco.tcl`` repairs only when the stage's worst slack is under
       the floor (lines 452, 461 and 471). The goals are +12.6 ps of hold
       and +65.6 ps of shift setup. The setup floor sits 1.6 ps under its
       goal, so a stage that reads 64.0 to 65.6 ps repairs nothing, and
       only a pessimistic timer on that end saves the goal. Sign-off run
       7's own end table shows the stage reading near-critical ends above
       sign-off. ``u_load.high_q[175]`` reads 19.65 ps of hold at FF in the
       stage and 17.95 ps in sign-off (+1.70), and ``u_load.high_q[506]``
       reads +1.80. Shift setup on
       ``u_reg_bridge.u_rst_sync_reg.sync_stage1`` reads 195.11 ps against
       194.42 ps (+0.70). An end that the stage leaves at 14.0 ps would
       sign off near 12.3 ps. Run 7 met the goal only because hold repair
       was triggered (worst 9.0 ps) and aimed at 16 ps. The floors' comment
       still rests on a single end of sign-off run 6 for each floor.
     - medium
     - Each repair now runs wherever the stage reads under its aim
       (``flow/eco.tcl``), and the top's setup floor is 65 ps, so the aims
       are 16 and 67 ps. With the largest optimism of the end tables of
       runs 7 and 8 on cell ends (2.07 ps of hold at FF, 0.9 ps of setup at
       SS on ends under 8 ns), an end at its aim signs off at +13.9 and
       +66.1 ps or more. The comment and the specification, ECO stage, give these
       figures.
     - Sign-off run 8
   * - J2
     - ``make timer-compare`` can pass with nothing compared. Each case
       below exits 0 (inputs from sign-off run 7's build):

       * With the shift lines taken out of ``7_eco_ends.tsv``, the report
         has no shift section.
       * With one line for each mode, corner and check, it reports
         "1 ends in both, 0 in the stage alone, 13707 in sign-off alone".
       * A pattern that matches no end gives a count of 0. Sign-off run
         7's own tile report shows ``b_in*  0`` in all six sections, and
         53e380b dropped the pattern without making the script fail.
       * With the slacks written in ns, register ends come out 248.57 to
         15.62 ps below sign-off.
       * Run 7's top table against sign-off run 6's timing folder reports
         ``addr_hold_q[2]`` 25.16 ps apart.

       It is counted among the 13 passed steps of ``make signoff`` and is
       the coverage of review case H7. Yet it has no case that shows it
       failing on a bad input.
     - low
     - The script stops on a mode, corner or check that the stage table
       lacks, on a sign-off end that the stage did not time, on a pattern
       that matches no end, on a median difference over 25 ps and on a
       stage table written after the sign-off run's ``report.json``, which
       the target now depends on. The tile's ``b_in*`` pattern is gone.
       Tables that lie on the stage's side alone (the tile's functional
       scan inputs) are counted, not failed.
     - ``make timer-compare-fault`` (CI), a table without FF; sign-off
       run 8
   * - J3
     - The report's "register ends" include macro pins.
       ``flow/timer_compare.py`` line 108 counts every end whose name holds
       "/" as a register end. At the top, 4,312 of the 13,258 register
       ends of functional setup at SS are tile input pins and 912 are SRAM
       pins. The counts of the sign-off run 7 record ("13,258 / 459") and
       of the top run 10 record therefore mix three kinds of end. In run 7
       the extremes happen to fall on cell pins (-17.64 to +0.87 ps). Tile
       pins read -0.39 to +0.71 ps and SRAM pins -9.09 to +0.23 ps.
     - low
     - ``flow/end_slacks.tcl`` writes the kind of each end (cell, macro
       or port) from its instance's master, and the report gives each kind
       in a row of its own. The records of top run 10 and sign-off run 7
       say what their counts include.
     - Sign-off run 8 record
   * - J4
     - The specification, ECO stage (line 914), and the comment in
       ``flow/eco.tcl`` (line 278) say that the mux's other inputs "kept
       48 ps or more of hold without it". The 48.6 and 50.3 ps are the
       figures with ``hold6818`` in place, as the top run 10 record's table
       says. We timed sign-off run 6's ECO database with the stage's own
       timer and took ``hold6818`` out. Hold at FF through ``_18377_`` to
       ``addr_hold_q[2]`` then reads 36.7 ps (A1), 38.4 ps (A3), 68.0 ps
       (A2) and 53.4 ps (B2). With the cell in place it reads 48.6, 50.3,
       79.9 and 65.2 ps. The decision stands, but the figure is wrong.
     - low
     - Both now say 36 ps or more.
     - Specification, ECO stage
   * - J5
     - The specification's table of recovery margins (line 987) says the
       25.0 ps setup margin "keeps sign-off at +24.7 ps". The same section
       (line 1019) says that a register end may read 0.56 ps less in
       sign-off, which leaves +24.44 ps. The row's claim does not follow
       from the figure that it cites. The tile's goal (+20.8 ps) is still
       met.
     - low
     - The row now says that the margin aims at +24.7 ps and could leave
       +24.44 ps, above the +20.8 ps that release 1.3 allows. The margin is
       not changed.
     - Specification, Leakage recovery
   * - J6
     - The top run 10 record (lines 85 to 87) says that the same run wrote
       ``7_eco_ends.tsv`` and that ``make timer-compare`` set it beside
       sign-off. In that run's build the sign-off report is from 05:20:08
       and ``8_final.*`` from 05:06. ``7_eco.odb``, ``7_eco.rpt`` and
       ``7_eco_ends.tsv`` are from 05:23, so the table came from a second
       ECO run after sign-off. The build also has no
       ``mxu_tile/reports/7_leakage_ends.tsv``. ``make timer-compare``
       reads that file first and would have rebuilt the tile's recovery,
       so it cannot have run there. The table that was kept is byte for
       byte sign-off run 7's ``timer_vs_signoff.rpt``. The figures hold,
       because run 10's ``8_final.def`` is run 7's, but the record
       misstates where they came from.
     - low
     - The record now says that the ECO stage was run again by hand after
       sign-off, with the same database, and the script run by hand on the
       top.
     - Top run 10 record

1.2 GHz grade
-------------

The plan of the 1.2 GHz grade was reviewed by one reviewer who had no part
in it, with the requirements and with release 1.3's records, RTL and
specification for measured figures. Four faults were shown, and the plan
was fixed for each. The reviewer's own figures
agreed with the plan on the energy budget (0.424 pJ, 143 mW), the slacks at
0.833 ns, the B broadcast in one cycle, the 7-cycle latency, the 17-bit
addend, the drain's order through the pipeline, the minimum resets (26.7 ns
against about 18.5 ns), ``ID`` 0x4D58_2010, the SLVT share and the cell
ceilings. The tile's drop, about 0.45% against 0.5% on a first estimate,
has the least margin of the budgets that hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A ``DRAIN`` costs 34 issue slots, not 32. The drain unit has 11
       credits, the 11 cycles from a shift's decision to its credit's
       return with ``dr_ready`` high. Sampling ``dr_word`` at edge 7 makes
       that loop 12 cycles, so shifts 0 to 10 go in cycles 0 to 10, none
       in cycle 11, and one more slot is lost before the 32nd shift. The
       bench's ``drain_load`` check would read 222 cycles where it expects
       224.
     - high
     - 12 credits and room for 13 beats (an output register and six pair
       entries). The specification derives the credit count from the
       loop's length, so that a stage added to the loop adds a credit.
     - Bench runs ``drain_load``, ``drain_stall`` and ``slots`` on the
       grade at 0.833 ns (pass). The assertion ``a_credit_loop`` in
       ``rtl/mxu_drain.sv``: the credit count reaches zero only in the
       cycle after ``dr_ready`` held back an offered beat. A scratch copy
       with 11 credits fired it in ``drain_load`` and ``workload``.
   * - K2
     - A carry-save multiplier stage breaks the energy budget, and the
       top's grid was sized for too little current. Release 1.3 at 1.2 GHz
       gives about 130.1 mW. The addend registers (2,176 flops at about
       2.64 uW) add 5.7 mW, and a carry-save pair at edge 5 another 4,096
       flops, 10.8 mW. That is 146.6 mW against 143 mW before any faster
       multiplier or repair. The top's drop at 1.32 times the current is
       about 2.65% against 2.5%, where the plan assumed a fifth more
       current.
     - medium
     - The carry-save stage is dropped, and the multiply stage closes by
       its architecture and cells. The top's grid is sized for 1.32 times
       release 1.3's current.
     - Power at the workload at TT and energy per multiply at the grade's
       first placed trial and at sign-off (at most 143 mW). Sign-off
       ``ir`` at both grade levels. Open after the first full pass: the
       top read 143.01 mW and 3.91% of drop with release 1.3's grid
       (``signoff/pending``).
   * - K3
     - The top's port inputs miss at 0.833 ns, and neither planned remedy
       reaches them. ``ld_data[295]`` and ``cmd_valid`` had +133.8 and
       +134.8 ps at 1.0 ns, about -33 ps at 0.833 ns. Their registers
       stand at their pins, and the time goes to hold delay cells placed
       with a 20 ps aim (30 ps on the fill inputs), each costing about
       three times at SS what it gives at FF. There is no logic to move a
       cycle and no wire to shorten.
     - medium
     - Port inputs are a class of their own. The fill inputs' hold aim is
       the measured difference between the routing stage's timer and
       sign-off (6.2 ps), what a removal can cost beyond its cell's delay
       (10 ps) and 2 ps, 18.2 ps against release 1.3's 30 ps. The early
       clock branch for the port registers is not built in the first
       pass.
     - The grade's first placed top trial and its sign-off: setup at SS
       and hold at FF at every port-input end.
   * - K4
     - Tying the reset and bridge bound to the period turns shift mode
       negative. The top's worst shift path, ``rst_n`` to the bridge's
       ``addr_hold_q``, has +78.8 ps against the 1.0 ns bound, whose
       reason read as one compute cycle. Written as 0.833 ns for the grade
       it becomes about -88 ps, while the plan called the shift slack
       large.
     - low
     - The bound stays 1.0 ns, with the bridge's reason: the compute end
       takes the held data two ``clk`` edges after the toggle arrives, at
       least 1.67 ns at 0.833 ns.
     - Setup at SS in shift mode in the grade's top sign-off. Bench run
       ``reset_register`` at 0.833 ns (pass); ``registers`` fails there on
       the testbench's own race (``signoff/pending``).

1.2 GHz grade, first pass
-------------------------

The grade's first full pass (sign-off run 9) was reviewed by reading its
records, scripts, reports and pictures. Eight findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The ``registers`` run's empty-drain race starts each access at one
       ``reg_clk`` edge and expects the bridge to act in the same ``clk``
       cycle every time, which holds only while 4.0 ns is a whole number
       of ``clk`` periods. At 0.833 ns the phase moves (at offset 5 the
       read acted 9 cycles after the reference and the write 8).
     - high
     - Every access starts at the first ``clk`` fall after a ``reg_clk``
       edge whose next edge falls in the last quarter of a ``clk`` cycle,
       and the bench checks that each access takes the same number of
       cycles to act. Reads turn from 1 to 0 once, writes leave the
       complement, and the set wins where they meet.
     - Bench ``registers`` at both grades (pass). ``make bench-faults``:
       an RTL copy in which the clear wins fails it at both grades (DRAIN
       offsets 4 and 5). At 1.0 ns every run prints the FIGURE lines it
       printed before.
   * - L2
     - The least acknowledge, ``BRIDGE_MIN_EDGES = 4``, is the 1.0 GHz
       grade's figure, and the gate-level ``reset_both`` run from one
       random start saw 3 at 0.833 ns.
     - medium
     - The bench derives the figure from the two periods: the compute
       end's toggle changes more than three ``clk`` periods after the
       take, and the register end then needs two synchronizer stages and
       two registers, ``floor(3 T_clk / T_reg) + 4`` edges, which is 4 at
       both grades. The 3 came from the bench: the reset pins were
       released exactly on a ``reg_clk`` edge, which the netlist took one
       edge before the bench's model. Reset pins now change off an edge.
       The interface note's grade row of 3 edges was wrong and was
       corrected.
     - Gate-level ``reset_both`` from every start at both grade levels
       (pass). ``make bench-faults``: an RTL copy with one acknowledge
       synchronizer stage fewer fails at both grades. A copy with one
       request-side stage fewer is not visible in the edge count at
       either grade.
   * - L3
     - The aimed draw's seed 1 left ``!valid_q`` stuck at 0 in the
       drain's ``load_out`` uncaught: ``dr_valid`` then waits for
       ``dr_ready``, and no run checks the drain port's rule. Five
       survivors of seeds 1 and 2 were not analysed.
     - medium
     - Every run checks that the oldest due drain beat is offered within
       32 cycles (plus the groups ahead of a DRAIN's first beat) whatever
       ``dr_ready`` does, and that ``dr_valid`` does not change within a
       cycle. The five survivors have written reasons in the
       specification: ``load_next_valid`` was proven equivalent at the
       ports once by an equivalence check in a scratch folder, the other
       four by reasoning over the RTL only.
     - ``make bench-faults``: the ``!valid_q`` copy fails ``backpressure``
       at both grades. The four survivors argued by reasoning have no
       proof.
   * - L4
     - The top reads 3.91% of drop at (2.35, 295.65) um against 2.5%, and
       the rises between the grade's trials (2.77%, 3.88%) were not
       traced.
     - high
     - Traced (``runs/grade_4_drop.rst``): the grade's first fill gap
       stands 12.3 um from the core's west edge (6.2 um in release 1.3),
       the west pair stops at the repeater rows, and the feeder and north
       bands' rails ran 12.3 um to their first M5 pair. The 2.77% trial's
       worst point was ``u_tile_7``, which run 9 reads the same. The grid
       gains an M5 pair in the west band, VDD on the westmost M9 strap,
       VDD inward on the M7 pairs over the tiles and 21-cut V6 arrays,
       each behind a grade setting.
     - Sign-off ``ir`` of the grade top in ``make signoff``. The 2.3% aim
       was missed by a few hundredths in the routed trial (2.33% VDD,
       2.36% VSS).
   * - L5
     - The tile reads 0.499% of drop against 0.5%, with no margin.
     - medium
     - The worst point was a B feedthrough buffer 4.8 um above the
       topmost VDD strap. M6 straps at 5.184 um put a VDD strap 0.6 um
       below the feedthrough rows.
     - Sign-off ``ir`` of the grade tile (0.308% in the routed trial).
   * - L6
     - The top reads 143.01 mW against 143 mW; the tile draws 1.43 times
       release 1.3's power for 1.2 times the rate.
     - medium
     - By group: the clock tree's leaves held about 16 registers; leaf
       clusters of 32 cut the tile's clock buffers from 113 to 100 and its
       clock power from 1.25 to 1.10 mW. The synthesis aim cannot move in
       the frozen outline (at 0.90 the slices lose two sites and the
       multiply path misses at placement). Lower leakage-recovery margins
       saved 0.03 mW for 7 ps of setup and were not kept. The top's 5,043
       hold cells draw 0.62 mW, 1,614 of them on the drain entries' scan
       inputs; scan order was not changed.
     - Sign-off ``power`` and goal ``power_mw`` of the grade top.
   * - L7
     - Flat functional setup at SS reads -33.6 ps inside ``u_tile_0`` and
       ``u_tile_3`` (``addend_q[5]`` to ``acc_q[31]`` of column 13), where
       the tile's sign-off reads +21.4 ps for all its paths. At 1.0 GHz
       the flat reading lies 8.6 ps under the tile's.
     - high
     - Traced in ``runs/grade_3_flat.rst``. The stack gives the tile
       nothing that its constraints do not bound (the same path reads
       the same alone and in the stack on the same timer and parasitics).
       The flat check's timer took inputs of a gate that carry one signal
       as switching together, which sign-off does not (76 ps on the
       chain), and the flow's extraction reads 5 to 9 ps more than
       sign-off's (the whole 1.0 GHz gap). The flat check now times
       inputs one by one.
     - Flat timing at SS and FF in both modes, both grades, in
       ``make signoff``. The joint switching of inputs stays unmodelled
       by sign-off and by the flat check.
   * - L8
     - The first pass split the grade's sign-off over two clean clones for
       time, CI took 54.5 minutes against an aim of 20, and the records
       left the rises of the drop untraced.
     - low
     - One ``make signoff`` on one clean checkout builds and judges all
       four levels in sequence. CI runs in three lanes side by side at
       pinned thread counts (6, 4 and 5), each step's log kept and its time
       printed; every sign-off run takes the thread count of its make call.
     - Sign-off run 10 and CI on its commit (figures in
       ``runs/grade_6_signoff_10.rst``).

Release 1.4
-----------

The grade's closure (sign-off run 10) was reviewed by reading its records,
reports and notes ahead of the release. Four findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The grade top keeps +3.2 ps of shift setup at SS on ``rst_n`` to
       ``u_regs.rdata_q[19]`` under the 1.0 ns crossing bound, against the
       +10 ps aim, and the integration note does not say what a tester
       must hold on the reset pins during shift.
     - medium
     - Read at SS in shift mode (``runs/grade_7_shift_reset.rst``): the
       mean clock arrival and the 400 ps budget take 735.9 ps of the
       bound, and legalization had put the reset's buffer 31 um of wire
       from its pin, past the register port's hold cells. One attempt on
       the top alone, with run 10's tile: the reset buffers fixed at their
       pins. It gave +30.5 ps, but the fill inputs' functional setup fell
       to +4.8 ps (flat +6.6 ps), under the +10 ps aim, so run 10's layout
       is kept and the margin stays listed with its cause. The
       integration note gives the tester's rules for both reset pins in
       scan test.
     - Sign-off of the grade top (trial p1 and the release run), flat
       timing of both. The attempt is kept as a patch in the record.
   * - M2
     - Four survivors of the command engine's draws with seeds 1 and 2
       (design review L3) are argued by reasoning only, and five survivors
       of the grade's aimed draw with the same seeds are named nowhere.
     - medium
     - ``make survivor-proofs`` (not in CI) holds a patched copy of the RTL
       for each of the four (five cases) to the unpatched top at its ports
       and must find a planted fault on ``ready_q``. First run: no case
       proven. ``compute_oldest[0]`` (both selects), ``load_pos_now`` bit 3
       and ``a_read[1]`` are undecided; ``ready_q``'s reset differs at
       ``cmd_ready``, but only after a reset of one cycle, below the
       32-cycle minimum. The specification lists each with the proof's
       outcome, and the aimed draw's five unnamed survivors as not
       analysed.
     - ``make survivor-proofs`` (the planted fault found). A testbench
       check for each survivor waits for the next change of the locked
       testbench.
   * - M3
     - Thin margins: the top's drop of 2.45% on VSS against its 2.5% share
       (aim 2.3%), and the flat hold of +5.3 ps on the fill inputs (aim
       +8 ps).
     - low
     - No layout change. The integration note gives the hierarchy's sum on
       each rail against the 3% limit (VDD 0.31% + 2.23%, VSS 0.27% +
       2.45%, leaving the parent 0.46% and 0.27%) and explains the flat
       check's port reference, which takes in the tiles' registers and
       falls 3.5 ps earlier at FF than the top's sign-off reference.
     - Sign-off ``ir`` of both grade levels and the flat check in the
       release run.
   * - M4
     - The README had grown to 490 lines with every release's notes.
     - low
     - The README is a block owner's page of 168 lines, and the release
       notes of 1.0 to 1.4 are in ``doc/releases.rst``, unchanged in
       substance. The pointers to release 1.2's build that rows H5 and H6
       place in the README now stand there, and the README's ``ID`` row
       keeps the nibble rule.
     - Reading of both files against the old README.

Power recovery (release 1.5)
----------------------------

The power recovery plan was reviewed against the requirements, the
specification, release 1.4's records and the locked testbench. Five
findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Sign-off's power is zero-delay activity on the bench's uniform
       random operands, so it cannot see glitches or zero bytes. Operand
       isolation would read no saving, and registers removed ahead of deep
       logic would be credited while the glitches they add stay unseen.
     - high
     - Only clock, register and functional switching counts. Every kept
       change saves clocks or registers: the upper halves' gate, the
       shared A registers and the leaf clusters. No register was removed
       ahead of deep logic and no glitch or zero-operand idea was tried, so
       no timed estimate was needed (specification, "Power recovery").
     - Each trial row of ``runs/power_2_trials.rst`` gives sign-off's power
       by group.
   * - N2
     - The top's power run counts each tile copy at the tile report's
       power, which is the workload's, so a second-activity top run is
       blind to the tiles; and mW hides the run's length.
     - high
     - Each second-activity trial runs the tile and the top with ``--only
       power`` in folders of their own (``make power-act2``). Sign-off's
       top counts a tile report only from a whole run, so
       ``flow/power_table.py`` adds eight tiles of the same activity
       itself. Energy and ``bench_cycles`` are in the table and in
       ``make power-check``.
     - ``runs/power_1_baseline.rst`` (release 1.4 at both activities and
       both grades) and each trial's second-activity figure.
   * - N3
     - A new clock gate's enable stuck open, or its reset term lost,
       changes power and no port, and the locked bench cannot kill it.
     - high
     - The default and aimed draws of all four levels ran on the candidate
       RTL (seeds unchanged): each passes, with five survivors on the new
       gate, none elsewhere new. ``make survivor-proofs-tile`` proves all
       five equal to the unpatched tile at its ports at both grades, and
       finds a planted fault.
     - The draws of ``runs/power_2_trials.rst``, ``tools/survivors.rst``.
       CI runs the draws on every commit.
   * - N4
     - The grade top's shift setup and flat hold move with the tile's
       insertion delay through the top's tree balance and the port
       budgets' reference.
     - medium
     - Each tile candidate's insertion delay per corner is in the trial
       table, and the tops and flat checks of both grades ran on the kept
       tile. The grade top's fill and command inputs lost their setup to
       hold cells on the new tree; the fill inputs' hold aim moved from
       16.0 to 14.0 ps and the grade's ECO floor from 1 to 12 ps.
     - The top and flat trials of ``runs/power_2_trials.rst``; the release
       run.
   * - N5
     - The flow derived every outline from the netlist's area, so any RTL
       change moved the outline, the pins and the LEF.
     - medium
     - Each level's rows and width are fixed in its settings at release
       1.4's values, and the top's floorplan gives release 1.4's bands
       byte for byte from release 1.4's netlists. ``make lef-check`` holds
       each LEF's outline and pin shapes to tables written from release
       1.4's clean build, and fails on a moved pin (``make
       lef-check-fault``). The shared pairs are limited by the plan
       check's utilization window.
     - ``make lef-check`` in ``make signoff``, the plan checks, and
       ``lef-check-fault`` in CI.
