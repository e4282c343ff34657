eco-dev-1: the first whole sign-off of the ECO revision
========================================================

``make eco-final`` at commit f091179 on the database of run ``clean-base``
added 338 cells (336 planned and two slew buffers) and removed 52, with the
flow's timing at +5.7 ps of setup at SS and +10.0 ps of hold at FF. The whole
``signoff run signoff/sova_detector_eco.toml`` failed on these items, besides
the bench checks, which had no ECO vectors yet::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 163 of 54816 loaded nets have no or partial parasitics (unrouted or open?)
  FAIL  frozen       3 of 4 items passed
        fail clock_tree: 53 changes: u_back.g_engine[0].u_engine.held_q[137]$_SDFF_PP0_ (added), ...
  FAIL  crossings    6 of 7 items passed
        fail qualified/u_bridge.addr_q: u_regs.llr_scale_q takes u_bridge.wdata_q with no select, ...
  FAIL  equiv        5 of 6 items passed
        fail registers: 3 of 6835 registers' next states differ from the synthesised netlist:
        u_front.u_acs.g_state[10].u_state.select_q[0], u_regs.llr_scale_q, u_regs.rdata_q[1]

Two earlier attempts at the frozen check had stopped before judging: the
sign-off's netlist reader refused the base's database (schema 0.139 against
0.129), so the check now starts from the base's final DEF, and it refused a
cell and a net both named ``eco_copy_100``, so the plan's nets are now named
``eco_net_*``.

Causes and fixes (commit 9effdf0 and the configuration in 9e33e17):

* Parasitics. The database keeps the brackets of flattened register names
  escaped (``fifo_q\[5\]``). The new flops were created with plain brackets,
  so their pins in the SPEF did not match the netlist, and every net on them
  lacked parasitics. New flops are now created with escaped names.
* Frozen. The 53 new flops are new sinks of the clock tree. They are listed
  under ``except`` with the reason, each on the leaf of the register beside
  it.
* Equivalence and crossings of ``llr_scale_q`` and ``rdata_q[1]``. The plan
  found the CTRL write strobe and built the read term from nets that agreed
  with the strobes on its 256 random samples only because an access to one
  address is rare among random values. The strobes are now searched in a
  simulation in which half the samples access CTRL; the CTRL read strobe,
  which no single net carries, is built from the read strobe and the address.
* Equivalence of ``g_state[10].select_q[0]``. State 10 has masked candidates
  from predecessors 9 and 11. The copy of shared logic made for predecessor 9
  was not seen when predecessor 11 was gated, because the netlist model kept
  its set of combinational cells from before the copies. A simulation of the
  ECO netlist against the base netlist with the two predecessors' valid
  flags forced dead found the differing samples; the set is now renewed at
  every re-index.

After the fixes the checks ``equiv``, ``crossings``, ``parasitics`` and
``frozen`` passed on the rebuilt database (``cells_added=338
cells_removed=52 cells_resized=0 cells_moved=0 nets_rerouted=967``), and a
whole run (``eco-dev-2``) passed every check that does not need the ECO
vectors: lock, size, structure, frozen, equiv, crossings, lvs, parasitics,
electrical, slack, corners, grid, placement, exceptions, constrained,
clocks, sdc, routing, macros, rtl and drc. Its setup at SS was +10.2 ps and
hold at FF +8.8 ps, on the base's paths.
