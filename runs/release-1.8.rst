release-1.8: the six configurations with the hold laps, from a clean checkout
=============================================================================

A fresh clone of commit 3315745, with an empty build folder and the locked
limits beside it, ran ``make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--release``
on a machine of 15 cores, from 18:00 to 19:29 (89 minutes): the six released
configurations from their RTL to GDS, the whole ``signoff run`` with the
release bars in two rounds of three, and the project's own checks. All six
passed and 0 of 19 steps failed. Sign-off's bench run lists (the
``design.json`` of each configuration) had not taken the new stall cases,
so its bench, coverage, mutants and gate-level runs had not played them.
Commit 3846577 adds them; ``signoff run CONFIG --only bench --record`` then
passed on all six (16 of 16 items each, figures unchanged), and the whole run
was repeated in a fresh clone of 3846577, with
``RELEASED_DIGESTS=runs/release-1.8-defs.sha256``, from 20:00 to 21:33 (93 minutes)::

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
each), the spare report (pass, farthest point 14.5 um from a spare of its
kind) and its planted fault (a group removed: 11 checks fail, as they must),
the sector-start testbench on the five stacks and on the grade at 1.0 ns,
the commit-after-pad testbench, ``make limits``, ``make windows`` and the
database digests. ``record`` passed on each configuration against the rows
that run ``release-1.8-record`` wrote.

Record and views
----------------

Run ``release-1.8-record`` laid out the six configurations in a clean clone
of 9c25241 (``make -j3 ...-final THREADS=4``) and ran ``signoff run CONFIG
--only bench,size,placement,routing,power,slack,exceptions,constrained
--record -j 4`` on each, three at a time: 8 checks passed on each, and
``runs/signoff.csv`` was committed from it (3315745). The six routed
databases of both clones have the same digests (``runs/release-1.8-defs.sha256``,
``make check-released RELEASED_DIGESTS=runs/release-1.8-defs.sha256`` passes
on either). In the record clone ``make views`` and ``make check-views-fix``
to ``check-views-spare`` (``THREADS=2``) passed on all six, and the layout
pictures were drawn there. ``.ci/run`` passed on a clean clone of 9c25241
with an empty home folder in 16 minutes.

Figures
-------

=============  =============  ===========  =========  =======  ========  ===========
Configuration  Setup (func)   Shift        Hold (FF)  Cells    Power     Util. start
=============  =============  ===========  =========  =======  ========  ===========
fixed base     +45.2 ps       +472.5 ps    +10.4 ps   49,000   82.56 mW  46.3%
ECO revision   +45.8 ps       +474.8 ps    +6.5 ps    49,412   82.85 mW  46.6%
1.0 GHz grade  +36.9 ps       +365.1 ps    +6.9 ps    49,622   92.24 mW  47.0%
compact        +41.1 ps       +371.2 ps    +6.2 ps    48,335   81.92 mW  55.6%
low-power      +35.9 ps       +469.8 ps    +12.0 ps   49,381   69.32 mW  46.3%
spare          +51.1 ps       +469.2 ps    +4.6 ps    49,264   69.46 mW  46.3%
=============  =============  ===========  =========  =======  ========  ===========

Against release 1.7 the fixed base's setup slack moved from +46.0 to +45.2
ps and its power from 82.35 to 82.56 mW; the design has 45 more registers
(6,951) for the lap, drop and start-state logic, and the ECO revision is
synthesized for area (46.6% at the floorplan, where its balanced build gave
47.6%). Mutants: 27 of 30 and 19 of 20 caught on every configuration, the
survivors those of release 1.7 (8, 13, 19 and control 96). In the first run, whose
bench lacked the new cases, coverage of the fixed base was 99.2% of lines and
99.0% of branches, the three branches of the late drop start untaken; with
them every configuration has 100% of lines and 99.8% of branches, only the
saturation of the error monitor untaken.

Not run in this release: the four-state bench runs of the new stall cases,
gate-level runs beyond sign-off's ``gatesim``, and the metal-only trial on a
database of this release.
