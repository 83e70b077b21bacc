020: release 1.2 rebuilt, and the 850 MHz part with the period variable
=======================================================================

Two flows from clean clones, side by side on this machine, each with an
empty build folder and ``make eco NUM_THREADS=4`` (the base through its
final stage, then ECO 1's patched copy, its synthesis, the change on the
routed base and ECO 1's final stage):

* commit 21562b6, release 1.2 as released;
* commit 6f3eb04, which reads the core period from one variable,
  ``CORE_PERIOD_PS`` (1176 unless set), in ``func.sdc`` and in
  ``capture.sdc``'s reset bound, hashes the period into every stage stamp,
  and adds the 950 MHz grade's targets.

Every stage wrote the same files in both. The final DEFs::

  ad255262eb153a0372acbd440fd613a57e05f0f4b26421dd16b2444da4a7a122  final/fps.def
  9de76e6261006fc9643972b3850b88f35e1073089d765b3583ad885f9114d11a  eco1/final/fps.def

The synthesized netlists and the placed DEFs were equal too (compared
with ``sha256sum`` while the runs went on). The digests of run 018's own
files were not recorded, and its build folder is gone with the machine it
ran on, so these two are taken as release 1.2's reference from here on
(``signoff/release_1_2.sha256``, written by ``make release-digests
RELEASE_RUN=020`` in the 21562b6 build). That the rebuild is run 018's
layout rests on what the two share, not on a digest: ECO 1's list of
rerouted nets has the same 23 nets as run 018's (8 new, 15 routed again,
among them the same three neighbours ``_010436_``, ``_049776_`` and
``_051077_``).

``make base-digest`` passes on the 6f3eb04 build and fails on a build
folder whose two DEFs were replaced by one-line files (both ``FAILED``,
exit 2).

The same two DEFs came out again from clean clones of later commits, each
with ``make eco NUM_THREADS=4`` and ``make base-digest``: a1b8747 (bank 3's
region and the pin file as grade settings) and 8775313 (every grade setting
of this session, the threshold-swap stage among them); both ``OK``.

ECO 1 under the period variable, its energy and four DRC draws
--------------------------------------------------------------

* ``make signoff-eco NUM_THREADS=3 SIGNOFF_JOBS=3`` on the 6f3eb04 build
  (configurations passing ``CORE_PERIOD_PS = "1176"`` to every mode):
  SIGNOFF PASS fps_eco1-func, 29 checks passed (frozen 8 of 8, clocks 30 of
  30, sdc 33 of 33, goals 11 of 11; record not applicable, since the run
  recorded); the shift workload's power and IR passed; ECO 1's own checks
  passed every item (scan shift, reset from X, placed figures, every view
  check, pins).
* ``signoff run signoff/fps_eco1.toml --only power`` on the 21562b6 build:
  66.25 mW over the workload's 2,824 ns, ``workload_energy_nj`` 187.09 nJ,
  the figure that the grade's energy goal (at most 5% above, 196.44 nJ)
  takes.
* ``--only drc --seed N`` for N = 1 to 4 on the 6f3eb04 build's ECO 1 GDS,
  each with its own ``--out``: all PASS with no marker in a judged rule;
  50,851, 53,713, 48,884 and 50,746 markers in the 14 or 15 rules that
  stock blocks break too, which the deck does not judge.
