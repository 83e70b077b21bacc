013: spare islands, ECO 1's trial mapping and its first layout
==============================================================

Release 1.2 adds spare-cell islands to the base layout and makes ECO 1
(register 0x19 counts a stall cycle only while rename offers an op) on them
in metal only. This run holds the trial mapping on release 1.1's layout, the
first build of the base with islands at commit 1a8e4a6 (flow as release 1.1),
ECO 1's first layout on it, the bench evidence of the change, and four more
draws of the DRC deck on release 1.1's layout. Every build was made at four
threads.

Trial mapping
-------------

``eco/eco1_trial.tcl`` placed each mapping's gates at chosen points of run
012's routed layout in memory, kept the sign-off extraction (SS) on every
existing net and estimated the new nets from placement::

  valid buffer input14520 at 46.035 135.405      (ren_valid[0] .. [3]: x = 46, 97, 105, 151 um)
  stalled_q at 45.711 31.455, D net _029289_     (an AND2 of stall and not reset at 47.2, 37.9)
  repeated:    new wire 305.9 um, slack 192.0 ps at stalled_q/D, slews under 90 ps
  plain:       new wire 305.9 um, slack 180.4 ps, trial_aoi/A2 slew 457.29 against 320 (VIOLATED)
  registered:  new wire 190.1 um, slack 342.4 ps at the spare flop, 793.1 ps on to stalled_q,
               trial_inv/A slew 371.90 against 320 (VIOLATED, the flop's 124 um output)

The clock of ``stalled_q`` arrived at 250 ps in the trial session, against a
mean of 270 ps at the port registers in run 012's sign-off and a bar of
58.8 ps. The combinational mapping with repeaters was chosen (``eco/eco1.rst``
gives the reasons): it meets the 45% input budget with 192 ps to spare and
keeps the clock tree, the chains and the reset state as they are.

Islands
-------

The first placement with a scan flop in each island, its clock pin tied,
stopped in the flow's constraint check::

  Warning: There are 32 unclocked register/latch pins.
  Error: detail_place.tcl, 56 detail_place: check_setup found gaps in the constraints

The sign-off command's constraint audit requires the same check to be
clean, so the islands hold no flop (design review E5). With 15 cells an
island on the 8 x 4 grid, the placed-figures check gave on the placed and
the final layout::

  PASS  spare islands: 32 islands, 480 spare cells: 32 aoi21, 32 aoi22, 32 buf2, 32 buf4, 64 inv,
        64 nand2, 64 nor2, 32 oai21, 32 oai22, 32 tiehi, 32 tielo, 32 xor2
  PASS  spare reach: every one of 101,719 standard cells within 20.9 um of an island centre, at most 25 um

On release 1.1's final layout (run 012) the same script fails, as it must::

  FAIL  spare islands: no spare cells named spare_COLUMN_ROW_TYPE
  FAIL  spare reach: no island within reach of the 99,986 standard cells

ECO 1's first layout
--------------------

``make eco`` on this base rewired eight spare cells, destroyed the wires of
the 20 nets whose pins changed and routed them again. The router cleared
four spacing violations between the new wires and their neighbours in five
passes, and moved ten untouched neighbours (none of them a clock net) in
doing so::

  eco1: 0 violations after routing
  PASS  rerouted nets: 8 new and 22 rerouted of 100,089 nets, 0 removed

``scripts/route_changes.py`` was first seen to fail on two unrelated
layouts (release 1.0's and 1.1's final DEFs: 98,000 nets routed anew, bound
100). Its supply-net item was first seen to fail later, on
``tests/cases/route_changes_bad`` (a stripe of ``VDD`` made shorter), where
the supply net also counts toward the bound of rerouted nets.

To hold those ten, a second try set ``dont_touch`` on every net but the 20
before routing; the router moved the same ten (the lists are equal). The
router has no setting that holds a net's wires short of making them special
wires, so the count stands at 30 against the bound of 100.

The sign-off command on that layout (``--only frozen,equiv,structure,rtl``)::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       8 of 8 items passed
  PASS  rtl          7 of 7 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

Bench evidence
--------------

The patched bench (``eco/eco1.patch``) on the patched RTL passed design
(14 of 14), bench (16 of 16), coverage (99.8% of lines, 99.1% of branches)
and mutants (29 of 30, 18 of 20 in control logic; no mutant of the draw lay
on the stall event). On release 1.1's RTL it fails six of its twelve runs,
each on 0x19 alone::

  fail run/test=full,seed=5: cycle 3076: lane 0 traffic: stall-cycle counter 0x19 reads 589,
       rename offered ops in 576 stalled cycles
  fail run/test=core_reset,seed=7: cycle 758: after the configuration wait: stall-cycle counter
       0x19 reads 313, rename offered ops in 157 stalled cycles
  fail run/test=directed: cycle 5818: before the stall: stall-cycle counter 0x19 reads 11,
       rename offered ops in 0 stalled cycles

The other six runs (latency, loadmiss, flush, divide, reg_reset,
shift_power) pass. Wrong stall events in scratch copies of the RTL fail the
directed edge cases one by one: the next cycle's stall or the previous
cycle's ``ren_valid`` fails "an op offered only in the first stalled cycle"
(2 against 1), lane 0 alone fails "ops that appear and are withdrawn in
mid-stall" (2 against 6), and a stall extended by a cycle fails "an op held
until the stall fell" (103 against 102). The locked bench passes on the
patched RTL (bench 16 of 16) and on the ECO's netlists, the patched
synthesis and the ECO's final layout (gatesim 24 of 24)::

  signoff run signoff/fps.toml -D build=build/eco1 --only gatesim
  PASS  gatesim      24 of 24 items passed, 816 s

DRC draws
---------

The sign-off DRC deck on release 1.1's GDS (run 012's layout), with four
more seeds, each in its own folder:

====  =======  ====================  ==============================
Seed  Verdict  Judged-rule markers   Markers in unjudged stock rules
====  =======  ====================  ==============================
1     PASS     0                     50,704 in 14 rules
2     PASS     0                     53,678 in 15 rules
3     PASS     0                     47,995 in 14 rules
4     PASS     0                     49,450 in 14 rules
====  =======  ====================  ==============================

Each draw covers 59 of the die's 294 windows, so the five draws together
(the release run's and these four) still leave windows unchecked.
