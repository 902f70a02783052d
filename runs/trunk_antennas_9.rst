==============================================
Trunk layers, ninth attempt (antenna rounds)
==============================================

Signoff-6 left 0 trunk runs below met3 after the detailed route and 26 on its final database. All 26 came from the antenna stage, which gave diodes to ten trunk nets and freed five more because a new diode stood within 0.5 um of their wires below met3. Those 15 nets were then routed again together with the signal nets, where met1 and met2 cannot be closed to them. This attempt closes both causes. The trunk nets get their diodes in the trunk pass, and no later stage may route a trunk net again.

A net's antenna ratio depends only on its own wires, gates and diodes. A trunk net that leaves the trunk pass within the rule and the repair's 30% margin therefore stays within them while its wire is held, and the antenna stage's repair, which uses the same margin, has nothing to give it.

Antenna rounds in the trunk pass
================================

Each round of ``flow/route_trunks.tcl`` is a session of its own:

- read the previous round's database (the first reads ``grt.odb``)
- set every other net aside, remove the trunk nets' wires and close met1 and met2 outside the windows of every trunk pin, diodes included
- detailed route the 513 trunk nets alone
- run ``repair_antennas -ratio_margin 30 -iterations 1`` on the trunk nets alone, as the antenna stage does on the whole design
- if the repair placed diodes, give their nets new guides from the incremental global route, cut to the pin windows, and write the database for the next round; if it placed none, write ``route_trunks.odb``

A repair that still takes a trunk net in round 8 fails the stage. The cut is fixed in the first round (1.355 um from 1,636 pins). A later round that would need a larger cut, because a diode stands where the trunk rule cannot reach a free met3 track inside its window, fails at the pin that ``trunk_guide_cut`` names. The repair places every diode on a free site with every other cell fixed, so no signal cell moves. ``make trunk-trial`` runs the same rounds on the clock tree database.

Two ways that were tried first failed:

- **Diodes inside the existing windows, in one session.** The router reads obstructions only when it first loads the design, so a new diode gets no window of its own there. A diode must then stand inside the window of a pin that was there when met1 and met2 were closed. The repair's own placement put 6 of its first 10 diodes outside every window (up to 14.3 um from the gate), because the sites beside the gates were taken, often by the global route's diodes. Moving them into the windows and pushing signal cells aside placed them, but the router still kept the met1 obstruction over a pushed cell's old pin. In round 2 a diode of ``clk_dsp_second_8`` landed under one and the route ended with 4 violations (met1 short and spacing to the obstruction). With sites under such obstructions left out, no site was found in any window of ``clk_dsp_second_8`` for ``clk_dsp_delay_670/A`` in the route, nor of ``clk_dsp_second_6`` for the feedback section's clock gate in the trial.
- **New sessions that keep the trunk wires.** Round 2 loaded the previous round's trunk wires with the new obstructions and started from 1,677 router violations, though only 11 nets were to be routed. Round 3 ended in DRT-0206, with pins of 48 nets that no round had changed left open. Every round now routes all 513 trunk nets again from their guides, which takes about one minute.

Results
=======

Route stage of the checkout, on the ``grt.odb`` of the released flow (content unchanged since signoff-6):

=====  ========================  ======  ====================================================
round  nets the repair took      diodes  remarks
=====  ========================  ======  ====================================================
1      9                         10      2 more nets taken up by the incremental global route
2      1 (``clk_dsp_second_8``)  2
3      1 (``clk_dsp_second_8``)  5
4      1 (``clk_dsp_second_8``)  1
5      1 (``clk_dsp_second_8``)  1
6      0                         0       ``route_trunks.odb`` written
=====  ========================  ======  ====================================================

Every round routed the trunk nets with 0 router violations in 53 to 66 s. The trunk nets carry 171 diodes from the global route's repair and 190 after the rounds. The clock report counts 0 trunk runs below met3 on ``route_trunks.odb``.

``clk_dsp_second_8`` needed five rounds. Its gate at ``clk_dsp_delay_670/A`` has every site beside it taken, so the repair's diodes stand up to 15 um away, each with its own window and a short spur of the trunk rule's double-width met3 to it. The spur adds metal to the gate's ratio while the diode adds little diffusion, so each round gained only part of what it needed.

With the trunk nets alone on the clock tree database (``make trunk-trial``, no global route diodes), the repair took 44 nets with 156 diodes, then 9 with 40, then 3 with 7, and none in round 4: 203 diodes in all. The clock report counts 2 runs below met3 there, 8.0 um of met1 on ``solver_clk`` and 6.3 um on ``clk_dsp_second_8``. Both lie at y = 609.7 um between the solver's clock gate (``GCLK`` at x = 1912.7 um) and ``clk_dsp_gated_group_67`` (x = 1927.5 um), where the trial's first round put eight diodes of ``clk_dsp_second_8`` in the row beside the gate. Their cause was not analysed further. The route stage has no run there.

The global route's diodes on trunk nets
---------------------------------------

Without them the trunk rounds gave the trunk nets 203 diodes, about as many as the 190 they carry with them, so the rounds can take over their work. They stay in the flow, because a route stage without them was not tried in a full route and their removal would change the global route that everything after it was judged on.

Antenna stage and ECO
=====================

The antenna stage and both ECO passes now keep the trunk wires held through every router run and free no trunk net:

- placement blockages over the trunk nets' li1 and met1 wires and every via of theirs, grown by the 0.5 um that ``nets_over_cells`` uses, stand while diodes, tie cells and changed cells are placed
- if the repair gives a trunk net a diode, if a new cell still comes within 0.5 um of a trunk wire, or if the incremental global route takes up a trunk net, the stage fails and names the net
- leaf clock nets with a new diode are routed again with the signal nets, as before

Full route in the checkout
--------------------------

The route of commit 39e58b3 in the checkout, from the released flow's ``grt.odb``, ran the trunk pass as above, the signal pass with 0 router violations (1,119 s) and the antenna stage through:

::

    antenna: 6028 placement blockages over the trunk wires below met3
    antenna: 292 nets over the antenna rule after detailed routing
    antenna: 1424 diodes added; 513 trunk nets on the rule
    antenna: 0 trunk nets at the diodes; 7 leaf clock nets with diodes are routed again: clk_dsp_tap_257 ...
    antenna: 513 trunk nets held, with 314 patches and 6099 keep-out boxes
    antenna: round 1, 27 nets over the rule, 66 diodes at 28 pins, 0 left out under held wires, 1 tie cells moved, ...
    antenna: round 2, 7 nets over the rule, 16 diodes at 7 pins, 0 left out under held wires, 0 tie cells moved, ...
    antenna: 0 router violations, 0 unrouted nets
    antenna: 5 nets over the antenna rule after the reroute

The clock report passes on that ``route.odb`` at the slow corner: 0 trunk runs below met3 on either clock, insertion 3.791 ns and skew 0.517 ns for ``clk_dsp`` (3.791 ns and 0.514 ns in signoff-6 at the same point). The 5 nets left over the rule, against 3 in signoff-6, are signal nets, which the ECO's antenna buffers take.

The repair reads hard placement blockages. On signoff-6's ``route_drt.odb`` with the blockages in place (a scratch run of the repair alone), its 1,426 diodes left only the nine trunk nets that it gave diodes to be freed, where signoff-6's antenna stage freed those and five more (``clk_dsp_delay_515``, ``_672``, ``_717``, ``clk_dsp_group_465``, ``_467``) for diodes beside their wires. Whether the legalizer reads them was not checked on its own. A diode of the stage's own pin rounds that it leaves within 0.5 um of a held wire is taken out again, as before.

Fault case
----------

``make antenna-trunk-fault`` takes every diode off the trunk net that carries the most on ``route_drt.odb`` and runs the antenna stage on the result. On the checkout's route it disconnected the 37 diodes of ``clk_dsp_second_5``, and the stage stopped after the repair::

    antenna: 1430 diodes added; 513 trunk nets on the rule
    Error: antenna.tcl, 151 antenna: the repair gave diodes to 1 trunk nets: clk_dsp_second_5

Two first versions of the fault did not serve. Taking out only the diode that the trunk pass placed last (``ANTENNA_6539`` on ``clk_dsp_second_8``) left the net within the margin, and the stage went on normally. Destroying the diodes left the net's wire naming pins that no longer existed, and the repair crashed with signal 11 in ``RepairAntennas::setDiodeLoc``. The diodes are now disconnected and stay placed.

Release run
===========

The release run (record "Seventh sign-off run") repeated the checkout's report lines from the trunk pass to the first ECO pass. Neither ECO pass freed a trunk net, and the clock report counts 0 trunk runs below met3 on the final database at ss and ff, against 26 in signoff-6. Every other own check and the sign-off command pass, so this attempt closes the trunk-layer requirement and the pending row is removed.

==========================================  ===============  ===============
figure                                      signoff-6        signoff-7
==========================================  ===============  ===============
trunk runs below met3, final database       26               0
trunk nets routed again after the trunk     15               0
pass
diodes on trunk nets after the route stage  –                190
hold at ff (func)                           +0.048 ns        +0.054 ns
setup at ss (func, sign-off)                +0.123 ns        +0.027 ns
insertion / skew at ss, routed              3.791 / 0.514    3.791 / 0.517
insertion / skew at ss, final               3.787 / 0.510    3.794 / 0.521
==========================================  ===============  ===============

Open
====

- The trial on the clock tree database leaves 2 runs below met3 beside the solver's clock gate. It was not analysed further, since the route stage has none.
- The global route's diodes on trunk nets were kept. A route stage without them was not tried.
- The antenna stage's repeat test (two runs on one routed database) was not run on this flow.
