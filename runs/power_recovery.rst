======================================
Power recovery: gated SRAM port clocks
======================================

Release 1.3 (run signoff-7) draws 74.9 mW in the sign-off power check, and 55.6 mW of that is the SRAMs. The check adds 4.0 mW for each macro (28.0 mW). The kit's SRAM Liberty puts the rest on ``clk0`` and ``clk1``, with the same energy on every edge whether the port is selected or not, and every port was clocked every cycle. This record covers the measurement, the RTL and tree change that gates each port, and the runs that judged it.

Measurement
===========

``make power-duty`` binds counters into the three wrapper modules and runs the locked bench's workload test (200,931 cycles with reset released, four bursts paced one per timeslot). The released wrappers of 84315ff give the same chip-select counts as the new ones, since the requests did not change. ``make power-predict`` takes the clock-pin energies from the SRAM Liberty (the ``rise_power`` and ``fall_power`` scalars of ``internal_power`` on ``clk0`` and ``clk1``, the same in every ``when`` state: 13.8084 pJ for 32x512, 9.5895 pJ for 32x256, 9.3891 pJ for 8x1024). Excerpt of ``runs/power_prediction.txt``::

    instance  port   macro                               pJ/edge   cycles selected    duty  before mW  after mW
    u_buf_a0  port0  sky130_sram_2kbyte_1rw1r_32x512_8   13.8084   200931     7926   3.94%      2.154     0.085
    u_cov     port1  sky130_sram_2kbyte_1rw1r_32x512_8   13.8084   200931    17772   8.84%      2.154     0.191
    u_taps    port1  sky130_sram_1kbyte_1rw1r_32x256_8    9.5895   200931    14024   6.98%      1.496     0.104
    u_llr     port0  sky130_sram_1kbyte_1rw1r_8x1024_8    9.3891   200931     1392   0.69%      1.465     0.010
    total                                                                            3.02%     27.464     0.830
    read-stage flops: 2.387 mW saved
    clock gates: 25 new (14 port, 11 read stage), 0.080 mW on their clock pins

The duties are lower than the plan's estimate (7% to 29%), because one lane finishes a burst in 15,685 cycles and the workload run also holds the time before the first burst and after the last. The read stages were gated because the same report shows every always-clocked capture flop at about 3.2 uW (0.58 mW in each 512x32 wrapper). The ingest (1.24 mW over 389 flops), control (0.47 mW) and soft-bit (0.30 mW) registers were left free: the budget below is met without them.

``make power-report`` is the flow's own report. It simulates the workload on the final netlist with Verilator and a SAIF trace (about 38 minutes, most of it the build), then reads the database, the typical SPEF and the SAIF in OpenSTA. On signoff-7's final database one pin of 210,002 is left unannotated (``u_llr/u_macro/wmask0[0]``, a constant), and the report is within 0.1 mW of the sign-off check in every group. Excerpt of ``runs/power_signoff-7.txt``::

    group            internal  switching    leakage      total      share  instances
    Sequential          7.026      0.210      0.000      7.236      15.5%       5107
    Combinational       0.559      1.550      0.000      2.109       4.5%      55760
    Clock network       4.784      5.084      0.000      9.868      21.1%       9306
    Macro              27.464      0.000      0.108     27.571      58.9%          7
    Total              39.830      6.844      0.108     46.782     100.0%      70180

With the 28.0 mW that sign-off adds this is 74.78 mW against the check's 74.87 mW. Combinational power is 0.08 mW below the check's, which extracts and simulates on its own; the difference was not looked into. Four tool problems had to be worked round in the gate-level run (a Verilator internal error when bench variables are traced, flops set at time zero without ``--x-initial-edge``, OpenSTA's SAIF reader refusing ``/`` in names, and names with a leading underscore left out of the trace). ``tests/power/activity.sh`` says how.

Clock tree with the port gates
==============================

Every tree below was built by the tree stage from one placed database, that of the checkout with the RTL of f642a0d (57,909 cells after synthesis, 96 more than release 1.3: 25 gates, 22 enable flops and their logic). Figures are the stage's own at ss with the aging derate, on placement wires.

=====  ====================================================================  =========  =====  ==============================================
tree   change                                                                insertion  skew   result
=====  ====================================================================  =========  =====  ==============================================
1      port gates beside their macro pins, each under a group buffer of      3.708 ns   0.302  16 second-level inverters (10 before), and the
       its own with the taps of its 347 launch registers; trunk sized as                        first level sized from the root count gave four
       before                                                                                   first-level inverters four loads each
2      first-level inverters drive at most two second-level ones, roots at   3.637 ns   0.306  kept; 8 first-level inverters, 4 roots
       most two first-level ones
3      only launch registers within 400 um of the macro pin share the        3.817 ns   0.309  rejected; the new grouping put the feedback
       gate's group buffer (269 of 347)                                                         branch on a root with 0.234 pF and a first-level
                                                                                                inverter with 0.257 pF
4      as 3, and a gated group halved while its taps and the gate span       3.802 ns   0.249  rejected; the feedback gate then drove 14
       more than 1,000 um                                                                       group buffers, 0.584 ns slew at its output
5      tree 2 built again from the committed scripts (a97a1e4)              3.637 ns   0.306  the stage repeats exactly
=====  ====================================================================  =========  =====  ==============================================

Signoff-7's tree read 3.498 ns and 0.253 ns at this stage. In every tree above the latest sinks sit behind the feedback section's clock gate, in a group of eight taps about 700 um east of the gate (the ``llr_write`` registers next to LLR). The group buffer stands beside the gate, so its net carries the whole distance: 0.253 pF, 0.709 ns and 0.40 ns of slew into taps that then take 0.548 ns. Signoff-7's placement had nine taps there, which the grouping split into two groups. The tree stage line of tree 2::

    cts: 14 SRAM port gates with 347 launch registers
    cts: clk_dsp trunk 92 taps, 30 gates, 53 group buffers and gates, 16 second and 8 first level inverters, 4 root buffers
    cts: clk_dsp: 4989 sinks, insertion 3.637 ns, skew 0.306 ns (slow corner, late derate)

The clock report on the tree's database counts the 14 macro pins behind their gates among 4,989 sinks, with insertion 3.646 ns and skew 0.306 ns at ss (1.486 ns and 0.195 ns at ff). Its worst clock slew is 0.472 ns at ``u_buf_b0/u_gate_port1/u_cell/CLK``: two address registers of that port stand about 1 mm away in the band, so the port's group net spans the macro. Tree 3 was the attempt to cut that net, and it lost 0.18 ns of insertion elsewhere.

Hold at the SRAM inputs (``make macro-hold``, placement wires, the same in both modes):

======  ==============================  ==================================
corner  signoff-7's tree                tree 2
======  ==============================  ==================================
ss      +0.312 ns (``u_cov`` din0[29])  +0.433 ns (``u_buf_a0`` din0[23])
tt      +0.152 ns (``u_taps`` addr1[6]) +0.244 ns (``u_buf_b0`` addr1[7])
ff      +0.100 ns (``u_buf_b1`` din0[24]) +0.167 ns (``u_buf_b0`` addr1[7])
======  ==============================  ==================================

Sharing the group buffer with the launch registers gains hold at every corner. The finding that the gate would cost about 0.3 ns of hold at ss does not occur, since the gate stands where the tap stood.

Trunk trial and route in the checkout
=====================================

``make trunk-trial`` on tree 2's database took 55, 13, 5, 1 and 0 trunk nets in its five rounds (649 trunk nets, 513 in release 1.3) and placed 206 diodes. Its clock report counts 6 trunk runs below met3, against 2 in signoff-7's trial::

    FAIL clk_dsp: trunk net clk_dsp_group_504_net runs 6.6 um on met1
    FAIL clk_dsp: trunk net clk_dsp_delay_742_net runs 5.6 um on met2
    FAIL clk_dsp: trunk net clk_dsp_second_9_net runs 5.3 um on met1
    FAIL clk_dsp: trunk net lane_seq_clk runs 5.2 um on met2
    FAIL clk_dsp: trunk net clk_dsp_delay_734_net runs 5.2 um on met1

``make route`` in the checkout then ran through the antenna stage. The trunk pass took 16, 4, 2 and 0 nets in four rounds (199 trunk diodes from the global route's repair, 243 after the pass), with 0 router violations in every round. The signal route ended with 0 router violations. The antenna stage added 1,387 diodes, freed no trunk net, routed one leaf clock net again (``clk_dsp_tap_80``), and left 4 nets over the rule for the ECO's rounds (5 in signoff-7). The clock report on ``route.odb`` fails::

    clk_dsp slow: 4989 sinks, insertion 3.864 ns at u_feedback/llr_write[3]$_SDFF_PN1_/CLK, earliest 3.328 ns at u_buf_a1/write_data0[2]$_DFF_P_/CLK, skew 0.536 ns
    FAIL clk_dsp: trunk net clk_dsp_second_9_net runs 10.9 um on met1
    FAIL clk_dsp: trunk net clk_dsp_delay_742_net runs 5.6 um on met2
    FAIL clk_dsp: trunk net clk_dsp_delay_676_net runs 5.2 um on met2
    FAIL clk_dsp: trunk net lane_seq_clk runs 5.2 um on met2
    FAIL clk_dsp: slew 0.501 ns over 0.5 ns at clk_dsp_gated_group_285/A
    FAIL clk_dsp: slew 0.583 ns over 0.5 ns at u_buf_b0/u_gate_port1/u_cell/CLK

Insertion (3.864 ns) and skew (0.536 ns, 0.185 ns at ff) stay within the limits. The failures have three causes, read from the wires and the placement:

- ``u_buf_b0``'s port 1 group net spans the macro, from address registers about 1 mm away in the band to the gate at the ``clk1`` pin on the north edge. The tree stage read 0.472 ns there; routed it is 0.583 ns.
- The feedback section's gate drives 11 group buffers, and the routed slew at their inputs reaches 0.501 ns (0.464 ns at the tree stage). Signoff-7's placement gave it 9.
- The runs below met3 sit where the pin windows of several trunk cells merge. ``clk_dsp_second_9`` has a row of ten diodes from the global route's repair at 0.92 um pitch, and its 10.9 um of met1 runs along and beyond their joined windows. The three met2 runs of 5.2 to 5.6 um join two cells two rows apart: two delay stages that the legalizer put one above the other, and the lane sequencer's gate with a group buffer gathered beside it.

None of these was fixed in this session.

ECO second pass
===============

In signoff-7 the second ECO pass lost 10 ps of setup at ss. The worst path before and after is the same feedback path, ``u_feedback/decision_index[1]`` to ``u_feedback/s_coordinate[2][18]`` (+0.086 ns after the first pass, +0.026 ns after the second). The data path differs in two cells only::

    first pass   3    0.028    0.465    0.460   14.514 v u_feedback/_23238_/Y (sky130_fd_sc_hd__nand2_1)
                 1    0.018    0.346    0.556   15.069 ^ u_feedback/_23271_/Y (sky130_fd_sc_hd__nand3_1)
    second pass  3    0.030    0.505    0.495   14.548 v u_feedback/_23238_/Y (sky130_fd_sc_hd__nand2_1)
                 1    0.018    0.349    0.579   15.127 ^ u_feedback/_23271_/Y (sky130_fd_sc_hd__nand3_1)

The second pass's timing repair sized ``u_feedback/_24093_`` from nand3_1 to nand3_2 to help ``s_coordinate[0][14]``. That cell is one of the three loads of ``_23238_``, a nand2_1, so the net gained 2 fF and the path through its sibling lost 58 ps. The repair's own estimate was +0.111 ns for the whole design, and the extraction gave +0.026 ns. ``flow/eco_choice.tcl`` now keeps the better of the two passes. On signoff-7's build the first pass is the faster (+0.036 ns at ss against +0.026 ns) but its electrical report lists 46 violations in each mode (diode pins at 1.06 ns against the 1.0 ns slew limit among them), so the second pass is kept, as it was.

Release run signoff-8 (not signed off)
======================================

``make signoff RECORD=1`` ran once through in a clean clone of 501cb7f (RTL of f642a0d, tree of a97a1e4) with an empty build folder and the locked limits beside it, from 09:05 to 11:33. The ECO choice kept the second pass::

    eco choice: eco_patched  not clean, func setup at slow 0.008 ns (func 41 electrical violators, shift 41 electrical violators)
    eco choice: eco2_patched clean, func setup at slow 0.047 ns
    eco choice: eco2_patched kept
    eco comparison: no figure worse than the routed database

The sign-off command passed every check but one::

    PASS  power        4 of 4 items passed, 256 s
    PASS  slack        42 of 42 items passed, 148 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 4.9595e+06 (at most 4.95e+06)
    SIGNOFF FAIL riverain_dfe (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Three own checks failed:

- the clock report, with the same four trunk runs below met3 and the same two clock slews over 0.5 ns (0.582 and 0.501 ns) as the route of the checkout; the clone and the checkout printed the same lines
- the scan procedure check, because the clone's procedure file still gave the chains of release 1.3 (639 and 638 flops against 641); commit 1dadcca corrected it after the clone was taken
- the views read, because the pins moved by about 1.36 um with the larger die and no longer match the integration notes' pin table

The die grew because the floorplan sized the core from the synthesized cells, and the 25 gates and 22 enable flops added 0.35% of cell area. The floorplan now keeps the core that RTL freeze fixed (2600.84 x 1857.76 um, die 4,945,393 um2), which puts the new netlist at 45.08% at the floorplan. That change has run through the tree stage in the checkout only.

==========================================  ==========================  ==========================
figure                                      signoff-7 (release 1.3)     signoff-8
==========================================  ==========================  ==========================
workload power                              74.9 mW                     45.4 mW
SRAMs (28.0 mW of it fixed by the check)    55.6 mW                     28.9 mW
SRAM Liberty part (clock pins, leakage)     27.6 mW                     0.9 mW
clock network                               9.9 mW                      9.0 mW
sequential                                  7.2 mW                      5.2 mW
combinational                               2.2 mW                      2.1 mW
setup, func, ss / tt / ff                   +0.027 / +3.740 / +4.450    +0.048 / +3.729 / +4.497 ns
setup, shift, ss / tt / ff                  +16.075 / +17.697 / +18.394 +16.536 / +17.967 / +18.581 ns
hold, func, ss / tt / ff                    +0.218 / +0.086 / +0.054    +0.295 / +0.142 / +0.068 ns
hold, shift, ss / tt / ff                   +0.218 / +0.086 / +0.054    +0.339 / +0.142 / +0.062 ns
clk_dsp insertion / skew, ss (clock report) 3.794 / 0.521 ns            3.863 / 0.535 ns
clk_dsp insertion / skew, ff                1.406 / 0.179 ns            1.439 / 0.184 ns
worst clock net slew, ss                    0.469 ns                    0.582 ns (limit 0.5)
trunk runs below met3                       0                           4
trunk nets                                  513                         612 (clock report), 649 on the rule
static IR drop                              0.24% (4.27 mV)             0.13% (2.34 mV)
synthesized cells                           57,813                      57,902
cell area                                   478,541 um2                 482,455 um2
die area                                    4,945,393 um2               4,959,477 um2 (goal 4,950,000)
==========================================  ==========================  ==========================

The power targets are met: 45.4 mW against 50 mW, and about 0.9 mW of SRAM Liberty power against 5 mW for the clock pins (the check's macro figure, 28.946 mW, less the 28.0 mW that it adds, leakage included). Setup and hold are met in both modes at every corner, and hold improved at every corner. The clock targets of the job (insertion at most 4.0 ns, skew at most 0.6 ns) hold. The clock net slew, the trunk layers and the die area do not, so release 1.4 is not signed off and release 1.3 (tag v1.3) remains the signed-off design. ``signoff run --release`` was not run on this build.

Open after this run
===================

- the slew of ``u_buf_b0``'s port 1 group net (0.582 ns), whose launch registers lie about 1 mm from the gate
- the slew at the feedback gate's group buffers (0.501 ns), with 11 loads on the gate
- four trunk runs below met3 where pin windows of several trunk cells merge (a row of ten diodes, delay stages two rows apart, a gate with a group buffer gathered beside it)
- the flow with the held outline has not been routed; the release run must be repeated

Route with the held outline
===========================

With the outline held (36346fe) the placement changed, and the tree stage built a different tree from the same scripts: insertion 3.541 ns and skew 0.233 ns at ss (clock report 3.555 ns and 0.245 ns, worst clock slew 0.478 ns at the feedback gate's group buffers), SRAM-input hold +0.439, +0.247 and +0.169 ns at ss, tt and ff. The trunk trial took 4 rounds and left 2 runs below met3 (9.1 um of met1 on ``feedback_clk``, 5.2 um of met2 on ``clk_dsp_delay_749``). ``make route`` in the checkout ended the antenna stage with 0 router violations and 6 nets left for the ECO's rounds. The clock report on ``route.odb``::

    clk_dsp slow: 4989 sinks, insertion 3.879 ns at u_cdc_window/u_handshake/source_reply_data[17]$_DFFE_PP_/CLK, earliest 3.305 ns at u_buf_a1/address0[1]$_DFF_P_/CLK, skew 0.574 ns
    FAIL clk_dsp: trunk net clk_dsp_delay_749_net runs 5.2 um on met2
    FAIL clk_dsp: slew 0.514 ns over 0.5 ns at clk_dsp_gated_group_288/A
    FAIL clk_dsp: slew 0.567 ns over 0.5 ns at u_buf_b0/u_gate_port1/u_cell/CLK

One trunk run is left of four, but both slews remain, and the skew at ss (0.574 ns) is now within 26 ps of the limit, although the tree stage read 0.233 ns. The two slews are structural (a port group net across the macro, and eleven group buffers on the feedback gate), and the next attempt must change those two places of the tree. No release run was made on this flow.

Second tree: gated roots, relays and tap balancing
==================================================

The extracted figures of that route (``clock_report_slow.spef``) give the cause of each failure:

- ``u_buf_b0``'s port 1 group net carried 0.326 pF of wire, run around the macro to the gate at ``clk1`` on the north edge and out to ``address1[0]``, ``address1[1]`` and ``chip_select1_n`` about 500 um south of the macro. Its clkbuf_16 had 0.565 ns at its own output, so the slew was the driver's load, not the wire's resistance.
- The feedback gate drove 11 group buffers, 0.101 to 0.111 pF of which 0.077 to 0.087 pF were their pins. The Liberty gives the sdlclkp_4 output 0.41 ns of transition at 0.087 pF (ss).
- The 5.2 um met2 run joined two delay stages of one chain in front of a tap beside LLR. Every point of the chain fell inside the macro's margin and was moved to the same spot at its edge, and the legalizer stacked the stages in adjacent rows.

Four changes to the tree stage (commit 086aba4):

- A unit gate with more than four group buffers drives one clkbuf_16 beside it, the gated root, which drives them (the feedback gate, 11, and the solver gate, 10). By the Liberty at ss the gate takes 0.63 ns into 0.11 pF and 0.29 ns into one clkbuf_16, the root 0.30 ns into the 0.11 pF, and each group buffer about 0.14 ns less with 0.15 ns of input slew in place of 0.5 ns, so the branch is faster, not later.
- Where a port gate and its launch registers span more than 800 um (half perimeter), the registers more than 450 um further from the gate than the nearest one hang on relays: clkbuf_16 taps that stand beside the port's group buffer and drive those registers directly over the long run. This applies to four ports (``u_buf_b0`` and ``u_buf_a0``, both ports), the four highest port-group slews of the route (0.37 to 0.57 ns); the others span 420 to 690 um. The registers so moved keep the depth of a tap. The group buffer still drives the gate and the near taps, so that most launch registers share its net with the macro pin.
- The points of a delay chain go 6 um to the left in the cell's row, else to the right past the cell, else every other row down or up: the first way whose points all stay clear of the macros and the core's edge.
- Taps are balanced towards the latest tap, never past it, and the group level keeps its own target.

Trees from the placed database of the checkout at 36346fe, figures of the stage at ss with the aging derate:

=====  ====================================================================  =========  =====  ==============================================
tree   change                                                                insertion  skew   result
=====  ====================================================================  =========  =====  ==============================================
6      held outline (36346fe), as above                                      3.541 ns   0.233  the route failed on two slews and one run
7      gated roots, chain points, and relays that drive taps of the far      3.642 ns   0.397  rejected; the relayed taps came 0.10 to 0.15 ns
       launch registers                                                                         after every other sink, and taps stood up to
                                                                                                0.1 ns below the group level's target
8      as 7, the relays drive the far registers themselves                   3.533 ns   0.328  rejected; taps from 3.205 to 3.533 ns, balanced
                                                                                                to the group level's target plus 0.08 ns
9      as 8, taps balanced towards the latest tap                            3.588 ns   0.245  kept (086aba4): 249 group-level and 366 tap
                                                                                                stages, 754 trunk nets
10     as 9, chain stages 14 um apart in place of 6 um                       3.607 ns   0.244  rejected at the trunk trial: 3 runs below met3
=====  ====================================================================  =========  =====  ==============================================

Tree 9's clock report on the tree database counts 4,989 sinks with insertion 3.595 ns and skew 0.242 ns at ss (1.494 ns and 0.180 ns at ff), worst clock slew 0.418 ns at ``clk_dsp_second_17/A`` (placement wires). SRAM-input hold (``make macro-hold``, the same in both modes) is +0.430, +0.242 and +0.166 ns at ss, tt and ff, against +0.439, +0.247 and +0.169 ns for tree 6 and +0.218, +0.085 and +0.054 ns in signoff-7.

Its trunk trial took 67, 22, 7, 2 and 0 trunk nets in five rounds, placed 305 diodes, and left one run: 5.7 um of met1 on ``clk_dsp_delay_679``, along a row of seven diodes that the repair put at the input of that chain's first stage, on the long net of ``clk_dsp_second_11``. Tree 10's trial left three such runs (10.3, 9.3 and 5.7 um of met1), along rows of 17 to 35 diodes at chain inputs on second-level inverter nets. Each such row is a clkbuf_2 input at the end of a trunk of a millimetre or more, and its joined pin windows reach the next cell whatever the stage spacing. Wider spacing was therefore not taken.

``make route`` in the checkout ran through the antenna stage. The trunk pass took 19, 11, 2 and 0 nets in four rounds (250 trunk diodes from the global route's repair, 314 after the pass), with 0 router violations in every round. The signal route ended with 0 router violations. The antenna stage added 1,481 diodes, freed no trunk net, routed five leaf clock nets again, and left 4 nets over the rule for the ECO's rounds. The clock report on ``route.odb`` passes at both corners::

    clk_dsp slow: slew 0.378 ns on the port net, 0.265 ns on the root's output, worst 0.430 ns at clk_dsp_second_17/A
    clk_dsp slow: 4989 sinks, insertion 3.847 ns at u_buf_b1/u_macro/clk1, earliest 3.377 ns at u_cov/address1[5]$_SDFF_PN0_/CLK, skew 0.469 ns
    clock report: pass at the slow corner
    clk_dsp fast: 4989 sinks, insertion 1.434 ns at u_buf_b1/address1[5]$_DFF_P_/CLK, earliest 1.267 ns at u_llr/u_macro/clk1, skew 0.167 ns
    clock report: pass at the fast corner
    trunk spacing: pass

At the changed places the extracted slews at ss are 0.321 ns on ``u_buf_b0``'s port 1 group net (0.565 ns before; a delay stage beside the gate now drives its clock pin, at 0.077 ns), 0.297, 0.295 and 0.397 ns on the relays' nets (the last drives 11 registers of ``u_buf_a0``'s port 0), 0.089 ns at the feedback gate's output and 0.182 ns at its group buffers (0.514 ns before).

Release run signoff-9 (stopped in the ECO)
==========================================

Run signoff-9 is ``make signoff RECORD=1`` of commit 086aba4 in a clean clone beside the checkout, with an empty build folder and the locked limits beside it, started at 15:16. It stopped at 16:25 in the first ECO pass::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_dsp_gated_group_270_net
    Error: eco.tcl, 458 eco: the incremental global route took up 1 trunk nets: clk_dsp_gated_group_270_net

The pass was run again in a scratch folder on the run's routed database, with the global router's congestion iterations printed. The incremental route of the patch (947 nets) ended with 4 gcell edges over capacity. The router then took up the nets that cross those edges and ran its congestion iterations again, and a double-width trunk net does not fit there (total overflow 400 to 2,200, which the router inflates by 100 for each edge without room for such a net). After 50 iterations it dropped the rule of ``clk_dsp_gated_group_270``, one of the feedback gate's group buffers, whose net runs about 200 um from the gate's cluster to delay stages near ``u_buf_b0``. The ECO's guard then stopped the pass, as it is meant to, before a trunk net could be routed again by the signal router.

Commit 5155a0a gives that incremental route ``-allow_congestion``. The route then ends with the 4 edges over capacity (2 on met1, 1 on met2, 1 on met4) and takes up no trunk net. On the same database the detailed router's first iterations left 4,867, 1,056, 807, 53, 6 and 4 violations (signoff-8's first pass: 4,562, 1,064, 884, 85, 16, 16 and 0). That alone was not enough. The pass went on to the antenna rounds, where the global router's antenna repair wrote guides marked congested, since the router still held the incremental route's usage with the 4 edges over capacity, and the detailed router refused them::

    [ERROR DRT-0352] Input route guides are congested.

Commit 4db2aae adds an incremental route with nothing changed after the detailed route, which reads the usage again from the routed wires (0 edges over capacity). On signoff-9's routed database the pass then routed with 0 violations after the patch and after each of three antenna rounds (9, 2 and 2 nets over the rule; 2 left after the last round, for the second pass), and kept all 754 trunk nets. The rest of that pass (extraction and comparison) and the second pass were not run on it.

The release run signoff-10 was started from an empty build folder on 5155a0a, before the DRT-0352 stop was seen, so it carries the first change only.

Up to the ECO the run's figures are those of the checkout within a few ps, but not byte for byte. The tree stage's mirroring gave two delay stages of one upright chain (``clk_dsp_delay_531`` and ``clk_dsp_delay_532``) opposite flips in the clone, and every later stage differs slightly from there on (global route wire length +1.3 um; 1,483 diodes in the antenna stage against 1,481). The cause of that difference was not found, and signoff-10's clone gave a tree database different from both (its route stage differs again in the patch counts). The clock report on the clone's ``route.odb`` also passes at both corners: insertion 3.856 ns and skew 0.478 ns at ss, 1.438 ns and 0.171 ns at ff, worst clock slew 0.430 ns, 0 trunk runs.

Release run signoff-10 (ended before sign-off)
==============================================

Run signoff-10 is ``make signoff RECORD=1`` of commit 5155a0a in a clean clone beside the checkout, with an empty build folder and the locked limits beside it, started at 16:45. Its tree database again differed from the checkout's and from signoff-9's in a few cell flips, and its route stage differs from theirs in the counts of held patches (373 against 374 and 375). The clock report on its ``route.odb`` passes at both corners::

    clk_dsp slow: 4989 sinks, insertion 3.849 ns at u_buf_b1/u_macro/clk1, earliest 3.377 ns at u_cov/address1[5]$_SDFF_PN0_/CLK, skew 0.472 ns
    clock report: pass at the slow corner
    clk_dsp fast: 4989 sinks, insertion 1.436 ns at u_buf_b1/address1[5]$_DFF_P_/CLK, earliest 1.268 ns at u_llr/u_macro/clk1, skew 0.168 ns
    clock report: pass at the fast corner

Its first ECO pass took up no trunk net and ran through its antenna rounds with 0 router violations (3, 1 and 1 nets over the rule; 1 left), so its patch left no edge over capacity and neither change of this section was put to the test in it. Extraction of that pass gave +0.017 ns of setup and +0.054 ns of hold, worst over the corners. The ECO choice kept the second pass::

    eco choice: eco_patched  not clean, func setup at slow 0.017 ns (func 22 electrical violators, shift 22 electrical violators)
    eco choice: eco2_patched not clean, func setup at slow 0.123 ns (func 1 electrical violators, shift 1 electrical violators)
    eco choice: eco2_patched kept
    eco comparison: no figure worse than the routed database

The one violator left is the load on ``u_buf_a1/u_macro/dout0[14]``, at its 0.03 pF limit with a slack of -0.00 pF. Every own check passed on the final database (``own check clock-report: pass`` through ``own check views-read: pass``). The clock report::

    clk_dsp slow: slew 0.378 ns on the port net, 0.262 ns on the root's output, worst 0.427 ns at clk_dsp_second_17/A
    clk_dsp slow: 4989 sinks, insertion 3.858 ns at u_buf_b1/u_macro/clk1, earliest 3.374 ns at u_cov/address1[5]$_SDFF_PN0_/CLK, skew 0.484 ns
    clock report: pass at the slow corner
    clk_dsp fast: 4989 sinks, insertion 1.440 ns at u_buf_b1/address1[5]$_DFF_P_/CLK, earliest 1.265 ns at u_llr/u_macro/clk1, skew 0.175 ns
    clock report: pass at the fast corner
    trunk spacing: pass

``runs/riverain_dfe_signoff-10.png`` is the layout of that final database (``flow/image.py`` on its DEF, run by hand with the arguments of ``make final-image``). The sign-off command had printed 23 checks when the session's work was landed, which ends the run before its last checks and its verdict. Two of them failed, so the run cannot give SIGNOFF PASS::

    FAIL  electrical   15 of 19 items passed, 305 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_buf_a1/u_macro/dout0[14] 28.82 fF (at most 27.56)
    FAIL  clocks       11 of 13 items passed, 458 s
            fail slew/func/tt_025C_1v80: 257.18 ps (at most 150), u_buf_a0/address0[1]$_DFF_P_/CLK; 22 of 5129 pins over
            fail slew/shift/tt_025C_1v80: 257.18 ps (at most 150), u_buf_a0/address0[1]$_DFF_P_/CLK; 22 of 5129 pins over

Lock, design, size, structure, bench, crossings, coverage, grid, placement, antenna, parasitics, slack, corners, power, gatesim, macros, equivalence, constrained, exceptions, SDC, routing and IR passed. ``signoff run --release`` was not run.

- The clock pin slew failure comes from the relays of 086aba4. A relay drives its registers directly over the long run from the port's group buffer, and the clock pin limit at tt (150 ps) is the reason taps reach at most 150 um. The worst pin is on the relay of ``u_buf_a0``'s port 0, which drives 11 registers about 600 um away. The clock report's own net slew limit (0.5 ns at ss) did not catch it. The relays must drive taps that stand among their registers. Tree 7 did that and its relayed taps came 0.10 to 0.15 ns late; the balancing towards the latest tap of tree 9 would now take them into account.
- The capacitance failure is one SRAM output that the ECO's second pass left 1.3 fF over the macro's limit. The flow's own electrical report had flagged it, and the ECO choice keeps a pass that is not clean when no clean pass exists. The next release run is to be made on 4db2aae, which carries both ECO changes.

Third tree: relays that drive taps
==================================

The relays of 086aba4 drove their registers directly, up to 24 within 450 um, and that is what the clock pin limit at tt (150 ps) rules out. A placement-estimate report of every register clock pin at tt on the tree database of 086aba4, run by hand, put the worst at 262 ps on ``u_buf_a0/address0[1]``, behind the relay of ``u_buf_a0``'s port 0 (257 ps in signoff-10's sign-off), and every register on a tap under 150 ps.

Commit eecf63e gives the far registers taps of their own, at most 24 within 150 um like every other tap, and the relays drive those taps. A relay stands beside the port's group buffer and hangs on that buffer's input net, so the far registers keep a tap's depth without a stage under the group buffer (tree 7 had put them 0.10 to 0.15 ns late that way). Four ports are split as before. Their 29 far registers sit on 8 taps under 4 relays, and the relayed taps arrive at 3.283 to 3.358 ns against 3.451 ns for the latest tap. The far registers now share the tree with their gate down to the group buffer's input net, one stage less than before, and the design review row P3 says so.

Two runs of the tree stage from one placed database in the checkout gave different databases: ``optimize_mirroring`` flipped six delay stages one way in one run and the other way in the next, with the same figures. That is the cause of the clone differences recorded for signoff-9 and signoff-10. With the tree cells fixed before the mirroring (eecf63e), two runs were byte-identical, but the trunk trial left four runs below met3 and the route stage of release run signoff-11 two (7.0 um of met1 on ``clk_dsp_delay_648``, 5.7 um on ``clk_dsp_gated_group_279``), where ``optimize_mirroring`` had flipped both cells. Commit b9a438b mirrors the tree cells by a rule of its own, in the order of the walk from the clock port, flipping a cell only where the half-perimeter of its input and output nets falls. It flips 134 clk_dsp cells, among them the five cells of those runs, and two runs again gave byte-identical databases.

Trees from the placed database of the checkout at be117dc, figures at ss with the aging derate:

=====  ===============================================  ===========  ===========  ==========================  ===============================================
tree   change                                           tree stage   clock report  trunk trial                 result
=====  ===============================================  ===========  ===========  ==========================  ===============================================
11     relays drive taps, ``optimize_mirroring`` on     3.503 ns     3.519 ns     48, 15, 4, 1, 1, 0 nets;    rejected; two runs differ in six flips
       the whole design                                 0.252        0.266        204 diodes; 0 runs
12     as 11, tree fixed before the mirroring           3.502 ns     3.517 ns     46, 12, 3, 1, 1, 0 nets;    rejected; signoff-11's route stage left 2 runs
       (eecf63e)                                        0.231        0.245        198 diodes; 4 runs
13     as 12, tree cells mirrored by their own rule     3.503 ns     3.517 ns     47, 14, 4, 1, 1, 0 nets;    kept (b9a438b); release run signoff-12
       (b9a438b)                                        0.251        0.264        210 diodes; 1 run
=====  ===============================================  ===========  ===========  ==========================  ===============================================

The clock report columns are insertion over skew on the tree database with placement wires. At ff tree 13 reads 1.442 ns and 0.171 ns. Every tree keeps 604 trunk nets (754 in tree 9), 202 tap stages (366) and SRAM-input hold of +0.430, +0.242 and +0.166 ns at ss, tt and ff in both modes (``make macro-hold``, worst at ``u_buf_b1/u_macro/din0[2]``, a port without relays). The hand-run tt estimate puts the worst register clock pin at 132 ps (``u_ctrl/feedback_start``), and only the 30 gate clock pins, which the sign-off's pin count leaves out, are higher (up to 202 ps at ``u_gate_solver``).

Tree 13's one trial run is 5.4 um of met1 from the output pin of ``clk_dsp_gated_group_277`` across the pin window of its own input, where the router went down to li1. It is in the trial only so far.

The ECO gains one step (be117dc). An SRAM output cannot be sized, and the buffer that ``repair_design`` puts on its net stands along the wire, so a later reroute can lengthen what the macro still drives. An SRAM output over 80% of its Liberty limit by the extraction now drives a buf_4 beside its pin, which takes every load. On the tree database the step finds 12 outputs (placement estimate, 23 to 25.6 fF against 27.56 fF), and their nets fall to about 3 fF.

Release run signoff-11 (sign-off command passes, clock report fails)
======================================================================

Run signoff-11 is ``make signoff RECORD=1`` of be117dc (tree 12) in a clean clone with an empty build folder and the locked limits beside it, run once through without a stop. Its route stage left the two trunk runs named above. The ECO's first pass buffered 10 SRAM outputs at their pins and ended with setup +0.023 ns and hold +0.051 ns at extraction, with 28 electrical violators in the flow's own report. The second pass buffered 2 more and was clean::

    eco choice: eco_patched  not clean, func setup at slow 0.023 ns (func 28 electrical violators, shift 28 electrical violators)
    eco choice: eco2_patched clean, func setup at slow 0.113 ns
    eco choice: eco2_patched kept

The sign-off command gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable). Its clock check now passes the pin slew at tt, and its electrical check the SRAM outputs::

    slew/func/tt_025C_1v80: 136.3 ps (at most 150), u_ctrl/feedback_start$_DFF_PN0_/CLK; 0 of 5129 pins over
    capacitance/func/ss_100C_1v60: 0 pins over; worst u_buf_a0/u_macro/dout0[5] 21.88 fF (at most 27.56)

Every own check passed except the clock report, which failed at both corners::

    clk_dsp slow: 4989 sinks, insertion 3.891 ns at u_buf_b1/address1[5]$_DFF_P_/CLK, earliest 3.247 ns at u_buf_b0/write_data0[2]$_DFF_P_/CLK, skew 0.645 ns
    FAIL clk_dsp: trunk net clk_dsp_delay_648_net runs 7.0 um on met1
    FAIL clk_dsp: trunk net clk_dsp_gated_group_279_net runs 5.7 um on met1
    FAIL clk_dsp: skew 0.645 ns over 0.60 ns at the slow corner
    clk_dsp fast: 4989 sinks, insertion 1.463 ns at u_buf_b1/address1[5]$_DFF_P_/CLK, earliest 1.212 ns at u_buf_a0/u_macro/clk1, skew 0.251 ns

The block is therefore not signed off, and ``signoff run --release`` was not run. The trunk runs are those of tree 12, which b9a438b removes. The skew is not, and the routed database of signoff-12 shows the same (below). The layout picture is ``runs/riverain_dfe_signoff-11.png``.

=============================================  ==========================  ==========================
figure                                         signoff-7 (release 1.3)     signoff-11 (be117dc)
=============================================  ==========================  ==========================
workload power (sign-off power check)          74.9 mW                     45.5 mW
SRAM group / of it the fixed 7 x 4.0 mW        55.6 / 28.0 mW              28.9 / 28.0 mW
SRAM Liberty part (clock pins and leakage)     27.6 mW                     0.9 mW
clock network / sequential / combinational     9.9 / 7.2 / 2.2 mW          9.2 / 5.2 / 2.1 mW
setup, func, ss / tt / ff                      +0.027 / +3.740 / +4.450    +0.112 / +3.781 / +4.520 ns
hold, func, ss / tt / ff                       +0.218 / +0.086 / +0.054    +0.213 / +0.093 / +0.053 ns
setup, shift, ss / tt / ff                     met                         +16.788 / +18.130 / +18.677 ns
hold, shift, ss / tt / ff                      met                         +0.251 / +0.093 / +0.053 ns
clk_dsp insertion / skew at ss (clock report)  3.794 / 0.521 ns            3.891 / 0.645 ns (limit 0.6)
clk_dsp insertion / skew at ff                 – / 0.179 ns                1.463 / 0.251 ns
worst clock net slew at ss                     0.469 ns                    0.413 ns
clock pin slew at tt (sign-off)                121.8 ps                    136.3 ps
trunk runs below met3                          0                           2
static IR drop                                 0.24%                       0.13% (2.33 mV)
synthesized cells                              57,813                      57,902
placed cell area / die area                    478,541 / 4,945,393 um2     481,278 / 4,945,393 um2
=============================================  ==========================  ==========================

Shift-mode figures of signoff-7 are in its own record.

Release run signoff-12 (stopped in the second ECO pass)
=======================================================

Run signoff-12 is ``make signoff RECORD=1`` of b9a438b (tree 13) in a clean clone, started at 22:16. Its trunk pass took 14, 6, 1 and 0 nets in four rounds, and the clock report on ``route_trunks.odb`` counts 0 trunk runs below met3. The ECO's first pass buffered 5 SRAM outputs and ended at setup +0.081 ns and hold +0.052 ns at extraction. The second pass stopped in ``repair_timing -setup``, on its first iteration::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 334 GRT-0703

Signoff-11's second pass ran through the same step. The cause is not known yet. The global router's incremental session is open during the repair, and the message comes from it, not from the resizer.

The clock report on signoff-12's ``route.odb`` fails at ss on skew alone::

    clk_dsp slow: 4989 sinks, insertion 3.879 ns at u_buf_b1/port0_data[0]$_DFF_P_/CLK, earliest 3.239 ns at u_buf_a0/u_macro/clk1, skew 0.640 ns
    FAIL clk_dsp: skew 0.640 ns over 0.60 ns at the slow corner

Arrivals at every sink on the tree database (placement wires) and on ``route.odb`` (extracted) were compared by hand, per second-level inverter. The tree stage leaves every branch between 3.25 and 3.52 ns. Routed, the branches of ``clk_dsp_second_9`` to ``clk_dsp_second_12`` come 0.22 to 0.34 ns later on average (the feedback and solver gates, ``u_buf_b1``'s port 1 and the lane gates). Their first-level inverters ``clk_dsp_first_5`` and ``clk_dsp_first_6`` are 0.07 ns later, with 0.41 ns of routed slew against 0.33 ns estimated, and the second-level nets below them add 0.1 to 0.2 ns more (``clk_dsp_gated_group_346`` +0.27 ns, ``clk_dsp_port_group_33`` +0.28 ns at their inputs). The branch of ``clk_dsp_second_8`` (``u_buf_a0``'s ports and the relay of ``u_buf_b0``'s port 0) comes 0.02 to 0.07 ns earlier. In tree 9 the relayed registers were the latest taps, and the balancing raised every other tap to 3.537 ns. Tree 13's latest tap is 3.451 ns, so its early taps stand lower, while the routed lateness of the long branches is the same. The placement estimate does not see the detours of those long trunk nets around the macros, and no balancing at the tree stage can correct what it does not see. The fix is to balance against the routed trunk: route the trunk nets alone as the trunk trial does, extract them, and give the taps their delay stages from those arrivals.

Balancing by the global route (tried, not kept)
===============================================

One way to see the detours at the tree stage is the global route. A trial of the tree stage routed the whole design globally after the balancing, with the route stage's layer adjustments, took the parasitics from that route and balanced the taps again towards the latest tap. By those parasitics the tree read 4.146 ns of insertion and 0.737 ns of skew, and the balancing added 922 delay stages towards 4.144 ns. Against signoff-12's extracted route, per tap, the global route's figures were 0.168 ns late on average with a spread of 0.081 ns (0.016 to 0.386 ns), where the placement estimate was 0.154 ns early with a spread of 0.104 ns. The two errors correlate at 0.64. A tap that the global route puts 0.39 ns too late (``clk_dsp_tap_19`` to ``clk_dsp_tap_22``) would get two stages it does not need, so this was not kept and the tree stage stays as b9a438b has it. Balancing against the detailed route of the trunk nets alone, as the trunk trial makes it, is the next step.

Second ECO pass of signoff-12, run again
========================================

The second pass was run again by hand on signoff-12's first-pass database, with the committed script of the time, and stopped in the same place (GRT-0703 in the first iteration of ``repair_timing -setup``, whose move sequence starts with buffer removal). With ``global_route -end_incremental`` and ``-start_incremental`` before the repair it stopped there too. With ``-skip_buffer_removal`` the repair ran through (2 instances sized up, no hold violation), but the detailed route after the patch then stopped while writing markers to a file with a garbage name::

    [INFO DRT-0180] Post processing.
    [ERROR ODB-0269] Unable to open ... to write markers

The clones of signoff-11 and signoff-12 each hold a file with such a name in their root, written during the first ECO pass (23:03 and 23:49). Both hold a congestion report (``violation type: Horizontal congestion``), so the global router writes its congestion report again after a later detailed route, to a name that it kept from the ``-congestion_report_file`` argument of the pass's incremental route. That name was built in the call itself and had been freed by then. The ECO and the antenna stage now keep the name in a variable for the whole session, and the ECO's setup repair skips buffer removal (commit 8f1bd7b). With both changes the second pass ran through on signoff-12's first-pass database: the antenna round left 0 nets over the rule, the router 0 violations and 0 unrouted nets, and no file with a garbage name was written. Its extraction gives setup +0.120 ns and hold +0.052 ns. The congestion report's name was wrong only some of the time, so one clean run shows that the stage completes, not that the cause is gone.

Open after these runs
=====================

- skew 0.640 to 0.645 ns at ss on the routed databases of trees 12 and 13 (limit 0.6 ns): the long branches route 0.22 to 0.34 ns later than the tree stage estimates, and the tap balancing must be done against the routed trunk
- the second ECO pass of signoff-12 stopped in ``repair_timing`` on GRT-0703, whose cause in the router is not known; the ECO now skips buffer removal, and keeps the congestion report's name in a variable (the router wrote reports to freed names)
- then a release run through sign-off and ``signoff run --release``
- tree 13's trunk trial leaves 1 run below met3 (5.4 um of met1 at the output pin of ``clk_dsp_gated_group_277``); signoff-12's trunk pass has none
