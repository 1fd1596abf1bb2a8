Early start of the compute engine: sign-off run 12
==================================================

The compute engine broke two timing rules of the specification behind a
``LOAD_B``, at both grades, with data and ``GROUPS`` right:

* A ``COMPUTE`` behind a one-beat ``LOAD_B`` read A for its first group a
  cycle after the load's beat, so the reload cost two slots, and every
  later beat of a ``DRAIN`` came a cycle late. ``load_b_near`` needed
  ``ready_q``, so it was 0 in the cycle before a waiting ``LOAD_B`` became
  ready, and ``run_early`` looked only at one load ahead, so it never
  issued group 0 early while the load ahead of a one-beat ``LOAD_B`` took
  its last beat.
* A ``COMPUTE`` of one or two groups whose group 0 issued early completed a
  cycle or two late, because completion waited for a cycle without a
  pending early slot, so ``ld_ready`` of a ``LOAD_A`` behind it and the take
  of the next command came late.

cb710ff mends both (``load_b_near`` for a waiting ``LOAD_B`` that is
released this cycle, ``load_b_next`` for a one-beat ``LOAD_B`` taken on the
last beat of the load before it unless that load writes the group's A bank,
completion in the cycle in which the early slot can no longer be cancelled).
The new cases of the bench, written from the documents, missed 19 checks in
15 cases on the RTL before the mend and pass on it at both grades; since
bedaa96 the ``slots`` run carries them, because sign-off allows 12 runs in a
bench list. The aimed draw ``make ci-mutants-early`` put 10 of 50 mutants on
the new lines at each grade, all caught (at 1.0 GHz again in CI on bedaa96,
with ``slots`` carrying the cases).

Layout
------

Only the tops change. Laid out with the mended engine and release 1.4's top
pins (taken from its LEF table since ee72709, after run 11), they missed
these, each mended before the run:

.. list-table::
   :header-rows: 1

   * - Level
     - Miss
     - Cause
     - Mend
   * - ``mxu_top``
     - electrical: 341.75 ps of slew on ``hold9971/Y`` (320 ps limit)
     - a weak delay cell of the ECO's hold repair in front of an address
       bit of both A bank 0 macros
     - the ECO repairs the limits again after its timing repairs (f3cc6aa)
   * - ``mxu_top_1g2``
     - hold +6.6 ps at FF on ``fill_in[95]`` (aim +8 ps); flat setup +5.7 ps
       on ``ld_valid`` to ``u_cmd.count_q[2]`` and +9.4 ps on
       ``cmd_data[62]`` (aim +10 ps)
     - release 1.4's pins moved the fill inputs' balance; delay cells of 26
       to 56 ps of the hold repair on the global routes, aimed at 20 ps, on
       the shared branches of the command and load inputs
     - fill aim 16.0 ps, hold repair on the global routes at 14 ps in the
       grade (d39b24d)

Routed trials of the grade top, read by sign-off (``--only
slack,electrical``) and the flat check (``runs/runs.csv``, rows
``early_*``):

.. list-table::
   :header-rows: 1

   * - Fill aim, route hold aim
     - Setup at SS (sign-off)
     - Hold at FF (sign-off)
     - Flat setup, shift setup, hold
   * - 14.0 ps, 20 ps
     - +10.4 ps
     - +6.6 ps
     - +5.7, -, - ps (not run in full)
   * - 15.0 ps, 20 ps
     - +10.4 ps
     - +10.3 ps
     - +5.7, +16.4, +10.7 ps
   * - 16.0 ps, 20 ps
     - +10.4 ps
     - +11.1 ps
     - +5.7, +16.4, +10.7 ps
   * - **16.0 ps, 14 ps**
     - +16.0 ps
     - +9.8 ps
     - +12.4, +18.1, +10.7 ps
   * - 16.0 ps, 12 ps
     - +16.4 ps
     - +9.8 ps
     - +11.2, +14.2, +11.7 ps

Hold repair told to keep 20 ps of setup on the paths it pads broke the
synchronized reset's net at placement (-721 ps at global route) and was
dropped.

The run
-------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` on two clean clones of
bedaa96 with empty build folders and HOME, one for the 1.0 GHz steps and
one for the grade's (``SIGNOFF_STEPS`` set to each grade's list of the
Makefile), side by side from 21:13 to 22:22 and 22:24. The tiles' layouts
came from a first start of the same run on 91f4466, stopped at the tiles'
sign-off when CI found the 13-run bench list; nothing the layouts read
changed between the two commits. The clones have no lock folder beside
them, so sign-off's ``lock`` reads N/A there; ``--only lock`` at all four
levels on main passes. CI passed on bedaa96 beside the run (24 steps,
63.4 minutes at the lowest priority).

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0 GHz
     - 1.2 GHz
   * - tile sign-off
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 26 passed
   * - top sign-off
     - OPEN: 27 passed, ``goals`` open on ``power_mw`` 106.55 mW (at most
       104.65) and ``workload_energy_nj`` 691.40 nJ (at most 679.09), both
       pending
     - FAIL: 27 passed, ``clocks`` failed on slew at TT: 67.3 ps (60 ps) on
       37 flops of drain entry 3; goals met (135.85 mW, 736.00 nJ)
   * - tile and top checks, VT, leakage, flat timing, netlist and spare
       checks, timer compare, view check, LEF check
     - passed
     - passed; bumps and leakage passed
   * - ``base-views-check``
     - failed: no ``runs/release_1_5.manifest``
     - failed: no ``runs/release_1_5_1g2.manifest``
   * - ``power-check``
     - failed: own logic 63.442 mW (61.58), block 106.549 mW (104.65),
       own energy 411.68 nJ (399.59), SRAM estimate 43.106 mW (43.073);
       second activity 38.213 mW, leakage at SS 0.0623 and 1.2091 mW met
     - failed: tile leakage at SS 0.1315 mW (0.1196); the other seven met

Figures beside the trials of release 1.5 (``runs/power_2_trials.rst``,
``runs/power_3_signoff_11.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 12
     - 1.0 GHz, before
     - 1.2 GHz, run 12
     - 1.2 GHz, before
   * - tile setup / hold (ps)
     - +22.0 / +14.0
     - +22.0 / +14.0 (trial tX)
     - +18.1 / +9.2
     - +18.1 / +9.2 (tR)
   * - top setup func / shift, hold (ps)
     - +69.6 / +75.2, +16.2
     - not recorded (run 11)
     - +16.0 / +20.7, +9.8
     - +11.9 / +11.6, +13.8 (run 11, placer's pins)
   * - flat setup func / shift, hold (ps)
     - +21.9 / +82.2, +11.0
     - +21.2 / +68.6, +11.0 (run 11)
     - +12.4 / +18.1, +10.7
     - +12.7 / +12.8 / +12.4 (run 11)
   * - top drop (%)
     - 1.99 VSS
     - -
     - 2.33 VSS, 2.23 VDD
     - 2.20 / 2.34
   * - block power (mW), energy (nJ)
     - 106.55, 691.40
     - 106.20, 689.14
     - 135.85, 736.00
     - 135.79, 735.65
   * - own logic at the workload / second activity (mW)
     - 63.44 / 38.21
     - 63.14 / 37.93
     - 84.45 / 50.92
     - 84.40 / 50.86
   * - SRAM estimate (mW)
     - 43.106
     - 43.06
     - 51.407
     - 51.39

The 1.0 GHz block rose 0.35 mW, most of it in the top's combinational
power (5.528 mW against 5.135 in release 1.4); its cause was not traced.

The grade's stack timed with a gate's joint inputs switching together
(``make flat-timing-joint-1g2``) reads -53.2 ps at SS on ``addend_q[13]``
to ``acc_high_q[14]`` of column 9 in ``u_tile_7``, on the same layout as a
routed trial of d39b24d's settings. It stays open in ``signoff/pending``.

The grade top's clock slew
--------------------------

The tree leaves several leaf buffers 35 to 55 um from their flops in both
tops; only ``clkbuf_leaf_2__09371_`` (43.6 um from its 50 flops of drain
entry 3) is over sign-off's 60 ps at TT. Two moves of it were tried on the
grade top and neither was kept:

* At the ECO, with its new wires only estimated while the ECO repaired
  timing: the ECO read -46 ps of hold, added delay cells back and left the
  fill inputs +6.5 ps of setup.
* At the routing stage before legalization: with the threshold at 60 ps on
  the global routes, four leaf buffers moved, the mean clock arrival that
  the port budgets count from moved with them, and the fill inputs fell to
  +2.1 ps of setup in the ECO. With 70 ps only this buffer moved, but the
  legalizer found no free site near its flops and put it 37.8 um away on
  the other side: 61.5 ps on 14 flops, and +6.9 ps of hold on drain entry
  3's scan inputs.

The flow is therefore as in bedaa96 (52ce080), the grade top's layout is run
12's, and the clock slew is listed open. Rebuilt on b2b5970, the grade top's
DEF equals the routed trial's byte for byte, and its sign-off
(``make GRADE=1g2 top-signoff THREADS=14``) read ``SIGNOFF OPEN mxu_top_1g2:
28 passed; open: clocks``. Once ``slots`` carried the early-start cases, the
aimed draw read 10 of 50 on the new lines, all caught, at both grades again. A free site for the buffer near
its flops (the drain entries carry most of the grade top's hold cells) is
the next step.

Not run: the survivor proofs, the integration figures and a release run.
