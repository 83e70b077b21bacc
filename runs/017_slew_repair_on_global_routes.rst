017: slew repair on the global routes
=====================================

Run 016 failed the electrical check on five pins at SS: the enable nets of
root clock gates ``u_gate3`` and ``u_gate2``, 377 and 332 ps against 320.
Commit 6e0bb2e adds ``repair_design -slew_margin 10 -cap_margin 10`` to the
route stage, on the global routes, before timing repair. This run took run
016's tree (a scratch build of every stage before it, unchanged), ran the
route and final stages of 6e0bb2e, and the sign-off command's slack and
electrical checks on the result (``--only slack,electrical``). The ECO was
not made on it, and no other check was run.

The route stage found and mended the violations on the global routes::

  Found 7 slew violations.  Resized 11 instances.  Inserted 6 buffers in 6 nets.
  route: 0 violations after detailed routing and fill

Sign-off::

  PASS  electrical   19 of 19 items passed
  PASS  slack        51 of 51 items passed

==============================  ===========  ===========  ==========
Figure, ps                      Run 012      Run 016      Run 017
==============================  ===========  ===========  ==========
Setup func SS                   +24.3        +32.4        +29.9
Setup shift SS                  +347.0       +326.2       +326.0
Setup capture SS                +793.3       +809.4       +773.2
Hold at FF, every mode          +7.0         +6.9         +7.0
Slew pins over the limit        0            5            0
Routed wire (um)                823,991      832,720      833,606
==============================  ===========  ===========  ==========

Setup in ``capture`` at SS fell 36 ps, to 20.1 ps under the target of
staying within 3 ps of release 1.1's. The worst path is the ``scan_en``
input through its tree of about fifteen repair inverters and buffers into
``u_recovery.irefile_age_q[35]``'s scan enable; the slew repair on the
global routes reworked that high-fanout tree. ``signoff/pending`` lists the
goal with this figure. The next step is to leave the ``scan_en`` tree to
its own repair or to repair it with the timing in view, and to judge that
at the route stage.
