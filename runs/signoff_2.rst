===============================
Second sign-off run (signoff-2)
===============================

Run signoff-2 is ``make signoff RECORD=1`` in a clean clone of commit e27202c with an empty build folder, on the tree of cts-4 (record "Clock tree again, held clock wires"). It is the first run in which the route stage's antenna repair with held clock wires and the ECO with held clock wires ran to their end on the new tree. Three stages stopped on their first try. Each was fixed in the flow, the clone was updated, and make went on from the stage that had stopped, so the run's flow is that of commit e3adc12. The updates also brought the views read, the trunk spacing check and the timing excerpt, which no earlier stage reads. Synthesis, placement and the tree are identical to route-4's (same placed database, byte for byte, and the same tree figures).

Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. Figures of the stages come from the flow's own extraction and reports. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

Route stage
===========

Global routing ended with no overflow (23% of the resources used, met1 29%), and after the second global route no trunk net had a met1 or met2 guide box longer than one gcell. Timing at global route was -0.130 ns setup and +0.046 ns hold. Detailed routing ended with 0 violations in 44 minutes on 8 threads, with 3.05 m of wire and 458,459 vias.

The stage then stopped in its antenna repair after detailed routing::

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0015] Inserted 1519 diodes.
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_dsp_second_6
   [INFO GRT-0006] Repairing antennas, iteration 4.
   [ERROR GRT-0232] Routing congestion too high.

Each round after the first reroutes the diode nets globally once more, and the fourth found no room. The diodes after detailed routing now have a stage of their own (``flow/antenna.tcl``, from ``route_drt.odb`` to ``route.odb``) with one round of repair, the route stage's layer adjustments, and the trunk rule given back to any net that the incremental route took it from. The route stage itself now ends at ``route_drt.odb``, and its text up to that point did not change, so the run kept its routed database. Make would have rebuilt it for the route script's new stamp, so its date was moved past the stamp by hand, once. The ECO's antenna rounds got the same one-round repair and layer adjustments.

The antenna stage found 278 nets over the rule after detailed routing and placed 1,519 diodes. It held 792 clock nets as fixed metal and rerouted the rest: 138 clock nets with a diode or with li1 or met1 wire over a new diode's pin, among them six second-level nets (``clk_dsp_second_3`` to ``_7`` and ``_10``) and 117 tap nets. The router ended with 0 violations in 17 minutes, every held wire came back unchanged, and 23 nets stayed over the antenna rule for the ECO.

ECO
===

The ECO stopped twice before it ran through:

- ``DPL-0033`` at legalization: an antenna diode of the route stage stood against a ``conb_1`` without the cell's padding. Tie cells are now left free at the ECO's legalization, so the legalizer moves the tie cell and not the routed diode.
- ``DRT-0206`` (``clk_dsp_group_480_net``, a pin not reached) in the first router iteration, on one of the 11 clock nets over a changed cell that were not held but kept their old wire and guides. Those nets now lose their wire before the incremental global route and are routed from new guides, like the data nets whose pins changed. They are named in the log.

On the third try the repair resized 48 cells and added 59 buffers for slew and load (119 slew and 6 load violators at 90% and 80% of the limits), upsized one cell for setup and added 34 hold buffers. 242 nets were unrouted for the patch, 919 clock nets were held, and 11 were routed again (``clk_dsp_group_480`` and ten tap nets). Detailed routing ended with 0 violations, three antenna rounds placed 266 more diodes and left 2 nets over the rule, the held wires came back unchanged, and no net was left unrouted. The stage took 32 minutes.

The comparison of the patched database with the routed one found no figure worse, and the patched database became ``eco.odb``:

==============================================  =================  =================
figure (extracted, ss with aging unless noted)  after the diodes   after the ECO
==============================================  =================  =================
setup, func, ss / tt / ff                       -0.074 / +3.742 /  +0.039 / +3.742 /
                                                +4.408 ns          +4.414 ns
hold, func, ss / tt / ff                        +0.215 / +0.040 /  +0.238 / +0.106 /
                                                -0.005 ns          +0.046 ns
hold, shift, ss / tt / ff                       the same as func   the same as func
clk_dsp insertion / skew                        3.918 / 0.554 ns   3.910 / 0.548 ns
clk_dsp insertion / skew, ff                    1.492 / 0.217 ns   1.486 / 0.212 ns
hclk insertion / skew                           3.769 / 0.312 ns   3.768 / 0.304 ns
worst clock net slew (``clk_dsp_second_9/A``)   0.508 ns           0.515 ns
trunk runs over 5 um below met3                 180                167
data slew violators, func, ss                   1,024              72
==============================================  =================  =================

The clock got worse in the antenna stage, not in the ECO. Against the detailed route of route-4 (same tree, same placement), insertion rose from 3.833 to 3.918 ns, skew from 0.458 to 0.554 ns, the worst clock net slew from 0.494 to 0.508 ns, and trunk runs below met3 from 107 to 180. The 138 clock nets that the antenna stage let the router take again came back with diodes on them and lower layers, the longest run 86.2 um on met1 on ``clk_dsp_second_4_net``. The ECO's comparison allows 0.02 ns on a clock figure, and the clock net slew rose by 0.007 ns in it.

Timing
======

The derated timing reports (``make timing-reports``, one session for each mode and corner on the final database with the SPEF of the views) give, in both modes:

======  ==============  ==============  ===================================
corner  setup (func)    hold            data slew violators
======  ==============  ==============  ===================================
ss      +0.039 ns       +0.238 ns       72 (worst 1.12 ns, ``u_lane[0]``)
tt      +3.745 ns       +0.106 ns       0
ff      +4.414 ns       +0.046 ns       0
======  ==============  ==============  ===================================

Shift mode has the same hold slack at each corner, and no port slack is negative in either mode. The worst setup path runs from ``u_feedback/decision_index[1]`` to ``u_feedback/s_coordinate[0][8]``, and the worst hold path at ss ends at the falling-edge capture of ``u_llr/u_macro``. The shift hold misses of route-4 at the ``scan_in`` ports are gone, since the flow now sees their budget. ``runs/timing_signoff-2.txt`` holds the excerpt (``make timing-excerpt RUN=signoff-2``): the summary lines of each session, the worst setup and hold path of each group, the clock insertion and skew, and the derates, uncertainties and transition limits read back from the timer.

Own checks
==========

=====================  ======  ====================================================================================
check                  result  what it read
=====================  ======  ====================================================================================
clock report           FAIL    at ss: 161 ``clk_dsp`` and 6 ``hclk`` trunk runs over 5 um below met3, clock net
                               slew 0.515 ns at ``clk_dsp_second_9/A``; at ff: the same trunk runs; trunk spacing:
                               70 places below the rule's 0.60 um (below)
floorplan and scan     pass
SDC derate             pass
X-check                pass
scan shift simulation  pass
scan procedures        pass
views read             pass    see below
=====================  ======  ====================================================================================

The trunk spacing check is new in this run. On the detailed route of route-4 it found no trunk wire closer than 0.613 um to another net. On the final database of signoff-2 it finds 70 places between 0.47 and 0.58 um, for example ``clk_dsp_group_465_net`` 0.470 um from ``u_buf_a0/port0_selected[31]`` on met4. These are wires that the antenna stage and the ECO routed next to a held trunk wire. A held wire is fixed metal of the default rule to the router, which keeps only the default spacing to it, so holding a trunk wire loses its double spacing to new neighbours.

Views read as a parent would
============================

``make views-read`` placed the abstract in a top floorplan of 2,731.2 x 1,979.5 um, read the GDS against it, and timed each corner's Liberty at a wrapper against the budgets of the functional SDC. Every part passed:

- the abstract is a CLASS BLOCK of 2,631.20 x 1,879.52 um, equal to the routed die, with 171 signal pins for the netlist's 171 port bits and the two supply pins, every pin on its edge and layer as the pin table gives it, and access at the top for all 171
- the obstructions cover li1 to met5 except a strip of 10.64 um along the north edge, where the GDS has no shape
- the GDS has the one top cell ``riverain_dfe`` with the abstract's outline, and every one of the 715 pin shapes and 445 labels on its layer and place
- ss is slower than tt and tt slower than ff on all 50 clock tree paths and clock-to-output arcs compared, so each corner's view was written with its own delays (``clk_dsp`` maximum clock tree path 3.277, 1.858 and 1.248 ns)

==========  ====================  ==============  ==============  ===============  ===============
corner      clk_dsp tree path     input setup     input hold      output setup     output hold
==========  ====================  ==============  ==============  ===============  ===============
ss          2.786 to 3.277 ns     +1.755 ns       +1.017 ns       +4.138 ns        +1.029 ns
tt          1.568 to 1.858 ns     +4.406 ns       +0.529 ns       +5.312 ns        +0.472 ns
ff          1.059 to 1.248 ns     +5.462 ns       +0.320 ns       +5.778 ns        +0.278 ns
==========  ====================  ==============  ==============  ===============  ===============

The slacks count from the middle of the clock tree path range, since the SDC's budgets count from a register clock pin inside the block that the model does not have. With the reference at the worse end of the range the worst hold is +0.225 ns at ff (``smp_data[6]``). Seen in the read and not a fault of the read: the model's setup and hold arcs carry no derates (the timer writes them without), 27 inputs have no arc (``ahb_hsize[2:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:9]`` reach no register), ``scan_out[7:0]`` has no arc since there is no shift-mode model, and ``vccd1`` and ``vssd1`` appear as plain input pins in the Liberty. Not read: the SPEF views and the shift SDC.

Sign-off
========

The sign-off run (``signoff run signoff/riverain_dfe.toml --record``, 8 jobs) gave SIGNOFF FAIL: 20 checks passed, antenna, slack and clocks failed, and routing, DRC, LVS, parasitics and electrical were open on their pending rows. Its pending list was still that of signoff-1.

===========  =======  ==========================================================================================
check        result   what it found
===========  =======  ==========================================================================================
slack        FAIL     every mode and corner met; the only failed item is the pending row of signoff-1, which
                      nothing fails under any more
clocks       FAIL     every item met, clock pin slew at tt included; the only failed item is the stale pending row
routing      OPEN     3 clock nets open at a cell input on li1, and 10 met3 and met4 minimum-area markers on them
lvs          OPEN     the same 3 nets, in 3, 4 and 3 pieces, and nothing else
parasitics   OPEN     the same 3 nets extracted in part at every corner
antenna      FAIL     5 nets over the rule: 2 SRAM address nets on met4, ``clk_dsp_second_3_net``,
                      ``clk_dsp_second_6_net`` and ``clk_dsp_second_10_net``
electrical   OPEN     72 pins over the 1.0 ns data slew at ss in both modes, worst 1.122 ns
drc          OPEN     5 m3.6 and 5 m4.4a minimum-area markers, all on the same 3 nets; nothing else (density is not
                      checked by the command)
others       PASS     design, size, structure, bench, coverage, crossings, grid, placement, corners, gatesim,
                      power, constrained, exceptions, sdc, equiv, macros, ir, mutants, rtl; lock N/A (the clone has
                      no locked limits beside it), frozen and rebuilt N/A (nothing configured)
===========  =======  ==========================================================================================

The three open nets are trunk nets that the antenna stage let the router take again with their old wires and guides (the ECO left them unchanged). The router ended with 0 violations, yet the nets came back with less wire than detailed routing had given them (``clk_dsp_group_471``: 843.7 um and 41 vias after detailed routing, 630.5 um and 52 vias after the antenna stage), and one tap input each is no longer reached. This is the failure that stopped the ECO's router with ``DRT-0206`` on ``clk_dsp_group_480_net``, and here it passed silently. The ECO now routes such nets again from the global route, and the antenna stage needs the same change. It was not made in this run.

The antenna misses on the three second-level clock nets come from the same stage. It rerouted them with new diodes and left 23 nets over the rule for the ECO, whose antenna rounds repaired every net that they could see, but the ECO held those clock nets as fixed metal. The two SRAM address nets run on met4 into the macro's pins, whose gate area comes from the run-time LEF of the grade set-up script.

The pending list was updated after the run: the rows of slack and clocks were removed, and the rows of routing, LVS, parasitics, electrical and DRC now give the figures of signoff-2. An antenna row was added, and the project's own rows carry the clock report's misses (trunk layers, trunk spacing, clock net slew, insertion and skew targets).

The false path inside the shift clock at ``constraints/shift.sdc`` line 54 (the D pins of scan flops in shift mode), which the exceptions check names as needing the project's proof, rests on the scan flop's function in the kit's Liberty (with SCE high the next state is SCD, whatever D is) and on the scan shift simulation. That simulation shifts pseudo-random patterns from three starting states through all eight chains of the final netlist with ``scan_en`` high, and every bit arrives intact at ``scan_out``. A scan flop that took its D input in shift would corrupt the bits behind it.

Not run or not read in this run: the SPEF views and the shift SDC by the views read, a clock report on the database after detailed routing (``route_drt.odb``), and DRC of the GDS by the kit's own decks outside the sign-off command.

Next steps
==========

- In the antenna stage, route the clock nets that cannot be held again from the global route, as the ECO now does, or better, give the trunk nets their diodes before detailed routing so that no trunk net needs a diode after it.
- Keep the double spacing around a held trunk wire, for example by holding it with the extra spacing as a routing obstruction beside it.
- Route the trunk nets before the signal nets (the reroute trial of the record "Clock tree again, held clock wires" showed that this keeps them on met3 and met4), and space the group buffers at a clock gate.
- Repair data slew after the ECO's last diode.
