019: a buffer tree for scan_en, built by location (experiment)
==============================================================

The worst ``capture`` path at SS in runs 016 to 018 is the ``scan_en``
input through the tree that placement's slew repair builds for its 11,097
loads: a chain up to twelve inverters deep (rebuffer1, 305, 304, 306, 315,
319, 320, 321, 323, 331 and 341 on the worst branch), about 1.04 to 1.07 ns
at SS. Run 017 lost 34 ps on it with no cell on the path changed: after
the route stage's repair was legalized and routed again, the net from
rebuffer305 to rebuffer304 carried 4 fF more, which slowed rebuffer304's
input edge from 86 to 107 ps and added 18 ps there. The repair itself had
changed only one other branch (a BUFx2 behind rebuffer19). These figures
come from the two sign-off timing reports and from a comparison of the two
routed trees by a session script that is not committed.

The experiment, on branch ``scan-en-tree`` (commit f31f22b, not in release
1.2): ``flow/scan_enable_tree.tcl``, sourced in the detailed placement stage
after the slew repair, takes the tree out behind the port buffer and builds
one by location, with the loads halved along the longer side until each
group is small enough: 512 BUFx4f over at most 24 scan enables each, 64
BUFx8, 8 BUFx12f and one BUFx12f that the port buffer drives. The 17 loads
that read scan_en's inverse (clock-gate enable logic among them) get an
INVx2 for each four near by. It took three tries. The first left the new
cells free and gave the 17 inverse loads one inverter: the setup repair of
``func``, where scan_en is constant and the tree untimed, took 2,908
buffers out at detailed placement (against none in run 018) and reshaped
the tree. The second held the tree's nets: the repair then sized the top
buffer down to a BUFx4 (174 ps at the tree stage), and the worst
``capture`` path ran through the single inverse inverter, placed at the
centre of loads spread over the die. The third, the one measured here,
gives the inverse loads an inverter for each four and holds the tree's
nets and, once the slew repair has checked it, its cells.

The stages up to scan stitching were taken from run 018's build, and the
detailed placement, clock tree, route and final stages of the branch were
run on them; then the sign-off command's slack and electrical checks
(``--only slack,electrical``) on the result. No other check was run.

==============================  =============  =============
Figure, ps                      Run 018        Run 019
==============================  =============  =============
Setup func SS                   +29.9          +32.3
Setup shift SS                  +326.0         +295.0
Setup capture SS                +773.2         +1019.4
Hold at FF, every mode          +7.0           +8.4
Electrical                      19 of 19       19 of 19
Final cells, SLVT share         99,068, 9.1%   98,186, 9.6%
==============================  =============  =============

``capture`` is now bound by an input path (``lsu_wake_tag[0]`` into the
scoreboard) with +1019.4 ps. ``shift`` fell 31 ps on the phase counter's
outputs: the repair left ``scan_phase``'s output buffer a BUFx2 in RVT
(64.6 ps, 81 ps slew) where run 018 had a BUFx3 in SLVT (33.5 ps), a
repair decision that the new tree changed indirectly. Before this goes
into a release, that output needs its buffer sized on purpose, and the
whole sign-off (with the ECO made again on the new base) has to run.
