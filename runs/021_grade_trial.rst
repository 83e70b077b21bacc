021: trial of the 950 MHz grade
================================

Commit 6f3eb04, a clean clone with an empty build folder, ``make
grade-place`` and then ``make grade NUM_THREADS=4``: ECO 1's patched
sources (the grade's copy, ``build/grade950/source``) synthesized with the
grade's constraints (``CORE_PERIOD_PS=1052``) and taken through the flow
as it stood for release 1.2, with no setting of the grade's own. The route
stage stopped on its guard before detailed routing (setup -44.3 ps on the
global routes, bound -25 ps), which ends the trial. Timing is the flow's,
at SS in ``func``: ``flow/mode_timing.tcl`` on the stage's database
(``TIMING_STAGE``; estimated wires, ideal clocks before the tree), and
``scripts/endpoint_classes.py`` on its list of failing endpoints.

Against release 1.2 at the grade's clock
----------------------------------------

The grade's plan timed release 1.2's routed base at 1,052 ps: WNS -76.8 ps,
TNS -32.9 ns, 1,530 failing endpoints, 906 of them the age and stamp
registers of banks 4 and 5, and the worst path ``u_bank5.valid[0]`` to
``u_bank5.stamp[33]`` with 22 levels and four full adders in series. That
netlist was synthesized and repaired for 1,176 ps. Synthesized for 1,052
ps, no bank register fails at any stage of the trial:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing
     - Cells
     - SLVT
   * - synthesis (ideal clocks, wires by fan-out, before repair)
     - -286.5
     - -103.0
     - (not counted)
     - 85,935
     - (mixed by repair)
   * - detailed placement (ideal clocks)
     - -9.6
     - -0.13
     - 31
     - 96,080
     - 7.4%
   * - clock tree, before repair
     - -49.6
     - -6.52
     - 246
     - 
     - 
   * - clock tree, after repair
     - -49.6
     - -6.99
     - 246
     - 97,522
     - 7.9%
   * - global routes, after repair (stopped)
     - -44.3
     - -6.25
     - 
     - 
     - 

For comparison the 850 MHz base's synthesis (run 020) gave 85,414 cells and
its placement 95,750 cells with 6.1% SLVT; the grade's synthesis reports
the clock "met with 0 ps to spare" by its estimate of the layout, against 2
ps for the part.

Failing endpoints by cause
--------------------------

At placement, 30 of the 31 are LSU wakeup paths (``lsu_wake_tag`` and
``lsu_wake_valid`` into ``u_window.mark1_q``, ``u_window.ready_q``,
``u_scoreboard.ready`` and ``u_promote.p3_ready_q``), 11 to 15 levels with
277 to 294 ps in cells and 25 to 34 ps in wires, all SLVT; the one other is
``u_dispatch.d4_issue`` at -1.3 ps (logic depth, 20 levels).

Once the tree stands, all 246 are port budget paths: 218 from
``lsu_wake_tag``, 5 from ``lsu_wake_valid`` and 23 from ``wb_tag``::

  u_scoreboard.ready      128   -42.4
  u_window.ready_q         36   -45.2
  u_window.mark1_q         24   -47.8
  u_promote.p3_mark1_q     23   -30.8
  u_promote.p3_ready_q     12   -41.5
  u_window.valid_q         11   -19.2
  u_window.grant_q          9    -8.3
  u_recovery.idle_q         3   -12.0

No path of logic depth, fanout, wire, skew between two registers or SRAM
access fails. The worst, ``lsu_wake_tag[2]`` to ``u_window.mark1_q[22]``,
with the clock paths written out: the input budget counts from the
reference register that the constraints pick nearest the mean clock
arrival, ``u_bank2.age[238]``, whose clock arrives at 298.1 ps late-derated;
the capture flop's clock arrives at 254.6 ps early-derated (about 268 ps
plain, in the lower part of its group's 268 to 288 ps). That is 43.5 ps of
the miss: about 16 ps of the tree's own spread and about 28 ps of the 5%
derates on some 280 ps of insertion delay, of which the timer takes no
common part back for a path from a port. The data path takes 306 ps of the
368.2 ps (35%) that the LSU budget leaves, 117 ps of it in the input
buffer and six inverters that spread the tag over the window, and the
capture flop's setup takes 21 ps and the uncertainty 35 ps.

The repair after the tree moved the worst path by nothing (its own table:
-65.98 to -63.64 ps with its 10 ps margin), since every cell on it is
already SLVT and near its best size; at placement the same paths met their
-9.6 ps only by ideal clocks.

Conclusion: the grade's misses are the LSU and writeback port paths, and
their cause is the clock arrival at their capture registers against the
reference of the budget, not the logic. The bank age and stamp paths that
failed release 1.2 at 1,052 ps meet once synthesized for it. The fix
belongs in the clock tree: a later clock at those capture registers, within
the clock check's bar on port registers (5% of the period, 52.6 ps, from
their mean).
