Sign-off run 4: release 1.1 with spare cells and the metal revision
===================================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
80d846e, with an empty build folder and twelve threads. It took 14 minutes
37 seconds and ended ``signoff: 11 passed, 0 failed``. The list of open
items is empty, and both levels passed. Its figures are the ones now in
``runs/signoff.csv``.

::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What changed since release 1.0 (commit 2a9d7b5):

* Each level has a spare step between the power grid and placement. The
  tile carries 16 fixed clusters of 15 spare cells (240 cells, 27.76 um2)
  and the top 22 (330 cells, 38.17 um2), with every input on the cluster's
  own tie and every output open.
* ``ID`` has an 8-bit metal revision in bits 15:8, from eight tie pairs
  that the top's spare step places in one row beside the register port.
  Revision 0 reads 0x4D58_0010 as before.
* The spare check (``make spare-checks``) passed at both levels: every
  spare and revision cell as the spare step left it (240 and 346 cells).

The figures of release 1.0 come from ``make signoff`` on a fresh clone of
commit 2a9d7b5 on this machine (six threads, 18 minutes 54 seconds,
``signoff: 10 passed, 0 failed``), which repeated sign-off run 3 exactly.
The leakage rows of both columns come from ``make leakage`` on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (run 4)
   * - Placed cells, tile / top
     - 11,527 / 15,331
     - 12,306 / 16,148 (240 / 330 spares)
   * - Utilization after routing, tile / top
     - 62.96% / 73.71%
     - 66.54% / 73.82%
   * - Starting utilization, spares left out, tile / top
     - 58.01% / 51.87%
     - 58.73% / 51.91%, spares 1.74% / 1.70% of the placed cells beside
       it
   * - SLVT share, tile / top
     - 10.9% / 7.2%
     - 11.3% / 8.7%
   * - Tile setup SS, func
     - +20.8 ps, ``g_column[14]`` ``product1_q[2]`` to ``acc_q[31]``
     - +24.7 ps, ``g_column[15]`` ``product1_q[2]`` to ``acc_q[31]``
   * - Tile hold FF, func and shift
     - +9.7 ps, ``b_in[293]`` to ``g_column[4]`` ``operand_b0_q[5]``
     - +11.3 ps, ``b_in[59]`` to ``g_column[7]`` ``operand_b0_q[3]``
   * - Tile setup SS, shift
     - +9,020.8 ps (the func path at the 10 ns shift period)
     - +9,024.7 ps (the same)
   * - Top setup SS, func
     - +90.7 ps, ``fill_in[110]`` to ``u_fill_south.fill_q[110]``
     - +122.4 ps, ``fill_in[117]`` to ``u_fill_south.fill_q[117]``
   * - Top setup SS, shift
     - +40.8 ps, ``rst_n`` to ``u_regs.rdata_q[23]``
     - +67.9 ps, ``rst_n`` to ``u_reg_bridge.addr_hold_q[3]``
   * - Top hold FF, func and shift
     - +12.6 ps, ``u_drain.g_entry[3].entry_q[16]`` to
       ``u_drain.out_q[16]`` (scan input)
     - +5.7 ps, ``fill_in[145]`` to ``u_fill_south.fill_q[145]``
   * - Flat timing, setup SS func / shift, hold FF
     - +16.1 / +52.6 ps, +6.9 ps
     - +16.1 / +56.2 ps, +12.9 ps
   * - Static drop, tile VDD / VSS
     - 0.300% / 0.212%
     - 0.341% / 0.285%
   * - Static drop, top VDD / VSS
     - 1.53% / 2.07%
     - 1.60% / 2.05%
   * - Power at the workload, TT, tile / top with its tiles
     - 7.01 / 109.69 mW
     - 7.34 / 112.56 mW
   * - Leakage of a tile, SS / TT / FF
     - 0.102 / 0.0145 / 0.0092 mW
     - 0.141 / 0.0208 / 0.0132 mW
   * - Leakage of the top's own cells and macros, SS / TT / FF
     - 1.211 / 1.058 / 1.048 mW
     - 1.223 / 1.060 / 1.050 mW

One margin of release 1.0 was given away: hold at FF at the top fell from
+12.6 to +5.7 ps, on the fill input ``fill_in[145]``. Its stage 1 flop
stands 60 um east of its pin in both releases (63 of the 288 stage 1 flops
stand more than 10 um from their pins in 1.1, 56 in 1.0). In 1.0 the input
took an RVT ``HB2xp67`` beside the flop, and in 1.1 an SLVT ``HB1xp67``
near the pin, which delays less. The top's only south cluster stands at
x 61 um among these flops. We did not trace whether the cluster moved the
hold buffer; the placement of the stage 1 flops away from their pins is
older than the spares. Every other timing margin of 1.0 grew or stayed.

The tile's cells grew by 779, of which 240 are spares. The routing stage's
setup repair started from 11 endpoints inside its 10 ps margin (489 in
1.0) and then resized 620 cells and rebuilt five logic cones, which left
512 more ``rebuffer`` buffers than in 1.0 (+2.1% of area by its own
count). That bought the tile's setup gain and cost leakage: 131 more SLVT
cells and 38% more leakage at SS. The scan enable's tree took 170 buffers
at placement against 129 in 1.0.

Not run here: the view check (``make check-views``). CI ran on commit
80d846e in another clone with three threads and stopped at
``check-faults``: the reset fault case no longer found the reset gate of
``u_drain.count_q[0]``, which now lies two gates before D. Commit 320f16c
lets the case search the flop's fan-in, and the case was then detected
(1,327 errors) and the remaining CI steps passed in that clone.
