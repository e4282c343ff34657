compact-baseline: the base's floorplan on the compact's outline
===============================================================

At commit 3cdfd0d, ``make compact-baseline THREADS=8`` synthesized the fixed
base's RTL at 1111 ps (44,344 cells, 6,214.1 um2, with 1,168.3 um2 of macros)
and ran the base's layout scripts through global route in
``build/compact/baseline`` on the compact's outline, 166.86 x 83.43 um with a
core of 164.70 x 81.27 um (55.2% at the floorplan). The settings
(``compact/baseline.tcl``) change only the outline: the macro group stays at
the centre, the global target density at 0.55, and the pins are placed
freely. The plan's review expected this case to fail.

The branch metrics no longer fit west of the west column. The placer put the
ACS array and the best-state tree against the west edge and spread the
branch metrics over both columns and the channel, with the tables east of the
east column (``make unit-map``, ``doc/images/units_compact_baseline.png``).
``make crossings`` counted the nets that cross each column against the M4 and
M6 tracks that run free along it::

  column  x (um)          placed  global routes  free M4+M6 (over macros, beside)
  west    65.34..71.42    880     856            907 (502, 405)
  east    95.47..101.55   913     886            907 (502, 405)

At the middle of the east column the global router used 435 of the M6 tracks
over the macros (92 left free) and 191 of the M4 tracks beside them (41 left
free), and it put about 150 routes on M2 beside each column.

The flow's own timing at each stage, setup at SS and hold at FF, beside the
base's at release 1.1 from the same scripts::

  stage                    baseline setup  baseline hold  base setup  base hold
  placement                +49.1 ps        (ideal)        +45.3 ps    (ideal)
  clock tree               +34.6           +15.0          +40.1       +14.9
  global route, first      -49.6           -19.9          +0.4        +4.7
  global route, repaired   +1.8            -7.1           -21.5       +7.9

The gate before detailed routing is setup within 10 ps of -21.5 ps and hold
within 10 ps of +7.9 ps at global route. The baseline meets the setup side
and misses hold by 5.0 ps (-7.1 against -2.1 ps). The first global routes
left 1,814.6 ps of hold TNS at FF, and the repair put in 1,851 hold buffers
by the end of the stage (base 990) without closing it.

The final congestion table showed no overflow on any layer, after six extra
passes of the router (the base needed four):

  layer   resource  demand   usage
  M2      381,078    71,766   18.83%
  M3      591,487   137,009   23.16%
  M4      445,496   151,717   34.06%
  M5      450,219    80,767   17.94%
  M6      313,022   102,078   32.61%
  M7      257,631    44,170   17.14%

  Tightest area (95.8, 61.6) (98.0, 63.8) um: 121% of what detailed routing
  can fill; 4.0% of the die is above 100%.

The tightest gcells lie against the east column (x = 95.5 um), and 4.0% of
the die is above what detailed routing can fill, against 3.4% in the base.
``make region-density`` on the global-route checkpoint gave 61.5% west of the
group (worst 10 um tile 64.2%), 66.5% in the group and channel (69.9%) and
62.8% east of it (67.0%), so every region is spread to about the same
density, as the plan's review expected.

The baseline was not routed further. Its causes, the logic spilled past both
columns and a uniform density with no room where the repairs land, are what
the designed floorplan of run ``compact-dev-1`` addresses.
