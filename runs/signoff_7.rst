================================
Seventh sign-off run (signoff-7)
================================

Signoff-7 is the first full run with the trunk nets given their diodes in the trunk pass, and with no later router run that routes a trunk net (record "Trunk layers, ninth attempt (antenna rounds)"). It is release 1.3.

Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

The run
=======

Run signoff-7 is ``make signoff RECORD=1`` in a clean clone of commit 39e58b3 next to the checkout, with an empty build folder and the locked limits beside the clone, started at 04:02. It ran through once without a stop, so every stage comes from that one commit. Routing and the ECO ran on 8 threads, the other stages on 4.

=============================  =====  =========================================================================
stage                          ended  result
=============================  =====  =========================================================================
synthesis to clock tree        04:07  57,813 standard cells and 7 SRAMs; clk_dsp 3.498 ns insertion, 0.253 ns skew
                                      (ss, aged, placement estimate)
global route                   04:21  no overflow; 171 diodes on trunk nets from its repair
trunk pass, six rounds         04:29  the repair took 9, 1, 1, 1, 1 and 0 trunk nets (19 diodes); 0 router
                                      violations in every round; 190 diodes on trunk nets
signal pass                    04:49  0 router violations after 1,228 s; trunk wires unchanged
antenna stage                  05:17  292 nets over the rule, 1,424 diodes, 0 trunk nets taken or freed, 7 leaf
                                      clock nets routed again, 0 router violations, 5 nets over the rule at the end
routed extraction              05:18  setup +0.010 ns, hold +0.013 ns (ff)
ECO, two passes                06:25  see below
comparison, finish             06:33  no figure worse than the routed database
views, timing reports          06:40
own checks                     06:47  all pass, the clock report included
sign-off                       07:13  SIGNOFF PASS, see below
=============================  =====  =========================================================================

The trunk rounds, the signal pass, the antenna stage and the first ECO pass printed the same report lines as the checkout's run of the same commit (record "Trunk layers, ninth attempt (antenna rounds)"), time lines aside.

ECO
---

===========================================  ===================================  ===================================
figure                                       first pass                           second pass
===========================================  ===================================  ===================================
setup / hold before, extracted               +0.010 / +0.013 ns                   +0.036 / +0.054 ns
buffers at pins over the antenna rule        5                                    1
drivers sized up for slew                    233, 7, then 0                       28, 2, then 0
nets split                                   4                                    0
changed cells moved off trunk wires          0                                    0
nets unrouted for the patch                  929                                  91
trunk nets freed                             0                                    0
leaf clock nets routed again                 13, all tap nets                     1 tap net
antenna rounds (nets over the rule)          5, 3, 1                              2, 1, then 0
router violations, unrouted nets             0, 0                                 0, 0
setup / hold after, extracted, functional    +0.036 / +0.054 ns                   +0.026 / +0.054 ns
===========================================  ===================================  ===================================

The second pass lost 10 ps of setup at ss against the first, where signoff-6's second pass gained 38 ps. The cause was not analysed. The comparison holds the final database to the routed one only, and it passed (excerpt)::

    func  slow    setup route   0.010  eco   0.026
    func  fast    hold  route   0.013  eco   0.054
    clk_dsp            slow  route    3.791  eco    3.794
    clk_dsp            slow  route    0.517  eco    0.521
    clk_dsp_low_trunk  slow  route    0.000  eco    0.000
    hclk_low_trunk     slow  route    0.000  eco    0.000
    eco comparison: no figure worse than the routed database

Own checks
----------

The own checks ran after the views, each in its own make call, and all passed:

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
clock report        pass    0 trunk runs over 5 um below met3 on either clock at ss and ff; no narrow trunk
                            wire; clock net slew 0.469 ns at ``clk_dsp_tap_170/A`` at ss (0.213 ns at ff);
                            insertion 3.794 ns and skew 0.521 ns at ss, 1.406 ns and 0.179 ns at ff;
                            ``hclk`` 3.549 / 0.161 ns at ss
trunk spacing       pass    closest trunk wire 0.626 um from a supply strap on met3, 0.740 um on met4
floorplan and scan  pass
SDC derate          pass
X-check             pass
scan shift          pass    all eight chains, 1,342 shift cycles
scan procedures     pass    chains of 639, 639 and six of 638 flops, one lockup latch
views read          pass    all 11 parts
==================  ======  ==============================================================================

The clock report on ``final.odb`` (excerpt of ``make clock-report``)::

    clk_dsp: 906 clock nets, 477 trunk nets, 905 clock cells
    clk_dsp slow: slew 0.299 ns on the port net, 0.262 ns on the root's output, worst 0.469 ns at clk_dsp_tap_170/A
    clk_dsp slow: 4967 sinks, insertion 3.794 ns at u_feedback/digit_one[1]$_DFFE_PP_/CLK, earliest 3.273 ns at u_buf_a0/capture0[10]$_DFF_P_/CLK, skew 0.521 ns
    note: clk_dsp insertion 3.794 ns is over the 3.50 ns target
    note: clk_dsp skew 0.521 ns is over the 0.25 ns target
    hclk slow: 154 sinks, insertion 3.549 ns at u_ahb/ahb_hrdata[0]$_DFFE_PN0P_/CLK, earliest 3.387 ns at u_ahb/write_address[1]$_DFFE_PP_/CLK, skew 0.161 ns
    note: hclk insertion 3.549 ns is over the 3.50 ns target
    clock report: pass at the slow corner
    clk_dsp fast: 4967 sinks, insertion 1.406 ns at u_buf_b0/u_macro/clk1, earliest 1.227 ns at u_buf_a1/port0_data[1]$_DFF_P_/CLK, skew 0.179 ns
    clock report: pass at the fast corner
    clk_dsp met3: 5002 trunk shapes, minimum spacing 0.626 um (rule 0.600 um) from clk_dsp_group_486_net to vssd1 at (1983.765, 60.282), 0 below the rule
    trunk spacing: pass

The worst paths of each mode and corner are in ``runs/timing_signoff-7.txt`` (``make timing-excerpt RUN=signoff-7``).

Sign-off
--------

Make's own step ran the command on the run's build (``signoff run signoff/riverain_dfe.toml -j 8 --out build/signoff/full --record``) after the own checks, in 25 minutes, and its last line was::

    SIGNOFF PASS riverain_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Make ended with exit 0. The whole run took 3 hours 11 minutes.

==================================  ==========================================  ==========================================
check                               signoff-6                                   signoff-7
==================================  ==========================================  ==========================================
setup, ss / tt / ff (func)          +0.123 / +3.730 / +4.447 ns                 +0.027 / +3.740 / +4.450 ns
setup, ss / tt / ff (shift)         –                                           +16.075 / +17.697 / +18.394 ns
hold, ss / tt / ff (func)           +0.244 / +0.099 / +0.048 ns                 +0.218 / +0.086 / +0.054 ns
hold, ss / tt / ff (shift)          +0.244 / +0.099 / +0.048 ns                 +0.218 / +0.086 / +0.054 ns
electrical                          0 pins over; worst slew 0.838 ns at         0 pins over; worst slew 0.804 ns at
                                    ``u_llr/u_macro/addr0[2]``                  ``u_llr/u_macro/addr0[2]``
clock pin slew, tt                  122.5 ps, 0 of 5,107 pins over              121.8 ps, 0 of 5,107 pins over
port skew at ss (clk_dsp)           0.223 ns (at most 0.5)                      0.219 ns (at most 0.5)
routing                             0 opens, shorts or violations of 62,330     0 opens, shorts or violations of 62,336
                                    signal nets                                 signal nets
antenna                             0 nets                                      0 nets
drc                                 236 rules, no marker (density not checked)  236 rules, no marker (density not checked)
lvs                                 441,117 instances, 62,354 nets, 173 ports   441,140 instances, 62,360 nets, 173 ports
parasitics                          0 of 62,237 loaded nets                     0 of 62,243 loaded nets
power, IR                           74.9 mW, 0.24% (4.27 mV on vssd1)           74.9 mW, 0.24% (4.27 mV on vssd1)
mutants                             86.7% and 90%, six survivors                86.7% and 90%, six survivors
cell area, wire, vias               478,187 um2, 3.05 m, 466,459                478,541 um2, 3.05 m, 467,246
==================================  ==========================================  ==========================================

Every check that passed in signoff-6 passes again. Setup at ss has less margin: +0.027 ns at sign-off against +0.123 ns, after the ECO's second pass lost 10 ps where signoff-6's gained 38 ps (see ECO). Hold at ff has 6 ps more.

Trunk runs below met3
=====================

===================================  ============  ============
figure                               signoff-6     signoff-7
===================================  ============  ============
runs after the detailed route        0             0
runs on the final database           26 (all on    0
                                     clk_dsp)
longest                              54.0 um met1  –
trunk nets routed again after the    15            0
trunk pass
diodes on trunk nets                 –             171 from the global route, 190 after the trunk pass
insertion / skew at ss, routed       3.791 /       3.791 /
                                     0.514 ns      0.517 ns
insertion / skew at ss, final        3.787 /       3.794 /
                                     0.510 ns      0.521 ns
===================================  ============  ============

``runs/trunk_diodes_signoff-7.png`` (``make gate-image GATE_AREA="1750 1296 1792 1318"``) shows the diodes that the trunk pass gave ``clk_dsp_second_8`` around ``clk_dsp_delay_670``, with the trunk wires alone on met1 to met4 and every cell outline. The clock report counts no run over 5 um below met3 on that net.

Release bars
------------

``signoff run signoff/riverain_dfe.toml --release -j 8 --out build/signoff/release`` was then run once on the same build in the clone, from 07:14 to 07:43. It ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS riverain_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with the ``runs/signoff.csv`` that ``--record`` had written.

The pending list now holds only the plan's insertion and skew targets, rewritten with signoff-7's figures. They are the project's own rows, whose keys name no check of the command.

Open
====

- clock insertion and skew at ss within the limits and over the plan's targets, as before (``hclk`` insertion 3.549 ns is over the 3.5 ns target too)
- six surviving mutants, as before
- 10 ps of setup lost in the ECO's second pass, not analysed
