eco-dev-2: the ECO revision's layout and logic checks pass
===========================================================

``make eco-final`` at commit 9effdf0 on the database of run ``clean-base``
added 338 cells and removed 52. The whole ``signoff run
signoff/sova_detector_eco.toml`` passed lock, size, structure, frozen,
equiv, crossings, lvs, parasitics, electrical, slack, corners, grid,
placement, exceptions, constrained, clocks, sdc, routing, macros, rtl and
drc. Every check that runs the bench failed or stopped, because that
checkout held no ECO vectors yet::

  FAIL  design       13 of 14 items passed
        fail files: 1 named files do not exist: tests/cases/eco

and ``record`` had no row for the configuration. The frozen check gave
``cells_added=338 cells_removed=52 cells_resized=0 cells_moved=0
nets_rerouted=967``. Setup at SS was +10.2 ps and hold at FF +8.8 ps, both on
the base's own worst paths (``table_select_q[2]`` to
``u_error1.magnitude_q[113]``, and ``dw_records_q[23]`` into a traceback
SRAM), 4.7 ps and 0.4 ps below run ``clean-base``, because the router moved
neighbouring wires of the changed nets.
