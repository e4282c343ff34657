eco-trial-2: the scaling at the FIFO's read port
==================================================

With the FIFO holding the differences (commit bbdaa42), the plan added 315
cells and removed 52 that the change left without loads (the base's clamp
and the FIFO head's old LLR bits), on the database of run ``clean-base``.
After one repair round, which buffered two nets over their slew limit, the
flow's own timing read::

  eco_change_round_1: ss setup WNS 6.1 ps, TNS 0.0 ps; hold WNS 33.8 ps, TNS 0.0 ps
  eco_change_round_1: ff setup WNS 271.8 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps

The worst setup path is the base's own (``table_select_q[2]`` to
``u_error1.magnitude_q[113]``). The new path from the FIFO's
``read_pointer_q`` through the output LLR core to ``main_q[9]`` kept only
+12.6 ps, because synthesis had built the core for area with no path timed.
With a 400 ps bound in ``flow/eco_scale.sdc`` (commit 274e09c) the core takes
50 cells a lane instead of 41.
