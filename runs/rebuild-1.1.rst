rebuild-1.1: the released databases rebuilt, and the ECO plan's order fixed
===========================================================================

Before the 1.0 GHz grade changed the layout scripts, the final DEFs of
release 1.1 (commit fe359fd, eight threads) were hashed without their header
lines into ``runs/release-1.1-defs.sha256`` by ``scripts/def_digests.sh``.
The scripts then took their constraints by ``SDC_NAME`` (commit d425c35),
which changed every stage's key, and ``make final fix-final eco-final
THREADS=8`` rebuilt all three. ``make check-released`` gave::

  def_digests: base same as recorded (68cc22d5...)
  def_digests: fix same as recorded (44147414...)
  def_digests: eco DIFFERS: recorded 94432aed..., now 19fd6db6...

An earlier development build of the ECO revision had given a third digest
(c34dc76a...), so the ECO revision did not rebuild the same even before this
release's changes.

Cause
-----

The ECO plan (``flow/eco_plan.py``) ordered the combinational cells by a
topological walk that iterated a Python set of cell names. A set's order
follows the string hashing of the process, which is seeded anew at every
start, so the boundary change copied the shared logic of the ACS in another
order from run to run. The edits of the rebuild and of release 1.1 differ in
32 of 2,356 lines, all in the numbering of the ``eco_share`` copies and the
nets they drive. The plans are equivalent, but the ECO stage places and
routes the cells by name, so the routed database differs. The fixed base's
plan has no such copies and was the same in both runs.

Hash seeds 0 to 30 were tried on the boundary change alone. None gave
release 1.1's edits, and the last 20 seeds gave 20 different ones, so the
release's order cannot be found again by seed.

Fix
---

The edits of release 1.1, kept in its build folder, are committed as
``eco/eco_edits.tcl`` and ``eco/fix_edits.tcl`` and applied as they are (commit
9cd1084). With them the ECO stage rebuilt the ECO revision exactly::

  def_digests: eco same as recorded (94432aed...)
  def_digests: pass, every recorded database is unchanged

``make eco-plan`` and ``make fix-plan`` still run the plan, for a later
change, and write ``eco_plan_new.tcl`` beside the stage's input. Its walk now
follows the netlist's order. Two runs with hash seeds 1 and 2 gave the same
2,354 lines. That plan adds 346 cells where the release's order added 348,
because the order decides which shared gates are copied before their loads
are rewired. It is not used by any build.

=================================  ====================  ====================
Database                           before the fix        after the fix
=================================  ====================  ====================
base                               same as release 1.1   same
fixed base                         same                  same
ECO revision                       differs               same
=================================  ====================  ====================

Not checked: the GDS files, which follow from the DEFs, were not compared.
The release run of 1.2 repeats this comparison from a clean checkout.
