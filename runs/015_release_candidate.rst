015: first release candidate of 1.2, stopped for hold
=====================================================

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=3`` started in a clean clone of
commit cc9984c (islands, ECO 1, and the port-budget fix of run 014) with an
empty build folder. It built the base and ECO 1 to their hand-off views in
37 minutes and was stopped a minute into the two sign-off chains, because
the flow's own final report showed less hold than the target allowed. A CI
run of the same commit went beside it.

Flow figures
------------

Placement was the same as run 013's (the placement stages did not change):
placed wire 724,842 um, flow slack +42.4 ps setup and +24.7 ps hold. With
the budgets fixed, the tree and route stages then gave::

  final stage, flow timing (all modes and corners in one session, budgets as sign-off reads them)
  setup_func_slow    +28.45 ps     hold_func_fast     +3.77 ps  (d2_uop[124] -> d1_uop[83], scan path)
  setup_shift_slow  +324.17 ps     hold_shift_fast    +3.77 ps
  setup_capture_slow +777.61 ps    hold_capture_fast  +3.77 ps
  routed wire 832,805 um, 0 router violations; hold buffers 53 + 859 (tree) and 648 (route)

Hold at FF would have stood 3.2 ps under release 1.1's +7.0 ps, against the
3 ps that the target allows. The route stage repairs hold on the global
routes with 5 ps to spare, and detailed routing and extraction took 1.2 ps
of it. The route stage was run again from this tree with a margin of 8 ps
(a scratch build, every other stage unchanged)::

  setup_func_slow +29.89 ps, setup_shift_slow +324.07, setup_capture_slow +788.28
  hold at FF +7.24 ps in every mode; 629 hold buffers in the route stage; routed wire 832,720 um

That margin is in ``flow/route.tcl`` from commit 09dce79, whose run is the
release run (run 016).

Shift setup
-----------

The worst ``shift`` path at SS is ``scan_phase[1]``'s output, +324 ps in
the flow, against +347.0 ps in release 1.1's sign-off. In release 1.1 the
tree stage counted that output's budget from a func register (run 014),
saw a 22 ps miss and repaired the path: its phase flops became SLVT (48.5 ps
from clock to output) and an inverter was folded away. With the right
budget the path has over 300 ps to spare and stays as synthesis built it
(an RVT flop of 73.4 ps and an inverter of 29.4 ps). The move is explained
by the path, and ``signoff/pending`` lists it under the new goal.

ECO 1 on this base
------------------

``eco/eco1.tcl`` rewired the same eight spare cells, and the router moved
fewer neighbours than on run 013's base::

  eco1: 20 nets touched
  eco1: 0 violations after routing
  PASS  rerouted nets: 8 new and 15 rerouted of 100,369 nets, 0 removed

Besides the 20 nets whose pins changed, three neighbours were routed again
(``_050884_``, ``_065685_`` and ``net22495``), none a clock net.

CI
--

``.ci/run`` in a clean clone of cc9984c with an empty ``HOME``, beside this
run (not a quiet machine): exit 0 in 964 s. Both function-check runs passed
(lock, design, bench 16 of 16, coverage, mutants), the patched copy's with
its mutants in 405 s; the early check passed as before.
