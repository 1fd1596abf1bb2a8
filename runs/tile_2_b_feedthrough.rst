Tile run 2: the B feedthrough after the clock tree
==================================================

The first clock tree stage on the placed tile (RVT tree sized for M5, port
buffers on every port) left every B bit failing its b_in to b_out limit by
close to 280 ps, with estimated wires at the slow corner::

     650.00  895.12 v input external delay
       4.31  895.12 v b_in[445] (in)
      30.66  925.77 v input663/Y (BUFx4f_ASAP7_75t_R)
      33.17  958.94 v _19357_/Y (BUFx2_ASAP7_75t_L)
      41.72 1000.66 v output1199/Y (BUFx4f_ASAP7_75t_R)
     725.00  725.00   max_delay
                     -276.03   slack (VIOLATED)

Cause
-----

The limit was a ``set_max_delay -ignore_clock_latency`` of 725 ps between
the ports. Once the tree is built, the input delay refers to the mean clock
arrival through a reference register, and the timer adds that register's
latency (245 ps here) to the input delay but not to the limit. OpenROAD gave
the same -282.6 ps on the DEF of that run, so sign-off would have failed as
well. The port buffering had also put three buffers on the feedthrough.

With b_out bounded by output delays against the same reference, a second
effect appeared. The derates act on the whole latency of the reference
register, and no reconvergence credit is given between a port's reference
and the capture, so the check loses the derate spread of the latency on both
sides. With the RVT tree (mean arrival 216 ps slow, 113 ps fast) the
reference stood at 231.5 ps late and 199.0 ps early at the slow corner, and
at 105.4 and 122.0 ps at the fast one. The feedthrough then had to be under
about 42 ps at the slow corner and over about 25 ps at the fast corner, and
a buffer's fast delay is only 0.38 to 0.44 of its slow delay, so no size
meets both.

Fix
---

- b_out gets output delays of 245 ps (max) and 8 ps (min) against the mean
  arrival, so it leaves within 725 ps and not before the edge. Both give back
  the clock uncertainty, which the capture in the next tile carries once.
  The sign-off configuration's catch-all port entry states that budget.
- Port buffers go only ahead of an input's non-buffer loads, so a B bit
  crosses the tile through one buffer, placed at the north edge.
- The clock tree uses SLVT buffers (root BUFx16f), which cut the mean
  arrival to about 140 ps slow and 82 ps fast, and the derate spread with it.

Results
-------

B feedthrough and worst slacks at the clock tree stage (estimated wires),
then through routing and sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - b_out setup, slow
     - Worst hold, fast
     - Note
   * - max_delay, RVT tree, three buffers
     - -276.0 ps
     - not repaired
     - before repair
   * - output delays (min 0), RVT tree, two buffers
     - -15.6 ps
     - -2.6 ps
     - after repair, TNS -7215 ps
   * - output delays (min 0), SLVT tree, one buffer
     - +2.5 ps
     - -1.9 ps
     - hold missed on b_out
   * - output delays (min 8), SLVT tree, one buffer
     - +4.0 ps
     - +5.8 ps
     - kept
   * - the same, routed and signed off
     - +33.7 ps
     - +10.2 ps
     - b_out hold at fast +17.2 ps

The first three rows were run from the stage scripts before they were
committed. The sign-off figures of the last row come from the sign-off's own
extraction, and the b_out figures of that row from an OpenROAD session on
its parasitics. The flow's own timing on its own extraction reads the b_out
paths some 25 ps worse at the slow corner than sign-off does, so the flow's
reports err on the safe side.
