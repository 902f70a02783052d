==============================
Third sign-off run (signoff-3)
==============================

Signoff-2 left four classes open that had no fix tried yet: three clock nets open after the antenna stage, five nets over the antenna rule, 72 data pins over the slew limit and 70 places where a trunk wire stood closer to another net than its rule. We changed the antenna stage and the ECO for all four, tried both on signoff-2's own databases, and then ran ``make signoff RECORD=1`` from a clean clone.

Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

Changes
=======

- **Clock nets at new diodes.** The antenna stage now destroys the wire of every clock net that gets a diode, or whose li1 or met1 wire passes over a new diode's pin, and routes it again from an incremental global route before the detailed router runs. In signoff-2 such nets kept their old wire and guides, and three came back open with no router violation.
- **Keep-out beside held trunks.** A held wire is fixed metal of the default rule to the router. Each held trunk shape on met3 and met4 now gets an obstruction as wide as the shape plus the rule's extra spacing (0.30 um) on every side, for the length of the detailed route (``keep_out`` in ``flow/held_wires.tcl``). The obstructions are removed before any placement and before the database is written.
- **Pins still over the antenna rule.** The global router's repair passes over a net that already has a diode (GRT-0243), and a second round after detailed routing stops in GRT-0232. After its first reroute the antenna stage runs up to two more rounds, and the ECO up to two after its first, in which each pin still over the rule gets diodes of its own beside it, or just outside the macro's edge for an SRAM pin (``flow/diodes.tcl``). The count is one, plus one for each half of the limit by which the pin's ratio is over, up to four.
- **Slew from the routed extraction.** The ECO's ``repair_design`` judges the nets it repairs without wire parasitics (EST-0027) and left ``buf_1`` drivers of 60 fF routed nets at 1.12 ns. The ECO now also sizes up, one drive step a round for up to three rounds, every combinational driver of a net over 80% of the data limit by the routed extraction. Nets driven by registers, macros, ports or cells on a clock net are counted and left alone.
- A clock net that the ECO's or the antenna stage's incremental global route takes up is routed again like the freed nets, where it used to stop the stage, and the antenna stage now fails on router violations or unrouted nets as the ECO does.

Trials on signoff-2's databases
===============================

The antenna stage ran on signoff-2's ``route_drt.odb`` and the ECO on its ``route.odb`` with the matching extraction, each in a scratch build folder, while the clean run below was placing and routing.

The antenna stage stopped twice before it ran through:

- ``DPL-0033`` at the placement check of the first own diode round. ``check_placement`` failed 1,542 cells under blocked layers: both the keep-out obstructions and the held wires, which are special metal on li1 and met1 over the cells. The obstructions now come off around each placement, and the placement is checked once the held wires are released.
- ``DRT-0218`` (guide not connected) on the held nets in the router run after that round. The incremental global route writes guides for the held nets again, and they are now cleared after it.

On the third try the router ended with 0 violations and no unrouted net, and every held wire came back unchanged. The stage took 48 minutes with three other runs on the machine.

============================================  ==========================  =================
figure                                        signoff-2's antenna stage   trial
============================================  ==========================  =================
nets over the rule after detailed routing     278                         278
diodes of the global router's repair          1,519                       1,519
clock nets routed again                       138 (old wire kept)         138 (from a new
                                                                          global route)
clock nets held, keep-out boxes               792, none                   792, 3,847
own diode rounds                              none                        22 diodes at 22
                                                                          pins, then 8 at 8
nets over the rule at the end                 23                          4
trunk spacing below the rule                  not measured (70 after      0 (pass, closest
                                              the ECO)                    0.601 um on met3)
trunk runs over 5 um below met3               180                         129
worst clock net slew (``clk_dsp_second_9/A``)  0.508 ns                    0.511 ns
clk_dsp insertion / skew                      3.918 / 0.554 ns            3.917 / 0.527 ns
============================================  ==========================  =================

The trial ran with one diode a pin. Six of the eight pins left after the first own round were SRAM address inputs whose ratio was 1.1 to 1.9 times the limit with one diode, which gave the count rule above. The clock report of signoff-2's detailed route, before any diode, reads 104 trunk runs below met3 and 0.504 ns at ``clk_dsp_second_9/A``, so that slew is over the limit before the antenna stage. The longest run below met3, 86.2 um on met1 on ``clk_dsp_second_4_net``, is the same after the trial as in signoff-2: the incremental global route gives the trunk nets that it routes again met1 and met2, as the route stage saw after its own antenna rounds (record "Clock tree again, held clock wires").

The ECO stopped twice before it ran through: on a port name in the slew list, which now counts as a port driver, and on ``clk_dsp_tap_139_net``, which the incremental global route took up after the slew sizing. On the third try it sized up 239 drivers in the first slew round and 8 in the second, with 46 drivers at their largest size and 73 nets with a register, macro or port driver left over 80%. Together with ``repair_design`` (48 resized, 59 buffers) that unrouted 935 nets for the patch, against 242 in signoff-2. 20 clock nets were routed again and 910 held with 4,590 keep-out boxes. The router ended with 0 violations. The antenna rounds left 24, 7 and 1 nets over the rule before the second, third and last router runs, and no net was unrouted. The stage took 58 minutes with other runs beside it.

Extraction of the trial's patched database (``flow/extract.tcl``, ss) read 11 data pins over 1.0 ns, on two nets, against 72 in signoff-2: the net of ``wire2723``, which the global router's antenna round gave seven diodes after the slew sizing (1.11 ns), and the net of ``load_slew2724`` (1.01 ns). Setup at ss, however, read -0.040 ns on the decision loop (``u_feedback/decision_index[0]`` to ``s_coordinate[0][15]``), where the ECO's ``repair_timing`` had reported +0.017 ns, and signoff-2's ECO ended at +0.039 ns. The reroute of 935 nets moved the loop's wires. The ECO now repairs setup to a margin of 0.1 ns, and logs the nets still over the antenna rule after its last round, which the trial did not report. Neither change was tried before the run below.
