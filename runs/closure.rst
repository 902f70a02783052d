====================================
Clock tree again, held clock wires
====================================

Run signoff-1 left setup met and every miss in the clock tree, the ECO stage and a few electrical classes. This record covers the tree built again (cts-4), its global and detailed route (route-4), the ECO that holds the clock wires, tried on the routed database of signoff-1, and the third attempts at the tree's skew (cts-5) and at the trunk layers. The sign-off run that followed is signoff-2, in a record of its own. Tree-stage figures are estimates from placement wires. Routed figures come from extraction with the kit's rules. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

Tree (cts-4)
============

The tree keeps the structure of signoff-1 (roots at the port, two levels of clkinv_16 on the long runs, clkbuf_16 group buffers and the unit clock gates, clkbuf_16 taps, clkbuf_2 balancing stages), and changes it where signoff-1's reports pointed:

- Taps drive at most 24 registers within 150 um, against 40 within 200 um. The sign-off clocks check had read 212.8 ps of clock pin slew at tt on 673 pins under the larger taps.
- A second-level inverter drives leaves within 700 um. In signoff-1 ``clk_dsp_second_8`` spread over 3.2 mm of wire (0.47 pF, 29 loads) and gave 0.609 ns of slew.
- The placement estimate of clock wires uses the resistance and capacitance that extraction gave the routed double-width trunk nets of signoff-1: 0.27 to 0.36 ohm and 0.14 to 0.16 fF per um on nets over 1 mm, so 0.30 ohm and 0.155 fF. The platform's single-width met3 figures (0.157 ohm, 0.215 fF) had made long trunk nets early, and signoff-1 read 0.258 ns of skew at the tree and 0.443 ns routed.
- ``hclk`` is balanced to the arrival of ``clk_dsp``. In shift mode one tester clock drives both trees, and signoff-1's early ``hclk`` tree launched the AHB outputs before that clock's mean arrival (output hold -0.074 ns at ff).
- Every tree cell is FIRM once the tree is built, so later legalization cannot move it and leave its nets dirty.

The first build with these changes failed the clock report on clock slew, and two placements of the trunk levels were tried before the one kept. The root and first-level nets trade wire against each other, so a single root could not serve both.

==========================================  =================  =================  =================  =================
figure (ss, aged, placement estimate)       one root, 20/65%   one root, 30/60%   one root, 25/55%   two roots, 30/60%
==========================================  =================  =================  =================  =================
root output slew                            0.396 ns           0.534 ns           0.563 ns           0.369 ns
worst clock net slew                        0.565 ns (first)   0.534 ns (root)    0.563 ns (root)    0.452 ns
clk_dsp insertion                           3.729 ns           3.777 ns           3.707 ns           3.637 ns
clk_dsp skew                                0.254 ns           0.266 ns           0.270 ns           0.250 ns
hclk insertion / skew                       3.597 / 0.095 ns   3.753 / 0.211 ns   3.597 / 0.095 ns   3.626 / 0.234 ns
==========================================  =================  =================  =================  =================

The kept tree has two clkbuf_16 roots side by side at the port, each over two first-level inverters placed 30% of the way to their loads, with second-level inverters 60% of the way on from there. It has 229 free taps, 5 gates, 37 group buffers and gates, 4 first and 10 second-level inverters, and 489 trunk nets on the double-width rule. Its worst path runs through the solver's gate: the ``sdlclkp_4`` alone takes 0.79 ns at ss with its derate, and the gated branch has one stage more than a free one, so the free branches carry clkbuf_2 stages to match.

Global route
============

The route stage reports, from the guides that global routing writes into the database, every met1 or met2 box of a trunk net that is longer than one gcell (a shorter box is the access to a pin). On the new tree (first route attempt, on the cts-4 database):

- after global route: 0 such boxes on 489 trunk nets
- after repair at global route: 0
- after antenna repair: 45, for example ``clk_dsp_gated_group_112`` with met2 runs of 13.8 and 27.6 um

- after the whole design is routed again once the diodes stand (second attempt): 0

The global router gives a trunk net the met3-met4 range from the start. Note that the architecture's reason for trunks on met1 and met2 does not hold: ``sdlclkp_4``'s ``CLK`` is not a register clock pin in the kit's Liberty (``is_register_clock`` is false), so a gate on a trunk net keeps it a trunk net for the router. It is the incremental route after each round of diodes that takes trunk nets down to met2. The route stage now routes the whole design once more from scratch after the diodes stand, and after detailed routing it holds the clock wires (below) while the remaining diodes are placed and routed.

Detailed route (route-4)
========================

Run route-4 is ``make signoff RECORD=1`` in a clean clone, stopped after detailed routing. Synthesis, floorplan, grid, placement and the tree come from commit ba014fc, and the route stage from commit 656962b (the clone was updated and the route stage restarted three times while the held-wire method was found, below). Global route ended with no overflow, and the 489 trunk nets had no met1 or met2 guide box longer than one gcell after the second global route. Detailed routing ended with 0 violations, 3.05 m of wire and 465,785 vias, 82 minutes into the stage (8 threads). Timing at global route, after the second global route: setup -0.139 ns, hold +0.040 ns.

The stage then stopped in its antenna repair after detailed routing, which holds the clock wires, and was stopped by hand: its way of freeing held nets between two router runs failed in an ECO trial at the same time (trial 6 below). The figures here are from the database written after detailed routing (``route_drt.odb``), with extraction and the project's clock report at ss and ff and the timing of both modes at ss, tt and ff.

==============================================  ================  ===================  ==========
figure (extracted, ss with aging unless noted)  signoff-1 routed  route-4 routed       limit
==============================================  ================  ===================  ==========
clk_dsp insertion                               3.754 ns          3.833 ns             4.0 ns
clk_dsp skew, ss / ff                           0.443 / 0.192 ns  0.458 / 0.168 ns     0.6 ns
hclk insertion / skew                           1.806 / 0.151 ns  3.713 / 0.286 ns     4.0 / 0.6
                                                (after the ECO)
worst clock net slew, ss                        0.609 ns          0.494 ns             0.5 ns
trunk runs over 5 um below met3                 133               107 (max 31.7 um)    0
trunk runs narrower than the rule               not read          0
setup, func, ss / tt / ff                       -0.113 ns (ss)    -0.081 / +3.758 /    0
                                                                  +4.433 ns
hold, func, ss / tt / ff                        +0.068 ns         +0.216 / +0.065 /    0
                                                                  +0.011 ns
hold, shift, ss / tt / ff                       not read          +0.023 / -0.041 /    0
                                                                  -0.071 ns
pins over the 1.0 ns data slew, ss              not read          1,129 (991 diodes)   0
==============================================  ================  ===================  ==========

The tree meets its limits routed and misses its targets: insertion 3.833 ns against 3.5, skew 0.458 ns against 0.25. The placement estimate read 3.637 and 0.250 ns, so the measured wire figures of signoff-1 did not bring the estimate close to the routed result. Of the 107 trunk runs below met3, 66 are 5 to 7 um long (pin access of a double-width net), 14 are 7 to 10 um, 21 are 10 to 20 um and 6 are longer, the longest 31.7 um on met1 on ``clk_dsp_gated_group_183``. They sit on group nets (41), gated group nets (32) and balancing stages (11), where the detailed router left the guides near the taps. The hold misses in shift mode are input paths from ``scan_in``, which the functional SDC left without a budget in the flow, so nothing repaired them (fixed in the SDC since, below). The data slew misses are nearly all antenna diodes on long nets (1.24 ns), as in signoff-1.

Holding the clock wires
=======================

The detailed router reroutes any net near a change, clock trunks included, and neither FIXED wires nor dont_touch stop it (signoff-1: 50 clock group nets left open and 145 minimum-area markers after the ECO). A held net is made a special net for the duration: its wire is detached from the net, its shapes are written as special wires, which the router treats as fixed metal, and the wire is attached again afterwards and compared shape by shape. The ECO was tried on the routed database of signoff-1 (old tree) until it ran:

=====  ==============================================================  ==========================================================================
trial  what stopped it                                                 fix
=====  ==============================================================  ==========================================================================
1      ``RSZ-3006``: repair could not buffer a net into a dont_touch   only clock nets and tree cells are dont_touch; SRAMs and registers stay
       SRAM pin (``u_buf_a0/u_macro/web0``)                            free
2      registers resized by repair and then given their old cells      every register and latch cell is dont_use in the ECO, so none is resized;
       back: 69 of 579 clock nets lost their wires in the              the stage fails if a touched net or the incremental route would take a
       incremental global route, since a resized register leaves its   clock net's wire
       clock net dirty
3      ``DRT-0218``: guide not connected, on a held net                held nets lose their guides
4      50 to 66 router violations that did not fall after the 7th      the path iterator leaves out the router's RECT patches, so 196 patches on
       iteration                                                       81 clock nets were missing from the held shapes; they are read from a DEF
                                                                       of the same database and held as well
5      still 66 violations after the 8th iteration                     a route of two nets with every clock net held found 1,033 spacing
                                                                       violations, 993 of them on met1 between clock leaf wires and their
                                                                       neighbours: the router extends a special box of shape type NONE by half
                                                                       its width at both ends. Held boxes are STRIPE shapes now, and the same
                                                                       route found 30 violations, then 6, none on a clock net
6      12 violations left after 16 passes, then ``DRT-0300``           the pins of held nets lose their preferred access points while held. A
       (preferred access point not found) when the router wrote its    held net that the router's report names in a violation was to be given
       result back                                                     back its wire and guides and rerouted in a second router run
7      the 12 were all shorts and spacing on met1 between a held       the held set is chosen before the router runs: clock nets with a pin on a
       clock leaf wire and the pin of a new or resized cell. Freed     new or resized cell, or with li1 or met1 wire within 0.5 um of one of its
       between two router runs, those nets stopped the second run      pins, are not held (34 of 579 in the trial), and they are named in the
       (``DRT-0218``, their pins had no access and their guides did    log. The trial then routed to 0 violations and stopped in the antenna
       not cover them)                                                 repair that follows, on a dont_touch clock net (``ODB-0373``): the clock
                                                                       nets are no longer dont_touch once the repair is done
=====  ==============================================================  ==========================================================================

The route stage's antenna repair after detailed routing chooses its held set the same way, around the diodes it adds. Neither the ECO with the last change nor that antenna repair has yet run to its end on a database of the new tree. A continuation by hand of route-4's antenna repair in a session of its own, from the database after detailed routing, found 468 antenna violations and placed 1,738 diodes, then stopped in the global router (``GRT-0232``, congestion too high). We took the missing layer adjustments of that session for the cause, but run signoff-2 stopped the same way inside the route stage, in the fourth round of the repair, so the later rounds are the cause. Both have since run to their end in run signoff-2 (record "Second sign-off run"), after the fixes that record gives.

Finer balancing (trial cts-5)
=============================

The routed tree of route-4 came out 0.112 ns later than its placement estimate on average over the taps, and the delay did not move evenly: whole groups shifted together, up to +0.24 ns. We compared, stage by stage, the tree-stage database of cts-4 under its placement estimate with the database after detailed routing under the kit's extraction (ss, aged, 428 ``clk_dsp`` taps):

======================================  ==============  ================
segment of the path to a tap's sinks    routed - est.   spread (1 sigma)
======================================  ==============  ================
port to second-level inverter input     -0.016 ns       0.031 ns
second-level input to group head input  +0.075 ns       0.032 ns
group head input to tap input           +0.036 ns       0.025 ns
tap input to sinks                      +0.016 ns       0.012 ns
======================================  ==============  ================

The wire delays of the nets barely change (at most +0.027 ns on one net, +0.037 ns at one SRAM pin on a leaf net). The change is in the cells, which see more load than the estimate gave them: second-level inverters +0.049 ns on average (up to +0.099 ns on ``clk_dsp_second_5``), gated group buffers +0.030 ns (up to +0.090 ns), group buffers and taps +0.015 ns. Extraction gave the trunk nets 1.19 times the estimated capacitance (second level 1.03 to 1.46 by net, gated group nets 1.27, group nets 1.14) and the leaf nets 1.34 times. Routed trunk nets are 1.10 times their Steiner length on average (up to 1.43 times, ``clk_dsp_second_5`` 1,303 um estimated and 1,867 um routed), at 0.167 fF per routed um against the 0.155 fF assumed. Per tap, the late shift follows the extra trunk capacitance on its path (correlation 0.85, about 1.5 ns per pF). The other candidates are small. Group nets have 5% of their length on met1 and met2, gate output nets are 12 to 98 um long, and nets that span an SRAM detour more (1.15 against 1.09 times) but at a lower capacitance per um, so their box over a macro does not predict the shift.

A uniform figure per um corrects the mean but not the spread between groups:

===================================  ===============  ===================
trunk / leaf figure (fF per um)      routed - est.    spread over taps
===================================  ===============  ===================
0.155 / 0.136 (met2), cts-4          +0.112 ns        0.056 ns
0.155 / 0.182                        +0.104 ns        0.055 ns
0.170 / 0.182                        +0.003 ns        0.054 ns
0.184 / 0.182                        -0.091 ns        0.059 ns
===================================  ===============  ===================

Trial cts-5 estimated trunk nets at 0.170 fF per um and leaf nets at 0.182 fF per um, a figure fitted to route-4's mean arrival (the plain ratio of extracted to estimated capacitance gives 0.184). Under these figures cts-4 reads 3.774 ns of insertion and 0.321 ns of skew at the tree (routed 3.833 and 0.458 ns), and the per-tap difference to the routed arrival still ranges from -0.157 to +0.134 ns. That range comes from routing, net by net, so balancing at the tree cannot remove it.

In the trial, after the clkbuf_2 stages, each tap could take clkbuf_8 or clkbuf_4 and each stage or group buffer above it another strength, one step at a time on the earliest or latest tap, kept only when the whole clock's spread narrows. A weaker tap is slower on a full leaf but faster on a light one. Clock pins under a weaker tap must stay below 0.40 ns at ss and 0.12 ns at tt, and a changed trunk net below 0.40 ns at ss. Most taps have little range inside those limits, so the steps end early.

==========================================  =================  =================
figure (tree stage, ss aged unless noted)   cts-4              cts-5
==========================================  =================  =================
trunk / leaf wire figure (fF per um)        0.155 / 0.136      0.170 / 0.182
clk_dsp insertion / skew                    3.626 / 0.245 ns   3.773 / 0.245 ns
clk_dsp insertion / skew, ff                not read           1.569 / 0.198 ns
hclk insertion / skew                       3.618 / 0.231 ns   3.711 / 0.054 ns
worst clock net slew                        0.452 ns           0.482 ns
clock pin slew at tt, worst                 not read           0.176 ns
taps, clkbuf_16 / 8 / 4                     441 / 0 / 0        438 / 1 / 2
delay stages, clkbuf_2 / 4 / 8              397 / 0 / 0        400 / 1 / 1
setup / hold after repair                   +0.022 / +0.089    +0.018 / +0.089
==========================================  =================  =================

The two columns rest on different wire figures, so the insertion of cts-5 is not later in fact: cts-4 under the new figures reads 3.774 ns and 0.321 ns. The balancing stages alone left cts-5 at 0.262 ns of ``clk_dsp`` skew, and the steps took it to 0.240 ns, then 0.245 ns after repair and legalization. Of the six steps, four went to ``hclk`` (two clkbuf_4 taps, one clkbuf_4 and one clkbuf_8 stage) and two to ``clk_dsp`` (one clkbuf_8 tap and one clkbuf_8 group buffer). The clock report passes at ss and ff on the tree. Its ss insertion of 3.773 ns is over the 3.5 ns target, set by the taps under the solver's gate.

Clock pin slew at tt was read from the tree-stage estimate with the leaf figure. Three SRAM clock pins (the worst ``u_buf_b0/u_macro/clk1``, 0.176 ns) are over the 150 ps limit, on the leaf nets they are hung on. The same three pins are over on cts-4 under the new leaf figure, and the strength steps leave those taps alone because no strength keeps their pins under the limit. Every register clock pin is under it (99% of all pins below 0.105 ns).

The trial ran on a copy of the flow in a folder of its own, from the placed database of signoff-2, and its changes to the tree scripts were not taken into the flow. Not run: global and detailed routing of cts-5 (a global route was started and stopped after 27 minutes in pin access), extraction and the clock report on a routed cts-5, so its routed skew is not known. On route-4 the routed arrival of a tap differed from the estimate under the new figures by -0.157 to +0.134 ns, a range larger than the 0.25 ns target.

Trunk runs below met3 (third attempt)
=====================================

Route-4 left 107 trunk runs over 5 um below met3, though global routing gave no trunk net a met1 or met2 guide outside the gcells of its pins. We read the routed database of route-4 run by run (112 runs on 71 nets before extraction splits them, 107 after) and tried to route the trunk nets again on it.

The detailed router treats a guide as a cost, not a limit. A wire outside its guide costs twice its length, and a via stack from met1 to met3 and back costs about as much as 9 um of wire, so two pins in neighbouring gcells whose guides both hold met1 and met2 are joined below met3 whenever the gap is under about 9 um. The layer range of ``set_routing_layers -clock`` reaches the global router only, and ``grade3_trunk`` has no met1 or met2 width, so below met3 a trunk wire is an ordinary one. The router prints no message for such a run. The runs fall into three classes:

=================================  =====  ===============================================================================
class                              runs   cause
=================================  =====  ===============================================================================
cluster at a clock gate            14     the ten gated group buffers of a gate stand side by side, 14 um apart, and the
                                          router joins neighbouring pins on met1 (``solver_clk`` has no met3 at all)
access in the pin gcell            49     the pin gcell is 6.9 um wide, over the 5 um allowance, and the 0.6 um wire at
                                          0.6 um spacing cannot take the met3 tracks next to the power via pads (0.55 um
                                          away, every 5.44 um along each strap), so met2 climbs to a usable track
leaving the guide                  49     every met3 track at the pin is taken by signal wires, or the wide wire cannot pass
                                          a strap's via stack (``clk_dsp_gated_group_183``, 31.7 um on met1 under eight
                                          ``u_feedback`` nets; ``clk_dsp_second_6``, 11.7 um on met2 at a vssd1 stack)
=================================  =====  ===============================================================================

Trials on a copy of the routed database, one router run at a time on 4 threads:

============================================================  ==========================================================================
trial                                                         result
============================================================  ==========================================================================
reroute the 71 nets alone, with and without a new             stopped in the first iteration on ``DRT-1231`` (no access point at
pin access                                                    ``u_solver/u_seq/stage[1]$_DFFE_PN0P_/RESET_B``)
the trunk nets without their met1 and met2 guides             ``DRT-0218`` on every trunk net, since the router needs a guide from the
                                                              pin up to met3
the 1,045 signal nets with met3 within 3.45 um of a trunk     the same ``DRT-1231`` stop
pin unrouted as well
trunk nets alone on met3 and met4, every other net held       no run below met3, but 1,631 violations fell only to 771 in six iterations,
                                                              stopped
two passes: the trunk nets with the 1,045 nets set aside,     first pass: no run over 5 um below met3 on the 71 nets, 32 violations
then those nets                                               left after eight iterations; the second pass stopped on ``DRT-0218``
                                                              for over 1,000 nets, and after a new pin access on 15 nets whose access
                                                              points fell outside their guides
============================================================  ==========================================================================

So the trunks do route on met3 and met4 only when they are routed before the signal nets around them, but no trial on a routed database got the signal nets back. The count stays at 107 (route-4), and the class stays in the pending list with three attempts: signoff-1's tree (133 before its ECO), the tree of cts-4 with trunk nets that drive only clock cells (107 at route-4), and this reroute. Not tried, and the next step: routing the trunk nets first in the route stage, before any signal net, giving ``grade3_trunk`` a met1 and met2 width and spacing, and spacing the group buffers at a gate at least three gcells apart. The last would take the five gate nets from 309 to 642 um of wire, about +20 fF on ``solver_clk``, which sits on the latest clock path. It was estimated, not placed or timed.

Scan port budgets in the flow
=============================

The flow reads the functional SDC with the scan enable free, so that shift paths get hold repair, but the scan ports had no delay there and no path from ``scan_in`` was repaired. With the scan enable free, the functional SDC now gives ``scan_in`` and ``scan_out`` the shift procedures' hold budget (0 ns from the mean arrival of ``clk_dsp``) and no setup budget. On the tree database of route-4 the path from ``scan_in[4]`` then reads -0.11 ns at ff, for the repair to see.

Open
====

Run signoff-2 (record "Second sign-off run") followed, with the ECO and the antenna repair run to their end. What stays open after it is listed there and in the sign-off pending list.
