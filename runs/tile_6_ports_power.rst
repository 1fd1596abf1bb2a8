Tile run 6: hold at FF, output port nets and power
==================================================

This run starts from tile run 5 and changes the clock tree and routing
stages of the tile. The placement is unchanged.

Hold at FF
----------

Sign-off read +10.1 ps at FF on ``b_in[50]`` to ``g_column[6]``
``operand_b1_q[2]``. The layout timer on the extracted wires read the same
path at +10.12 ps, and 40 register ends below 12 ps, all but one of them B
inputs to operand registers. The routing stage repaired hold to 8 ps on the
global routes only, the ECO stage repairs only negative slack, and the
leakage recovery lowers no slack under 12 ps, so nothing aimed at +11.3 ps.
The routing stage now repairs hold to 13 ps (47 hold buffers). On the
extracted wires no register end is below 12 ps, and sign-off reads +13.0 ps
on a register path::

    Startpoint: g_column[4].u_column.operand_a0_q[3]$_DFF_P_
    Endpoint: u_tile_row.group_select1[2]$_DFF_P_
        0.0130   slack (MET)

Output port nets
----------------

``insert_buffer -net`` left the internal adder inputs ``_11111_/B`` and
``_11122_/B`` on the nets of ``dr_word[1]`` and ``dr_word[15]``. The clock
tree stage now moves every load besides the port back to the port buffer's
input. The pin check counts output nets that drive their port alone. On run
5's final DEF it failed::

    FAIL  530 of 532 output nets drive their port alone
          dr_word[15] also loads _11122_/B
          dr_word[1] also loads _11111_/B

and on this run it passes with 532 of 532. The top's flat timing was not
rerun.

Power
-----

Per-instance power from sign-off against release 1.0 put the whole
combinational excess (3.440 against 3.370 mW) on the 512 B feedthrough
buffers, 0.698 against 0.600 mW. Release 1.1's clock tree stage had sized
them to ``BUFx6f`` (``BUFx3`` and ``BUFx4f`` in 1.0), because its setup repair
reads ``b_out`` about 24 ps below sign-off. The feedthrough buffer is now set
to ``BUFx3`` SLVT and kept from the repairs, and its threshold voltage is left
to the leakage recovery. The B input port buffers, each driving two select
inputs within 10 um, went from ``BUFx4f`` to ``BUFx2``.

Figures
-------

Sign-off with ``signoff run signoff/mxu_tile.toml --only
slack,electrical,power,ir``. The middle column is the run with the hold and
port net changes alone, on which the clock tree stage happened to leave the
feedthroughs at ``BUFx3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Hold and port nets
     - This run
   * - Setup SS
     - +25.3 ps
     - +25.7 ps
     - +25.0 ps, ``b_in[496]`` to ``b_out[496]``
   * - Hold FF
     - +10.1 ps
     - +12.9 ps
     - +13.0 ps
   * - Power TT
     - 7.068 mW
     - 6.956 mW
     - 6.874 mW
   * - Clock tree / registers / combinational
     - 0.738 / 2.890 / 3.440 mW
     - 0.737 / 2.894 / 3.326 mW
     - 0.733 / 2.892 / 3.249 mW
   * - Leakage SS
     - 0.0672 mW
     - 0.0659 mW (stage report)
     - 0.0641 mW
   * - SLVT share
     - 6.3%
     - not measured
     - 4.4% (525)
   * - Static drop, VDD
     - 0.316%
     - 0.322%
     - 0.359%
   * - Cells, utilization after routing
     - 11,794, 64.75%
     - 11,820, 63.65%
     - 11,824, 62.90%

The electrical check, the slice, pin, plan, spare and threshold voltage
checks passed. Not run: the sign-off DRC, LVS, equivalence and bench
checks, CI, the top's flat timing and the top's sign-off on these views.
