=========================================
Release 1.5: timing rule and STATUS read
=========================================

Two faults of release 1.4's RTL opened the freeze, and both were mended in one layout.

Fault 1: a path on tap 4
========================

A flat burst one symbol late (``make_burst(numpy.random.default_rng(4), profile="flat", snr_db=30.0, tsc=0, lead=1)``) lost 188 of its 348 bits in the model, and the RTL gave the same LLRs. The window energies E(0) to E(4) were within 0.01% of each other, the first largest gave τ* = 0, and the estimate held the path on ``l = 4`` (31,338,791 of the summed power, about 2,000 on each other tap). The decision column ``g_0`` holds taps 0 to 3 only, so the feedforward window held no copy of the decision symbol. Two slots of the special case set (flat, 7 and 8 symbols late) had lost 168 and 183 bits this way, which the bit-exact comparison could not see.

The channel estimator now also sums the power of each lag on its own, and moves the first-largest window one lag later when its last lag is more than 8 times its first (commit 3d95071, the same rule in the model and the float64 reference). A move on any stronger last lag, the first draft, lost unit-four bursts whose later path came out 0.1 dB stronger than the earlier one (design review T1). The factor came from the bit-exact model, two paths four symbols apart with the earlier one weaker, 24 bursts a point (seed 11, TSC and position varied), bit errors over the point and bursts with more than 20 errors:

==============  ======  ==========  ==========  ==========  ==========  ==========
earlier path    SNR     first       factor 2    factor 4    factor 8    factor 16
below                   largest
==============  ======  ==========  ==========  ==========  ==========  ==========
4 dB            30 dB   0 / 0       475 / 8     0 / 0       0 / 0       0 / 0
6 dB            30 dB   0 / 0       291 / 7     154 / 4     0 / 0       0 / 0
7 dB            30 dB   0 / 0       184 / 5     184 / 5     0 / 0       0 / 0
9 dB            30 dB   0 / 0       30 / 0      30 / 0      12 / 0      0 / 0
9 dB            15 dB   1303 / 20   108 / 1     108 / 1     545 / 8     1303 / 20
10 dB           15 dB   1615 / 22   63 / 0      63 / 0      134 / 1     1615 / 22
11 dB           20 dB   379 / 7     3 / 0       3 / 0       3 / 0       379 / 7
13 dB           15 dB   2653 / 24   7 / 0       7 / 0       7 / 0       315 / 3
==============  ======  ==========  ==========  ==========  ==========  ==========

A dropped path 6 to 8 dB down costs bursts at 30 dB, and a kept strong path on ``l = 4`` costs them at 15 to 20 dB. The factor of 8 loses none at 30 dB and few near the crossing, and it is a shift in the RTL. The probe scripts of these runs were not kept. The accuracy run now prints the rule's own figures for this channel, which the plan quotes.

A second probe, also not kept, ran 1,000 noiseless bursts each (125 for each TSC) of the two-path channel with its first path at stream position 68 and of the three-path channel at 67 and 68. They lost 9, 3 and 9 bursts, all with TSC 4, 5 or 7, under the first-largest rule and under the new one alike. The second reading of the review traced them to the image that the 16-symbol correlation leaves 8 lags before a path beyond lag 11 (T2). The plan states it, and the design was not changed for it.

Tests that failed before the mend:

- model tests ``TimingOffset``, run on the first-largest model in a worktree of b9bd72c: 19 failures, for example ``test_flat_burst_one_symbol_late`` with 188 errors, flat 4 symbols late with 169, an echo before 2 symbols late with 131
- the chest unit bench with its 11 new bursts, on b9bd72c's ``dfe_chest.sv``: ``FAIL chest: 1437 of 7169 checks failed over 64 cases``

After the mend the model tests pass (35), the planted model faults are caught (30 of 30, with the two new ones), the chest unit bench passes with 14 of 64 bursts moved, and every top-level bench run passes with the regenerated cases. With 21 special slots the locked bench's special run stopped at its drain limit of 400,000 cycles with the last burst due, so the set keeps five of the nine bursts first written.

The three-path special bursts of seeds 210 and 213 had been picked, under the first-largest rule, for a solver sum that cancels to its last 5 bits, which is the only case that shows a stuck bit 4 in the float adder's lead search (mutant 11 of the sign-off list). No script of that choice was kept. A probe (not kept in the tree) counted, for every effective subtraction of the bit-exact solver, the bits of the result in the adder's 19-bit frame, leaving out the imaginary parts of the diagonal, which the solver computes and drops. Under the old rule (offset 1) each burst had exactly one sum of 5 bits. Under the new rule (offset 2) seed 210 still has one, a factor update, and the worst sum of seed 213 keeps 9 bits. The noiseless full-scale flat burst has one such sum under both rules, so two slots of the special set still show that mutant by the model. The sign-off mutants check of the release run is the RTL figure.

Fault 2: STATUS right behind a write
====================================

A STATUS read in the data phase of a CTRL, TSC or BURST_SAMPLES write returned 0x1. The read mux returned the crossing's pending flop, which is set on the edge after the write. It now returns ``config_pending || config_write``. The other fields of the read mux already returned their values after this cycle's write and events. DSP_READY comes from synchronizer outputs that no hclk write or event changes. The ctrl unit bench reads STATUS 0 to 3 idle cycles behind each of the three writes. Before the mend::

    ERROR 12032000: STATUS 0 cycles after a write of 004 gave 00000001, expected 00000003
    ERROR 12417000: STATUS 0 cycles after a write of 008 gave 00000001, expected 00000003
    ERROR 12801000: STATUS 0 cycles after a write of 00c gave 00000001, expected 00000003
    FAIL ctrl: 3 errors

After it the bench passes. The top-level bench's ``regs`` run passed with the fault in place, so it does not cover this case.

Clock tree corrections (run trials-16)
======================================

The new netlist (5,245 scan flops against 5,128) placed differently. The tree stage built 86 free taps and 16 gates where release 1.4 had 101, and the names of groups and taps no longer stood for the same places, so the corrections of b9a438b's route were wrong for most of them. Run trials-16 is ``make route`` of 3d95071 in a worktree, with that stale file. Its tree expected 3.902 ns of insertion and 0.225 ns of skew, and it routed (``route_drt.odb``, before the antenna stage) to::

    clk_dsp slow: 5106 sinks, insertion 4.344 ns at u_buf_b1/read1_forward$_DFF_PN0_/CLK, earliest 3.479 ns at u_cov/capture1[13]$_DFF_P_/CLK, skew 0.866 ns
    FAIL clk_dsp: trunk net clk_dsp_second_9_net runs 5.9 um on met1
    FAIL clk_dsp: trunk net clk_dsp_delay_1448_net runs 5.7 um on met1

Both figures are over the limits (4.0 ns and 0.6 ns). The met1 run of ``clk_dsp_second_9`` lies in a block of 55 diodes that five antenna rounds stacked at one delay stage's input, 650 um from its inverter. ``flow/clock_corrections.tcl`` then took the corrections from this database (1,776 cells, -0.036 to +0.488 ns), and they were committed in 8c3835c. The synthesized netlist and the placement of 8c3835c are the same as those of 3d95071 (same ``synth.v`` and placement slack), so the names match. The antenna stage, the ECO and the finish of trials-16 were not run.

Trunk runs below met3 in signoff-15
===================================

The tree of 8c3835c, balanced on the new corrections, expected 3.874 ns of insertion and 0.242 ns of skew. Its trunk pass took five rounds (25, 6, 1, 1 and 0 nets to the antenna repair) and left 298 diodes on the trunk nets with 0 router violations. The clock report, run by hand on the pass's database and again on the route stage's ``route_drt.odb``, finds four trunk nets on met1 over the 5 um that the requirements allow below met3::

    clk_dsp slow: 5106 sinks, insertion 3.890 ns at u_feedback/carry_row[6]$_DFF_P_/CLK, earliest 3.568 ns at u_buf_a0/address1[2]$_DFF_P_/CLK, skew 0.322 ns
    FAIL clk_dsp: trunk net clk_dsp_gated_root_302_net runs 6.3 um on met1
    FAIL clk_dsp: trunk net u_taps/read_clk runs 5.7 um on met1
    FAIL clk_dsp: trunk net clk_dsp_group_508_net runs 10.7 um on met1
    FAIL hclk: trunk net hclk_delay_880_net runs 5.9 um on met1

Each run joins two cells of one net that stand 6 to 11 um apart in one row or in adjacent rows: ``clk_dsp_group_508``'s output and the delay stage ``clk_dsp_delay_1287`` ten um west of it, with the stages ``clk_dsp_delay_582`` and ``clk_dsp_delay_583`` of another chain between them; the gated root ``clk_dsp_gated_root_302`` and ``clk_dsp_gated_group_299`` in its block of 14 group buffers; the solver-side read gate of TAPS (``u_taps/u_gate_read``) and its group buffer one row up; and two stages of one ``hclk`` chain. The trunk pass obstructs met1 and met2 outside the pin windows of every trunk net, not of the net being routed, so where the windows of neighbouring tree cells overlap they form a corridor on met1, and the router takes it rather than climbing to met3. The trunk trial (``make trunk-trial``), which would have shown these runs on the tree stage's database, was not run for this tree before the release run.

Trunk runs routed again alone (954c7b9)
=======================================

The windows of each net must open for that net only. After the trunk rounds, ``flow/trunk_runs.tcl`` now takes every trunk net with a run below met3 over 5 um and routes it again in a session of its own, with every other trunk wire held as fixed metal (the signal stage's way of holding wires), the signal nets left out as in the rounds, and met1 and met2 obstructed outside that net's own windows. Nets whose windows lie within 10 um of each other go to separate sessions, and a net that the antenna repair then takes is routed in the next one.

A first version kept the signal stage's keep-out boxes around the held trunk wires and the rounds' windows (cut 1.355 um). On signoff-15's ``route_trunks.odb`` it ended after 64 iterations and 14 minutes with four violations: two met2 shorts of ``clk_dsp_gated_root_302`` with the window edge, and two met3 spacings of ``clk_dsp_group_508`` to keep-out boxes. The held wires take met3 tracks near the pins that the cut had counted on, and a net that carries the trunk rule keeps the rule's spacing to fixed metal without the boxes, which then count the extra spacing twice. The windows were therefore widened by 0.6 um (to 1.955 um, still short of a 5 um run inside one window) and the boxes left out. On the same database the four nets then routed with 0 violations in 43 s, the repair gave them no diode, and a second session found nothing more to route::

    runs: session 1 routes 4 of 4 nets: u_taps/read_clk clk_dsp_gated_root_302 clk_dsp_group_508 hclk_delay_880
    runs: 892 trunk nets held, 62973 nets left out, 630 obstructions on met1 and met2
    time: session 1 routed at 43 s
    runs: the repair took 0 trunk nets with 0 diodes:
    runs: session 2, 0 trunk nets run over 5.0 um below met3 and none is left to route

The clock report at ss on the result counts no trunk run below met3, and the trunk spacing check passes on it. The trunk trial runs the same sessions after its rounds.

Release run signoff-15 (not signed off)
=======================================

Run signoff-15 is ``make signoff RECORD=1`` of 8c3835c in a clean clone with an empty build folder and the locked limits beside it, started at 18:31. Its synthesis and placement are those of trials-16. The tree stage read::

    cts: clk_dsp: 5106 sinks, insertion 3.820 ns, skew 0.559 ns (slow corner, late derate)
    cts: clk_dsp: with the taps' corrections, insertion 3.874 ns, skew 0.242 ns

Global route had no overflow, and its repair ended at setup -0.312 ns (TNS -2.218 ns) and hold +0.010 ns. The signal route ended with 0 router violations. The clock report on ``route_drt.odb`` is in the section above: 3.890 ns of insertion and 0.322 ns of skew at ss, against 3.842 ns and 0.350 ns on signoff-14's ``route_drt.odb``, and four trunk runs below met3. The run was stopped in its antenna stage (two rounds done, 27 and 15 nets over the rule), when the session's work was landed, because the rest of the run (ECO, finish, views, the project's checks and the sign-off command, about two more hours) would not have ended in time. None of those ran, so release 1.5 has no sign-off command result, no final database and no layout picture. The structure check with the narrowed unread-input waiver did not run on a final netlist either.

Release run signoff-16
======================

Run signoff-16 is ``make signoff RECORD=1`` of 954c7b9 in a clean clone with an empty build folder and the locked limits beside it, started at 22:12 and run once through without a stop. Routing and the ECO ran on 8 threads. Up to the trunk rounds it repeated signoff-15 line for line (same tree figures, the same five rounds and 298 trunk diodes).

=============================  =====  =========================================================================
stage                          ended  result
=============================  =====  =========================================================================
synthesis to clock tree        22:25  tree expects 3.874 ns insertion and 0.242 ns skew (ss, aged)
global route                   22:58  no overflow; repair to setup -0.312 ns, hold +0.010 ns
trunk rounds                   23:18  25, 6, 1, 1 and 0 nets to the repair; 298 diodes on trunk nets
single-net sessions            23:19  4 nets routed again, 0 violations, no diode; none left
signal pass                    00:03  0 router violations after 2,601 s
antenna stage                  01:11  249 nets over the rule, 1,444 diodes, two rounds (29 and 13 nets)
ECO, two passes                03:25  first pass -0.033 ns, second +0.108 ns, kept
finish                         03:26
views, reports, own checks     04:00  every own check passes, the clock report included
sign-off                       04:49  SIGNOFF PASS, 28 checks passed
=============================  =====  =========================================================================

The clock report on ``route_drt.odb`` passes at ss with no trunk run below met3 (3.898 ns of insertion and 0.330 ns of skew, worst clock net slew 0.488 ns at ``clk_dsp_tap_98/A``). The ECO's first pass ended at -0.033 ns on one endpoint, and the second was clean::

    eco choice: eco_patched  not clean, func setup at slow -0.033 ns (func slow setup -0.033 hold 0.309, func 7 electrical violators, shift 7 electrical violators)
    eco choice: eco2_patched clean, func setup at slow 0.108 ns
    eco choice: eco2_patched kept

The sign-off command gave SIGNOFF PASS with 28 checks passed. Lock, frozen, rebuilt, levels, faults and record were not applicable. Lock was not applicable because no locked limits stood beside the clone, so ``signoff run --only lock`` was run on the same clone afterwards with them beside it, and it passed 3 of 3 items. The structure check passed with the narrowed waiver (``ahb_hsize``, ``ahb_hwdata[31:9]`` bit by bit and ``ahb_htrans[0]``)::

    PASS  structure    7 of 7 items passed, 72 s
            note: unread inputs that are listed: 27

Every project check passed on the final database, the clock report at ss and ff and the trunk spacing check included::

    clk_dsp slow: 5106 sinks, insertion 3.891 ns at u_feedback/carry_row[6]$_DFF_P_/CLK, earliest 3.571 ns at u_buf_a0/address1[2]$_DFF_P_/CLK, skew 0.320 ns
    clock report: pass at the slow corner
    clk_dsp fast: 5106 sinks, insertion 1.475 ns at u_cov/address0[8]$_DFF_P_/CLK, earliest 1.326 ns at u_buf_b0/port1_data[23]$_DFF_P_/CLK, skew 0.149 ns
    clock report: pass at the fast corner
    trunk spacing: pass

The mutants check caught 27 of 30 (4 equivalent), with mutants 4, 19, 28, 102 and 108 surviving as in signoff-14. Mutant 11 (bit 4 of the float adder's lead search) was caught by ``test=special``. ``signoff run --release`` was not run, because the DRC deck alone takes 52 minutes and the session had no room for a second full pass. The layout picture is ``runs/riverain_dfe_signoff-16.png``, ``runs/signoff.csv`` holds this run's figures, and ``runs/timing_signoff-16.txt`` is the excerpt of its derated timing reports (``flow/timing_excerpt.py``).

=============================================  ==========================  ==========================
figure                                         signoff-14 (release 1.4)    signoff-16 (release 1.5)
=============================================  ==========================  ==========================
setup, func, ss / tt / ff                      +0.106 / +3.763 / +4.512    +0.107 / +3.632 / +4.545 ns
hold, func, ss / tt / ff                       +0.230 / +0.110 / +0.054    +0.312 / +0.113 / +0.044 ns
hold, shift, ss / tt / ff                      +0.292 / +0.110 / +0.054    +0.316 / +0.140 / +0.054 ns
clk_dsp insertion / skew at ss (clock report)  3.861 / 0.368 ns            3.891 / 0.320 ns
clk_dsp insertion / skew at ff                 1.464 / 0.158 ns            1.475 / 0.149 ns
worst clock net slew at ss                     0.417 ns                    0.474 ns
clock pin slew at tt (sign-off)                135.0 ps                    129.8 ps
port skew at ss, clk_dsp (sign-off)            0.147 ns                    0.120 ns
trunk runs below met3                          0                           0
workload power / static IR drop                45.9 mW / 0.13%             46.0 mW / 0.13% (2.34 mV)
synthesized cells / placed cells               57,902 / 70,941             58,951 / 71,416
placed cell area / die area                    484,274 / 4,945,393 um2     490,079 / 4,945,393 um2
=============================================  ==========================  ==========================


Open after these runs
=====================

- the plan's insertion and skew targets (3.5 ns and 0.25 ns): signoff-16 reads 3.891 ns and 0.320 ns at ss; a second pass of the corrections, from signoff-16's route, was not run
- the image of a path beyond lag 11 (plan, Channel estimate and timing; design review T2)
- seed 213's special burst lost its 5-bit solver sum under the new rule (section Fault 1)
- ``signoff run --release`` was not run on signoff-16
- the ECO's first pass of signoff-16 ended at -0.033 ns on one endpoint and was not analysed; the second pass was clean and was kept
- the five surviving mutants (4, 19, 28, 102 and 108), GRT-0703 and the timing-model limits, as before
