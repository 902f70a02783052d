===============================
Fourth sign-off run (signoff-4)
===============================

Signoff-3 failed sign-off in one class, electrical: 99 data pins over the 1.0 ns slew limit at ss on five nets. The project's clock report failed on 125 trunk runs below met3 and on 0.511 ns at ``clk_dsp_second_9/A``. We changed the tree and the ECO for the first two, tried a change of the antenna stage for the third, tried each on signoff-3's own databases, and then ran ``make signoff RECORD=1`` from a clean clone.

Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

Changes
=======

- **Tree.** Each first-level inverter of ``clk_dsp`` now drives at most two second-level inverters (six first-level inverters, where signoff-3 had four of up to three), each root at most two first-level inverters (four roots, where there were two), and the first-level inverters stand 25% of the way from the port to their loads (30% before). In signoff-3, ``clk_dsp_first_4`` drove three second-level inverters over about 1.4 mm of trunk, and ``clk_dsp_second_9/A`` read 0.511 ns routed (``flow/cts.tcl``).
- **Estimates under the extraction.** The ECO gives every net a placement estimate and then reads the routed extraction over it, so that the nets that its repair makes are judged with a wire. Before, they had none (EST-0027), and the three ``buf_1`` drivers that its ``repair_design`` had inserted ended at up to 1.193 ns in signoff-3.
- **Split of nets left over 90%.** After the slew sizing rounds, a net still over 90% of the limit gets a ``buf_8`` at the centre of the half of its loads farther from the driver, and those loads move onto it, diodes included. A net of fewer than four loads is one long wire, and its ``buf_8`` stands halfway to the loads' centre and takes them all. The nets are listed before any is split, and the sizing rounds then run once more. The two ``u_solver`` nets of signoff-3 (``buf_16`` drivers, 34 and 48 loads, nearly all diodes) had no larger driver to take.
- **Changed cells off trunk wires.** Added during the run below, after its first ECO had failed the comparison. A new or resized cell with a pin within 0.5 um of a trunk net's li1 or met1 wire is moved a row or two up or down and legalized alone before the ECO frees the clock nets that pass over changed cells.
- **Two ECO passes.** The ECO runs again on its own result, reading that result's extraction (``ECO_SOURCE``, ``ECO_TAG``; make target ``eco2_patched.odb``). The comparison with the routed database judges the second pass's result, which becomes ``eco.odb``.

Trials
======

The tree was tried at placement on signoff-3's placed database, and the antenna stage and the ECO on its ``route_drt.odb`` and ``route.odb`` with the matching extraction, each in a scratch build folder.

Tree
----

``flow/cts.tcl`` ran on signoff-3's ``place.odb`` with each set of figures, and the slew at the input of every root, first- and second-level cell was read with placement-estimated wires and the tree stage's clock wire figures (0.30 ohm and 0.155 fF per um). In signoff-3 that estimate read 0.452 ns at ``clk_dsp_second_9/A``, and the routed database 0.511 ns.

=====================  =======================  ==========================  =========================  =========================  ===================
tree                   roots, first-level       highest trunk pin slew      clk_dsp insertion / skew   hclk insertion / skew      setup / hold
                       inverters, placed        at placement                (ss, aged, placement)
=====================  =======================  ==========================  =========================  =========================  ===================
signoff-3              2, 4, 30%                0.452 ns second_9/A         3.626 / 0.245 ns           3.618 / 0.231 ns           +0.022 / +0.089 ns
two loads a level      4, 6, 30%                0.426 ns first_5/A          3.577 / 0.247 ns           3.419 / 0.082 ns           +0.022 / +0.085 ns
one root each          6, 6, 30%                0.446 ns at every root      3.584 / 0.254 ns           3.565 / 0.213 ns           +0.032 / +0.094 ns
20% out                4, 6, 20%                0.405 ns second_10/A        3.484 / 0.253 ns           3.419 / 0.082 ns           +0.032 / +0.085 ns
25% out (taken)        4, 6, 25%                0.391 ns second_10/A        3.502 / 0.256 ns           3.419 / 0.082 ns           +0.032 / +0.092 ns
=====================  =======================  ==========================  =========================  =========================  ===================

With two loads a level the highest slew moved to the root nets, which each ran to two far first-level inverters. A root for each first-level inverter moved it to the port net, where the modelled ``buf_2`` driver saw six roots. Placing the first-level inverters closer to the port shortened the root nets. The clock stage of the run below gave the same figures as the last row. In the taken tree ``hclk`` ends 0.08 ns before the latest ``clk_dsp`` sink at placement, inside ``clk_dsp``'s spread, where signoff-3's tree had both at 3.62 ns. Hold in shift mode, where an early ``hclk`` had broken the output hold in signoff-1, read +0.057 ns at ff for its worst path in the extraction after the run's first ECO.

Antenna stage
-------------

The trial moved each new diode within 0.5 um of a trunk net's li1 or met1 wire one or two rows away, and routed the trunk nets that it still freed (those with a diode of their own) in an incremental global route of their own with every net kept to met3 and met4. The guides of all 489 trunk nets then held no met1 or met2 box longer than one gcell.

====================================================  ============================  ============================
figure (route.odb, clock report at ss)                signoff-3's antenna stage     trial
====================================================  ============================  ============================
diodes of the global router's repair                  1,519                         1,519
diodes moved off trunk wires                          none                          14, none left beside one
clock nets routed again, trunk nets among them        138, 20                       125, 9
nets over the rule at the end                         4                             3
trunk runs over 5 um below met3 (clk_dsp + hclk)      120 + 6                       130 + 6
longest run below met3                                86.2 um met1,                 86.2 um met1,
                                                      ``clk_dsp_second_4_net``      ``clk_dsp_second_4_net``
clock net slew at ``clk_dsp_second_9/A``              0.511 ns                      0.511 ns
clk_dsp insertion / skew                              3.916 / 0.527 ns              3.919 / 0.527 ns
====================================================  ============================  ============================

The trial did not help, and both changes were taken out again before the run's antenna stage. It showed two things that the earlier records had not:

- The global route is not the cause of the long runs. With met3 and met4 guides only, the detailed router still ran ``clk_dsp_second_4_net`` on met1 for 86.2 um, at y = 613 um between x = 773 and 859 um, in no gcell of its pins. Held clock wires and their keep-out boxes on met3 and met4 are the likely block there. This was not shown.
- The nine trunk nets that carry a diode of their own all end on small gates: the ``clkbuf_2`` delay stages that balancing puts in front of group buffers (gate area 0.213 um2), or ``clkbuf_16`` group buffers (0.852 um2). ``clk_dsp_second_4_net`` reads a met3 side-area ratio of 1,979 against 400 at ``clk_dsp_delay_604/A`` after detailed routing, and carries 27 diodes at the end. A ``clkinv_16`` input has 4.608 um2.

Without the antenna stage, signoff-3's detailed route already had 104 runs below met3 (longest 29.4 um on met2, ``clk_dsp_gated_group_68_net``) where its guides had none longer than one gcell.

ECO
---

The first pass, with the estimates and the split, ran on signoff-3's ``route.odb``, and its result was extracted (``flow/extract.tcl``, ss):

- The estimates worked as meant: the timer's figures before the repair equalled those of the extraction alone (setup -0.038 ns at ss), and no EST-0027 warning was left. ``repair_design`` resized 47 cells and inserted 59 buffers. The sizing rounds sized up 237 and 10 drivers, and the split step split 5 nets. This version of the step could split again a net that an earlier split had just made; the version of the run lists the nets before splitting any. 928 nets were unrouted for the patch and 13 clock nets routed again. The router ended with 0 violations and the antenna rounds with 0 nets over the rule.
- The extraction read 36 data pins over 1.0 ns at ss, against 99 in signoff-3: 34 on ``u_solver/net747`` (``buf_16`` ``wire755``, one gate and 33 diodes, 1.02 ns), which the extraction before the patch had put under 90%, and 2 on ``u_buf_b0/port0_selected[2]``, a ``nand3_4`` at its largest size driving only ``wire2672``, a repeater that the pass's own ``repair_design`` had put far away (1.10 ns). Setup read +0.046 ns and hold +0.046 ns (functional mode, worst of the three corners).

Neither net can be mended from the extraction that the pass read, so the ECO now runs a second pass on the first pass's result and its extraction. That pass was tried three times on the result above. The run's version split ``u_buf_b0/port0_selected[2]``, ``u_solver/net747``, ``u_chest/hold[1][13]``, ``sequence_a_port0[34]`` and ``u_feedback/axis_bases[308]``:

=====================================  ===========================  ===========================  ===========================
figure (extracted, functional mode)    second pass, halves only     with a buffer halfway for    nets listed before any
                                                                    nets of few loads            split (the run's version)
=====================================  ===========================  ===========================  ===========================
nets split                             6                            14 (some twice)              5
nets unrouted for the patch            42                           45                           45
data pins over 1.0 ns at ss            2 (``nand3_4`` at 1.10 ns)   0                            0
setup / hold, worst corner             +0.025 / +0.051 ns           +0.022 / +0.051 ns           +0.050 / +0.051 ns
=====================================  ===========================  ===========================  ===========================

Each second pass took 15 to 24 minutes beside other runs. Two trials stopped before they ran through, neither on the design:

- The first pass's first trial stopped after its last router run with "extra characters after close-quote". ``eco.tcl`` had been edited while the trial ran, and OpenROAD reads its script file as it goes, not at the start. Trials since run from a copy of the scripts, and no script of the run's clone changed while make ran in it: the two pulls made while make ran (9b397a8 during the clock reports before the first comparison, 14782de during the views) changed only the pending list and documents.
- The second pass's first trial stopped on a report name that the sizing rounds built from a variable they did not declare.

The run
=======

Run signoff-4 is ``make signoff RECORD=1`` in a clean clone of commit 511678b with an empty build folder, started at 20:37. Synthesis, placement and the tree ran on that commit's scripts, and the tree stage gave the trial's figures: clk_dsp insertion 3.502 ns and skew 0.256 ns at ss with aging by placement estimate, setup +0.032 ns and hold +0.092 ns. The global route read -0.147 ns of setup (TNS -0.932 ns) by its own estimate, against -0.130 ns in signoff-3, and the detailed route ended with 0 violations after 47 minutes.

The clone was brought forward three times, each time with make stopped and started again, so that make read every change from its start. Content stamps kept every finished stage:

- at the start of the antenna stage (22:14), to 0864f52: the antenna stage back to signoff-3's text after its trial above, the ECO in two passes;
- at the start of the routed extraction (22:59), to 3a2b987: the buffer halfway for nets of few loads, and the nets listed before any split;
- after the ECO comparison had stopped make (00:11), to 81d14c4, described below. Make had deleted the routed extraction as an intermediate file, so it ran again.

Detailed route and antenna stage
--------------------------------

The project's clock report, run by hand on ``route_drt.odb`` at ss, read the new tree before any diode: the highest clock net slew 0.438 ns at ``clk_dsp_gated_group_75/A`` (0.504 ns in signoff-3), insertion 3.745 ns and skew 0.474 ns (3.864 and 0.483 ns), and 108 trunk runs below met3 on clk_dsp and 2 on hclk (98 and 6), the longest 45.0 um on met1 on ``clk_dsp_gated_group_69_net``.

The antenna stage found 282 nets over the rule after detailed routing, placed 1,447 diodes, routed 116 clock nets again (20 of them trunk nets) and held 838 with 3,682 keep-out boxes. It ended with 0 router violations, no unrouted net and 6 nets over the rule: three SRAM address pins, one SRAM ``csb1``, an ``o21ai_0`` input and a scan flop's ``D``, in 46 minutes. The clock report of ``route.odb`` read 145 trunk runs below met3 on clk_dsp and 2 on hclk, 0.442 ns of clock net slew, and insertion 3.806 ns and skew 0.537 ns at ss (1.413 and 0.189 ns at ff).

First ECO
---------

===========================================  ===================================  ===================================
figure                                       first pass                           second pass
===========================================  ===================================  ===================================
setup / hold before, extracted               -0.056 / +0.045 ns                   +0.101 / +0.045 ns
buffers at pins over the antenna rule        7                                    0
drivers sized up for slew                    210, then 13                         10
nets split                                   2 (``u_buf_b0/write_data0[20]``,     2 (``u_feedback/axis_bases[308]``,
                                             ``u_solver/net747``)                 ``u_lane_seq/_1061_``)
nets unrouted for the patch                  847                                  37
clock nets routed again                      13, two trunk nets among them        0
antenna rounds (nets over the rule)          8, 1, 0                              0
router violations, unrouted nets             0, 0                                 0, 0
time                                         35 minutes                           11 minutes
data pins over 1.0 ns at ss, extracted       2 (1.10 ns at ``_1762_/A``)          0, and no capacitance or fanout
                                                                                  violation
setup / hold after, extracted, functional    +0.101 / +0.045 ns                   +0.100 / +0.057 ns
===========================================  ===================================  ===================================

The comparison with the routed database then failed, and make stopped::

    FAIL worse: clk_dsp_low_trunk  slow  route  145.000  eco  148.000
    FAIL worse: clk_dsp_low_trunk  fast  route  145.000  eco  148.000
    eco comparison: 2 figures worse than the routed database

Every other figure was as good or better: setup at ss +0.100 ns against -0.056 ns, hold at ff +0.057 against +0.045 ns (the same in shift), clk_dsp insertion 3.787 against 3.806 ns and skew 0.517 against 0.537 ns at ss. The three new runs are all on ``clk_dsp_group_486_net``, one of the two trunk nets that the first pass freed because a changed cell stood beside its wire, and which the incremental global route and the router then laid again. The ECO now moves a changed cell with a pin within 0.5 um of a trunk net's li1 or met1 wire a row or two away before it frees any clock net (``cells_off_trunks`` in ``flow/eco.tcl``), as the antenna trial did for diodes, where 14 moved and none was left beside a trunk wire. The electrical pending row had been taken out of the clone's list (9b397a8) once the second pass's extraction had shown no violation, since the sign-off step would otherwise have found it stale.

Second ECO
----------

The ECO ran again from the routed extraction with 81d14c4.

===========================================  ===================================  ===================================
figure                                       first pass                           second pass
===========================================  ===================================  ===================================
setup / hold before, extracted               -0.058 / +0.044 ns                   +0.094 / +0.045 ns
buffers at pins over the antenna rule        7                                    0
drivers sized up for slew                    208, then 14                         11
nets split                                   3 (``u_buf_b0/write_data0[20]``,     1 (``u_feedback/axis_bases[308]``)
                                             ``u_solver/net747``,
                                             ``u_lane_seq/_1061_``)
changed cells moved off trunk wires          2, none left beside one              0
nets unrouted for the patch                  843                                  40
clock nets routed again                      10, all leaf (tap) nets              0
antenna rounds (nets over the rule)          6, 0                                 0
router violations, unrouted nets             0, 0                                 0, 0
time                                         25 minutes                           11 minutes
data pins over 1.0 ns at ss, extracted       2 (1.10 ns at ``_1762_/A``)          0, and no capacitance or fanout
                                                                                  violation
setup / hold after, extracted, functional    +0.094 / +0.045 ns                   +0.124 / +0.056 ns
===========================================  ===================================  ===================================

The comparison with the routed database then passed, and the second pass's result became ``eco.odb``::

    clk_dsp_low_trunk  slow  route  145.000  eco  145.000
    clk_dsp_slew       slow  route    0.442  eco    0.441
    clk_dsp            slow  route    3.806  eco    3.788
    clk_dsp            slow  route    0.537  eco    0.518
    eco comparison: no figure worse than the routed database

Setup at ss went from -0.058 to +0.124 ns, and hold at ff from +0.044 to +0.056 ns in both modes; at ff clk_dsp read 1.404 ns of insertion and 0.181 ns of skew. ``flow/finish.tcl`` then wrote ``final.odb`` and ``final.gds`` at 01:06.

Views, timing reports and own checks
------------------------------------

Make then wrote the views (LEF, three timing models with their SPEF, both modes' SDC) and the derated timing reports of both modes at ss, tt and ff, and ran the project's own checks on ``final.odb``. ``runs/timing_signoff-4.txt`` is the excerpt of those reports (``flow/timing_excerpt.py``): setup +0.124 ns at ss in the functional mode, hold +0.056 ns at ff in both modes, and 0 slew, capacitance or fanout violators at every corner.

The clock report fails on 147 failures at each corner, all of them trunk runs over 5 um below met3: 145 on ``clk_dsp`` and 2 on ``hclk`` (125 in signoff-3), the longest 54.5 um on met2 on ``clk_dsp_second_5_net`` (86.2 um in signoff-3). Its clock net slew now passes: 0.441 ns at ``clk_dsp_gated_group_75/A`` at ss, where signoff-3 had 0.511 ns at ``clk_dsp_second_9/A``. Insertion is 3.788 ns and skew 0.518 ns at ss with aging (3.910 and 0.523 ns in signoff-3), and 1.404 and 0.181 ns at ff, within the limits and over the plan's targets. ``hclk`` reads 3.577 and 0.171 ns. The trunk spacing check passes: 0 places below the rule, the closest trunk wire 0.626 um from a supply strap on met3 and 0.630 um from a signal net on met4. The floorplan and scan check, the SDC derate check, the X-check, the scan shift simulation, the scan procedure check and the views read all pass.

Sign-off
--------

Verdict: **SIGNOFF PASS** at ``riverain_dfe``: 28 checks passed; lock, frozen, rebuilt, levels, faults and record were not applicable (record: 17 figures written to ``runs/signoff.csv``, not compared). The command ran by hand on the run's build folder (``signoff run signoff/riverain_dfe.toml -j 8 --out build/signoff/hand --record``, 45 minutes), with the pending list of 14782de, whose rows are the plan's own clock targets and the trunk layers, none of them a check of the command.

==================================  ==========================================  ==========================================
check                               signoff-3                                   signoff-4
==================================  ==========================================  ==========================================
electrical                          99 slew pins at ss, worst 1.193 ns (open)   0 pins over at any corner in either mode;
                                                                                worst slew 0.767 ns at an SRAM address pin
routing                             0 opens, shorts or violations of 62,283     0 opens, shorts or violations of 62,366
                                    nets                                        nets
antenna                             0 nets                                      0 nets
drc                                 236 rules run, no marker                    236 rules run, no marker (density not
                                                                                checked)
lvs                                 440,748 instances, 62,307 nets, 173 ports   440,673 instances, 62,390 nets and 173
                                                                                ports compared, no fault
parasitics                          0 of 62,190 loaded nets                     0 of 62,273 loaded nets
setup, ss / tt / ff                 +0.063 / +3.738 / +4.414 ns                 +0.121 / +3.632 / +4.477 ns
hold, ss / tt / ff                  +0.254 / +0.088 / +0.036 ns                 +0.266 / +0.120 / +0.051 ns, the same in
                                                                                shift
clock pin slew, tt                  126.4 ps                                    123.0 ps, 0 of 5,107 pins over
power, IR                           74.8 mW, 0.24% (4.28 mV on vssd1)           74.8 mW, 0.24% (4.27 mV on vssd1)
cell area, wire, vias               476,104 um2, 3.06 m, 464,293                477,114 um2, 3.06 m, 464,211
==================================  ==========================================  ==========================================

The block is signed off by the command on this build. It is not the whole of the issue's goal: make's own sign-off step did not run to its end, the clone was brought forward three times during the run, and the project's clock report still fails on trunk runs below met3 and stands over the plan's insertion and skew targets, each in the pending list with its attempts.

Not run or not checked
----------------------

- Make's own sign-off step was stopped at its start, as the command already ran by hand on the same build (see above). ``runs/signoff.csv`` holds the figures of that hand run, which had ``--record``.
- The tree was judged at placement only before the run. Its routed figures are the run's.
- The antenna-stage change was tried once and taken out. The cause that the trial points to, held clock wires and their keep-out boxes blocking met3 and met4 around a freed trunk net, was not shown; nor was the alternative for the trunk nets that get diodes of their own, a larger first delay stage (a ``clkbuf_16`` input has four times a ``clkbuf_2``'s gate area, and a met3 side-area ratio of 1,979 at a ``clkbuf_2`` would still be about 495 against 400 there).
- The change of the ECO that moves changed cells off trunk wires had no trial before the run; the run's second ECO is its first use.
- The command does not check density.

Weaknesses
----------

- The clone was brought forward three times with make stopped and started again. Each restart reran only the stages whose sources had changed, by their content stamps, and the record names the commit of each.
- Make deletes the extractions of intermediate stages once it ends, so a restart extracts them again.
- The sign-off command was started by hand on the run's build folder at 01:07, once ``final.gds`` existed, with ``--out`` of its own and ``--record``, beside make's views, timing reports and own checks, so that its verdict came in time. It read the same files that make's step would have read, and the pending list of 14782de, which the clone had been brought to (documents and pending list only) just before. Make's own sign-off step started at 01:23 and was stopped.
- The routed database was extracted twice with the same script. The first extraction read -0.056 ns of setup at ss and hold +0.045 ns, the second -0.058 and +0.044 ns, and from the second the ECO's first pass split three nets where it had split two. Extraction therefore does not repeat exactly here; the cause was not looked for.
- OpenROAD reads its script file as it goes. An edit to a stage's script while the stage runs breaks that stage, as it broke one trial here.
