release-1.9: the six configurations with the repaired hold laps, from a clean checkout
=====================================================================================

A fresh clone of commit c2bae67, with an empty build folder and the locked
limits beside it, ran ``make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release
RELEASED_DIGESTS=runs/release-1.9-defs.sha256`` on a machine of 15 cores,
from 23:37 to 01:11 (94 minutes): the six released configurations from their
RTL to GDS, the whole ``signoff run`` with the release bars in two rounds of
three, and the project's own checks::

  SIGNOFF PASS sova_detector_fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sova_detector_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS sova_detector_lp_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  def_digests: pass, every recorded database is unchanged
  signoff: 0 of 19 steps failed

The steps after the six runs were each configuration's own checks (scan
shift through every chain, the four-state reset check, the clock report at
SS, TT and FF, and the figures against the limits: 4 passed, 0 failed on
each), the spare report (pass, farthest point 14.4 um from a spare of its
kind) and its planted fault (a group removed: 11 checks fail, as they must),
the sector-start testbench on the five stacks and on the grade at 1.0 ns,
the commit-after-pad testbench, ``make limits``, ``make windows`` (the base's
listed misses at both windows, the other runs pass) and the database
digests. ``record`` passed on each configuration against the rows that run
``release-1.9-record`` wrote. Sign-off's bench, coverage, mutant and
gate-level runs play ``stall_cut_lap`` and ``stall_one_gap`` in
``commit_ends_start``.

Record and views
----------------

Run ``release-1.9-record`` laid out the six configurations in a clean clone
of 7447be7 (``make -k -j3 ...-final THREADS=4``, run ``lap-dev``) and ran
``signoff run CONFIG --only
bench,size,placement,routing,power,slack,exceptions,constrained --record -j
4`` on each, three at a time: 8 checks passed on each, and
``runs/signoff.csv`` was committed from it (c2bae67). The six routed
databases of both clones have the same digests
(``runs/release-1.9-defs.sha256``). In the record clone ``make views`` and
``make check-views-fix`` to ``check-views-spare`` (``THREADS=2``) passed on
all six, and the layout pictures were drawn there; there the check also
failed, as it must, on the fixed base's views with every delay of
``apr_llr[0]`` deleted and with ``smp_data[0]`` misspelt. ``.ci/run`` passed
on a clean clone of 8b9574a with an empty home folder in 13 minutes (802 s),
the sector-start testbench's early and late runs failing as they must. The
metal-only trial's ``rtl`` item was tried again at f03e013 in a clean clone
(``make metal-trial`` and ``signoff run signoff/trial_metal_eco.toml --only
rtl``, 504 s), and
gave the same tool row (8 of 6,846 registers unpaired).

Figures
-------

=============  =============  ===========  =========  =======  ========  ===========
Configuration  Setup (func)   Shift        Hold (FF)  Cells    Power     Util. start
=============  =============  ===========  =========  =======  ========  ===========
fixed base     +33.0 ps       +394.2 ps    +12.0 ps   48,501   82.87 mW  46.4%
ECO revision   +37.9 ps       +412.7 ps    +11.4 ps   48,049   82.88 mW  46.0%
1.0 GHz grade  +41.5 ps       +284.1 ps    +2.1 ps    47,716   91.79 mW  46.1%
compact        +36.4 ps       +359.1 ps    +5.4 ps    47,072   81.69 mW  54.9%
low-power      +52.4 ps       +442.6 ps    +11.8 ps   48,968   69.28 mW  46.4%
spare          +40.9 ps       +447.5 ps    +11.3 ps   49,831   69.49 mW  46.4%
=============  =============  ===========  =========  =======  ========  ===========

Against release 1.8 the design has one register more (6,952, the held-stall
flag), every configuration is synthesized at high effort and the compact for
area as well (run ``lap-dev``), and the fixed base's setup slack moves from
+45.2 to +33.0 ps and its power from 82.56 to 82.87 mW. The grade's hold
slack at FF is +2.1 ps, against +6.9 ps in release 1.8. Mutants: 27 of 30 and
19 of 20 caught on every configuration, the survivors those of release 1.8
(8, 13, 19 and control 96, 97 in the ECO revision); no drawn mutant lies in
the lines of ``eco/lap.patch``. Coverage: 100% of lines and 99.8% of
branches on every configuration, the saturation of the error monitor the
branch left untaken.

Why every configuration is laid out from RTL
--------------------------------------------

Up to release 1.6 the two revisions were functional ECOs on the routed
database of the base as frozen, and the grade and the compact took the cut
fix as a functional ECO on their own routed databases. The hold steps of
release 1.7 touched the input stage, the whitening filter, the ACS array and
both pass engines, and the exact reference added a flag to each of the 96
table entries of the two copies, more than an ECO of at most 400 cells could
carry on the ECO revision, which already had 381 added; from release 1.7 each
configuration is laid out anew. The ECO cell counts of releases 1.0 to 1.6
are in runs ``release-1.1`` (348 added, 52 removed, 983 nets rerouted) to
``release-1.6``.

Not run in this release: the four-state bench runs of the stall cases,
gate-level runs beyond sign-off's ``gatesim``, and the metal-only trial on a
database of this release.
