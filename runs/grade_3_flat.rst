1.2 GHz grade, flat timing against the tiles' sign-off
======================================================

Sign-off run 9 read the grade's flat functional setup at SS at -33.6 ps,
inside ``u_tile_0`` and ``u_tile_3`` from
``g_column[13].u_column.addend_q[5]`` to ``acc_q[31]``, while the tile's own
sign-off read +21.4 ps for its worst path. At 1.0 GHz the flat reading lay
8.6 ps under the tile's. We timed the same path on run 9's layouts
(``/var/cache`` copies of the clean clone's build) in five set-ups, which
split the gap into its parts.

.. list-table:: ``addend_q[5]`` to ``acc_q[31]`` in column 13, func, SS (ps)
   :header-rows: 1

   * - Set-up
     - Timer
     - Parasitics
     - Slack
   * - tile alone, sign-off's rules
     - sign-off timer
     - sign-off's SS extraction
     - +47.5
   * - tile alone, inputs one by one
     - router's timer
     - sign-off's SS extraction
     - +47.5
   * - tile alone, inputs one by one
     - router's timer
     - flow's ``8_final.spef``
     - +42.6
   * - stack, inputs one by one
     - router's timer
     - flow's ``8_final.spef``
     - +42.6
   * - tile alone, timer's default
     - router's timer
     - flow's ``8_final.spef``
     - +20.4
   * - stack, timer's default (the flat check of run 9)
     - router's timer
     - flow's ``8_final.spef``
     - -33.6

The stack itself gives the tile nothing: in the same timer, on the same
parasitics, the path reads the same alone and in the stack. The clock that
the top brings to a tile's ``clk`` pin has a slew of 26.6 ps, against
58.7 ps from the tile constraints' ``BUFx2`` driver, and clock reconvergence
pessimism removal takes the top tree's derate off again (35.7 ps in the
stack, 13.3 ps alone), so launch and capture differ by 11.8 ps in the stack
and 11.5 ps alone.

The miss came from the router's timer, which by default takes the inputs of
a gate that carry one signal as switching together. The sign-off timer
times each input alone. On the accumulate chain every full adder and
majority gate then read 13 to 16 ps slower, for example::

    stack, default:     61.1  817.5 ^ u_tile_0/_13054_/CON (FAx1_ASAP7_75t_L)
    stack, one by one:  47.0  797.1 ^ u_tile_0/_13054_/CON (FAx1_ASAP7_75t_L)
    sign-off, alone:    46.8  613.9 ^ _13054_/CON (FAx1_ASAP7_75t_L)

The same setting took 22 ps off the path with the tile alone and 76 ps in
the stack. Why the reading differs between the two was not traced. The flat check now times inputs one by one, as the sign-off of each
level does (0c6bb2b and its tool setting 3d3f7aa). The flow's own
extraction read 4.9 ps more than sign-off's on this path.

At 1.0 GHz the worst tile path in the flat run,
``g_column[1].u_column.operand_b0_q[1]`` to ``product0_q[14]``, reads
+25.8 ps in sign-off's set-up and +17.0 ps alone in the router's timer on the
flow's parasitics, the same as in the stack (+17.1 ps). The 1.0 GHz gap is
the two extractions, and the joint-input reading added only 0.7 ps there,
since the 1.0 GHz accumulate paths have more slack than the window
reaches. The grade's multiplier path
``g_column[5].u_column.operand_b1_q[7]`` to ``product1_q[14]`` reads
+26.2 ps in sign-off's set-up, +18.8 ps alone and +18.9 ps in the stack.

The tile's constraints therefore already bound what the stack gives a
tile: a slower clock pin, the same derates and the same pessimism removal.
A tile that meets its sign-off by more than the extraction gap (9 ps at
most on the paths read here) meets the flat check.

Flat timing on run 9's layouts with inputs one by one, on the flow's
extraction:

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Grade
     - func SS setup
     - shift SS setup
     - func FF hold
     - shift FF hold
   * - 1.0 GHz, run 9 (default)
     - +16.4
     - +71.3
     - +14.0
     - +14.0
   * - 1.0 GHz, one by one
     - +17.1
     - +74.7
     - +14.0
     - +14.0
   * - 1.2 GHz, run 9 (default)
     - -33.6
     - +24.1
     - +12.6
     - +12.6
   * - 1.2 GHz, one by one
     - +12.3
     - +27.5
     - +12.6
     - +12.6

The grade's worst flat setup is then the top's own ``fill_in[109]``
input, +12.3 ps, against +27.3 ps in the top's sign-off. The worst path
inside a tile reads +18.9 ps.

Extraction
----------

The top's fill inputs read worse in the flat check than in the top's
sign-off. On the grade's first layout with the final tile (trial f1) the
path from ``fill_in[133]`` to its stage 1 flop read:

.. list-table:: ``fill_in[133]``, func, SS (ps)
   :header-rows: 1

   * - Set-up
     - Reference arrival
     - Capture clock
     - Slack
   * - top alone, router's timer, flow's ``8_final.spef``
     - 323.1
     - 283.9
     - -10.1
   * - stack, router's timer, flow's ``8_final.spef``
     - 320.9
     - 283.9
     - -7.8
   * - top's sign-off
     - 335.9
     - 302.7
     - -1.5
   * - stack, router's timer, OpenROAD's extraction of both DEFs
     -
     -
     - +2.5

The flow's own extraction cuts long wires into many more segments, and the
top's clock then reaches the fill stage 1 flops, at the end of a chain of
ten buffers, 19 ps earlier at SS than sign-off finds. The ECO stages
already extract with OpenROAD for that reason (``flow/eco.tcl``). The flat
check now does the same for both levels' final DEFs (834f084), and reads
within 4 ps of sign-off on these paths.

What is left between the two readings is the reference of the port
budgets: the top's constraints take the register nearest the mean clock
arrival, and in the stack the mean takes in the tiles' registers as well.
On the trial with the kept fill hold aim the flat check read the fill
inputs' hold at FF 3.6 ps below the top's sign-off (+4.4 against +8.0 ps
with an aim of 15 ps). This was not changed: the top's constraints as
written resolve their reference in whatever design they are read into, and
a flat check with the top's resolved constraints would need a file for
each corner.

Left open: the joint switching of a gate's inputs is a physical effect
that neither sign-off nor the flat check now models. Its reading on run 9's
grade layouts was -33.6 ps.
