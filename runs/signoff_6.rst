==============================
Sixth sign-off run (signoff-6)
==============================

Signoff-6 is the first full run with the trunk nets routed first and alone (record "Trunk layers, eighth attempt"), and with timing models that carry the grade derates. It is release 1.2.

Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

The run
=======

Run signoff-6 is ``make signoff RECORD=1`` in a clean clone of commit a61584d with an empty build folder and the locked limits beside the clone, started at 19:48. Make stopped twice and was started again in the same clone after a pull, as signoff-4's was:

- at 20:31 the antenna stage stopped on ``DRT-1231`` (see the eighth attempt's record). The clone was brought forward to 3ddc571, which asks the router for 12 access points a pin in the antenna stage and the ECO, and make was started again at 20:42.
- at 20:45 we stopped make in the antenna stage, because commit a61584d had taken in a first draft of the views' make rules without the scripts they name. The clone was brought forward to 194701a, which adds those scripts and the derated models, and make was started again at 20:46.

Make rebuilt nothing before the antenna stage after either pull, since the content of those stages' sources did not change. So the stages up to ``route_drt.odb`` are those of a61584d, and the antenna stage, the ECO, the finish, the views, the own checks and the sign-off step are those of 194701a. Routing and the ECO ran on 8 threads, the other stages on 4.

=============================  =====  =========================================================================
stage                          ended  result
=============================  =====  =========================================================================
synthesis, floorplan, grid     19:49  57,813 standard cells and 7 SRAMs
placement                      19:50
clock tree                     19:52  clk_dsp 3.498 ns insertion, 0.253 ns skew, hclk 3.409 / 0.073 ns (ss, aged, placement
                                      estimate); ``cts.odb`` identical byte for byte to the checkout's
global route                   20:01  no overflow, setup -0.145 ns (TNS -0.747 ns), hold +0.035 ns by its own estimate,
                                      no trunk guide on met1 or met2 longer than one gcell
trunk pass                     20:02  513 trunk nets alone, cut 1.355 um, 19,028 obstructions, 0 router violations, 55 s
signal pass                    20:21  0 violations after 18 minutes, 33,335 after the first iteration; trunk wires unchanged
antenna stage (restarted)      21:15  292 nets over the rule, 1,426 diodes, 22 clock nets routed again (15 trunk nets),
                                      0 router violations, 3 nets over the rule at the end
routed extraction              21:17  setup +0.011 ns, hold +0.013 ns (ff)
ECO, two passes                22:07  see below
comparison, finish             22:14  no figure worse than the routed database
views, timing reports          22:21  see below
own checks, sign-off           22:46  SIGNOFF PASS, clock report FAIL, see below
=============================  =====  =========================================================================

The checkout's route of a61584d printed the same log lines up to ``route_drt.odb``. Its ``grt.odb`` and the clone's differ in some bytes, but a DEF and a guide file written from each are the same byte for byte.

ECO
---

===========================================  ===================================  ===================================
figure                                       first pass                           second pass
===========================================  ===================================  ===================================
setup / hold before, extracted               +0.011 / +0.013 ns                   +0.085 / +0.050 ns
buffers at pins over the antenna rule        3                                    1
drivers sized up for slew                    244, 9, then 0                       17, then 0
nets split                                   4                                    0
changed cells moved off trunk wires          3, none left beside one              0
nets unrouted for the patch                  931                                  65
clock nets routed again                      11, all tap nets                     3, all tap nets
antenna rounds (nets over the rule)          6, 3, 1                              1, then 0
router violations, unrouted nets             0, 0                                 0, 0
setup / hold after, extracted, functional    +0.085 / +0.050 ns                   +0.123 / +0.050 ns
===========================================  ===================================  ===================================

The comparison with the routed database passed (excerpt)::

    func  slow    setup route   0.011  eco   0.123
    func  fast    hold  route   0.013  eco   0.050
    clk_dsp_low_trunk  slow  route   26.000  eco   26.000
    clk_dsp            slow  route    3.791  eco    3.787
    clk_dsp            slow  route    0.514  eco    0.510
    eco comparison: no figure worse than the routed database

Timing reports and own checks
-----------------------------

The derated timing reports of ``final.odb`` read, with 0 slew, capacitance or fanout violators and no port slack negative at any corner in either mode:

=====  ======  ==========  =========  ======================================
mode   corner  setup WNS   hold WNS   clk_dsp insertion / skew
=====  ======  ==========  =========  ======================================
func   ss      +0.123 ns   +0.247 ns  3.787 / 0.510 ns
func   tt      +3.731 ns   +0.103 ns  2.101 / 0.280 ns
func   ff      +4.447 ns   +0.050 ns  1.405 / 0.178 ns
shift  ss      +16.178 ns  +0.247 ns  3.787 / 0.510 ns
shift  tt      +17.758 ns  +0.103 ns  2.101 / 0.280 ns
shift  ff      +18.430 ns  +0.050 ns  1.405 / 0.178 ns
=====  ======  ==========  =========  ======================================

The worst paths of each mode and corner are in ``runs/timing_signoff-6.txt`` (``make timing-excerpt RUN=signoff-6``). The worst functional setup path at ss is ``u_feedback/decision_index[2]$_DFFE_PP_`` to ``u_feedback/v_y[18]$_DFFE_PP_`` (+0.123 ns), and the worst hold at ff is +0.050 ns.

The own checks ran after the views, each in its own make call:

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
clock report        FAIL    26 trunk runs over 5 um below met3 on ``clk_dsp`` at each corner, longest
                            54.0 um met1; clock net slew 0.464 ns at ``clk_dsp_tap_170/A`` at ss (0.211 ns
                            at ff); no narrow trunk wire; insertion 3.787 ns and skew 0.510 ns at ss,
                            1.405 ns and 0.178 ns at ff; ``hclk`` 3.554 / 0.173 ns at ss
trunk spacing       pass    closest trunk wire 0.613 um from a supply strap on met3, 0.740 um on met4
floorplan and scan  pass
SDC derate          pass
X-check             pass
scan shift          pass    all eight chains
scan procedures     pass    chains of 639, 639 and six of 638 flops, one lockup latch
views read          pass    all 11 parts; worst model port slack +0.150 ns (output hold at ff, shift,
                            ``sb_valid``); farthest from the block's own slack +0.026 ns functional,
                            -0.149 ns in shift mode against a clock pin spread of 0.149 ns
==================  ======  ==============================================================================

Trunk runs below met3
=====================

===================================  ============  ============
figure                               signoff-5     signoff-6
===================================  ============  ============
runs after the detailed route        110 (clock    0
                                     report)
runs on the final database           140 (138      26 (all on
                                     clk_dsp, 2    clk_dsp)
                                     hclk)
longest                              54.5 um met2  54.0 um met1
trunk nets with runs                 –             10
insertion / skew at ss, final        3.780 /       3.787 /
                                     0.510 ns      0.510 ns
===================================  ============  ============

Every run on the final database is on a trunk net that the antenna stage routed again because it received diodes there, together with all other nets and so without the closed lower layers. ``runs/solver_gate_signoff-6.png`` (``make gate-image``) shows the solver's clock gate (``u_gate_solver/u_cell`` at 1906.2, 609.3 um), its group buffers in columns on every other row, and the trunk wires alone on met1 to met4 around them.

Sign-off
--------

Make's own step ran the command on the run's build (``signoff run signoff/riverain_dfe.toml -j 8 --out build/signoff/full --record``) after the own checks, in 22 minutes, and its last line was::

    SIGNOFF PASS riverain_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock passed this time, since the locked limits stood beside the clone, and record was not applicable because ``--record`` writes ``runs/signoff.csv`` without comparing. Make then ended with an error, since the clock report had failed. The whole run, with its two stops, took 2 hours 58 minutes.

==================================  ==========================================  ==========================================
check                               signoff-5                                   signoff-6
==================================  ==========================================  ==========================================
setup, ss / tt / ff (func)          +0.148 / +3.632 / +4.473 ns                 +0.123 / +3.730 / +4.447 ns
hold, ss / tt / ff (func)           +0.212 / +0.121 / +0.051 ns                 +0.244 / +0.099 / +0.048 ns
hold, ss / tt / ff (shift)          +0.267 / +0.121 / +0.051 ns                 +0.244 / +0.099 / +0.048 ns
electrical                          0 pins over; worst slew 0.766 ns            0 pins over; worst slew 0.838 ns at
                                                                                ``u_llr/u_macro/addr0[2]``
clock pin slew, tt                  123.1 ps, 0 of 5,107 pins over              122.5 ps, 0 of 5,107 pins over
port skew at ss (clk_dsp)           –                                           0.223 ns (at most 0.5)
routing                             0 opens, shorts or violations of 62,364     0 opens, shorts or violations of 62,330
                                    signal nets                                 signal nets
antenna                             0 nets                                      0 nets
drc                                 236 rules, no marker                        236 rules, no marker (density not checked)
lvs                                 440,709 instances, 62,388 nets, 173 ports   441,117 instances, 62,354 nets, 173 ports
parasitics                          0 of 62,271 loaded nets                     0 of 62,237 loaded nets
power, IR                           74.8 mW, 0.24% (4.27 mV on vssd1)           74.9 mW, 0.24% (4.27 mV on vssd1)
mutants                             86.7% and 90%, six survivors                86.7% and 90%, six survivors
cell area, wire, vias               477,114 um2, 3.06 m, 464,197                478,187 um2, 3.05 m, 466,459
==================================  ==========================================  ==========================================

The block passes the sign-off command. It is still not signed off against the requirements, which ask for every clock trunk on met3 or met4: the clock report's 26 runs stand in the pending list with eight attempts, as do the plan's insertion and skew targets with three. ``signoff run --release`` was therefore not run.

The pending rows were rewritten after the run with signoff-6's figures. They are the project's own rows, whose keys name no check of the command.

Open
====

- 26 trunk runs below met3 on the final database, all on trunk nets that the antenna stage gives diodes and routes again with the signal nets. The route stage alone leaves none.
- clock insertion and skew at ss within the limits and over the plan's targets, as before
- six surviving mutants, as before
