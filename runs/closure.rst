====================================
Clock tree again, held clock wires
====================================

Run signoff-1 left setup met and every miss in the clock tree, the ECO stage and a few electrical classes. This record covers the tree built again (cts-4), its global and detailed route (route-4), and the ECO that holds the clock wires, tried on the routed database of signoff-1. No sign-off run has followed yet. Tree-stage figures are estimates from placement wires. Routed figures come from extraction with the kit's rules. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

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

The route stage's antenna repair after detailed routing chooses its held set the same way, around the diodes it adds. Neither the ECO with the last change nor that antenna repair has yet run to its end on a database of the new tree. A continuation by hand of route-4's antenna repair in a session of its own, from the database after detailed routing, found 468 antenna violations and placed 1,738 diodes, then stopped in the global router (``GRT-0232``, congestion too high), since that session had none of the route stage's layer adjustments. The route stage itself runs its antenna repair in the session of its global route.

Scan port budgets in the flow
=============================

The flow reads the functional SDC with the scan enable free, so that shift paths get hold repair, but the scan ports had no delay there and no path from ``scan_in`` was repaired. With the scan enable free, the functional SDC now gives ``scan_in`` and ``scan_out`` the shift procedures' hold budget (0 ns from the mean arrival of ``clk_dsp``) and no setup budget. On the tree database of route-4 the path from ``scan_in[4]`` then reads -0.11 ns at ff, for the repair to see.

Open
====

- The ECO and the route stage's antenna repair with the held set chosen beforehand, on route-4, then the comparison with the routed database and a whole ``make signoff`` from a clean checkout (the next run).
- Trunk runs below met3 (107), at the taps of group nets. The detailed router leaves the guides there. Not yet tried: a larger access allowance with its reason, or guides held to met3 at the tap end.
- Insertion (3.833 ns) and skew (0.458 ns) targets. The gated branch has one stage more than the free ones, and the free branches carry balancing stages to match.
- Diode-loaded nets over the data slew limit. The ECO's slew repair with margin has not yet run on this tree.
- The clock report reads the routed width of every trunk wire, but not its spacing to other nets.
