eco-trial-1: the scaling behind the difference misses by 743 ps
==================================================================

The first plan of the functional ECO (``flow/eco_plan.py`` before commit
bbdaa42's RTL) put the 3/4 scaling where the RTL first had it, between the
extrinsic difference and its clamp, ahead of the output FIFO. The plan found
every net it needed by simulation (the reorder buffer's read data, the
delayed a priori LLRs, both differences and both clamped values) and added
319 cells on the database of run ``final-w32``. The ECO stage routed them
with 0 DRC and 0 antenna violations, but setup missed at SS::

  eco_change: ss setup WNS -743.4 ps, TNS -14350.1 ps; hold WNS 33.8 ps, TNS 0.0 ps

Three repair rounds left it unchanged. The worst path starts at the reorder
buffer's ``ascending_q``, reaches the difference at 1,148 ps (with 277 ps of
clock insertion) and then runs through 14 cells of the new core to
``u_output.fifo_q[22]`` at 2,046 ps, against 1,303 ps required. The base
gives the difference only about 150 ps before the FIFO registers, so no core
placed there can meet the clock.

The RTL patch was changed (commit bbdaa42): the FIFO holds the difference,
the top-code flag and the scaling bit, and the clamp, the scaling and the
top-code rule follow the FIFO's read port, where the path from the FIFO to
the skid buffer had +774 ps (run ``margins-base``). The base's clamp logic
ahead of the FIFO then drives nothing and is removed.

============================  ==================  ====================
Figure                        eco-trial-1         eco-trial-2
============================  ==================  ====================
setup, SS (flow's timing)     -743.4 ps           +6.1 ps
hold, FF (flow's timing)      +10.3 ps            +10.2 ps
cells added                   319                 317
DRC, antennas                 0, 0                0, 0
============================  ==================  ====================
