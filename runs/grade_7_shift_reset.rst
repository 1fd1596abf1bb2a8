Grade top: shift setup on rst_n
===============================

Sign-off run 10 left the grade top +3.2 ps of setup at SS in shift mode,
against the +10 ps aim, on ``rst_n`` to ``u_regs.rdata_q[19]``. We read the
path, made one attempt at its cause on the top alone with run 10's grade
tile, and kept run 10's layout, because the attempt cost the functional
setup of the fill inputs.

The path
--------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
reaches the register end of the bridge (``reg_end_rst_n``), and through
``bridge_idle`` and ``bridge_done`` the read multiplexer of ``u_regs``. The
path is bounded by the 1.0 ns crossing bound. Its input delay of 400 ps
counts from the register nearest the mean clock arrival, so the block's
own share of the bound is what the mean arrival and the budget leave.
From the run 10 sign-off report (shift, SS)::

    0.3359 ^ u_drain.words_q[13]$_DFF_P_/CLK     reference, mean clock arrival
    0.7359 ^ input external delay                400 ps budget
    0.7654 ^ rst_n (in)                          7.69 fF on the pin's wire
    0.7919 ^ port_buffer8621/Y (BUFx4f)
    0.8017 v _14485_/Y (NAND2x2)                 test-mode bypass
    ...     AO221x1, OR3x1, INVx2, AND2x4, INVx8, INVx11 (fanout 20)
    0.9662 ^ u_regs.rdata_q[19]$_SDFF_PP0_/D
    0.9694   required (1.0000 bound, 30.6 ps setup)   slack +3.2 ps

The mean arrival and the budget take 735.9 ps of the 1.0 ns, and the logic
and wire from the pin take the remaining 230.3 ps. The pin stands on the
west edge at (0.042, 395.052) um, but legalization had put its buffer at
(18.684, 382.590) um, 18.7 um east and 12.5 um south, because the corner
next to the pin is full of the register port's hold cells, ``u_load``
flops and port buffers. The pin's wire to the buffer then ran about 31 um,
and the driver at the pin took 29.5 ps where a short wire takes about 4 ps.

The attempt
-----------

``runs/grade_7_pinned_reset.patch`` (against commit 1e04962): the clock tree
stage fixes the buffers of ``rst_n`` and ``reg_rst_n`` on the free site
nearest their pins before legalization, which moves the cells around them
instead, for the grade only. The 1.0 GHz top rebuilt with the patch gave the
same DEF, netlist, GDS and parasitics as run 10 (md5 compared). The grade
top was rebuilt from synthesis on run 10's grade tile and signed off with
the sign-off command (trial p1, THREADS=8, 29 checks passed, SIGNOFF PASS),
and the flat check ran on it.

The buffer stood at (1.188, 395.010) um. The pin's delay fell from 29.5 to
4.4 ps (1.14 fF), the repairs rebuilt the fanout to the read data as an
AND2x6 and a BUFx12, and the path read +30.5 ps at sign-off.

.. list-table:: Grade top, sign-off (ps unless stated)
   :header-rows: 1

   * - Figure
     - Aim
     - Run 10
     - Trial p1
   * - Setup at SS, shift
     - +10
     - +3.2
     - +30.5
   * - Setup at SS, functional
     - +10
     - +12.9
     - **+4.8**
   * - Hold at FF
     - +8
     - +8.9
     - +12.6
   * - Flat setup at SS, functional and shift
     - +10
     - +16.8, +7.4
     - **+6.6**, +32.4
   * - Flat hold at FF
     - +8
     - +5.3
     - +9.1
   * - Static drop, worst rail
     - 2.3%
     - 2.45%
     - 2.39%
   * - Power at the workload, TT
     - 143 mW
     - 141.43 mW
     - 141.41 mW
   * - Placed cells
     -
     - 18,110
     - 18,142

What it cost
------------

The worst functional setup moved to the fill inputs (``fill_in[131]`` to
``u_fill_south.fill_q[131]``). The data arrived at the same time (1,077 ps),
but the rebuilt tree reached the stage 1 flop 6.3 ps earlier (1,129.4 against
1,135.7 ps) and the delay cells that the routing stage kept against its
16.0 ps hold aim took 1.7 ps more of setup. The mean clock arrival moved
from ``u_drain.words_q[13]`` (335.9 ps) to ``u_fill_south.fill_q[43]``
(334.3 ps). The fill inputs' balance of setup against hold is set by the
routing stage's hold aim, which was chosen by routed trials on run 10's
layout, and on the trial's layout it left hold 4.6 ps above the aim and
setup 5.2 ps under it. Finding the aim for the new layout would take trials
of its own, which were not made.

Outcome
-------

The attempt raised the shift margin to +30.5 ps, but it took the top's
functional setup and the flat functional setup under the +10 ps aim, so run
10's layout is kept and the patch is not applied. The shift margin stays at
+3.2 ps. Its cause is the reset buffer's distance from its pin, which
costs the path about 25 ps at the pin's driver, together with the grade
tile's kept clock tree (leaf clusters of 32), with which the path read
+3.2 ps where run 9's tile gave +20.7 ps (``runs/grade_6_signoff_10.rst``).
The integration note gives what a tester holds on the reset pins during
shift.
