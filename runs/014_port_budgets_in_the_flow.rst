014: port budgets in the flow's multi-mode sessions
====================================================

The flow's timer warned, in the tree stage and the final stage, that an
output's minimum delay lay above its maximum (``ren_stall``, ``iss_uop``,
``lsu_std_age``, ``reg_ack``, and the ``scan_out`` ports), although the
constraints give those outputs a minimum of zero. The sign-off command's
timer gave no such warning on the same layout.

Cause
-----

Each port budget counts from the register nearest the mean clock arrival,
which the constraints pick as they are read, from the clock arrivals in
every scene then loaded. The flow read a mode's constraints before it made
that mode's scenes. Two things followed:

* The warning itself: a mode read a second time (func after the tree, shift
  after the extraction) held, between the maximum and the minimum of one
  port, a maximum counted from the tree and a minimum still counted from the
  clock edge. After the read both counted from the same register, so the
  warning was transient.
* A real error in ``shift``. In the tree and route stages the scan ports
  had no reference register (budgets from the bare clock edge, about 150 to
  270 ps early), and in all three stages ``scan_phase`` counted from a func
  register that ``clk`` does not reach in ``shift``. The func and capture
  budgets held sign-off's values throughout, their registers 3 to 5 ps off
  the mean at the tree stage.

On release 1.1's databases (run 012), scripts of this run in a scratch
folder, worst port slack setup / hold in ps::

  tree stage          before fix        after fix      one mode a session
  shift_slow scan_phase   61.5 / 331.7     347.1 /  81.6     347.1 /  81.6
  shift_fast scan_in    1872.1 /  27.9    1762.3 / 104.1    1762.4 / 103.3
  final stage, shift_slow scan_phase  74.5 before, 344.5 after, sign-off 347.0

The tree stage had begun setup repair on ``scan_phase[0]`` at -22.3 ps,
which is about +265 ps with the right budget, and hold repair had seen the
``scan_in`` paths about 70 ps short; release 1.1's final layout carries 143
hold buffers on the 16 ``scan_in`` paths and 113 to 144 ps of hold slack
there. This error is the whole of the 272 ps gap in ``shift`` between the
final stage and sign-off that run 012 recorded.

Fix
---

``flow/corners.tcl`` makes every mode's scenes first (``add_scenes``) and
reads the constraints after them, ``shift`` first (``read_modes``). The
final stage makes its scenes and reads the SPEF before the constraints; the
tree stage estimates wires before reading them after the tree. No budget,
period, uncertainty or limit changed. On run 012's route database the final
stage then reads ``shift`` setup as 344.5 ps at SS and 400.1 ps at FF
(sign-off 347.0 and 401.5), every port delay holds sign-off's value and kind
of reference in all three stages, and the warning is gone.

Effect on the base with spare islands
--------------------------------------

The first base with islands (run 013, flow before this fix) gave in the
sign-off command (``--only slack``, layout of commit 1a8e4a6)::

  func SS setup +25.6 ps, FF hold +1.8 ps on ren_uop[67] -> u_dispatch.d1_uop[67]
  shift SS setup +339.3 ps (scan_phase[0] output), FF hold +7.1 ps
  capture SS setup +795.7 ps, FF hold +1.8 ps

Release 1.1 had +7.0 ps of hold at FF in every mode, so the islands' base
missed the target of staying within 3 ps by 5.2 ps, on a port input path
whose register's clock arrives 18.8 ps after the mean. The flow had judged
that path against a reference register 3 ps off the mean. Run 015 built the
base again with this fix.

Open
----

The register that each budget counts from moves port slacks by up to 12 to
20 ps through clock reconvergence credit even at the same distance from the
mean, and the flow picks one register a mode where sign-off picks one a
corner. ``capture`` at SS reads ``scan_en`` paths about 40 ps worse in the
flow than in sign-off, 38.6 ps of it in the data path's buffer tree; that
cause is still not found.
