fix-dev-1: the error-energy fix on the routed base
====================================================

The cut-sector run ``test=drain,cuts`` failed on the base: every output pair
matched the model, but ``ERR`` after sector 7 of case ``cuts`` read 357,291
where the model gives 191,666, because the error monitor restarted its sum
only after a pair with ``smp_last`` (review finding R28). ``eco/fix.patch``
restarts the sum at every sector's first step. ``make fix-final`` at commit
36ed282 ran the plan with ``--changes energy`` on the base's final layout of
run ``release-1.0`` and the ECO stage on it::

  eco_plan: 10 cells added, 0 removed, 70 connections
  eco: 23 nets touched, 23 rerouted
  eco: 0 rule violations, 0 antenna violations
  final: ss setup WNS 30.2 ps, TNS 0.0 ps; hold WNS 36.2 ps, TNS 0.0 ps
  final: ff setup WNS 274.8 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

The whole ``signoff run signoff/sova_detector_fix.toml -j 8`` passed every
check but ``record``, which found no row for the new configuration::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL sova_detector_fix (not signed off): 29 passed; failed: record

``make own-checks-fix`` then failed its scan shift::

  scan_chains: FAIL chain 6 reaches AND2x2_ASAP7_75t_R eco_gate_5 after 330 flops

In chain 6 the first energy register follows ``update_q``, so its SI pin is a
load of ``update_q``'s output. The plan moved every load of that net that
reaches only the energy registers onto the new restart net, the SI pin
included, and so cut the chain into the restart gate. Sign-off could not see
it, because its equivalence check compares with ``scan_en`` at 0 and it does
not trace chains. The plan now leaves SI, SE and clock pins alone when it
moves loads and counts only data pins when it classifies them. The fix then
adds the same 10 cells with 69 connections, and the ECO revision, which
carries the fix, was rebuilt as well.

The ECO revision's whole sign-off had been started on the earlier plan and
was stopped when the fault was found. Its checks up to then had passed,
except ``record``, which was not reached.
