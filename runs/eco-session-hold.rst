eco-session-hold: the timing ECO stage's hold at FF in its own session
======================================================================

The low-power revision's timing ECO stage ends with a summary of each corner,
and the lp-dev record (section "Run lp-dev-2 (commit 321c42e)") read its
+4.1 ps of hold at FF as the figure of the path from ``cfg_req``. A new layout
session on the same final database read +14.15 ps from ``cfg_req``, and
sign-off read +14.23 ps. This run traces that difference before a metal-only
ECO stage is written that also reads its timing in its own session.

The figures are not two readings of one path. The +4.1 ps is the worst hold
slack at FF over every endpoint, and that endpoint is a scan shift path. The
stage's own session read +14.15 ps from ``cfg_req``, as a new session does.

The run
-------

Every session loaded ``build/lp/flow/final.odb`` of the release 1.5 build
in the layout tool, with four threads and the revision's settings::

  PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLOW_DIR=build/lp/flow PORT_REFERENCE=ff

The scripts are scratch files in ``build/trace_eco/`` and are not committed.
Each loads the database as the stage holds it at its end (both corners, the
functional constraints, ``scan_en`` free, the stage's last SPEF
``eco_markers_1.spef``, the constraints read again and the SPEF read again),
changes one thing and prints three figures at FF:

* the hold slack of the worst path from ``cfg_req`` (to
  ``u_bridge.request_q``), with the register that its budget counts from and
  that register's clock latency;
* the hold slack of the shift path from ``u_front.u_acs.dw_records_q[99]``
  (QN) to ``u_front.u_metrics.u_square0.bit_metric_q[439]`` (SI);
* the worst hold slack over every endpoint.

The flow scripts were those of commit ff31ba9. In the work tree,
``flow/kit.tcl`` differed from it only in ``remove_idle_drivers``, which the
stage does not call.

To read the stage's session itself, the stage was also run again. The routed
database (``9_route.odb``, ``.def`` and ``.v``) was copied to
``build/trace_eco/replay``, and ``flow/eco.tcl`` was sourced there with
``FLOW_DIR`` pointing at the copy, followed by the probe. It took about three
minutes. With four threads where the release build had eight, it wrote a
``final.def`` with the released digest (``6b3e89b1...``) and a
``hold_final_ff.txt`` identical to the released one. Its log repeats the
released lines::

  eco: 3 markers left, routing pass 1 on 219 nets
  eco_markers_1: ff setup WNS 270.2 ps, TNS 0.0 ps; hold WNS 4.1 ps, TNS 0.0 ps
  final: ff setup WNS 270.2 ps, TNS 0.0 ps; hold WNS 4.1 ps, TNS 0.0 ps

The probe stops with an error when a path is missing. A session with the
libraries but no constraints failed as it must::

  Error: v00_bad_input.tcl, 9 probe: no hold path cfg_req at ff

Variants
--------

The references are ``u_bridge.addr_q[5]`` unless the table names another
register. Launch is that register's clock latency, which the input delay
starts from. "Timing invalidated" drops every delay and arrival before the
probe. "No reference corner" runs with ``PORT_REFERENCE`` empty, so the
constraints rank the registers over both corners. Every slack is at FF, in ps.

=======================================  =======  ======================  =========  ==============
Variant                                  cfg_req  Reference, launch       QN to SI   Worst endpoint
=======================================  =======  ======================  =========  ==============
stage run again, end of its session      +14.15   20.72                   +4.09      +4.09 (a)
same session, timing invalidated         +14.15   20.72                   +4.09      +4.09 (a)
same session, constraints read again     +14.15   20.72                   +4.09      +4.09 (a)
same session, SPEF read again            +14.15   20.72                   +4.09      +4.09 (a)
new session as the stage ends            +14.15   20.72                   +4.09      +4.09 (a)
new extraction in the session            +14.15   20.72                   +4.09      +4.09 (a)
FF corner alone                          +14.15   20.72                   +4.09      +4.09 (a)
budgets before the wires                 +13.90   ``u_bridge.ack_q``,     +4.09      +4.09 (a)
                                                  20.47
constraints after the wires, SPEF once   +14.15   20.72                   +4.09      +4.09 (a)
budgets on the third round's wires       +14.15   20.72                   +4.09      +4.09 (a)
budgets on the stage's starting wires    +14.15   20.72                   +4.09      +4.09 (a)
no reference corner                      +14.15   20.72                   +4.09      +4.09 (a)
reference set to sign-off's register     +14.15   20.72                   +4.09      +4.09 (a)
reference set to the earliest register   +13.72   ``rdata_q[1]``, 20.29   +4.09      +4.09 (a)
reference set to the latest register     +14.45   ``rdata_q[12]``, 21.02  +4.09      +4.09 (a)
no reference register                    -6.57    none, 0.00              +4.09      -7.39 (b)
wires estimated from the placement       +16.22   ``rdata_q[5]``, 22.81   +21.13     +14.83 (c)
wires estimated from the global routes   +15.37   ``addr_q[3]``, 22.39    +17.78     +11.60 (d)
both corners on sign-off's SPEF          +14.17   20.59                   +4.91      +4.91 (a)
FF alone on sign-off's FF SPEF           +14.17   20.59                   +4.91      +4.91 (a)
sign-off, release 1.5 run                +14.23   20.6                    +4.96      +4.96 (a)
=======================================  =======  ======================  =========  ==============

The worst endpoints are (a) ``u_front.u_metrics.u_square0.bit_metric_q[439]``
SI, the shift path of the fourth column, (b) ``u_bridge.wdata_q[7]`` D,
(c) ``u_back.u_output.spare_valid_q`` D and (d)
``u_front.u_metrics.cost0_zero_q[0]`` SI. Sign-off's row is its functional
FF timing of the same database on its own extraction.

Cause
-----

The stage's summary line prints ``sta::worst_slack -min -scene ff``, the
worst hold slack over every endpoint. The stage keeps ``scan_en`` free so
that shift paths are repaired for hold with the functional ones, and at FF
the worst of them is the QN to SI hop into ``bit_metric_q[439]`` at +4.09 ps.
Sign-off's worst hold at FF is the same hop at +4.96 ps, which the lp-dev
record gives as +5.0 ps. The ``cfg_req`` path is not at the top, and the
stage's own hold report of that session, written a few lines after the
summary, lists it as the fifth ``clk_cfg`` path at +14.15 ps::

  Startpoint: cfg_req (input port clocked by clk_cfg)
  Endpoint: u_bridge.request_q$_SDFFE_PP0P_
                                   14.15   slack (MET)

Every variant with extracted wires and a reference register read
``cfg_req`` between +13.72 and +14.45 ps, and none came near +4.1 ps. Only a
budget with no reference register moved it far (-6.57 ps). The corners
loaded, the pass on which the budgets were counted, a timing update and a
second reading of the constraints or the SPEF changed nothing, so the
session holds no stale timing after the stage's edits.

The remaining gaps to sign-off are small. The flow's own extraction reads
0.02 ps less at ``cfg_req`` and 0.82 ps less on the shift path than
sign-off's SPEF does. Between the layout tool's timer on sign-off's SPEF and
sign-off's own session, 0.06 ps at ``cfg_req`` and 0.05 ps on the shift path
remain, and they were not traced.

Reading timing as sign-off does
-------------------------------

A stage that reads its timing in its own session gets sign-off's figures
when it follows these steps.

1. Take a port's figure from a path search that starts at the port, at the
   corner, and never from the corner's worst slack. Print the endpoint with
   every worst slack, because with ``scan_en`` free the worst hold at FF is a
   shift path.
2. Time on extracted wires that reach the timer through a SPEF written and
   read after the last edit. Estimates read 1.2 to 2.1 ps more at
   ``cfg_req`` and 13.7 to 17.0 ps more on the shift path.
3. With a port reference corner, read the constraints again once the wires
   are in, and then read the SPEF again. Budgets counted before the wires
   moved to ``u_bridge.ack_q`` and read 0.25 ps less.
4. For a figure within 0.06 ps of sign-off, time sign-off's FF SPEF at FF
   (the variant "FF alone on sign-off's FF SPEF").

What was not checked
--------------------

Only the low-power revision's database and only the FF corner were traced.
The 0.06 ps between the two timers on the same SPEF was not traced. The SS
figures and the setup side were read only as the stage prints them. No
database of the release changed, and ``flow/eco.tcl`` was not edited.
