Top run 10: hold cells ahead of the register bridge's mux
=========================================================

Sign-off run 6 left the top open on one goal: setup in shift mode at SS,
+64.8 ps against release 1.2's +65.6 ps, on the reset's bounded path of 1 ns
from ``rst_n`` to ``u_reg_bridge.addr_hold_q[2]``. Two repairs had been
tried (delay cells trimmed at routing, top run 9; the ECO stage's setup
floor, sign-off run 6). This run is the third, on the routed top of the
release run of 5948a10 (the same database as sign-off run 6), with the ECO
stage of commit d07eedd, then ``make top-signoff THREADS=12``.

The path
--------

The end of sign-off run 6, at SS in shift mode::

    _18374_/Y (INVx6_ASAP7_75t_SL)      0.8485
    rebuffer5511/Y (INVx3_ASAP7_75t_SL) 0.8617
    _18377_/Y (AO32x1_ASAP7_75t_SL)     0.8881
    hold6818/Y (HB1xp67_ASAP7_75t_R)    0.9202
    u_reg_bridge.addr_hold_q[2]$_DFFE_PP_/D
    slack 0.0648

``_18377_`` is the bridge's input mux. Hold at FF through each of its
inputs to ``addr_hold_q[2]``, read on sign-off run 6's FF parasitics with
the functional and shift constraints (both gave the same figures), with
``hold6818`` in place:

.. list-table::
   :header-rows: 1

   * - Input
     - From
     - Hold at FF (ps)
   * - A1, A3
     - ``_18364_`` (the register's own value)
     - +48.6, +50.3
   * - A2
     - ``rebuffer5511`` (the reset path)
     - +79.9
   * - B1
     - ``port_buffer5298`` (``reg_addr[2]``)
     - +28.2
   * - B2
     - ``_18374_`` (the reset path)
     - +65.2

The cell gives 12.4 ps at FF. Only B1 would fall under the ECO stage's hold
aim of 16 ps without it (28.2 - 12.4 = 15.8 ps), and B1 is not on the
reset path. ``wdata_hold_q[1]``, the second end at +65.6 ps, has the same
shape (``hold6890`` after ``_18454_``), and its ``reg_wdata[1]`` input
keeps 28.3 - 12.1 = 16.2 ps without the cell.

The change
----------

Before its setup repair the ECO stage now moves hold cells that a failing
setup path passes after a gate that drives nothing else, ahead of those of
the gate's inputs whose hold needs them (specification, ECO stage). Its
report (``build/mxu_top/reports/7_eco.rpt``)::

    repair: hold (worst 9.0 ps)
    repair: hold cells: u_reg_bridge.addr_hold_q[2]$_DFFE_PP_/D: hold6818 after _18377_ (12.4 ps at the fast corner) moved ahead of _18377_/B1; setup 58.8 -> 90.1 ps, hold 30.0 ps
    repair: hold cells: u_reg_bridge.wdata_hold_q[1]$_DFFE_PP_/D: hold6890 after _18454_ (12.1 ps at the fast corner) taken out; setup 59.7 -> 90.1 ps, hold 17.0 ps
    repair: setup (worst 58.8 ps)
    477 cell changes, 2033 nets rerouted, 0 router violations

    shift SS setup                  58.8      77.2

Sign-off of this top (``signoff run signoff/mxu_top.toml``, every check)
passed every check but ``goals``, which failed only because the pending
row of the shift setup goal no longer had anything to stand for::

    fail pending/setup_slack_ns: nothing fails under the pending row mxu_top:goals:setup_slack_ns: remove the row

Figures of that run: shift setup at SS +78.8 ps (worst end now
``u_regs.rdata_q[30]``, on the same reset path), func setup +135.5 ps, hold
at FF +15.6 ps (``u_cmd.base_q[12]``), power 108.58 mW with the tiles, drop
2.01% on the worst rail. The row was removed (commit d07eedd), and sign-off
run 7 rebuilt both levels from a clean checkout of that commit.

The stage's timer against sign-off
----------------------------------

After sign-off the ECO stage was run again by hand on the same routed
database, with its report lines corrected (the first run printed the slack
of the wrong path group after each move) and with the end table added. It
wrote the same ``7_eco.odb`` byte for byte and every end's slack from its
last timing (``7_eco_ends.tsv``), and ``flow/timer_compare.py`` was run by
hand on the top's table and this run's sign-off folder. Stage minus
sign-off, in ps ("register ends" here include the pins of the tiles and
SRAMs, which sign-off run 8 reports apart):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Register ends
     - Port ends
     - Fill stage 1 (576 ends)
   * - func FF hold
     - -13.46 to +1.80
     - -22.42 to -0.64
     - -0.05 to +1.63
   * - func SS setup
     - -17.64 to +0.87
     - -33.62 to -4.43
     - -0.23 to +0.71
   * - shift SS setup
     - -17.64 to +3.10
     - -40.83 to -4.71
     - -0.23 to +0.71

The stage reads hold at FF on a register end at most 1.8 ps above sign-off
(2.07 ps in shift mode), and its worst hold end, 16.34 ps on
``u_drain.words_q[12]``, equals sign-off's figure there; sign-off's worst,
``u_cmd.base_q[12]`` at 15.63 ps, reads 16.97 ps in the stage. Sign-off
run 7 gives the same table for its own build.
