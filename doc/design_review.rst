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
       double-width rule could not be routed over the stack. Four runs
       still reach 483 ps and stay open in the sign-off list.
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
