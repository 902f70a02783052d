=========================================
Trunk layers, eighth attempt (trials-8)
=========================================

The seventh attempt found that cutting the trunk nets' guides below met3 to windows around their pins took the trunk-alone count from 77 to 27. This attempt took that rule into the flow, found why the router still ran below met3 outside the windows, and removed the two placement causes that were left. Every step was judged first with the trunk nets routed alone on the clock tree database, then in one full route of the design in the checkout, and then in the release run (signoff-6, see "Sixth sign-off run").

Method
======

``make trunk-trial`` (``flow/trunk_trial.tcl``) reads ``cts.odb``, sets every net other than the 513 trunk nets aside as a special net, global routes with the route stage's layers and adjustments, applies the guide cut and the keep-out below, and detailed routes on 4 threads with at most 20 iterations. The clock report (``flow/clock_report.tcl``) then counts trunk runs over 5 um below met3 at the slow corner on the result. The report fails on such a database anyway, since the leaf nets are not routed, so only its count is read. Each trial took about 80 to 120 s of routing. Trials 1 to 4 ran on the clock tree of the released flow (3.502 ns insertion, 0.256 ns skew at placement), trials 5 and 6 on the tree of the changed ``flow/clock_tree.tcl``.

Results with the trunk nets alone
=================================

=====  ==================================================  ==========  ==========  =============================================
trial  change                                              trunk runs  router      remarks
                                                           below met3  violations
=====  ==================================================  ==========  ==========  =============================================
–      released flow (trials-7)                            77          0
1      guide cut, 0.560 um from the default rule           30          0           runs outside every window, e.g. 13.2 um met1
                                                                                   between two of the solver's group buffers
2      and met1/met2 closed outside the windows            30          0           the obstructions were not seen (see below)
3      as 2, obstructions seen by the router               2           9           met3 spacing to the grid's vssd1 pads
4      cut 1.355 um from the trunk rule's met3 width and   4           0           three where windows of nearby tree cells
       spacing                                                                     join, one 16.5 um on ``hclk_group_507``
5      and tree cells spaced apart                         0           0           insertion 3.498 ns, skew 0.253 ns at placement
6      and met1 closed over other nets' pins in the        0           0           other nets' pins under a trunk wire on li1 or
       windows                                                                     met1: 0, against 86 in trial 5
=====  ==================================================  ==========  ==========  =============================================

Guide cut
---------

Below met3 a trunk net keeps only the overlaps of its guides with its pins' boxes grown by the cut, and its met3 and met4 guides stay as the global router wrote them. The cut is derived from the pins. For each pin of a trunk net the script finds the met3 tracks on which a via from met2 can land within the pin's x span with the trunk rule's width (0.6 um) and spacing clear of the grid's met3 pads, and takes the second nearest, so that the router keeps a choice when a neighbour uses the first. The cut is the largest reach over all pins. With the default rule's pad and spacing it came out at 0.560 um, and the router then broke the met3 spacing to the grid's pads at nine pins (trial 3). With the trunk rule it is 1.355 um over 1,465 pins (median 0.675 um, the worst at ``chest_clk``), and the router met every rule.

Why the guides alone did not hold
---------------------------------

Trial 1 left 30 runs, and all of them lay outside the pins' windows, for example 11.2 um of met1 between the A pins of ``clk_dsp_gated_group_74`` and ``_76``, 14 um apart in one row. The detailed router treats a guide as a cost, and between pins of one net up to about 15 um apart a run on met1 or met2 costs it less than the climb to met3 and back. Met1 and met2 were therefore closed by obstructions everywhere outside the trunk pins' windows while the trunk nets are routed alone. Trial 2 showed no change at all, because the router reads obstructions only when it first loads the design, and ``pin_access`` had loaded it before the obstructions existed. With the load after the obstructions (trial 3) the count fell to 2.

Tree cells spaced apart
-----------------------

The runs left in trial 4 were where the windows of two tree cells touch, so that one net could pass through the windows of another: the solver's eight group buffers, set in a column of two adjacent rows beside the gate, and chains of ``clkbuf_2`` delay stages, all placed at one point 6 um left of the cell they feed and stacked by the legalizer in adjacent rows. The group buffers now stand in columns of four, 14 um apart, on every other row, and each delay stage stands 6 um left of the stage it drives, so that a chain keeps to its row. Balancing runs after the placement of the group buffers as before. At placement the tree reads 3.498 ns insertion and 0.253 ns skew for ``clk_dsp`` (3.502 ns and 0.256 ns in signoff-5), and 3.409 ns and 0.073 ns for ``hclk``. The gated group buffers were not moved to their taps, which took insertion to 4.624 ns in the seventh attempt.

No run of the third group that the seventh record named (a tree cell under its parent's or a sibling's wide wire) was left in trial 5, so no legalization step or keep-out was added for it.

Other nets' pins
----------------

A trunk wire that is held while the other nets route leaves a pin under it no access. In trial 5, 86 pins of other nets lay under a trunk net's li1 or met1 wire or its li1-met1 or met1-met2 vias, counted by a scratch script on the trial's database. Met1 is now also closed over every other net's pin shape inside the trunk windows while the trunk nets are routed, and the count fell to 0 in trial 6 with no trunk run and no router violation.

Full route in the checkout
==========================

The route stage now runs in three sessions:

- ``flow/route.tcl`` as before up to the global route with diodes and ``grt.odb``
- ``flow/route_trunks.tcl`` in a session of its own, so that the router loads the design after the obstructions: guide cut, the other nets set aside with their guides saved, met1 and met2 closed outside the windows, detailed route of the trunk nets, then the obstructions removed and the other nets' guides restored
- ``flow/route_signals.tcl``: the trunk wires held as special metal with keep-outs at the trunk rule's spacing (as the antenna stage holds clock wires), detailed route of every other net, and the trunk wires put back, which fails the stage if any of them changed

The antenna stage and both ECO passes apply the same guide cut to every trunk net that they route again, before each router run.

The sixth attempt (record "Fifth sign-off run") tried trunk nets first between closed met1 and met2, with 2.5 um windows, and its signal nets did not converge around the held trunk wires (1,908 violations, 1,713 of them met3 spacing, stopped). This time the signal pass converged as the released flow's route does. The differences are the cut derived from the trunk rule, met1 closed over other nets' pins, the tree cells spaced apart, the signal pass in a session of its own after the trunk pass, and the other nets' guides saved and put back around the trunk pass. The sixth attempt's violations were never analysed, so which of these made the difference is not known.

The full route of commit a61584d in the checkout gave the figures below. The release run (signoff-6) repeated them from a clean clone, with every log line of the route stage the same.

=================================  =================  ================================
figure                             signoff-5          this route
=================================  =================  ================================
setup WNS at global route          –                  -0.145 ns (-0.147 ns for the
                                                      released flow on this machine)
trunk pass                         –                  513 nets, 0 router violations,
                                                      19,028 obstructions, 2 min
signal pass                        –                  0 router violations after 10
                                                      reports (as the released flow),
                                                      22 min, trunk wires unchanged
trunk runs below met3 on           118 (trials' own   0, clock report passes at the
``route_drt.odb``                  count)             slow corner
insertion, skew at ss routed       3.799 ns, 0.530    3.789 ns, 0.512 ns
before the antenna stage           ns
=================================  =================  ================================

Antenna stage
=============

The antenna stage of a61584d stopped in its first router run on both the checkout's route and the release run's, with ``[ERROR DRT-1231] Pin u_ctrl/last_burst\[1\]$_DFFE_PN0P_/RESET_B does not have access point``. No clock wire lay within 1 um of that pin, and no diode stood near it. The pin is a 3.7 um met1 strip that crosses x = 1062.6 um, a multiple of 7 gcells, which is where the router's first-iteration workers meet, and the router raises this error when none of a pin's access points lies inside the worker that routes it. Holding only the trunk nets through the reroute (commit 9af150d) did not change it. With 6 access points a pin the stage stopped there too, and with 12 it ran through (commit 3ddc571). The antenna stage and the ECO now ask the router for 12 access points a pin. Holding only the trunk nets stays, since that is the state that ran through, and the leaf nets are routed again with the signal nets, as in the route stage's signal pass.

The antenna stage gives diodes to 22 clock nets whose wires it must route again, among them 15 trunk nets (``clk_dsp_second_5`` alone carries 37 diodes, most of them from the global route's repair). Those nets are routed together with every other net, so met1 and met2 cannot be closed to them, and the guide cut alone lets the router run below met3 again, as in trial 1. On the release run's ``route.odb`` the clock report counts 26 runs on ``clk_dsp``, all of them on nets that the antenna stage routed again, the longest 54.0 um of met1 on ``clk_dsp_second_8_net``. Insertion reads 3.791 ns and skew 0.514 ns at ss there.

The ECO kept the count (26 before and after both passes), so signoff-6's final database has 26 runs on 10 ``clk_dsp`` trunk nets and none on ``hclk``, against 140 in signoff-5 (record "Sixth sign-off run"). Every other figure holds: setup +0.123 ns at ss, hold +0.050 ns at ff, insertion 3.787 ns and skew 0.510 ns at ss (3.780 ns and 0.510 ns in signoff-5), and the trunk spacing check passes with the closest trunk wire 0.613 um from a supply strap on met3. By the stop rule the change stays in the flow and is released as 1.2 with this count.

=============================  =====  =============
trunk net                      runs   longest
=============================  =====  =============
``clk_dsp_group_466``          7
``clk_dsp_second_8``           4      54.0 um met1
``clk_dsp_gated_group_227``    3
``clk_dsp_group_490``          2      17.2 um met1
``clk_dsp_second_10``          2      16.7 um met1
five other nets                8
=============================  =====  =============

Antenna stage repeats
=====================

The antenna stage was run twice, at the same time, on one ``route_drt.odb`` of the released flow rebuilt on this machine, each with its own build folder and the pinned 8 threads. Both wrote byte-identical ``route.odb`` files, and every report (after detailed routing, after each diode round, the router's last report) was the same byte for byte. Both ended with 6 nets over the rule, as signoff-5 did.

The same was done for the changed flow: the release run's antenna stage (commit 3ddc571) and a second run of the same script on the release run's ``route_drt.odb`` in another build folder, at the same time. Both ``route.odb`` files are the same byte for byte, and so are the five antenna and router reports. Both stages ended with 0 router violations and 3 nets over the rule.

The project's own scripts hold no iteration over a hash-ordered collection that feeds a router or repair call. The ``array names`` loops are in ``flow/trunk_spacing.tcl``, a report, and the Python sets in ``flow/views_read.py`` are sorted before use. Every router and repair call runs under a pinned thread count: 8 in the route, antenna and ECO stages and 4 in the stages before. So the difference between signoff-4 and signoff-5 was not reproduced here. Their ``route_drt.odb`` files were compared only through their logs and a count of trunk runs, not byte for byte, so a difference in that input remains possible and was not checked.

Open
====

- 26 trunk runs on the final database, all on trunk nets that the antenna stage routes again together with the signal nets. Routing those nets in a session of their own with the lower layers closed, as the route stage does, would need every other net held as special metal there, or the trunk diodes placed before the trunk pass. Neither was tried.
- The tree cells under a parent's or sibling's wide wire, which the seventh record named, left no run in the trunk-alone trials, so no step was added for them.
- The cut (1.355 um) is the largest reach over all trunk pins at the second free met3 track. A pin-by-pin window was not tried.
- This is the eighth attempt and, by its stop rule, the last on this tree and floorplan. Its best figure is 0 runs after the detailed route, and 26 on the final database.
