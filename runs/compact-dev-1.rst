compact-dev-1: the designed floorplan, pins placed freely
=========================================================

The first designed floorplan of the compact was built from the working tree
before its scripts were committed (commits e5011a6 and 1f2a451 hold them,
with the pin plan added after this run). It differs from the baseline in
three settings (``compact/floorplan.tcl``): the west column at x = 99 um from
the area split of the units west and east of it, a global target density of
0.68, and one site of padding on each side of the ACS state registers and
their fan-in cones (7,632 cells, 1,153.8 um2). The pins were still placed by
the pin step with the base's edge regions, not in the base's order.

At global route it read +20.6 ps of setup at SS and +12.8 ps of hold at FF,
with 1,424 hold buffers and 2.8% of the die above routing capacity. The
crossings fell to 522 on the west column and 449 on the east column at global
route, against 948 and 907 free M4 and M6 tracks. Detailed routing ended
with no rule violation, and the timing ECO stage had nothing to repair
(+29.6 ps and +12.9 ps).

Sign-off (``signoff run signoff/sova_detector_compact.toml -j 8``) passed
every check but ``record``, which found no row of the compact in
``runs/signoff.csv``::

  SIGNOFF FAIL sova_detector_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
  figures: ... die_area_um2=13921 ... power_mw=81.835 period_ns=1.111 setup_slack_ns=0.041863 hold_slack_ns=0.009446

Its static IR drop was 1.18% on VDD and 1.04% on VSS with the base's grid.

A comparison of its pins with the fixed base's routed database showed the
order changed on all three edges (``scripts/pin_plan.py check``: west edge,
place 1, ``smp_ready`` where ``smp_last`` stands), and so did the 1.0 GHz
grade's of release 1.2. The next run keeps the fixed base's order by a pin
plan.
